# Tree behind a clock net: the net is followed back through buffers and clock
# gates, by their CLK or A input, to one of the three test multiplexers. The
# result is vclk, aclk or mclk, port where a net has no driver, and none where
# the walk meets any other cell or an open input, or passes limit nets.
proc clock_tree_of { net limit } {
  for {set depth 0} {$depth < $limit && $net != "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return port
    }
    set source [$driver getInst]
    switch -- [string map {\\ ""} [$source getName]] {
      u_crg/u_vclk_mux/u_cell { return vclk }
      u_crg/u_aclk_mux/u_cell { return aclk }
      u_crg/u_mclk_mux/u_cell { return mclk }
    }
    set input [$source findITerm CLK]
    if { $input == "NULL" } {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      return none
    }
    set net [$input getNet]
  }
  return none
}
