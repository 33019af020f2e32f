include = "signoff/bsd.limits.toml"
design = "design.json"
patience = 4

# -D stage=place judges the crossings and structure of an earlier database while the layout is built.
[vars]
stage = "final"

[files]
synth = "build/bsd/synth/bsd.v"
odb = "build/bsd/$stage/bsd.odb"
gds = "build/bsd/final/bsd.gds"

# The flow's run-time copy of the LEF adds antenna gate areas; timing keeps the kit's Liberty, with its
# 0.04 ns pin transition limit. The flow's copy of the Liberty holds the address and mask pins to 0.10 ns.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bsd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SDC's 0.75 ns design limit holds these pins in place of the Liberty's 0.04 ns. OpenSTA's
# set_max_transition takes no pin, so make check-sram-slew holds them to 0.10 ns at ss.
[[timing.macro_pin]]
name = ["u_ring.bank*.macro/addr0*", "u_ring.bank*.macro/wmask0*", "u_ring.bank*.macro/addr1*",
  "u_fft_memory.bank*.macro/addr0*", "u_fft_memory.bank*.macro/wmask0*", "u_fft_memory.bank*.macro/addr1*"]
reason = "the SRAM's Liberty limits address and mask pins to 0.04 ns, the last point of its tables, which no sky130_fd_sc_hd driver meets at ss; a clkinv_8 beside each drives it, the flow repairs them to 0.10 ns and make check-sram-slew holds them to 0.10 ns on sign-off's extraction at ss (0.073 ns at worst, 0 of 176 over, on run c87's finished layout)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted by the flow after synthesis; test_mode only opens the clock gates for scan shift and is 0 in functional use"

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [1.0, 8.0]
optional = true

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 8.0]
optional = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In shift the functional ports keep their budgets against the 40 ns clocks.
[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [1.0, 8.1]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.5, 5.6]
output_ns = [0.5, 5.6]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# CROSSINGS
# Resets are judged in the functional mode only; shift holds every flop's reset inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dfe_n", "rst_ring_n"]
modes = ["func"]
reason = "each raw reset asserts its reset synchronizer at once and is released after two edges of the clock that the synchronizer serves; the FIFO's two synchronizers take the AND of rst_core_n and rst_dfe_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through two flops in the reading domain, so a pointer is at most one step behind"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.commit_request", "u_detect.commit_acknowledge", "u_slice.snapshot_request", "u_detect.snapshot_acknowledge"]
reason = "toggle handshakes between the register slice on clk_ring and detection control on clk_core, one level signal each way through two flops; a ring reset clears the two requests, after which the slice renews both, and a core reset leaves both acknowledges as they were, which then follow the requests"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
to = ["u_ring.current_sample"]
reason = "FIFO words are read only once the synchronized write pointer has passed them, so they are held for two core cycles before the read"

[[crossing]]
scheme = "qualified"
from = ["u_slice.committed_enable", "u_slice.committed_threshold_sync", "u_slice.committed_threshold_b", "u_slice.committed_root", "u_slice.committed_pn_seed", "u_slice.committed_holdoff", "u_slice.committed_peak_ratio", "u_slice.committed_echo_ratio"]
to = ["u_detect.enable", "u_detect.threshold_sync", "u_detect.threshold_b", "u_detect.root", "u_detect.pn_seed", "u_detect.holdoff", "u_detect.peak_ratio", "u_detect.echo_ratio"]
reason = "committed settings are held from the commit toggle until its acknowledge, and detection control loads them only when the synchronized commit toggle changes; they have no reset, so a ring reset leaves them unchanged and the reset values follow by a commit of their own"

[[crossing]]
scheme = "qualified"
from = ["u_detect.snapshot_state", "u_detect.snapshot_loaded", "u_detect.snapshot_records", "u_detect.snapshot_dropped", "u_detect.snapshot_timing", "u_detect.snapshot_cycles"]
to = ["u_slice.status_state", "u_slice.status_loaded", "u_slice.status_records", "u_slice.status_dropped", "u_slice.status_timing", "u_slice.status_cycles"]
reason = "the status snapshot is held from the acknowledge toggle until the next request, and the register slice copies it only when the synchronized acknowledge changes; it has no reset, so a core reset leaves it unchanged and the next request is answered with the reset values"

# OUTLINE
# Fixed at RTL freeze (commit 3769c1c) from the synthesized area at 45% utilization.
[[goal]]
figure = "die_width_um"
min = 4744.6
max = 4744.7

[[goal]]
figure = "die_height_um"
min = 1355.5
max = 1355.6

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/bsd.lef"
built = "build/bsd/handoff/bsd.lef"

[[rebuilt]]
committed = "handoff/bsd_*.lib"
built = "build/bsd/handoff/bsd_*.lib"
