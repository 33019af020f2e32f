# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_dfe -period 20.345 [get_ports clk_dfe]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.611 [get_clocks clk_dfe]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dfe clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_dfe clk_ring}]
}
