// Result record assembly and the eight-word output FIFO with valid/ready.
module result_port (
  input  logic        clock,
  input  logic        reset_n,

  // RECORD, FIELDS HELD FOR SIX CYCLES FROM record_valid
  input  logic        record_valid,
  input  logic [7:0]  record_sequence,
  input  logic [7:0]  record_dropped_count,
  input  logic [31:0] record_timing,
  input  logic [15:0] record_theta,
  input  logic [3:0]  record_offset,
  input  logic [10:0] record_signal1,
  input  logic [10:0] record_signal2,
  input  logic [10:0] record_signal3,
  input  logic [10:0] record_sync_position,
  input  logic [15:0] record_sync_cycles,
  input  logic [15:0] record_signal_cycles,
  output logic        record_dropped,

  // RESULT PORT
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready
);

  // WORD SEQUENCE
  logic [2:0]  word_count;
  logic        writing;
  logic        accept;
  logic [31:0] word;
  logic [3:0]  used;

  assign accept = record_valid && (used <= 4'd2);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writing        <= 1'b0;
      word_count     <= 3'd0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= record_valid && !accept;
      if (accept) begin
        writing    <= 1'b1;
        word_count <= 3'd0;
      end else if (writing) begin
        writing    <= word_count != 3'd5;
        word_count <= word_count + 3'd1;
      end
    end
  end

  // Word 0 is formed in the cycle of record_valid because the sequence and drop counts move on at its end.
  logic [7:0] header_sequence;
  logic [7:0] header_dropped;

  always_ff @(posedge clock) begin
    if (record_valid) begin
      header_sequence <= record_sequence;
      header_dropped  <= record_dropped_count;
    end
  end

  // The fields from detection control, which sits at the far (west) end of the block, are taken into
  // registers here in the cycle of record_valid, so that the 4 to 5 mm between the two units is crossed
  // by a register-to-register path with only the load enable behind it, and the word multiplexer and
  // the FIFO's entry multiplexers start from local registers. Detection control changes these fields
  // only in a later bootstrap, so the words are those of the record. Theta and the offset come from
  // units at this end and are read directly.
  logic [31:0] field_timing;
  logic [10:0] field_signal1;
  logic [10:0] field_signal2;
  logic [10:0] field_signal3;
  logic [10:0] field_sync_position;
  logic [15:0] field_sync_cycles;
  logic [15:0] field_signal_cycles;

  always_ff @(posedge clock) begin
    if (record_valid) begin
      field_timing        <= record_timing;
      field_signal1       <= record_signal1;
      field_signal2       <= record_signal2;
      field_signal3       <= record_signal3;
      field_sync_position <= record_sync_position;
      field_sync_cycles   <= record_sync_cycles;
      field_signal_cycles <= record_signal_cycles;
    end
  end

  always_comb begin
    case (word_count)
      3'd0:    word = {8'hB5, header_sequence, header_dropped, 8'd4};
      3'd1:    word = field_timing;
      3'd2:    word = {8'd0, {4{record_offset[3]}}, record_offset, record_theta};
      3'd3:    word = {5'd0, field_signal2, 5'd0, field_signal1};
      3'd4:    word = {5'd0, field_sync_position, 5'd0, field_signal3};
      default: word = {field_signal_cycles, field_sync_cycles};
    endcase
  end

  // OUTPUT FIFO
  // Entry 0 drives the port, and the others shift towards it, so every output comes straight from a register.
  // Both next values of an entry are formed from the fill level alone, and res_ready, which arrives late,
  // only picks one of them.
  logic [32:0] entry [8];
  logic [32:0] entry_kept [8];
  logic [32:0] entry_shifted [8];
  logic        pop;
  logic        push;
  logic [3:0]  used_after_pop;

  assign pop            = res_valid && res_ready;
  assign push           = writing;
  assign used_after_pop = used - {3'd0, pop};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      used <= 4'd0;
    end else begin
      used <= used_after_pop + {3'd0, push};
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      entry_shifted[i] = entry[i + 1];
    end
    entry_shifted[7] = entry[7];
    for (int i = 0; i < 8; i++) begin
      entry_kept[i] = entry[i];
      if (push && used == 4'(i)) begin
        entry_kept[i] = {word_count == 3'd5, word};
      end
      if (push && used == 4'(i + 1)) begin
        entry_shifted[i] = {word_count == 3'd5, word};
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      entry[i] <= pop ? entry_shifted[i] : entry_kept[i];
    end
  end

  // res_last is a register of its own, equal in every cycle to res_valid AND the last-word bit of entry 0, so
  // that the port has one clock-to-output path; as a gate after both, its earliest arrival was 0.358 ns before
  // the latest at ss, which a timing view with one arc for each port does not show (make check-views, run r8).
  // The entries have no reset, so the bit is qualified by the next res_valid to be defined from reset on.
  logic next_valid;
  assign next_valid = (used_after_pop + {3'd0, push}) != 4'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= next_valid;
      res_last  <= next_valid & (pop ? entry_shifted[0][32] : entry_kept[0][32]);
    end
  end

  assign res_data = entry[0][31:0];

endmodule
