# Options of the router's detailed route for a metal-only change, where every
# other net is held: wires may leave the tracks where pins crowd, antennas are
# cured with metal alone, since no cell may be added, and a route that does not
# close gets five minutes of new starts.
set ::metal_eco_route_args {-spread_off_track -bridge_antennas -droute_time_limit 300}
