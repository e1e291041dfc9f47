#!/bin/sh
# Builds the testbench in two states with a random start, as sign-off's simulator does, and runs it.
set -u
usage() {
  echo "usage: $0 build TOP FILE_LIST DIR | $0 run DIR SEED PLUSARGS..." >&2
  exit 2
}
test $# -ge 3 || usage
case "$1" in
  build)
    test $# -eq 4 || usage
    exec "${VERILATOR:-verilator}" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module "$2" -Mdir "$4/obj" -o sim \
      -j "${BENCH_THREADS:-4}" -f "$3" ;;
  run)
    dir=$2
    seed=$3
    shift 3
    exec "$dir/obj/sim" "+verilator+seed+$seed" +verilator+rand+reset+2 "$@" ;;
  *)
    usage ;;
esac
