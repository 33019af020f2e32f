source flow/config.tcl
source flow/clock_domains.tcl
read_db $build_dir/cts/$design_name.odb
read_timing_libraries
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_constraints
set_layer_parasitics
set_thread_count $threads
set out [stage_dir groute]
set report [open $out/groute.rpt w]

proc report_slack {title} {
  puts $::report "\n$title"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $::report [format "%-3s %-5s worst %8.3f ns  total %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  flush $::report
}

# GLOBAL ROUTE
# The adjustments are set here and not before placement, because the placer reads them too and
# packs the rest of the die harder. At 0.45, 0.25, 0.10 and 0.05 run r3 left 767 overflows, two
# thirds of them horizontal, in the working banks' channel east of x = 3,500 um, where read data,
# write words and the peak tracker's results meet.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# About a hundred nets into the outer SRAM pins still cross the macros in the global route, where no
# tile has room. The stage goes on to detailed routing, which must take them round, and reports the
# overflow that is left from the congestion report.
proc overflow_left {} {
  set total 0
  if {![file exists $::out/congestion.rpt]} { return 0 }
  set handle [open $::out/congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} { incr total $count }
  }
  close $handle
  return $total
}

proc route_globally {} {
  trunk_rules_only
  file delete $::out/congestion.rpt
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::out/congestion.rpt
  puts $::report "global route: overflow [overflow_left]"
  estimate_parasitics -global_routing
}
route_globally
report_slack "SLACK AT GLOBAL ROUTE (global-route parasitics)"

# CLOCK BALANCE
# Routed wires to the macro clock pins and across the trunk differ from the placement estimate by up
# to 0.3 ns, so the clock domains are balanced again on global-route parasitics, routing afresh after
# each round.
# insert_buffer legalizes each new cell, which needs the placer's grid built first.
legalize
set roots [domain_roots]
set sinks [domain_sinks $roots]
set found [domain_arrivals $sinks]
set goals [domain_goals $found [read_schedule doc/skew_schedule.rst]]
report_domains $report "CLOCK ARRIVALS AT GLOBAL ROUTE (ss late, ns)" $found $goals
set reroute {
  legalize
  route_globally
}
set found [balance_domains $roots $sinks $goals 0.05 $reroute clock_trim 3]
report_domains $report "CLOCK ARRIVALS AFTER BALANCING (ss late, ns)" $found $goals

# TIMING REPAIR
# Hold is repaired again on routed lengths, since the clock stage's margin was spent on some short
# paths at ff once the wires were routed.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
legalize
file delete $out/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
puts $report "global route after repair: overflow [overflow_left]"
report_slack "SLACK AFTER BALANCING AND REPAIR (global-route parasitics)"

write_db $out/${design_name}_repaired.odb

# ANTENNAS
# The diodes' load on the nets that they guard is repaired in the ECO stage on the routed layout: a
# repair_design right after a stopped antenna repair failed with EST-0104 (run r4).
# The SRAM copy of the LEF gives each input pin an antenna gate area, so nets into the macros are
# repaired too. One diode a pin was not enough there, hence the margin and the iterations.
# The repair's own incremental global route stops on the congestion that is left (GRT-0232) after
# its diodes are placed, so the whole design is then routed globally again for fresh guides.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]} {
  puts $report "antenna repair at global route stopped: $message"
}
global_connect
check_placement
route_globally
write_db $out/$design_name.odb
close $report
