source flow/config.tcl

# FILES
# VIEWS_DIR holds the abstract and the Liberty views under test. The block's own timing is read from
# the final database with the hand-off SPEF of each corner.
set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "$build_dir/handoff"}]
set check_dir [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "$build_dir/check_views"}]
set handoff_dir $build_dir/handoff
set part [expr {[info exists env(CHECK_PART)] ? $env(CHECK_PART) : "compare"}]
set corners {ss ff}

# TOLERANCE
# A figure of the view may differ from the block's by this much (ns). The output tables are
# interpolated at the load the block saw, and the figures are printed to five digits.
set tolerance 0.005

# TIMING FIGURES
# Both sessions take the functional constraints as write_timing_model does: no port delays, loads,
# driving cells or derates. Each figure is the one the view stores. For an input and a capturing
# clock, the setup figure is the worst of arrival minus capture latency plus the setup time, and the
# hold figure the worst of capture latency minus arrival plus the hold time, over the registers that
# the input reaches. For an output it is the latest and the earliest arrival after each clock's edge.
# The insertion delay is the timer's own latency report, with the options given.
proc figures {file args} {
  set out [open $file w]
  set clock_ports {}
  foreach clock [all_clocks] { lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }] }
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} { lappend inputs $port }
  }
  foreach port [all_outputs] {
    if {[get_property $port direction] eq "output"} { lappend outputs $port }
  }

  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    unset_input_delay $inputs
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach side {max min} {
          set worst ""
          foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            set figure [expr {1e9 * ($side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin)}]
            if {$worst eq "" || $figure > $worst} { set worst $figure }
          }
          if {$worst ne ""} {
            puts $out [format "%s\t%s\t%s\t%s\t%.5f" [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $port] $clock $edge $worst]
          }
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -unconstrained -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          if {![llength $ends]} continue
          puts $out [format "%s\t%s\t%s\t%s\t%.5f" [expr {$side eq "max" ? "output_late" : "output_early"}] \
            [get_full_name $port] $clock $edge [expr {1e9 * [[lindex $ends 0] data_arrival_time]}]]
        }
      }
    }
  }
  unset_input_delay $inputs

  # Any line of the latency report that is not one of these is an error.
  set known {
    {^$} {^Clock \S+$} {^min\s+max$} {^-+$} {^[-\d.]+\s+skew$} {^[-\d.]+\s+network latency \S+$}
    {^[-\d.]+\s+[-\d.]+\s+(source|internal clock) latency$}
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5 {*}$args
    set report [sta::redirect_string_end]
    set edge ""
    set found 0
    foreach line [split $report \n] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge to]} continue
      if {[regexp {^([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
        puts $out [format "insertion_early\t%s\t%s\t%s\t%.5f" $clock $clock $edge $early]
        puts $out [format "insertion_late\t%s\t%s\t%s\t%.5f" $clock $clock $edge $late]
        incr found
        continue
      }
      set read 0
      foreach pattern $known { if {[regexp $pattern $line]} { set read 1 } }
      if {!$read} { puts $out "error\tunread line of the latency report of $clock: $line" }
    }
    if {$found != 2} { puts $out "error\tthe latency report of $clock gives $found edges, not 2" }
  }
  close $out
}

# Clocks, modes and exceptions of the functional constraints, as write_timing_model keeps them.
proc constrain {} {
  set ::clock_tree_built 1
  read_sdc $::check_dir/constraints.sdc
}

# BLOCK SESSION
if {$part eq "block"} {
  set corner $env(CHECK_CORNER)
  read_db $build_dir/final/$design_name.odb
  read_liberty [dict get $corner_libs $corner]
  read_liberty $sram_lib
  read_spef $handoff_dir/${design_name}_$corner.spef
  constrain
  figures $check_dir/block_$corner.tsv
  set handle [open $check_dir/block_$corner.tsv a]
  puts $handle end
  close $handle
  exit
}

# MODEL SESSION
# The abstract and the Liberty view, with the block as the only cell of a wrapper that passes every
# port through.
if {$part eq "model"} {
  set corner $env(CHECK_CORNER)
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $views_dir/$design_name.lef
  read_liberty [dict get $corner_libs $corner]
  read_liberty $views_dir/${design_name}_$corner.lib
  read_verilog $check_dir/wrapper_$corner.v
  link_design ${design_name}_wrapper
  constrain
  figures $check_dir/model_$corner.tsv -include_internal_latency

  # Abstract against the view's ports: each signal pin once with a shape, supplies on met5, obstructions.
  set handle [open $check_dir/model_$corner.tsv a]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    puts $handle "error\t$views_dir/$design_name.lef has no macro $design_name"
  } else {
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
      set layers [lsort -unique $layers]
      if {![llength $layers]} { puts $handle "error\tabstract pin $name has no shape" }
      if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "met5"} { puts $handle "error\tabstract supply pin $name is on $layers, not met5" }
        continue
      }
      lappend lef_pins $name
    }
    set lib_pins [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
    foreach name [lsort $lef_pins] { if {$name ni $lib_pins} { puts $handle "error\tabstract pin $name is no port of the Liberty view" } }
    foreach name $lib_pins { if {$name ni $lef_pins} { puts $handle "error\tport $name has no pin in the abstract" } }
    if {![llength [$master getObstructions]]} { puts $handle "error\tthe abstract has no obstructions" }
  }
  puts $handle end
  close $handle
  exit
}

# COMPARISON
set failures {}
proc fail {message} { lappend ::failures $message }
file mkdir $check_dir

foreach file [concat [list $build_dir/final/$design_name.odb $views_dir/$design_name.lef] \
                [lmap corner $corners { file join $views_dir ${design_name}_$corner.lib }] \
                [lmap corner $corners { file join $handoff_dir ${design_name}_$corner.spef }]] {
  if {![file exists $file]} { fail "missing $file" }
}
if {[llength $failures]} {
  foreach message $failures { puts "  $message" }
  puts "views: FAIL ([llength $failures])"
  exit 1
}

# Constraints for both sessions
set handle [open constraints/func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $check_dir/constraints.sdc w]
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate|set_input_delay|set_output_delay|source)\s|at_mean_arrival} $line]} continue
  puts $handle $line
}
close $handle

# LIBERTY READER
# Every line must be a comment, a group, an attribute or a closing brace. It returns the port
# directions, clock pins, supply pins and arcs of the one cell.
proc read_view {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set view [dict create library "" cell "" ports {} clocks {} supplies {} arcs {} errors {}]
  set stack {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [regexp {^/\*.*\*/$} $text]} continue
    if {$text eq "\}"} {
      if {![llength $stack]} { dict lappend view errors "$file:$number: closing brace outside any group"; continue }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[lindex $group 0] eq "timing"} {
        lassign $group kind pin related type
        if {$type eq ""} { dict lappend view errors "$file:$number: timing group of $pin without timing_type" }
        dict lappend view arcs [list $pin $related $type]
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind name]} {
      switch $kind {
        library { dict set view library $name }
        cell {
          if {[dict get $view cell] ne ""} { dict lappend view errors "$file:$number: a second cell" }
          dict set view cell $name
        }
      }
      set pin ""
      foreach group $stack { if {[lindex $group 0] in {pin pg_pin}} { set pin [lindex $group 1] } }
      if {$kind eq "timing"} {
        lappend stack [list timing $pin "" ""]
      } else {
        lappend stack [list $kind $name]
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> key value]} {
      set group [lindex $stack end]
      switch -- [lindex $group 0]/$key {
        pin/direction { dict set view ports [lindex $group 1] $value }
        pin/clock { if {$value eq "true"} { dict lappend view clocks [lindex $group 1] } }
        pg_pin/pg_type { dict set view supplies [lindex $group 1] $value }
        timing/related_pin { lset stack end 2 $value }
        timing/timing_type { lset stack end 3 $value }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} continue
    dict lappend view errors "$file:$number: unread line: $text"
  }
  if {[llength $stack]} { dict lappend view errors "$file: [llength $stack] groups left open" }
  return $view
}

# Wrapper netlist from the view's ports
proc write_wrapper {view file} {
  global design_name
  set directions {}
  set indices {}
  dict for {port direction} [dict get $view ports] {
    set base $port
    regexp {^(\w+)\[(\d+)\]$} $port -> base index
    dict set directions $base $direction
    if {$base ne $port} { dict lappend indices $base $index }
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $indices $base]} {
      set bits [dict get $indices $base]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  set handle [open $file w]
  puts $handle "module ${design_name}_wrapper([join [dict keys $directions] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design_name u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

# Figures of one session: {kind port clock edge} to ns, or nothing if the session did not finish
proc read_figures {file} {
  set figures {}
  if {![file exists $file]} { return $figures }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines end] ne "end"} {
    fail "$file ends before its last line"
    return $figures
  }
  foreach line $lines {
    set fields [split $line \t]
    switch [llength $fields] {
      1 { if {$line ne "end"} { fail "$file: unread line: $line" } }
      2 { fail "[file tail $file]: [lindex $fields 1]" }
      5 { dict set figures [lrange $fields 0 3] [lindex $fields 4] }
      default { fail "$file: unread line: $line" }
    }
  }
  return $figures
}

set kinds {setup hold output_late output_early insertion_early insertion_late}
set summary {}
set counts {}
foreach corner $corners {
  set file $views_dir/${design_name}_$corner.lib
  set view [read_view $file]
  foreach message [dict get $view errors] { fail $message }
  if {[dict get $view library] ne "${design_name}_$corner"} { fail "$file: library [dict get $view library], not ${design_name}_$corner" }
  if {[dict get $view cell] ne $design_name} { fail "$file: no cell $design_name" }
  if {[lsort -stride 2 [dict get $view supplies]] ne [lsort -stride 2 [list $power_net primary_power $ground_net primary_ground]]} {
    fail "$file: supply pins [dict get $view supplies], not $power_net and $ground_net"
  }
  foreach clock [dict get $view clocks] {
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {[lsearch -index 2 [lsearch -all -inline -index 0 [dict get $view arcs] $clock] $type] < 0} { fail "$file: $clock has no $type" }
    }
  }
  if {![llength [dict get $view clocks]]} { fail "$file: no clock pin" }
  write_wrapper $view $check_dir/wrapper_$corner.v

  # One session for the block and one for the views, each with this corner alone.
  foreach session {block model} {
    file delete $check_dir/${session}_$corner.tsv
    set start [clock seconds]
    if {[catch {exec env CHECK_PART=$session CHECK_CORNER=$corner VIEWS_DIR=$views_dir CHECK_DIR=$check_dir \
                  openroad -no_init -threads $threads -exit scripts/check_views.tcl > $check_dir/${session}_$corner.log 2>@1} message]} {
      fail "$session session at $corner failed, see $check_dir/${session}_$corner.log"
    }
    puts [format "%s session at %s: %d s" $session $corner [expr {[clock seconds] - $start}]]
  }
  set block [read_figures $check_dir/block_$corner.tsv]
  set model [read_figures $check_dir/model_$corner.tsv]
  if {![dict size $block] || ![dict size $model]} {
    fail "$corner: no figures compared"
    continue
  }

  dict for {key value} $block {
    if {![dict exists $model $key]} {
      fail "$corner: the view has no [lindex $key 0] figure of [lindex $key 1] against [lindex $key 2] ([lindex $key 3]); block [format %.3f $value] ns"
      continue
    }
    set difference [expr {[dict get $model $key] - $value}]
    set kind [lindex $key 0]
    if {![dict exists $summary $corner $kind] || abs($difference) > abs([lindex [dict get $summary $corner $kind] 1])} {
      dict set summary $corner $kind [list [lrange $key 1 3] $difference]
    }
    dict incr counts $corner,$kind
    if {abs($difference) > $tolerance} {
      fail [format "%s: %s of %s against %s (%s): view %.3f ns, block %.3f ns" $corner {*}$key [dict get $model $key] $value]
    }
  }
  dict for {key value} $model {
    if {![dict exists $block $key]} { fail "$corner: the view has a [lindex $key 0] figure of [lindex $key 1] against [lindex $key 2] ([lindex $key 3]) that the block lacks" }
  }
}

# REPORT
puts [format "\nviews in %s against the block's own timing (final database, hand-off SPEF), tolerance %.3f ns" $views_dir $tolerance]
puts [format "%-6s %-16s %7s %10s  %s" corner figure compared worst_ns where]
foreach corner $corners {
  foreach kind $kinds {
    if {![dict exists $summary $corner $kind]} {
      puts [format "%-6s %-16s %7d %10s" $corner $kind 0 -]
      continue
    }
    lassign [dict get $summary $corner $kind] where difference
    puts [format "%-6s %-16s %7d %+10.4f  %s" $corner $kind [dict get $counts $corner,$kind] $difference [join $where " "]]
  }
}
if {[llength $failures]} {
  foreach message [lrange $failures 0 29] { puts "  $message" }
  if {[llength $failures] > 30} { puts "  ... [expr {[llength $failures] - 30}] more" }
  puts "views: FAIL ([llength $failures])"
  exit 1
}
puts "views: pass"
