source flow/config.tcl
source flow/wires.tcl
read_db $build_dir/droute/$design_name.odb
set_thread_count $threads
set out [stage_dir route]
set report [open $out/route.rpt w]

set handle [open $build_dir/droute/droute.rpt]
if {![regexp {detailed route: (\d+) violations} [read $handle] -> violations]} { error "droute.rpt gives no violation count" }
close $handle
puts $report "detailed route: $violations violations"
set found [check_antennas -report_file $out/antenna_detailed.rpt]
puts $report "antenna violations after the detailed route: $found nets"
set found_detailed $found
flush $report

# ANTENNAS ON THE DETAILED ROUTE
# Wires that the router lengthened can break the antenna rule again. Each diode placed here moves
# cells and costs a further detailed route of the nets that it touches; with the repair at global
# route complete, a few nets are expected. Many (run r4: 655 nets, 3,706 diodes, 770 cells moved)
# made the router start again from 81,083 violations, and run r8's 222 nets (side-area ratios up to
# 977 against 400, a fifth of them on buf_12 inputs) took 528 diodes, after which the reroute stood
# at 5,174 violations after 42 minutes. The repair's legalizer makes room for each diode by moving
# cells (r4: 770), whose routed wires then no longer meet their pins. Every cell is now locked while
# the diodes are placed, so that only the diodes' own stubs are new, as in the antenna stage, and the
# stage repairs up to 300 nets (r10 left 208).
# On run r6's 214 nets the repair's own global route stopped with GRT-0183 (heap underflow); the
# same message on a clock net went away elsewhere once the tree's non-default rules were taken off,
# so they are off during the repair and back on for the reroute. Should the repair stop all the same,
# the layout of the last clean round is kept, since a repair that stops leaves unrouted diodes.
# Clock nets keep no diode here and their wires are written back after the repair and stay FIXED
# through the reroute (repair_routed_antennas and reroute_holding_clocks in flow/wires.tcl), since the
# reroute left clock_trunk_4_2_net open in a probe on run r10.
# Up to two rounds, each a reroute of about half an hour: run c53's first round took 204 nets to 21
# (and left 11 router violations in one spot, now routed again; reroute_holding_clocks).
set last_good $build_dir/droute/$design_name.odb
set last_found $found
set round 0
while {$found > 0 && $round < 2} {
  if {$found > $antenna_net_limit || $violations > 0} {
    puts $report "no antenna repair on the detailed route: $found nets, $violations routing violations"
    break
  }
  incr round
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  if {[catch {repair_routed_antennas 10} message]} {
    foreach net $held { $net setDoNotTouch 1 }
    puts $report "antenna repair after detailed route stopped: $message"
    set violations "a stopped antenna repair"
    break
  }
  puts $report "antenna round $round: $message"
  foreach net $held { $net setDoNotTouch 1 }
  global_connect
  if {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of antenna round $round stopped: $message"
    set violations -1
    break
  }
  set violations [drt::detailed_route_num_drvs]
  set found [check_antennas -report_file $out/antenna.rpt]
  puts $report "antenna round $round: $violations routing violations, $found nets with antenna violations"
  flush $report
  # ROUTING CHECK
  # The router counts no open (r13's rounds left 9 clock nets open with 0 violations), so a round's
  # layout is passed on only when sign-off's routing check passes on it; otherwise the last layout
  # that passed goes on to the ECO, whose antenna round tries again under the same check.
  if {$violations == 0} {
    write_db $out/${design_name}_round$round.odb
    if {![routing_check_passes $out/${design_name}_round$round.odb route/check]} {
      set violations "misses in sign-off's routing check"
      break
    }
    set last_good $out/${design_name}_round$round.odb
    set last_found $found
  }
}
if {$violations != 0} {
  puts $report "final: 0 routing violations, $last_found nets with antenna violations (the layout of $last_good, since the last round left $violations)"
  close $report
  file copy -force $last_good $out/$design_name.odb
  file mtime $out/$design_name.odb [clock seconds]
  exit
}
puts $report "final: 0 routing violations, $last_found nets with antenna violations"
file copy -force $last_good $out/$design_name.odb
file mtime $out/$design_name.odb [clock seconds]
close $report
