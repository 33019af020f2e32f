# LONG NETS, on the slew stage's layout (slew/bsd.odb), as an edit judged on its own
# Sign-off s10 on run c67 found 73 nets over the antenna rule and 315 pins over the 0.75 ns slew limit
# at ss. Both lie mostly on the long repeater nets that the slew stage moved up to met3 and met4, and
# a diode cannot mend them. The rule bounds the side area of each layer's metal joined to a gate,
# divided by that gate's area; met3 and met4 are 0.8 um thick against met1's and met2's 0.35, so a
# moved run has 2.3 times the side area. net3806, from the buf_12 wire3848 round bank 1 to a mux2_1's
# A1 (0.126 um2), carries 753 um of met4: ratio 9,613 where the buf_12's own diffusion allows 3,669,
# and each diode_2 adds about 174 (probe p22: four diodes a gate left 53 of 73 nets). The edit here:
# - A receiver buffer: a gate over the rule on a signal net gets a buffer beside it, of the smallest
#   size whose input (buf_8: 0.7425 um2) brings the ratio under half of what the net's driver alone
#   allows (the rule's limit without diodes, when the report shows the driver in the metal's piece),
#   or of 400. The long wire then ends at the buffer's input and the gate sits on a short net. Only
#   where the gate has 0.3 ns of setup slack at ss; probe p23 on c67's final layout read 3.9 to 10.7
#   ns at every such gate but one (u_fly0.carry_im[10]'s D, 0.110 ns). A gate that is itself a
#   buffer's input gets a diode instead when one is enough (under 70% of 2,774); a gate with less
#   slack is left (run c73's diode on u_fly0.carry_im[10]'s net took setup from +0.100 to -0.004 ns).
# - Slow nets with diodes: a net with pins over the slew limit at ss that carries diodes (the ECO's
#   antenna round gave net4181 39) loses them, and each of its gates that would be over half the rule
#   without them gets a receiver buffer as above (check_antennas -verbose gives the ratios).
# - Stronger drivers: the buffer (buf_12, clkbuf_8, buf_6) that drives a net with a pin over the slew
#   limit at ss takes the next size that is at least half again as strong (buf_12 to buf_16); in a
#   timing probe on c65's edit (p21), 20 such drivers one size up left 74 of 297 input pins over. A
#   logic gate of size 2 at most takes the same function at least twice as strong.
# - Repeaters: a slow net with one load whose driver has no larger size here (a buf_16, a flop or a
#   logic gate at its largest size) gets a buf_12 at the middle of its own route, where the load has
#   0.2 ns of setup slack.
# - Isolating buffers: a slow net with several loads whose driver has no larger size here (a flop, a
#   logic gate at its largest size, or a buffer under buf_6) gets a buf_12 beside its driver for all
#   its loads, where every load has 0.2 ns of setup slack.
# - Clock nets over the rule are left (5 in c67): the diode rounds that let the router join a diode
#   to a clock net left clock nets open (c67's antenna round).
# The new and changed cells are legalized with every other cell locked, and each that lies under a
# clock net's li1 or met1 shape is moved to the nearest free run clear of them (clear_of_clock_wires;
# runs c68 and c72 shorted a clock leaf at such a receiver's pin). Their nets lose their wires:
# a net that had a wire is routed again in that wire's gcells (with a box from each pin to them), a
# new net as the global router routes it, its long met1 runs moved up to met3 as in the slew stage
# (raise_met1_guides), and the detailed router routes them with the clock wires held; a net that the
# routing check then finds too close to a clock wire is routed again alone, the clock wires still
# held and covered by obstructions of their own extent near the miss (routing_check_held). The edit
# is kept only when sign-off's routing check passes, the antenna nets or a count of signal pins over
# the slew limit fall while neither rises, no hold miss appears and setup stays above zero or no
# worse than before (1 ps); otherwise the round's input goes on. Clock pins over at tt are reported,
# and the leaves stage that follows judges them.
# The stage runs in three rounds (LONGNETS_ROUND 1 to 3), each an edit judged on its own: each later
# round takes the one before's layout and the sign-off figures on it, and mends what that round left
# or made (probe p34, a second round on c76's layout: antenna nets 9 to 7, slew pins at ss 75 to 40;
# p35, a second round with repeaters: slew pins at ss 75 to 36, the repeaters' inputs over the antenna
# rule and two weak gates still slow on half their wire). When a round's edit is not kept, the next
# would make the same edit and is not run.
source flow/config.tcl
source flow/wires.tcl
source flow/short_nets.tcl
source flow/edits.tcl
if {![info exists env(LONGNETS_ROUND)] || $env(LONGNETS_ROUND) ni {1 2 3}} { error "LONGNETS_ROUND must be 1, 2 or 3" }
set round $env(LONGNETS_ROUND)
set previous [expr {$round - 1}]
set out [stage_dir longnets]
if {$round == 1} {
  file delete -force {*}[glob -nocomplain $out/before $out/edit* $out/round* $out/*.odb $out/*.rpt]
} else {
  file delete -force {*}[glob -nocomplain $out/edit$round $out/edit$round.odb $out/round${round}_*.rpt $out/round$round.* $out/$design_name.odb]
}
set report [open $out/round$round.rpt w]
# Round 1 judges the slew stage's layout; a later round takes the round before's layout with the
# folder of sign-off's figures on it and the figures themselves (roundN.figures).
if {$round == 1} {
  set input $build_dir/slew/$design_name.odb
  set before_folder longnets/before
  set before [judge $input $before_folder]
} else {
  set input $out/round$previous.odb
  set handle [open $out/round$previous.figures]
  lassign [split [string trim [read $handle]] \n] kept_by_previous before_folder before
  close $handle
  puts $report "round $previous's layout, with sign-off's figures from $before_folder: $before"
}
set kept $input
set kept_folder $before_folder
set kept_figures $before

# The kit's side-area rule for met1 to met4, a ratio limit over the diffusion area (um2) joined to the
# gate (ANTENNADIFFSIDEAREARATIO in the kit's technology LEF), read from the LEF itself.
proc read_side_rule {} {
  set handle [open $::tech_lef]
  set text [read $handle]
  close $handle
  if {![regexp {LAYER met1\s.*?ANTENNADIFFSIDEAREARATIO PWL \(\s*((?:\(\s*[\d.]+\s+[\d.]+\s*\)\s*)+)\)} $text -> points]} {
    error "$::tech_lef gives no side-area rule for met1"
  }
  set rule {}
  foreach {match x y} [regexp -all -inline {\(\s*([\d.]+)\s+([\d.]+)\s*\)} $points] { lappend rule $x $y }
  return $rule
}
proc side_limit {rule diffusion} {
  set last_x ""
  foreach {x y} $rule {
    if {$diffusion <= $x} {
      if {$last_x eq ""} { return $y }
      return [expr {$last_y + ($diffusion - $last_x) * ($y - $last_y) / ($x - $last_x)}]
    }
    set last_x $x
    set last_y $y
  }
  return $last_y
}
# Gate and diffusion areas of each master's pins, from the cell LEF: master/pin -> um2.
proc read_pin_areas {} {
  set handle [open $::cell_lef]
  set gates {}
  set diffusions {}
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNAGATEAREA\s+([\d.]+)} $line -> area]} { dict set gates $macro/$pin $area }
    if {[regexp {^\s+ANTENNADIFFAREA\s+([\d.]+)} $line -> area]} { dict set diffusions $macro/$pin $area }
  }
  close $handle
  if {[dict size $gates] == 0} { error "$::cell_lef gives no gate areas" }
  return [list $gates $diffusions]
}

# Sign-off's antenna report: each gate pin over the rule with its net, the worst ratio over its limit,
# the ratio and the limit. A violation before any pin, or a line of a pin's figures that does not
# parse, stops the stage.
proc antenna_gates {file} {
  set handle [open $file]
  set gates {}
  set net ""
  set pin ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {(Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> kind ratio]} continue
    if {[regexp {Required ratio:\s+([\d.]+) \(.*\)\s*\(VIOLATED\)} $line -> limit]} {
      if {$pin eq "" || $ratio eq ""} { error "$file: a violation without its pin or ratio" }
      set over [expr {$ratio / $limit}]
      if {![dict exists $gates $pin] || [lindex [dict get $gates $pin] 1] < $over} {
        dict set gates $pin [list $net $over $ratio $limit $layer]
      }
      continue
    }
    if {[regexp {Required ratio} $line]} continue
    if {[string trim $line] ne "" && ![regexp {^\s*$} $line]} { error "$file: a line that does not parse: $line" }
  }
  close $handle
  return $gates
}

# check_antennas -verbose for one net: each gate pin's side-area ratio and required ratio on each
# layer, as pin -> list of {layer ratio required}. A line that does not parse stops the stage.
proc antenna_side_ratios {file} {
  set handle [open $file]
  set pins {}
  set pin ""
  set layer ""
  set partial ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {Partial area ratio:\s+([\d.]+)} $line -> partial]} continue
    if {[regexp {Required ratio:\s+([\d.]+) \(Side area\)} $line -> required]} {
      if {$pin eq "" || $partial eq ""} { error "$file: a side-area ratio without its pin" }
      dict lappend pins $pin [list $layer $partial $required]
      continue
    }
    if {[regexp {Cumulative area ratio|Required ratio} $line]} continue
    if {[string trim $line] ne ""} { error "$file: a line that does not parse: $line" }
  }
  close $handle
  return $pins
}

# A net's met1 guides longer than three gcells moved up to met3, a gcell wider on either side, with
# met1 and met2 left at their two end gcells for the vias down (raise_guides in flow/wires.tcl, for
# met1 only). Returns the length moved in um.
proc raise_met1_guides {net} {
  global gcell
  set new {}
  set moved 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "met1"} continue
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x1 - $x0 <= 3 * $gcell} continue
    lappend new [list met3 $x0 [expr {$y0 - $gcell}] $x1 [expr {$y1 + $gcell}]]
    foreach x [list $x0 [expr {$x1 - $gcell}]] {
      lappend new [list met1 $x $y0 [expr {$x + $gcell}] $y1] [list met2 $x $y0 [expr {$x + $gcell}] $y1]
    }
    incr moved [expr {($x1 - $x0) / 1000}]
    odb::dbGuide_destroy $guide
  }
  foreach box $new { add_guide $net {*}$box }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return $moved
}

# A routed net's wire as gcell-aligned guide boxes, {layer x0 y0 x1 y1} each: a segment's gcells on
# its layer, a via's gcell on both of its layers.
proc wire_boxes {net} {
  global gcell
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set x0 [expr {([$shape xMin] / $gcell) * $gcell}]
      set y0 [expr {([$shape yMin] / $gcell) * $gcell}]
      set x1 [expr {(([$shape xMax] + $gcell - 1) / $gcell) * $gcell}]
      set y1 [expr {(([$shape yMax] + $gcell - 1) / $gcell) * $gcell}]
      foreach layer $layers {
        if {$layer in {li1 met1 met2 met3 met4 met5}} { dict set boxes [list $layer $x0 $y0 $x1 $y1] 1 }
      }
    }
  }
  return [dict keys $boxes]
}
# The point of a routed net's wire where the Manhattan distances to the driver and the load are most
# nearly equal, sampled every 5 um along the centre line of each segment, outside the macros and
# inside the core: {x y} in database units, or "" when no sample qualifies.
proc route_middle {net driver load macros core} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {5 * $dbu}]
  lassign [$driver getAvgXY] found dx dy
  if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
  lassign [$load getAvgXY] found lx ly
  if {!$found} { lassign [[$load getInst] getLocation] lx ly }
  set best ""
  set best_cost ""
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set points {}
      if {$x1 - $x0 >= $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        for {set x $x0} {$x <= $x1} {incr x $step} { lappend points $x $y }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        for {set y $y0} {$y <= $y1} {incr y $step} { lappend points $x $y }
      }
      foreach {x y} $points {
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
        set inside 0
        foreach box $macros {
          lassign $box mx0 my0 mx1 my1
          if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} { set inside 1; break }
        }
        if {$inside} continue
        set cost [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($x - $lx) + abs($y - $ly)))}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}
# Boxes that join a pin at (x, y) to the nearest of a net's old guide boxes: li1 to met2 over the
# gcells between the pin and that box, and met1 to met4 at the gcell where they meet it.
proc bridge_boxes {boxes x y} {
  global gcell
  set best ""
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set qx [expr {min(max($x, $x0), $x1 - 1)}]
    set qy [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($qx - $x) + abs($qy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $qx $qy] }
  }
  lassign $best distance qx qy
  set gx0 [expr {(min($x, $qx) / $gcell) * $gcell}]
  set gy0 [expr {(min($y, $qy) / $gcell) * $gcell}]
  set gx1 [expr {(max($x, $qx) / $gcell + 1) * $gcell}]
  set gy1 [expr {(max($y, $qy) / $gcell + 1) * $gcell}]
  set result {}
  foreach layer {li1 met1 met2} { lappend result [list $layer $gx0 $gy0 $gx1 $gy1] }
  set cx [expr {($qx / $gcell) * $gcell}]
  set cy [expr {($qy / $gcell) * $gcell}]
  foreach layer {met1 met2 met3 met4} { lappend result [list $layer $cx $cy [expr {$cx + $gcell}] [expr {$cy + $gcell}]] }
  return $result
}

# The signal nets that the router's report names in its leftover violations get guides with room to
# move: each of their guide boxes a gcell beyond on met1 to met3, and each pin's gcell on li1; their
# wires are removed. Run c85's round 1 ended each of its three routes with the same two met1 shorts
# (_44041_ against VDD where it crossed a row's rail, _43827_ against _44679_), among the corridors of
# 220 nets routed again in their old wires' gcells on their old layers in a crowd of small gates, and
# routing the named nets again in the same guides (clear_violating_nets) changed nothing. Returns the
# names of the nets widened.
proc widen_violating_nets {drc_file} {
  global gcell
  set block [ord::get_db_block]
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set sources [regexp -all -inline {srcs:[^\n]*} $text]
  if {[llength $sources] == 0} { error "$drc_file names no violation's sources" }
  set names {}
  foreach line $sources {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
  }
  set widened {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "$drc_file names net $name, which is not found" }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach layer {met1 met2 met3} {
        dict set boxes [list $layer [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]] 1
      }
      odb::dbGuide_destroy $guide
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 / $gcell) * $gcell}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 / $gcell) * $gcell}]
      lappend xs $x
      lappend ys $y
      foreach layer {li1 met1} { dict set boxes [list $layer $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]] 1 }
    }
    # A net without guides gets its pins' box a gcell beyond on met1 to met3.
    if {[llength $xs] > 0 && [dict size $boxes] <= 2 * [llength $xs]} {
      set x0 [expr {[tcl::mathfunc::min {*}$xs] - $gcell}]
      set y0 [expr {[tcl::mathfunc::min {*}$ys] - $gcell}]
      set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $gcell}]
      set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $gcell}]
      foreach layer {met1 met2 met3} { dict set boxes [list $layer $x0 $y0 $x1 $y1] 1 }
    }
    foreach box [dict keys $boxes] { add_guide $net {*}$box }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend widened [$net getName]
  }
  return $widened
}

# The edit's detailed route (reroute_holding_clocks), and while a few violations are left (at most
# violation_retry_limit), up to two more routes with the nets that they name widened.
proc reroute_widening {} {
  reroute_holding_clocks
  for {set widen 1} {$widen <= 2} {incr widen} {
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0 || $violations > $::violation_retry_limit} return
    set widened [widen_violating_nets $::out/drc.rpt]
    puts $::report "detailed route left $violations violations; guides of [llength $widened] nets named in them widened to met1 to met3 a gcell beyond: $widened; route again (widened $widen)"
    flush $::report
    if {[llength $widened] == 0} return
    reroute_holding_clocks
  }
}

# Pins over the slew limit at ss in sign-off's report, by net (as the slew stage reads them).
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc find_pin {name} {
  set split [string last / $name]
  set inst [find_instance [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}
proc slew_nets {file} {
  set handle [open $file]
  set lists 0
  set nets {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "max slew"} { incr lists; continue }
    if {$lists < 2 || ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} continue
    # The SRAM's address and mask pins (0.10 ns) are left to the drivers placed beside them.
    if {$limit < 0.5} continue
    set iterm [find_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$file names $pin, which is on no net of the layout" }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  close $handle
  return $nets
}

# CELLS CLEAR OF CLOCK WIRES
# A cell that the edit places under a clock net's met1 wire has its pins' access on that wire's track:
# in runs c68 and c72 the receiver buffers legalized in the south strip under the met1 wire of
# clock_leaf_tap_6_south_1_net (y = 85.85 um) were joined by vias whose met1 pads shorted that wire,
# while the router counted 0 violations. Each new or changed cell whose outline, within its rails,
# meets a clock net's li1 or met1 shape (or comes within the met1 spacing of one) goes to the nearest
# free run of sites in a row within 40 rows and 150 um that no such shape crosses. Returns the moves.
proc clock_low_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getName] in {li1 met1}} { lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        } elseif {[[$shape getTechLayer] getName] in {li1 met1}} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $shapes
}
proc clear_of_clock_wires {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round(0.14 * $dbu)}]
  set rail [expr {round(0.24 * $dbu)}]
  # Rows by their lower edge; each row's clock shapes and occupied runs as x intervals.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set bottom [lindex $row_ys 0]
  set blocked {}
  foreach shape [clock_low_shapes] {
    lassign $shape x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $spacing - $bottom) / $height)}]
    set last [expr {($y1 + $spacing - $bottom) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      set low [expr {$bottom + $index * $height + $rail}]
      set high [expr {$bottom + ($index + 1) * $height - $rail}]
      if {$y1 + $spacing <= $low || $y0 - $spacing >= $high} continue
      dict lappend blocked $index [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
    }
  }
  set taken {}
  set tie_site [expr {round($::tie_padding * 0.46 * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] getName] eq $::tie_cell ? $tie_site : 0}]
    set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set last [expr {([$box yMax] - $bottom - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] [$inst getName]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set first [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set last [expr {([$box yMax] - $bottom - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax] blockage]
    }
  }
  set moves {}
  foreach inst $insts {
    set box [$inst getBBox]
    set index [expr {([$box yMin] - $bottom) / $height}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set width [expr {$x1 - $x0}]
    set crossed 0
    if {[dict exists $blocked $index]} {
      foreach span [dict get $blocked $index] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} { set crossed 1; break }
      }
    }
    if {!$crossed} continue
    # The nearest free run that no clock shape crosses: rows by distance, then x by distance.
    set best ""
    set best_cost ""
    for {set step 0} {$step <= 40} {incr step} {
      if {$best ne "" && $step * $height >= $best_cost} break
      foreach candidate [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
        set y [expr {$bottom + $candidate * $height}]
        if {![dict exists $rows $y]} continue
        set spans [concat [expr {[dict exists $taken $candidate] ? [dict get $taken $candidate] : {}}] \
                          [expr {[dict exists $blocked $candidate] ? [dict get $blocked $candidate] : {}}]]
        foreach row [dict get $rows $y] {
          set row_box [$row getBBox]
          set site [$row getSpacing]
          set origin [$row_box xMin]
          set limit [expr {round(150 * $dbu)}]
          set start [expr {max($origin, $x0 - $limit)}]
          set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
          set end [expr {min([$row_box xMax] - $width, $x0 + $limit)}]
          set gaps {}
          set edge $origin
          foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 2] eq [$inst getName]} continue
            lassign $span a b
            if {$a > $edge} { lappend gaps [list $edge $a] }
            if {$b > $edge} { set edge $b }
          }
          if {[$row_box xMax] > $edge} { lappend gaps [list $edge [$row_box xMax]] }
          foreach gap $gaps {
            lassign $gap a b
            set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
            set low [expr {max($low, $start)}]
            set high [expr {min($high, $end)}]
            if {$low > $high} continue
            set x [expr {$origin + round(($x0 - $origin) / double($site)) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set cost [expr {abs($x - $x0) + $step * $height}]
            if {$best ne "" && $cost >= $best_cost} continue
            set best [list $x $y [$row getOrient] $candidate]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} { error "no free run clear of clock wires within 40 rows and 150 um of [$inst getName]" }
    lassign $best x y orient candidate
    # The old run is freed and the new one taken, so that the next cell sees it.
    set kept {}
    foreach span [dict get $taken $index] { if {[lindex $span 2] ne [$inst getName]} { lappend kept $span } }
    dict set taken $index $kept
    dict lappend taken $candidate [list $x [expr {$x + $width}] [$inst getName]]
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend moves [list [$inst getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $moves
}

# The routing check with one retry that keeps every clock wire held: a signal net that sign-off's
# routing check finds too close to a clock wire loses its wire and gets its guides from before the
# long runs were moved up back, and is routed again alone, with the clock net's shapes on
# that layer near the miss covered by obstructions of their own extent. The router keeps a routed
# wire at the layer's spacing from the obstruction, but not from a held wire of the trunk's rule,
# which it reads at the layer's default width: in run c74, net641 ran 0.23 um below
# clock_trunk_0_4_net's 0.6 um met3 wire, 0.38 um from where a 0.3 um wire on its centre line would
# end, and net628 likewise beside clock_trunk_4_2_net; the retry on the global router's guides alone
# put net641 at the same place. The obstructions are taken off before the layout is written. The
# flow's retry (routing_check_mended) routes such nets with the clock nets not held, which left the
# clock nets open in runs c68 and c72.
proc routing_check_held {odb folder global_guides} {
  if {[routing_check_passes $odb $folder]} { return 1 }
  set file $::build_dir/$folder/signoff/routing/violations.txt
  if {![file exists $file]} { return 0 }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file]
  set nets {}
  set misses {}
  set other 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^[^/:]+/(\S+): (\S+) and (\S+) at ([\d.]+) ([\d.]+) um} $line -> layer first second x y]} { incr other; continue }
    set pair {}
    foreach name [list $first $second] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
      if {$net ne "NULL"} { lappend pair $net }
    }
    set clocks [lmap net $pair { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
    if {[llength $pair] != 2 || [llength $clocks] != 1} { incr other; continue }
    foreach net $pair { if {[$net getSigType] ne "CLOCK"} { dict set nets [$net getName] $net } }
    lappend misses [list [lindex $clocks 0] $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $handle
  if {[dict size $nets] == 0 || $other > 0} { return 0 }
  set restored {}
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[dict exists $global_guides $name]} {
      foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
      foreach guide [dict get $global_guides $name] { add_guide $net {*}$guide }
      lappend restored $name
    }
  }
  # The clock net's shapes on the miss's layer within 10 um of it, as obstructions of their extent.
  set reach [expr {10 * $dbu}]
  set boxes {}
  foreach miss $misses {
    lassign $miss clock layer x y
    set itr [odb::dbWirePathItr]
    $itr begin [$clock getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {[$shape xMax] < $x - $reach || [$shape xMin] > $x + $reach || [$shape yMax] < $y - $reach || [$shape yMin] > $y + $reach} continue
        dict set boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
    }
  }
  set obstructions {}
  set tech [[ord::get_db] getTech]
  foreach box [dict keys $boxes] {
    lassign $box layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  puts $::report "signal nets too close to clock wires, routed again alone with every clock wire held and [llength $obstructions] obstructions over the clock wires there: [dict keys $nets]; the global router's guides back on: $restored"
  flush $::report
  set failed [catch reroute_holding_clocks message]
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  if {$failed} {
    puts $::report "detailed route stopped: $message"
    return 0
  }
  set violations [drt::detailed_route_num_drvs]
  puts $::report "detailed route of the retry: $violations violations"
  if {$violations != 0} { return 0 }
  write_db $odb
  return [routing_check_passes $odb $folder/again]
}

if {$round > 1 && !$kept_by_previous} {
  puts $report "round $previous's edit was not kept, and this round would make the same edit: its input goes on"
} elseif {[lindex $before 7] == 0 && [lindex $before 3] == 0} {
  puts $report "no antenna net and no slew pin over at ss: the input goes on"
} else {
  read_db $input
  read_timing_libraries
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_flow_constraints
  set_layer_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_thread_count $threads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  read_signoff_spef $build_dir/$before_folder/signoff/parasitics [dict keys $corner_libs]

  set rule [read_side_rule]
  lassign [read_pin_areas] gate_areas diffusion_areas
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode_limit [side_limit $rule [dict get $diffusion_areas sky130_fd_sc_hd__diode_2/DIODE]]
  set receivers {}
  foreach size {4 6 8 12 16} {
    set name sky130_fd_sc_hd__buf_$size
    lappend receivers $name [dict get $gate_areas $name/A]
  }
  puts $report [format "side-area rule: %s; one diode_2 allows %.0f" $rule $diode_limit]

  proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "the timer has no pin $name" }
    return $pin
  }
  proc output_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
  }

  set before_cells [cell_snapshot $block]
  set touched {}
  set old_boxes {}
  set corridor_guides {}
  proc touch {net} {
    if {$net eq "NULL" || [$net isSpecial]} return
    if {![dict exists $::touched [$net getName]] && [$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0} {
      dict set ::old_boxes [$net getName] [wire_boxes $net]
    }
    dict set ::touched [$net getName] $net
  }
  set misses_before {}
  set misses_before [placement_misses]
  global_route -start_incremental -allow_congestion
  set counts [dict create receivers 0 diodes 0 drivers 0 clock_left 0 left 0]

  # The nets with pins over the slew limit, read before the receivers take some of their pins.
  set slow [slew_nets $build_dir/$before_folder/signoff/timing/func/ss_100C_1v60/max_slew.rpt]

  # SLOW NETS WITH DIODES, read before the edit
  # Of the 300 pins over the slew limit at ss in sign-off s12, 250 are diodes, most on a few long
  # repeater nets (net4181: 39 diodes, net4111: 38, net4246: 35) that end at one gate. Such a net
  # loses its diodes, and each of its gates that would be over half the rule without them gets a
  # receiver buffer sized as below; the net then carries one input pin instead of some forty.
  # check_antennas -verbose gives each gate's side-area ratio on each layer (probe p31 on the slew
  # stage's layout of c71: net4181's met4 piece 6,624 against 9,381 with its diodes; a check made with
  # the diodes disconnected read every such net within the rule, which is false, and is not used).
  set slow_diodes {}
  dict for {name net} $slow {
    if {[$net getSigType] eq "CLOCK"} continue
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { lappend cells [$iterm getInst] }
    }
    if {[llength $cells] == 0} continue
    set file $out/round${round}_antenna_[dict size $slow_diodes].rpt
    check_antennas -net $name -verbose -report_file $file
    if {![file exists $file]} { error "check_antennas wrote no report for $name" }
    dict set slow_diodes $name [list $net $cells [antenna_side_ratios $file]]
  }

  # RECEIVER BUFFERS AND DIODES
  set gates [antenna_gates $build_dir/$before_folder/signoff/antenna/antenna.rpt]
  puts $report "\ngate pins over the antenna rule: [dict size $gates]"
  set diodes {}
  set index 0
  dict for {pin_name entry} $gates {
    lassign $entry net_name over ratio limit layer
    set iterm [find_pin $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "the antenna report names $pin_name, which is not a connected pin" }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      dict incr counts clock_left
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f): clock net, left" $pin_name $net_name $layer $ratio $limit]
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set key $master/[[$iterm getMTerm] getName]
    if {![dict exists $gate_areas $key]} { error "the cell LEF gives no gate area for $key" }
    set gate [dict get $gate_areas $key]
    # The limit without diodes: the driver's own diffusion where the report shows the driver in the piece.
    set own 400.0
    if {$limit > 400.5} {
      set driver [output_of $net]
      if {$driver ne "NULL"} {
        set driver_key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
        if {[dict exists $diffusion_areas $driver_key]} { set own [side_limit $rule [dict get $diffusion_areas $driver_key]] }
      }
    }
    set slack [get_property [sta_pin $iterm] slack_max]
    set choice ""
    foreach {buffer area} $receivers {
      if {$ratio * $gate / $area <= 0.5 * $own} { set choice $buffer; break }
    }
    # A gate that is itself a buffer's input (wire3340's buf_12 on net3299, or a receiver of an earlier
    # round) gains little from another buffer; it takes a diode where one is enough. Probe p34's second
    # round put a buf_16 in front of net4181's buf_6 receiver (1,711 against 400), which left 570.
    set buffer_gate [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $master]
    if {$slack >= 0.3 && !($buffer_gate && $ratio <= 0.7 * $diode_limit)} {
      if {$choice eq ""} { set choice sky130_fd_sc_hd__buf_16 }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      touch $net
      insert_buffer -buffer_cell $choice -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name antenna_receiver_$index -net_name antenna_receiver_net_$index
      touch [$iterm getNet]
      incr index
      dict incr counts receivers
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f; gate %.4f um2, slack %.3f ns): %s, ratio about %.0f against %.0f" \
        $pin_name $net_name $layer $ratio $limit $gate $slack [regsub {sky130_fd_sc_hd__} $choice {}] \
        [expr {$ratio * $gate / [dict get $receivers $choice]}] $own]
    } elseif {$ratio <= 0.7 * $diode_limit && $slack >= 0.3} {
      lappend diodes $iterm
      dict incr counts diodes
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f; slack %.3f ns): a diode" $pin_name $net_name $layer $ratio $limit $slack]
    } else {
      dict incr counts left
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f; slack %.3f ns): left" $pin_name $net_name $layer $ratio $limit $slack]
    }
  }
  # RECEIVERS ON THE SLOW NETS WITH DIODES
  puts $report "\nnets with pins over the slew limit at ss that carry diodes: [dict size $slow_diodes]"
  set diodes_off {}
  dict for {name entry} $slow_diodes {
    lassign $entry net cells ratios
    set own 400.0
    set driver [output_of $net]
    if {$driver ne "NULL"} {
      set driver_key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
      if {[dict exists $diffusion_areas $driver_key]} { set own [side_limit $rule [dict get $diffusion_areas $driver_key]] }
    }
    set plan {}
    set feasible 1
    dict for {pin_name layers} $ratios {
      set iterm [find_pin $pin_name]
      if {$iterm eq "NULL"} { error "check_antennas names $pin_name, which is not a pin" }
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
      # A gate that the receivers above already took off this net needs nothing more.
      if {[$iterm getNet] ne $net} continue
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $gate_areas $key]} { error "the cell LEF gives no gate area for $key" }
      set gate [dict get $gate_areas $key]
      # The area a receiver's input needs so that each layer's ratio stays under half of what that
      # layer's piece allows without diodes (the driver's diffusion where diffusion is in the piece).
      set need 0.0
      foreach item $layers {
        lassign $item layer ratio required
        set limit [expr {$required > 400.5 ? $own : 400.0}]
        set need [expr {max($need, $ratio * $gate / (0.5 * $limit))}]
      }
      if {$need <= $gate} continue
      set choice ""
      foreach {buffer area} $receivers {
        if {$area >= $need} { set choice $buffer; break }
      }
      set slack [get_property [sta_pin $iterm] slack_max]
      if {$choice eq "" || $slack < 0.3} { set feasible 0; break }
      lappend plan $iterm $choice $need $slack
    }
    if {!$feasible} {
      puts $report "  $name: [llength $cells] diodes kept (a gate needs a receiver that does not fit or has under 0.3 ns of slack)"
      continue
    }
    foreach {iterm choice need slack} $plan {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell $choice -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name antenna_receiver_$index -net_name antenna_receiver_net_$index
      touch [$iterm getNet]
      incr index
      dict incr counts receivers
      puts $report [format "  %s on %s: %s (input area needed %.3f um2, slack %.3f ns)" $pin_name $name \
        [regsub {sky130_fd_sc_hd__} $choice {}] $need $slack]
    }
    touch $net
    dict set diodes_off $name $cells
    puts $report "  $name: [llength $cells] diodes to be taken off, [expr {[llength $plan] / 4}] receivers"
  }

  # The next size of a driver on a slow net, at least half again as strong.
  set stronger {sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
                sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

  # The next size of a small logic gate (size 2 at most) that drives a slow net: the same function at
  # least twice as strong (probe p35 left an o21ai_0 and an a22oi_1 over the limit on half their wire
  # behind a repeater). A larger gate gets a repeater instead: in probe p37, u_fft_memory.write_word's
  # nand2_4 gates sized to nand2_8 put their own inputs over the limit (_66858_/Y 1.26 ns at ss and
  # 0.77 at tt). Sequential cells, buffers, inverters and the flow's unused cells are not sized here.
  set larger_logic {}
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> base size]} continue
      if {[$master isSequential] || [regexp {__(buf|clkbuf|inv|clkinv|dly|clkdly|diode|fill|tap|decap|conb|probe)} $name]} continue
      set unused 0
      foreach pattern $dont_use { if {[string match $pattern $name]} { set unused 1 } }
      if {!$unused} { dict lappend sizes $base $size }
    }
  }
  dict for {base list} $sizes {
    set list [lsort -integer -unique $list]
    foreach size $list {
      if {$size > 2} continue
      foreach bigger $list {
        if {$bigger >= 2 * max($size, 0.5)} { dict set larger_logic ${base}_$size ${base}_$bigger; break }
      }
    }
  }

  # REPEATERS
  # A slow net with one load whose driver has no larger size here (a buf_16, or a logic gate at its
  # largest size) gets a buf_12 at the middle of its own route: sign-off s13
  # on c76 left 25 such pins over the slew limit at ss (wire4148/A at 0.947 ns, behind a buf_16 and
  # 1.7 mm of wire). The two halves are routed again in the old wire's gcells. A net that an earlier
  # part of this edit changed, or whose load has under 0.2 ns of setup slack, is left.
  puts $report "\nrepeaters, on nets with one load and pins over the slew limit at ss whose driver has no larger size here"
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set repeaters 0
  dict for {name net} $slow {
    if {[$net getSigType] eq "CLOCK" || [dict exists $touched $name] || [dict exists $slow_diodes $name]} continue
    set driver [output_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2 || [$net getWire] eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[dict exists $stronger $driver_master] || [dict exists $larger_logic $driver_master]} continue
    set load [lindex [lmap iterm [$net getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }] 0]
    set slack [get_property [sta_pin $load] slack_max]
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    if {$slack < 0.2} {
      puts $report [format "  %s to %s: left (slack %.3f ns)" $name $load_name $slack]
      continue
    }
    set middle [route_middle $net $driver $load $macros $core]
    if {$middle eq ""} {
      puts $report "  $name to $load_name: left (no point of its route outside the macros)"
      continue
    }
    lassign $middle x y
    touch $net
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [list [sta_pin $load]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name long_net_repeater_$index -net_name long_net_repeater_net_$index
    set half [$load getNet]
    if {[dict exists $old_boxes $name]} { dict set old_boxes [$half getName] [dict get $old_boxes $name] }
    touch $half
    incr index
    incr repeaters
    puts $report [format "  %s to %s (slack %.3f ns): buf_12 at (%.1f, %.1f)" $name $load_name $slack \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict set counts repeaters $repeaters

  # ISOLATING BUFFERS
  # A slow net with several loads whose driver has no larger size here (a flop, a logic gate at its
  # largest size, or a buffer under buf_6) gets a buf_12 beside its driver that drives all its loads,
  # so that the driver is left on a short net. Run c87's three rounds left 9 such signal nets over the
  # limit at ss (up to 1.046 ns): flops' outputs to 2 to 6 loads 288 to 672 um apart (u_peak.mean[14],
  # a sdfxtp_4), a nor2b_4 to 3 loads over 522 um of wire (_21068_), and buf_2 and buf_4 to 6 loads
  # over 387 and 771 um (_18891_, _45141_). The loads' net keeps the old wire's gcells; the driver's
  # new net is routed as a new one. A net that an earlier part of this edit changed, or with a load
  # under 0.2 ns of setup slack, is left.
  puts $report "\nisolating buffers, on nets with several loads and pins over the slew limit at ss whose driver has no larger size here"
  set isolated 0
  dict for {name net} $slow {
    if {[$net getSigType] eq "CLOCK" || [dict exists $touched $name] || [dict exists $slow_diodes $name]} continue
    set driver [output_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 3 || [$net getWire] eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[$driver_inst isDoNotTouch] || [dict exists $stronger $driver_master] || [dict exists $larger_logic $driver_master]} continue
    if {[regexp {__(buf|clkbuf)_(6|8|12|16)$} $driver_master]} continue
    set loads {}
    set slack ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      set pin_slack [get_property [sta_pin $iterm] slack_max]
      if {![string is double -strict $pin_slack]} continue
      if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
    }
    if {$slack ne "" && $slack < 0.2} {
      puts $report [format "  %s: left (a load's slack %.3f ns)" $name $slack]
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [$driver_inst getLocation] x y }
    touch $net
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [lmap iterm $loads { sta_pin $iterm }] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name long_net_isolation_${round}_$index -net_name long_net_isolation_net_${round}_$index
    set far [[lindex $loads 0] getNet]
    if {[dict exists $old_boxes $name]} {
      dict set old_boxes [$far getName] [dict get $old_boxes $name]
      dict unset old_boxes $name
    }
    touch $far
    incr index
    incr isolated
    puts $report [format "  %s: driver %s (%s), %d loads, buf_12 beside the driver%s" $name [$driver_inst getName] \
      [regsub {sky130_fd_sc_hd__} $driver_master {}] [llength $loads] [expr {$slack eq "" ? "" : [format " (slack %.3f ns)" $slack]}]]
  }
  dict set counts isolated $isolated

  # STRONGER DRIVERS
  # After the buffers are inserted: a swap of master ahead of insert_buffer stops the resizer with
  # EST-0104 (as in the slew stage).
  puts $report "\nstronger drivers, on nets with pins over the slew limit at ss: [dict size $slow]"
  dict for {name net} $slow {
    set driver [output_of $net]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {[dict exists $stronger $master]} {
      set next [dict get $stronger $master]
    } elseif {[dict exists $larger_logic $master]} {
      set next [dict get $larger_logic $master]
    } else { continue }
    $inst swapMaster [[ord::get_db] findMaster $next]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    dict incr counts drivers
    puts $report "  $name: driver [$inst getName] $master to $next"
  }

  # The diodes go after the buffers and the swaps, since an edit of the database ahead of
  # insert_buffer stops the resizer with EST-0104 (inconsistent parasitics state).
  set removed 0
  dict for {name cells} $diodes_off {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach cell $cells { odb::dbInst_destroy $cell }
    incr removed [llength $cells]
  }
  dict set counts diodes_off $removed
  global_connect
  puts $report "\nedit: $counts"

  # PLACE AND ROUTE THE EDIT
  lassign [legalize_edit $block $before_cells] misplaced message
  if {$misplaced} { puts $report "legalization stopped: $message" }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed $inst
  }
  if {!$misplaced && [catch {clear_of_clock_wires $changed} moves]} {
    set misplaced 1
    puts $report "cells clear of clock wires: $moves"
  } elseif {!$misplaced} {
    puts $report "new or changed cells: [llength $changed]; moved clear of clock wires' li1 and met1: [llength $moves]"
    foreach move $moves { puts $report [format "  %s from (%.2f, %.2f) to (%.2f, %.2f)" {*}$move] }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  # A net that had a wire keeps that wire's gcells as its guides, with a box from each of its pins to
  # the nearest of them: the global router, run incrementally on the routed layout, reads the channels
  # that those wires themselves filled as full and took u_fft_memory.bank1's write-data nets round the
  # macro (runs c73 and c74: net616 routed 3,700 um where its wire had been 900, and its receiver's
  # input at 2.2 ns of slew at tt), and lengthened the repeater nets of u_fly0's carry path (c74:
  # setup -0.034 ns). Only the new nets keep the global router's guides.
  set kept_corridor 0
  dict for {name net} $touched {
    if {![dict exists $old_boxes $name]} continue
    set boxes [dict get $old_boxes $name]
    if {[llength $boxes] == 0} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set guides $boxes
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend guides {*}[bridge_boxes $boxes $x $y]
    }
    foreach guide [lsort -unique $guides] { add_guide $net {*}$guide }
    dict set corridor_guides $name [lsort -unique $guides]
    incr kept_corridor
  }
  puts $report "nets routed again in their old wires' gcells: $kept_corridor"
  # New short nets that the global router took far beyond their pins' box are routed within it
  # (flow/short_nets.tcl); their met1 then stays under the 100 um that moves a run up below.
  set new_nets {}
  dict for {name net} $touched {
    if {![dict exists $corridor_guides $name]} { lappend new_nets $net }
  }
  set boxed [route_short_nets_in_box $new_nets]
  puts $report "short nets routed within their pins' box: [llength $boxed]"
  foreach item $boxed { puts $report [format "  %s (guides reached %.1f um beyond the box)" {*}$item] }
  # The long met1 runs of the nets routed again go up to met3 as in the slew stage; the global router
  # would otherwise put the long nets back on met1 (c65's antenna round: setup from +0.100 to -0.208
  # ns). Their long met2 runs stay: moved up to met4 beside u_fft_memory.bank1, where the grid's met4
  # straps leave few tracks, the write-data nets of that bank were routed 3,500 um for 900 (run c73:
  # net616, 606 um of met2 to 2,025 of met4 and 1,353 of met3), and their slew at tt went over.
  set raised 0
  set moved 0
  set global_guides {}
  dict for {name net} $touched {
    if {[dict exists $corridor_guides $name]} {
      dict set global_guides $name [dict get $corridor_guides $name]
      continue
    }
    set low 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "met1"} { set low [expr {$low + [[$guide getBox] maxDXDY]}] }
    }
    if {$low <= 100 * $dbu} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set global_guides $name $guides
    incr moved [raise_met1_guides $net]
    incr raised
  }
  puts $report "nets routed again: [dict size $touched]; long met1 runs moved up on $raised of them: $moved um"
  # A diode beside its gate, joined on li1 and met1 only, so that it is part of the gate's piece from
  # met1 up: probe p22's diodes, joined through met2, did not serve the met1 pieces over the rule.
  if {[llength $diodes]} {
    set unlocked [lock_cells]
    set created {}
    set number 0
    foreach iterm $diodes {
      while {[$block findInst antenna_diode_$number] ne "NULL"} { incr number }
      set gate_inst [$iterm getInst]
      set cell [odb::dbInst_create $block $diode_master antenna_diode_$number]
      [$cell findITerm DIODE] connect [$iterm getNet]
      $cell setOrient [$gate_inst getOrient]
      $cell setLocation {*}[$gate_inst getLocation]
      $cell setPlacementStatus PLACED
      lappend created $cell $iterm
    }
    set misplaced [expr {$misplaced || [catch legalize message]}]
    unlock_cells $unlocked
    set cells {}
    foreach {cell iterm} $created { lappend cells $cell }
    if {!$misplaced && [catch {clear_of_clock_wires $cells} moves]} {
      set misplaced 1
      puts $report "diodes clear of clock wires: $moves"
    } elseif {!$misplaced} {
      foreach move $moves { puts $report [format "  diode %s from (%.2f, %.2f) to (%.2f, %.2f), clear of clock wires" {*}$move] }
    }
    foreach {cell iterm} $created {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      lassign [$cell getLocation] dx dy
      set x0 [expr {(min($x, $dx) / $gcell - 1) * $gcell}]
      set y0 [expr {(min($y, $dy) / $gcell - 1) * $gcell}]
      set x1 [expr {(max($x, $dx) / $gcell + 2) * $gcell}]
      set y1 [expr {(max($y, $dy) / $gcell + 2) * $gcell}]
      foreach layer {li1 met1} { add_guide $net $layer $x0 $y0 $x1 $y1 }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts $report "  [$cell getName] on [$net getName] at ([expr {$dx / double($dbu)}], [expr {$dy / double($dbu)}])"
    }
    global_connect
  }
  set added {}
  foreach miss [placement_misses] {
    if {$miss ni $misses_before} { lappend added $miss }
  }
  if {[llength $added] > 0} {
    set misplaced 1
    puts $report "placement misses added by the edit: [llength $added], first [lrange $added 0 4]"
  }
  flush $report
  if {$misplaced} {
    puts $report "the edit's placement is not legal: the input goes on"
  } elseif {[catch reroute_widening message]} {
    puts $report "detailed route of the edit stopped: $message"
  } else {
    set violations [drt::detailed_route_num_drvs]
    puts $report "detailed route of the edit: $violations violations"
    if {$violations == 0} {
      write_db $out/edit$round.odb
      if {[routing_check_held $out/edit$round.odb longnets/edit$round $global_guides]} {
        set after [judge $out/edit$round.odb longnets/edit$round]
        lassign $before setup hold total ss tt ff clocks antenna
        lassign $after new_setup new_hold new_total new_ss new_tt new_ff new_clocks new_antenna
        set slack_kept [expr {($new_setup >= $setup - 0.001 || $new_setup >= 0.0) && ($new_hold >= 0 || $new_hold >= $hold)}]
        # Clock pins over the slew limit at tt are the leaves stage's, which comes next and judges them
        # (run c73's edit: 33 to 34, the worst unchanged at 153.5 ps); they are reported here only.
        set none_more [expr {$new_ss <= $ss && $new_tt <= $tt && $new_ff <= $ff}]
        puts $report "clock pins over the slew limit at tt: $clocks before, $new_clocks after (judged in the leaves stage)"
        # The edit gains when the antenna nets or a count of signal pins over the slew limit fall.
        set gained [expr {$new_antenna < $antenna || $new_ss < $ss || $new_tt < $tt || $new_ff < $ff}]
        if {$slack_kept && $none_more && $new_antenna <= $antenna && $gained} {
          set kept $out/edit$round.odb
          set kept_folder longnets/edit$round
          set kept_figures $after
          puts $report "the edit is kept"
        } else {
          puts $report "the edit is not kept (slack [expr {$slack_kept ? {kept} : {worse}}], [expr {$none_more ? {no count of pins over rose} : {a count of pins over rose}}], antenna nets $antenna to $new_antenna, slew pins at ss $ss to $new_ss)"
        }
      }
    }
  }
  flush $report
}

puts $report "round $round's layout: [file tail $kept]"
close $report
# Each round leaves its layout, whether it kept an edit, and sign-off's figures on it for the next; the
# stage's output is the latest round's layout.
file copy -force $kept $out/round$round.odb
set handle [open $out/round$round.figures w]
puts $handle [expr {$kept ne $input}]
puts $handle $kept_folder
puts $handle $kept_figures
close $handle
file copy -force $kept $out/$design_name.odb
