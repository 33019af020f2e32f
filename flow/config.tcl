# PATHS
set design_name bsd
set build_dir [expr {[info exists ::env(BSD_BUILD)] ? $::env(BSD_BUILD) : "build/bsd"}]
set design_json [expr {[info exists ::env(BSD_DESIGN)] ? $::env(BSD_DESIGN) : "design.json"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# CORNERS
# The SRAM has a typical view only, so both corners use it.
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set synth_lib [dict get $corner_libs ss]

# SRAM VIEWS
# Run-time copies written by scripts/sram_views.py: the LEF gains antenna gate areas and the Liberty
# holds the address and mask pins to 0.10 ns in place of the kit's 0.04 ns, which stops repair_design.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib

# CELLS
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set site unithd

# SCAN
# Each functional flop is replaced by its scan twin. Synchronizer first stages and reset synchronizers
# stay plain: a first stage must feed only its second stage, and a shifting reset synchronizer would
# reset its own domain in the middle of a shift.
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
}
set scan_exclude {*.first_stage* *.reset_out_n*}
set scan_chains {
  0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
  8 clk_dfe 9 clk_ring
}

# SKEW GROUPS
# Registers of each scheduled group share one latency and stay together on their scan chain.
set skew_groups {
  ram_clock {*.bank?.port0_read_data* *.bank?.port1_read_data*}
  acc_loop  {u_corr.sum_*}
  peak_loop {u_peak.best_first* u_peak.best_second* u_peak.magnitude_sum*}
}

# FLOORPLAN
set utilization 0.45
set aspect_ratio 3.5
set core_margin 10.0
set strip_height 90.0
# The working banks' gap is wider, since both ports of all four banks are busy in every transform
# cycle and their write data reach the outer strips through it. With 60 um the global router left
# 2,200 overflows over those macros.
set macro_gaps {ring 100.0 fft 200.0}
set cluster_gap 400.0
set macro_halo 5.0
set macro_grid 6.9
set macro_top_offset 0.2

# Each macro row turns its busiest edge to the centre channel. A ring bank carries 72 nets on port 0's
# edge (write data, mask and the correlator's read data) and 27 on port 1's (the window copy's read
# data), so port 0 faces the channel. A working bank carries 40 on port 0's edge (write data) and 35 on port 1's (read data), and
# port 1 faces the channel, since its read data leaves after the falling edge. Port 1's address edge
# (right edge unrotated) faces the gap inside each row.
set macros {
  u_ring.bank0.macro       ring south west MX
  u_ring.bank1.macro       ring south east R180
  u_ring.bank2.macro       ring north west R0
  u_ring.bank3.macro       ring north east MY
  u_fft_memory.bank0.macro fft  south west R0
  u_fft_memory.bank1.macro fft  south east MY
  u_fft_memory.bank2.macro fft  north west MX
  u_fft_memory.bank3.macro fft  north east R180
}
set cluster_order {ring fft}
set channel_pins {ring din0* fft dout1*}

# SRAM pin drivers: each address and mask pin is driven by a strong inverter next to it, fed from the
# inverted output of its register, because the pin allows only 40 ps of slew.
set sram_driven_pins {addr0* addr1* wmask0*}
set sram_read_pins {dout0* dout1*}
set capture_reach 30.0
set sram_driver sky130_fd_sc_hd__clkinv_8
set sram_driver_reach 20.0

# PINS
# Edge and span of each interface; spans name a stretch of the edge that floorplan.tcl derives.
set pin_groups {
  sample  top    ring_cluster {dfe_i* dfe_q* dfe_valid clk_dfe rst_dfe_n}
  result  bottom east_end     {res_data* res_valid res_last res_ready}
  ring_in left   whole        {ring_in_*}
  control left   whole        {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in* scan_out*}
  ring_out right whole        {ring_out_*}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# ROUTING
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set top_signal_layer met4

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met5_strap_width 3.0
set met5_straps_per_net 10
set supply_pin_length 10.0

# PLACEMENT
# Global placement pads every cell by a site on its right, so that the legalized rows keep gaps for
# met1 pin access; the legalizer itself runs without that padding (see gplace.tcl).
set place_density 0.40
set cell_padding 1

# End regions: units kept off the centre channel, as fences over the ends of the strip, clear of the
# macro pins on the clusters' outer sides
set end_clearance 60.0
set end_units {
  west {u_slice.* u_detect.* u_core_reset.* u_ring_reset.*}
  east {u_zc.* u_search.* u_peak.* u_result.*}
}
set tie_padding 1

# LIBRARIES
proc read_libraries {} {
  global tech_lef cell_lef sram_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_timing_libraries
}

proc read_timing_libraries {} {
  global corner_libs sram_lib
  define_corners {*}[dict keys $corner_libs]
  dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib
  }
}

# Slew and capacitance are repaired with a margin on the global route, since sign-off extracts the
# slow corner with the kit's maximum RC rules where the flow estimates nominal layer values: run r6 met
# every 0.75 ns limit in the flow and sign-off then found 5,036 pins over it at ss. The margin is
# kept out of placement: there (run r9) it found 8,186 slew misses against 5,634, resized 7,860
# cells and added 6,849 buffers against 5,395 and 4,541, for 8.6% more cell area, and the global
# route's overflow rose from 28 to 648.
set repair_margins {-slew_margin 20 -cap_margin 20}

proc set_layer_parasitics {} {
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  # via3 and via4 as the sign-off extraction counts them (3.41 and 0.38 ohm a cut); the platform's
  # 0.38 and 0.0058 ohm are nine and sixty-five times lower.
  set_layer_rc -via via3 -resistance 3.41e-3
  set_layer_rc -via via4 -resistance 0.38e-3
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# Functional constraints for the flow, with the test ports left free so that shift paths are repaired too.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# A cell of another master under the same name, on the same nets; pins that the new master lacks are
# left behind, and its extra pins stay open.
proc replace_master {inst master_name} {
  set block [$inst getBlock]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set box [$inst getBBox]
  set location [list [$box xMin] [$box yMin]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $nets {
    set iterm [$twin findITerm $pin]
    if {$iterm ne "NULL"} { $iterm connect $net }
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

# global_connect passes over dont_touch cells, such as the SRAM pin drivers, so they are freed for it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
}

# Tie cells get a site of padding on each side, since conb_1 beside some cells breaks npc.2.
proc legalize {} {
  global tie_cell tie_padding
  set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
  detailed_placement
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc stage_dir {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage
}

# LOCKED CELLS
# Every placed cell is locked while antenna diodes are placed, so that the diodes take free sites and no
# cell that has been judged or routed moves; each gets its own status back afterwards.
set antenna_net_limit 300
proc lock_cells {} {
  set unlocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && ![[$inst getMaster] isBlock]} {
      lappend unlocked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $unlocked
}
proc unlock_cells {unlocked} {
  foreach {inst status} $unlocked { $inst setPlacementStatus $status }
}

# DETAILED ROUTE AGAIN, on a routed layout (ECO and antenna rounds)
# The router can stop with DRT-1231 on a pin that has lost its access points, on a net that the edit
# did not touch (runs r5, r8 and r10: a flop's RESET_B in u_detect or u_slice, in the ECO and in the
# route stage's antenna round). That instance's nets lose their wires as well and the route is
# started again. The caller's out folder takes the router's report and its report the notes.
proc reroute {} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::out/drc.rpt -droute_end_iter 24 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} { error $message }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, whose instance $name is not found" }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts $::report "detailed route stopped on $pin without access point; wires of $cleared nets of $name removed"
    flush $::report
  }
  error "detailed route still stops on pins without access points after $attempt attempts"
}

# GLOBAL ROUTE, shared by the global-route and antenna stages
# The adjustments are set there and not before placement, because the placer reads them too and
# packs the rest of the die harder. At 0.45, 0.25, 0.10 and 0.05 run r3 left 767 overflows, two
# thirds of them horizontal, in the working banks' channel east of x = 3,500 um, where read data,
# write words and the peak tracker's results meet; run r4 at the values below left 159.
proc global_route_settings {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.05
}

# The overflow that is left, summed from the stage's congestion report (none written means none).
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

# A global route of the whole design; only the clock trunk keeps its wide-wire rule (trunk_rules_only
# in flow/clock_domains.tcl). Nets into the outer SRAM pins that still cross the macros are left to
# the detailed router, and the overflow left is reported.
proc route_globally {} {
  trunk_rules_only

  # The router writes its report from the markers kept in the database, and a clean route leaves
  # the last congested route's markers in place, so they are removed first.
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  file delete $::out/congestion.rpt
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::out/congestion.rpt
  puts $::report "global route: overflow [overflow_left]"
  estimate_parasitics -global_routing
}
