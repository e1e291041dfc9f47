# The count of wiring faults of every net (opens, dead ends and rings), by the
# router's own wiring check, for the sessions of a metal-only change: they
# compare a patched level's count with its start's.
proc wiring_fault_count {} {
  return [check_wiring]
}
