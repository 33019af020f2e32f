source flow/config.tcl
source flow/wires.tcl
read_db $build_dir/route/$design_name.odb

# Hold is repaired at tt as well, where sign-off found misses that ff did not show.
dict set corner_libs tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_timing_libraries
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads
set out [stage_dir eco]
set block [ord::get_db_block]
set report [open $out/eco.rpt w]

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
proc read_routed_parasitics {folder} {
  foreach corner [dict keys $::corner_libs] {
    set spef [lindex [glob $folder/parasitics/${corner}_*.spef] 0]
    set handle [open $spef]
    set divider ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    if {$divider eq ""} { error "$spef gives no divider" }
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}
read_routed_parasitics $out/signoff
report_slack "SLACK BEFORE (routed parasitics)"

# A route that the router left with many violations is passed on unchanged, since an ECO's reroute
# would start over on all of them.
set handle [open $build_dir/route/route.rpt]
if {![regexp {final: (\d+) routing violations} [read $handle] -> violations]} { error "route.rpt gives no final violation count" }
close $handle
if {$violations >= 1000} {
  puts $report "\nECO skipped: $violations routing violations left"
  close $report
  write_db $out/$design_name.odb
  exit
}

# PLACEMENT CHECK
# The misses that check_placement lists, as check:instance, with the tie cells' padding that the
# legalizer keeps (legalize in config.tcl). Run r10's routed layout already had 6 padding misses at
# tie cells beside the mask registers' twins, which sign-off's placement check passes, so the ECO is
# judged by the misses that it adds.
proc placement_misses {} {
  global tie_cell tie_padding
  set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
  utl::teeStringBegin
  catch {check_placement -verbose}
  set output [utl::teeStringEnd]
  set misses {}
  set check ""
  foreach line [split $output \n] {
    if {[regexp {DPL-\d+\] (.+) check failed} $line -> check]} continue
    if {$check ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} { lappend misses "$check:$name" }
  }
  return [lsort -unique $misses]
}
set misses_before [placement_misses]
puts $report "placement misses in the routed layout: [llength $misses_before]"

# ACCEPTANCE
# An edited layout is kept only if its detailed route is clean and its placement legal. Otherwise the
# last good database is passed on unchanged and the report says so: run r8's ECO rerouted its nets to
# 357 violations and failed its placement check on 3 padding misses, and a layout worse than its input
# is of no use to sign-off.
proc accept {violations fallback what} {
  global_connect
  set added {}
  foreach miss [placement_misses] {
    if {$miss ni $::misses_before} { lappend added $miss }
  }
  set legal [expr {[llength $added] == 0}]
  if {!$legal} { puts $::report "placement misses added by the $what: [llength $added], first [lrange $added 0 4]" }
  set connected 0
  if {$violations == 0 && $legal} {
    # The router does not count an open, so sign-off's routing check reads the edited layout (run r12's
    # ECO left a clock leaf net open with 0 router violations).
    write_db $::out/${::design_name}_candidate.odb
    set connected [routing_check_passes $::out/${::design_name}_candidate.odb eco/candidate]
    file delete $::out/${::design_name}_candidate.odb
    if {$connected} { return 1 }
  }
  puts $::report "$what not applied: $violations routing violations, placement [expr {$legal ? {legal} : {illegal}}], routing check [expr {$connected ? {passed} : {failed or not run}}]; $fallback is passed on unchanged"
  close $::report
  file copy -force $fallback $::out/$::design_name.odb
  # The copy keeps its source's date, which is older than the stage's input hash, and make would run
  # the stage again in every later call (run r10's own checks did).
  file mtime $::out/$::design_name.odb [clock seconds]
  exit
}
# TIMING PASSES
# Each further pass starts from sign-off's extraction of the last pass's layout, since a pass times
# the nets that it changes on their global route (r12: +0.114 ns at ss in that estimate after the
# first pass, -0.107 ns in sign-off's extraction; +0.103 and -0.022 ns after the second).
set fallback $build_dir/route/$design_name.odb
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    file mkdir $out/candidate
    write_db $out/candidate/$design_name.odb
    catch {exec signoff run signoff/bsd.toml --only slack -D stage=eco/candidate -j $threads --out $out/candidate/signoff 2>@1} output
    file delete $out/candidate/$design_name.odb
    if {[catch {read_routed_parasitics $out/candidate/signoff} message]} {
      puts $report "pass $pass not run: $message"
      break
    }
    report_slack "SLACK BEFORE PASS $pass (sign-off's extraction of pass [expr {$pass - 1}])"
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] >= 0} break
  }

  # OPEN THE LAYOUT
  global_route -start_incremental -allow_congestion

  # Every cell is locked so that only new and resized cells move when legalized.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
  foreach {side options} {
    setup {-setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap" -skip_last_gasp}
    hold {-hold -hold_margin 0.05}
  } {
    if {[catch {repair_timing {*}$options} message]} {
      puts $report "$side repair stopped: $message"
    }
  }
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
  # Nets of every new, moved or resized cell lose their wires and are routed again.
  set touched {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[dict exists $before $name]} { incr moved }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts $report "cells: [expr {[llength [$block getInsts]] - [dict size $before]}] new, $moved moved or resized, nets rerouted: [dict size $touched]"
  global_route -end_incremental -allow_congestion
  if {[dict size $touched] == 0} {
    puts $report "pass $pass changed no cell"
    if {$pass == 1} { write_db $out/${design_name}_timing.odb }
    break
  }
  set violations 0
  if {[dict size $touched] > 0} {
    if {[catch reroute_holding_clocks message]} {
      puts $report "detailed route of the ECO stopped: $message"
      set violations -1
    } else {
      set violations [drt::detailed_route_num_drvs]
    }
  }
  puts $report "detailed route of the ECO: $violations violations"
  flush $report

  accept $violations $fallback "timing repair, pass $pass"
  write_db $out/${design_name}_timing.odb
  set fallback $out/${design_name}_timing.odb
}

# Rerouted long nets can break the antenna rule again. On a routed layout the repair moves cells that
# still have wires, so it runs only after a clean detailed route, one iteration a round. The SRAM pin
# nets' dont_touch is lifted for it, as in the antenna stage. Clock nets keep no diode and their wires
# as they were (repair_routed_antennas in flow/wires.tcl).
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
# Above the route stage's limit the repair is left to the global route's antenna stage, as in the route
# stage: on run r6's 210 nets it placed 867 diodes and its own global route then stopped with GRT-0183.
# Cells are locked while the diodes are placed (lock_cells in config.tcl).
set found [check_antennas -report_file $out/antenna.rpt]
puts $report "antenna violations before repair: $found nets"
set rounds 0
# One round: each round reruns the router over the whole layout (about 30 minutes), and on run r13e's
# route stage the second round took 35 diodes for 11 nets to 8.
for {set round 0} {$round < 1 && $violations == 0 && $found > 0 && $found <= $antenna_net_limit} {incr round} {
  incr rounds
  if {[catch {repair_routed_antennas 30} message]} {
    puts $report "antenna repair stopped: $message"
    break
  }
  puts $report "antenna round $round: $message"
  global_connect
  if {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of the antenna round stopped: $message"
    set violations -1
    break
  }
  set violations [drt::detailed_route_num_drvs]
  set found [check_antennas -report_file $out/antenna.rpt]
  puts $report "antenna round $round: $violations routing violations, $found nets"
  flush $report
}
foreach net $held { $net setDoNotTouch 1 }
puts $report "after the antenna rounds: $violations routing violations, [check_antennas -report_file $out/antenna.rpt] nets with antenna violations"

if {$rounds > 0} { accept $violations $out/${design_name}_timing.odb "antenna round" }
puts $report "ECO applied"
write_db $out/$design_name.odb
close $report
