source flow/config.tcl
yosys -import
package require json

set out [stage_dir synth]
set design [json::json2dict [exec cat $design_json]]
set top [dict get $design top]

# READ
read_liberty -lib -overwrite $synth_lib
read_liberty -lib -overwrite $sram_lib
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top
chformal -remove
delete t:\$print

# REGISTER ARRAYS
# Arrays written by the RTL (the result queue, the sample FIFO and others) become registers here, one
# per element. Left to the memory passes, the result queue's eight 33-bit entries, read at constant
# indexes, were merged into two 132-bit words, and its flops were named by word and bit
# (entry[1][0] held element 4, bit 0), which the comparison with the RTL read as wrong registers
# (run r3: 615 of 7,906 registers not matched). Tables without a write port stay for the memory passes.
yosys proc
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
opt_clean

# KEPT REGISTERS
# Registers that the optimizer would merge with an equal one or replace by a constant are kept until
# mapping, so that each register of the RTL has its flop of the same name. With them merged or removed
# (113 RTL registers without a partner, as u_search.rows_first[34] and u_fft_control.write_address),
# the comparison with the RTL could not match 550 of 8,005 registers that depend on them. Kept, it
# passed on the floorplan of this synthesis, with 139 of 24,834 compare points resting on random
# cycles (56,773 cells against 56,486). Flops that drive nothing are removed after mapping.
setattr -set keep 1 t:\$*ff*

# GENERIC SYNTHESIS
# Each module is synthesized on its own, so that pipeline registers of like units are never merged
# across the die and the cell count can be read per unit. Adders use the parallel-prefix map and
# multipliers radix-4 Booth, since ripple adders miss the core period at the slow corner.
synth -top $top -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTER NAMES
# Flops take the name of the register bit they hold, which equivalence and scan use.
splitnets
yosys rename -wire t:\$_*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.01"
close $handle

# ABC's default script at the core period. A delay script with area recovery held back (map -B 0.9,
# buffer, upsize) met timing at placement with 110,419 cells; this one gives 55,042 and misses by
# 0.73 ns on a few paths, which are mended in the RTL. Placement buffers the long nets itself.
abc -liberty $synth_lib -constr $constraints -D 12500 {*}$dont_use_args

setundef -zero
setattr -unset keep
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# REPORTS
tee -o $out/cells_by_module.rpt stat -liberty $synth_lib -liberty $sram_lib -top $top
check -assert -mapped

# NETLIST
flatten
opt_clean -purge
tee -o $out/cells.rpt stat -liberty $synth_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design_name.v
