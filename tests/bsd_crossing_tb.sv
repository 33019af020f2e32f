`timescale 1ns/1ps

module bsd_crossing_tb;

  // FIGURES
  localparam real CORE_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 200.0;
  localparam real WINDOW_NS = 1.0;                          // setup and hold window around a copy edge
  localparam real DRIVE_NS = 2.0;
  localparam int ROUNDS = 4;
  localparam int LATE_ROUNDS = 24;
  localparam real RING_HALF_NS = 25.0045;                   // drifts 0.009 ns a cycle against clk_core
  localparam logic [3:0] SLICE = 4'h3;
  localparam logic [7:0] COMMIT = 8'h08;

  // PORTS
  logic clk_core;
  logic clk_dfe;
  logic clk_ring;
  logic rst_core_n;
  logic rst_dfe_n;
  logic rst_ring_n;
  logic [11:0] dfe_i;
  logic [11:0] dfe_q;
  logic dfe_valid;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  bsd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_dfe(clk_dfe),
    .rst_dfe_n(rst_dfe_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .dfe_valid(dfe_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  int seed;
  real lead_ns;
  int failures;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    if (failures >= 12) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    #3.1;
    forever #6.25 clk_core = !clk_core;
  end

  initial begin
    clk_dfe = 1'b0;
    #7.3;
    forever begin
      #10.172 clk_dfe = 1'b1;
      #10.173 clk_dfe = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #11.7;
    forever #(RING_HALF_NS) clk_ring = !clk_ring;
  end

  // CROSSING SOURCES AND COPY EDGES
  // The slice copies the status snapshot at a clk_ring edge where its snapshot_copy is high, and the core loads the committed set
  // at a clk_core edge where its load is high.
  wire snapshot_copy = dut.u_slice.reset_n && dut.u_slice.snapshot_copy;
  wire configuration_copy = dut.u_detect.reset_n && dut.u_detect.load;

  wire [99:0] snapshot_source = {dut.u_detect.snapshot_state, dut.u_detect.snapshot_loaded,
                                 dut.u_detect.snapshot_records, dut.u_detect.snapshot_dropped,
                                 dut.u_detect.snapshot_timing, dut.u_detect.snapshot_cycles};
  wire [72:0] configuration_source = {dut.u_slice.committed_enable, dut.u_slice.committed_threshold_sync,
                                      dut.u_slice.committed_threshold_b, dut.u_slice.committed_root,
                                      dut.u_slice.committed_pn_seed, dut.u_slice.committed_holdoff,
                                      dut.u_slice.committed_peak_ratio, dut.u_slice.committed_echo_ratio};

  bit checking;
  real snapshot_changed;
  real snapshot_taken;
  real configuration_changed;
  real configuration_taken;
  int snapshot_copies;
  int configuration_copies;

  always @(snapshot_source) begin
    snapshot_changed = $realtime;
    if (checking && snapshot_changed - snapshot_taken < WINDOW_NS)
      fail($sformatf("snapshot source changed %0.3f ns after the slice copied it", snapshot_changed - snapshot_taken));
  end

  always @(configuration_source) begin
    configuration_changed = $realtime;
    if (checking && configuration_changed - configuration_taken < WINDOW_NS)
      fail($sformatf("committed set changed %0.3f ns after the core loaded it", configuration_changed - configuration_taken));
  end

  always @(posedge clk_ring)
    if (checking && snapshot_copy) begin
      snapshot_taken = $realtime;
      snapshot_copies++;
      if (snapshot_taken - snapshot_changed < WINDOW_NS)
        fail($sformatf("slice copied the snapshot %0.3f ns after its source changed", snapshot_taken - snapshot_changed));
    end

  always @(posedge clk_core)
    if (checking && configuration_copy) begin
      configuration_taken = $realtime;
      configuration_copies++;
      if (configuration_taken - configuration_changed < WINDOW_NS)
        fail($sformatf("core loaded the committed set %0.3f ns after it changed", configuration_taken - configuration_changed));
    end

  // REGISTER RING
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_ring);
    #(DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_done = 1'b0;
    ring_in_addr = {SLICE, address};
    ring_in_data = data;
    @(posedge clk_ring);
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
  endtask

  // A configuration away from the reset values, so that a ring reset changes every committed field
  task automatic commit_other();
    ring_write(8'h00, 32'h0);
    ring_write(8'h01, 32'h123);
    ring_write(8'h02, 32'h456);
    ring_write(8'h03, 32'd200 + (random_word() % 100));
    ring_write(8'h04, 32'h1234);
    ring_write(8'h05, 32'h3);
    ring_write(8'h06, 32'h41);
    ring_write(8'h07, 32'h33);
    ring_write(COMMIT, 32'h1);
  endtask

  // RESET SWEEPS
  // Each reset asserts lead ns before a copy edge that the other side is about to take.
  task automatic core_reset_before_copy(input real lead);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_ring);
      #1.0;
      waited++;
    end while (!(snapshot_copy && dut.u_detect.snapshot_loaded) && waited < 1000);
    if (waited >= 1000) begin
      fail("no snapshot copy with the configuration loaded came up");
      return;
    end
    #(49.0 - lead);
    $display("core reset %0.2f ns before a snapshot copy at %0.3f ns", lead, $realtime + lead);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    #3000.0;
  endtask

  task automatic ring_reset_before_load(input real lead);
    int waited;
    commit_other();
    waited = 0;
    do begin
      @(posedge clk_core);
      #1.0;
      waited++;
    end while (!configuration_copy && waited < 1000);
    if (waited >= 1000) begin
      fail("the core never loaded the commit");
      return;
    end
    #(11.5 - lead);
    $display("ring reset %0.2f ns before a configuration load at %0.3f ns", lead, $realtime + lead);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    #3000.0;
  endtask

  // A ring reset 15 to 25 ns after a commit edge toggles the request back while the core's synchronizer
  // may still hold the first toggle, so the core loads again about a ring cycle later. The clocks' drift
  // walks that load across the ring edges that come during the reset.
  // the clk_ring edge at which the request last changed
  logic request_seen;
  real request_toggled;
  always @(posedge clk_ring) begin
    #0.05;
    if (dut.u_slice.commit_request !== request_seen) begin
      request_seen = dut.u_slice.commit_request;
      request_toggled = $realtime - 0.05;
    end
  end

  task automatic ring_reset_after_commit(input real delay);
    real previous;
    int waited;
    // the round's commit raises the request, so that the reset takes it back down
    if (dut.u_slice.commit_request) begin
      ring_write(COMMIT, 32'h1);
      #3000.0;
    end
    previous = request_toggled;
    commit_other();
    waited = 0;
    while (request_toggled == previous && waited < 1000) begin
      @(posedge clk_ring);
      #0.1;
      waited++;
    end
    if (waited >= 1000) begin
      fail("no commit toggle came up");
      return;
    end
    if ($realtime >= request_toggled + delay) begin
      fail("the commit toggle came too early for the reset's delay");
      return;
    end
    #(request_toggled + delay - $realtime);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    #3000.0;
  endtask

  // MAIN
  initial begin
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    rst_ring_n = 1'b0;
    dfe_i = 12'h0;
    dfe_q = 12'h0;
    dfe_valid = 1'b0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_addr = 12'h0;
    ring_in_data = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'h0;
    failures = 0;
    checking = 1'b0;
    snapshot_changed = 0.0;
    snapshot_taken = -100.0;
    configuration_changed = 0.0;
    configuration_taken = -100.0;
    snapshot_copies = 0;
    configuration_copies = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lead_ns=%f", lead_ns))
      lead_ns = 0.0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 32'h1;
    fork
      begin
        #2.0e6;
        fail("watchdog");
        $finish;
      end
    join_none

    #400.0;
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    rst_ring_n = 1'b1;
    #2000.0;
    checking = 1'b1;

    // a lead of several ns shows the monitors quiet when no reset meets a copy edge
    for (int round = 0; round < ROUNDS; round++) begin
      core_reset_before_copy(lead_ns > 0.0 ? lead_ns : 0.2 + 0.25 * round);
      ring_reset_before_load(lead_ns > 0.0 ? lead_ns : 0.2 + 0.25 * round);
    end
    for (int round = 0; round < LATE_ROUNDS; round++)
      ring_reset_after_commit(15.0 + 10.0 * round / LATE_ROUNDS);
    ring_write(COMMIT, 32'h1);
    #3000.0;

    $display("crossings: %0d snapshot copies, %0d configuration loads, %0.1f us simulated", snapshot_copies,
             configuration_copies, $realtime / 1000.0);
    if (snapshot_copies < ROUNDS || configuration_copies < ROUNDS)
      fail("too few copy edges seen");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
