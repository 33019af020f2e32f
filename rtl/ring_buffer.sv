// Sample ring of 2,048 words in four banks, with its writer, the lagged reads for the correlator and the copy reads.
module ring_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,

  // SAMPLES FROM THE FIFO
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  output logic        sample_ready,

  // CORRELATOR
  input  logic [3:0]  store_shift,
  output logic        bundle_valid,
  output logic [31:0] bundle_index,
  output logic [23:0] bundle_x,
  output logic [7:0]  bundle_s,
  output logic [23:0] bundle_x520,
  output logic [7:0]  bundle_s520,
  output logic [23:0] bundle_x504,
  output logic [23:0] bundle_x1008,

  // COPY
  output logic        newest_valid,
  output logic [31:0] newest_index,
  input  logic        copy_hold,
  input  logic [31:0] copy_next,
  input  logic        copy_read_enable,
  input  logic [31:0] copy_read_index,
  output logic [23:0] copy_read_data,
  output logic        copy_read_data_valid
);

  // SEQUENCE
  // One sample takes ten cycles: read the old word, read the three lagged words, write, then hand the bundle
  // over. The correlator has updated the store scale of the previous sample by the write step.
  logic [31:0] sample_index;                // index of the next sample to write
  logic [11:0] fill;                        // samples written since the restart, saturating at 2048
  logic [3:0]  step;
  logic        writer_allowed;
  logic        start;
  logic [31:0] current_index;
  logic [23:0] current_sample;
  logic        has_504;
  logic        has_520;
  logic        has_1008;
  logic        has_2048;
  logic [31:0] distance_to_copy;

  assign distance_to_copy = sample_index - copy_next;
  assign start            = sample_valid & writer_allowed & (step == 4'd0) & ~restart;
  assign sample_ready     = start;

  // The copy limit is registered, so a new window_arm takes effect one cycle later.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writer_allowed <= 1'b0;
    end else begin
      writer_allowed <= ~copy_hold | distance_to_copy[31] | (distance_to_copy[31:11] == 21'd0);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_index <= 32'd0;
      fill         <= 12'd0;
      step         <= 4'd0;
    end else if (restart) begin
      sample_index <= 32'd0;
      fill         <= 12'd0;
      step         <= 4'd0;
    end else if (start) begin
      sample_index <= sample_index + 32'd1;
      fill         <= fill[11] ? fill : fill + 12'd1;
      step         <= 4'd1;
    end else if (step != 4'd0) begin
      step         <= (step == 4'd9) ? 4'd0 : step + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      current_index  <= sample_index;
      current_sample <= sample_data;
      has_504        <= (fill >= 12'd504);
      has_520        <= (fill >= 12'd520);
      has_1008       <= (fill >= 12'd1008);
      has_2048       <= fill[11];
    end
  end

  // PORT 0 REQUESTS
  logic [1:0]  request_bank;
  logic [8:0]  request_row;
  logic [8:0]  current_row;
  logic        port0_active;
  logic        port0_write;
  logic [31:0] port0_write_data;
  logic [3:0]  port0_enable;

  assign current_row  = current_index[10:2];
  assign request_bank = start ? sample_index[1:0] : current_index[1:0];
  assign port0_active = start | (step >= 4'd1 && step <= 4'd4);
  assign port0_write  = (step == 4'd4);

  always_comb begin
    case (step)
      4'd1:    request_row = current_row - 9'd130;
      4'd2:    request_row = current_row - 9'd126;
      4'd3:    request_row = current_row - 9'd252;
      4'd4:    request_row = current_row;
      default: request_row = sample_index[10:2];
    endcase
  end

  for (genvar b = 0; b < 4; b++) begin : port0_select
    assign port0_enable[b] = port0_active & (request_bank == b);
  end

  // PORT 1 REQUESTS
  logic [3:0] port1_enable;

  for (genvar b = 0; b < 4; b++) begin : port1_select
    assign port1_enable[b] = copy_read_enable & (copy_read_index[1:0] == b);
  end

  // BANKS
  logic [31:0] port0_read_data [4];
  logic [31:0] port1_read_data [4];

  sram_512x32 bank0 (
    .clock            (clock),
    .port0_enable     (port0_enable[0]),
    .port0_write      (port0_write),
    .port0_mask       (4'hf),
    .port0_address    (request_row),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[0]),
    .port1_enable     (port1_enable[0]),
    .port1_address    (copy_read_index[10:2]),
    .port1_read_data  (port1_read_data[0])
  );

  sram_512x32 bank1 (
    .clock            (clock),
    .port0_enable     (port0_enable[1]),
    .port0_write      (port0_write),
    .port0_mask       (4'hf),
    .port0_address    (request_row),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[1]),
    .port1_enable     (port1_enable[1]),
    .port1_address    (copy_read_index[10:2]),
    .port1_read_data  (port1_read_data[1])
  );

  sram_512x32 bank2 (
    .clock            (clock),
    .port0_enable     (port0_enable[2]),
    .port0_write      (port0_write),
    .port0_mask       (4'hf),
    .port0_address    (request_row),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[2]),
    .port1_enable     (port1_enable[2]),
    .port1_address    (copy_read_index[10:2]),
    .port1_read_data  (port1_read_data[2])
  );

  sram_512x32 bank3 (
    .clock            (clock),
    .port0_enable     (port0_enable[3]),
    .port0_write      (port0_write),
    .port0_mask       (4'hf),
    .port0_address    (request_row),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[3]),
    .port1_enable     (port1_enable[3]),
    .port1_address    (copy_read_index[10:2]),
    .port1_read_data  (port1_read_data[3])
  );

  // PORT 0 READ DATA
  logic [31:0] port0_word;
  logic [23:0] old_sample;

  assign port0_word = port0_read_data[current_index[1:0]];

  always_ff @(posedge clock) begin
    if (step == 4'd3) begin
      old_sample <= has_2048 ? port0_word[23:0] : 24'd0;
    end
  end

  // STORED VALUE
  // Saturated 4-bit copy of the overwritten sample, scaled by the store shift of the previous sample.
  logic signed [11:0] old_i;
  logic signed [11:0] old_q;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic [3:0]         stored_i;
  logic [3:0]         stored_q;

  assign old_i     = old_sample[11:0];
  assign old_q     = old_sample[23:12];
  assign shifted_i = old_i >>> store_shift;
  assign shifted_q = old_q >>> store_shift;

  always_comb begin
    if (shifted_i > 12'sd7) begin
      stored_i = 4'h7;
    end else if (shifted_i < -12'sd8) begin
      stored_i = 4'h8;
    end else begin
      stored_i = shifted_i[3:0];
    end

    if (shifted_q > 12'sd7) begin
      stored_q = 4'h7;
    end else if (shifted_q < -12'sd8) begin
      stored_q = 4'h8;
    end else begin
      stored_q = shifted_q[3:0];
    end
  end

  assign port0_write_data = {stored_q, stored_i, current_sample};

  // BUNDLE
  // Operands stay put for eight cycles after bundle_valid, since the next sample reaches its write step
  // no earlier than that.
  always_ff @(posedge clock) begin
    if (step == 4'd4) begin
      bundle_index <= current_index;
      bundle_x     <= current_sample;
      bundle_s     <= {stored_q, stored_i};
      bundle_x520  <= has_520 ? port0_word[23:0] : 24'd0;
      bundle_s520  <= has_520 ? port0_word[31:24] : 8'd0;
    end
    if (step == 4'd5) begin
      bundle_x504  <= has_504 ? port0_word[23:0] : 24'd0;
    end
    if (step == 4'd6) begin
      bundle_x1008 <= has_1008 ? port0_word[23:0] : 24'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bundle_valid <= 1'b0;
      newest_valid <= 1'b0;
      newest_index <= 32'hffff_ffff;
    end else if (restart) begin
      bundle_valid <= 1'b0;
      newest_valid <= 1'b0;
      newest_index <= 32'hffff_ffff;
    end else begin
      bundle_valid <= (step == 4'd6);
      if (port0_write) begin
        newest_valid <= 1'b1;
        newest_index <= current_index;
      end
    end
  end

  // COPY READ DATA
  logic [1:0] copy_bank [3];
  logic [2:0] copy_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_pending         <= 3'd0;
      copy_read_data_valid <= 1'b0;
    end else begin
      copy_pending         <= {copy_pending[1:0], copy_read_enable};
      copy_read_data_valid <= copy_pending[2];
    end
  end

  always_ff @(posedge clock) begin
    copy_bank[0] <= copy_read_index[1:0];
    copy_bank[1] <= copy_bank[0];
    copy_bank[2] <= copy_bank[1];
    if (copy_pending[2]) begin
      copy_read_data <= port1_read_data[copy_bank[2]][23:0];
    end
  end

endmodule
