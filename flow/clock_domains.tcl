# CLOCK DOMAINS
# The clock, routing and ECO stages all balance the core clock's domains. A domain is everything
# below one root: a leaf tap of the trunk (clock_tap_N_BAND), a clock gate's own root (clock_gate_*) or a
# scheduled group's root (clock_ram_clock_*, clock_acc_loop, clock_peak_loop). Latency is added by
# delay cells right ahead of a root.

proc read_schedule {file} {
  set targets {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    # Only the first table names the targets; later tables of measured arrivals start their rows alike.
    if {[regexp {^\s*(\w+)\s+([-+]?\d+\.\d+)\s} $line -> group offset] && [dict exists $::skew_groups $group]
        && ![dict exists $targets $group]} {
      dict set targets $group $offset
    }
  }
  close $handle
  foreach group [dict keys $::skew_groups] {
    if {![dict exists $targets $group]} { error "$file gives no target for $group" }
  }
  return $targets
}

proc group_of {name} {
  dict for {group patterns} $::skew_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Roots by name, found in the database
proc domain_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(tap_\d+_\w+|gate_.*|ram_clock_.*|acc_loop|peak_loop)$} $name] && ![string match *_pin $name]} {
      dict set roots $name $inst
    }
  }
  return $roots
}

proc root_group {name} {
  if {[regexp {^clock_(ram_clock|acc_loop|peak_loop)} $name -> group]} { return $group }
  return ""
}

# Register and macro clock pins of each domain, found by walking up the tree to the first root
proc domain_sinks {roots} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 40} {incr step} {
      if {$net eq "NULL" || [$net getBTerms] ne ""} break
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} break
      if {[dict exists $roots [$driver getName]]} {
        dict lappend sinks [$driver getName] $pin
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $sinks
}

# Late rising-edge arrival of every sink, by domain
proc domain_arrivals {sinks} {
  set found {}
  dict for {domain pins} $sinks {
    dict set found $domain [lmap pin $pins { get_property $pin arrival_max_rise }]
  }
  return $found
}

# Target of every domain: the latest leaf tap's mean, plus the group's offset
proc domain_goals {found targets} {
  set base 0.0
  dict for {domain values} $found {
    if {[string match clock_tap_* $domain]} { set base [expr {max($base, [mean $values])}] }
  }
  set goals {}
  dict for {domain values} $found {
    set group [root_group $domain]
    dict set goals $domain [expr {$base + ($group eq "" ? 0.0 : [dict get $targets $group])}]
  }
  return $goals
}

proc report_domains {channel title found goals} {
  puts $channel "\n$title"
  puts $channel [format "%-40s %6s %8s %8s %8s %8s" domain sinks min mean max target]
  foreach domain [lsort [dict keys $found]] {
    set values [dict get $found $domain]
    puts $channel [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f" $domain [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [dict get $goals $domain]]
  }
  flush $channel
}

# BALANCING
# Each domain short of its goal gets the longest delay cell that does not carry it past the goal,
# then the parasitics are refreshed by the caller's script and the domains measured again. The table
# starts from the slow corner's delay into a buffer input and keeps, for each cell and kind of root,
# the longest that the cell has given, because its delay grows with the root's input and the slew
# that it is fed: a clkbuf_1 ahead of a clkinv_8 root on a slow end line gave 0.6 ns against 0.13 in
# the table, and domains came out up to 0.35 ns past their goal (runs c27 and c29). What a cell gave
# in one domain is kept for that domain as well and comes first there.
# A scheduled group takes the cell nearest to its need where that brings it closer, since a group
# left short by more than the tolerance fails its target (c39: two ring ports 0.19 ns short, where
# the shortest cell had given 0.24 ns). An unscheduled domain takes no cell that puts its latest
# sink past the ceiling, the latest flop before latency, since in c39 a clkbuf_1 that gave 0.24 ns
# against its 0.13 made tap 6 south the latest sink at 3.507 ns.
# The shortest cell is a clkbuf_2. A clkbuf_1 into a clkbuf_16 root gains about 0.17 ns at ss for
# 40 um of wire between them, twice a clkbuf_2's, and the legalization after the first balancing
# moved the clkbuf_1 of gate_5_8 and took the domain from 3.443 to 3.599 ns (c46).
set delay_cells {
  sky130_fd_sc_hd__clkbuf_2        0.21
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.31
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.45
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
}
set delay_given {}
set domain_given {}
set cell_given {}

proc cell_delay {cell root_master {domain ""}} {
  if {[dict exists $::domain_given [list $cell $domain]]} { return [dict get $::domain_given [list $cell $domain]] }
  if {[dict exists $::delay_given [list $cell $root_master]]} { return [dict get $::delay_given [list $cell $root_master]] }
  return [dict get $::delay_cells $cell]
}

# Cells shorter than cell by the nominal table, since the learned delays are no longer in order
proc shorter_cells {cell} {
  set own [dict get $::delay_cells $cell]
  return [lmap {other delay} $::delay_cells { expr {$delay < $own ? $other : [continue]} }]
}

# Delay cell right ahead of a root, the last one put in, or empty
proc delay_cell_of {root} {
  set inst [[[$root findITerm A] getNet] getFirstDriverInst]
  if {$inst eq "NULL" || ![dict exists $::delay_cells [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# Mean of a domain without its last cell: its present mean less the larger of what the cell gave
# when it went in and its delay between the two pins (both edges averaged). Both figures are rough,
# since the other cells of the same round move the whole line and the cell sharpens its root's input
# edge, so a cell is taken out only where the larger one still shows a gain.
proc mean_without {inst root now} {
  set input [get_pins [$inst getName]/A]
  set output [get_pins [$root getName]/A]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {$delay + ([get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge]) / 2}]
  }
  if {[dict exists $::cell_given [$inst getName]]} { set delay [expr {max($delay, [dict get $::cell_given [$inst getName]])}] }
  return [expr {$now - $delay}]
}

# Groups are aimed from the mean of the unscheduled sinks, which is where the schedule check measures
# them from, and not from the latest tap that the other domains are raised to. The two were 0.068 ns
# apart after the clock stage of c44. The goals given are the unscheduled base plus each offset.
proc aligned_goals {goals found} {
  set arrivals {}
  set base ""
  dict for {domain values} $found {
    if {[root_group $domain] ne ""} continue
    lappend arrivals {*}$values
    set base [dict get $goals $domain]
  }
  if {$base eq ""} { return $goals }
  set shift [expr {[mean $arrivals] - $base}]
  dict for {domain goal} $goals {
    if {[root_group $domain] ne ""} { dict set goals $domain [expr {$goal + $shift}] }
  }
  return $goals
}

# DELAY CELLS
# Cells are added and taken out by the resizer only. A swap of master, by odb or by replace_cell, or an
# odb removal on global-route parasitics left the estimator inconsistent, and the next insert_buffer
# stopped with EST-0104 (run r6). A shorter cell is therefore a removal and a new insertion.
proc add_delay {root cell name} {
  set location [lmap value [$root getLocation] { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }]
  insert_buffer -buffer_cell $cell -net [[[$root findITerm A] getNet] getName] -load_pins [list [$root getName]/A] \
    -location $location -buffer_name $name -net_name ${name}_net
}

proc take_out {inst} {
  set name [$inst getName]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "take_out: no instance $name" }
  remove_buffers [list $name]
}

# Every domain past its goal, or with a sink past the ceiling, that has a delay cell ahead of its root
# has that cell swapped for the shorter one, or none, that brings it nearest its goal. All domains are
# checked and not only the ones just given a cell, since a legalization or a later round can carry a
# domain past its goal: in c46 gate_5_8 ended 0.19 ns past its goal and over the ceiling, and on
# c46's global route gate_6_5 0.14 ns past it.
proc trim_domains {roots found goals tolerance prefix ceiling} {
  set trimmed {}
  dict for {domain values} $found {
    set root [dict get $roots $domain]
    set inst [delay_cell_of $root]
    if {$inst eq ""} continue
    set now [mean $values]
    set goal [dict get $goals $domain]
    set late [expr {[tcl::mathfunc::max {*}$values] - $now}]
    set limited [expr {$ceiling ne "" && [root_group $domain] eq ""}]
    set over [expr {$limited && $now + $late > $ceiling}]
    if {$now <= $goal + $tolerance && !$over} continue
    set cell [[$inst getMaster] getName]
    set root_master [[$root getMaster] getName]
    set without [mean_without $inst $root $now]
    if {$now - $without > 0.05} { dict set ::domain_given [list $cell $domain] [expr {$now - $without}] }
    set choice ""
    set miss [expr {abs($goal - $without)}]
    foreach other [shorter_cells $cell] {
      set ends [expr {$without + [cell_delay $other $root_master $domain]}]
      if {$limited && $ends + $late > $ceiling} continue
      if {abs($goal - $ends) < $miss} {
        set choice $other
        set miss [expr {abs($goal - $ends)}]
      }
    }
    if {!$over && $miss >= $now - $goal} continue
    take_out $inst
    if {$choice ne ""} { add_delay $root $choice ${prefix}_trim }
    puts $::report [format "trim %-40s %6.3f ns against %6.3f: %s out, %s in" $domain $now $goal \
      [string range $cell 16 end] [expr {$choice eq "" ? "none" : [string range $choice 16 end]}]]
    dict set trimmed $domain [list $cell $now $choice $without]
  }
  return $trimmed
}

proc balance_domains {roots sinks goals tolerance refresh prefix {rounds 12} {ceiling ""}} {
  set found [domain_arrivals $sinks]
  set inserted 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set aimed [aligned_goals $goals $found]
    set trimmed [trim_domains $roots $found $aimed $tolerance $prefix $ceiling]
    set changed [dict size $trimmed]
    # What a trim took out is measured and kept for the domain, so that the same cell does not go
    # back in on an older figure.
    if {$changed} {
      uplevel #0 $refresh
      set found [domain_arrivals $sinks]
      set aimed [aligned_goals $goals $found]
      dict for {domain entry} $trimmed {
        lassign $entry cell old choice without
        set now [mean [dict get $found $domain]]
        if {$choice eq ""} {
          if {$old - $now > 0.05} { dict set ::domain_given [list $cell $domain] [expr {$old - $now}] }
        } elseif {$now - $without > 0.05} {
          dict set ::cell_given [[delay_cell_of [dict get $roots $domain]] getName] [expr {$now - $without}]
        }
      }
    }
    if {$round == $rounds} break
    set before {}
    dict for {domain values} $found {
      set need [expr {[dict get $aimed $domain] - [mean $values]}]
      set root [dict get $roots $domain]
      if {$need < $tolerance} continue
      set root_master [[$root getMaster] getName]
      set scheduled [expr {[root_group $domain] ne ""}]
      set room [expr {$scheduled || $ceiling eq "" ? 1e9 : $ceiling - [tcl::mathfunc::max {*}$values]}]
      set choice ""
      foreach cell [dict keys $::delay_cells] {
        set delay [cell_delay $cell $root_master $domain]
        if {$delay > $room} continue
        if {$scheduled} {
          set miss [expr {abs($need - $delay)}]
          if {$miss < $need && ($choice eq "" || $miss < abs($need - [cell_delay $choice $root_master $domain]))} { set choice $cell }
        } elseif {$delay <= $need + $tolerance / 2 && ($choice eq "" || $delay > [cell_delay $choice $root_master $domain])} {
          set choice $cell
        }
      }
      if {$choice eq ""} continue
      add_delay $root $choice ${prefix}_$inserted
      dict set before $domain [list $choice [mean $values] $root_master [[delay_cell_of $root] getName]]
      incr inserted
    }
    puts $::report [format "%s round %d: %d cells trimmed, %d put in" $prefix $round $changed [dict size $before]]
    if {![dict size $before] && !$changed} break
    if {![dict size $before]} continue
    uplevel #0 $refresh
    set found [domain_arrivals $sinks]
    dict for {domain entry} $before {
      lassign $entry cell old root_master inst
      set given [expr {[mean [dict get $found $domain]] - $old}]
      if {$given > 0.05} {
        dict set ::delay_given [list $cell $root_master] [expr {max([cell_delay $cell $root_master], $given)}]
        dict set ::domain_given [list $cell $domain] $given
        dict set ::cell_given $inst $given
      }
    }
  }
  return $found
}

# Delay cells ahead of a root take over its trunk net's double width, and the global router then
# spends its congestion rounds dropping those rules a net at a time. Only the trunk keeps its rule.
proc trunk_rules_only {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [regexp {^clock_(root|trunk_\d+_\d+)_net$} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  return $cleared
}

