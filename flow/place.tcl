source flow/config.tcl
read_db $build_dir/gplace/$design_name.odb
read_timing_libraries
set_dont_use $dont_use
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads
set out [stage_dir place]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
repair_design
repair_timing -setup -repair_tns 0

# DETAILED PLACEMENT
legalize
optimize_mirroring
connect_supplies
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Every supply pin on its net
check_supplies

# REPORTS
set core [$block getCoreArea]
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { set cell_area [expr {$cell_area + $area}] }
}
set report [open $out/place.rpt w]
puts $report [format "instances %d, cell area %.0f um2, utilization %.1f%%" [llength [$block getInsts]] $cell_area \
  [expr {100 * $all_area * $dbu * $dbu / [$core dx] / [$core dy]}]]
close $report
report_design_area

write_db $out/$design_name.odb
