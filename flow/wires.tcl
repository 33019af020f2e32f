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
