[tasks]
configuration_window_rated configuration window rated prove
configuration_whole_rated configuration whole rated prove
configuration_reach_rated configuration window rated reach
status_window_rated status window rated prove
status_whole_rated status whole rated prove
status_reach_rated status window rated reach
configuration_window_any configuration window any prove
configuration_whole_any configuration whole any prove
configuration_reach_any configuration window any reach
status_window_any status window any prove
status_whole_any status whole any prove
status_reach_any status window any reach

[options]
prove: mode prove
reach: mode cover
reach: depth 80
multiclock on
timeout 1800

[engines]
prove: abc pdr
reach: smtbmc yices

[script]
read_slang --top crossings -f parameters.f sync_cell.sv reset_sync.sv detect_control.sv ring_slice.sv crossing_monitor.sv crossings.sv
hierarchy -top crossings
proc
flatten
opt_clean
# Detection control's state and record counts become free values, which covers whatever the unit does with them.
cutpoint w:u_detect.state w:u_detect.records_made w:u_detect.records_dropped w:u_detect.last_timing w:u_detect.last_cycles
opt_clean
# The monitors' flops take every solver step.
formalff -clk2ff w:step %co1:+[CLK] t:* %i

[file parameters.f]
configuration: -G CROSSING=\"configuration\"
status: -G CROSSING=\"status\"
window: -G PROPERTY=\"window\"
whole: -G PROPERTY=\"whole\"
rated: -G CLOCKS=\"rated\"
any: -G CLOCKS=\"any\"

[files]
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/detect_control.sv
rtl/ring_slice.sv
crossing_monitor.sv
crossings.sv
