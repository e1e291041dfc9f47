# Options of the router's detailed route for a metal-only change, where every
# other net is held: wires may leave the tracks where pins crowd, antennas are
# cured with metal alone, since no cell may be added, and a route that does not
# close gets five minutes of new starts.
set ::metal_eco_route_args {-spread_off_track -bridge_antennas -droute_time_limit 300}

# The mending that follows each round of the ECO stage: the router mends the
# markers left beside the Via1s that the stage put back, and the count of
# markers that remain is returned.
proc metal_eco_mend {} {
  return [finish_route]
}
