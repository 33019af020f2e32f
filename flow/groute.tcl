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
global_route_settings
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
set goals [aligned_goals $goals $found]
report_domains $report "CLOCK ARRIVALS AFTER BALANCING (ss late, ns)" $found $goals
write_db $out/${design_name}_balanced.odb

# TIMING REPAIR
# Hold is repaired again on routed lengths, since the clock stage's margin was spent on some short
# paths at ff once the wires were routed.
# The repair works on the global route's parasitics and the whole design is then routed again. Inside
# an incremental global route, run r5's setup repair stopped at its first move with GRT-0229 (an
# edge's usage counted as 65,535 against 2,200), which r4's netlist had not met.
# Setup is repaired with 0.1 ns of margin and slew with the margins of config.tcl, since sign-off's
# slow-corner extraction reads more RC than these estimates (run r6: -0.314 ns in the ECO's own
# extraction, -0.913 ns in sign-off's, on the same paths).
repair_design {*}$repair_margins
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
legalize
route_globally
puts $report "global route after repair: overflow [overflow_left]"
report_slack "SLACK AFTER BALANCING AND REPAIR (global-route parasitics)"

# SECOND REPAIR
# The route after the repair takes other paths than the ones that the repair read: in run r8's routed
# layout 812 of the 3,786 nets over 300 um ran more than 1.5 times their half-perimeter, round the
# crowded east channel, and sign-off found 5,103 slew misses where the repair had left none. The
# misses on the new route are counted, the same repair runs once more on it, and the design is routed
# again.
puts $report "slew misses on the route after repair: [sta::max_slew_violation_count], capacitance misses: [sta::max_capacitance_violation_count]"
repair_design {*}$repair_margins
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
legalize
route_globally
puts $report "global route after the second repair: overflow [overflow_left]"
puts $report "slew misses on the route after the second repair: [sta::max_slew_violation_count], capacitance misses: [sta::max_capacitance_violation_count]"
report_slack "SLACK AFTER THE SECOND REPAIR (global-route parasitics)"

# The antenna stage follows from this database, so that a change there does not repeat the clock
# balance and the repair.
write_db $out/$design_name.odb
close $report
