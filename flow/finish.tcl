source flow/config.tcl
set out [stage_dir final]

read_db $build_dir/gatediodes/$design_name.odb
read_timing_libraries
set ::clock_tree_built 1
read_flow_constraints
set_layer_parasitics

# READ-DATA LOADS FIXED
# Every load of an SRAM read-data net stays where it is from here on. The capture registers are FIRM
# from the floorplan; the ECO's antenna round placed two diodes on u_ring.bank0's dout0 nets, 19.0 and
# 10.6 um from their pins, PLACED (run c56), and the floorplan check wants every such load fixed.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set read 0
    foreach pattern $sram_read_pins { if {[string match $pattern [[$iterm getMTerm] getName]]} { set read 1 } }
    if {!$read || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set load [$other getInst]
      if {[$other isInputSignal] && [$load getPlacementStatus] eq "PLACED"} {
        $load setPlacementStatus FIRM
        incr firm
      }
    }
  }
}
puts "read-data loads set FIRM: $firm"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
write_db $out/$design_name.odb
write_def $out/$design_name.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design_name}_power.v

# GDS
# The .lyt's LEF paths would count from the DEF's folder, and a GDS streamed without them loses its
# vias with only a warning, so a run-time copy names every LEF by its full path. The kit's map puts
# each pin on its layer's drawing and pin purposes with its label.
set handle [open $platform_dir/sky130hd.lyt]
set technology [read $handle]
close $handle
set lefs ""
foreach lef [list $tech_lef $cell_lef $sram_lef] { append lefs "<lef-files>[file normalize $lef]</lef-files>" }
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology]} { error "no LEF entry in sky130hd.lyt" }
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle
set streams [list $platform_dir/gds/sky130_fd_sc_hd.gds $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds]
exec klayout -zz \
  -rd design_name=$design_name \
  -rd in_def=[file normalize $out/$design_name.def] \
  -rd in_files=[join $streams " "] \
  -rd seal_file= \
  -rd layer_map=$env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
  -rd tech_file=[file normalize $out/klayout.lyt] \
  -rd out_file=[file normalize $out/$design_name.gds] \
  -rm $env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design_name.spef

puts "final: [llength [[ord::get_db_block] getInsts]] instances"
