# CLOCK NETS ROUTED ALONG THEIR OLD WIRES on a routed layout (after flow/wires.tcl, which gives
# add_guide and the gcell); used by the insertion stage.

# A net's wire as a list of {layer x0 y0 x1 y1}, its vias left out ("none" gives an empty list).
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} { return $shapes }
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# A clock net routed again along the wires that it or the nets merged into it had (shapes from
# wire_shapes): each shape's gcells a gcell wider on either side on its own layer, each pin's gcell on
# li1 to met4 for the vias down, and from each pin's gcell to the nearest point of the old wires a
# box on met3 and met4. A box over the whole of a clock net's pins (clock_leaf_guides) let the
# detailed router leave its guides where a macro filled the box: run c88's insertion edit routed the
# 1,300 um net from u_fft_memory.bank1's port-0 root to its cell beside the macro on 697 um of met1
# and 483 um of met2, where the clock stage's route had run on met3 and met4 round the macro, and its
# slew at ss went from 0.890 to 0.903 ns. Returns the old wires' length in um.
proc path_guides {net shapes} {
  global gcell
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  if {![llength $shapes]} { error "path_guides: no wire given for [$net getName]" }
  set length 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
    add_guide $net $layer [expr {($x0 / $gcell - 1) * $gcell}] [expr {($y0 / $gcell - 1) * $gcell}] \
      [expr {($x1 / $gcell + 2) * $gcell}] [expr {($y1 / $gcell + 2) * $gcell}]
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no position" }
    set gx [expr {($x / $gcell) * $gcell}]
    set gy [expr {($y / $gcell) * $gcell}]
    foreach layer {li1 met1 met2 met3 met4} { add_guide $net $layer $gx $gy [expr {$gx + $gcell}] [expr {$gy + $gcell}] }
    set nearest ""
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1)}]
      set py [expr {min(max($y, $y0), $y1)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $px $py] }
    }
    lassign $nearest distance px py
    if {$distance <= $gcell} continue
    set bx0 [expr {(min($gx, $px) / $gcell) * $gcell}]
    set by0 [expr {(min($gy, $py) / $gcell) * $gcell}]
    set bx1 [expr {(max($gx, $px) / $gcell + 1) * $gcell}]
    set by1 [expr {(max($gy, $py) / $gcell + 1) * $gcell}]
    foreach layer {met3 met4} { add_guide $net $layer $bx0 $by0 $bx1 $by1 }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return [expr {$length / 1000.0}]
}
