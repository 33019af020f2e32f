# ANTENNA ROUNDS OF THE SLEW STAGE, in a session of their own after the edit (flow/slew.tcl), on the
# layout that the edit kept (slew/kept.odb). Each round gives every gate pin over the rule a diode
# beside its cell (place_antenna_diodes in flow/wires.tcl), routes those nets again within their own
# guides and a box that joins each diode to its gate, with the other clock wires held, and is kept
# only when the reroute is clean, fewer nets break the rule, sign-off's routing check passes and
# sign-off's slack, electrical and clocks figures are no worse than the edit's (figures_kept).
# OpenROAD's repair_antennas, which the ECO uses, crashes on this layout (runs c61 to c64, probe p7).
# Up to two rounds: a net routed again can break the rule at another of its pins (probe p10: 21 nets
# to 6, two of them signal nets that broke it anew). Run c65's rounds, without the figures' judgement
# and with the global router routing the nets again, took 73 nets to 22 but setup from +0.100 to
# -0.208 ns; its second round left 9 held clock leaf nets open and was refused by the routing check.
source flow/config.tcl
source flow/wires.tcl
set out [stage_dir slew]
set report [open $out/slew.rpt a]
set kept $out/kept.odb

# The figures of the layout that the edit kept, as flow/slew.tcl wrote them into slew.rpt.
set handle [open $out/slew.rpt]
set text [read $handle]
close $handle
if {![regexp {slew edit's layout: (\S+)} $text -> layout]} { error "slew.rpt does not name the edit's layout" }
if {![regexp "sign-off on [string map {. \\.} $layout] \\(\[^)\]*\\): (\[^\\n\]+)" $text -> before]} {
  error "slew.rpt gives no sign-off figures for $layout"
}
if {[llength $before] != 7} { error "slew.rpt's figures for $layout are not seven numbers: $before" }

read_db $kept
set block [ord::get_db_block]
set_thread_count $threads
set found [check_antennas -report_file $out/antenna.rpt]
set check $out/antenna.rpt
puts $report "\nantenna violations on [file tail $kept]: $found nets; sign-off's figures of $layout: $before"
for {set round 1} {$round <= 2 && $found > 0 && $found <= $antenna_net_limit} {incr round} {
  puts $report "antenna round $round:"
  set ::unheld_clocks {}
  set nets [place_antenna_diodes $check]
  global_connect
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  flush $report
  set failed [catch reroute_holding_clocks message]
  set ::unheld_clocks {}
  if {$failed} {
    puts $report "detailed route of antenna round $round stopped: $message"
    break
  }
  set violations [drt::detailed_route_num_drvs]
  set check $out/antenna_round$round.rpt
  set left [check_antennas -report_file $check]
  puts $report "antenna round $round: [dict size $nets] signal nets given diodes, $violations routing violations, $left nets with antenna violations"
  flush $report
  if {$violations != 0 || $left >= $found} break
  write_db $out/antenna_round$round.odb
  if {![routing_check_mended $out/antenna_round$round.odb slew/antenna_round$round]} break
  set after [signoff_figures $out/antenna_round$round.odb slew/antenna_round$round/figures]
  if {![figures_kept $before $after]} {
    puts $report "antenna round $round not kept: sign-off's figures are worse"
    break
  }
  set kept $out/antenna_round$round.odb
  set found $left
  set before $after
  puts $report "antenna round $round kept"
}
puts $report "slew stage's layout: [file tail $kept]"
close $report
file copy -force $kept $out/$design_name.odb
file mtime $out/$design_name.odb [clock seconds]
