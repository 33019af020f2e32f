# WIRE TYPE
# The detailed router leaves alone every net whose wire is FIXED. A reroute on a routed layout (the
# route stage's antenna rounds and the ECO) otherwise rips up parts of the clock trunk near the new
# cells and can leave it open: a probe of the route stage's antenna round on run r10 left
# clock_trunk_4_2_net open (a met3 segment of 28 um missing), and the ECO's reroute on run r12 left
# eleven trunk nets partly unconnected in sign-off's extraction. The type is set on each path of the
# wire, since the router reads it from there.
proc set_wire_type {net type} {
  set ops [wire_ops $net]
  if {$ops eq "none"} { return 0 }
  write_wire $net $ops $type
  return 1
}

# The wire's paths as a list of operations; a pin is kept by its instance's and master pin's names, so
# that a wire can be written again after cells around it have gone. "none" for a net without a wire.
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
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
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      12 break
      default { error "wire of [$net getName] has opcode $op, which wire_ops does not copy" }
    }
  }
  if {[llength $rects] > 0} { error "wire of [$net getName] has [llength $rects] patches more than its decoder gave" }
  return $ops
}

# Writes the operations of wire_ops as the net's wire, each path of the given type (FIXED or ROUTED);
# a pin whose instance has gone is left out of the wire.
proc write_wire {net ops type} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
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
      iterm {
        set inst [$block findInst [lindex $args 0]]
        if {$inst ne "NULL"} { $encoder addITerm [$inst findITerm [lindex $args 1]] }
      }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
}

# Clock nets are held FIXED while the router works on the layout around them and set back after.
# A clock net named in ::unheld_clocks is not held (an antenna round's diode is being joined to it).
set unheld_clocks {}
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $::unheld_clocks [$net getName]]} { lappend nets $net }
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

# ANTENNA REPAIR ON A ROUTED LAYOUT, clock nets kept as they are
# The repair cannot be kept off a net (a dont_touch net stops it with ODB-0373), and it takes the wire
# off each net that it gives a diode. Run r13's route stage removed the diodes on clock nets again and
# so left 9 clock nets without any wire (open in sign-off's routing check, while the router counted 0
# violations): each clock net's wire is therefore read before the repair and written back after it
# wherever it changed, and its diodes are destroyed. Cells are locked meanwhile (lock_cells in
# config.tcl), so the saved wires still meet their pins.
# The tree's non-default rules are taken off for the repair, whose own global route stopped with
# GRT-0183 on run r6, and put back before the reroute: r13's rounds left them off, and the router then
# placed signal wires at the default spacing beside the wide trunk wires (177 spacing misses in
# sign-off's routing check).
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
proc repair_routed_antennas {ratio_margin} {
  set block [ord::get_db_block]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set saved {}
  foreach net [clock_nets] { lappend saved $net [wire_ops $net] }
  # The wires of the nets over the rule are kept too, so that a net can be put back as it was
  # (clear_violating_nets).
  set ::antenna_saved {}
  check_antennas -report_file $::out/antenna_round_before.rpt
  set handle [open $::out/antenna_round_before.rpt]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  foreach {match name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "check_antennas names net $name, which is not found" }
    if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} { dict set ::antenna_saved [$net getName] [wire_ops $net] }
  }
  set unlocked [lock_cells]
  set existing [instance_names]
  set ::antenna_existing $existing
  set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $ratio_margin} message]
  set removed [remove_clock_diodes $existing]
  unlock_cells $unlocked
  foreach {net rule} $rules { $net setNonDefaultRule $rule }
  set restored 0
  foreach {net ops} $saved {
    if {[wire_ops $net] ne $ops} {
      write_wire $net $ops ROUTED
      incr restored
    }
  }
  if {$failed} { error $message }
  return "[expr {[llength $rules] / 2}] non-default rules taken off and put back, $removed diodes on clock nets removed, $restored clock wires written back"
}

# DETAILED ROUTE AGAIN, with the clock wires held
# As reroute in config.tcl, but the clock nets stay FIXED.
# Each reroute is one detailed_route of 24 iterations. A reroute split into eight iterations and a
# second call of 16 (aa31eda, to stop rounds over 1,000 violations early) does worse: the second call
# starts the router's iteration schedule again, and run c82's route-stage round went from 458 after
# eight iterations to 608 at the end, where probe p38's single call on the same layout reached 0 in
# 23 (runs/c82_fresh_reroute.rst). The rounds that had looked stuck were the stale counts below.

# PINS WITHOUT ACCESS POINTS
# The router stops with DRT-1231 when a net that it routes again meets a pin without an access point
# (u_corr.sum_es[10]'s RESET_B on c81's layout, in the route stage, the ECO and the slew stage). A
# second detailed_route in the same session does not start afresh: the router keeps its design from
# the stopped attempt and only updates it from the database, and the stopped attempt's violations
# stay in its count for good. Probe p38 routed c81's route-stage antenna round again in a fresh
# session after the same clearing: 6,622 and 1,739 violations after iterations 0 and 1, where the
# retry in the same session had read 11,490 and 6,607, the stopped attempt's 4,868 more; the ECO's
# first pass stood at the stopped attempt's 143 for every iteration, and the slew stage's edit at
# its 5,827, so all three were refused for violations that were not there. The stage is therefore
# started again from its beginning in a fresh session, with the failing pin added to
# BSD_ACCESS_PINS, and every reroute of that session first removes the wires of those pins'
# instances' signal nets and of each failing pin's own net, as the retry did (with its clock net
# cleared as well, the ECO on run r12 left clock_leaf_tap_0_channel1_6_net open).
proc clear_access_pin_nets {pin} {
  set block [ord::get_db_block]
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
  return $cleared
}
proc access_pins {} {
  return [expr {[info exists ::env(BSD_ACCESS_PINS)] ? $::env(BSD_ACCESS_PINS) : {}}]
}
# Starts the running stage's script again in a fresh session and ends this one with its status.
proc restart_stage_for {pin} {
  set pins [access_pins]
  if {[lsearch -exact $pins $pin] >= 0} { error "detailed route stops on $pin without access point although its nets were cleared first" }
  if {[llength $pins] >= 3} { error "detailed route stops on a fourth pin without access point ($pin) after $pins" }
  lappend pins $pin
  set ::env(BSD_ACCESS_PINS) $pins
  set script [info script]
  puts $::report "detailed route stopped on $pin without access point; [file tail $script] starts again in a fresh session with BSD_ACCESS_PINS = $pins"
  close $::report
  puts "restart_stage_for: $script again with BSD_ACCESS_PINS = $pins"
  flush stdout
  if {[catch {exec openroad -no_init -threads $::threads -exit $script >@ stdout 2>@ stderr}]} { exit 1 }
  exit 0
}

proc reroute_holding_clocks {} {
  set block [ord::get_db_block]
  set clocks [clock_nets]
  hold_wires $clocks
  foreach pin [access_pins] {
    puts $::report "wires of [clear_access_pin_nets $pin] nets of $pin's instance removed before the detailed route (BSD_ACCESS_PINS)"
  }
  flush $::report
  set failed [catch {
    utl::teeStringBegin
    set stopped [catch {detailed_route -output_drc $::out/drc.rpt -droute_end_iter 24 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$stopped} {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
      restart_stage_for $pin
    }
    # A few violations left in one spot are routed again, without the diodes that the antenna round
    # placed there (clear_violating_nets): run c53's antenna round ended its 24 rounds with 11 met1
    # spacing misses and a short, all among eight nets within 40 um in a crowd of a222oi_1 cells and
    # diodes, the count unchanged over its last four rounds; the same 11 came back after the nets
    # alone were routed again (run c54), and 197 stood in the fifth round after the two diodes on
    # those nets were removed as well (run c55, stopped there). The nets put back keep their antenna
    # violations.
    for {set retry 1} {$retry <= 2} {incr retry} {
      set violations [drt::detailed_route_num_drvs]
      if {$violations == 0 || $violations > $::violation_retry_limit} break
      lassign [clear_violating_nets $::out/drc.rpt] cleared removed restored
      puts $::report "detailed route left $violations violations; $removed diodes of the antenna round near them removed and $restored nets put back as before the round, wires of $cleared other signal nets named in them removed, route again ($retry)"
      flush $::report
      if {$cleared == 0 && $removed == 0} break
      detailed_route -output_drc $::out/drc.rpt -droute_end_iter 24 -verbose 1
    }
  } message]
  release_wires $clocks
  release_wires $::restored_nets
  set ::restored_nets {}
  if {$failed} { error $message }
}

# A reroute's leftover violations, read from the router's report: each violation's "srcs:" line and
# its bbox. The diodes that the last antenna repair placed (cells not in ::antenna_existing) within
# 10 um of a violation or on a net that a violation names are removed, and each net that loses one
# gets back the wire that it had before the repair (::antenna_saved) with every diode of the repair
# on it removed, so that it stands as it did in the clean layout before the round and keeps its
# antenna violation. The other nets named lose their wires and are routed again. Returns the counts
# of nets cleared, diodes removed and nets put back. A report without sources, or a named net that
# is not found, stops the stage.
set antenna_existing {}
set antenna_saved {}
set restored_nets {}
set violation_retry_limit 100
proc clear_violating_nets {drc_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set sources [regexp -all -inline {srcs:[^\n]*} $text]
  if {[llength $sources] == 0} { error "$drc_file names no violation's sources" }
  set names {}
  foreach line $sources {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
  }
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {($x1 - 10) * $dbu}] [expr {($y1 - 10) * $dbu}] [expr {($x2 + 10) * $dbu}] [expr {($y2 + 10) * $dbu}]]
  }
  if {[llength $boxes] != [llength $sources]} { error "$drc_file gives [llength $sources] sources but [llength $boxes] boxes" }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "$drc_file names net $name, which is not found" }
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  # The repair's diodes near the violations or on their nets, and the nets that they serve.
  set back {}
  if {[dict size $::antenna_existing] > 0} {
    foreach inst [$block getInsts] {
      if {[dict exists $::antenna_existing [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
      set net [[lindex [$inst getITerms] 0] getNet]
      if {$net eq "NULL"} continue
      set near [dict exists $nets [$net getName]]
      set box [$inst getBBox]
      foreach b $boxes {
        lassign $b x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set near 1 }
      }
      if {$near} { dict set back [$net getName] $net }
    }
  }
  set removed 0
  set restored 0
  set back_names {}
  dict for {name net} $back {
    if {![dict exists $::antenna_saved $name]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $::antenna_existing [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    # FIXED until the reroute ends. Neither type served on run c53's detailed route: the retry's
    # reroute stopped with DRT-0206 on the net put back (net2466: 3 pins not visited) in its ninth
    # round written ROUTED (run c56) and FIXED (c57), and in its fourth with the net's guides put back
    # as well (c58, not in this flow); the wire put back equals the one before the round.
    write_wire $net [dict get $::antenna_saved $name] FIXED
    lappend ::restored_nets $net
    lappend back_names $name
    incr restored
    dict unset nets $name
  }
  set cleared 0
  set cleared_names {}
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend cleared_names $name
    incr cleared
  }
  puts $::report "nets put back: $back_names; nets routed again: $cleared_names"
  return [list $cleared $removed $restored]
}

# ANTENNA DIODES PLACED BY THE FLOW, on a routed layout
# OpenROAD's repair_antennas crashes on the ECO's layout (SIGSEGV in RepairAntennas::setDiodeLoc, runs
# c61 to c64 and probe p7), and with -jumper_only it changes only the global route, which a routed net
# does not follow (probe p8: 21 nets before and after). Here each gate pin that check_antennas finds
# over the rule gets a diode_2 beside its cell: the diode is put at the cell's origin and legalized
# with every other cell locked, so that it takes the nearest free site. A clock net so given a diode
# keeps its wire but is not held through the reroute (::unheld_clocks), so that the router joins the
# diode to it; the caller empties the list after the round. Returns the signal nets given diodes
# (name -> net), whose wires the caller removes. Probe p10 on c64's slew layout, signal nets only:
# 21 diodes on 17 nets, rerouted to 0 violations, 21 nets over the rule before and 6 after (4 clock
# nets, and 2 signal nets whose new route broke the rule at another pin); probe p15, a second round
# on p10's layout with the clock nets too: 7 diodes on 6 nets (4 of them clock nets), 0 violations,
# 1 net left, and sign-off's routing check found no clock net open.
proc place_antenna_diodes {report_file} {
  set block [ord::get_db_block]
  set handle [open $report_file]
  set net_name ""
  set pin_name ""
  set gates {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[regexp {VIOLATED} $line]} {
      if {$pin_name eq ""} { error "$report_file: a violation before any pin" }
      dict set gates $pin_name 1
    }
  }
  close $handle
  set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set unlocked [lock_cells]
  set nets {}
  set created {}
  set index 0
  while {[$block findInst antenna_diode_$index] ne "NULL"} { incr index }
  foreach pin_name [dict keys $gates] {
    set split [string last / $pin_name]
    set name [string range $pin_name 0 [expr {$split - 1}]]
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { set gate [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$gate eq "NULL"} { unlock_cells $unlocked; error "$report_file names $pin_name, whose instance is not found" }
    set iterm [$gate findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { unlock_cells $unlocked; error "$report_file names $pin_name, which is not a connected pin" }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} { dict set ::unheld_clocks [$net getName] 1 }
    set cell [odb::dbInst_create $block $diode antenna_diode_$index]
    lappend created $cell
    incr index
    [$cell findITerm DIODE] connect $net
    $cell setOrient [$gate getOrient]
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    if {[$net getSigType] ne "CLOCK"} { dict set nets [$net getName] $net }
    puts $::report "  $pin_name on [$net getName]: [$cell getName]"
  }
  legalize
  unlock_cells $unlocked
  # Each diode's net gets a guide on li1 to met2 over the box of the diode and its gate, a gcell
  # beyond, and keeps its other guides: run c65's rounds had the global router route each such net
  # again, which put the long nets that the slew stage had moved up to met3 and met4 back on met1 and
  # met2, and sign-off's setup went from +0.100 to -0.208 ns and the slew pins at tt from 0 to 55.
  global gcell
  foreach cell $created {
    set net [[$cell findITerm DIODE] getNet]
    if {$net eq "NULL"} continue
    set gate_box {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $cell} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lassign [$cell getLocation] dx dy
      if {$gate_box eq "" || abs($x - $dx) + abs($y - $dy) < [lindex $gate_box 0]} { set gate_box [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y] }
    }
    if {$gate_box eq ""} continue
    lassign $gate_box distance x y
    lassign [$cell getLocation] dx dy
    set x0 [expr {(min($x, $dx) / $gcell - 1) * $gcell}]
    set y0 [expr {(min($y, $dy) / $gcell - 1) * $gcell}]
    set x1 [expr {(max($x, $dx) / $gcell + 2) * $gcell}]
    set y1 [expr {(max($y, $dy) / $gcell + 2) * $gcell}]
    foreach layer {li1 met1 met2} { add_guide $net $layer $x0 $y0 $x1 $y1 }
  }
  return $nets
}

# GUIDES MOVED UP, for nets routed again on a routed layout
# The global router's gcell is 15 met2 tracks (6.9 um); every guide of the route stage lies on that
# grid. The detailed router keeps a net within its guides, so a net whose wire is removed is routed
# again on the layers that its guides give.
set gcell 6900
proc add_guide {net layer x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# A long net's runs on met1 and met2 (0.893 ohm/um in the flow's layer values) moved up to met3 and
# met4 (0.157 ohm/um) in the same place: a met1 run longer than three gcells becomes a met3 guide a
# gcell wider on either side, with met1 and met2 left at its two end gcells for the vias down to the
# pins and to the net's other runs; a met2 run longer than five gcells becomes a met4 guide likewise,
# with met2 and met3 at its ends. The global router had put the long repeater nets of the east
# cluster on met1 along the south strip (c64's net2640: 1,127 um of met1 for pins 1,130 um apart, on
# the setup path that misses by 32 ps; net4107: 1,085 um of met1 and 885 of met2), where met3 was
# about two thirds used. Returns the lengths moved, in um, as {met1 met2}.
proc raise_guides {net} {
  global gcell
  set new {}
  set moved {0 0}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$layer eq "met1" && $x1 - $x0 > 3 * $gcell} {
      lappend new [list met3 $x0 [expr {$y0 - $gcell}] $x1 [expr {$y1 + $gcell}]]
      foreach x [list $x0 [expr {$x1 - $gcell}]] {
        lappend new [list met1 $x $y0 [expr {$x + $gcell}] $y1] [list met2 $x $y0 [expr {$x + $gcell}] $y1]
      }
      lset moved 0 [expr {[lindex $moved 0] + ($x1 - $x0) / 1000}]
      odb::dbGuide_destroy $guide
    } elseif {$layer eq "met2" && $y1 - $y0 > 5 * $gcell} {
      lappend new [list met4 [expr {$x0 - $gcell}] $y0 [expr {$x1 + $gcell}] $y1]
      foreach y [list $y0 [expr {$y1 - $gcell}]] {
        lappend new [list met2 $x0 $y [expr {$x0 + $gcell}] [expr {$y + $gcell}]] [list met3 $x0 $y $x1 [expr {$y + $gcell}]]
      }
      lset moved 1 [expr {[lindex $moved 1] + ($y1 - $y0) / 1000}]
      odb::dbGuide_destroy $guide
    }
  }
  foreach box $new { add_guide $net {*}$box }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return $moved
}

# A clock leaf's guides replaced by the leaf's box on met3 and met4, a gcell beyond its pins, and each
# pin's gcell on li1 to met4 for the vias down, so that the leaf is routed on the clock layers; the
# route stage's global router, which had no timing loaded, routed the leaves as signals on met1 and
# met2. Returns the box's size in um.
proc clock_leaf_guides {net} {
  global gcell
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no position" }
    set gx [expr {($x / $gcell) * $gcell}]
    set gy [expr {($y / $gcell) * $gcell}]
    lappend xs $gx
    lappend ys $gy
    foreach layer {li1 met1 met2 met3 met4} { add_guide $net $layer $gx $gy [expr {$gx + $gcell}] [expr {$gy + $gcell}] }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $gcell}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $gcell}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $gcell}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $gcell}]
  add_guide $net met3 $x0 $y0 $x1 $y1
  add_guide $net met4 $x0 $y0 $x1 $y1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
}

# SIGN-OFF'S FIGURES on a database, which it reads as build/bsd/FOLDER/bsd.odb: its slack, electrical
# and clocks checks, read by scripts/slew_figures.py into one line: worst setup, worst hold and total
# setup slack (ns), slew pins over at ss, tt and ff, clock pins over at tt. Used by the antenna rounds
# and the leaves stage to judge their edits.
proc signoff_figures {odb folder} {
  if {$::build_dir ne "build/bsd"} { error "sign-off reads build/bsd, not $::build_dir" }
  file mkdir $::build_dir/$folder
  file delete -force $::build_dir/$folder/$::design_name.odb $::build_dir/$folder/signoff/report.json
  file link -hard $::build_dir/$folder/$::design_name.odb $odb
  catch {exec signoff run signoff/bsd.toml --only slack,electrical,clocks -D stage=$folder -j $::threads --out $::build_dir/$folder/signoff 2>@1}
  file delete $::build_dir/$folder/$::design_name.odb
  if {[catch {exec python3 scripts/slew_figures.py $::build_dir/$folder/signoff/report.json} line]} { error $line }
  puts $::report "sign-off on [file tail $odb] (setup, hold, total setup ns; slew pins over at ss, tt, ff; clock pins over): $line"
  flush $::report
  return $line
}

# An edit's figures against those before it: setup no worse than 1 ps, no hold miss that was not
# there, no count of pins over that rises.
proc figures_kept {before after} {
  lassign $before setup hold total ss tt ff clocks
  lassign $after new_setup new_hold new_total new_ss new_tt new_ff new_clocks
  return [expr {$new_setup >= $setup - 0.001 && ($new_hold >= 0 || $new_hold >= $hold)
    && $new_ss <= $ss && $new_tt <= $tt && $new_ff <= $ff && $new_clocks <= $clocks}]
}

# SIGN-OFF'S ROUTING CHECK on a database, which it reads as build/bsd/FOLDER/bsd.odb (the -D stage= of
# signoff/bsd.toml). The layout passes when every item of the check passes in its report.json, items
# about the open-items file (pending/...) aside: a row for an item that now passes fails the check as a
# whole, which made the gate refuse run r13e's first ECO pass with all seven routing items passing. A
# check that does not run or leaves no report counts as failed; the failing items go into the
# caller's report.
proc routing_check_passes {odb folder} {
  if {$::build_dir ne "build/bsd"} { error "the routing check reads build/bsd, not $::build_dir" }
  file mkdir $::build_dir/$folder
  file delete -force $::build_dir/$folder/$::design_name.odb
  file link -hard $::build_dir/$folder/$::design_name.odb $odb
  file delete -force $::build_dir/$folder/signoff/report.json
  catch {exec signoff run signoff/bsd.toml --only routing -D stage=$folder -j $::threads --out $::build_dir/$folder/signoff 2>@1} output
  file delete $::build_dir/$folder/$::design_name.odb
  set failed [catch {exec python3 scripts/routing_items.py $::build_dir/$folder/signoff/report.json} items]
  if {!$failed} {
    puts $::report "sign-off's routing check on [file tail $odb]: every item passes ($items)"
  } else {
    puts $::report "sign-off's routing check on [file tail $odb] not passed: $items"
  }
  flush $::report
  return [expr {!$failed}]
}

# The routing check with one retry: where sign-off's routing check finds a signal net too close to a
# clock net's wire, the signal nets so named lose their wires and are routed again alone, with the
# clock nets so named not held (a held wire is fixed, and the router then does not keep the trunk's
# non-default spacing from it), and the layout in memory is written over ODB and checked again. Probe
# p10's antenna round left net2601 at 3 places too close to the wide met3 wire of clock_trunk_0_4_net,
# with the router counting 0 violations; routed again alone with the trunk held (probe p16) it came
# back the same, and with the trunk not held (probe p17) the check passed.
proc routing_check_mended {odb folder} {
  if {[routing_check_passes $odb $folder]} { return 1 }
  set file $::build_dir/$folder/signoff/routing/violations.txt
  if {![file exists $file]} { return 0 }
  set block [ord::get_db_block]
  set handle [open $file]
  set nets {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^[^:]+: (\S+) and (\S+) at } $line -> first second]} continue
    set pair {}
    foreach name [list $first $second] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
      if {$net ne "NULL"} { lappend pair $net }
    }
    set clocks [lmap net $pair { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
    if {[llength $pair] != 2 || [llength $clocks] != 1} continue
    foreach net $pair { if {[$net getSigType] ne "CLOCK"} { dict set nets [$net getName] $net } }
    dict set ::unheld_clocks [[lindex $clocks 0] getName] 1
  }
  close $handle
  if {[dict size $nets] == 0} { set ::unheld_clocks {}; return 0 }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts $::report "signal nets too close to clock wires, routed again alone: [dict keys $nets]; clock nets not held: [dict keys $::unheld_clocks]"
  flush $::report
  set failed [catch reroute_holding_clocks message]
  set ::unheld_clocks {}
  if {$failed} {
    puts $::report "detailed route stopped: $message"
    return 0
  }
  if {[drt::detailed_route_num_drvs] != 0} { return 0 }
  write_db $odb
  return [routing_check_passes $odb $folder/again]
}
