# The ECO's antenna rounds, in a session of their own after the timing passes (flow/eco.tcl), on the
# best layout that those passes left (eco/state.tcl). A refused timing pass no longer ends the stage
# before this round: on run r13f the second pass was refused and the antenna round never ran.
source flow/config.tcl
source flow/wires.tcl
set out [stage_dir eco]
set report [open $out/eco.rpt a]
source $out/state.tcl
puts $report "\n== ANTENNA ROUNDS on [file tail $best_odb]"
read_db $best_odb
set_thread_count $threads
set block [ord::get_db_block]

# Rerouted long nets can break the antenna rule again. On a routed layout the repair moves cells that
# still have wires, so it runs only on a layout without router violations. The SRAM pin nets'
# dont_touch is lifted for the repair, as in the antenna stage. Clock nets keep no diode and their
# wires as they were, and stay held through the reroute (repair_routed_antennas and
# reroute_holding_clocks in flow/wires.tcl). The ratio margin is the route stage's 10: at 30, run
# c53's round placed 731 diodes and its reroute still stood at 6,043 violations after five rounds.
# Each round's layout is kept only when sign-off's routing check passes on it. One round, since the
# route stage has made two and the timing passes reroute only the nets of the cells that they change;
# each round reroutes the whole layout (about half an hour on eight threads).
set found [check_antennas -report_file $out/antenna.rpt]
puts $report "antenna violations before the rounds: $found nets"
set last_good $best_odb
set violations 0
set round 0
while {$found > 0 && $found <= $antenna_net_limit && $violations == 0 && $round < 1} {
  incr round
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set failed [catch {repair_routed_antennas 10} message]
  foreach net $held { $net setDoNotTouch 1 }
  if {$failed} {
    puts $report "antenna repair of round $round stopped: $message"
    break
  }
  puts $report "antenna round $round: $message"
  global_connect
  if {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of antenna round $round stopped: $message"
    break
  }
  set violations [drt::detailed_route_num_drvs]
  set found [check_antennas -report_file $out/antenna.rpt]
  puts $report "antenna round $round: $violations routing violations, $found nets with antenna violations"
  flush $report
  if {$violations != 0} break
  write_db $out/antenna_round$round.odb
  if {![routing_check_passes $out/antenna_round$round.odb eco/antenna_round$round]} break
  set last_good $out/antenna_round$round.odb
}
puts $report "ECO's layout: [file tail $last_good]"
close $report
file copy -force $last_good $out/$design_name.odb
# The copy keeps its source's date, which can be older than the stage's input hash, and make would
# then run the stage again in every later call (run r10's own checks did).
file mtime $out/$design_name.odb [clock seconds]
