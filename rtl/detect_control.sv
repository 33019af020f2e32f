// Search, lock and decode control with windows, holdoff, decisions and the core side of the register crossings.
module detect_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,

  // CONFIGURATION FROM THE RING SLICE
  input  logic        commit_request,               // toggle, clk_ring
  input  logic        committed_enable,
  input  logic [11:0] committed_threshold_sync,
  input  logic [11:0] committed_threshold_b,
  input  logic [10:0] committed_root,
  input  logic [15:0] committed_pn_seed,
  input  logic [3:0]  committed_holdoff,
  input  logic [7:0]  committed_peak_ratio,
  input  logic [7:0]  committed_echo_ratio,
  output logic        commit_acknowledge,           // toggle

  // STATUS TO THE RING SLICE
  input  logic        snapshot_request,             // toggle, clk_ring
  output logic        snapshot_acknowledge,         // toggle
  output logic [2:0]  snapshot_state,
  output logic        snapshot_loaded,
  output logic [15:0] snapshot_records,
  output logic [15:0] snapshot_dropped,
  output logic [31:0] snapshot_timing,
  output logic [31:0] snapshot_cycles,

  // CONFIGURATION IN USE
  output logic [11:0] threshold_sync,
  output logic [11:0] threshold_b,
  output logic [10:0] root,
  output logic [15:0] pn_seed,
  output logic        configuration_loaded,

  // CORRELATOR
  input  logic        metric_valid,
  input  logic [31:0] metric_index,
  input  logic        sync_cross,
  input  logic        b_cross,
  output logic        angle_start,
  input  logic        angle_valid,
  input  logic [15:0] angle,

  // RING AND DEROTATOR
  input  logic        newest_valid,
  input  logic [31:0] newest_index,
  output logic        window_arm,
  output logic [31:0] window_start,
  output logic        copy_start,
  output logic [15:0] theta,
  input  logic        copy_done,

  // ENGINE, GENERATOR, SEARCH AND PEAKS
  output logic        pass_start,
  output logic [1:0]  pass_kind,
  input  logic        pass_done,
  output logic        bootstrap_start,
  output logic        search_start,
  input  logic        search_done,
  input  logic        peak_done,
  input  logic [15:0] first_magnitude,
  input  logic [10:0] first_position,
  input  logic [15:0] second_magnitude,
  input  logic [10:0] second_position,
  input  logic [15:0] mean,

  // RECORD
  output logic        record_valid,
  input  logic        record_dropped,
  output logic [7:0]  record_sequence,
  output logic [7:0]  record_dropped_count,
  output logic [31:0] record_timing,
  output logic [10:0] record_signal1,
  output logic [10:0] record_signal2,
  output logic [10:0] record_signal3,
  output logic [10:0] record_sync_position,
  output logic [15:0] record_sync_cycles,
  output logic [15:0] record_signal_cycles
);

  localparam logic [2:0] SEARCH    = 3'd0;
  localparam logic [2:0] CANDIDATE = 3'd1;
  localparam logic [2:0] SYNC      = 3'd2;
  localparam logic [2:0] SIGNALING = 3'd3;
  localparam logic [2:0] HOLDOFF   = 3'd4;

  localparam logic [3:0] IDLE          = 4'd0;
  localparam logic [3:0] ANGLE         = 4'd1;
  localparam logic [3:0] COPY          = 4'd2;
  localparam logic [3:0] FORWARD       = 4'd3;
  localparam logic [3:0] READOUT       = 4'd4;
  localparam logic [3:0] MULTIPLY      = 4'd5;
  localparam logic [3:0] INVERSE       = 4'd6;
  localparam logic [3:0] ORDER         = 4'd7;
  localparam logic [3:0] ECHO_PRODUCT  = 4'd8;
  localparam logic [3:0] CHOOSE        = 4'd9;
  localparam logic [3:0] PEAK_PRODUCT  = 4'd10;
  localparam logic [3:0] JUDGE         = 4'd11;
  localparam logic [3:0] ACT           = 4'd12;

  logic [2:0]  state;
  logic [3:0]  phase;
  logic [1:0]  symbol;
  logic        idle_search;

  assign idle_search = (state == SEARCH) || (state == HOLDOFF);

  // CONFIGURATION LOAD
  // The committed set is frozen while the request and acknowledge differ, so it is taken in one cycle. A load
  // that raced a commit is repeated, because the new request is seen after the data was taken.
  // During a core reset the acknowledge follows the request without a load, so the handshake never jumps
  // and the slice renews the request once the status shows nothing loaded. The synchronizer is not reset.
  logic commit_seen;
  logic load;
  logic enable;
  logic [3:0] holdoff;
  logic [7:0] peak_ratio;
  logic [7:0] echo_ratio;
  logic loaded;

  sync_cell commit_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (commit_request),
    .data_out (commit_seen)
  );

  assign load = idle_search && !metric_valid && (commit_seen != commit_acknowledge);

  always_ff @(posedge clock) begin
    if (!reset_n || load) begin
      commit_acknowledge <= commit_seen;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loaded               <= 1'b0;
      configuration_loaded <= 1'b0;
    end else begin
      configuration_loaded <= load;
      if (load) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable         <= 1'b1;
      threshold_sync <= 12'hE00;
      threshold_b    <= 12'hE00;
      root           <= 11'd137;
      pn_seed        <= 16'h0001;
      holdoff        <= 4'd1;
      peak_ratio     <= 8'h80;
      echo_ratio     <= 8'h18;
    end else if (load) begin
      enable         <= committed_enable;
      threshold_sync <= committed_threshold_sync;
      threshold_b    <= committed_threshold_b;
      root           <= committed_root;
      pn_seed        <= committed_pn_seed;
      holdoff        <= committed_holdoff;
      peak_ratio     <= committed_peak_ratio;
      echo_ratio     <= committed_echo_ratio;
    end
  end

  // METRIC TRACKING
  // Distances are taken in the cycle of the metric and acted on one cycle later.
  logic        metric_seen;
  logic [31:0] seen_index;
  logic        seen_sync;
  logic        seen_b;
  logic [31:0] b_distance;
  logic [31:0] resume_distance;
  logic [31:0] check_distance;
  logic        b_recent;
  logic        b_active;
  logic [31:0] b_index;
  logic        resume_reached;
  logic        check_inside;
  logic        check_after;
  logic        resume_active;
  logic [31:0] resume_index;
  logic [31:0] check_start;                 // e_i - 256
  logic        metric_hit;
  logic        metric_closed;
  logic        candidate;

  // A metric whose distances were taken in the cycle of a decision used the old references, so only the b
  // tracking takes it.
  logic metric_usable;
  logic after_decision;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      metric_seen    <= 1'b0;
      after_decision <= 1'b0;
    end else begin
      metric_seen    <= metric_valid & ~restart;
      after_decision <= phase == ACT;
    end
  end

  assign metric_usable = metric_seen & ~after_decision;

  // Carry-select subtract for the distance to the last b crossing, which comes late from the correlator.
  logic [16:0] b_distance_low;
  logic [15:0] b_distance_high;
  logic [15:0] b_distance_high_borrowed;

  assign b_distance_low           = {1'b0, metric_index[15:0]} - {1'b0, b_index[15:0]};
  assign b_distance_high          = metric_index[31:16] - b_index[31:16];
  assign b_distance_high_borrowed = metric_index[31:16] - b_index[31:16] - 16'd1;

  always_ff @(posedge clock) begin
    if (metric_valid) begin
      seen_index      <= metric_index;
      seen_sync       <= sync_cross;
      seen_b          <= b_cross;
      b_distance      <= {b_distance_low[16] ? b_distance_high_borrowed : b_distance_high, b_distance_low[15:0]};
      resume_distance <= metric_index - resume_index;
      check_distance  <= metric_index - check_start;
    end
  end

  assign b_recent       = seen_b || (b_active && b_distance <= 32'd2575);
  assign resume_reached = !resume_active || !resume_distance[31];
  assign check_inside   = check_distance <= 32'd512;
  assign check_after    = !check_distance[31] && !check_inside;
  assign candidate      = metric_usable && idle_search && enable && seen_sync && !b_recent && resume_reached;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_active <= 1'b0;
    end else if (restart) begin
      b_active <= 1'b0;
    end else if (metric_seen) begin
      if (seen_b) begin
        b_active <= 1'b1;
      end else if (b_distance > 32'd2575) begin
        b_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (metric_seen && seen_b) begin
      b_index <= seen_index;
    end
  end

  // WINDOWS
  // window_start is the current symbol's window, w0 for the sync symbol and w_i for signaling symbol i.
  // The references of the next window are ready long before the decision that moves to it.
  logic [31:0] window_last;                 // w + 2047, n_c + 4 for the sync symbol
  logic [31:0] next_window;
  logic [31:0] next_last;
  logic [31:0] next_check;
  logic [31:0] holdoff_samples;
  logic [31:0] last_distance;
  logic        window_written;

  assign holdoff_samples = {16'd0, ({2'b0, holdoff} + {1'b0, holdoff, 1'b0}), 10'd0};
  assign last_distance   = newest_index - window_last;
  assign window_written  = newest_valid && !last_distance[31];

  always_ff @(posedge clock) begin
    next_window <= window_start + ((symbol == 2'd0) ? 32'd3576 : 32'd3072);
    next_last   <= next_window + 32'd2047;
    next_check  <= next_window + 32'd1791;
  end

  // DECISION DATAPATH
  // The two peaks are put in cyclic order, then the ratios are tested with a shift-and-add multiplier.
  logic [10:0] forward_distance;
  logic        first_is_later;
  logic        two_peaks;
  logic [15:0] earlier_magnitude;
  logic [15:0] later_magnitude;
  logic [10:0] earlier_position;
  logic [10:0] later_position;
  logic [10:0] spacing;
  logic [11:0] spacing_difference;
  logic        reuse;
  logic        choice;
  logic [15:0] main_magnitude;
  logic [10:0] main_position;
  logic        symbol_valid;
  logic        memory_valid;
  logic [10:0] memory_spacing;
  logic        memory_choice;
  logic        memory_first_later;
  logic [23:0] product;
  logic [23:0] product_operand;
  logic [7:0]  product_ratio;
  logic [2:0]  product_count;
  logic [23:0] scaled_later;
  logic [23:0] scaled_main;

  logic        later_wins;
  logic        spacing_close;

  assign forward_distance   = second_position - first_position;
  assign spacing_difference = {1'b0, spacing} - {1'b0, memory_spacing};
  assign spacing_close      = spacing_difference[11] ? (spacing_difference >= 12'hFFE) : (spacing_difference <= 12'd2);
  assign reuse              = (symbol != 2'd0) && memory_valid && (first_is_later == memory_first_later) && spacing_close;
  assign later_wins         = scaled_later > product;
  assign scaled_later       = {4'd0, later_magnitude, 4'd0};
  assign scaled_main        = {4'd0, main_magnitude, 4'd0};

  // PASS AND SYMBOL SEQUENCE
  logic        engine_finished;
  logic        unit_finished;
  logic [10:0] previous_position;
  logic [15:0] symbol_cycles;
  logic        counting;
  logic [15:0] largest_signal_cycles;
  logic [31:0] sync_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state           <= SEARCH;
      phase           <= IDLE;
      symbol          <= 2'd0;
      resume_active   <= 1'b0;
      angle_start     <= 1'b0;
      window_arm      <= 1'b0;
      copy_start      <= 1'b0;
      pass_start      <= 1'b0;
      pass_kind       <= 2'd0;
      bootstrap_start <= 1'b0;
      search_start    <= 1'b0;
      record_valid    <= 1'b0;
      engine_finished <= 1'b0;
      unit_finished   <= 1'b0;
      metric_hit      <= 1'b0;
      metric_closed   <= 1'b0;
      counting        <= 1'b0;
    end else begin
      angle_start     <= 1'b0;
      window_arm      <= 1'b0;
      copy_start      <= 1'b0;
      pass_start      <= 1'b0;
      bootstrap_start <= 1'b0;
      search_start    <= 1'b0;
      record_valid    <= 1'b0;

      if (pass_done) begin
        engine_finished <= 1'b1;
      end
      if (search_done || peak_done) begin
        unit_finished <= 1'b1;
      end

      if (metric_usable && state == SIGNALING) begin
        if (check_inside && seen_sync) begin
          metric_hit <= 1'b1;
        end
        if (check_after) begin
          metric_closed <= 1'b1;
        end
      end

      if (window_written && phase != IDLE) begin
        counting <= 1'b1;
      end

      if (restart) begin
        state         <= SEARCH;
        phase         <= IDLE;
        resume_active <= 1'b0;
        counting      <= 1'b0;
      end else begin
        if (state == HOLDOFF && metric_usable && resume_reached) begin
          state         <= SEARCH;
          resume_active <= 1'b0;
        end

        case (phase)
          IDLE: begin
            if (candidate) begin
              state           <= CANDIDATE;
              phase           <= ANGLE;
              symbol          <= 2'd0;
              angle_start     <= 1'b1;
              window_arm      <= 1'b1;
              bootstrap_start <= 1'b1;
              counting        <= 1'b0;
            end
          end

          ANGLE: begin
            if (angle_valid) begin
              state      <= SYNC;
              phase      <= COPY;
              copy_start <= 1'b1;
            end
          end

          COPY: begin
            if (copy_done) begin
              phase           <= FORWARD;
              pass_start      <= 1'b1;
              pass_kind       <= 2'd0;
              engine_finished <= 1'b0;
            end
          end

          FORWARD: begin
            if (engine_finished) begin
              engine_finished <= 1'b0;
              unit_finished   <= 1'b0;
              pass_start      <= 1'b1;
              if (symbol == 2'd0) begin
                phase        <= READOUT;
                pass_kind    <= 2'd1;
                search_start <= 1'b1;
              end else begin
                phase        <= MULTIPLY;
                pass_kind    <= 2'd2;
              end
            end
          end

          READOUT: begin
            if (engine_finished && unit_finished) begin
              phase           <= MULTIPLY;
              pass_start      <= 1'b1;
              pass_kind       <= 2'd2;
              engine_finished <= 1'b0;
            end
          end

          MULTIPLY: begin
            if (engine_finished) begin
              phase           <= INVERSE;
              pass_start      <= 1'b1;
              pass_kind       <= 2'd3;
              engine_finished <= 1'b0;
              unit_finished   <= 1'b0;
            end
          end

          INVERSE: begin
            if (engine_finished && unit_finished) begin
              phase <= ORDER;
            end
          end

          ORDER: begin
            phase         <= ECHO_PRODUCT;
            product_count <= 3'd0;
          end

          ECHO_PRODUCT: begin
            product_count <= product_count + 3'd1;
            if (product_count == 3'd7) begin
              phase <= CHOOSE;
            end
          end

          CHOOSE: begin
            phase         <= PEAK_PRODUCT;
            product_count <= 3'd0;
          end

          PEAK_PRODUCT: begin
            product_count <= product_count + 3'd1;
            if (product_count == 3'd7) begin
              phase <= JUDGE;
            end
          end

          JUDGE: begin
            if (symbol == 2'd0 || metric_hit || metric_closed) begin
              phase <= ACT;
            end
          end

          default: begin
            counting <= 1'b0;
            if (!symbol_valid || (symbol != 2'd0 && !metric_hit)) begin
              state         <= HOLDOFF;
              phase         <= IDLE;
              resume_active <= 1'b1;
            end else if (symbol == 2'd3) begin
              state         <= HOLDOFF;
              phase         <= IDLE;
              resume_active <= 1'b1;
              record_valid  <= 1'b1;
            end else begin
              state         <= SIGNALING;
              phase         <= COPY;
              symbol        <= symbol + 2'd1;
              window_arm    <= 1'b1;
              copy_start    <= 1'b1;
              metric_hit    <= 1'b0;
              metric_closed <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // DECISION REGISTERS
  always_ff @(posedge clock) begin
    case (phase)
      ORDER: begin
        two_peaks        <= second_magnitude != 16'd0;
        first_is_later   <= forward_distance[10];
        if (forward_distance[10]) begin
          earlier_magnitude <= second_magnitude;
          earlier_position  <= second_position;
          later_magnitude   <= first_magnitude;
          later_position    <= first_position;
          spacing           <= 11'd0 - forward_distance;
        end else begin
          earlier_magnitude <= first_magnitude;
          earlier_position  <= first_position;
          later_magnitude   <= second_magnitude;
          later_position    <= second_position;
          spacing           <= forward_distance;
        end
        product         <= 24'd0;
        product_operand <= {8'd0, forward_distance[10] ? second_magnitude : first_magnitude};
        product_ratio   <= echo_ratio;
      end

      ECHO_PRODUCT, PEAK_PRODUCT: begin
        if (product_ratio[0]) begin
          product <= product + product_operand;
        end
        product_operand <= product_operand << 1;
        product_ratio   <= product_ratio >> 1;
      end

      CHOOSE: begin
        if (two_peaks && (reuse ? memory_choice : later_wins)) begin
          main_magnitude <= later_magnitude;
          main_position  <= later_position;
        end else if (two_peaks) begin
          main_magnitude <= earlier_magnitude;
          main_position  <= earlier_position;
        end else begin
          main_magnitude <= first_magnitude;
          main_position  <= first_position;
        end
        choice          <= reuse ? memory_choice : later_wins;
        product         <= 24'd0;
        product_operand <= {8'd0, mean};
        product_ratio   <= peak_ratio;
      end

      JUDGE: begin
        symbol_valid <= first_magnitude != 16'd0 && scaled_main >= product;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (phase == IDLE && candidate) begin
      window_start <= seen_index - 32'd2043;
      window_last  <= seen_index + 32'd4;
    end else if (phase == ACT) begin
      window_start <= next_window;
      window_last  <= next_last;
      check_start  <= next_check;
    end
    if (phase == ANGLE && angle_valid) begin
      theta <= angle;
    end
  end

  // RESUME POINT
  // After a failure the search waits HOLDOFF symbols past the start of the next window; after a record it
  // waits for the start of the window that would follow the last signaling symbol.
  always_ff @(posedge clock) begin
    if (phase == ACT) begin
      resume_index <= (symbol_valid && (symbol == 2'd0 || metric_hit)) ? next_window : next_window + holdoff_samples;
    end
  end

  // SYMBOL RESULTS
  logic [15:0] sync_cycles;
  logic [31:0] sync_timing;

  // The main peak is chosen at least nine cycles before the decision, so its timing is added ahead. The
  // window starts within 1024 samples of A's first sample, so the position counts as a signed offset.
  always_ff @(posedge clock) begin
    if (phase == IDLE && candidate) begin
      sync_window <= seen_index - 32'd2043;
    end
    sync_timing <= sync_window + {{21{main_position[10]}}, main_position};
    if (phase == ACT && symbol_valid) begin
      if (symbol == 2'd0) begin
        memory_valid       <= two_peaks;
        memory_spacing     <= spacing;
        memory_choice      <= choice;
        memory_first_later <= first_is_later;
        previous_position  <= main_position;
        record_sync_position <= main_position;
        record_timing      <= sync_timing;
        sync_cycles        <= symbol_cycles;
        largest_signal_cycles <= 16'd0;
      end else begin
        previous_position <= main_position;
        if (symbol_cycles > largest_signal_cycles) begin
          largest_signal_cycles <= symbol_cycles;
        end
        case (symbol)
          2'd1:    record_signal1 <= main_position - previous_position;
          2'd2:    record_signal2 <= main_position - previous_position;
          default: record_signal3 <= main_position - previous_position;
        endcase
      end
    end
  end

  assign record_sync_cycles   = sync_cycles;
  assign record_signal_cycles = largest_signal_cycles;

  // CYCLE COUNTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_cycles <= 16'd0;
    end else if (!counting) begin
      symbol_cycles <= 16'd0;
    end else if (symbol_cycles != 16'hFFFF) begin
      symbol_cycles <= symbol_cycles + 16'd1;
    end
  end

  // RECORD COUNTS
  logic [15:0] records_made;
  logic [15:0] records_dropped;
  logic [31:0] last_timing;
  logic [31:0] last_cycles;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      records_made    <= 16'd0;
      records_dropped <= 16'd0;
      last_timing     <= 32'd0;
      last_cycles     <= 32'd0;
    end else begin
      if (record_valid) begin
        records_made <= records_made + 16'd1;
        last_timing  <= record_timing;
        last_cycles  <= {largest_signal_cycles, sync_cycles};
      end
      if (record_dropped && records_dropped != 16'hFFFF) begin
        records_dropped <= records_dropped + 16'd1;
      end
    end
  end

  assign record_sequence      = records_made[7:0];
  assign record_dropped_count = (records_dropped[15:8] != 8'd0) ? 8'hFF : records_dropped[7:0];

  // STATUS SNAPSHOT
  // The snapshot and its handshake have no reset, so a core reset never changes them while the slice may
  // copy them. During the reset the request is still answered, with the reset values.
  logic snapshot_seen;

  sync_cell snapshot_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (snapshot_request),
    .data_out (snapshot_seen)
  );

  always_ff @(posedge clock) begin
    snapshot_acknowledge <= snapshot_seen;
    if (snapshot_seen != snapshot_acknowledge) begin
      snapshot_state   <= state;
      snapshot_loaded  <= loaded;
      snapshot_records <= records_made;
      snapshot_dropped <= records_dropped;
      snapshot_timing  <= last_timing;
      snapshot_cycles  <= last_cycles;
    end
  end

endmodule
