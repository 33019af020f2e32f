{
  "top": "bsd",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sample_fifo.sv",
    "rtl/ring_buffer.sv",
    "rtl/correlator.sv",
    "rtl/twiddle_rom.sv",
    "rtl/derotator.sv",
    "rtl/butterfly.sv",
    "rtl/fft_memory.sv",
    "rtl/fft_control.sv",
    "rtl/zc_generator.sv",
    "rtl/offset_search.sv",
    "rtl/peak_tracker.sv",
    "rtl/detect_control.sv",
    "rtl/result_port.sv",
    "rtl/ring_slice.sv",
    "rtl/bsd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_dfe", "period_ns": 20.345, "target_ns": 20.345},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dfe_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bsd_tb",
    "files": ["tb/bsd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=holdoff +seed=2",
      "+test=echo_wrap +seed=3",
      "+test=two_paths +seed=4",
      "+test=steady_echo +seed=5",
      "+test=mid_start +seed=6",
      "+test=low_level +seed=7",
      "+test=config +seed=8",
      "+test=result +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=a321 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sync_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ATSC A/321, System Discovery and Signaling"]}
}
