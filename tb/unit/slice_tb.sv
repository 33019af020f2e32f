`timescale 1ns/1ps

// Directed unit bench of the ring slice with a model of the core side of both crossings.
module slice_tb;

  logic ring_clock = 1'b0;
  logic core_clock = 1'b0;
  logic ring_reset_n = 1'b0;

  always #25 ring_clock = ~ring_clock;
  real core_half_period = 6.25;

  always #(core_half_period) core_clock = ~core_clock;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_done = 1'b0;
  logic [11:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_done;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        commit_request;
  logic        commit_acknowledge = 1'b0;
  logic        committed_enable;
  logic [11:0] committed_threshold_sync;
  logic [11:0] committed_threshold_b;
  logic [10:0] committed_root;
  logic [15:0] committed_pn_seed;
  logic [3:0]  committed_holdoff;
  logic [7:0]  committed_peak_ratio;
  logic [7:0]  committed_echo_ratio;
  logic        snapshot_request;
  logic        snapshot_acknowledge = 1'b0;
  logic [2:0]  snapshot_state = '0;
  logic        snapshot_loaded = 1'b0;
  logic [15:0] snapshot_records = '0;
  logic [15:0] snapshot_dropped = '0;
  logic [31:0] snapshot_timing = '0;
  logic [31:0] snapshot_cycles = '0;

  ring_slice dut (
    .clock   (ring_clock),
    .reset_n (ring_reset_n),
    .*
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("MISMATCH %s: got %08x want %08x at %0t", what, got, want, $time);
    end
  endtask

  // CORE MODEL
  // Loads the committed set when idle and the synchronized request differs, as the core does, and answers
  // snapshot requests from the live status below.
  logic        core_idle = 1'b1;
  logic [1:0]  request_sync = '0;
  logic [1:0]  snapshot_sync = '0;
  logic [71:0] core_copy;
  int          core_loads = 0;
  logic [2:0]  live_state = 3'd2;
  logic [15:0] live_records = 16'h1234;
  logic [15:0] live_dropped = 16'h0056;
  logic [31:0] live_timing = 32'hDEADBEEF;
  logic [31:0] live_cycles = 32'h32C84E20;

  logic [10:0] core_root;

  assign core_root = core_copy[46:36];

  function automatic logic [71:0] committed_set();
    committed_set = {committed_enable, committed_threshold_sync, committed_threshold_b, committed_root,
                     committed_pn_seed, committed_holdoff, committed_peak_ratio, committed_echo_ratio};
  endfunction

  // During a core reset a commit is acknowledged without a load, and the snapshot shows nothing loaded
  // until the next load.
  logic        core_in_reset = 1'b0;
  logic        core_loaded = 1'b1;
  logic        timing_from_clock = 1'b0;           // snapshot timing in units of 10 ps

  always @(posedge core_clock) begin
    request_sync  <= {request_sync[0], commit_request};
    snapshot_sync <= {snapshot_sync[0], snapshot_request};
    if (core_in_reset) begin
      commit_acknowledge <= request_sync[1];
      core_loaded        <= 1'b0;
    end else if (core_idle && request_sync[1] != commit_acknowledge) begin
      core_copy          <= committed_set();
      core_loads         <= core_loads + 1;
      commit_acknowledge <= request_sync[1];
      core_loaded        <= 1'b1;
    end
    if (snapshot_sync[1] != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_sync[1];
      snapshot_state       <= live_state;
      snapshot_loaded      <= core_loaded && !core_in_reset;
      snapshot_records     <= live_records;
      snapshot_dropped     <= live_dropped;
      snapshot_timing      <= timing_from_clock ? 32'($realtime * 100.0) : live_timing;
      snapshot_cycles      <= live_cycles;
    end
  end

  // BOUND MONITOR
  logic measuring = 1'b0;
  int   busy_edges = -1;
  int   busy_worst = 0;
  real  age_worst = 0.0;

  always @(posedge ring_clock) begin
    if (measuring) begin
      if (dut.commit_write) begin
        busy_edges <= 1;
      end else if (busy_edges > 0) begin
        if (!dut.commit_busy) begin
          if (busy_edges > busy_worst) busy_worst <= busy_edges;
          busy_edges <= -1;
        end else begin
          busy_edges <= busy_edges + 1;
        end
      end
      if ($realtime - dut.status_timing / 100.0 > age_worst * 50.0) begin
        age_worst <= ($realtime - dut.status_timing / 100.0) / 50.0;
      end
    end
  end

  // RING ACCESS
  // A flit is driven for one ring cycle and its image is checked on the outgoing side one cycle later.
  task automatic flit(input logic valid, input logic write, input logic done, input logic [11:0] address,
                      input logic [31:0] data, output logic [31:0] returned, output logic returned_done);
    @(negedge ring_clock);
    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_done  = done;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clock);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done  = 1'b0;
    ring_in_addr  = 12'hFFF;
    ring_in_data  = 32'hFFFFFFFF;
    check("out valid", {31'd0, ring_out_valid}, {31'd0, valid && ring_reset_n});
    if (valid && ring_reset_n) begin
      check("out write", {31'd0, ring_out_write}, {31'd0, write});
      check("out address", {20'd0, ring_out_addr}, {20'd0, address});
    end
    returned      = ring_out_data;
    returned_done = ring_out_done;
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] returned;
    logic        returned_done;
    flit(1'b1, 1'b1, 1'b0, {4'h3, register}, value, returned, returned_done);
    check($sformatf("write %02x data", register), returned, value);
    check($sformatf("write %02x done", register), {31'd0, returned_done}, 32'd1);
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] returned;
    logic        returned_done;
    flit(1'b1, 1'b0, 1'b0, {4'h3, register}, 32'h5555AAAA, returned, returned_done);
    check($sformatf("read %02x", register), returned, value);
    check($sformatf("read %02x done", register), {31'd0, returned_done}, 32'd1);
  endtask

  task automatic expect_register_bit(input logic [7:0] register, input int bit_index, input logic value);
    logic [31:0] returned;
    logic        returned_done;
    flit(1'b1, 1'b0, 1'b0, {4'h3, register}, 32'h5555AAAA, returned, returned_done);
    check($sformatf("read %02x bit %0d", register, bit_index), {31'd0, returned[bit_index]}, {31'd0, value});
  endtask

  task automatic expect_passed(input logic write, input logic done, input logic [11:0] address);
    logic [31:0] returned;
    logic        returned_done;
    flit(1'b1, write, done, address, 32'h13579BDF, returned, returned_done);
    check($sformatf("passed %03x data", address), returned, 32'h13579BDF);
    check($sformatf("passed %03x done", address), {31'd0, returned_done}, {31'd0, done});
  endtask

  localparam logic [71:0] RESET_SET = {1'b1, 12'hE00, 12'hE00, 11'd137, 16'h0001, 4'd1, 8'h80, 8'h18};

  task automatic ring_reset(input int cycles);
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    repeat (cycles) @(negedge ring_clock);
    ring_reset_n = 1'b1;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clock);
  endtask

  initial begin
    logic [31:0] returned;
    logic        returned_done;
    int          loads;

    wait_ring(4);
    ring_reset_n = 1'b1;

    // Reset values and the load of them that follows the reset
    expect_register(8'h00, 32'h1);
    expect_register(8'h01, 32'hE00);
    expect_register(8'h02, 32'hE00);
    expect_register(8'h03, 32'd137);
    expect_register(8'h04, 32'h0001);
    expect_register(8'h05, 32'd1);
    expect_register(8'h06, 32'h80);
    expect_register(8'h07, 32'h18);
    wait_ring(6);
    check("loads after reset", core_loads, 1);
    check("core set after reset", {31'd0, core_copy == RESET_SET}, 32'd1);
    expect_register(8'h08, 32'd0);

    // Unused and read-only addresses, and flits the slice does not serve
    expect_register(8'h09, 32'd0);
    expect_register(8'h20, 32'd0);
    expect_register(8'hFF, 32'd0);
    write_register(8'h10, 32'h7);
    write_register(8'h09, 32'hFFFFFFFF);
    expect_register(8'h09, 32'd0);
    expect_passed(1'b0, 1'b0, 12'h203);
    expect_passed(1'b1, 1'b0, 12'h403);
    expect_passed(1'b0, 1'b1, 12'h303);
    expect_passed(1'b1, 1'b1, 12'h300);
    flit(1'b0, 1'b1, 1'b0, 12'h300, 32'h0, returned, returned_done);
    expect_register(8'h00, 32'h1);

    // Status follows the core's live values within a few ring cycles
    expect_register(8'h10, 32'h102);
    expect_register(8'h11, 32'h00561234);
    expect_register(8'h12, 32'hDEADBEEF);
    expect_register(8'h13, 32'h32C84E20);
    live_state   = 3'd4;
    live_records = 16'h1235;
    wait_ring(8);
    expect_register(8'h10, 32'h104);
    expect_register(8'h11, 32'h00561235);

    // Writes keep only the field bits
    write_register(8'h00, 32'hFFFFFFFE);
    write_register(8'h01, 32'hFFFFF123);
    write_register(8'h02, 32'h00000456);
    write_register(8'h03, 32'hFFFFFFFF);
    write_register(8'h04, 32'h1234BEEF);
    write_register(8'h05, 32'hFFFFFFF7);
    write_register(8'h06, 32'h12345640);
    write_register(8'h07, 32'h00000021);
    expect_register(8'h00, 32'h0);
    expect_register(8'h01, 32'h123);
    expect_register(8'h02, 32'h456);
    expect_register(8'h03, 32'h7FF);
    expect_register(8'h04, 32'hBEEF);
    expect_register(8'h05, 32'h7);
    expect_register(8'h06, 32'h40);
    expect_register(8'h07, 32'h21);
    check("core unchanged before commit", {31'd0, core_copy == RESET_SET}, 32'd1);

    // Commit while the core is idle
    loads = core_loads;
    write_register(8'h08, 32'h0);
    expect_register(8'h08, 32'h1);
    wait_ring(6);
    expect_register(8'h08, 32'h0);
    check("one load", core_loads, loads + 1);
    check("core set", {31'd0, core_copy == {1'b0, 12'h123, 12'h456, 11'h7FF, 16'hBEEF, 4'h7, 8'h40, 8'h21}}, 32'd1);

    // Commits while busy: the first at once, the rest as one pending commit of the later values
    core_idle = 1'b0;
    loads = core_loads;
    write_register(8'h03, 32'd1);
    write_register(8'h08, 32'h0);
    write_register(8'h03, 32'd2);
    expect_register(8'h08, 32'h1);
    write_register(8'h08, 32'h0);
    expect_register(8'h08, 32'h3);
    write_register(8'h03, 32'd3);
    write_register(8'h08, 32'h0);
    expect_register(8'h08, 32'h3);
    write_register(8'h03, 32'd4);
    wait_ring(10);
    check("frozen while busy", committed_root, 11'd1);
    core_idle = 1'b1;
    wait_ring(1);
    core_idle = 1'b0;
    wait_ring(4);
    check("first commit", core_root, 11'd1);
    check("pending made with the working values", committed_root, 11'd4);
    core_idle = 1'b1;
    wait_ring(8);
    check("second commit", core_root, 11'd4);
    check("two loads", core_loads, loads + 2);
    expect_register(8'h08, 32'h0);

    // Ring reset alone, with the core busy throughout: the reset values reach the core once it is idle. One
    // more commit first leaves both toggles at 1, the case in which a reset request of 0 alone would be missed.
    write_register(8'h08, 32'h0);
    wait_ring(8);
    check("toggles at one", {30'd0, commit_request, commit_acknowledge}, 32'd3);
    core_idle = 1'b0;
    live_state = 3'd3;
    ring_reset(4);
    check("valid low after reset", {31'd0, ring_out_valid}, 32'd0);
    expect_register(8'h03, 32'd137);
    wait_ring(10);
    expect_register(8'h10, 32'h103);
    check("committed set held while the reset toggle is outstanding", committed_root, 11'd4);
    expect_register(8'h08, 32'h3);
    check("core still has the old set", core_root, 11'd4);
    core_idle = 1'b1;
    wait_ring(12);
    check("core set after ring reset", {31'd0, core_copy == RESET_SET}, 32'd1);
    expect_register(8'h08, 32'h0);

    // COMMIT reads busy from the first cycle after a ring reset until the core has loaded, and never reads
    // busy 0 while a commit is held
    core_idle = 1'b0;
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    wait_ring(4);
    ring_reset_n = 1'b1;
    for (int cycle = 0; cycle < 12; cycle++) begin
      expect_register_bit(8'h08, 0, 1'b1);
    end
    check("no load while the core is busy", {31'd0, core_copy == RESET_SET}, 32'd1);
    loads = core_loads;
    core_idle = 1'b1;
    while (core_loads == loads) begin
      expect_register_bit(8'h08, 0, 1'b1);
    end
    wait_ring(8);
    expect_register(8'h08, 32'h0);

    core_idle = 1'b0;
    write_register(8'h08, 32'h0);
    write_register(8'h08, 32'h0);
    expect_register(8'h08, 32'h3);
    core_idle = 1'b1;
    loads = core_loads;
    while (core_loads < loads + 2) begin
      expect_register_bit(8'h08, 0, 1'b1);
    end
    wait_ring(8);
    expect_register(8'h08, 32'h0);

    // A ring reset leaves the committed set unchanged while a commit is outstanding
    core_idle = 1'b0;
    write_register(8'h03, 32'd9);
    write_register(8'h08, 32'h0);
    wait_ring(2);
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    #1;
    check("committed set kept at reset", committed_root, 11'd9);
    wait_ring(4);
    ring_reset_n = 1'b1;
    wait_ring(6);
    check("committed set kept after reset", committed_root, 11'd9);
    core_idle = 1'b1;
    wait_ring(16);
    check("core set after two loads", {31'd0, core_copy == RESET_SET}, 32'd1);
    expect_register(8'h08, 32'h0);

    // A core reset: the commit made during it is acknowledged without a load, and the slice renews the
    // request once the status shows nothing loaded
    write_register(8'h03, 32'd21);
    loads = core_loads;
    core_in_reset = 1'b1;
    wait_ring(2);
    write_register(8'h08, 32'h0);
    wait_ring(8);
    check("no load in core reset", core_loads, loads);
    expect_register(8'h10, 32'h003);
    expect_register_bit(8'h08, 0, 1'b1);
    core_in_reset = 1'b0;
    while (core_loads == loads) begin
      expect_register_bit(8'h08, 0, 1'b1);
    end
    check("renewed load", core_root, 11'd21);
    wait_ring(12);
    check("one renewal", core_loads, loads + 1);
    expect_register(8'h08, 32'h0);
    expect_register(8'h10, 32'h103);

    // Flits during a ring reset are dropped, and one in the first cycle after it is served
    @(negedge ring_clock);
    ring_reset_n  = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_addr  = 12'h304;
    ring_in_write = 1'b1;
    ring_in_data  = 32'h0000ABCD;
    @(negedge ring_clock);
    check("dropped in reset", {31'd0, ring_out_valid}, 32'd0);
    @(negedge ring_clock);
    ring_in_valid = 1'b0;
    ring_reset_n  = 1'b1;
    write_register(8'h04, 32'h00002222);
    expect_register(8'h04, 32'h2222);

    // Ring reset while the core is idle and a commit is busy
    core_idle = 1'b0;
    write_register(8'h08, 32'h0);
    ring_reset(4);
    core_idle = 1'b1;
    wait_ring(12);
    check("core set after reset during commit", {31'd0, core_copy == RESET_SET}, 32'd1);
    expect_register(8'h08, 32'h0);

    // Bounds over drifting phases, as a read at each clk_ring edge would see them: COMMIT busy counted in
    // edges from the one that takes the commit, with the core idle, and the age of the status
    core_half_period = 6.2437;
    timing_from_clock = 1'b1;
    measuring = 1'b1;
    for (int trial = 0; trial < 400; trial++) begin
      write_register(8'h08, 32'h0);
      wait_ring(6 + trial % 5);
    end
    measuring = 1'b0;
    $display("BOUNDS COMMIT busy reads 0 from edge %0d after the commit; status at most %0.2f ring cycles old",
             busy_worst, age_worst);
    if (busy_worst > 5 || age_worst > 7.0) begin
      errors++;
      $display("MISMATCH bounds");
    end

    if (errors == 0) begin
      $display("SLICE UNIT PASS");
    end else begin
      $display("SLICE UNIT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("SLICE UNIT FAIL: watchdog");
    $finish;
  end

endmodule
