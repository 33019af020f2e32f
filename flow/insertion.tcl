# CLOCK INSERTION ON THE ROUTED LAYOUT, after the leaves stage (leaves/bsd.odb), in three sessions
# (INSERTION_PHASE 1 to 3), each an edit judged on its own; phase 3 repeats phase 2 on its layout,
# for the domains that its route carried over the bounds.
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
# Phases 2 and 3, each on the layout that the phase before leaves, the same edit: first, a macro
# port's net from its root to its cell beside the macro pin whose slew at ss is over 0.70 ns gets a
# stronger root or a repeater (LONG PORT NETS below). Then a domain (flow/clock_domains.tcl) whose latest sink lies
# over 3.46 ns, or a scheduled domain more than 0.11 ns off its target, has each cell of the delay
# chain right ahead of its root (cells named clock_delay_* and clock_trim_*) timed in place as each
# delay cell and buffer, and taken out. The change taken is the one that brings every sink of the
# domain within those bounds with the least change, or failing that the one that lowers its latest
# sink most, provided its earliest sink stays within the bounds (an unscheduled sink no earlier than
# 0.55 ns before the insertion limit, for the 0.6 ns skew limit). A change to a cell that the trunk
# feeds routes that trunk net again, along its old wire (path_guides). The global route's clock
# balance put such cells ahead of domains that its parasitics read early: on c88, a clkbuf_2 of
# 0.267 ns ahead of clock_tap_6_north, whose sinks then read 3.547 to 3.587 ns signed off, 3.315 to
# 3.355 without it (timed in place, probe on c88's final layout); likewise tap_6_channel1 (3.526 to
# 3.290), tap_7_north2 (3.517 to 3.254) and the clock gate gate_6_0 (3.534 to 3.273).
# A clock gate's root, a buffer on the trunk before the gate's clock pin alone, is taken out where
# nothing else helps, so that the trunk drives the gate: c88's gate_6_1, 3.602 to 3.658 ns with its
# clkbuf_16 root, read 3.375 to 3.431 ns without it (3.549 to 3.605 with the fastest other root).
# A domain whose chain gives nothing has its root, where the trunk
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
source flow/path_guides.tcl
source flow/edits.tcl
source flow/clock_domains.tcl
if {![info exists env(INSERTION_PHASE)] || $env(INSERTION_PHASE) ni {1 2 3}} { error "INSERTION_PHASE must be 1, 2 or 3" }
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
set long_clock 300000

# The phase's input and sign-off's figures on it: phase 1 judges the leaves stage's layout; phases 2
# and 3 take the layout of the phase before and the folder of sign-off's figures on it.
if {$phase == 1} {
  set input $build_dir/leaves/$design_name.odb
  set folder insertion/before1
  set before [signoff_figures $input $folder]
} else {
  set previous [expr {$phase - 1}]
  set input $out/phase$previous.odb
  set handle [open $out/phase$previous.folder]
  set folder [string trim [read $handle]]
  close $handle
  if {[catch {exec python3 scripts/slew_figures.py $build_dir/$folder/signoff/report.json} before]} { error $before }
  puts $report "sign-off's figures on phase $previous's layout, from $folder: $before"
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

# Clock nets named in the router's violations that still have a wire: each is left out of the held
# nets (unheld_clocks in flow/wires.tcl) and given guides along its wire, which is removed. Returns
# their names.
proc free_violating_clocks {drc_file} {
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set freed {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || $name in $freed} continue
    dict set ::unheld_clocks $name 1
    path_guides $net [wire_shapes $net]
    lappend freed $name
  }
  return $freed
}

# Route the nets that lost their wires, and judge: the layout is kept when the routing check passes,
# the schedule misses fall and sign-off's figures keep (see the head of this file).
proc route_and_judge {} {
  global out phase report before misses_before kept kept_folder
  if {[catch reroute_holding_clocks message]} {
    puts $report "detailed route of the edit stopped: $message"
    return
  }
  set violations [drt::detailed_route_num_drvs]
  # Held clock wires that a violation names are let go and routed again along their old wires with
  # the edit's nets. (A trunk stage split in two, tried on c90, ended both routes with a met2 short
  # between the new trunk net and the leaf net of gate_6_2, and was dropped.)
  if {$violations > 0 && $violations <= 20} {
    set freed [free_violating_clocks $::out/drc.rpt]
    if {[llength $freed]} {
      puts $report "detailed route left $violations violations; held clock nets named in them let go and routed again along their old wires: $freed"
      flush $report
      if {[catch reroute_holding_clocks message]} {
        puts $report "detailed route of the edit stopped: $message"
        return
      }
      set violations [drt::detailed_route_num_drvs]
    }
  }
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
  # An edit that mends slew without lowering the schedule misses is kept when they do not rise.
  set mended [expr {$misses_after < $misses_before || ($new_ss < $ss && $misses_after <= $misses_before)}]
  if {$slack_kept && $none_more && $mended} {
    set kept $out/edit$phase.odb
    set kept_folder insertion/edit$phase
    puts $report "the edit is kept"
  } else {
    puts $report "the edit is not kept (slack [expr {$slack_kept ? {kept} : {worse}}], [expr {$none_more ? {no count of pins over rose} : {a count of pins over rose}}], schedule misses $misses_before to $misses_after, slew pins at ss $ss to $new_ss)"
  }
}

# LONG PORT NETS (phases 2 and 3)
# A macro port's root drives its cell beside the macro pin (ROOT_pin, flow/cts.tcl) over a wire of up
# to 1,500 um. Where that net's slew at ss is over repeater_slew, a root smaller than a clkbuf_16
# becomes one in its own place (aligned_swap), so that the trunk's wire still meets its input; where
# that finds no room, a clkbuf_16 repeater named clock_repeater_PORT (a name that domain_roots does not
# take for a root) goes beside the root and drives the old wire, the cell and the net's diodes. The
# nets whose pins change are routed along the old wire. On c88's leaves layout (run c89,
# u_fft_memory.bank1's port 0, 0.890 ns): a repeater halfway along the wire took the net within the
# limit but the macro pin from 2.702 to 2.913 ns against its group's target of 2.555, since each half
# still loads its driver; one beside the root, 2.786 ns; the root made a clkbuf_16 where legalization
# found it room took the pins over from 16 to 4 but routed the trunk net clock_trunk_0_3_net again,
# and the unscheduled mean rose from 3.367 to 3.384 ns (schedule misses 323 to 536). In its own place
# the clkbuf_16 root needs 4.14 um more than the clkbuf_8, which a mux4_2 and a tap cell fill; the
# mux4_2 is moved by legalization (aligned_swap). Returns report lines.
set repeater_slew 0.70
proc mend_long_port_nets {} {
  global block aligned relocated last_relocated rewired old_wires
  set lines {}
  dict for {name root} [domain_roots] {
    if {[root_group $name] ne "ram_clock"} continue
    set side [$block findInst ${name}_pin]
    if {$side eq "NULL" || [$side findITerm A] eq "NULL"} continue
    set net [[$side findITerm A] getNet]
    if {$net eq "NULL" || [$net getFirstDriverInst] ne $root} continue
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= $::repeater_slew} continue
    set shapes [wire_shapes $net]
    if {![llength $shapes]} { error "[$net getName] has no wire" }
    set own [[$root getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $own -> size] && $size < 16} {
      set held [$root isDoNotTouch]
      $root setDoNotTouch 0
      if {[aligned_swap $root sky130_fd_sc_hd__clkbuf_16]} {
        lappend aligned $root
        lappend relocated {*}$last_relocated
        dict set old_wires [$net getName] $shapes
        lappend lines [format "  %s: %s at ss %.3f ns over %.2f; root clkbuf_%d to clkbuf_16 in its place%s" $name [$net getName] \
          $slew $::repeater_slew $size [expr {[llength $last_relocated] ? ", [join [lmap cell $last_relocated { $cell getName }] {, }] moved aside" : ""}]]
        continue
      }
      $root setDoNotTouch $held
    }
    lassign [[output_of $root] getAvgXY] found px py
    set port [string range $name [string length clock_] end]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set repeater [odb::dbInst_create $block $master clock_repeater_$port]
    $repeater setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clock_repeater_${port}_net]
    $new_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $new_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $new_net
    dict set old_wires [$net getName] $shapes
    dict set old_wires [$new_net getName] $shapes
    dict set rewired [$net getName] $net
    lappend lines [format "  %s: %s at ss %.3f ns over %.2f; no room for a larger root, clock_repeater_%s beside it drives the old wire" \
      $name [$net getName] $slew $::repeater_slew $port]
  }
  return $lines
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
  # PHASES 2 AND 3: DELAY CHAINS AND ROOTS
  set roots [domain_roots]
  set domains [domain_sinks $roots]
  set candidates [concat [dict keys $delay_cells] {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12}]
  proc chain_of {root} {
    set chain {}
    set inst [[[$root findITerm A] getNet] getFirstDriverInst]
    while {$inst ne "NULL" && [regexp {^clock_(delay|trim)_} [$inst getName]] && [$inst findITerm A] ne "NULL"} {
      set input [[$inst findITerm A] getNet]
      lappend chain $inst
      set inst [$input getFirstDriverInst]
    }
    return $chain
  }
  # Each trunk net's and each clock net's wire over long_clock before the edit, and the wires of the
  # nets merged into one, by name: such a net that a change reaches is routed again along them (in
  # c88's edit the port net of u_fft_memory.bank1's port 0, given its pins' box, was routed on met1 and
  # met2); shorter clock nets get their pins' box on met3 and met4 (clock_leaf_guides).
  set old_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set shapes [wire_shapes $net]
    set length [tcl::mathop::+ 0 {*}[lmap shape $shapes { expr {max([lindex $shape 3] - [lindex $shape 1], [lindex $shape 4] - [lindex $shape 2])} }]]
    if {[regexp {^clock_(root|trunk_\d+_\d+)_net$} [$net getName]] || $length > $::long_clock} { dict set old_wires [$net getName] $shapes }
  }
  # A cell taken out: the loads of its output go to its input net. bypass returns what unbypass needs
  # to put them back; a load put back has lost its parasitics, so sign-off's extraction is read again
  # after a trial (a clock gate's pin read 0.012 ns early without it).
  proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    set moved {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
    return [list $output $moved]
  }
  proc unbypass {undo} {
    lassign $undo output moved
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    read_signoff_spef $::build_dir/$::folder/signoff/parasitics ss 0
  }
  proc take_out_cell {inst} {
    global old_wires rewired
    set input [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    set name [$input getName]
    set shapes [expr {[dict exists $old_wires $name] ? [dict get $old_wires $name] : [wire_shapes $input]}]
    dict set old_wires $name [concat $shapes [wire_shapes $output]]
    bypass $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set rewired $name $input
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
    set access_fits $fits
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
    # Where the push stops, the push is undone and the movable cells that the larger cell overlaps are
    # left to legalization instead (last_relocated), with every other cell locked.
    set ::last_relocated {}
    if {!$fits && $access_fits} {
      foreach {other ox oy} $moved { $other setLocation $ox $oy }
      set moved {}
      set fits 1
      foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {!([$b yMin] < [$cell yMax] && [$b yMax] > [$cell yMin] && [$b xMax] > [$cell xMin] && [$b xMin] < [$cell xMax])} continue
        set master [[$other getMaster] getName]
        set movable [expr {[$other getPlacementStatus] eq "PLACED" && ![$other isDoNotTouch] && ![[$other getMaster] isBlock]
          && ![regexp {tap|fill|decap|diode} $master]}]
        foreach iterm [$other getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set movable 0 }
        }
        if {!$movable} { set fits 0; break }
        lappend ::last_relocated $other
      }
      if {!$fits} { set ::last_relocated {} }
    }
    if {!$fits} {
      foreach {other ox oy} $moved { $other setLocation $ox $oy }
      $inst swapMaster $own
      $inst setLocation $origin_x $origin_y
    }
    return $fits
  }

  # A tap split in two: a leaf tap's root drives its leaves over wires of up to 1,400 um, and the one
  # of c89's insertion edit that stayed over the limit, clock_tap_6_south (a clkbuf_16 on the trunk at
  # the channel, six leaves 200 to 590 um south, 0.332 pF), read 0.513 ns of slew at its output and
  # 0.535 at its far leaves, whose sinks came to 3.522 ns. A second clkbuf_16 beside it on the same
  # trunk net takes one part of the leaves: of the splits in two, the one with the smaller larger half
  # perimeter of a part's leaves with the root. Its nets are new and so not timed in place; the route
  # and sign-off's extraction judge it. Returns the line for the report.
  proc split_tap {inst loads} {
    global block old_wires rewired split
    set name [$inst getName]
    set output [[output_of $inst] getNet]
    lassign [[$inst findITerm A] getAvgXY] found rx ry
    set points [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]
    set count [llength $loads]
    set best ""
    for {set mask 1} {$mask < (1 << ($count - 1))} {incr mask} {
      set widths {}
      foreach part {0 1} {
        set xs [list $rx]
        set ys [list $ry]
        for {set index 0} {$index < $count} {incr index} {
          if {(($mask >> $index) & 1) == $part} {
            lassign [lindex $points $index] x y
            lappend xs $x
            lappend ys $y
          }
        }
        lappend widths [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      }
      set worst [tcl::mathfunc::max {*}$widths]
      if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $mask $widths] }
    }
    lassign $best worst mask widths
    set shapes [expr {[dict exists $old_wires [$output getName]] ? [dict get $old_wires [$output getName]] : [wire_shapes $output]}]
    set new [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    $new setLocation {*}[$inst getLocation]
    $new setOrient [$inst getOrient]
    $new setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_split_net]
    $new_net setSigType CLOCK
    [$new findITerm A] connect [[$inst findITerm A] getNet]
    [$new findITerm X] connect $new_net
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {(($mask >> $index) & 1) == 1} {
        set iterm [lindex $loads $index]
        $iterm disconnect
        $iterm connect $new_net
        lappend moved [[$iterm getInst] getName]
      }
    }
    dict set old_wires [$output getName] $shapes
    dict set old_wires [$new_net getName] $shapes
    set input [[$inst findITerm A] getNet]
    dict set rewired [$output getName] $output
    dict set rewired [$input getName] $input
    lappend split $new
    return [format "split: %s_split beside it takes %s; half perimeters %.0f and %.0f um (not timed in place)" $name \
      [join $moved {, }] [expr {[lindex $widths 0] / 1000.0}] [expr {[lindex $widths 1] / 1000.0}]]
  }

  # Drivers of the signal nets whose pins are over the SDC's slew limit in this session (ss, sign-off's
  # extraction), read from report_check_types.
  proc slew_violator_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "slew_violator_drivers: no pin $name" }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstDriverInst]
      if {$driver ne "NULL"} { lappend drivers [$driver getName] }
    }
    return [lsort -unique $drivers]
  }

  global_route -start_incremental -allow_congestion
  set before_cells [cell_snapshot $block]
  set swapped {}
  set aligned {}
  set removed {}
  set rewired {}
  set split {}
  set relocated {}
  set last_relocated {}
  set port_lines [mend_long_port_nets]
  puts $report "\nport nets over [format %.2f $repeater_slew] ns at ss: [llength $port_lines]"
  foreach line $port_lines { puts $report $line }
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
        foreach candidate [concat $candidates out] {
          if {$candidate eq $own} continue
          if {$candidate eq "out"} {
            set undo [bypass $cell]
            lassign [span $pins] new_early new_late
            unbypass $undo
          } else {
            $cell swapMaster [[ord::get_db] findMaster $candidate]
            lassign [span $pins] new_early new_late
          }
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
        set name [$cell getName]
        $cell setDoNotTouch 0
        if {$candidate eq "out"} {
          take_out_cell $cell
          lappend removed $name
        } else {
          $cell swapMaster [[ord::get_db] findMaster $candidate]
          lappend swapped $cell
        }
        puts $report [format "  %s: sinks %.3f to %.3f ns, bounds %.3f to %.3f: %s %s to %s, %.3f to %.3f ns" $root $earliest $latest \
          $low $high $name [regsub {sky130_fd_sc_hd__} $own {}] [regsub {sky130_fd_sc_hd__} $candidate {}] $new_early $new_late]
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
          # The trial is undone from the places before it, since earlier changes of this phase (new
          # cells, roots in their place) stand.
          set trial_cells [cell_snapshot $block]
          if {![aligned_swap $inst $candidate]} continue
          lassign [span $pins] new_early new_late
          $inst swapMaster [[ord::get_db] findMaster $own]
          foreach other [$block getInsts] {
            set was [lindex [dict get $trial_cells [$other getName]] 1]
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
          lappend relocated {*}$last_relocated
          set result [format "root %s to %s in its place, %.3f to %.3f ns" [regsub {sky130_fd_sc_hd__} $own {}] \
            [regsub {sky130_fd_sc_hd__} $candidate {}] $new_early $new_late]
        } else {
          $inst setDoNotTouch $held
          set result "no swap in its chain helps, nor a larger root in its place"
        }
      }
      # A clock gate's root, fed by the trunk and driving the gate's clock pin alone, taken out where
      # the gate's sinks are over the insertion limit (and not only over the aim), since the gate's pin
      # and the wire to it then load the trunk net: on c89's second edit, with three gate roots taken
      # out, clock_tap_6_south and gate_6_5 on the same trunk net read 0.02 to 0.03 ns later.
      set output [[output_of $inst] getNet]
      set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[string match "no swap*" $result] && $latest > $insertion_limit && [$inst findITerm A] ne "NULL"
          && [string match clock_trunk_* [[[$inst findITerm A] getNet] getName]]
          && [llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm GCLK] ne "NULL"} {
        set undo [bypass $inst]
        lassign [span $pins] new_early new_late
        unbypass $undo
        if {$new_early >= $low && $new_late < $latest - 0.01} {
          take_out_cell $inst
          lappend removed $root
          set result [format "root %s taken out, the trunk drives %s, %.3f to %.3f ns" [regsub {sky130_fd_sc_hd__} $own {}] \
            [[[lindex $loads 0] getInst] getName] $new_early $new_late]
        }
      }
      # A leaf tap's root, fed by the trunk and driving four or more leaf drivers, split in two.
      if {[string match "no swap*" $result] && [string match clock_tap_* $root] && ![string match *_split $root]
          && [llength [lmap iterm $loads { expr {[[$iterm getInst] findITerm X] ne "NULL" ? $iterm : [continue]} }]] >= 4
          && [string match clock_trunk_* [[[$inst findITerm A] getNet] getName]]} {
        set result [split_tap $inst [lmap iterm $loads { expr {[[$iterm getInst] findITerm X] ne "NULL" || [[$iterm getInst] findITerm Y] ne "NULL" ? $iterm : [continue]} }]]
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
  # Signal nets over the slew limit at ss (an edit's wires beside them can carry them over: c89's
  # port root routed again beside net3960, a buf_12 to one load over 1,586 um, took its diodes from
  # under 0.75 ns to 0.7504 ns): a buf driver smaller than a buf_16 becomes one, and its nets are
  # routed along their old wires.
  foreach name [slew_violator_drivers] {
    set driver [$block findInst $name]
    set own [[$driver getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} $own -> size] || $size >= 16 || [$driver isDoNotTouch]} continue
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $old_wires [$net getName]]} continue
      dict set old_wires [$net getName] [wire_shapes $net]
    }
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    lappend swapped $driver
    puts $report "  $name drives a net over the slew limit at ss: buf_$size to buf_16"
  }
  puts $report [format "\nschedule misses after the swaps, timed in place: %d" [schedule_misses]]
  flush $report

  if {![llength $swapped] && ![llength $aligned] && ![llength $removed] && ![llength $split] && ![llength $port_lines]} {
    puts $report "no swap: phase $previous's layout goes on"
  } else {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      if {$inst in $relocated} continue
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
    # The input nets of cells taken out have new loads.
    dict for {name net} $rewired { dict set touched $name $net }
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
    # Trunk nets and long clock nets are routed along their old wires (path_guides in
    # flow/path_guides.tcl).
    dict for {name net} $touched {
      if {[dict exists $old_wires $name]} {
        puts $report [format "  %s routed along its old wires, %.1f um" $name [path_guides $net [dict get $old_wires $name]]]
      } elseif {[$net getSigType] eq "CLOCK"} {
        clock_leaf_guides $net
      }
    }
    puts $report "nets routed again: [dict keys $touched]"
    flush $report
    if {$misplaced} {
      puts $report "the edit's placement is not legal: phase $previous's layout goes on"
    } else {
      route_and_judge
    }
  }
  if {$phase == 2} {
    file copy -force $kept $out/phase2.odb
    set handle [open $out/phase2.folder w]
    puts $handle $kept_folder
    close $handle
  } else {
    file copy -force $kept $out/$design_name.odb
    # A copy keeps its source's date; make must see the stage's output newer than its inputs.
    file mtime $out/$design_name.odb [clock seconds]
  }
}
puts $report "phase $phase's layout: [file tail $kept]"
close $report
