# ANTENNA ROUND OF THE SLEW STAGE, in a session of its own after the edit (flow/slew.tcl), on the
# layout that the edit kept (slew/kept.odb), as in the ECO (flow/eco_antenna.tcl): kept only when the
# reroute is clean, sign-off's routing check passes and fewer nets break the rule.
source flow/config.tcl
source flow/wires.tcl
set out [stage_dir slew]
set report [open $out/slew.rpt a]
set kept $out/kept.odb
read_db $kept
set block [ord::get_db_block]
set_thread_count $threads
set found [check_antennas -report_file $out/antenna.rpt]
puts $report "\nantenna violations on [file tail $kept]: $found nets"
if {$found > 0 && $found <= $antenna_net_limit} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set failed [catch {repair_routed_antennas 10} message]
  foreach net $held { $net setDoNotTouch 1 }
  puts $report "antenna round: $message"
  if {!$failed} {
    global_connect
    if {[catch reroute_holding_clocks message]} {
      puts $report "detailed route of the antenna round stopped: $message"
    } else {
      set violations [drt::detailed_route_num_drvs]
      set left [check_antennas -report_file $out/antenna_after.rpt]
      puts $report "antenna round: $violations routing violations, $left nets with antenna violations"
      if {$violations == 0 && $left < $found} {
        write_db $out/antenna_round1.odb
        if {[routing_check_passes $out/antenna_round1.odb slew/antenna_round1]} {
          set kept $out/antenna_round1.odb
          puts $report "antenna round kept"
        }
      }
    }
  }
}
puts $report "slew stage's layout: [file tail $kept]"
close $report
file copy -force $kept $out/$design_name.odb
file mtime $out/$design_name.odb [clock seconds]
