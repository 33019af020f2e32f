source flow/config.tcl
source flow/clock_domains.tcl
read_db $build_dir/place/$design_name.odb
read_timing_libraries
read_flow_constraints
set_dont_use $dont_use
set_layer_parasitics
set_thread_count $threads
set out [stage_dir cts]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/cts.rpt w]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# SCHEDULE
# Targets are offsets from the mean of the unscheduled flops, read from the written schedule.
set targets [read_schedule doc/skew_schedule.rst]

# PLACED SLACK OF THE LOOPS
# With ideal clocks, a loop group moved later by d gains d on the paths into it and loses d on the
# paths out of it. Half the difference of the two worst slacks is the offset that balances them.
estimate_parasitics -placement
set registers [all_registers -cells]
puts $report "LOOP GROUPS AT PLACEMENT (ss, ideal clocks)"
foreach group {acc_loop peak_loop} {
  set members {}
  set others {}
  foreach cell $registers {
    if {[group_of [get_full_name $cell]] eq $group} { lappend members $cell } else { lappend others $cell }
  }
  if {![llength $members]} {
    puts $report [format "%-10s no registers match" $group]
    continue
  }
  set slack_in [get_property [lindex [find_timing_paths -from $others -to $members -path_delay max] 0] slack]
  set slack_out [get_property [lindex [find_timing_paths -from $members -to $others -path_delay max] 0] slack]
  puts $report [format "%-10s %4d registers  slack in %7.3f  out %7.3f  balancing offset %+.2f ns" \
    $group [llength $members] $slack_in $slack_out [expr {($slack_out - $slack_in) / 2}]]
}

# CLOCK SINKS
# Each sink of clk_core goes to one domain: a leaf tap of the trunk by its position, the clock gate
# that it sits behind, or its scheduled group. Each macro port is one domain, its clock pin with
# the capture registers of that port, since the registers must follow the pin within 0.15 ns and
# two domains of their own drifted apart by up to 0.29 ns.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set south_top [um [$core yMin]]
set north_bottom [um [$core yMax]]
set die_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] < $die_middle} { set south_top [expr {max($south_top, [um [$box yMax]])}] }
  if {[um [$box yMin]] > $die_middle} { set north_bottom [expr {min($north_bottom, [um [$box yMin]])}] }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]

set leaf_taps 8
set tap_width [expr {($core_x1 - $core_x0) / $leaf_taps}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_net [[$block findBTerm clk_core] getNet]

proc centroid {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 0] / [llength $entries]}]
    set y [expr {$y + [lindex $entry 1] / [llength $entries]}]
  }
  return [list $x $y]
}

# CLOCK GATES
# A gate whose registers spread over several leaf taps is cloned once for each further tap, with the
# same enables, since one tree from one gate across the FFT cluster came out 1.2 ns later than a leaf
# tap's tree. A tap's share of more than 120 registers is cut by position into parts of a clone each.
proc tap_of {x} { return [expr {min($::leaf_taps - 1, max(0, int(($x - $::core_x0) / $::tap_width)))}] }
set least_clone 16
set largest_tree 60
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || [$gate findITerm GCLK] eq "NULL"} continue
  set gated [[$gate findITerm GCLK] getNet]
  set by_tap {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} { dict lappend by_tap [tap_of [lindex [inst_center [$load getInst]] 0]] $load }
  }
  set chunks {}
  dict for {tap loads} $by_tap {
    set parts [expr {int(ceil([llength $loads] / double($largest_tree)))}]
    if {$parts <= 1} {
      dict set chunks $tap $loads
      continue
    }
    set sorted [lmap entry [lsort -real -index 0 [lmap load $loads { list [lindex [inst_center [$load getInst]] 0] $load }]] { lindex $entry 1 }]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
      dict set chunks ${tap}_$part [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  set by_tap $chunks
  set ranked [lsort -integer -decreasing -index 1 [lmap {tap loads} $by_tap { list $tap [llength $loads] }]]
  foreach entry [lrange $ranked 1 end] {
    lassign $entry tap count
    if {$count < $least_clone} continue
    set name [$gate getName]_$tap
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0.0
    set y 0.0
    foreach load [dict get $by_tap $tap] {
      lassign [inst_center [$load getInst]] px py
      set x [expr {$x + $px / $count}]
      set y [expr {$y + $py / $count}]
      $load disconnect
      $load connect $net
    }
    $clone setLocation [dbu $x] [dbu $y]
    $clone setPlacementStatus PLACED
    puts $report [format "gate %s cloned as %s for %d registers" [$gate getName] $name $count]
  }

  # The gate itself moves to the middle of the registers left to it. Where the placer had left it,
  # its root drove 0.27 pF of wire and took 0.9 ns.
  set left [lmap load [$gated getITerms] { expr {[$load isInputSignal] ? [inst_center [$load getInst]] : [continue]} }]
  if {[llength $left] && [$gate getPlacementStatus] eq "PLACED"} {
    lassign [centroid $left] x y
    $gate setLocation [dbu $x] [dbu $y]
  }
}

# Domains by name
set domains {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![regexp {^(.*)\.[^.]+$} $name -> bank] || ![regexp {^clk([01])$} [[$iterm getMTerm] getName] -> port]} {
      error "$name/[[$iterm getMTerm] getName] is no macro clock pin of a bank"
    }
    set domain ram_clock:$bank.port$port
  } elseif {[set group [group_of $name]] eq "ram_clock"} {
    if {![regexp {^(.*)\.(port[01])_read_data} $name -> bank port]} { error "$name matches ram_clock but names no bank" }
    set domain ram_clock:$bank.$port
  } elseif {$group ne ""} {
    set domain $group
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set domain gate:$name
  } else {
    lassign [inst_center $inst] x y
    set band [expr {$y < $south_top ? "south" : ($y > $north_bottom ? "north" : "channel")}]
    set domain tap:[tap_of $x].$band
  }
  dict lappend domains $domain $iterm
}

# SPINE
# clk_core enters at the middle of the west edge. An express line of clkinv_16 runs east along the
# centre channel to the east end in four equal stages of about 1,020 um, so that each stage drives
# its wire and the next stage (about 0.26 pF, slew near 0.25 ns at ss). West of the middle of the
# strip it carries nothing else. At the east end, where a third of the registers sit across the full
# height, it feeds one line for each band (north, channel and south), so that no stage carries all of
# the end's roots. A local line from the same root, with stages at most 700 um apart, carries the
# roots of the west half. The line starts with a buffer, which the weak port driver sees as a small
# load.
# The binary trunk of runs c10 to c22 reached the far quarter through as many stages, and its ribs
# then added a stage of 0.35 to 0.45 ns ahead of every root. Roots hung straight on one line of
# 850 um stages (run c24) loaded it with 0.28 to 0.48 pF and it reached the east end at 3.4 ns.
# The lines are placed here, on met3 with double width and spacing, and clock_tree_synthesis builds
# only the trees of the other clocks.
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_master_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set express_spacing 1050
set local_spacing 700
set trunk_nets {}
set trunk_insts {}
set segments {}
array set trunk_count {}

# A net never shares its cell's name: the SPEF reader takes NAME:NODE of such a net for a pin of the
# cell and drops the net's parasitics.
proc add_cell {master name input x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {$x - [um [$master getWidth]] / 2}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_of $inst] connect $net
  return $net
}

proc add_trunk {master name input x} {
  set net [add_cell $master $name $input $x $::channel_y]
  lappend ::trunk_insts [$::block findInst $name]
  return $net
}

# Repeated line of a level from x_from to x_to, fed by net input, with stages at most spacing apart.
# Each stage's net is a segment {net x0 x1 inverted band}: inverted means that it carries the
# clock's falling edge for its rising one, and band names the roots that it may carry (empty for
# any, north, channel or south for an end line's, none for the express line west of the middle).
proc add_line {level input inverted x_from x_to spacing {head ""} {band ""}} {
  set stages [expr {max(1, int(ceil(abs($x_to - $x_from) / $spacing - 1e-6)))}]
  set step [expr {($x_to - $x_from) / double($stages)}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$x_from + $stage * $step}]
    set master [expr {$stage == 0 && $head ne "" ? $head : $::trunk_master}]
    set net [add_trunk $master clock_trunk_${level}_[incr ::trunk_count($level)] $net $x]
    if {$master eq $::trunk_master} { set inverted [expr {!$inverted}] }
    lappend ::trunk_nets $net
    lappend ::segments [list $net [expr {min($x, $x + $step)}] [expr {max($x, $x + $step)}] $inverted $band]
  }
  return [list $net $inverted]
}

# The ends are the stretches beyond the outermost macros.
set x_west $core_x1
set x_east $core_x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x_west [expr {min($x_west, [um [[$inst getBBox] xMin]])}]
  set x_east [expr {max($x_east, [um [[$inst getBBox] xMax]])}]
}
if {$x_east <= $x_west} { set x_east [expr {$core_x1 - $tap_width}] }
set x_east [expr {min($x_east + $macro_halo, $core_x1 - 100)}]

# The express line's stages are sized to equal loads: three long ones and a shorter last one, which
# also drives the three end lines.
set middle [expr {($core_x0 + $core_x1) / 2}]
set root_x [expr {$core_x0 + 5}]
set end_lines {north channel south}
set input_load 0.038
set wire_load 0.000215
set stage_load [expr {($wire_load * ($x_east - $root_x) + 3 * $input_load + [llength $end_lines] * $input_load) / 4}]
set long_stage [expr {($stage_load - $input_load) / $wire_load}]
set x_last [expr {$root_x + 3 * $long_stage}]
set root_net [add_trunk $trunk_master_buffer clock_root $clock_net $root_x]
lappend trunk_nets $root_net
lassign [add_line 0 $root_net 0 $root_x $x_last $long_stage "" express] last_net last_inverted
lassign [add_line 0 $last_net $last_inverted $x_last $x_east $long_stage "" express] express_net express_inverted
foreach band $end_lines {
  add_line 1 $express_net $express_inverted $x_east $core_x1 $express_spacing "" $band
}

# Local lines: from the root to the express node nearest the middle, from there to the start of the
# last express stage, and from there to the east end. With one line over the whole east half, its
# last stage reached the FFT cluster's strips and gates at 2.2 to 2.5 ns (runs c29 and c31).
set x_split $root_x
set split_net $root_net
set split_inverted 0
foreach segment $segments {
  lassign $segment net x0 x1 inverted band
  if {$band eq "express" && $x1 < $x_last - 1 && abs($x1 - $middle) < abs($x_split - $middle)} {
    set x_split $x1
    set split_net $net
    set split_inverted $inverted
  }
}
add_line 2 $root_net 0 $root_x $x_split $local_spacing
add_line 3 $split_net $split_inverted $x_split $x_last $local_spacing $trunk_master_buffer
add_line 4 $last_net $last_inverted $x_last $x_east $local_spacing $trunk_master_buffer

proc band_of {y} {
  return [expr {$y < $::south_top ? "south" : ($y > $::north_bottom ? "north" : "channel")}]
}

# Band of a point for the end lines, with the north and south strips cut in two where the lines are
proc end_band_of {y} {
  set band [band_of $y]
  if {"${band}_inner" ni $::end_lines} { return $band }
  set core_y0 [um [$::core yMin]]
  set core_y1 [um [$::core yMax]]
  set edge [expr {$band eq "north" ? ($::north_bottom + $core_y1) / 2 : ($::south_top + $core_y0) / 2}]
  set inner [expr {$band eq "north" ? $y < $edge : $y > $edge}]
  return ${band}_[expr {$inner ? "inner" : "outer"}]
}

proc segment_gap {segment x} {
  lassign $segment net x0 x1
  return [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
}

# A segment may take a moved root of band: a local line carries every band, an end line only its
# own, and the express line none.
proc serves {segment band} {
  set own [lindex $segment 4]
  return [expr {$own eq "" || $own eq $band}]
}

# Express stage for a working bank's port: the one that reaches the port earliest. A stage costs
# about 0.4 ns at ss, and so does a mm of gap between the stage and the port (c36: a root moved
# 970 um off its registers took 0.35 to 0.5 ns more).
proc express_segment_for {x} {
  set choice ""
  set stage 0
  foreach segment $::segments {
    if {[lindex $segment 4] ne "express"} continue
    set cost [expr {$stage + 0.001 * [segment_gap $segment $x]}]
    if {[lindex $segment 2] > $::middle && ($choice eq "" || $cost < [lindex $choice 0])} { set choice [list $cost $segment] }
    incr stage
  }
  return [lindex $choice 1]
}

# First segment of a domain: its band's line east of the last macro, else the stage over it, of the
# given polarity if one is asked for
proc segment_for {x y {polarity ""}} {
  set band [expr {$x >= $::x_east ? [end_band_of $y] : ""}]
  set choice ""
  foreach segment $::segments {
    if {[lindex $segment 4] ne $band || ($polarity ne "" && [lindex $segment 3] != $polarity)} continue
    set gap [segment_gap $segment $x]
    if {$choice eq "" || $gap < [lindex $choice 0]} { set choice [list $gap $segment] }
  }
  if {$choice eq "" && $band ne ""} { return [segment_for [expr {$::x_east - 1}] $y $polarity] }
  return [lindex $choice 1]
}

# DOMAINS
# Every domain root but a large group's drives its leaf drivers directly, and every leaf driver a
# compact cluster of registers: two cell levels below the spine, where the leaf taps of c22 had a
# root and three levels of the tree builder's buffers (0.37, 0.5 and 0.45 ns at ss, the last two
# into 0.02 to 0.06 pF).
# Roots sit on the spine line, so that the spine sees one pin and not a stub, and at the middle of
# their registers on an end line. On a segment that carries the inverted clock, a tap's root is a
# clkbuf_16 and its leaves are clkinv_8 for at most 16 registers; on a true one, clkbuf_16 leaves for
# at most 20. The inverting leaf is 0.2 ns faster and the east end, the latest part of the strip, is
# fed inverted. A root of a gate, group or macro port is a buffer on a true segment and an inverter on
# an inverted one, since the levels below it are fixed.
set leaf_kinds [dict create \
  0 [list [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] 20 10] \
  1 [list [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8] 16 8]]
set tap_root [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set root_kinds [dict create 0 $tap_root 1 $tap_root]

# A working bank's port root hangs on the express line, where the local lines over the FFT cluster
# arrive at 2.0 to 2.3 ns and its target is about 2.45 ns. It stands on the line itself and is a
# clkbuf_8, whose input is half a clkbuf_16's, since the line's stages are sized for their own
# loads. Roots set at the middle of their registers hung 100 to 530 um of stub on the line and made
# the east end 0.4 ns later (c37 and c38, like the 0.18 ns of c26). On the line, the eight roots
# take the third stage from 0.283 to 0.316 pF and the east end 0.045 ns later (c39).
set port_root [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set express_kinds [dict create 0 $port_root 1 $port_root]
set express_ports {}
set reach 900
set attach_margin 0.1
set port_reach 1100

# Entries {x y iterm} of a list of pins. A macro pin stands at its own place, not the macro's middle,
# since a write port's domain holds the pin alone and was placed 340 um from it (run c36).
proc placed {iterms} {
  return [lmap iterm $iterms { list {*}[pin_center $iterm] $iterm }]
}

proc pin_center {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} { return [inst_center [$iterm getInst]] }
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Halving across the longer side of the box until no part holds more than size entries or spans
# more than span um
proc halve {entries size {span ""}} {
  set count [llength $entries]
  if {$count <= $size && ($count < 2 || $span eq "" || [leaf_span $entries] <= $span)} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $entries]
  set parts [expr {max(2, int(ceil($count / double($size))))}]
  set left [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [halve [lrange $sorted 0 [expr {$left - 1}]] $size $span] [halve [lrange $sorted $left end] $size $span]]
}

# A leaf's registers span at most 300 um. Leaves of 16 to 20 sparse registers in the strips spanned
# 650 to 790 um and gave up to 0.244 ns of clock-pin slew at tt on run r12's routed layout.
set leaf_span_limit 300

proc add_leaves {prefix input entries master size} {
  set part 0
  foreach group [halve $entries $size $::leaf_span_limit] {
    set net [add_cell $master ${prefix}_[incr part] $input {*}[centroid $group]]
    foreach entry $group {
      [lindex $entry 2] disconnect
      [lindex $entry 2] connect $net
    }
  }
  return $part
}

# Root of a domain on a segment, remade as the other kind of cell where the polarity changes. It
# stands on the spine line, or at the middle of its registers on an end line.
proc attach {root segment x y masters} {
  lassign $segment net x0 x1 inverted band
  set master [dict get $masters $inverted]
  if {[$root getMaster] ne $master} {
    set name [$root getName]
    set output [[output_of $root] getNet]
    odb::dbInst_destroy $root
    set root [odb::dbInst_create $::block $master $name]
    [output_of $root] connect $output
    $root setPlacementStatus PLACED
  } else {
    [$root findITerm A] disconnect
  }
  [$root findITerm A] connect $net
  set x [expr {min(max($x, $x0), $x1) - [um [$master getWidth]] / 2}]
  $root setLocation [dbu $x] [dbu [expr {$band in {"" express} ? $::channel_y : $y}]]
  return $root
}

# A macro clock pin is driven by a buffer of its own just outside the macro's halo. The SRAM's pins
# have a tiny antenna gate area, and a long wire straight from the trunk took some 70 diodes.
proc beside_pin {iterm} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set away [expr {$::macro_halo + 3.0}]
  set sides [list \
    [list [expr {$x - [um [$macro xMin]]}] [expr {[um [$macro xMin]] - $away}] $y] \
    [list [expr {[um [$macro xMax]] - $x}] [expr {[um [$macro xMax]] + $away}] $y] \
    [list [expr {$y - [um [$macro yMin]]}] $x [expr {[um [$macro yMin]] - $away}]] \
    [list [expr {[um [$macro yMax]] - $y}] $x [expr {[um [$macro yMax]] + $away}]]]
  return [lrange [lindex [lsort -real -index 0 $sides] 0] 1 2]
}

# PORT DOMAINS
# A macro port's clock pin and its capture registers hang one level below the port's root: a leaf
# buffer for every eight registers and one beside the macro pin, so that the registers follow the pin
# to within a few tens of ps. The pin's buffer is a clkbuf_4, which with the pin's 0.007 pF is about
# as fast as a clkbuf_8 with eight registers. On an inverted segment it is a clkinv_1, since a
# clkinv_2 put the pin 0.055 to 0.064 ns ahead of its registers on clkinv_4 leaves (c40). The root
# drives the leaves itself, without the driver at the middle of the registers that c22 had, because
# the group must lead the flops by 0.8 ns and the flops now arrive about 0.8 ns earlier. The capture
# registers may be fixed beside the read-data pins, so only the new buffers are placed.
set port_leaves [dict create \
  0 [list [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]] \
  1 [list [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4] [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1]]]
set port_leaf_size 8
# A leaf's registers span at most 200 um (width plus height of their box), in case they are not yet
# beside the macro.
set port_leaf_span 200
proc leaf_span {entries} {
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc add_port_tree {name drive iterms inverted} {
  lassign [dict get $::port_leaves $inverted] leaf_master pin_master
  set macro_pins {}
  set registers {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend registers [list {*}[inst_center [$iterm getInst]] $iterm]
    }
  }
  set suffix [string range $name [string length clock_] end]
  if {[llength $registers]} {
    set sorted [lsort -real -index 0 $registers]
    set parts [expr {int(ceil([llength $sorted] / double($::port_leaf_size)))}]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    set groups {}
    set group {}
    foreach entry $sorted {
      if {[llength $group] && ([llength $group] == $size || [leaf_span [concat $group [list $entry]]] > $::port_leaf_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    set part 0
    foreach group $groups {
      set leaf [add_cell $leaf_master clock_leaf_${suffix}_[incr part] $drive {*}[centroid $group]]
      foreach entry $group {
        [lindex $entry 2] disconnect
        [lindex $entry 2] connect $leaf
      }
    }
  }
  foreach pin $macro_pins {
    set leaf [add_cell $pin_master ${name}_pin $drive {*}[beside_pin $pin]]
    $pin disconnect
    $pin connect $leaf
  }
}

# Leaf taps: the unscheduled flops of each eighth of the strip in the south strip, the centre channel
# or the north strip, halved by position into compact parts of six or eight leaves.
# A part is halved again while its leaves, cut by span as well, outnumber the kind's leaves, since
# thirteen clkinv_8 leaves on the root of tap 5 in the channel gave it 0.49 ns of slew at tt (run c45).
proc tap_parts {entries size leaves} {
  set parts {}
  foreach part [halve $entries [expr {$size * $leaves}]] {
    if {[llength $part] > 1 && [llength [halve $part $size $::leaf_span_limit]] > $leaves} {
      foreach half [halve $part [expr {([llength $part] + 1) / 2}]] { lappend parts {*}[tap_parts $half $size $leaves] }
    } else {
      lappend parts $part
    }
  }
  return $parts
}

set parts {}
dict for {domain iterms} $domains {
  if {![string match tap:* $domain]} continue
  set entries [placed $iterms]
  set segment [segment_for {*}[centroid $entries]]
  lassign [dict get $leaf_kinds [lindex $segment 3]] leaf_master leaf_size leaves
  dict unset domains $domain
  set groups [tap_parts $entries $leaf_size $leaves]
  set part 0
  foreach group $groups {
    dict set parts $domain[expr {[llength $groups] > 1 ? $part : ""}] $group
    incr part
  }
}

set roots {}
set root_segment {}
set root_masters {}
set domain_place {}
set domain_band {}
set tree_nets {}
set leaf_count 0
dict for {domain entries} $parts {
  lassign [centroid $entries] x y
  set name clock_[string map {: _ . _ / _} $domain]
  set segment [segment_for $x $y]
  lassign [dict get $leaf_kinds [lindex $segment 3]] leaf_master leaf_size
  set net [add_cell $tap_root $name [lindex $segment 0] $x $y]
  set root [attach [$block findInst $name] $segment $x $y $root_kinds]
  incr leaf_count [add_leaves clock_leaf_[string range $name 6 end] $net $entries $leaf_master $leaf_size]
  dict set root_segment $name $segment
  dict set roots $name $root
}

# Gates, groups and macro ports
dict for {domain iterms} $domains {
  lassign [centroid [placed $iterms]] x y
  set name clock_[string map {: _ . _ / _} $domain]
  set kinds $root_kinds
  if {[string match ram_clock:* $domain] && $x > $middle} {
    set segment [express_segment_for $x]
    set kinds $express_kinds
    lappend express_ports $name
  } else {
    set segment [segment_for $x $y [expr {[string match gate:* $domain] ? 0 : ""}]]
  }
  set inverted [lindex $segment 3]
  set net [add_cell $tap_root $name [lindex $segment 0] $x $y]
  set root [attach [$block findInst $name] $segment $x $y $kinds]
  if {[string match gate:* $domain]} {
    set gate [[lindex $iterms 0] getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$gated getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    lassign [dict get $leaf_kinds 0] leaf_master leaf_size
    incr leaf_count [add_leaves clock_leaf_[string range $name 6 end] $gated [placed $loads] $leaf_master $leaf_size]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  } elseif {[string match ram_clock:* $domain]} {
    add_port_tree $name $net $iterms $inverted
  } else {
    # A group larger than a tap's part gets a clkbuf_16 for each part between its root and its
    # leaves. With all fifteen clkinv_8 leaves on its root, acc_loop's root drove 0.48 pF and every
    # acc_loop register saw 0.16 to 0.20 ns of slew at tt in run r12.
    lassign [dict get $leaf_kinds $inverted] leaf_master leaf_size leaves
    set groups [tap_parts [placed $iterms] $leaf_size $leaves]
    if {[llength $groups] == 1} {
      incr leaf_count [add_leaves clock_leaf_[string range $name 6 end] $net [lindex $groups 0] $leaf_master $leaf_size]
    } else {
      set part 0
      foreach group $groups {
        set suffix [string range $name 6 end]_[incr part]
        set branch [add_cell $tap_root clock_branch_$suffix $net {*}[centroid $group]]
        incr leaf_count [add_leaves clock_leaf_$suffix $branch $group $leaf_master $leaf_size]
      }
    }
  }
  dict set root_segment $name $segment
  dict set root_masters $name $kinds
  dict set domain_place $name [list $x $y]
  dict set domain_band $name [end_band_of $y]
  dict set roots $name $root
}
puts $report [format "\n%d domain roots, %d leaf drivers, spine of %d stages to x = %.0f um" \
  [dict size $roots] $leaf_count [llength $trunk_insts] $x_east]

# The other clocks get a strong buffer at their pin, since the tree builder puts its first buffer at
# the middle of the sinks and the port's driver then saw 0.7 pF. The tree builder moves that buffer
# to the middle as well, so it is put back after the trees are built.
set pin_roots {}
foreach clock {clk_dfe clk_ring} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_x0 + 5), $core_x1 - 5)}]
  set y [expr {min(max($y, [um [$core yMin]] + 5), [um [$core yMax]] - 5)}]
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set net [add_cell $trunk_master_buffer clock_${clock}_root $port_net $x $y]
  dict set pin_roots clock_${clock}_root [[$block findInst clock_${clock}_root] getLocation]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets $net
}

legalize

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# TREES
set tree_names {}
foreach net $tree_nets { lappend tree_names [$net getName] }
clock_tree_synthesis -clk_nets $tree_names \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load
dict for {name location} $pin_roots {
  [$block findInst $name] setLocation {*}$location
}
legalize
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# TRUNK STAGES
proc report_trunk {title} {
  puts $::report "\n$title"
  puts $::report [format "%-20s %8s %8s %6s %8s %8s" stage x load loads slew arrival]
  foreach inst $::trunk_insts {
    set output [output_of $inst]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set edge [expr {[get_property $pin arrival_max_rise] < [get_property $pin arrival_max_fall] ? "rise" : "fall"}]
    set loads [llength [lsearch -all [lmap iterm [[$output getNet] getITerms] { $iterm isInputSignal }] 1]]
    sta::redirect_string_begin
    report_net -digits 4 [[$output getNet] getName]
    regexp {Total capacitance:\s*([0-9.]+)} [sta::redirect_string_end] -> load
    puts $::report [format "%-20s %8.0f %8.4f %6d %8.3f %8.3f" [$inst getName] [lindex [inst_center $inst] 0] $load $loads \
      [get_property $pin slew_max_$edge] [get_property $pin arrival_max_$edge]]
  }
  flush $::report
}
report_trunk "TRUNK AFTER THE TREE (ss late, net load in pF, ns)"

# ATTACH POINTS
# Each root but a leaf tap's or a working bank port's moves to the spine segment within reach that
# arrives latest while leaving its tree room to reach the target. A tree's own delay is its mean less the arrival at its root.
set tolerance 0.06
set sinks [domain_sinks $roots]
set found [domain_arrivals $sinks]
set goals [domain_goals $found $targets]
report_domains $report "ARRIVALS AFTER THE TREE (ss late, ns)" $found $goals

# Arrival of the clock's rising edge at a pin, which is a falling one where the trunk inverts it
proc arrival_at {iterm inverted} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc attach_roots {} {
  global found goals roots root_segment root_masters domain_place domain_band segments reach port_reach attach_margin report sinks express_ports
  puts $report "\nATTACH POINTS"
  set moves {}
  dict for {domain root} $roots {
    if {[string match clock_tap_* $domain] || $domain in $express_ports || ![dict exists $found $domain]} continue
    set own [expr {[mean [dict get $found $domain]] - [arrival_at [$root findITerm A] [lindex [dict get $root_segment $domain] 3]]}]
    set wanted [expr {[dict get $goals $domain] - $own - $attach_margin}]
    set polarity [lindex [dict get $root_segment $domain] 3]
    lassign [dict get $domain_place $domain] x y
    set choice ""
    set earliest ""
    foreach segment $segments {
      set limit [expr {[string match clock_ram_clock_* $domain] ? $port_reach : $reach}]
      if {[segment_gap $segment $x] > $limit || ![serves $segment [dict get $domain_band $domain]] || [lindex $segment 3] != $polarity} continue
      set arrival [arrival_at [output_of [[lindex $segment 0] getFirstDriverInst]] [lindex $segment 3]]
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $segment] }
      if {$arrival <= $wanted && ($choice eq "" || $arrival > [lindex $choice 0])} { set choice [list $arrival $segment] }
    }
    if {$choice eq ""} { set choice $earliest }
    if {$choice eq ""} { set choice [list 0.0 [dict get $root_segment $domain]] }
    dict set moves $domain [lindex $choice 1]
    puts $report [format "%-40s own %6.3f  on %-22s at %6.3f" $domain $own [[lindex $choice 1 0] getName] [lindex $choice 0]]
  }
  # Parasitics of an edited net are gone until estimated again, so every move is made after every choice.
  dict for {domain segment} $moves {
    dict set roots $domain [attach [dict get $roots $domain] $segment {*}[dict get $domain_place $domain] [dict get $root_masters $domain]]
    dict set root_segment $domain $segment
  }
  estimate_parasitics -placement
  set sinks [domain_sinks $roots]
  set found [domain_arrivals $sinks]
}

# A root that changed kind or moved far gives a different own delay, so the choice is made twice.
attach_roots
attach_roots
set goals [domain_goals $found $targets]
report_domains $report "ARRIVALS AFTER ATTACHING (ss late, ns)" $found $goals

# LATENCY
# The tree builder ignores set_clock_latency, so each domain is brought to its goal by delay cells.
# Legalizing moves the new cells, so the rounds run again after it, and the domains that it carried
# past their goal have their last cell trimmed.
set refresh {
  estimate_parasitics -placement
}
set settle {
  legalize
  estimate_parasitics -placement
}
set ceiling 0.0
dict for {domain values} $found {
  if {[root_group $domain] eq ""} { set ceiling [expr {max($ceiling, [tcl::mathfunc::max {*}$values])}] }
}
puts $report [format "\nlatest flop before latency %.3f ns" $ceiling]
balance_domains $roots $sinks $goals $tolerance $refresh clock_delay 12 $ceiling
uplevel #0 $settle
set found [balance_domains $roots $sinks $goals $tolerance $settle clock_delay 4 $ceiling]
set goals [aligned_goals $goals $found]
report_domains $report "ARRIVALS AFTER LATENCY (ss late, ns)" $found $goals

# TIMING REPAIR
# Port budgets count from the mean arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
legalize
check_placement
global_connect
estimate_parasitics -placement

puts $report "\nSLACK AFTER REPAIR (placement parasitics)"
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $report [format "%-3s %-5s worst %8.3f ns  total %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_domains $report "ARRIVALS AFTER REPAIR (ss late, ns)" [domain_arrivals [domain_sinks $roots]] $goals
report_trunk "TRUNK AFTER REPAIR (ss late, net load in pF, ns)"
puts $report "\nnon-default rules taken off [trunk_rules_only] nets below the trunk"
close $report

write_db $out/$design_name.odb
