source flow/config.tcl
read_db $build_dir/antenna/$design_name.odb
set_thread_count $threads
set out [stage_dir route]
set report [open $out/route.rpt w]

# DETAILED ROUTE
# The router runs until it converges; the database is kept at once, so that a later step can restart
# from it.
detailed_route \
  -output_drc $out/drc.rpt \
  -save_guide_updates \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts $report "detailed route: $violations violations"
write_db $out/${design_name}_detailed.odb
set found [check_antennas -report_file $out/antenna_detailed.rpt]
puts $report "antenna violations after the detailed route: $found nets"
flush $report

# ANTENNAS ON THE DETAILED ROUTE
# Wires that the router lengthened can break the antenna rule again. Each diode placed here moves
# cells and costs a further detailed route of the nets that it touches; with the repair at global
# route complete, a few nets are expected. Many (run r4: 655 nets, 3,706 diodes, 770 cells moved)
# made the router start again from 81,083 violations, so above 100 nets the stage stops for the
# cause to be found at global route.
set round 0
while {$found > 0 && $round < 2} {
  if {$found > 100 || $violations > 0} {
    puts $report "no antenna repair on the detailed route: $found nets, $violations routing violations"
    break
  }
  incr round
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]} {
    puts $report "antenna repair after detailed route stopped: $message"
    break
  }
  global_connect
  detailed_route -output_drc $out/drc.rpt -save_guide_updates -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set found [check_antennas -report_file $out/antenna.rpt]
  puts $report "antenna round $round: $violations routing violations, $found nets with antenna violations"
  flush $report
}
check_antennas -report_file $out/antenna.rpt
puts $report "final: $violations routing violations, [check_antennas] nets with antenna violations"
write_db $out/$design_name.odb
close $report
