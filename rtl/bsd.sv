// ATSC 3.0 bootstrap detector.
module bsd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_dfe,
  input  logic        rst_dfe_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [11:0] dfe_i,
  input  logic [11:0] dfe_q,
  input  logic        dfe_valid,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  assign scan_out = 10'd0;

  // RESETS
  // Either FIFO side is reset by both resets, so the pointers never disagree. The read side's reset also
  // tells the core that the front end restarted.
  logic core_reset_n;
  logic ring_reset_n;
  logic fifo_read_reset_n;
  logic fifo_write_reset_n;
  logic fifo_reset_in_n;
  logic restart;

  assign fifo_reset_in_n = rst_core_n & rst_dfe_n;
  assign restart         = ~fifo_read_reset_n;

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

  reset_sync u_fifo_read_reset (
    .clock       (clk_core),
    .reset_in_n  (fifo_reset_in_n),
    .reset_out_n (fifo_read_reset_n)
  );

  reset_sync u_fifo_write_reset (
    .clock       (clk_dfe),
    .reset_in_n  (fifo_reset_in_n),
    .reset_out_n (fifo_write_reset_n)
  );

  // SAMPLE PATH
  logic        sample_valid;
  logic [23:0] sample_data;
  logic        sample_ready;

  sample_fifo u_fifo (
    .write_clock   (clk_dfe),
    .write_reset_n (fifo_write_reset_n),
    .write_valid   (dfe_valid),
    .write_data    ({dfe_q, dfe_i}),
    .read_clock    (clk_core),
    .read_reset_n  (fifo_read_reset_n),
    .read_valid    (sample_valid),
    .read_data     (sample_data),
    .read_ready    (sample_ready)
  );

  logic [3:0]  store_shift;
  logic        bundle_valid;
  logic [31:0] bundle_index;
  logic [23:0] bundle_x;
  logic [7:0]  bundle_s;
  logic [23:0] bundle_x520;
  logic [7:0]  bundle_s520;
  logic [23:0] bundle_x504;
  logic [23:0] bundle_x1008;
  logic        newest_valid;
  logic [31:0] newest_index;
  logic        copy_hold;
  logic [31:0] copy_next;
  logic        copy_read_enable;
  logic [31:0] copy_read_index;
  logic [23:0] copy_read_data;
  logic        copy_read_data_valid;

  ring_buffer u_ring (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .restart              (restart),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_ready         (sample_ready),
    .store_shift          (store_shift),
    .bundle_valid         (bundle_valid),
    .bundle_index         (bundle_index),
    .bundle_x             (bundle_x),
    .bundle_s             (bundle_s),
    .bundle_x520          (bundle_x520),
    .bundle_s520          (bundle_s520),
    .bundle_x504          (bundle_x504),
    .bundle_x1008         (bundle_x1008),
    .newest_valid         (newest_valid),
    .newest_index         (newest_index),
    .copy_hold            (copy_hold),
    .copy_next            (copy_next),
    .copy_read_enable     (copy_read_enable),
    .copy_read_index      (copy_read_index),
    .copy_read_data       (copy_read_data),
    .copy_read_data_valid (copy_read_data_valid)
  );

  // CORRELATOR
  logic [11:0] threshold_sync;
  logic [11:0] threshold_b;
  logic        metric_valid;
  logic [31:0] metric_index;
  logic        sync_cross;
  logic        b_cross;
  logic        angle_start;
  logic        angle_valid;
  logic [15:0] angle;

  correlator u_corr (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .restart        (restart),
    .bundle_valid   (bundle_valid),
    .bundle_index   (bundle_index),
    .bundle_x       (bundle_x),
    .bundle_s       (bundle_s),
    .bundle_x520    (bundle_x520),
    .bundle_s520    (bundle_s520),
    .bundle_x504    (bundle_x504),
    .bundle_x1008   (bundle_x1008),
    .store_shift    (store_shift),
    .threshold_sync (threshold_sync),
    .threshold_b    (threshold_b),
    .metric_valid   (metric_valid),
    .metric_index   (metric_index),
    .sync_cross     (sync_cross),
    .b_cross        (b_cross),
    .angle_start    (angle_start),
    .angle_valid    (angle_valid),
    .angle          (angle)
  );

  // COPY AND DEROTATION
  logic        window_arm;
  logic [31:0] window_start;
  logic        copy_start;
  logic [15:0] theta;
  logic        copy_busy;
  logic        copy_done;
  logic        copy_write_valid;
  logic [10:0] copy_write_address;
  logic [31:0] copy_write_data;

  derotator u_derot (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .restart              (restart),
    .window_arm           (window_arm),
    .window_start         (window_start),
    .copy_start           (copy_start),
    .theta                (theta),
    .copy_busy            (copy_busy),
    .copy_done            (copy_done),
    .newest_valid         (newest_valid),
    .newest_index         (newest_index),
    .copy_hold            (copy_hold),
    .copy_next            (copy_next),
    .copy_read_enable     (copy_read_enable),
    .copy_read_index      (copy_read_index),
    .copy_read_data       (copy_read_data),
    .copy_read_data_valid (copy_read_data_valid),
    .copy_write_valid     (copy_write_valid),
    .copy_write_address   (copy_write_address),
    .copy_write_data      (copy_write_data)
  );

  // TRANSFORM ENGINE
  logic             pass_start;
  logic [1:0]       pass_kind;
  logic             pass_done;
  logic [3:0]       block_exponent;
  logic             bin_valid;
  logic [11:0]      bin_frequency;
  logic [31:0]      bin_data;
  logic [3:0]       integer_offset;
  logic             reference_start;
  logic [11:0]      reference_first_element;
  logic             reference_step;
  logic [10:0]      reference_angle0;
  logic             reference_zero0;
  logic [10:0]      reference_angle1;
  logic             reference_zero1;
  logic             peak_valid;
  logic [8:0]       peak_cycle;
  logic [31:0]      peak_data0;
  logic [31:0]      peak_data1;
  logic [31:0]      peak_data2;
  logic [31:0]      peak_data3;
  logic             engine_clock;
  logic [3:0]       read_enable;
  logic [3:0][10:0] read_address;
  logic [3:0][31:0] read_data;
  logic [3:0]       write_enable;
  logic [3:0][10:0] write_address;
  logic [3:0][31:0] write_data;
  logic [10:0]      twiddle_angle0;
  logic [10:0]      twiddle_angle1;
  logic [31:0]      twiddle0;
  logic [31:0]      twiddle1;
  logic             scale;
  logic [10:0]      ramp_angle;

  fft_control u_fft_control (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .restart                 (restart),
    .test_mode               (test_mode),
    .pass_start              (pass_start),
    .pass_kind               (pass_kind),
    .pass_done               (pass_done),
    .block_exponent          (block_exponent),
    .copy_write_valid        (copy_write_valid),
    .copy_write_address      (copy_write_address),
    .copy_write_data         (copy_write_data),
    .bin_valid               (bin_valid),
    .bin_frequency           (bin_frequency),
    .bin_data                (bin_data),
    .ramp_angle              (ramp_angle),
    .integer_offset          (integer_offset),
    .reference_start         (reference_start),
    .reference_first_element (reference_first_element),
    .reference_step          (reference_step),
    .reference_angle0        (reference_angle0),
    .reference_zero0         (reference_zero0),
    .reference_angle1        (reference_angle1),
    .reference_zero1         (reference_zero1),
    .peak_valid              (peak_valid),
    .peak_cycle              (peak_cycle),
    .peak_data0              (peak_data0),
    .peak_data1              (peak_data1),
    .peak_data2              (peak_data2),
    .peak_data3              (peak_data3),
    .engine_clock            (engine_clock),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .readout_data            (read_data[1]),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .write_data              (write_data),
    .twiddle_angle0          (twiddle_angle0),
    .twiddle_angle1          (twiddle_angle1),
    .scale                   (scale)
  );

  fft_memory u_fft_memory (
    .clock              (clk_core),
    .copy_write_valid   (copy_write_valid),
    .copy_write_address (copy_write_address),
    .copy_write_data    (copy_write_data),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  twiddle_rom u_tw0 (
    .clock  (engine_clock),
    .angle  (twiddle_angle0),
    .phasor (twiddle0)
  );

  twiddle_rom u_tw1 (
    .clock  (engine_clock),
    .angle  (twiddle_angle1),
    .phasor (twiddle1)
  );

  butterfly u_fly0 (
    .clock      (engine_clock),
    .scale      (scale),
    .a          (read_data[0]),
    .b          (read_data[1]),
    .twiddle    (twiddle0),
    .sum        (write_data[0]),
    .difference (write_data[1])
  );

  butterfly u_fly1 (
    .clock      (engine_clock),
    .scale      (scale),
    .a          (read_data[2]),
    .b          (read_data[3]),
    .twiddle    (twiddle1),
    .sum        (write_data[2]),
    .difference (write_data[3])
  );

  // REFERENCE AND OFFSET SEARCH
  logic [10:0] root;
  logic [15:0] pn_seed;
  logic        configuration_loaded;
  logic        bootstrap_start;
  logic        search_start;
  logic        search_done;
  logic        ramp_step;
  logic        pn_product;
  logic        pn_product_valid;

  zc_generator u_zc (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .setup_start             (configuration_loaded),
    .root                    (root),
    .pn_seed                 (pn_seed),
    .bootstrap_start         (bootstrap_start),
    .search_start            (search_start),
    .search_step             (ramp_step),
    .search_angle            (ramp_angle),
    .search_product          (pn_product),
    .search_product_valid    (pn_product_valid),
    .reference_start         (reference_start),
    .reference_first_element (reference_first_element),
    .reference_step          (reference_step),
    .reference_angle0        (reference_angle0),
    .reference_zero0         (reference_zero0),
    .reference_angle1        (reference_angle1),
    .reference_zero1         (reference_zero1)
  );

  // The read-out pass leaves the first engine twiddle table free, so it turns the search's phase ramp.
  offset_search u_search (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .start            (search_start),
    .bin_valid        (bin_valid),
    .bin_frequency    (bin_frequency),
    .bin_data         (bin_data),
    .ramp_step        (ramp_step),
    .ramp_phasor      (twiddle0),
    .pn_product       (pn_product),
    .pn_product_valid (pn_product_valid),
    .done             (search_done),
    .integer_offset   (integer_offset)
  );

  // PEAKS
  logic        peak_done;
  logic [15:0] first_magnitude;
  logic [10:0] first_position;
  logic [15:0] second_magnitude;
  logic [10:0] second_position;
  logic [15:0] mean;

  peak_tracker u_peak (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .peak_valid       (peak_valid),
    .peak_cycle       (peak_cycle),
    .peak_data0       (peak_data0),
    .peak_data1       (peak_data1),
    .peak_data2       (peak_data2),
    .peak_data3       (peak_data3),
    .done             (peak_done),
    .first_magnitude  (first_magnitude),
    .first_position   (first_position),
    .second_magnitude (second_magnitude),
    .second_position  (second_position),
    .mean             (mean)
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
  logic        record_valid;
  logic        record_dropped;
  logic [7:0]  record_sequence;
  logic [7:0]  record_dropped_count;
  logic [31:0] record_timing;
  logic [10:0] record_signal1;
  logic [10:0] record_signal2;
  logic [10:0] record_signal3;
  logic [10:0] record_sync_position;
  logic [15:0] record_sync_cycles;
  logic [15:0] record_signal_cycles;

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
    .configuration_loaded     (configuration_loaded),
    .metric_valid             (metric_valid),
    .metric_index             (metric_index),
    .sync_cross               (sync_cross),
    .b_cross                  (b_cross),
    .angle_start              (angle_start),
    .angle_valid              (angle_valid),
    .angle                    (angle),
    .newest_valid             (newest_valid),
    .newest_index             (newest_index),
    .window_arm               (window_arm),
    .window_start             (window_start),
    .copy_start               (copy_start),
    .theta                    (theta),
    .copy_done                (copy_done),
    .pass_start               (pass_start),
    .pass_kind                (pass_kind),
    .pass_done                (pass_done),
    .bootstrap_start          (bootstrap_start),
    .search_start             (search_start),
    .search_done              (search_done),
    .peak_done                (peak_done),
    .first_magnitude          (first_magnitude),
    .first_position           (first_position),
    .second_magnitude         (second_magnitude),
    .second_position          (second_position),
    .mean                     (mean),
    .record_valid             (record_valid),
    .record_dropped           (record_dropped),
    .record_sequence          (record_sequence),
    .record_dropped_count     (record_dropped_count),
    .record_timing            (record_timing),
    .record_signal1           (record_signal1),
    .record_signal2           (record_signal2),
    .record_signal3           (record_signal3),
    .record_sync_position     (record_sync_position),
    .record_sync_cycles       (record_sync_cycles),
    .record_signal_cycles     (record_signal_cycles)
  );

  // RESULT PORT
  result_port u_result (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .record_valid         (record_valid),
    .record_sequence      (record_sequence),
    .record_dropped_count (record_dropped_count),
    .record_timing        (record_timing),
    .record_theta         (theta),
    .record_offset        (integer_offset),
    .record_signal1       (record_signal1),
    .record_signal2       (record_signal2),
    .record_signal3       (record_signal3),
    .record_sync_position (record_sync_position),
    .record_sync_cycles   (record_sync_cycles),
    .record_signal_cycles (record_signal_cycles),
    .record_dropped       (record_dropped),
    .res_data             (res_data),
    .res_valid            (res_valid),
    .res_last             (res_last),
    .res_ready            (res_ready)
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
    .ring_out_valid           (ring_out_valid),
    .ring_out_write           (ring_out_write),
    .ring_out_done            (ring_out_done),
    .ring_out_addr            (ring_out_addr),
    .ring_out_data            (ring_out_data),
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

endmodule
