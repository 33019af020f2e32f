source flow/config.tcl

# LIMITS
# INSERTION_NS, SKEW_NS and GROUP_NS in the environment may tighten the specification's limits, never
# loosen them.
proc setting {name default} {
  if {![info exists ::env($name)]} { return $default }
  if {$::env($name) > $default} { error "$name $::env($name) is looser than $default" }
  return $::env($name)
}
set insertion_limit [setting INSERTION_NS 3.5]
set skew_limit [setting SKEW_NS 0.6]
set group_limit [setting GROUP_NS 0.15]

# DESIGN AND CORNER
# SCHEDULE_DB picks the database and SCHEDULE_SPEF its parasitics. Without a SPEF a routed database is
# extracted and a placed one estimated.
set database [expr {[info exists env(SCHEDULE_DB)] ? $env(SCHEDULE_DB) : "$build_dir/route/$design_name.odb"}]
read_db $database
read_liberty [dict get $corner_libs ss]
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_parasitics
if {[info exists env(SCHEDULE_SPEF)]} {
  read_spef $env(SCHEDULE_SPEF)
  set parasitics "SPEF $env(SCHEDULE_SPEF)"
} elseif {[grt::have_detailed_route [ord::get_db_block]]} {
  # Extraction reaches the timer only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $database]_schedule.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# TARGETS
set targets {}
set handle [open doc/skew_schedule.rst]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\w+)\s+([-+]?\d+\.\d+)\s} $line -> group offset] && [dict exists $skew_groups $group]
      && ![dict exists $targets $group]} {
    dict set targets $group $offset
  }
}
close $handle
foreach group [dict keys $skew_groups] {
  if {![dict exists $targets $group]} { error "doc/skew_schedule.rst gives no target for $group" }
}

proc group_of {name} {
  dict for {group patterns} $::skew_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

# ARRIVALS
# Late arrival of the rising edge at every register and macro clock pin, by clock and group. Clock
# gates are part of the tree, not its sinks.
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} continue
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
  if {[llength $clocks] != 1} { error "[get_full_name $pin] is reached by [llength $clocks] clocks" }
  set arrival [get_property $pin arrival_max_rise]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group ram_clock
    dict set macro_pins $name/[[$iterm getMTerm] getName] $arrival
  } else {
    set group [group_of $name]
  }
  lappend sinks [list $clocks $group $name $arrival]
}
if {![llength $sinks]} { error "no clock sinks found" }

set failures {}
proc fail {message} { lappend ::failures $message }

# Insertion delay
foreach sink $sinks {
  lassign $sink clock group name arrival
  if {$arrival > $insertion_limit} { fail [format "%s insertion %.3f ns over %.2f" $name $arrival $insertion_limit] }
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high]
}

puts [format "\nclock arrivals at ss, 5%% OCV, late rising edge (%s, %s)" $database $parasitics]
puts [format "%-10s %-10s %6s %7s %7s %7s %7s %7s  %s" clock group sinks min mean max target spread result]

# Unscheduled flops, one clock at a time
set flop_mean {}
set table_rows {}
foreach clock [lsort -unique [lmap sink $sinks { lindex $sink 0 }]] {
  set values {}
  foreach sink $sinks {
    lassign $sink sink_clock group name arrival
    if {$sink_clock eq $clock && $group eq ""} { lappend values $arrival }
  }
  if {![llength $values]} continue
  lassign [stats $values] count low mean high
  dict set flop_mean $clock $mean
  set spread [expr {$high - $low}]
  set result [expr {$spread <= $skew_limit && $high <= $insertion_limit ? "pass" : "FAIL"}]
  if {$spread > $skew_limit} { fail [format "%s flops spread %.3f ns over %.2f" $clock $spread $skew_limit] }
  puts [format "%-10s %-10s %6d %7.3f %7.3f %7.3f %7s %7.3f  %s" $clock - $count $low $mean $high - $spread $result]
  set notes {}
  if {$high > $insertion_limit} { lappend notes "insertion over" }
  if {$spread > $skew_limit} { lappend notes "skew over" }
  lappend table_rows [list $clock unscheduled $count $low $mean $high $spread "" "" $notes]
}

# Groups against their targets
dict for {group offset} $targets {
  set values {}
  foreach sink $sinks {
    lassign $sink clock sink_group name arrival
    if {$sink_group eq $group} {
      if {$clock ne "clk_core"} { error "$name of $group is on $clock" }
      lappend values [list $name $arrival]
    }
  }
  if {![llength $values]} {
    fail "$group matches no sink"
    puts [format "%-10s %-10s %6d %52s" clk_core $group 0 FAIL]
    lappend table_rows [list clk_core $group 0 "" "" "" "" "" "" {"no sinks"}]
    continue
  }
  set target [expr {[dict get $flop_mean clk_core] + $offset}]
  set worst 0.0
  set offset_worst 0.0
  foreach entry $values {
    lassign $entry name arrival
    set error [expr {abs($arrival - $target)}]
    if {$error > $group_limit} { fail [format "%s of %s at %.3f ns, %.3f from its target %.3f" $name $group $arrival $error $target] }
    if {$error > $worst} { set offset_worst [expr {$arrival - $target}] }
    set worst [expr {max($worst, $error)}]
  }
  lassign [stats [lmap entry $values { lindex $entry 1 }]] count low mean high
  puts [format "%-10s %-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" clk_core $group $count $low $mean $high $target $worst \
    [expr {$worst <= $group_limit && $high <= $insertion_limit ? "pass" : "FAIL"}]]
  set notes {}
  if {$high > $insertion_limit} { lappend notes "insertion over" }
  if {$worst > $group_limit} { lappend notes "off target" }
  lappend table_rows [list clk_core $group $count $low $mean $high [expr {$high - $low}] $target $offset_worst $notes]
}

# Capture registers against their macro's clock pin: port 0's against clk0, port 1's against clk1.
set captured {}
foreach sink $sinks {
  lassign $sink clock group name arrival
  if {$group ne "ram_clock" || ![regexp {^(.*)\.port([01])_read_data} $name -> bank port]} continue
  dict lappend captured $bank.macro $port $arrival
}
if {![dict size $captured]} { fail "no capture register found beside a macro" }
set capture_worst 0.0
puts [format "\n%-26s %7s %15s %7s %15s %7s  %s" macro clk0 "port 0 regs" clk1 "port 1 regs" worst result]
dict for {macro entries} $captured {
  set worst 0.0
  set columns {}
  foreach port {0 1} {
    set key $macro/clk$port
    set values {}
    foreach {sink_port arrival} $entries {
      if {$sink_port == $port} { lappend values $arrival }
    }
    if {![llength $values]} {
      lappend columns - -
      continue
    }
    if {![dict exists $macro_pins $key]} {
      fail "$macro has capture registers on port $port but no pin $key"
      lappend columns - -
      continue
    }
    set pin [dict get $macro_pins $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set error [expr {max(abs($low - $pin), abs($high - $pin))}]
    if {$error > $group_limit} { fail [format "%s port %d capture registers up to %.3f ns from %s" $macro $port $error $key] }
    set worst [expr {max($worst, $error)}]
    lappend columns [format %.3f $pin] [format "%.3f-%.3f" $low $high]
  }
  puts [format "%-26s %7s %15s %7s %15s %7.3f  %s" $macro {*}$columns $worst [expr {$worst <= $group_limit ? "pass" : "FAIL"}]]
  set capture_worst [expr {max($capture_worst, $worst)}]
}

# TABLE FOR THE SCHEDULE
# SCHEDULE_TABLE names a reStructuredText file for doc/skew_schedule.rst and SCHEDULE_RUN the run it
# comes from. The file is written under a temporary name and renamed last, so a stopped check leaves
# no table behind to be spliced.
if {[info exists env(SCHEDULE_TABLE)]} {
  set origin [expr {[info exists env(SCHEDULE_RUN)] ? "run $env(SCHEDULE_RUN)" : $database}]
  set handle [open $env(SCHEDULE_TABLE).part w]
  puts $handle ".. generated by make schedule-table (scripts/check_schedule.tcl) from $origin\n"
  puts $handle ".. list-table:: Routed clock arrivals, $origin"
  puts $handle "   :header-rows: 1\n"
  set header {Clock Group Sinks "Min (ns)" "Mean (ns)" "Max (ns)" "Spread (ns)" "Target (ns)" "Off target (ns)" Result}
  set rows [list $header]
  foreach row $table_rows {
    lassign $row clock group count low mean high spread target offset notes
    set cells [list $clock $group [regsub -all {(\d)(?=(\d{3})+$)} $count {\1,}]]
    # Formatted in if, not expr, which would turn 3.570 back into 3.57.
    foreach value [list $low $mean $high $spread $target] {
      if {$value eq ""} { lappend cells "\\-" } else { lappend cells [format %.3f $value] }
    }
    if {$offset eq ""} { lappend cells "\\-" } else { lappend cells [format %+.3f $offset] }
    lappend cells [expr {[llength $notes] ? [join $notes ", "] : "pass"}]
    lappend rows $cells
  }
  foreach cells $rows {
    puts $handle "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] { puts $handle "     - $cell" }
  }
  puts $handle [format "\nCapture registers lie up to %.3f ns from their macro's clock pin, against a limit of %.2f ns." \
    $capture_worst $group_limit]
  close $handle
  file rename -force $env(SCHEDULE_TABLE).part $env(SCHEDULE_TABLE)
}

puts [format "\nlimits: insertion %.2f ns, skew %.2f ns, group and capture %.2f ns" $insertion_limit $skew_limit $group_limit]
if {[llength $failures]} {
  foreach message [lrange $failures 0 19] { puts "  $message" }
  if {[llength $failures] > 20} { puts "  ... [expr {[llength $failures] - 20}] more" }
  puts "schedule: FAIL ([llength $failures])"
  exit 1
}
puts "schedule: pass"
