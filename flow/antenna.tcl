source flow/config.tcl
source flow/clock_domains.tcl
read_db $build_dir/groute/$design_name.odb
read_timing_libraries
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_layer_parasitics
set_thread_count $threads
set out [stage_dir antenna]
set report [open $out/antenna.rpt w]

# ANTENNAS ON THE GLOBAL ROUTE
# The global route is made again, since the database keeps only its guides and the repair needs the
# routes themselves.
global_route_settings
route_globally
set found [check_antennas -report_file $out/antenna_before.rpt]
puts $report "antenna violations on the global route before repair: $found nets"

# The SRAM copy of the LEF gives each input pin an antenna gate area, so nets into the macros are
# repaired too. One diode a pin was not enough there, hence the margin and the iterations.
# Without -allow_congestion the repair's own incremental route stopped on the overflow that is
# left (GRT-0232) after its second iteration, with 732 nets still in violation; the detailed route
# then found 655 (run r4), and repairing them there placed 3,706 diodes, moved 770 cells and
# made the router start again from 81,083 violations.
# The SRAM pin nets are held dont_touch from the floorplan on, and a diode cannot join them (ODB-0373
# in run r7), so the hold is lifted for the repair.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
# Every cell is locked while the diodes are placed, so that the diodes take free sites and nothing
# that the global route and the floorplan check have judged moves: the repair's legalizer had moved
# 25 of the 352 capture registers fixed beside the read-data pins, leaving them PLACED, and one cell
# of the east end out of its region (run r10's antenna stage).
set unlocked [lock_cells]
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  puts $report "antenna repair at global route stopped: $message"
  error "antenna repair at global route stopped: $message"
}
foreach net $held { $net setDoNotTouch 1 }
unlock_cells $unlocked
global_connect
check_placement
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
}
puts $report "diodes: $diodes"
set found [check_antennas -report_file $out/antenna_after.rpt]
puts $report "antenna violations on the global route after repair: $found nets"
write_db $out/$design_name.odb
close $report
