// Ring slice and detection control joined as in bsd, with free clocks, resets and inputs, for the crossing proofs.
module crossings #(
  parameter string CROSSING = "configuration",      // or "status"
  parameter string PROPERTY = "window",             // or "whole"
  parameter string CLOCKS   = "any"                 // or "rated"
) (
  input  logic        step,                         // solver step
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  // CORE
  input  logic        restart,
  input  logic        metric_valid,
  input  logic [31:0] metric_index,
  input  logic        sync_cross,
  input  logic        b_cross,
  input  logic        angle_valid,
  input  logic [15:0] angle,
  input  logic        newest_valid,
  input  logic [31:0] newest_index,
  input  logic        copy_done,
  input  logic        pass_done,
  input  logic        search_done,
  input  logic        peak_done,
  input  logic [15:0] first_magnitude,
  input  logic [10:0] first_position,
  input  logic [15:0] second_magnitude,
  input  logic [10:0] second_position,
  input  logic [15:0] mean,
  input  logic        record_dropped,

  // SAMPLING SKEW
  input  logic [72:0] configuration_early,
  input  logic [72:0] configuration_late,
  input  logic [99:0] status_early,
  input  logic [99:0] status_late
);

  localparam int RING_RESET_EDGES = 4;              // 200 ns at 20 MHz

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clock       (clk_ring),
    .reset_in_n  (rst_ring_n),
    .reset_out_n (ring_reset_n)
  );

  // DETECTION CONTROL
  logic        commit_request;
  logic        commit_acknowledge;
  logic        committed_enable;
  logic [11:0] committed_threshold_sync;
  logic [11:0] committed_threshold_b;
  logic [10:0] committed_root;
  logic [15:0] committed_pn_seed;
  logic [3:0]  committed_holdoff;
  logic [7:0]  committed_peak_ratio;
  logic [7:0]  committed_echo_ratio;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [2:0]  snapshot_state;
  logic        snapshot_loaded;
  logic [15:0] snapshot_records;
  logic [15:0] snapshot_dropped;
  logic [31:0] snapshot_timing;
  logic [31:0] snapshot_cycles;
  logic [11:0] threshold_sync;
  logic [11:0] threshold_b;
  logic [10:0] root;
  logic [15:0] pn_seed;

  detect_control u_detect (
    .clock                    (clk_core),
    .reset_n                  (core_reset_n),
    .restart                  (restart),
    .commit_request           (commit_request),
    .committed_enable         (committed_enable),
    .committed_threshold_sync (committed_threshold_sync),
    .committed_threshold_b    (committed_threshold_b),
    .committed_root           (committed_root),
    .committed_pn_seed        (committed_pn_seed),
    .committed_holdoff        (committed_holdoff),
    .committed_peak_ratio     (committed_peak_ratio),
    .committed_echo_ratio     (committed_echo_ratio),
    .commit_acknowledge       (commit_acknowledge),
    .snapshot_request         (snapshot_request),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_state           (snapshot_state),
    .snapshot_loaded          (snapshot_loaded),
    .snapshot_records         (snapshot_records),
    .snapshot_dropped         (snapshot_dropped),
    .snapshot_timing          (snapshot_timing),
    .snapshot_cycles          (snapshot_cycles),
    .threshold_sync           (threshold_sync),
    .threshold_b              (threshold_b),
    .root                     (root),
    .pn_seed                  (pn_seed),
    .configuration_loaded     (),
    .metric_valid             (metric_valid),
    .metric_index             (metric_index),
    .sync_cross               (sync_cross),
    .b_cross                  (b_cross),
    .angle_start              (),
    .angle_valid              (angle_valid),
    .angle                    (angle),
    .newest_valid             (newest_valid),
    .newest_index             (newest_index),
    .window_arm               (),
    .window_start             (),
    .copy_start               (),
    .theta                    (),
    .copy_done                (copy_done),
    .pass_start               (),
    .pass_kind                (),
    .pass_done                (pass_done),
    .bootstrap_start          (),
    .search_start             (),
    .search_done              (search_done),
    .peak_done                (peak_done),
    .first_magnitude          (first_magnitude),
    .first_position           (first_position),
    .second_magnitude         (second_magnitude),
    .second_position          (second_position),
    .mean                     (mean),
    .record_valid             (),
    .record_dropped           (record_dropped),
    .record_sequence          (),
    .record_dropped_count     (),
    .record_timing            (),
    .record_signal1           (),
    .record_signal2           (),
    .record_signal3           (),
    .record_sync_position     (),
    .record_sync_cycles       (),
    .record_signal_cycles     ()
  );

  // REGISTER RING
  ring_slice u_slice (
    .clock                    (clk_ring),
    .reset_n                  (ring_reset_n),
    .ring_in_valid            (ring_in_valid),
    .ring_in_write            (ring_in_write),
    .ring_in_done             (ring_in_done),
    .ring_in_addr             (ring_in_addr),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (),
    .ring_out_write           (),
    .ring_out_done            (),
    .ring_out_addr            (),
    .ring_out_data            (),
    .commit_request           (commit_request),
    .commit_acknowledge       (commit_acknowledge),
    .committed_enable         (committed_enable),
    .committed_threshold_sync (committed_threshold_sync),
    .committed_threshold_b    (committed_threshold_b),
    .committed_root           (committed_root),
    .committed_pn_seed        (committed_pn_seed),
    .committed_holdoff        (committed_holdoff),
    .committed_peak_ratio     (committed_peak_ratio),
    .committed_echo_ratio     (committed_echo_ratio),
    .snapshot_request         (snapshot_request),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_state           (snapshot_state),
    .snapshot_loaded          (snapshot_loaded),
    .snapshot_records         (snapshot_records),
    .snapshot_dropped         (snapshot_dropped),
    .snapshot_timing          (snapshot_timing),
    .snapshot_cycles          (snapshot_cycles)
  );

  // ASSUMPTIONS
  // Both resets are asserted at power-up, and rst_ring_n stays asserted for four clk_ring edges. The rated
  // clocks have clk_core rise between any two clk_ring edges; the core reset may be of any length.
  logic       powered;
  logic       past_clk_core;
  logic       past_clk_ring;
  logic       past_rst_core_n;
  logic       past_rst_ring_n;
  logic [2:0] ring_reset_edges;
  logic       core_rose;                            // since the last clk_ring edge

  initial begin
    powered          = 1'b0;
    ring_reset_edges = 3'd0;
    core_rose        = 1'b0;
  end

  always_ff @(posedge step) begin
    powered         <= 1'b1;
    past_clk_core   <= clk_core;
    past_clk_ring   <= clk_ring;
    past_rst_core_n <= rst_core_n;
    past_rst_ring_n <= rst_ring_n;
    if (rst_ring_n) begin
      ring_reset_edges <= 3'd0;
    end else if (clk_ring && !past_clk_ring && ring_reset_edges != 3'd7) begin
      ring_reset_edges <= ring_reset_edges + 3'd1;
    end
    if (clk_ring && !past_clk_ring) begin
      core_rose <= 1'b0;
    end else if (clk_core && !past_clk_core) begin
      core_rose <= 1'b1;
    end
  end

  always_comb begin
    if (!powered) begin
      power_up: assume (!rst_core_n && !rst_ring_n);
    end else begin
      if (rst_ring_n && !past_rst_ring_n) begin
        ring_reset_length: assume (ring_reset_edges >= 3'(RING_RESET_EDGES));
      end
      if (CLOCKS == "rated" && clk_ring && !past_clk_ring) begin
        clock_ratio: assume (core_rose);
      end
    end
  end

  // REACH
  // Each crossing's take is reached after a later reset of both sides, so the proofs are not vacuous.
  logic core_reset_again;
  logic ring_reset_again;

  initial begin
    core_reset_again = 1'b0;
    ring_reset_again = 1'b0;
  end

  always_ff @(posedge step) begin
    if (powered && past_rst_core_n && !rst_core_n) begin
      core_reset_again <= 1'b1;
    end
    if (powered && past_rst_ring_n && !rst_ring_n) begin
      ring_reset_again <= 1'b1;
    end
  end

  // CROSSINGS
  // The core takes the committed set at a clk_core edge where load is high, and the slice takes the snapshot
  // at a clk_ring edge where snapshot_copy is high.
  if (CROSSING == "configuration") begin : configuration
    crossing_monitor #(
      .WIDTH        (73),
      .CHECK_WINDOW (PROPERTY == "window"),
      .CHECK_WHOLE  (PROPERTY == "whole")
    ) u_monitor (
      .step        (step),
      .clock       (clk_core),
      .reset_n     (core_reset_n),
      .take        (u_detect.load),
      .first_stage (u_detect.commit_sync.first_stage),
      .seen        (u_detect.commit_seen),
      .source      ({committed_enable, committed_threshold_sync, committed_threshold_b, committed_root,
                     committed_pn_seed, committed_holdoff, committed_peak_ratio, committed_echo_ratio}),
      .target      ({u_detect.enable, threshold_sync, threshold_b, root,
                     pn_seed, u_detect.holdoff, u_detect.peak_ratio, u_detect.echo_ratio}),
      .early       (configuration_early),
      .late        (configuration_late)
    );

    always_comb begin
      load_after_resets: cover (u_monitor.took && core_reset_again && ring_reset_again && core_reset_n && ring_reset_n);
    end
  end else begin : status
    crossing_monitor #(
      .WIDTH        (100),
      .CHECK_WINDOW (PROPERTY == "window"),
      .CHECK_WHOLE  (PROPERTY == "whole")
    ) u_monitor (
      .step        (step),
      .clock       (clk_ring),
      .reset_n     (ring_reset_n),
      .take        (u_slice.snapshot_copy),
      .first_stage (u_slice.snapshot_sync.first_stage),
      .seen        (u_slice.snapshot_seen),
      .source      ({snapshot_state, snapshot_loaded, snapshot_records, snapshot_dropped,
                     snapshot_timing, snapshot_cycles}),
      .target      ({u_slice.status_state, u_slice.status_loaded, u_slice.status_records, u_slice.status_dropped,
                     u_slice.status_timing, u_slice.status_cycles}),
      .early       (status_early),
      .late        (status_late)
    );

    always_comb begin
      copy_after_resets: cover (u_monitor.took && core_reset_again && ring_reset_again && core_reset_n && ring_reset_n);
    end
  end

endmodule
