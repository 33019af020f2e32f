source flow/config.tcl
read_db $build_dir/groute/$design_name.odb
set_thread_count $threads
set out [stage_dir route]
set report [open $out/route.rpt w]

# DETAILED ROUTE
detailed_route \
  -output_drc $out/drc.rpt \
  -save_guide_updates \
  -verbose 1

# Wires that the router lengthened can break the antenna rule again: repair and route again while
# any net does.
# On detailed routes the repair takes one iteration a round.
# A layout that the router left with many violations is not repaired, since each round reroutes it.
set violations [drt::detailed_route_num_drvs]
for {set round 0} {$round < 2 && $violations < 1000 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30} message]} {
    puts $report "antenna repair after detailed route stopped: $message"
    break
  }
  global_connect
  detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
puts $report "detailed route: $violations violations, $round antenna rounds after it"
puts $report "antenna violations: [check_antennas -report_file $out/antenna.rpt]"
write_db $out/$design_name.odb
close $report
