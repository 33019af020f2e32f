// Resets the bsd netlist from an unknown state and reports which outputs are still unknown.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam real DFE_PERIOD_NS = 20.345;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real CORE_RESET_NS = 101.3;                     // minimum 100 ns
  localparam real DFE_RESET_NS = 101.3;                      // minimum 100 ns
  localparam real RING_RESET_NS = 201.7;                     // minimum 200 ns
  // A reset ends two edges after its release, and the core's load of the committed set and the first
  // status snapshot follow within a few clk_ring cycles, so 400 core cycles (100 ring cycles) is ample.
  localparam int SETTLE_CYCLES = 400;                       // clk_core cycles after the last release
  localparam int WINDOW_CYCLES = 400;                       // clk_core cycles in which outputs are judged

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_ring = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  initial forever #(DFE_PERIOD_NS / 2) clk_dfe = ~clk_dfe;
  initial forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;

  // DESIGN
  // Inputs idle: no sample, consumer not ready, no flit, functional mode.
  logic        rst_core_n = 1'b0;
  logic        rst_dfe_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         res_last;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_done;
  wire  [11:0] ring_out_addr;
  wire  [31:0] ring_out_data;
  wire  [9:0]  scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // RESETS
  // Asserted from power-up, each released after its minimum length.
  initial begin
    #CORE_RESET_NS;
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
  end
  initial begin
    #RING_RESET_NS;
    rst_ring_n = 1'b1;
  end

  // OBSERVATION
  // Every output is sampled at each falling edge of clk_core from the last release on. A port is
  // unknown in a sample if any of its bits is X or Z.
  localparam int PORTS = 9;
  string name [PORTS] = '{"res_data", "res_valid", "res_last", "ring_out_valid", "ring_out_write",
                          "ring_out_done", "ring_out_addr", "ring_out_data", "scan_out"};
  logic [31:0] value [PORTS];
  int width [PORTS] = '{32, 1, 1, 1, 1, 1, 12, 32, 10};
  int unknown_samples [PORTS];
  int last_unknown [PORTS];
  int cycle = -1;

  always_comb begin
    value[0] = res_data;
    value[1] = {31'd0, res_valid};
    value[2] = {31'd0, res_last};
    value[3] = {31'd0, ring_out_valid};
    value[4] = {31'd0, ring_out_write};
    value[5] = {31'd0, ring_out_done};
    value[6] = {20'd0, ring_out_addr};
    value[7] = ring_out_data;
    value[8] = {22'd0, scan_out};
  end

  function automatic string bits(input logic [31:0] word, input int count);
    string text = "";
    for (int b = count - 1; b >= 0; b--) text = {text, $sformatf("%b", word[b])};
    return text;
  endfunction

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      unknown_samples[i] = 0;
      last_unknown[i] = -1;
    end
    #(RING_RESET_NS);
    @(negedge clk_core);
    for (cycle = 0; cycle < SETTLE_CYCLES + WINDOW_CYCLES; cycle++) begin
      for (int i = 0; i < PORTS; i++) begin
        if (^value[i] === 1'bx) begin
          last_unknown[i] = cycle;
          if (cycle >= SETTLE_CYCLES) unknown_samples[i]++;
        end
      end
      @(negedge clk_core);
    end

    // REPORT
    $display("settle %0d cycles, window %0d cycles of clk_core", SETTLE_CYCLES, WINDOW_CYCLES);
    for (int i = 0; i < PORTS; i++) begin
      $display("port %s width %0d value %s unknown_in_window %0d known_from %0d", name[i], width[i],
               bits(value[i], width[i]), unknown_samples[i], last_unknown[i] + 1);
    end
    $display("FOUR STATE BENCH DONE");
    $finish;
  end

endmodule
