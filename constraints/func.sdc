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

# MODE
# Functional use: scan shift and test mode are off.
set_case_analysis 0 [get_ports scan_en]
# Functional use: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DESIGN RULES
# The SRAM's Liberty limits its address and mask pins to 0.04 ns, the last point of its tables, which
# no cell meets. set_max_transition takes no pin, so the flow's copy of the view holds them to 0.10 ns
# and make check-sram-slew judges that on the routed layout.
set_max_transition 0.75 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE PORT (clk_dfe)
set dfe_clock [at_mean_arrival clk_dfe]
set sample_inputs [get_ports {dfe_i[*] dfe_q[*] dfe_valid}]
set_input_delay {*}$dfe_clock -max 8.1 $sample_inputs
set_input_delay {*}$dfe_clock -min 1.0 $sample_inputs

# RESULT PORT (clk_core)
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 5.6 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.5 [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set_output_delay {*}$core_clock -max 5.6 $result_outputs
set_output_delay {*}$core_clock -min 0.5 $result_outputs

# REGISTER RING (clk_ring)
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_done ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_done ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 on clk_dfe and chain 9 on clk_ring.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 8.0 $core_scan_in
set_input_delay {*}$core_clock -min 1.0 $core_scan_in
set_output_delay {*}$core_clock -max 8.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$dfe_clock -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$dfe_clock -min 1.0 [get_ports {scan_in[8]}]
set_output_delay {*}$dfe_clock -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$dfe_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_clock -max 8.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_clock -min 1.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_clock -max 8.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[9]}]

# CLOCK CROSSINGS
# Samples cross from clk_dfe as FIFO words read only after their Gray write pointer has passed a
# two-flop synchronizer, so the words and the pointer need only a bound of one core period.
set_max_delay 12.5 -from [get_clocks clk_dfe] -to [get_clocks clk_core] -ignore_clock_latency
# The synchronizers on clk_core take whatever the clk_dfe side holds, so there is no hold check.
set_false_path -hold -from [get_clocks clk_dfe] -to [get_clocks clk_core]
# The Gray read pointer returns to clk_dfe through a two-flop synchronizer for the full flag.
set_max_delay 12.5 -from [get_clocks clk_core] -to [get_clocks clk_dfe] -ignore_clock_latency
# As above, the clk_dfe synchronizers have no hold relation to clk_core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dfe]
# The committed configuration set and its request toggle cross from clk_ring; the set is frozen
# until the synchronized toggle lets the core copy it.
set_max_delay 12.5 -from [get_clocks clk_ring] -to [get_clocks clk_core] -ignore_clock_latency
# The configuration crossing is held by its handshake, not by clock phase.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The status snapshot and the acknowledge toggle cross back to clk_ring in the same way.
set_max_delay 12.5 -from [get_clocks clk_core] -to [get_clocks clk_ring] -ignore_clock_latency
# The status crossing is held by its handshake, not by clock phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_dfe [get_ports rst_dfe_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# Each reset is asserted asynchronously and released through a reset synchronizer in every domain
# that it reaches, so the raw ports need only a bound.
set_max_delay 12.5 -from [get_ports {rst_core_n rst_dfe_n rst_ring_n}] -ignore_clock_latency
# The synchronizers release the resets, so the raw ports have no removal or hold relation to a clock.
set_false_path -hold -from [get_ports {rst_core_n rst_dfe_n rst_ring_n}]
