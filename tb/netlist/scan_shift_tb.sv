// Shifts a pseudo-random pattern through every scan chain of the bsd netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CYCLES_MAX = 8192;
  localparam real PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 4;                           // after the reset release, before shifting

  // CLOCKS
  // All three run at the shift period, each at its own phase, since the sources are separate.
  logic clk_core = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  initial begin
    #13.0;
    forever #(PERIOD_NS / 2) clk_dfe = ~clk_dfe;
  end
  initial begin
    #27.0;
    forever #(PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  // DESIGN
  logic       rst_core_n = 1'b0;
  logic       rst_dfe_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;
  wire  [31:0] res_data;
  wire        res_valid;
  wire        res_last;
  wire        ring_out_valid;
  wire        ring_out_write;
  wire        ring_out_done;
  wire  [11:0] ring_out_addr;
  wire  [31:0] ring_out_data;

  bsd dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_dfe        (clk_dfe),
    .rst_dfe_n      (rst_dfe_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .dfe_i          (12'd0),
    .dfe_q          (12'd0),
    .dfe_valid      (1'b0),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_done   (1'b0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  // One line a chain from the tracer: chain, length, inversion from scan_in to scan_out, clock.
  int length [CHAINS];
  int inverted [CHAINS];
  int clock_of [CHAINS];
  int cycles;
  int seed;

  initial begin
    string path;
    int file;
    int chain;
    int count;
    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +chains= and +cycles= are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > CYCLES_MAX) begin
      $display("ERROR: %0d cycles, at most %0d", cycles, CYCLES_MAX);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      count = $fscanf(file, "%d %d %d %d\n", chain, length[i], inverted[i], clock_of[i]);
      if (count != 4 || chain != i) begin
        $display("ERROR: bad line %0d in %s", i, path);
        $finish;
      end
    end
    $fclose(file);
  end

  // PATTERN
  // A 32-bit xorshift a chain, one bit a cycle.
  logic pattern [CHAINS][CYCLES_MAX];

  initial begin
    logic [31:0] state;
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E3779B9 * (i + 1) ^ seed;
      if (state == 0) state = 1;
      for (int k = 0; k < CYCLES_MAX; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][k] = state[0];
      end
    end
  end

  // RESETS
  // Pulsed once so that the reset synchronizers, which stay out of the chains, release the
  // asynchronous resets of the scan flops before shifting starts.
  initial begin
    #(RESET_CYCLES * PERIOD_NS + 3.0);
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // SHIFT
  // At each falling edge the bench checks scan_out, which holds the state after the last rising
  // edge, and then drives the bit for the next rising edge.
  int shifted [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int edges [3];
  logic [2:0] done = '0;

  task automatic falling(input int clock);
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (clock_of[i] != clock) continue;
      if (edges[clock] >= length[i] && edges[clock] - length[i] <= shifted[i] - 1) begin
        expected = pattern[i][edges[clock] - length[i]] ^ inverted[i][0];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          wrong[i]++;
          if (wrong[i] <= 4) begin
            $display("mismatch chain %0d bit %0d: scan_out %b, expected %b, at %0t", i, edges[clock] - length[i],
                     scan_out[i], expected, $time);
          end
        end
      end
      if (edges[clock] < cycles) begin
        scan_in[i] = pattern[i][edges[clock]];
        shifted[i] = edges[clock] + 1;
      end else begin
        scan_in[i] = 1'b0;
      end
    end
    if (edges[clock] >= cycles) done[clock] = 1'b1;
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      shifted[i] = 0;
      checked[i] = 0;
      wrong[i] = 0;
    end
    for (int c = 0; c < 3; c++) edges[c] = -(RESET_CYCLES + IDLE_CYCLES);
  end

  always @(posedge clk_core) edges[0]++;
  always @(posedge clk_dfe) edges[1]++;
  always @(posedge clk_ring) edges[2]++;
  always @(negedge clk_core) if (edges[0] >= 0) falling(0);
  always @(negedge clk_dfe) if (edges[1] >= 0) falling(1);
  always @(negedge clk_ring) if (edges[2] >= 0) falling(2);

  // SUMMARY
  initial begin
    wait (done == 3'b111);
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d shifted %0d checked %0d wrong %0d", i, length[i], shifted[i], checked[i], wrong[i]);
    end
    $display("SCAN SHIFT BENCH DONE");
    $finish;
  end

endmodule
