source flow/config.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/$stage/$design_name.odb
read_timing_libraries
read_sdc constraints/$mode.sdc
set_layer_parasitics
estimate_parasitics -placement

# SLACK BY CLOCK
# Setup and hold at the slow corner for each launching and capturing clock pair, with the worst path's
# start and end points.
set report [open $build_dir/$stage/timing_$mode.rpt w]
puts $report [format "%-6s %-4s %-20s %9s %11s %7s  %s" mode check clocks wns_ns tns_ns failing worst]
foreach side {max min} {
  set groups {}
  foreach path [find_timing_paths -path_delay $side -corner ss -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_full_name $clock]}]
    }
    set label [expr {[lindex $clocks 0] eq [lindex $clocks 1] ? [lindex $clocks 1] : [join $clocks >]}]
    dict lappend groups $label $path
  }
  foreach label [lsort [dict keys $groups]] {
    set paths [dict get $groups $label]
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set worst [lindex $paths 0]
    puts $report [format "%-6s %-4s %-20s %9.3f %11.3f %7d  %s -> %s" $mode [expr {$side eq "max" ? "setup" : "hold"}] $label \
      [get_property $worst slack] $tns $failing \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $report

# SRAM PIN SLEW
# Held to 0.10 ns by the flow's copy of the Liberty
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name =~ addr* || name =~ wmask*"]
set worst 0.0
set over 0
foreach pin $sram_pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.10} { incr over }
}
set report [open $build_dir/$stage/sram_slew_$mode.rpt w]
puts $report [format "SRAM address and mask pins: %d, worst slew %.3f ns, %d over 0.10 ns" [llength $sram_pins] $worst $over]
close $report

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $build_dir/$stage/paths_$mode.rpt
check_setup -verbose > $build_dir/$stage/check_setup_$mode.rpt
