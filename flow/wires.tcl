# WIRE TYPE
# The detailed router leaves alone every net whose wire is FIXED. A reroute on a routed layout (the
# route stage's antenna rounds and the ECO) otherwise rips up parts of the clock trunk near the new
# cells and can leave it open: a probe of the route stage's antenna round on run r10 left
# clock_trunk_4_2_net open (a met3 segment of 28 um missing), and the ECO's reroute on run r12 left
# eleven trunk nets partly unconnected in sign-off's extraction. The type is set on each path of the
# wire, since the router reads it from there.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  # The decoder cannot hand a patch's offsets to Tcl, so they are read from the wire's own data.
  set rects {}
  set count [odb::dbWire_length $wire]
  for {set index 0} {$index < $count} {incr index} {
    if {([odb::dbWire_getOpcode $wire $index] & 0x1f) == 14} {
      set offsets {}
      for {set operand 0} {$operand < 4} {incr operand} { lappend offsets [odb::dbWire_getData $wire [expr {$index + $operand}]] }
      lappend rects $offsets
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend ops [list path $layer [$decoder getRule]]
        } else {
          lappend ops [list path $layer]
        }
      }
      1 {
        set junction [$decoder getJunctionValue]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend ops [list junction $junction [$decoder getRule]]
        } else {
          lappend ops [list junction $junction]
        }
      }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list techvia [$decoder getTechVia]] }
      8 {
        if {[llength $rects] == 0} { error "wire of [$net getName] has a patch without offsets" }
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      12 break
      default { error "wire of [$net getName] has opcode $op, which set_wire_type does not copy" }
    }
  }
  if {[llength $rects] > 0} { error "wire of [$net getName] has [llength $rects] patches more than its decoder gave" }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path { $encoder newPath [lindex $args 0] $type {*}[lrange $args 1 end] }
      junction { $encoder newPath [lindex $args 0] $type {*}[lrange $args 1 end] }
      point { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      techvia { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
  return 1
}

# Clock nets are held FIXED while the router works on the layout around them and set back after.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { lappend nets $net }
  }
  return $nets
}
proc hold_wires {nets} {
  foreach net $nets { set_wire_type $net FIXED }
}
proc release_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { set_wire_type $net ROUTED }
  }
}

# The antenna repair cannot be kept off a net (a dont_touch net stops it with ODB-0373), so the diodes
# that it places on clock nets are taken out again before the reroute, which leaves clock wires alone.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}
proc remove_clock_diodes {existing} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend diodes $inst
        break
      }
    }
  }
  foreach inst $diodes { odb::dbInst_destroy $inst }
  return [llength $diodes]
}

# DETAILED ROUTE AGAIN, with the clock wires held
# As reroute in config.tcl, but the clock nets stay FIXED, and a retry after DRT-1231 clears only the
# failing instance's signal nets and the failing pin's own net: with its clock net cleared as well,
# the ECO on run r12 left clock_leaf_tap_0_channel1_6_net open.
proc reroute_holding_clocks {} {
  set block [ord::get_db_block]
  set clocks [clock_nets]
  hold_wires $clocks
  set failed [catch {
    set routed 0
    for {set attempt 0} {$attempt < 4 && !$routed} {incr attempt} {
      utl::teeStringBegin
      set stopped [catch {detailed_route -output_drc $::out/drc.rpt -droute_end_iter 24 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$stopped} {
        set routed 1
        continue
      }
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set failing [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose instance $name is not found" }
      set cleared 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $failing} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      puts $::report "detailed route stopped on $pin without access point; wires of $cleared nets of $name removed"
      flush $::report
    }
    if {!$routed} { error "detailed route still stops on pins without access points after $attempt attempts" }
  } message]
  release_wires $clocks
  if {$failed} { error $message }
}
