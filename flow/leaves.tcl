# CLOCK LEAVES, on the long-nets stage's layout (longnets/bsd.odb), as an edit judged on its own
# Sign-off's clocks check reads register clock pins over 150 ps at tt on a few leaves: in c64, 33 pins
# up to 153.5 ps on four leaves, two of them clkinv_8 behind a 0.31 ns edge from their branch. Sizing
# those leaves up slowed the branch and its other leaves (run c62), and splitting a leaf routed the
# new leaf net to 389 fF and broke timing (c63). Here a leaf over 145 ps hands its slowest sinks, up
# to four, each to the nearest leaf of the same master on the same feeder net (a sibling of the same
# balance) that stays under 135 ps and lies within 150 um; the leaf nets so changed are routed again
# within their pins' box. Probe p20 on c64's slew layout: 10 sinks moved among nine leaf nets, 0
# router violations, routing check passed, sign-off's clock pins over 33 to 0, setup and hold as
# before (-0.0319 and +0.0609 ns), slew pins as before. The edit is kept only when sign-off's clock
# pins over fall, setup is no worse (1 ps), no hold miss appears and no slew count rises; otherwise
# the long-nets stage's layout goes on.
source flow/config.tcl
source flow/wires.tcl
source flow/edits.tcl
set out [stage_dir leaves]
file delete -force {*}[glob -nocomplain $out/before $out/edit $out/*.odb $out/*.rpt]
set report [open $out/leaves.rpt w]
set input $build_dir/longnets/$design_name.odb
set kept $input

set before [signoff_figures $input leaves/before]

if {[lindex $before 6] == 0} {
  puts $report "no clock pin over the limit: the long-nets stage's layout goes on"
} else {
  read_db $input
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty $sram_lib
  set ::clock_tree_built 1
  read_flow_constraints
  read_signoff_spef $build_dir/leaves/before/signoff/parasitics tt 0
  set_thread_count $threads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc pin_slew {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [get_property $pin slew_max]
  }
  # Register clock pins only: a clock gate's own clock pin is not a register's.
  proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[[$iterm getInst] findITerm GCLK] ne "NULL"} continue
      lappend pins $iterm
    }
    return $pins
  }
  proc worst_slew {net} {
    set worst 0
    foreach iterm [register_clock_pins $net] { set worst [expr {max($worst, [pin_slew $iterm])}] }
    return $worst
  }
  proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
  }

  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 0.145} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} continue
    set net [$iterm getNet]
    dict set leaves [$net getName] $net
  }
  puts $report "leaves with register clock pins over 145 ps at tt: [dict size $leaves]"
  set changed {}
  set moved 0
  dict for {name net} $leaves {
    set leaf [$net getFirstDriverInst]
    if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
      puts $report "  $name: not driven by a buffer or inverter: left"
      continue
    }
    set feeder [[$leaf findITerm A] getNet]
    set siblings {}
    foreach iterm [$feeder getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $leaf || [[$inst getMaster] getName] ne [[$leaf getMaster] getName]} continue
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[worst_slew [$output getNet]] < 0.135} { lappend siblings [list $inst [$output getNet]] }
    }
    set slow {}
    foreach iterm [register_clock_pins $net] {
      set slew [pin_slew $iterm]
      if {$slew > 0.140} { lappend slow [list $iterm $slew] }
    }
    set slow [lrange [lsort -real -decreasing -index 1 $slow] 0 3]
    puts $report [format "  %s: %d register clock pins, worst %.4f ns; %d siblings under 135 ps" $name \
      [llength [register_clock_pins $net]] [worst_slew $net] [llength $siblings]]
    foreach entry $slow {
      lassign $entry iterm slew
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "pin [[$iterm getInst] getName]/CLK has no position" }
      set best ""
      set distance 0
      foreach sibling $siblings {
        lassign [[lindex $sibling 0] getLocation] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $d < $distance} {
          set best $sibling
          set distance $d
        }
      }
      if {$best eq "" || $distance > 150 * $dbu} {
        puts $report [format "    %s (%.4f ns): no sibling within 150 um, left" [[$iterm getInst] getName] $slew]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict set changed [$net getName] $net
      dict set changed [[lindex $best 1] getName] [lindex $best 1]
      incr moved
      puts $report [format "    %s (%.4f ns): to %s, %.0f um away" [[$iterm getInst] getName] $slew [[lindex $best 0] getName] [expr {$distance / double($dbu)}]]
    }
  }
  # Each changed leaf net is routed again within its pins' box, a gcell beyond, on li1 to met4.
  dict for {name net} $changed {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs [expr {($x / $gcell) * $gcell}]
      lappend ys [expr {($y / $gcell) * $gcell}]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $gcell}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $gcell}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $gcell}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $gcell}]
    foreach layer {li1 met1 met2 met3 met4} { add_guide $net $layer $x0 $y0 $x1 $y1 }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts $report "sinks moved: $moved; leaf nets routed again: [dict size $changed]"
  flush $report
  if {$moved > 0} {
    if {[catch reroute_holding_clocks message]} {
      puts $report "detailed route of the edit stopped: $message"
    } else {
      set violations [drt::detailed_route_num_drvs]
      puts $report "detailed route of the edit: $violations violations"
      if {$violations == 0} {
        write_db $out/edit.odb
        if {[routing_check_mended $out/edit.odb leaves/edit]} {
          set after [signoff_figures $out/edit.odb leaves/edit]
          if {[figures_kept $before $after] && [lindex $after 6] < [lindex $before 6]} {
            set kept $out/edit.odb
            puts $report "the edit is kept"
          } else {
            puts $report "the edit is not kept"
          }
        }
      }
    }
  }
}
puts $report "leaves stage's layout: [file tail $kept]"
close $report
file copy -force $kept $out/$design_name.odb
file mtime $out/$design_name.odb [clock seconds]
