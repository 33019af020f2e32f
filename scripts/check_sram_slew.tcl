source flow/config.tcl

# LIMIT
# The SRAM's Liberty ends at 0.04 ns on its address and mask pins, which no driver meets at ss, and
# sign-off holds them to the SDC's design limit, since set_max_transition takes no pin. This check
# holds them to 0.10 ns, the flow's limit for them. SRAM_SLEW_NS may tighten it.
set limit 0.10
if {[info exists env(SRAM_SLEW_NS)]} {
  if {$env(SRAM_SLEW_NS) > $limit} { error "SRAM_SLEW_NS $env(SRAM_SLEW_NS) is looser than $limit" }
  set limit $env(SRAM_SLEW_NS)
}

# DESIGN AND CORNER
# SRAM_SLEW_DB picks the database and SRAM_SLEW_SPEF sign-off's extraction of it at ss. Without a
# SPEF a routed database is extracted with the platform's rules and a placed one estimated.
set database [expr {[info exists env(SRAM_SLEW_DB)] ? $env(SRAM_SLEW_DB) : "$build_dir/final/$design_name.odb"}]
read_db $database
read_liberty [dict get $corner_libs ss]
read_liberty $sram_lib
set routed [grt::have_detailed_route [ord::get_db_block]]
set ::clock_tree_built [expr {[info exists env(SRAM_SLEW_SPEF)] || $routed}]
read_sdc constraints/func.sdc
set_layer_parasitics
if {[info exists env(SRAM_SLEW_SPEF)]} {
  read_spef $env(SRAM_SLEW_SPEF)
  set parasitics "SPEF $env(SRAM_SLEW_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $database]_sram_slew.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# PINS
# 22 a macro: addr0 and addr1 (9 bits each) and wmask0 (4)
set macros [get_cells -filter "ref_name == $sram_master" *]
set pins {}
foreach pattern $sram_driven_pins {
  foreach pin [get_pins -of_objects $macros -filter "name =~ $pattern"] { lappend pins $pin }
}
if {[llength $macros] != 8 || [llength $pins] != 176} {
  puts "check-sram-slew: FAIL, found [llength $macros] macros and [llength $pins] address and mask pins, expected 8 and 176"
  exit 1
}

set rows {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "check-sram-slew: FAIL, no slew at [get_full_name $pin]"
    exit 1
  }
  lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]

# REPORT
set over 0
foreach row $rows { if {[lindex $row 0] > $limit} { incr over } }
puts "SRAM address and mask pins at ss ($parasitics, $database)"
foreach row [lrange $rows 0 4] { puts [format "  %-45s %.3f ns" [lindex $row 1] [lindex $row 0]] }
puts [format "check-sram-slew: %s, %d pins, worst %.3f ns, %d over %.3f ns" \
  [expr {$over == 0 ? "PASS" : "FAIL"}] [llength $rows] [lindex $rows 0 0] $over $limit]
exit [expr {$over == 0 ? 0 : 1}]
