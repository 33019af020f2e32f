// Differential integer offset search over the bin read-out, eleven candidate shifts.
module offset_search (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        start,                        // with the read-out pass start
  input  logic        bin_valid,                    // an even number of cycles apart, at least two
  input  logic [11:0] bin_frequency,
  input  logic [31:0] bin_data,                     // {im, re}

  // GENERATOR, ONE STEP PER BIN FROM -754
  output logic        ramp_step,
  input  logic [31:0] ramp_phasor,                  // phasor(r_f), four cycles after the step
  input  logic        pn_product,                   // one cycle after the step
  input  logic        pn_product_valid,

  output logic        done,
  output logic [3:0]  integer_offset                // signed, -5..5
);

  // One complex multiplier serves each bin twice. A bin taken in cycle t has d formed from its operands
  // of cycle t+1 and e from those of cycle t+4, so the two uses of consecutive bins interleave only when
  // bins come an even number of cycles apart. e reaches the accumulators in cycles t+7 and t+8.

  // PRODUCT ARITHMETIC
  // Digit i of a multiplier x is -2*x[2i+1] + x[2i] + x[2i-1], as flags one, two and negative. The
  // subtracted products of the Gauss form take their digits with the sign turned.
  function automatic logic [23:0] booth_digits(input logic [15:0] x, input logic negate);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {x, 1'b0};
    for (int i = 0; i < 8; i++) begin
      digits[3*i]     = bits[2*i+1] ^ bits[2*i];
      digits[3*i + 1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      digits[3*i + 2] = (digits[3*i] | digits[3*i + 1]) & (bits[2*i+2] ^ negate);
    end
    return digits;
  endfunction

  // Row i is the digit times y at weight 4^i with its sign bit inverted, and the bias takes back the 2^17
  // that the inversion adds to each of the eight rows, so no row needs sign extension.
  localparam logic [32:0] ROW_BIAS = 33'h0 - (33'd21845 << 17);

  function automatic logic [32:0] row(input logic [2:0] digit, input logic [16:0] y, input int i);
    logic [17:0] multiple;
    multiple = digit[0] ? {y[16], y} : (digit[1] ? {y, 1'b0} : 18'd0);
    if (digit[2]) begin
      multiple = ~multiple;
    end
    return {15'd0, ~multiple[17], multiple[16:0]} << (2 * i);
  endfunction

  function automatic logic [65:0] compress3(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Eight rows and the row of negative-digit ones and bias reduce in four levels to a sum and a carry row.
  function automatic logic [65:0] product_rows(input logic [23:0] digits, input logic [16:0] y);
    logic [8:0][32:0] rows;
    logic [5:0][32:0] level1;
    logic [3:0][32:0] level2;
    logic [2:0][32:0] level3;
    for (int i = 0; i < 8; i++) begin
      rows[i] = row(digits[3*i +: 3], y, i);
    end
    rows[8] = ROW_BIAS;
    for (int i = 0; i < 8; i++) begin
      rows[8][2*i] = digits[3*i + 2];
    end
    for (int i = 0; i < 3; i++) begin
      {level1[2*i], level1[2*i + 1]} = compress3(rows[3*i], rows[3*i + 1], rows[3*i + 2]);
    end
    {level2[0], level2[1]} = compress3(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress3(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress3(level3[0], level3[1], level3[2]);
  endfunction

  // Two pairs of rows reduce in two levels to one pair.
  function automatic logic [65:0] merge_rows(input logic [65:0] x, input logic [65:0] y);
    logic [65:0] partial;
    partial = compress3(x[65:33], x[32:0], y[65:33]);
    return compress3(partial[65:33], partial[32:0], y[32:0]);
  endfunction

  // Sklansky carries, so that a carry crosses 33 bits in six levels.
  function automatic logic [32:0] prefix_sum(input logic [32:0] x, input logic [32:0] y);
    logic [32:0] half_sum;
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    int          source;
    half_sum       = x ^ y;
    generate_bits  = x & y;
    propagate_bits = half_sum;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 33; i++) begin
        if (((i >> level) & 1) == 1) begin
          source            = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[source]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[source];
        end
      end
    end
    return half_sum ^ {generate_bits[31:0], 1'b0};
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // INPUT
  // The stream may open with bin -755, which only serves as Y[f-1] for the first bin searched.
  logic        bin_taken;
  logic [31:0] bin_current;
  logic [31:0] bin_before;
  logic [8:1]  stage_valid;
  logic        final_bin;

  assign bin_taken = bin_valid && !start && (bin_frequency != 12'hD0D);
  assign ramp_step = bin_taken;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= start ? 8'd0 : {stage_valid[7:1], bin_taken};
    end
  end

  always_ff @(posedge clock) begin
    if (bin_valid) begin
      bin_current <= bin_data;
      bin_before  <= bin_current;
    end
  end

  // OPERANDS
  // With Y = a + jb and Y[f-1] = c + jg, d = Y * conj(Y[f-1]) is P1 - Pm + j(P1 - Pp), where P1 = c*(a + b),
  // Pm = b*(c - g) and Pp = a*(c + g). With d = a + jb and phasor(r) = c + jg, e = d * phasor(r) uses the
  // same three products with a and b exchanged in Pm and Pp, which gives Im e and Re e in that order.
  logic [17:0]        result_first;           // Re d or Im e, bits 32:15
  logic [17:0]        result_second;          // Im d or Re e
  logic               turn;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] left_re;
  logic signed [15:0] left_im;
  logic signed [15:0] right_re;
  logic signed [15:0] right_im;
  logic signed [15:0] factor_minus_next;
  logic signed [15:0] factor_plus_next;

  assign turn          = stage_valid[4];
  assign difference_re = saturate(result_first[17:1]);
  assign difference_im = saturate(result_second[17:1]);

  // The left operands follow the bin's own slot and the right ones the turn, to split the select load.
  always_comb begin
    if (stage_valid[1]) begin
      left_re           = bin_current[15:0];
      left_im           = bin_current[31:16];
      factor_minus_next = bin_current[31:16];
      factor_plus_next  = bin_current[15:0];
    end else begin
      left_re           = difference_re;
      left_im           = difference_im;
      factor_minus_next = difference_re;
      factor_plus_next  = difference_im;
    end
    if (turn) begin
      right_re = ramp_phasor[15:0];
      right_im = ramp_phasor[31:16];
    end else begin
      right_re = bin_before[15:0];
      right_im = bin_before[31:16];
    end
  end

  // The right sums are formed for both sources and selected after the adders, so that the heavily
  // loaded turn select lies at the end of the path and not ahead of a 17-bit carry chain.
  logic [16:0] ramp_minus;
  logic [16:0] ramp_plus;
  logic [16:0] before_minus;
  logic [16:0] before_plus;

  assign ramp_minus   = 17'($signed(ramp_phasor[15:0])) - 17'($signed(ramp_phasor[31:16]));
  assign ramp_plus    = 17'($signed(ramp_phasor[15:0])) + 17'($signed(ramp_phasor[31:16]));
  assign before_minus = 17'($signed(bin_before[15:0])) - 17'($signed(bin_before[31:16]));
  assign before_plus  = 17'($signed(bin_before[15:0])) + 17'($signed(bin_before[31:16]));

  logic [15:0] factor_common;
  logic [15:0] factor_minus;
  logic [15:0] factor_plus;
  logic [16:0] sum_common;
  logic [16:0] sum_minus;
  logic [16:0] sum_plus;

  always_ff @(posedge clock) begin
    factor_common <= right_re;
    factor_minus  <= factor_minus_next;
    factor_plus   <= factor_plus_next;
    sum_common    <= 17'(left_re) + 17'(left_im);
    sum_minus     <= turn ? ramp_minus : before_minus;
    sum_plus      <= turn ? ramp_plus : before_plus;
  end

  // PRODUCTS
  logic [65:0] rows_common;
  logic [65:0] rows_minus;
  logic [65:0] rows_plus;
  logic [65:0] rows_first;
  logic [65:0] rows_second;
  logic [32:0] total_first;
  logic [32:0] total_second;

  assign rows_common = product_rows(booth_digits(factor_common, 1'b0), sum_common);
  assign rows_minus  = product_rows(booth_digits(factor_minus, 1'b1), sum_minus);
  assign rows_plus   = product_rows(booth_digits(factor_plus, 1'b1), sum_plus);

  always_ff @(posedge clock) begin
    rows_first  <= merge_rows(rows_common, rows_minus);
    rows_second <= merge_rows(rows_common, rows_plus);
  end

  assign total_first  = prefix_sum(rows_first[65:33], rows_first[32:0]);
  assign total_second = prefix_sum(rows_second[65:33], rows_second[32:0]);

  always_ff @(posedge clock) begin
    result_first  <= total_first[32:15];
    result_second <= total_second[32:15];
  end

  // SIGN HISTORY
  // The generator's product for m = f + 754 is delayed to the accumulator cycles of bin f, where entry i
  // of the view is the product for shift v = i - 5.
  logic [5:0]  product_delay;
  logic [5:0]  product_valid_delay;
  logic [9:0]  sign_history;
  logic [9:0]  mask_history;
  logic [10:0] sign_view;
  logic [10:0] mask_view;

  always_ff @(posedge clock) begin
    product_delay       <= {product_delay[4:0], pn_product};
    product_valid_delay <= {product_valid_delay[4:0], pn_product_valid};
  end

  assign sign_view = {sign_history, product_delay[5]};
  assign mask_view = {mask_history, product_valid_delay[5]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mask_history <= '0;
    end else if (start) begin
      mask_history <= '0;
    end else if (stage_valid[8]) begin
      mask_history <= mask_view[9:0];
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[8]) begin
      sign_history <= sign_view[9:0];
    end
  end

  // ACCUMULATORS
  // Each pair of registers turns over in every cycle through its own adder, which adds the term of e that
  // belongs to the waiting part in cycles t+7 and t+8. The pairs need no enable, and they are cleared
  // after the maximum, so that they rest at zero. The adder ripples in blocks of seven bits and keeps
  // the carries out of the lower three blocks for the next addition to the same part, so no carry
  // crosses more than seven bits in a cycle. Six cycles without a term clear the pending carries.
  logic signed [26:0] sum_next [11];
  logic signed [26:0] sum_last [11];
  logic [2:0]         pending_next [11];      // carries into bits 7, 14 and 21
  logic [2:0]         pending_last [11];
  logic               real_next;              // sum_next holds the real part
  logic [17:0]        turned_hold;            // the part of e for the second cycle
  logic [17:0]        term;
  logic [1:0]         clearing;
  logic               accumulate;

  function automatic logic [29:0] add_term(input logic [26:0] sum, input logic [2:0] pending, input logic [17:0] value,
                                           input logic active, input logic negative);
    logic [17:0] operand;
    logic [26:0] extended;
    logic [26:0] total;
    logic [2:0]  carry_out;
    logic        carry;
    operand  = active ? (negative ? ~value : value) : 18'd0;
    extended = {{9{operand[17]}}, operand};
    carry    = active & negative;
    for (int i = 0; i < 27; i++) begin
      if (i % 7 == 0 && i > 0) begin
        carry_out[i/7 - 1] = carry;
        carry              = pending[i/7 - 1];
      end
      total[i] = sum[i] ^ extended[i] ^ carry;
      carry    = (sum[i] & extended[i]) | (carry & (sum[i] ^ extended[i]));
    end
    return {carry_out, total};
  endfunction

  assign accumulate = stage_valid[7] | stage_valid[8];

  always_comb begin
    if (!stage_valid[7]) begin
      term = turned_hold;
    end else if (real_next) begin
      term = result_second;
    end else begin
      term = result_first;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing  <= '0;
      real_next <= 1'b0;
    end else begin
      clearing  <= {clearing[0], start | done};
      real_next <= !real_next;
    end
  end

  always_ff @(posedge clock) begin
    turned_hold <= real_next ? result_first : result_second;
    for (int i = 0; i < 11; i++) begin
      sum_next[i]     <= sum_last[i];
      pending_next[i] <= pending_last[i];
      if (|clearing) begin
        {pending_last[i], sum_last[i]} <= '0;
      end else begin
        {pending_last[i], sum_last[i]} <= add_term(sum_next[i], pending_next[i], term, accumulate & mask_view[i],
                                                   sign_view[i]);
      end
    end
  end

  // MAXIMUM
  // After the carries are cleared in scan counts 0 to 5, the two parts of a sum leave in consecutive
  // cycles, in either order, through absolute value, compare, magnitude and compare with the best so far.
  // Sum k is compared with the best at scan count 2k + 11.
  logic               scanning;
  logic [4:0]         scan_count;
  logic signed [26:0] picked;
  logic [26:0]        absolute;
  logic [26:0]        absolute_before;
  logic [26:0]        absolute_oldest;
  logic               first_larger;
  logic [26:0]        larger;
  logic [26:0]        smaller;
  logic [26:0]        magnitude;
  logic [26:0]        best_magnitude;
  logic               compare;

  assign compare = scanning && scan_count[0] && scan_count >= 5'd11;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      final_bin  <= 1'b0;
      scanning   <= 1'b0;
      scan_count <= 5'd0;
      done       <= 1'b0;
    end else begin
      if (start) begin
        final_bin <= 1'b0;
        scanning  <= 1'b0;
      end else if (bin_taken && bin_frequency == 12'd754) begin
        final_bin <= 1'b1;
      end else if (final_bin && stage_valid == 8'd0) begin
        final_bin  <= 1'b0;
        scanning   <= 1'b1;
        scan_count <= 5'd0;
      end else if (scanning) begin
        scanning   <= scan_count != 5'd31;
        scan_count <= scan_count + 5'd1;
      end
      done <= scanning && !start && scan_count == 5'd31;
    end
  end

  assign larger  = first_larger ? absolute_oldest : absolute_before;
  assign smaller = first_larger ? absolute_before : absolute_oldest;

  always_ff @(posedge clock) begin
    picked          <= sum_next[scan_count[4:1] - 4'd3];
    absolute        <= picked[26] ? 27'd0 - picked : picked;
    absolute_before <= absolute;
    absolute_oldest <= absolute_before;
    first_larger    <= absolute_before > absolute;
    magnitude       <= larger + (smaller >> 1);
    if (compare) begin
      if (scan_count == 5'd11 || magnitude > best_magnitude) begin
        best_magnitude <= magnitude;
        integer_offset <= scan_count[4:1] - 4'd10;
      end
    end
  end

endmodule
