# One timing pass of the ECO a session (ECO_PASS = 1, 2 or 3; the Makefile runs them in turn and
# then flow/eco_antenna.tcl). Each pass starts from the best layout so far and its extraction by the
# sign-off command, and its own layout is kept only if sign-off's slack improves on it: on run c53 the
# third pass, kept without that comparison, took setup at ss from -0.049 to -0.105 ns. The state
# passed from session to session is eco/state.tcl (best layout, its extraction and its figures, and
# why the passes stopped, if they did).
source flow/config.tcl
source flow/wires.tcl
source flow/edits.tcl
set out [stage_dir eco]
if {![info exists ::env(ECO_PASS)] || $::env(ECO_PASS) ni {1 2 3}} { error "ECO_PASS must be 1, 2 or 3" }
set pass $::env(ECO_PASS)
set state_file $out/state.tcl

# Sign-off's worst setup and hold slack and its total negative setup slack, from a report.json.
proc slack_figures {report_json} {
  if {[catch {exec python3 scripts/slack_figures.py $report_json} line]} { error $line }
  return $line
}
proc write_state {} {
  set handle [open $::state_file w]
  foreach name {best_odb best_extraction best_figures stopped} {
    puts $handle [list set ::$name [set ::$name]]
  }
  close $handle
}
proc stop_passes {why} {
  set ::stopped $why
  write_state
  puts $::report "\nECO passes end: $why"
  close $::report
  exit
}

if {$pass == 1} {
  set report [open $out/eco.rpt w]
  set best_odb $build_dir/route/$design_name.odb
  set best_extraction $out/signoff
  set best_figures [slack_figures $out/signoff/report.json]
  set stopped ""
  puts $report "sign-off's slack of the route (worst setup, worst hold, total setup, ns): $best_figures"
  # A route that the router left with many violations is passed on unchanged, since an ECO's reroute
  # would start over on all of them.
  set handle [open $build_dir/route/route.rpt]
  if {![regexp {final: (\d+) routing violations} [read $handle] -> violations]} { error "route.rpt gives no final violation count" }
  close $handle
  if {$violations >= 1000} { stop_passes "$violations routing violations left by the route" }
  write_state
} else {
  set report [open $out/eco.rpt a]
  source $state_file
}
puts $report "\n== TIMING PASS $pass"
if {$stopped ne ""} {
  puts $report "not run: the passes ended before ($stopped)"
  close $report
  exit
}
if {[lindex $best_figures 0] >= 0} { stop_passes "setup met in sign-off's extraction of [file tail $best_odb]" }

read_db $best_odb
# Hold is repaired at tt as well, where sign-off found misses that ff did not show.
dict set corner_libs tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_timing_libraries
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads
set block [ord::get_db_block]

proc report_slack {title} {
  puts $::report "\n$title"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $::report [format "%-3s %-5s worst %8.3f ns  total %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  flush $::report
}

# PARASITICS
# The routed layout's extraction at each corner, made by the sign-off command's slack check in a session
# of its own (flow/extract.tcl), since extracting here would drop the router's patches from the database
# that is edited. Its SPEF may divide names with a bar, which the reader is told.
# Placement estimates come first, so that a net that the repair changes is estimated from its new
# placement and not from a global route that the detailed route has left behind.
estimate_parasitics -placement
read_signoff_spef $best_extraction/parasitics [dict keys $corner_libs]
report_slack "SLACK BEFORE PASS $pass (sign-off's extraction of [file tail $best_odb])"

# PLACEMENT CHECK (placement_misses in flow/edits.tcl)
set misses_before [placement_misses]
puts $report "placement misses in the routed layout: [llength $misses_before]"

# ACCEPTANCE
# An edited layout is kept only if its detailed route is clean, its placement legal and sign-off's
# routing check passes on it (the router counts no open: run r12's ECO left a clock leaf net open with
# 0 router violations). Otherwise the passes end and the best layout so far goes on: run r8's ECO
# rerouted its nets to 357 violations and failed its placement check on 3 padding misses.
proc accept {violations} {
  global_connect
  set added {}
  foreach miss [placement_misses] {
    if {$miss ni $::misses_before} { lappend added $miss }
  }
  set legal [expr {[llength $added] == 0}]
  if {!$legal} { puts $::report "placement misses added by pass $::pass: [llength $added], first [lrange $added 0 4]" }
  set connected 0
  if {$violations == 0 && $legal} {
    write_db $::out/pass$::pass.odb
    set connected [routing_check_passes $::out/pass$::pass.odb eco/pass$::pass]
    if {$connected} { return }
  }
  stop_passes "pass $::pass not applied: $violations routing violations, placement [expr {$legal ? {legal} : {illegal}}], routing check [expr {$connected ? {passed} : {failed or not run}}]"
}

# SLACK COMPARISON
# Sign-off's slack check extracts the accepted layout; the layout becomes the best so far when its
# worst setup slack is at least 1 ps better, or equal within 1 ps with a total at least 1 ps better, and no hold
# slack falls below zero that was not already there.
proc compare_slack {} {
  set folder eco/pass$::pass
  file delete -force $::build_dir/$folder/$::design_name.odb
  file link -hard $::build_dir/$folder/$::design_name.odb $::out/pass$::pass.odb
  catch {exec signoff run signoff/bsd.toml --only slack -D stage=$folder -j $::threads --out $::build_dir/$folder/signoff 2>@1} output
  file delete $::build_dir/$folder/$::design_name.odb
  if {[catch {slack_figures $::build_dir/$folder/signoff/report.json} figures]} {
    stop_passes "pass $::pass: sign-off's slack check gave no figures ($figures)"
  }
  lassign $::best_figures setup hold total
  lassign $figures new_setup new_hold new_total
  puts $::report "sign-off's slack after pass $::pass (worst setup, worst hold, total setup, ns): $figures; best before: $::best_figures"
  set better [expr {$new_setup > $setup + 0.001 || (abs($new_setup - $setup) <= 0.001 && $new_total > $total + 0.001)}]
  set hold_kept [expr {$new_hold >= 0 || $new_hold >= $hold}]
  if {!$better || !$hold_kept} {
    stop_passes "pass $::pass not kept: sign-off's slack $figures against $::best_figures"
  }
  set ::best_odb $::out/pass$::pass.odb
  set ::best_extraction $::build_dir/$folder/signoff
  set ::best_figures $figures
  write_state
  puts $::report "pass $::pass kept"
}

# OPEN THE LAYOUT
global_route -start_incremental -allow_congestion

# Every cell is locked so that only new and resized cells move when legalized.
# Each cell's master, place and pin connections are kept, since a pin swap changes only the last: a
# probe of this pass (p2) swapped pins and found no cell changed by master or place.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# REPAIR
# Setup and hold only. With repair_design as well, run r5's ECO resized 442 cells and added 50
# buffers for 694 slew misses, 1,596 nets lost their wires, and the reroute stood at 5,400
# violations after 17 rounds.
# The setup repair only sizes cells up and swaps pins. On a routed design repair_timing takes its
# buffer trees from the global route, and on runs r10 and r12 that tree reached fewer pins than the
# net has wherever a load shares the driver's routing cell (net _15958_, 2 loads, found 1), also after
# a fresh global route; the repair then stops with RSZ-0074 after its first move (r12: -0.430 ns
# before, -0.450 after). Holding each such net and repeating did not pass it (net _15975_ stopped it
# 39 times in a row). Sizing and pin swaps build no tree: on r12's routed layout they took setup at ss
# from -0.430 to +0.037 ns in the flow's estimate, with 39 cells resized and 17 pins swapped.
# The margin covers the estimate of the resized cells' nets, which are timed on their global route
# until sign-off extracts the rerouted layout.
# Cells on clock nets (registers, clock buffers, macros) are held dont_touch through the repair, so that
# no clock net loses its wire: a resized register's clock pin moves, and its leaf net would then be
# routed again from nothing by a router that does not keep clock wires whole (run r13f's second pass
# left clock_leaf_tap_0_south1_5_net open).
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      $inst setDoNotTouch 1
      break
    }
  }
}
puts $report "cells on clock nets held: [llength $clock_cells]"
foreach {side options} {
  setup {-setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap" -skip_last_gasp}
  hold {-hold -hold_margin 0.05}
} {
  if {[catch {repair_timing {*}$options} message]} {
    puts $report "$side repair stopped: $message"
  }
}
foreach inst $clock_cells { $inst setDoNotTouch 0 }
report_slack "SLACK AFTER REPAIR (flow's estimate for the nets that the repair changed)"

# Endpoints that the hold repair leaves (RSZ-0064) get a delay cell ahead of their data pin.
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net $net -load_pins [list [get_full_name $pin]] \
    -buffer_name eco_hold_${pass}_$mended -net_name eco_hold_${pass}_$mended
  incr mended
}
puts $report "\ndelay cells for leftover hold misses: $mended"

# A resized cell keeps its place and grows over its neighbours, so it is set free before the legalizer
# runs; locked, it stayed where it overlapped (run r6: 2 overlaps and 6 padding misses).
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts $report "resized cells set free for legalization: $resized"
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# REROUTE
# Nets of every new, moved or resized cell, and of every cell with swapped pins, lose their wires and
# are routed again.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  if {[dict exists $before $name]} { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "cells: [expr {[llength [$block getInsts]] - [dict size $before]}] new, $moved moved, resized or with swapped pins, nets rerouted: [dict size $touched]"
global_route -end_incremental -allow_congestion
if {[dict size $touched] == 0} { stop_passes "pass $pass changed no cell" }
if {[catch reroute_holding_clocks message]} {
puts $report "detailed route of the ECO stopped: $message"
set violations -1
} else {
set violations [drt::detailed_route_num_drvs]
}
puts $report "detailed route of the ECO: $violations violations"
flush $report
accept $violations
compare_slack
close $report
