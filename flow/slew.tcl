# SLEW REPAIR ON THE ROUTED LAYOUT, after the ECO (flow/eco.tcl, flow/eco_antenna.tcl)
# Sign-off judges the ECO's layout; the pins that it finds over the 0.75 ns slew limit at ss, and the
# register clock pins over 150 ps at tt, are repaired at their drivers in one edit, the changed nets
# are routed again, and sign-off judges the result. The edit is kept only when sign-off's slack is no
# worse, no hold miss appears, and neither count of pins over rises while one falls; otherwise the
# ECO's layout goes on (as slew/kept.odb). One antenna round follows in a session of its own
# (flow/slew_antenna.tcl).
# On run c56 (sign-off s7) 637 pins at ss lay on 122 nets: 80 long wires driven by buf_12 and buf_16
# repeaters (690 to 1,330 um from driver to load, up to 1.71 ns), routed round the crowded east
# channel, which this stage leaves (see SIGNAL NETS); gates that drive long nets; and a222oi_1 read
# multiplexers whose 1.15 ns edge comes from their three-high p-stack loaded by a nand2_8. The 33 clock pins lay on two leaves: a clkbuf_16
# spread over 163 um (up to 153.5 ps) and a clkinv_8 behind a 0.31 ns branch edge (150.8 ps).
# The resizer's repair_design on a routed layout stopped with RSZ-3006 after three resizes (probe p3b),
# so the edit is made here cell by cell.
source flow/config.tcl
source flow/wires.tcl
source flow/short_nets.tcl
source flow/edits.tcl
source flow/clock_domains.tcl
set out [stage_dir slew]
file delete -force {*}[glob -nocomplain $out/before $out/edit $out/antenna_round1 $out/*.odb $out/*.rpt]
set report [open $out/slew.rpt w]
set eco_odb $build_dir/eco/$design_name.odb

# FIGURES
# Sign-off's slack, electrical and clocks checks on a layout (judge in flow/edits.tcl, without the
# antenna check).
set before [judge $eco_odb slew/before 0]
set kept $eco_odb

# An instance by the name that sign-off's reports print, without the escapes that the database keeps.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Pins over the slew limit in sign-off's report at ss, by net: net name -> worst slew. Each line of the
# second list (the first gives only the worst pin) names a pin, its limit, slew and slack; a line that
# names no pin of the layout stops the stage.
proc slew_nets {file} {
  set handle [open $file]
  set lists 0
  set nets {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "max slew"} { incr lists; continue }
    if {$lists < 2 || ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} continue
    # The SRAM's address and mask pins (0.10 ns) are left to the drivers placed beside them.
    if {$limit < 0.5} continue
    set split [string last / $pin]
    set inst [find_instance [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "$file names $pin, which the layout does not have" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$file names $pin, which is on no net" }
    set net [[$iterm getNet] getName]
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
  }
  close $handle
  return $nets
}

# A master of the same function with the next drive strength up that is at least twice as strong, or
# the strongest above it; "" where none is (a222oi_1, buf_16).
proc stronger_master {name} {
  if {![regexp {^(.+)_(\d+)$} $name -> family size]} { return "" }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" [$master getName] -> other] && $other > $size} {
        set banned 0
        foreach pattern $::dont_use { if {[string match $pattern [$master getName]]} { set banned 1 } }
        if {!$banned} { lappend sizes $other }
      }
    }
  }
  if {[llength $sizes] == 0} { return "" }
  set sizes [lsort -integer $sizes]
  foreach other $sizes {
    if {$other >= 2 * $size} { return ${family}_$other }
  }
  return ${family}_[lindex $sizes end]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# The timer's pin of a database pin, found by its exact name (a pattern would read the escapes).
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "the timer has no pin $name" }
  return $pin
}

if {[lrange $before 3 6] eq {0 0 0 0}} {
  puts $report "no pin over a slew limit: the ECO's layout goes on to the antenna round"
} else {
  read_db $eco_odb
  dict set corner_libs tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_timing_libraries
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_flow_constraints
  set_layer_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_thread_count $threads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sign-off's extraction of the ECO's layout at each corner, as the ECO reads it.
  estimate_parasitics -placement
  read_signoff_spef $build_dir/slew/before/signoff/parasitics [dict keys $corner_libs]

  set misses_before [placement_misses]
  puts $report "placement misses in the ECO's layout: [llength $misses_before]"

  # The global router follows the edit from here, so that the new nets get guides: opened only after
  # the edit (runs c61 and p6), it gave none to the 15 new nets, the detailed router left them unrouted
  # while it counted 0 violations, and sign-off's routing check found them open.
  global_route -start_incremental -allow_congestion

  set before_cells [cell_snapshot $block]
  set touched {}
  proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
  }
  set counts [dict create split 0 sized 0 isolated 0 left 0 clock_sized 0 clock_split 0 delays_shortened 0 delays_quickened 0]
  set edit 0

  # CLOCK SCHEDULE
  # The schedule check (scripts/check_schedule.tcl) read on sign-off's extraction of c56's layout finds
  # u_ring.bank0's port 1 domain (macro pin and capture registers, 2.682 to 2.698 ns at ss) 0.21 ns
  # after the ram_clock target (2.484: the mean of the unscheduled clk_core flops, 3.284, plus the
  # schedule's -0.800), and the 20 port-0 registers of u_fft_memory.bank0 at up to 3.575 ns, over the
  # 3.5 ns insertion limit (the check's own extraction had read 2.645 and 3.457). The clock stage
  # balanced with estimated wires; on the routed layout the long wire from a port root on the express
  # line down to its macro (0.57 ns edge) adds more. A domain whose latest sink lies more than 0.12 ns
  # after its target, or within 0.02 ns of the insertion limit, has the longest delay cell of the chain
  # right ahead of its root swapped for the next shorter one (clkdlybuf4s15_1 to clkbuf_2 took bank0's
  # port 1 to 2.499 to 2.515 ns in probe p5), provided its earliest sink keeps 0.2 ns of room above
  # its target's lower bound. Shorter delay cells are no wider, so no cell moves. The swaps are made
# after the other edits, since a swap of master ahead of insert_buffer stops the resizer with EST-0104
# (flow/clock_domains.tcl).
  set targets [read_schedule $build_dir/schedule/targets.rst]
  set roots [domain_roots]
  set domains [domain_sinks $roots]
  set flops {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne "clk_core"} continue
    if {[group_of [$inst getName]] eq ""} { lappend flops [get_property $pin arrival_max_rise] }
  }
  if {![llength $flops]} { error "no unscheduled clk_core flop found" }
  set base [mean $flops]
  set shortened {}
  set faster {}
  puts $report [format "\nclock domains: %d; unscheduled clk_core flops: %d, mean %.3f ns at ss" [dict size $domains] [llength $flops] $base]
  dict for {root pins} $domains {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set group [root_group $root]
    set late 0
    set room 1
    if {$group ne ""} {
      set target [expr {$base + [dict get $targets $group]}]
      set late [expr {$latest - $target > 0.12}]
      set room [expr {$earliest - 0.2 >= $target - 0.15}]
    }
    set over [expr {$latest > 3.48}]
    if {!($late || $over) || !$room} continue
    # The chain of delay cells right ahead of the root, and the longest of them.
    set chain {}
    set inst [[[[dict get $roots $root] findITerm A] getNet] getFirstDriverInst]
    # A delay cell that a trunk net feeds is left out: its swap routes the trunk again (on c83's ECO
    # layout in probe p39, clock_delay_274795 as a buf_6 took clock_trunk_4_2_net's edge from 0.159 to
    # 0.300 ns and a launch clock 0.254 ns later), as flow/insertion.tcl leaves it out.
    while {$inst ne "NULL" && [dict exists $delay_cells [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {![string match clock_trunk_* [$input getName]]} { lappend chain $inst }
      set inst [$input getFirstDriverInst]
    }
    set longest ""
    foreach cell $chain {
      if {$longest eq "" || [dict get $delay_cells [[$cell getMaster] getName]] > [dict get $delay_cells [[$longest getMaster] getName]]} {
        set longest $cell
      }
    }
    set shorter [expr {$longest eq "" ? {} : [shorter_cells [[$longest getMaster] getName]]}]
    if {![llength $shorter] && $over && $longest ne ""} {
      lappend faster $longest $pins
      puts $report [format "  %s: sinks %.3f to %.3f ns%s: %s %s is the shortest delay cell; a faster buffer is tried" \
        $root $earliest $latest [expr {$group eq "" ? "" : [format ", target %.3f" $target]}] [$longest getName] [[$longest getMaster] getName]]
      continue
    }
    if {![llength $shorter]} {
      puts $report [format "  %s: sinks %.3f to %.3f ns%s: no delay cell to shorten" $root $earliest $latest \
        [expr {$group eq "" ? "" : [format ", target %.3f" $target]}]]
      continue
    }
    set next [lindex $shorter end]
    lappend shortened $longest $next
    puts $report [format "  %s: sinks %.3f to %.3f ns%s: %s %s to %s" $root $earliest $latest \
      [expr {$group eq "" ? "" : [format ", target %.3f" $target]}] [$longest getName] [[$longest getMaster] getName] $next]
  }

  # SIGNAL NETS
  # A driver is sized up where a stronger master exists. A short net whose driver has none (a222oi_1)
  # gets a buf_4 beside its loads when the path through it has 0.3 ns of setup slack at ss; its own
  # edge then meets a buffer's small input. With split_long_nets set, a long net (a load more than
  # 200 um from its driver) driven by a buffer, or by a cell without a stronger master, gets a repeater
  # of the driver's master (at least buf_8) at the middle between the driver and its far loads, which
  # it then drives: half the wire's length gives about a quarter of its RC.
  # Long nets are not split. Their cause is a detour, not the repeaters' spacing: c56's net4107 runs
  # 2,218 um between pins 757 um apart, 1,085 um of it on met1, down to the south strip and back.
  # Splitting the 90 such nets (probe p4) put some 45 buf_12 repeaters into one stretch of the east
  # channel (x 3,770 to 3,820 um), and the reroute of the edit then stood at 2,234 violations after
  # eleven rounds (7,969 at the first).
  set split_long_nets 0
  set raised {}
  proc low_guide_length {net} {
    set low 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {met1 met2}} { set low [expr {$low + [[$guide getBox] maxDXDY]}] }
    }
    return $low
  }
  set nets [slew_nets $build_dir/slew/before/signoff/timing/func/ss_100C_1v60/max_slew.rpt]
  puts $report "\nnets with pins over the slew limit at ss: [dict size $nets]"
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
        || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch]} {
      dict incr counts left
      puts $report "  $name ($slew ns): left (clock, port, macro or held net)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set origin [pin_xy $driver]
    set far 0
    foreach load $loads { set far [expr {max($far, [distance $origin [pin_xy $load]])}] }
    set buffer [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $master]
    # A register is not resized: its clock pin would move and its leaf net be routed again.
    set stronger [stronger_master $master]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set stronger "" }
    }
    if {$far > 200 * $dbu && ($buffer || $stronger eq "") && !$split_long_nets} {
      dict set raised $name $net
      puts $report [format "  %s (%.3f ns): %s at %.0f um: long net, routed again on met3 and met4" $name $slew $master [expr {$far / double($dbu)}]]
      continue
    }
    if {$far > 200 * $dbu && ($buffer || $stronger eq "")} {
      set far_loads {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        set xy [pin_xy $load]
        if {[distance $origin $xy] > $far / 2} {
          lappend far_loads [sta_pin $load]
          set sum_x [expr {$sum_x + [lindex $xy 0]}]
          set sum_y [expr {$sum_y + [lindex $xy 1]}]
        }
      }
      set count [llength $far_loads]
      set x [expr {([lindex $origin 0] + $sum_x / double($count)) / 2.0 / $dbu}]
      set y [expr {([lindex $origin 1] + $sum_y / double($count)) / 2.0 / $dbu}]
      set repeater $master
      if {!$buffer || [regexp {_(1|2|4|6)$} $master]} { set repeater sky130_fd_sc_hd__buf_8 }
      touch $net
      insert_buffer -buffer_cell $repeater -net $name -load_pins $far_loads -location [list $x $y] \
        -buffer_name slew_repeater_$edit -net_name slew_net_$edit
      touch [$block findNet slew_net_$edit]
      incr edit
      dict incr counts split
      puts $report [format "  %s (%.3f ns): %s at %.0f um, %d of %d loads beyond half: repeater %s at (%.1f, %.1f)" \
        $name $slew $master [expr {$far / double($dbu)}] $count [llength $loads] $repeater $x $y]
    } elseif {$stronger ne ""} {
      # A stronger master has about twice the input load; a cell whose inputs already see an edge over
      # 0.5 ns at ss is left, since in run c62 nand2_4 _66859_ sized up to nand2_8 took its own
      # driver's edge over the limit at tt.
      set fed 0.0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set fed [expr {max($fed, [get_property [sta_pin $iterm] slew_max])}]
        }
      }
      if {$fed > 0.5} {
        dict incr counts left
        set raise [expr {[low_guide_length $net] > 100 * $dbu}]
        if {$raise} { dict set raised $name $net }
        puts $report [format "  %s (%.3f ns): %s fed an edge of %.3f ns: %s" $name $slew $master $fed [expr {$raise ? "not sized, routed again on met3 and met4" : "left"}]]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      dict incr counts sized
      set raise [expr {[low_guide_length $net] > 100 * $dbu}]
      if {$raise} { dict set raised $name $net }
      puts $report [format "  %s (%.3f ns): %s sized up to %s%s" $name $slew $master $stronger [expr {$raise ? ", routed again on met3 and met4" : ""}]]
    } else {
      set slack [get_property [sta_pin $driver] slack_max]
      if {$slack < 0.3} {
        dict incr counts left
        set raise [expr {[low_guide_length $net] > 100 * $dbu}]
        if {$raise} { dict set raised $name $net }
        puts $report [format "  %s (%.3f ns): %s, no stronger master, setup slack %.3f ns: %s" $name $slew $master $slack [expr {$raise ? "routed again on met3 and met4" : "left"}]]
        continue
      }
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $loads {
        set xy [pin_xy $load]
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
        lappend pins [sta_pin $load]
      }
      set x [expr {$sum_x / double([llength $loads]) / $dbu}]
      set y [expr {$sum_y / double([llength $loads]) / $dbu}]
      touch $net
      if {[llength $pins] == 1} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins -location [list $x $y] \
          -buffer_name slew_repeater_$edit -net_name slew_net_$edit
      } else {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -load_pins $pins -location [list $x $y] \
          -buffer_name slew_repeater_$edit -net_name slew_net_$edit
      }
      touch [$block findNet slew_net_$edit]
      incr edit
      dict incr counts isolated
      puts $report [format "  %s (%.3f ns): %s, no stronger master, setup slack %.3f ns: buf_4 beside its %d loads" \
        $name $slew $master $slack [llength $loads]]
    }
  }

  # CLOCK LEAVES
  # A leaf with a register clock pin over 145 ps at tt (5 ps under the limit, for the reroute) is
  # mended where its edge comes from. A leaf fed an edge over 0.25 ns at tt has the driver of that
  # edge mended, once for all its leaves: in run c62 two clkinv_8 leaves of acc_loop's branch were
  # sized up to clkinv_16 and the branch's edge grew from 0.31 to 0.37 ns, so that two sibling leaves
  # went over (to 156.1 ps). Otherwise the leaf itself is mended. A driver is sized up where a
  # stronger master exists (clkinv_8 to clkinv_16); a clkbuf_16, the strongest, is split: a second
  # one on the same input net drives the half of its loads farthest from it, from their middle, and
  # its net takes the old one's non-default rule.
  # A pin's slew at tt alone (a pin's slew property is the worst over every corner loaded).
  proc tt_slew {pin} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set slews {}
    foreach edge {rise fall} {
      lappend slews [string trim [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene tt]] max 0 4]]
    }
    return [tcl::mathfunc::max {*}$slews]
  }
  proc mend_clock_driver {inst} {
    global block dbu counts
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    $inst setDoNotTouch 0
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      dict incr counts clock_sized
      return "$master sized up to $stronger"
    }
    set driver [output_of $inst]
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend loads $iterm }
    }
    set origin [pin_xy $driver]
    set ranked {}
    foreach load $loads { lappend ranked [list [distance $origin [pin_xy $load]] $load] }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set moved [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      set xy [pin_xy [lindex $entry 1]]
      set sum_x [expr {$sum_x + [lindex $xy 0]}]
      set sum_y [expr {$sum_y + [lindex $xy 1]}]
    }
    set x [expr {round($sum_x / double([llength $moved]))}]
    set y [expr {round($sum_y / double([llength $moved]))}]
    set input [[$inst findITerm A] getNet]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach entry $moved {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $twin_net
    }
    touch $net
    touch $input
    touch $twin_net
    dict incr counts clock_split
    return "$master split, [llength $moved] of [llength $loads] loads to [$twin getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [tt_slew $pin]
    if {$slew <= 0.145} continue
    set cell [get_cells -of_objects $pin]
    if {[string match *lclkp* [get_property $cell ref_name]]} continue
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    dict lappend leaves $net $slew
  }
  puts $report "\nclock nets with register clock pins over 145 ps at tt: [dict size $leaves]"
  # The leaves are only reported. Mending them changed timing beyond what the edit can judge ahead:
  # in run c63 the split of clock_leaf_gate_u_fft_control_engine_gate_gate_5_0_3, the same as in run
  # c62, was routed to 389 fF (at ff) where c62's had been short, its registers' clock came 0.29 ns
  # late, and setup fell to -0.798 ns and hold to -0.396 ns in u_fly1; splitting acc_loop's branch and
  # clock_tap_5_channel0 (fed by a clkbuf_2 delay cell) came in the same edit.
  set mend_clock_leaves 0
  set mended {}
  dict for {name slews} $leaves {
    if {!$mend_clock_leaves} {
      puts $report "  $name: [llength $slews] pins, worst [format %.4f [tcl::mathfunc::max {*}$slews]] ns: left"
      continue
    }
    set net [$block findNet $name]
    set inst [$net getFirstDriverInst]
    set worst [format %.4f [tcl::mathfunc::max {*}$slews]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm A] eq "NULL"} {
      puts $report "  $name: [llength $slews] pins, worst $worst ns, not driven by a buffer or inverter: left"
      continue
    }
    set edge [tt_slew [sta_pin [$inst findITerm A]]]
    set feeder [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$edge > 0.25 && $feeder ne "NULL" && [$feeder findITerm A] ne "NULL" && ![[$feeder getMaster] isBlock]} {
      if {[dict exists $mended [$feeder getName]]} {
        puts $report "  $name: [llength $slews] pins, worst $worst ns, input edge [format %.3f $edge] ns: its feeder [$feeder getName] is mended already"
        continue
      }
      dict set mended [$feeder getName] 1
      puts $report "  $name: [llength $slews] pins, worst $worst ns, input edge [format %.3f $edge] ns: feeder [$feeder getName] [mend_clock_driver $feeder]"
      continue
    }
    if {[dict exists $mended [$inst getName]]} continue
    dict set mended [$inst getName] 1
    puts $report "  $name: [llength $slews] pins, worst $worst ns: [mend_clock_driver $inst]"
  }

  foreach {cell next} $shortened {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $next]
    foreach iterm [$cell getITerms] { touch [$iterm getNet] }
    dict incr counts delays_shortened
  }
  # A domain over the insertion limit whose delay cell ahead of the root is the shortest one already
  # has that cell swapped for the buffer that puts its latest sink nearest under 3.48 ns at ss, each
  # candidate timed in place on sign-off's extraction: in c64 the engine gate's domain (59 sinks of
  # u_fly0 at 3.554 to 3.576 ns) sits behind a clkbuf_2 that drives its clkbuf_16 root, and that
  # clkbuf_2 as a buf_8 took them to 3.455 to 3.477 ns (a clkbuf_4 to 3.591, a clkbuf_16 or buf_4 to
  # 3.540; probe p14 on c64's final layout). With none under, the fastest is taken if it gains.
  foreach {cell pins} $faster {
    set own [[$cell getMaster] getName]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set timed {}
    foreach candidate [concat $own {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
                       sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}] {
      $cell swapMaster [[ord::get_db] findMaster $candidate]
      dict set timed $candidate [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    }
    set best ""
    dict for {candidate latest} $timed {
      if {$latest <= 3.48 && ($best eq "" || $latest > [dict get $timed $best])} { set best $candidate }
    }
    if {$best eq ""} {
      set best $own
      dict for {candidate latest} $timed { if {$latest < [dict get $timed $best]} { set best $candidate } }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    puts $report [format "  %s %s: latest sink %.3f ns at ss; %s" [$cell getName] $own [dict get $timed $own] \
      [expr {$best eq $own ? "no faster buffer gains, left" : [format "%s gives %.3f ns, taken" $best [dict get $timed $best]]}]]
    $cell setDoNotTouch $held
    if {$best ne $own} {
      $cell setDoNotTouch 0
      foreach iterm [$cell getITerms] { touch [$iterm getNet] }
      dict incr counts delays_quickened
    }
  }
  global_connect
  puts $report "\nedit: $counts"

  # PLACE AND ROUTE THE EDIT
  # Every other cell is locked, so that only new and resized cells move when legalized; the nets of
  # each cell that moved or changed lose their wires and are routed again.
  lassign [legalize_edit $block $before_cells] misplaced message
  if {$misplaced} { puts $report "legalization stopped: $message" }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  set added {}
  foreach miss [placement_misses] {
    if {$miss ni $misses_before} { lappend added $miss }
  }
  if {[llength $added] > 0} {
    set misplaced 1
    puts $report "placement misses added by the edit: [llength $added], first [lrange $added 0 4]"
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts $report "nets routed again: [dict size $touched]"
  flush $report
  global_route -end_incremental -allow_congestion
  # Short nets of the edit that the global router took far beyond their pins' box are routed within it
  # (flow/short_nets.tcl), and are not moved up below.
  set boxed {}
  foreach item [route_short_nets_in_box [dict values $touched]] {
    lassign $item name beyond
    dict set boxed $name $beyond
    dict unset raised $name
  }
  puts $report "short nets routed within their pins' box: [dict size $boxed]"
  dict for {name beyond} $boxed { puts $report [format "  %s (guides reached %.1f um beyond the box)" $name $beyond] }
  # LONG NETS ON MET3 AND MET4
  # The long nets found above, and the nets of the worst setup paths that run more than 100 um on met1
  # or met2, keep their global route but have its long met1 and met2 runs moved up to met3 and met4
  # (raise_guides in flow/wires.tcl), after the global router has seen the edit, so that its guides
  # stay. Probe p12 on c64's slew layout: the 90 long nets and the three repeater nets of the setup
  # path routed again from 62,368 um of met1 and 39,705 of met2 to 16,254 and 8,310, with 67,939 um
  # of met3 and 40,471 of met4 (131,536 um before, 132,974 after), 0 violations, routing check passed.
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $raised [$net getName]] || [dict exists $boxed [$net getName]]} continue
      if {[low_guide_length $net] > 100 * $dbu} { dict set raised [$net getName] $net }
    }
  }
  set moved {0 0}
  dict for {name net} $raised {
    lassign [raise_guides $net] met1 met2
    set moved [list [expr {[lindex $moved 0] + $met1}] [expr {[lindex $moved 1] + $met2}]]
  }
  puts $report "long nets routed again on met3 and met4: [dict size $raised], runs moved up: [lindex $moved 0] um of met1, [lindex $moved 1] um of met2"
  flush $report
  if {$misplaced} {
    puts $report "the edit's placement is not legal: the ECO's layout goes on"
  } elseif {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of the edit stopped: $message"
  } else {
    set violations [drt::detailed_route_num_drvs]
    puts $report "detailed route of the edit: $violations violations"
    if {$violations == 0} {
      write_db $out/edit.odb
      if {[routing_check_mended $out/edit.odb slew/edit]} {
        set after [judge $out/edit.odb slew/edit 0]
        lassign $before setup hold total ss tt ff clocks
        lassign $after new_setup new_hold new_total new_ss new_tt new_ff new_clocks
        set slack_kept [expr {$new_setup >= $setup - 0.001 && ($new_hold >= 0 || $new_hold >= $hold)}]
        set fewer [expr {$new_ss + $new_tt + $new_ff < $ss + $tt + $ff || $new_clocks < $clocks}]
        set none_more [expr {$new_ss <= $ss && $new_tt <= $tt && $new_ff <= $ff && $new_clocks <= $clocks}]
        if {$slack_kept && $fewer && $none_more} {
          set kept $out/edit.odb
          puts $report "the edit is kept"
        } else {
          puts $report "the edit is not kept (slack [expr {$slack_kept ? {kept} : {worse}}], [expr {$fewer && $none_more ? {fewer pins over} : {no fewer pins over, or more on one count}}])"
        }
      }
    }
  }
  flush $report
}

puts $report "slew edit's layout: [file tail $kept]"
close $report
file copy -force $kept $out/kept.odb
