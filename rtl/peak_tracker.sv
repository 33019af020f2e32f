// Magnitudes, the two largest peaks and the mean over the last stage of the inverse transform.
module peak_tracker (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        peak_valid,
  input  logic [8:0]  peak_cycle,                   // c: samples 2c, 2c+1, 2c+1024, 2c+1025
  input  logic [31:0] peak_data0,
  input  logic [31:0] peak_data1,
  input  logic [31:0] peak_data2,
  input  logic [31:0] peak_data3,

  output logic        done,
  output logic [15:0] first_magnitude,
  output logic [10:0] first_position,
  output logic [15:0] second_magnitude,
  output logic [10:0] second_position,
  output logic [15:0] mean
);

  // MAGNITUDE
  logic [31:0] lane_data [4];
  logic [15:0] absolute_re [4];
  logic [15:0] absolute_im [4];
  logic [15:0] larger [4];
  logic [15:0] smaller [4];
  logic [15:0] magnitude [4];
  logic [2:0]  stage_valid;
  logic [2:0]  stage_first;
  logic [2:0]  stage_last;
  logic [8:0]  stage_cycle [2];
  logic [9:0]  cycle_number;
  logic        replay;
  logic [15:0] opening [4];

  assign lane_data[0] = peak_data0;
  assign lane_data[1] = peak_data1;
  assign lane_data[2] = peak_data2;
  assign lane_data[3] = peak_data3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], peak_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_first    <= {stage_first[1:0], peak_cycle == 9'd0};
    stage_last     <= {stage_last[1:0], peak_cycle == 9'd511};
    stage_cycle[0] <= peak_cycle;
    stage_cycle[1] <= stage_cycle[0];
    cycle_number   <= replay ? 10'd512 : {1'b0, stage_cycle[1]};
    for (int i = 0; i < 4; i++) begin
      absolute_re[i] <= lane_data[i][15] ? 16'd0 - lane_data[i][15:0] : lane_data[i][15:0];
      absolute_im[i] <= lane_data[i][31] ? 16'd0 - lane_data[i][31:16] : lane_data[i][31:16];
      larger[i]      <= (absolute_re[i] > absolute_im[i]) ? absolute_re[i] : absolute_im[i];
      smaller[i]     <= (absolute_re[i] > absolute_im[i]) ? absolute_im[i] : absolute_re[i];
      magnitude[i]   <= replay ? opening[i ^ 2] : larger[i] + {1'b0, smaller[i][15:1]};
    end
  end

  // NEIGHBOUR RULE
  // Cycle c decides samples 2c-1 and 2c in the lower half and 2c+1023 and 2c+1024 in the upper half. The first
  // cycle's magnitudes are kept, and one extra cycle after c = 511 replays them as c = 512 to close the wrap.
  // The replay is loaded into the magnitude registers themselves, so that no select lies between them and
  // the comparisons.
  logic        wrap_cycle;
  logic        neighbour_valid;
  logic [15:0] previous [4];
  logic [10:0] odd_position_low;
  logic [10:0] even_position_low;
  logic [10:0] odd_position_high;
  logic [10:0] even_position_high;
  logic [26:0] candidate_low;
  logic [26:0] candidate_high;

  assign replay = stage_valid[2] & stage_last[2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wrap_cycle <= 1'b0;
    end else begin
      wrap_cycle <= replay;
    end
  end

  assign neighbour_valid    = wrap_cycle | (stage_valid[2] & ~stage_first[2]);
  assign even_position_low  = {cycle_number, 1'b0};
  assign odd_position_low   = even_position_low - 11'd1;
  assign even_position_high = even_position_low + 11'd1024;
  assign odd_position_high  = even_position_low + 11'd1023;

  always_comb begin
    candidate_low  = '0;
    candidate_high = '0;
    if (neighbour_valid) begin
      if (previous[1] > previous[0] && previous[1] >= magnitude[0]) begin
        candidate_low = {previous[1], ~odd_position_low};
      end else if (magnitude[0] > previous[1] && magnitude[0] >= magnitude[1]) begin
        candidate_low = {magnitude[0], ~even_position_low};
      end
      if (previous[3] > previous[2] && previous[3] >= magnitude[2]) begin
        candidate_high = {previous[3], ~odd_position_high};
      end else if (magnitude[2] > previous[3] && magnitude[2] >= magnitude[3]) begin
        candidate_high = {magnitude[2], ~even_position_high};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[2]) begin
      previous <= magnitude;
    end
    if (stage_valid[2] && stage_first[2]) begin
      opening <= magnitude;
    end
  end

  // PAIR ORDER
  // A key is the magnitude over the inverted position, so a larger key is the larger peak or, between equal
  // magnitudes, the lower position. Key zero means no peak, because a peak is above its left neighbour.
  logic [26:0] pair_high;
  logic [26:0] pair_low;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_wrap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_wrap  <= 1'b0;
    end else begin
      pair_valid <= neighbour_valid;
      pair_first <= stage_valid[2] & stage_first[2];
      pair_wrap  <= wrap_cycle;
    end
  end

  always_ff @(posedge clock) begin
    pair_high <= (candidate_low > candidate_high) ? candidate_low : candidate_high;
    pair_low  <= (candidate_low > candidate_high) ? candidate_high : candidate_low;
  end

  // SUM OF MAGNITUDES
  logic [16:0] half_sum [2];
  logic [17:0] cycle_sum;
  logic [1:0]  sum_valid;
  logic [1:0]  sum_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[0], stage_valid[2]};
    end
  end

  always_ff @(posedge clock) begin
    sum_first   <= {sum_first[0], stage_first[2]};
    half_sum[0] <= {1'b0, magnitude[0]} + {1'b0, magnitude[1]};
    half_sum[1] <= {1'b0, magnitude[2]} + {1'b0, magnitude[3]};
    cycle_sum   <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
  end

  // COMPARE AND REPLACE
  // The best pair, its positions and the sum are one-cycle loops: these registers form the peak_loop skew
  // group and must share one clock latency.
  logic [26:0] best_first;
  logic [26:0] best_second;
  logic [27:0] magnitude_sum;

  always_ff @(posedge clock) begin
    if (pair_first) begin
      best_first  <= '0;
      best_second <= '0;
    end else if (pair_valid) begin
      if (pair_high > best_first) begin
        best_first  <= pair_high;
        best_second <= (pair_low > best_first) ? pair_low : best_first;
      end else if (pair_high > best_second) begin
        best_second <= pair_high;
      end
    end
    if (sum_valid[1]) begin
      magnitude_sum <= (sum_first[1] ? 28'd0 : magnitude_sum) + {10'd0, cycle_sum};
    end
  end

  // RESULT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= pair_wrap;
    end
  end

  assign first_magnitude  = best_first[26:11];
  assign first_position   = ~best_first[10:0];
  assign second_magnitude = best_second[26:11];
  assign second_position  = ~best_second[10:0];
  assign mean             = magnitude_sum[26:11];

endmodule
