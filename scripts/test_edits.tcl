# Test of flow/edits.tcl's read_signoff_spef on a one-inverter netlist whose SPEFs it writes into
# build/test-edits: each corner's SPEF must reach that corner (net a: 0.040 pF at ss, 0.030 at ff,
# 0.020 at tt), and a SPEF without a divider must stop the reader. EDITS_TEST = single (one Liberty
# corner, the tt SPEF read without -corner) or corners (ss and ff, each read with -corner).
# Prints EDITS TEST PASS or exits 1.
source flow/config.tcl
source flow/edits.tcl
set cases build/test-edits
file delete -force $cases
file mkdir $cases/good/parasitics $cases/bad/parasitics
set handle [open $cases/inv_top.v w]
puts $handle "module inv_top (a, y);\n  input a;\n  output y;\n  sky130_fd_sc_hd__inv_1 u1 (.A(a), .Y(y));\nendmodule"
close $handle
proc write_spef {file divider cap} {
  set handle [open $file w]
  puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"inv_top\"\n*DATE \"test\"\n*VENDOR \"test\"\n*PROGRAM \"test\"\n*VERSION \"1\""
  puts $handle "*DESIGN_FLOW \"NETLIST_TYPE_VERILOG\"\n$divider\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\na I\ny O\n"
  puts $handle "*D_NET a $cap\n*CONN\n*P a I\n*I u1:A I\n*CAP\n1 a $cap\n*RES\n1 a u1:A 10\n*END\n"
  puts $handle "*D_NET y 0.001\n*CONN\n*I u1:Y O\n*P y O\n*CAP\n1 y 0.001\n*RES\n1 u1:Y y 10\n*END"
  close $handle
}
write_spef $cases/good/parasitics/ss_100C_1v60.spef "*DIVIDER /" 0.040
write_spef $cases/good/parasitics/ff_n40C_1v95.spef "*DIVIDER /" 0.030
write_spef $cases/good/parasitics/tt_025C_1v80.spef "*DIVIDER /" 0.020
write_spef $cases/bad/parasitics/ss_100C_1v60.spef "" 0.040
set mode $::env(EDITS_TEST)
proc wire_cap {corner} {
  utl::teeStringBegin
  if {$corner eq ""} { report_net -digits 4 a } else { report_net -corner $corner -digits 4 a }
  set text [utl::teeStringEnd]
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $text -> cap]} { puts $text; error "no wire capacitance for net a" }
  return $cap
}
proc expect {what got want} {
  if {abs($got - $want) > 1e-6} { puts "EDITS TEST FAIL: $what $got pF, expected $want"; exit 1 }
  puts "  $what: $got pF"
}
read_lef $tech_lef
read_lef $cell_lef
if {$mode eq "single"} {
  read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib]
  read_verilog $cases/inv_top.v
  link_design inv_top
  read_signoff_spef $cases/good/parasitics tt 0
  expect "tt, one corner" [wire_cap ""] 0.020
} elseif {$mode eq "corners"} {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner lib} $corner_libs { read_liberty -corner $corner $lib }
  read_verilog $cases/inv_top.v
  link_design inv_top
  read_signoff_spef $cases/good/parasitics [dict keys $corner_libs]
  expect "ss" [wire_cap ss] 0.040
  expect "ff" [wire_cap ff] 0.030
  if {![catch {read_signoff_spef $cases/bad/parasitics ss} message] || ![string match "*gives no divider" $message]} {
    puts "EDITS TEST FAIL: a SPEF without a divider was read"
    exit 1
  }
  puts "  a SPEF without a divider stops the reader: $message"
} else {
  error "EDITS_TEST must be single or corners"
}
puts "EDITS TEST PASS"
