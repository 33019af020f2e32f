# SHORT NETS OF AN EDIT, routed within their pins' box (after flow/wires.tcl, which gives add_guide and
# the gcell)
# The global router, run incrementally on a routed layout, reads the channels that the layout's own
# wires fill as full, and can take a short net of an edit far round them. Run c84's slew edit: the
# driver, isolating buffer and load of one net lay within 11 um, the router gave the net 559 um of
# guides round the crowded east channel, the driver's output reached 4.325 ns at ss and 1.093 ns at ff,
# and the edit was refused for those two new pins over the slew limit. Here a signal net of standard
# cells whose pins lie within eight gcells (55 um) each way, and whose guides reach more than two gcells
# beyond its pins' box, loses its guides and wire and gets each pin's gcell on li1 and the box a gcell
# beyond its pins on met1 to met3, as the leaves stage routes a clock leaf. Nets with a port or a macro
# pin, and clock and supply nets, are left. Returns the names of the nets given the box.
proc route_short_nets_in_box {nets} {
  global gcell
  set boxed {}
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set xs {}
    set ys {}
    set pins {}
    set leave 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} { set leave 1; break }
      set box [$iterm getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 / $gcell) * $gcell}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 / $gcell) * $gcell}]
      lappend xs $x
      lappend ys $y
      lappend pins [list $x $y]
    }
    if {$leave || [llength $pins] < 2} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $gcell}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $gcell}]
    if {$x1 - $x0 > 8 * $gcell || $y1 - $y0 > 8 * $gcell} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set beyond 0
    foreach guide $guides {
      set box [$guide getBox]
      set out [expr {max($x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
      if {$out > $beyond} { set beyond $out }
    }
    if {$beyond <= 2 * $gcell} continue
    foreach guide $guides { odb::dbGuide_destroy $guide }
    foreach pin [lsort -unique $pins] {
      lassign $pin x y
      add_guide $net li1 $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]
    }
    foreach layer {met1 met2 met3} {
      add_guide $net $layer [expr {$x0 - $gcell}] [expr {$y0 - $gcell}] [expr {$x1 + $gcell}] [expr {$y1 + $gcell}]
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend boxed [list [$net getName] [expr {$beyond / 1000.0}]]
  }
  return $boxed
}
