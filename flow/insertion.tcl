# CLOCK INSERTION ON THE ROUTED LAYOUT, after the leaves stage (leaves/bsd.odb), in two sessions
# (INSERTION_PHASE 1 and 2), each an edit judged on its own.
# The schedule check (scripts/check_schedule.tcl) on run c67's final layout, read on sign-off's ss
# extraction, found 663 sinks over its limits: clk_core sinks up to 3.599 ns against the 3.5 ns
# insertion limit (the engine gate's copies and the leaf tap clock_tap_4_channel0), and ram_clock's
# latest sink, the clock pin of u_fft_memory.bank1's port 0, 0.158 ns after its target against 0.15.
# The late domains hang from one trunk branch, clock_trunk_3_1_net. The slew stage had swapped
# clock_delay_1154973, which that branch feeds, for a buf_12 (run c65), and so routed the branch again:
# 661 um (53 of met1, 65 of met2, 543 of met3) in c64's final layout, 1,127 um (389 of them on met4)
# in c67's, and its load at ss from 0.120 to 0.173 pF in sign-off's extraction (probe p24).
# Phase 1: a trunk net that feeds a signal buffer (a delay cell that the slew stage swapped) is routed
# again within its pins' box on met3 and met4 (clock_leaf_guides in flow/wires.tcl), as the clock
# stage had routed it. Probe p25 on c67's leaves layout: 663 misses to 1, the clk_core mean from 3.305
# to 3.286 ns, setup as before, hold +0.055 to +0.061 ns.
# Phase 2, on the layout that phase 1 leaves: a domain (flow/clock_domains.tcl) whose latest sink lies
# over 3.46 ns, or a scheduled domain more than 0.11 ns off its target, has each cell of the delay
# chain right ahead of its root that the trunk does not feed (cells named clock_delay_* and
# clock_trim_*; a swap of a trunk-fed cell routes the trunk again) timed in place as each delay cell
# and buffer. The swap taken is the one that brings every sink of the domain within those bounds with
# the least change, or failing that the one that lowers its latest sink most, provided its earliest
# sink stays within the bounds (an unscheduled sink no earlier than 0.55 ns before the insertion
# limit, for the 0.6 ns skew limit). A domain whose chain gives nothing has its root, where the trunk
# feeds it, timed as a larger clock buffer in its own place, so that the trunk's wire still meets the
# input pin and only the output net is routed again (only where the trunk's wire ends within the new
# input pin, and where the cells in the way can be pushed along the row: u_fft_memory.bank1's port-0
# root, a clkbuf_8 with 0.9 um free beside it, timed 2.663 to 2.419 ns as a clkbuf_16, probe p26);
# failing that, a port's cell beside its macro pin is
# timed larger in its family. Unscheduled domains go first, and the groups' targets are then read
# again. The changed clock nets are routed within their pins' box on met3 and met4.
# Arrivals are read as the check reads them: late rising edges at ss on sign-off's extraction, the
# groups' targets from the unscheduled clk_core registers' mean plus each group's offset in
# doc/skew_schedule.rst (as build/bsd/schedule/targets.rst gives them). Each phase is kept only when
# sign-off's routing check passes, the sinks over the schedule's limits fall, setup stays above zero
# or no worse than before (1 ps), no hold miss appears and no count of pins over a slew limit rises.
source flow/config.tcl
source flow/wires.tcl
source flow/short_nets.tcl
source flow/edits.tcl
source flow/clock_domains.tcl
if {![info exists env(INSERTION_PHASE)] || $env(INSERTION_PHASE) ni {1 2}} { error "INSERTION_PHASE must be 1 or 2" }
set phase $env(INSERTION_PHASE)
set out [stage_dir insertion]
if {$phase == 1} {
  file delete -force {*}[glob -nocomplain $out/before* $out/edit* $out/*.odb $out/*.rpt $out/*.folder]
}
set report [open $out/phase$phase.rpt w]
set insertion_limit 3.5
set group_limit 0.15
set insertion_aim 3.46
set group_aim 0.11
set skew_room 0.55

# The phase's input and sign-off's figures on it: phase 1 judges the leaves stage's layout; phase 2
# takes phase 1's layout and the folder of sign-off's figures on it.
if {$phase == 1} {
  set input $build_dir/leaves/$design_name.odb
  set folder insertion/before1
  set before [signoff_figures $input $folder]
} else {
  set input $out/phase1.odb
  set handle [open $out/phase1.folder]
  set folder [string trim [read $handle]]
  close $handle
  if {[catch {exec python3 scripts/slew_figures.py $build_dir/$folder/signoff/report.json} before]} { error $before }
  puts $report "sign-off's figures on phase 1's layout, from $folder: $before"
}
set kept $input
set kept_folder $folder

read_db $input
read_liberty [dict get $corner_libs ss]
read_liberty $sram_lib
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_signoff_spef $::build_dir/$folder/signoff/parasitics ss 0
set targets [read_schedule $build_dir/schedule/targets.rst]

# Sinks as the schedule check reads them: register and macro clock pins, clock gates aside; a macro's
# pins belong to ram_clock.
proc sink_groups {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} continue
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    set group [expr {[[$inst getMaster] isBlock] ? "ram_clock" : [group_of [$inst getName]]}]
    dict set groups [get_full_name $pin] [list $clocks $group $pin]
  }
  return $groups
}
set groups [sink_groups]
# The unscheduled clk_core registers' mean, the base of the groups' targets.
proc base_mean {} {
  set values {}
  dict for {name entry} $::groups {
    lassign $entry clocks group pin
    if {$clocks eq "clk_core" && $group eq ""} { lappend values [get_property $pin arrival_max_rise] }
  }
  if {![llength $values]} { error "no unscheduled clk_core register found" }
  return [mean $values]
}
# Sinks over the schedule's limits, counted as the check counts them (insertion, group offset).
proc schedule_misses {} {
  set base [base_mean]
  set misses 0
  dict for {name entry} $::groups {
    lassign $entry clocks group pin
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $::insertion_limit} { incr misses }
    if {$group ne "" && abs($arrival - ($base + [dict get $::targets $group])) > $::group_limit} { incr misses }
  }
  return $misses
}
set misses_before [schedule_misses]
puts $report [format "schedule misses on the input: %d; unscheduled clk_core mean %.3f ns" $misses_before [base_mean]]
flush $report

# Route the nets that lost their wires, and judge: the layout is kept when the routing check passes,
# the schedule misses fall and sign-off's figures keep (see the head of this file).
proc route_and_judge {} {
  global out phase report before misses_before kept kept_folder
  if {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of the edit stopped: $message"
    return
  }
  set violations [drt::detailed_route_num_drvs]
  puts $report "detailed route of the edit: $violations violations"
  if {$violations != 0} return
  write_db $out/edit$phase.odb
  if {![routing_check_mended $out/edit$phase.odb insertion/edit$phase]} return
  set after [signoff_figures $out/edit$phase.odb insertion/edit$phase]
  read_signoff_spef $::build_dir/insertion/edit$phase/signoff/parasitics ss 0
  set misses_after [schedule_misses]
  puts $report [format "schedule misses on sign-off's extraction of the edit: %d (before %d); unscheduled clk_core mean %.3f ns" \
    $misses_after $misses_before [base_mean]]
  lassign $before setup hold total ss tt ff clocks
  lassign $after new_setup new_hold new_total new_ss new_tt new_ff new_clocks
  set slack_kept [expr {($new_setup >= $setup - 0.001 || $new_setup >= 0.0) && ($new_hold >= 0 || $new_hold >= $hold)}]
  set none_more [expr {$new_ss <= $ss && $new_tt <= $tt && $new_ff <= $ff && $new_clocks <= $clocks}]
  if {$slack_kept && $none_more && $misses_after < $misses_before} {
    set kept $out/edit$phase.odb
    set kept_folder insertion/edit$phase
    puts $report "the edit is kept"
  } else {
    puts $report "the edit is not kept (slack [expr {$slack_kept ? {kept} : {worse}}], [expr {$none_more ? {no count of pins over rose} : {a count of pins over rose}}], schedule misses $misses_before to $misses_after)"
  }
}

if {$phase == 1} {
  # PHASE 1: TRUNK NETS ROUTED AGAIN BY AN EARLIER EDIT
  set nets {}
  foreach net [$block getNets] {
    if {![string match clock_trunk_*_net [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[regexp {^sky130_fd_sc_hd__buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        puts $report "  [$net getName] feeds [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]): routed again within its pins' box, [clock_leaf_guides $net] um"
        break
      }
    }
  }
  flush $report
  if {[llength $nets]} {
    route_and_judge
  } else {
    puts $report "no trunk net feeds a signal buffer: the leaves stage's layout goes on"
  }
  file copy -force $kept $out/phase1.odb
  set handle [open $out/phase1.folder w]
  puts $handle $kept_folder
  close $handle
} else {
  # PHASE 2: DELAY CHAINS AND ROOTS
  set roots [domain_roots]
  set domains [domain_sinks $roots]
  set candidates [concat [dict keys $delay_cells] {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}]
  proc chain_of {root} {
    set chain {}
    set inst [[[$root findITerm A] getNet] getFirstDriverInst]
    while {$inst ne "NULL" && [regexp {^clock_(delay|trim)_} [$inst getName]] && [$inst findITerm A] ne "NULL"} {
      set input [[$inst findITerm A] getNet]
      if {![string match clock_trunk_* [$input getName]]} { lappend chain $inst }
      set inst [$input getFirstDriverInst]
    }
    return $chain
  }
  proc span {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  # A root swapped in its own place keeps its input net's wire: the wire's point at the input pin must
  # lie within the new master's pin (an mcon's half width inside), and the larger cell must overlap
  # no other. Returns 1 with the master swapped, else 0 with the cell as it was.
  proc aligned_swap {inst candidate} {
    set input [$inst findITerm A]
    set pin [$input getBBox]
    set access ""
    # The router's wires name no pin: the wire's point that lies within the input pin is taken.
    foreach op [wire_ops [$input getNet]] {
      if {[lindex $op 0] ne "point"} continue
      lassign [lrange $op 1 2] x y
      if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} { set access [list $x $y] }
    }
    if {$access eq ""} { return 0 }
    set own [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set old_pin [[$inst findITerm A] getBBox]
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    # A mirrored cell grows to the other side: the cell moves so that its input pin stays where it was.
    set new_pin [[$inst findITerm A] getBBox]
    $inst setLocation [expr {$origin_x + [$old_pin xMin] - [$new_pin xMin]}] $origin_y
    set box [[$inst findITerm A] getBBox]
    lassign $access x y
    set fits [expr {$x >= [$box xMin] + 85 && $x <= [$box xMax] - 85 && $y >= [$box yMin] + 85 && $y <= [$box yMax] - 85}]
    set cell [$inst getBBox]
    # Cells in the way on the side where the cell grew are pushed along the row, each to the end of
    # the one before, up to four cells and 10 um; a tap, fill or decap cell, a fixed cell or a cell on
    # a clock net stops the push.
    set moved {}
    if {$fits} {
      set row {}
      foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$b yMin] < [$cell yMax] && [$b yMax] > [$cell yMin] && [$b xMax] > [$cell xMin] && [$b xMin] < [$cell xMax] + 20000} {
          lappend row [list [$b xMin] $other]
        }
      }
      set cursor [$cell xMax]
      foreach entry [lsort -integer -index 0 $row] {
        lassign $entry x other
        set b [$other getBBox]
        if {[$b xMax] > [$cell xMin] && [$b xMin] < [$cell xMin]} { set fits 0; break }
        if {$x >= $cursor} break
        set master [[$other getMaster] getName]
        set movable [expr {[$other getPlacementStatus] eq "PLACED" && ![$other isDoNotTouch] && ![[$other getMaster] isBlock]
          && ![regexp {tap|fill|decap|diode} $master] && [llength $moved] < 8 && $cursor - $x <= 10000}]
        foreach iterm [$other getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set movable 0 }
        }
        if {!$movable} { set fits 0; break }
        lassign [$other getLocation] ox oy
        lappend moved $other $ox $oy
        $other setLocation [expr {$ox + $cursor - $x}] $oy
        set cursor [expr {$cursor + [$b xMax] - [$b xMin]}]
      }
    }
    if {!$fits} {
      foreach {other ox oy} $moved { $other setLocation $ox $oy }
      $inst swapMaster $own
      $inst setLocation $origin_x $origin_y
    }
    return $fits
  }

  global_route -start_incremental -allow_congestion
  set before_cells [cell_snapshot $block]
  set swapped {}
  set aligned {}
  foreach pass {unscheduled scheduled} {
    set base [base_mean]
    puts $report [format "\n%s domains (unscheduled clk_core mean %.3f ns)" $pass $base]
    dict for {root pins} $domains {
      set group [root_group $root]
      if {($pass eq "unscheduled") != ($group eq "")} continue
      if {$group eq ""} {
        set high $insertion_aim
        set low [expr {$insertion_limit - $skew_room}]
      } else {
        set target [expr {$base + [dict get $targets $group]}]
        set high [expr {min($target + $group_aim, $insertion_aim)}]
        set low [expr {$target - $group_aim}]
      }
      lassign [span $pins] earliest latest
      if {$latest <= $high} continue
      set best ""
      set best_fit 0
      foreach cell [chain_of [dict get $roots $root]] {
        set own [[$cell getMaster] getName]
        set held [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        foreach candidate $candidates {
          if {$candidate eq $own} continue
          $cell swapMaster [[ord::get_db] findMaster $candidate]
          lassign [span $pins] new_early new_late
          if {$new_early >= $low} {
            set fit [expr {$new_late <= $high}]
            if {$best eq "" || ($fit && !$best_fit) || ($fit && $best_fit && $new_late > [lindex $best 3])
                || (!$fit && !$best_fit && $new_late < [lindex $best 3])} {
              set best [list $cell $candidate $new_early $new_late]
              set best_fit $fit
            }
          }
        }
        $cell swapMaster [[ord::get_db] findMaster $own]
        $cell setDoNotTouch $held
      }
      if {$best ne "" && ($best_fit || [lindex $best 3] <= $latest - 0.01)} {
        lassign $best cell candidate new_early new_late
        set own [[$cell getMaster] getName]
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster $candidate]
        lappend swapped $cell
        puts $report [format "  %s: sinks %.3f to %.3f ns, bounds %.3f to %.3f: %s %s to %s, %.3f to %.3f ns" $root $earliest $latest \
          $low $high [$cell getName] [regsub {sky130_fd_sc_hd__} $own {}] [regsub {sky130_fd_sc_hd__} $candidate {}] $new_early $new_late]
        continue
      }
      # The root itself, where the trunk feeds it.
      set inst [dict get $roots $root]
      set own [[$inst getMaster] getName]
      set result "no swap in its chain helps"
      if {[$inst findITerm A] ne "NULL" && [string match clock_trunk_* [[[$inst findITerm A] getNet] getName]]
          && [regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $own -> size]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best ""
        foreach larger {4 8 16} {
          if {$larger <= $size} continue
          set candidate sky130_fd_sc_hd__clkbuf_$larger
          if {![aligned_swap $inst $candidate]} continue
          lassign [span $pins] new_early new_late
          $inst swapMaster [[ord::get_db] findMaster $own]
          $inst setLocation {*}[lindex [dict get $before_cells [$inst getName]] 1]
          foreach other [$block getInsts] {
            set was [lindex [dict get $before_cells [$other getName]] 1]
            if {[$other getLocation] ne $was} { $other setLocation {*}$was }
          }
          if {$new_early >= $low && $new_late < $latest - 0.01 && ($best eq "" || $new_late < [lindex $best 2])} {
            set best [list $candidate $new_early $new_late]
          }
        }
        if {$best ne ""} {
          lassign $best candidate new_early new_late
          if {![aligned_swap $inst $candidate]} { error "[$inst getName] no longer takes $candidate in its place" }
          lappend aligned $inst
          set result [format "root %s to %s in its place, %.3f to %.3f ns" [regsub {sky130_fd_sc_hd__} $own {}] \
            [regsub {sky130_fd_sc_hd__} $candidate {}] $new_early $new_late]
        } else {
          $inst setDoNotTouch $held
          set result "no swap in its chain helps, nor a larger root in its place"
        }
      }
      # A port's cell beside its macro pin (ROOT_pin), larger in the same family, where the root gives
      # nothing: u_fft_memory.bank1's port 0 (clkbuf_8 root boxed in by its neighbours, 1,483 um of
      # wire to a clkinv_1 at the macro, 11 diodes) read 2.663 ns at ss against its group's 2.486;
      # timed in place on phase 1's layout, the clkinv_1 as a clkinv_2 gave 2.628, as a clkinv_4 2.608.
      set side [$block findInst ${root}_pin]
      if {[string match "no swap*" $result] && $side ne "NULL"
          && [regexp {^sky130_fd_sc_hd__(clkinv|clkbuf)_(\d+)$} [[$side getMaster] getName] -> family size]} {
        set own [[$side getMaster] getName]
        set held [$side isDoNotTouch]
        $side setDoNotTouch 0
        set best ""
        set best_fit 0
        foreach larger {2 4 8 16} {
          if {$larger <= $size} continue
          set candidate sky130_fd_sc_hd__${family}_$larger
          $side swapMaster [[ord::get_db] findMaster $candidate]
          lassign [span $pins] new_early new_late
          if {$new_early >= $low && $new_late < $latest - 0.01} {
            set fit [expr {$new_late <= $high}]
            if {$best eq "" || ($fit && !$best_fit) || (!$fit && !$best_fit && $new_late < [lindex $best 2])} {
              set best [list $candidate $new_early $new_late]
              set best_fit $fit
            }
          }
        }
        $side swapMaster [[ord::get_db] findMaster $own]
        if {$best ne ""} {
          lassign $best candidate new_early new_late
          $side swapMaster [[ord::get_db] findMaster $candidate]
          lappend swapped $side
          append result [format "; %s %s to %s, %.3f to %.3f ns" [$side getName] [regsub {sky130_fd_sc_hd__} $own {}] \
            [regsub {sky130_fd_sc_hd__} $candidate {}] $new_early $new_late]
        } else {
          $side setDoNotTouch $held
        }
      }
      puts $report [format "  %s: sinks %.3f to %.3f ns, bounds %.3f to %.3f: %s" $root $earliest $latest $low $high $result]
    }
  }
  puts $report [format "\nschedule misses after the swaps, timed in place: %d" [schedule_misses]]
  flush $report

  if {![llength $swapped] && ![llength $aligned]} {
    puts $report "no swap: phase 1's layout goes on"
  } else {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      if {($inst in $aligned) || ([dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set misplaced [catch legalize message]
    if {$misplaced} { puts $report "legalization stopped: $message" }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        # A root swapped in its place keeps its input net's wire.
        if {($inst in $aligned) && [$iterm isInputSignal]} continue
        dict set touched [$net getName] $net
      }
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    # Short signal nets that the global router took far beyond their pins' box are routed within it
    # (flow/short_nets.tcl).
    set boxed [route_short_nets_in_box [dict values $touched]]
    puts $report "short nets routed within their pins' box: [llength $boxed]"
    foreach item $boxed { puts $report [format "  %s (guides reached %.1f um beyond the box)" {*}$item] }
    # Clock nets are routed within their pins' box on met3 and met4, as the leaves stage routes leaves:
    # the global router had given leaves met1 and met2 guides (probe p11).
    dict for {name net} $touched {
      if {[$net getSigType] eq "CLOCK"} { clock_leaf_guides $net }
    }
    puts $report "nets routed again: [dict keys $touched]"
    flush $report
    if {$misplaced} {
      puts $report "the edit's placement is not legal: phase 1's layout goes on"
    } else {
      route_and_judge
    }
  }
  file copy -force $kept $out/$design_name.odb
  # A copy keeps its source's date; make must see the stage's output newer than its inputs.
  file mtime $out/$design_name.odb [clock seconds]
}
puts $report "phase $phase's layout: [file tail $kept]"
close $report
