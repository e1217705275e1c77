# the router's own netlist update: routed cells proved equal to the new netlist's stay
proc eco_read_netlist {top netlist} {
  return [update_netlist -top $top $netlist]
}
