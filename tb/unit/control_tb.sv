`timescale 1ns/1ps

// Unit bench of the detection control: the model's crossings in, its attempts, decisions and records out.
module control_tb;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #6.25 clock = ~clock;

  // VECTORS
  string       directory;
  logic [31:0] config_words [8];
  logic [31:0] stream [200000];
  logic [31:0] attempts [100000];
  logic [31:0] records [1000];
  int          errors = 0;

  task automatic check(input string what, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 30) begin
        $display("MISMATCH %s[%0d]: got %08x want %08x at %0t", what, index, got, want, $time);
      end
    end
  endtask

  // DEVICE
  logic        commit_request = 1'b0;
  logic        commit_acknowledge;
  logic        snapshot_request = 1'b0;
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
  logic        configuration_loaded;
  logic        metric_valid = 1'b0;
  logic [31:0] metric_index = '0;
  logic        sync_cross = 1'b0;
  logic        b_cross = 1'b0;
  logic        angle_start;
  logic        angle_valid = 1'b0;
  logic [15:0] angle = '0;
  logic        newest_valid = 1'b0;
  logic [31:0] newest_index = 32'hFFFFFFFF;
  logic        window_arm;
  logic [31:0] window_start;
  logic        copy_start;
  logic [15:0] theta;
  logic        copy_done = 1'b0;
  logic        pass_start;
  logic [1:0]  pass_kind;
  logic        pass_done = 1'b0;
  logic        bootstrap_start;
  logic        search_start;
  logic        search_done = 1'b0;
  logic        peak_done = 1'b0;
  logic [15:0] first_magnitude = '0;
  logic [10:0] first_position = '0;
  logic [15:0] second_magnitude = '0;
  logic [10:0] second_position = '0;
  logic [15:0] mean = '0;
  logic        record_valid;
  logic        record_dropped = 1'b0;
  logic [7:0]  record_sequence;
  logic [7:0]  record_dropped_count;
  logic [31:0] record_timing;
  logic [10:0] record_signal1;
  logic [10:0] record_signal2;
  logic [10:0] record_signal3;
  logic [10:0] record_sync_position;
  logic [15:0] record_sync_cycles;
  logic [15:0] record_signal_cycles;

  detect_control dut (
    .committed_enable         (config_words[0][0]),
    .committed_threshold_sync (config_words[1][11:0]),
    .committed_threshold_b    (config_words[2][11:0]),
    .committed_root           (config_words[3][10:0]),
    .committed_pn_seed        (config_words[4][15:0]),
    .committed_holdoff        (config_words[5][3:0]),
    .committed_peak_ratio     (config_words[6][7:0]),
    .committed_echo_ratio     (config_words[7][7:0]),
    .restart                  (1'b0),
    .*
  );

  // ATTEMPT BOOKKEEPING
  // attempt_base[k] is the word offset of attempt k in attempts.hex: n_c, theta, w0, symbols, outcome, then
  // eight words a symbol (p1, p1 magnitude, p2, p2 magnitude, mean, main, valid, metric check).
  int attempt_count;
  int attempt_base [1000];
  int attempt = -1;
  int symbol = 0;
  int records_seen = 0;

  function automatic int symbol_word(input int which, input int word);
    symbol_word = attempt_base[attempt] + 5 + 8 * which + word;
  endfunction

  // SAMPLES AND METRICS
  // One sample every 13 cycles: the write, then the metric nine cycles later.
  int sample_count;
  int crossing_count;
  int crossing_next = 0;

  task automatic run_samples();
    for (int n = 0; n < sample_count; n++) begin
      @(negedge clock);
      newest_valid = 1'b1;
      newest_index = n;
      repeat (9) @(negedge clock);
      metric_valid = 1'b1;
      metric_index = n;
      sync_cross   = 1'b0;
      b_cross      = 1'b0;
      if (crossing_next < crossing_count && stream[2 + 2*crossing_next] == n) begin
        sync_cross = stream[3 + 2*crossing_next][0];
        b_cross    = stream[3 + 2*crossing_next][1];
        crossing_next++;
      end
      @(negedge clock);
      metric_valid = 1'b0;
      repeat (2) @(negedge clock);
    end
  endtask

  // ANGLE, COPY AND PASSES
  always @(posedge clock) begin
    if (angle_start) begin
      attempt++;
      symbol = 0;
      if (attempt >= attempt_count) begin
        errors++;
        $display("MISMATCH extra attempt at sample %0d", metric_index);
      end else begin
        check("n_c", attempt, dut.seen_index, attempts[attempt_base[attempt]]);
        fork
          begin
            repeat (16) @(negedge clock);
            angle_valid = 1'b1;
            angle = attempts[attempt_base[attempt] + 1][15:0];
            @(negedge clock);
            angle_valid = 1'b0;
          end
        join_none
      end
    end
    if (window_arm && attempt < attempt_count) begin
      check("window", attempt * 4 + symbol, window_start,
            attempts[attempt_base[attempt] + 2] + ((symbol == 0) ? 0 : 3576 + 3072 * (symbol - 1)));
    end
    if (copy_start) begin
      fork
        begin
          logic [31:0] last;
          last = window_start + 2047;
          repeat (2057) @(negedge clock);
          while ($signed(newest_index - last) < 0) @(negedge clock);
          repeat (10) @(negedge clock);
          copy_done = 1'b1;
          @(negedge clock);
          copy_done = 1'b0;
        end
      join_none
    end
    if (pass_start) begin
      fork
        begin
          int kind;
          int length;
          kind = pass_kind;
          length = (kind == 0 || kind == 3) ? 5750 : ((kind == 1) ? 1520 : 1030);
          repeat (length) @(negedge clock);
          pass_done = 1'b1;
          if (kind == 3) begin
            first_magnitude  = attempts[symbol_word(symbol, 1)][15:0];
            first_position   = attempts[symbol_word(symbol, 0)][10:0];
            second_magnitude = attempts[symbol_word(symbol, 3)][15:0];
            second_position  = attempts[symbol_word(symbol, 2)][10:0];
            mean             = attempts[symbol_word(symbol, 4)][15:0];
          end
          @(negedge clock);
          pass_done = 1'b0;
          repeat (8) @(negedge clock);
          if (kind == 1) begin
            search_done = 1'b1;
          end
          if (kind == 3) begin
            peak_done = 1'b1;
          end
          @(negedge clock);
          search_done = 1'b0;
          peak_done   = 1'b0;
        end
      join_none
    end
  end

  // DECISIONS AND RECORDS
  always @(posedge clock) begin
    if (dut.phase == dut.ACT && attempt >= 0 && attempt < attempt_count) begin
      check("symbols", attempt, {31'd0, symbol < attempts[attempt_base[attempt] + 3]}, 32'd1);
      check("valid", attempt * 4 + symbol, {31'd0, dut.symbol_valid}, attempts[symbol_word(symbol, 6)]);
      if (attempts[symbol_word(symbol, 5)] != 32'hFFFFFFFF) begin
        check("main", attempt * 4 + symbol, {21'd0, dut.main_position}, attempts[symbol_word(symbol, 5)]);
      end
      if (symbol != 0) begin
        check("metric check", attempt * 4 + symbol, {31'd0, dut.metric_hit}, attempts[symbol_word(symbol, 7)]);
      end
      symbol = symbol + 1;
    end
    if (record_valid) begin
      check("record sequence", records_seen, {24'd0, record_sequence}, {24'd0, records[1 + 6*records_seen][23:16]});
      check("record timing", records_seen, record_timing, records[2 + 6*records_seen]);
      check("record theta", records_seen, {16'd0, theta}, {16'd0, records[3 + 6*records_seen][15:0]});
      check("record word 3", records_seen, {5'd0, record_signal2, 5'd0, record_signal1}, records[4 + 6*records_seen]);
      check("record word 4", records_seen, {5'd0, record_sync_position, 5'd0, record_signal3},
            records[5 + 6*records_seen]);
      check("record outcome", records_seen, attempts[attempt_base[attempt] + 4], 32'd0);
      if (record_sync_cycles > 16'd21000 || record_signal_cycles > 16'd13000) begin
        errors++;
        $display("MISMATCH cycles %0d %0d over the limit", record_sync_cycles, record_signal_cycles);
      end
      records_seen++;
    end
  end

  function automatic logic snapshot_loaded_now();
    snapshot_loaded_now = dut.loaded;
  endfunction

  initial begin
    int base;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("CONTROL UNIT FAIL: no +vectors");
      $finish;
    end
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/stream.hex"}, stream);
    $readmemh({directory, "/attempts.hex"}, attempts);
    $readmemh({directory, "/records.hex"}, records);
    sample_count   = stream[0];
    crossing_count = stream[1];
    attempt_count  = attempts[0];
    base = 1;
    for (int k = 0; k < attempt_count; k++) begin
      attempt_base[k] = base;
      base += 5 + 8 * attempts[base + 3];
    end

    // The core loads only on a request toggle, which the slice makes after a core reset
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (10) @(negedge clock);
    check("nothing loaded before a request", 0, {31'd0, snapshot_loaded_now()}, 32'd0);
    commit_request = 1'b1;
    repeat (10) @(negedge clock);
    check("acknowledged", 0, {31'd0, commit_acknowledge}, 32'd1);
    check("root loaded", 0, {21'd0, root}, config_words[3]);
    check("seed loaded", 0, {16'd0, pn_seed}, config_words[4]);
    check("threshold loaded", 0, {20'd0, threshold_sync}, config_words[1]);

    run_samples();
    repeat (20000) @(negedge clock);
    check("attempts", 0, attempt + 1, attempt_count);
    check("records", 0, records_seen, records[0]);

    // A core reset leaves the snapshot as it was, answers a request during the reset with the reset values,
    // and acknowledges a commit without a load
    snapshot_request = ~snapshot_request;
    repeat (6) @(negedge clock);
    check("snapshot answered", 0, {31'd0, snapshot_acknowledge}, {31'd0, snapshot_request});
    check("snapshot records", 0, {16'd0, snapshot_records}, records_seen);
    check("snapshot loaded", 0, {31'd0, snapshot_loaded}, 32'd1);
    #3;
    reset_n = 1'b0;
    #1;
    check("snapshot kept at reset", 0, {16'd0, snapshot_records}, records_seen);
    check("snapshot loaded kept at reset", 0, {31'd0, snapshot_loaded}, 32'd1);
    commit_request = ~commit_request;
    snapshot_request = ~snapshot_request;
    repeat (6) @(negedge clock);
    check("snapshot answered in reset", 0, {31'd0, snapshot_acknowledge}, {31'd0, snapshot_request});
    check("snapshot records in reset", 0, {16'd0, snapshot_records}, 32'd0);
    check("snapshot loaded in reset", 0, {31'd0, snapshot_loaded}, 32'd0);
    check("commit acknowledged in reset", 0, {31'd0, commit_acknowledge}, {31'd0, commit_request});
    reset_n = 1'b1;
    repeat (10) @(negedge clock);
    check("no load after the reset alone", 0, {31'd0, snapshot_loaded_now()}, 32'd0);

    if (errors == 0) begin
      $display("CONTROL UNIT PASS (%0d attempts, %0d records)", attempt_count, records_seen);
    end else begin
      $display("CONTROL UNIT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
