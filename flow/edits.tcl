# Procedures shared by the stages that edit the routed layout: eco, slew, longnets, leaves, insertion
# and gatediodes. Each stage sources this file after flow/config.tcl.

# The misses that check_placement lists, as check:instance, with the tie cells' padding that the
# legalizer keeps (legalize in config.tcl). Run r10's routed layout already had 6 padding misses at
# tie cells beside the mask registers' twins, which sign-off's placement check passes, so an edit is
# judged by the misses that it adds.
proc placement_misses {} {
  global tie_cell tie_padding
  set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
  utl::teeStringBegin
  catch {check_placement -verbose}
  set output [utl::teeStringEnd]
  set misses {}
  set check ""
  foreach line [split $output \n] {
    if {[regexp {DPL-\d+\] (.+) check failed} $line -> check]} continue
    if {$check ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} { lappend misses "$check:$name" }
  }
  return [lsort -unique $misses]
}

# Sign-off's extraction of a layout, one SPEF a corner in its parasitics folder (CORNER_*.spef), read
# for each corner named: into that corner of a session with several corners (per_corner 1), or into
# the only corner of a session that loads one Liberty corner (per_corner 0). Sign-off's SPEF may
# divide names with a bar, which the reader is told; a SPEF that names no divider stops the stage.
proc read_signoff_spef {parasitics corners {per_corner 1}} {
  foreach corner $corners {
    set spef [lindex [glob $parasitics/${corner}_*.spef] 0]
    set handle [open $spef]
    set divider ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    if {$divider eq ""} { error "$spef gives no divider" }
    sta::set_path_divider $divider
    if {$per_corner} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  sta::set_path_divider /
}

# Each cell's master and location, by name, before an edit.
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Legalizes an edit with every placed cell that kept its master since the snapshot LOCKED, so that
# only new and resized cells move, and sets those cells PLACED again: {1 message} when legalization
# stopped, else {0 ""}.
proc legalize_edit {block before_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set misplaced [catch legalize message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$misplaced} { set message "" }
  return [list $misplaced $message]
}

# Sign-off's slack, electrical, clocks and (unless with_antenna is 0) antenna checks on a layout,
# which it reads as build/bsd/FOLDER/bsd.odb: the line of scripts/slew_figures.py (worst setup, worst
# hold and total setup slack in ns, pins over the slew limit at ss, tt and ff, clock pins over the
# limit at tt), then the antenna nets over.
proc judge {odb folder {with_antenna 1}} {
  if {$::build_dir ne "build/bsd"} { error "sign-off reads build/bsd, not $::build_dir" }
  file mkdir $::build_dir/$folder
  file delete -force $::build_dir/$folder/$::design_name.odb $::build_dir/$folder/signoff/report.json
  file link -hard $::build_dir/$folder/$::design_name.odb $odb
  set checks [expr {$with_antenna ? "slack,electrical,clocks,antenna" : "slack,electrical,clocks"}]
  catch {exec signoff run signoff/bsd.toml --only $checks -D stage=$folder -j $::threads --out $::build_dir/$folder/signoff 2>@1}
  file delete $::build_dir/$folder/$::design_name.odb
  if {[catch {exec python3 scripts/slew_figures.py $::build_dir/$folder/signoff/report.json} line]} { error $line }
  if {!$with_antenna} {
    puts $::report "sign-off on [file tail $odb] (setup, hold, total setup ns; slew pins over at ss, tt, ff; clock pins over): $line"
    flush $::report
    return $line
  }
  if {[catch {exec python3 scripts/antenna_figures.py $::build_dir/$folder/signoff/report.json} antenna]} { error $antenna }
  puts $::report "sign-off on [file tail $odb] (setup, hold, total setup ns; slew pins over at ss, tt, ff; clock pins over; antenna nets): $line $antenna"
  flush $::report
  return [concat $line $antenna]
}
