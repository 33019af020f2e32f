# GATE DIODES, on the insertion stage's layout (insertion/bsd.odb), as an edit judged on its own
# Sign-off s13 on run c76 found nine nets over the antenna rule, each on met3: five gate pins on four
# clock nets (447 to 918 against 400), among them the trunk's delay cells clock_delay_1274985 and
# clock_delay_1134971 (clkbuf_2), the tap clock_tap_7_south7 (clkbuf_16, the largest clock buffer)
# and the clock gate u_fft_control.engine_gate.gate_4_1 (sdlclkp_4); u_fly0.carry_im[10]'s D, with
# 0.109 ns of setup slack; and receivers and buffer inputs of the long-nets stage (588 to 1,711). A
# diode_2 joined to the gate's piece below met3 raises the limit to 2,774. The router does not join a
# new pin to a held net (probe p30: each such diode left open), routed again not held the clock nets
# came back with minimum-area and spacing misses (p32), and a signal net routed again can take another
# path (run c73: a diode on u_fly0.carry_im[10]'s net, routed again, cost setup 0.104 ns). So each gate
# pin over the rule whose ratio one diode covers (under 90% of 2,774) gets a diode joined by hand: on
# the nearest free pair of sites within 20 um in a row beside the net's met1 or met2 near the gate,
# and a met1 wire from that met1 (or from a met1-to-met2 via on that met2), at its height or turning
# once within the row, to an li1-to-met1 via on the diode's pin, where no metal or cut of another net,
# of a cell or of the supply grid comes within the layer's spacing and no cut of the net's own. The
# edit is kept only when sign-off's routing check passes, the antenna nets fall, no count of pins
# over the slew limit rises, and setup and hold stay as they were (1 ps) or above zero; otherwise the
# insertion stage's layout goes on.
source flow/config.tcl
source flow/wires.tcl
source flow/edits.tcl
set out [stage_dir gatediodes]
file delete -force {*}[glob -nocomplain $out/before $out/edit $out/*.odb $out/*.rpt]
set report [open $out/gatediodes.rpt w]
set input $build_dir/insertion/$design_name.odb
set kept $input

# Gate pins over the rule in sign-off's antenna report, as pin -> {net ratio limit layer}, the worst
# layer of each. A violation before its pin or ratio, or a line that does not parse, stops the stage.
proc violated_gates {file} {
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
      if {![dict exists $gates $pin] || [lindex [dict get $gates $pin] 1] / [lindex [dict get $gates $pin] 2] < $ratio / $limit} {
        dict set gates $pin [list $net $ratio $limit $layer]
      }
      continue
    }
    if {[regexp {Required ratio} $line]} continue
    if {[string trim $line] ne ""} { error "$file: a line that does not parse: $line" }
  }
  close $handle
  return $gates
}

proc find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# The boxes of a net's wire on a layer: segments, and the pads of its vias, as {x0 y0 x1 y1}.
proc layer_boxes {net layer} {
  set boxes {}
  if {[$net getWire] eq "NULL"} { return $boxes }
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
        # The via's box on the layer (a metal or its cut) about its centre.
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          lappend boxes [list [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]]
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc via_box {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  error "[$via getName] has no box on $layer"
}
proc moved {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Cells' shapes (pins and obstructions) on the given layers in a window, placed by each instance's
# orientation, as layer -> boxes.
proc cell_boxes {window layers} {
  lassign $window wx0 wy0 wx1 wy1
  set boxes {}
  foreach layer $layers { dict set boxes $layer {} }
  foreach inst [[ord::get_db_block] getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $wx0 || [$bbox xMin] > $wx1 || [$bbox yMax] < $wy0 || [$bbox yMin] > $wy1} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend shapes $box } }
    }
    foreach box [$master getObstructions] { lappend shapes $box }
    set width [$master getWidth]
    set height [$master getHeight]
    set ox [$bbox xMin]
    set oy [$bbox yMin]
    set orient [$inst getOrient]
    foreach box $shapes {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $layers} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default { error "[$inst getName] has orientation $orient, which this stage does not place" }
      }
      dict lappend boxes [[$box getTechLayer] getName] [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
    }
  }
  return $boxes
}

# Whether box a comes within the spacing of box b (touching or overlapping counts).
proc too_close {a b spacing} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $spacing && $bx0 < $ax1 + $spacing && $ay0 < $by1 + $spacing && $by0 < $ay1 + $spacing}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The new shapes of a join, as {layer box}: the met1 from the anchor (ax, ay) up or down to height
# ty and across to the diode's via at (dx, ty), that via's met1 pad and cut; with a met2 anchor, the
# met1-to-met2 via's pads and cut there too.
proc link_boxes {ax ay ty dx kind} {
  global half_width l1m1 m1m2
  set boxes [list [list met1 [moved [dict get $l1m1 met1] $dx $ty]] [list mcon [moved [dict get $l1m1 mcon] $dx $ty]]]
  if {$kind eq "met2"} {
    foreach layer {met1 via met2} { lappend boxes [list $layer [moved [dict get $m1m2 $layer] $ax $ay]] }
  }
  if {$ty != $ay} {
    lappend boxes [list met1 [list [expr {$ax - $half_width}] [expr {min($ay, $ty) - $half_width}] [expr {$ax + $half_width}] [expr {max($ay, $ty) + $half_width}]]]
  }
  if {$dx != $ax} {
    lappend boxes [list met1 [list [expr {min($ax, $dx) - $half_width}] [expr {$ty - $half_width}] [expr {max($ax, $dx) + $half_width}] [expr {$ty + $half_width}]]]
  }
  return $boxes
}
# Whether new shapes keep each layer's spacing from the obstacles (layer -> boxes), and from the net's
# own shapes unless they overlap on a metal layer (a cut must keep its spacing from every other cut).
proc clear_of {new obstacles own} {
  foreach item $new {
    lassign $item layer box
    set spacing [dict get $::spacings $layer]
    foreach obstacle [dict get $obstacles $layer] {
      if {[too_close $box $obstacle $spacing]} { return 0 }
    }
    foreach shape [dict get $own $layer] {
      if {$layer in {mcon via} || ![overlaps $box $shape]} {
        if {[too_close $box $shape $spacing]} { return 0 }
      }
    }
  }
  return 1
}

set before [judge $input gatediodes/before]
read_db $input
set gates {}
set diode_limit 2774.0
foreach {pin entry} [violated_gates $build_dir/gatediodes/before/signoff/antenna/antenna.rpt] {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "the antenna report names $pin, which is not a connected pin of the layout" }
  dict set gates $pin [concat [list $iterm] $entry]
}
puts $report "gate pins over the antenna rule: [dict size $gates]"

if {[dict size $gates] == 0} {
  puts $report "no gate over the rule: the insertion stage's layout goes on"
} else {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set met1 [$tech findLayer met1]
  set half_width [expr {[$met1 getWidth] / 2}]
  set layers {met1 met2 mcon via}
  set spacings {}
  foreach layer $layers { dict set spacings $layer [[$tech findLayer $layer] getSpacing] }
  set via [$tech findVia L1M1_PR_MR]
  set via12 [$tech findVia M1M2_PR]
  set l1m1 {}
  foreach layer {li1 mcon met1} { dict set l1m1 $layer [via_box $via $layer] }
  set m1m2 {}
  foreach layer {met1 via met2} { dict set m1m2 $layer [via_box $via12 $layer] }
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode_width [$diode_master getWidth]
  set row_height [$diode_master getHeight]
  # The diode's pin on li1, relative to its origin.
  set diode_pin ""
  foreach mpin [[$diode_master findMTerm DIODE] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "li1"} { set diode_pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {$diode_pin eq ""} { error "diode_2 has no li1 pin" }
  # Rows by their lower edge, and the supply grid's shapes: its wires on these layers, and each of its
  # vias by its whole outline on every one of them.
  set rows {}
  foreach row [$block getRows] { dict lappend rows [[$row getBBox] yMin] $row }
  set grid {}
  foreach layer $layers { dict set grid $layer {} }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox isVia]} {
          foreach layer $layers { dict lappend grid $layer $box }
        } elseif {[[$sbox getTechLayer] getName] in $layers} {
          dict lappend grid [[$sbox getTechLayer] getName] $box
        }
      }
    }
  }
  # Windows of 25 um about each gate, and every net's shapes in them.
  set reach [expr {25 * $dbu}]
  set windows {}
  dict for {pin entry} $gates {
    lassign [[lindex $entry 0] getAvgXY] found x y
    if {!$found} { lassign [[[lindex $entry 0] getInst] getLocation] x y }
    dict set windows $pin [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach layer $layers {
      foreach box [layer_boxes $net $layer] {
        dict for {pin window} $windows {
          if {[overlaps $box $window]} { dict lappend shapes $pin [list $layer [$net getName] $box] }
        }
      }
    }
  }

  set misses_before [placement_misses]
  set joined 0
  set number 0
  dict for {pin entry} $gates {
    lassign $entry iterm net_name ratio limit layer
    set net [$iterm getNet]
    if {$ratio > 0.9 * $diode_limit} {
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f): more than one diode covers; left" $pin $net_name $layer $ratio $limit]
      continue
    }
    set window [dict get $windows $pin]
    lassign [$iterm getAvgXY] found px py
    if {!$found} { lassign [[$iterm getInst] getLocation] px py }
    set cells [cell_boxes $window $layers]
    set obstacles {}
    set own {}
    foreach shape_layer $layers {
      dict set obstacles $shape_layer [concat [dict get $cells $shape_layer] \
        [lmap box [dict get $grid $shape_layer] { expr {[overlaps $box $window] ? $box : [continue]} }]]
      dict set own $shape_layer {}
    }
    if {[dict exists $shapes $pin]} {
      foreach item [dict get $shapes $pin] {
        lassign $item shape_layer name box
        if {$name eq [$net getName]} { dict lappend own $shape_layer $box } else { dict lappend obstacles $shape_layer $box }
      }
    }
    # Anchors, nearest first: the centres of the net's met1 boxes within 2 um of the pin, and points
    # between the rails of each row that the net's vertical met2 within 4 um of the pin crosses, where a
    # met1-to-met2 via would go (gate_4_1's CLK in probe p36: other nets' pads on both sides of its
    # own pad's height).
    set anchors {}
    foreach box [dict get $own met1] {
      lassign $box x0 y0 x1 y1
      set cx [expr {(($x0 + $x1) / 2 / 5) * 5}]
      set cy [expr {(($y0 + $y1) / 2 / 5) * 5}]
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$distance <= 2 * $dbu} { lappend anchors [list $distance $cx $cy met1] }
    }
    foreach box [dict get $own met2] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} continue
      set cx [expr {(($x0 + $x1) / 2 / 5) * 5}]
      foreach y [dict keys $rows] {
        foreach step {0 1 2 3 4 5 6 7 8 9 10} {
          set cy [expr {$y + 495 + 170 * $step}]
          if {$cy < $y0 || $cy > $y1} continue
          set distance [expr {abs($cx - $px) + abs($cy - $py)}]
          if {$distance <= 4 * $dbu} { lappend anchors [list $distance $cx $cy met2] }
        }
      }
    }
    set best ""
    foreach anchor [lsort -real -index 0 $anchors] {
      lassign $anchor distance ax ay kind
      # The row whose band holds the anchor's height.
      set row_y ""
      foreach y [dict keys $rows] {
        if {$ay >= $y && $ay < $y + $row_height} { set row_y $y }
      }
      if {$row_y eq ""} continue
      foreach row [dict get $rows $row_y] {
        set row_box [$row getBBox]
        set site [$row getSpacing]
        set origin [$row_box xMin]
        set orient [$row getOrient]
        # The via's li1 must lie within the diode's pin as the row turns it.
        lassign $diode_pin dpx0 dpy0 dpx1 dpy1
        if {$orient eq "MX"} { lassign [list [expr {$row_height - $dpy1}] [expr {$row_height - $dpy0}]] dpy0 dpy1 }
        lassign [dict get $l1m1 li1] lx0 ly0 lx1 ly1
        # Free runs of two sites within 20 um of the anchor.
        set taken {}
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + $row_height} continue
          if {[$box xMax] < $ax - 22 * $dbu || [$box xMin] > $ax + 22 * $dbu} continue
          # Tie cells keep the flow's padding (tie_padding sites on either side).
          set grow [expr {[[$inst getMaster] getName] eq $tie_cell ? $tie_padding * $site : 0}]
          lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
        foreach blockage [$block getBlockages] {
          set box [$blockage getBBox]
          if {[$box yMax] <= $row_y || [$box yMin] >= $row_y + $row_height} continue
          lappend taken [list [$box xMin] [$box xMax]]
        }
        set first [expr {max($origin, $ax - 20 * $dbu)}]
        set first [expr {$origin + (($first - $origin) / $site) * $site}]
        for {set x $first} {$x + $diode_width <= min([$row_box xMax], $ax + 20 * $dbu)} {incr x $site} {
          set free 1
          foreach span $taken {
            if {[lindex $span 0] < $x + $diode_width && [lindex $span 1] > $x} { set free 0; break }
          }
          if {!$free} continue
          set dx [expr {$x + ($dpx0 + $dpx1) / 2}]
          set dx [expr {($dx / 5) * 5}]
          if {$dx + $lx0 < $x + $dpx0 || $dx + $lx1 > $x + $dpx1} continue
          # The met1 runs at the anchor's height, or turns within the row to a height between the
          # rails (another net's pad at the anchor's height blocked gate_4_1's CLK in probe p36).
          set heights $ay
          if {$kind eq "met1"} { lappend heights {*}[lmap step {0 1 2 3 4 5 6 7 8 9 10} { expr {$row_y + 495 + 170 * $step} }] }
          foreach ty $heights {
            if {$ty + $ly0 < $row_y + $dpy0 || $ty + $ly1 > $row_y + $dpy1} continue
            set length [expr {abs($dx - $ax) + abs($ty - $ay)}]
            if {$best ne "" && $length + $distance >= [lindex $best 0]} continue
            if {![clear_of [link_boxes $ax $ay $ty $dx $kind] $obstacles $own]} continue
            set best [list [expr {$length + $distance}] $x $row_y $orient $ax $ay $ty $dx $kind]
          }
        }
      }
    }
    if {$best eq ""} {
      puts $report [format "  %s on %s (%s, ratio %.0f over %.0f): no free pair of sites with a clear met1 path within 20 um; left" $pin $net_name $layer $ratio $limit]
      continue
    }
    lassign $best cost x y orient ax ay ty dx kind
    while {[$block findInst gate_antenna_diode_$number] ne "NULL"} { incr number }
    set cell [odb::dbInst_create $block $diode_master gate_antenna_diode_$number]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm DIODE] connect $net
    # The joining wire, written on a net of its own and appended to the gate's net's wire.
    set link [odb::dbNet_create $block gate_antenna_link_$number]
    set link_wire [odb::dbWire_create $link]
    set encoder [odb::dbWireEncoder]
    $encoder begin $link_wire
    if {$kind eq "met2"} {
      $encoder newPath [$tech findLayer met2] ROUTED
      $encoder addPoint $ax $ay
      $encoder addTechVia $via12
    } else {
      $encoder newPath $met1 ROUTED
      $encoder addPoint $ax $ay
    }
    if {$ty != $ay} { $encoder addPoint $ax $ty }
    if {$dx != $ax} { $encoder addPoint $dx $ty }
    $encoder addTechVia $via
    $encoder end
    [$net getWire] append $link_wire
    odb::dbWire_destroy $link_wire
    odb::dbNet_destroy $link
    # The new shapes and the diode's join the shapes that the pins after this one see.
    dict for {other window} $windows {
      if {$other eq $pin} continue
      foreach item [link_boxes $ax $ay $ty $dx $kind] { dict lappend shapes $other [list [lindex $item 0] [$net getName] [lindex $item 1]] }
    }
    incr joined
    puts $report [format "  %s on %s (%s, ratio %.0f over %.0f): diode %s at (%.2f, %.2f) %s, met1 from the %s at (%.3f, %.3f) to (%.3f, %.3f)" \
      $pin $net_name $layer $ratio $limit [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $kind \
      [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}] [expr {$dx / double($dbu)}] [expr {$ty / double($dbu)}]]
  }
  global_connect
  flush $report
  if {$joined == 0} {
    puts $report "no diode joined: the insertion stage's layout goes on"
  } else {
    set added {}
    foreach miss [placement_misses] {
      if {$miss ni $misses_before} { lappend added $miss }
    }
    if {[llength $added] > 0} {
      puts $report "placement misses added by the edit: [llength $added], first [lrange $added 0 4]; the insertion stage's layout goes on"
    } else {
      write_db $out/edit.odb
      if {[routing_check_passes $out/edit.odb gatediodes/edit]} {
        set after [judge $out/edit.odb gatediodes/edit]
        lassign $before setup hold total ss tt ff clocks antenna
        lassign $after new_setup new_hold new_total new_ss new_tt new_ff new_clocks new_antenna
        set slack_kept [expr {($new_setup >= $setup - 0.001 || $new_setup >= 0.0) && ($new_hold >= $hold - 0.001 || $new_hold >= 0.0)}]
        set none_more [expr {$new_ss <= $ss && $new_tt <= $tt && $new_ff <= $ff && $new_clocks <= $clocks}]
        if {$slack_kept && $none_more && $new_antenna < $antenna} {
          set kept $out/edit.odb
          puts $report "the edit is kept"
        } else {
          puts $report "the edit is not kept (slack [expr {$slack_kept ? {kept} : {worse}}], [expr {$none_more ? {no count of pins over rose} : {a count of pins over rose}}], antenna nets $antenna to $new_antenna)"
        }
      }
    }
  }
}
puts $report "gate-diode stage's layout: [file tail $kept]"
close $report
file copy -force $kept $out/$design_name.odb
# A copy keeps its source's date; make must see the stage's output newer than its inputs.
file mtime $out/$design_name.odb [clock seconds]
