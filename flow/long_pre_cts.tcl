# Clock root held where placement put it

# The tree builder moves clock gates towards their sinks' centre. The root gates then stood 600 um east of the
# clock mux, which the core_clk trunk had to reach first, so the mux and both root gates are fixed here.
source $::env(FLOW_DIR)/util.tcl
foreach inst [find_unit_insts {u_core_clk_mux u_core_root_gate u_core_free_gate}] {
  $inst setPlacementStatus FIRM
}
