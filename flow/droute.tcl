source flow/config.tcl
read_db $build_dir/antenna/$design_name.odb
set_thread_count $threads
set out [stage_dir droute]
set report [open $out/droute.rpt w]

# DETAILED ROUTE
# The router runs until it converges. Its database is a stage of its own, since the antenna rounds
# that follow change far more often than the two hours of the route itself.
detailed_route \
  -output_drc $out/drc.rpt \
  -save_guide_updates \
  -verbose 1
puts $report "detailed route: [drt::detailed_route_num_drvs] violations"
write_db $out/$design_name.odb
close $report
