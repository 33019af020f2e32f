source flow/config.tcl
read_db $build_dir/pdn/$design_name.odb
read_timing_libraries
set_dont_use $dont_use
read_flow_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $threads
set out [stage_dir gplace]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Every cell gets a site of padding on its right for met1 pin access, and tie cells a site on each
# side, since conb_1 beside some cells breaks npc.2.
set_placement_padding -global -left 0 -right $cell_padding
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
# Timing-driven placement took over 25 minutes a pass at this size, so timing is repaired after it.
global_placement -density $place_density

# The end fences hold their units through global placement only. The legalizer crashes on padded
# cells once groups exist (OpenROAD 26Q2, in placeGroups) and fails its padding check on the rest,
# so the groups are dissolved here and the padding is cleared. The regions stay, as the floorplan
# check's record of the fences.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
}
set_placement_padding -global -left 0 -right 0

# SCAN CHAINS
# Chains are stitched by location. Each clock's flops are cut into horizontal bands, one a chain,
# and each chain runs east along the lower half of its band and back west along the upper half, so
# that it starts and ends near the test ports on the west edge. A scheduled group stays in one piece.
proc flop_xy {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc skew_group_of {name} {
  foreach {group patterns} $::skew_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

# Boustrophedon over 20 um columns, eastward below the split and westward above it.
proc path_key {x y split} {
  set column [expr {int($x / 20.0)}]
  if {$y < $split} {
    return [list 0 $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [list 1 [expr {-$column}] [expr {$column % 2 ? $y : -$y}]]
}

proc key_less {a b} {
  foreach p $a q $b {
    if {$p < $q} { return -1 }
    if {$p > $q} { return 1 }
  }
  return 0
}

proc order_names {names split} {
  set keyed {}
  foreach name $names {
    lassign [flop_xy $name] x y
    lappend keyed [list [path_key $x $y $split] $name]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} { key_less [lindex $a 0] [lindex $b 0] }}} $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc connect_chain {chain names} {
  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach name $names {
    set inst [$::block findInst $name]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set scan_out [$::block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $net
}

set chains_of {}
foreach {chain clock} $scan_chains { dict lappend chains_of $clock $chain }

set chain_report [open $out/scan_chains.rpt w]
dict for {clock chains} $chains_of {
  # Units are single flops or whole groups, each with its centre.
  set members {}
  set singles {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set group [skew_group_of $name]
    if {$group eq ""} {
      lappend singles $name
    } else {
      dict lappend members $group $name
    }
  }
  set units {}
  foreach name $singles {
    lassign [flop_xy $name] x y
    lappend units [list $x $y [list $name]]
  }
  dict for {group names} $members {
    set sx 0.0
    set sy 0.0
    foreach name $names {
      lassign [flop_xy $name] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend units [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}] $names]
  }

  # Bands of about equal flop count from south to north
  set remaining [expr {[llength $singles] + [llength [concat {*}[dict values $members]]]}]
  set units [lsort -real -index 1 $units]
  set index 0
  set filled 0
  set target [expr {double($remaining) / [llength $chains]}]
  set bands {}
  foreach unit $units {
    dict lappend bands [lindex $chains $index] $unit
    set size [llength [lindex $unit 2]]
    incr filled $size
    set remaining [expr {$remaining - $size}]
    if {$filled >= $target && $index < [llength $chains] - 1} {
      incr index
      set filled 0
      set target [expr {double($remaining) / ([llength $chains] - $index)}]
    }
  }

  foreach chain $chains {
    if {![dict exists $bands $chain]} { error "chain $chain on $clock has no flops" }
    set band [dict get $bands $chain]
    set ys [lsort -real [lmap unit $band { lindex $unit 1 }]]
    set split [lindex $ys [expr {[llength $ys] / 2}]]
    set keyed {}
    foreach unit $band {
      lassign $unit x y names
      lappend keyed [list [path_key $x $y $split] [order_names $names $split]]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} { key_less [lindex $a 0] [lindex $b 0] }}} $keyed] {
      lappend ordered {*}[lindex $item 1]
    }
    connect_chain $chain $ordered
    puts $chain_report "chain $chain $clock [llength $ordered] flops"
  }
}
close $chain_report

# Tie cells left without a load once scan_out is driven
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

# Macros inside the core, fixed and clear of each other
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is loose or outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}

# Every supply pin on its net
check_supplies

write_db $out/$design_name.odb
