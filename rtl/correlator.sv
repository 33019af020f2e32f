// Delay-and-correlate running sums, their normalized metrics and threshold tests, and the angle of the lag-2048 sum.
module correlator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        restart,

  // BUNDLE FROM THE RING
  input  logic        bundle_valid,
  input  logic [31:0] bundle_index,
  input  logic [23:0] bundle_x,
  input  logic [7:0]  bundle_s,
  input  logic [23:0] bundle_x520,
  input  logic [7:0]  bundle_s520,
  input  logic [23:0] bundle_x504,
  input  logic [23:0] bundle_x1008,
  output logic [3:0]  store_shift,

  // METRICS
  input  logic [11:0] threshold_sync,
  input  logic [11:0] threshold_b,
  output logic        metric_valid,
  output logic [31:0] metric_index,
  output logic        sync_cross,
  output logic        b_cross,

  // ANGLE
  input  logic        angle_start,
  output logic        angle_valid,
  output logic [15:0] angle
);

  // HELPERS
  function automatic logic [5:0] highest_bit(input logic [32:0] value);
    highest_bit = 6'd0;
    for (int b = 1; b < 33; b++) begin
      if (value[b]) begin
        highest_bit = 6'(b);
      end
    end
  endfunction

  function automatic logic [13:0] log_value(input logic [32:0] value, input logic [5:0] top);
    logic [40:0] widened;
    widened = {value, 8'd0} >> top;
    log_value = {top, widened[7:0]};
  endfunction

  function automatic logic [32:0] magnitude(input logic signed [32:0] value);
    magnitude = value[32] ? -value : value;
  endfunction

  function automatic logic [7:0] power4(input logic [7:0] value);
    logic signed [3:0] real_part;
    logic signed [3:0] imag_part;
    logic signed [7:0] square_re;
    logic signed [7:0] square_im;
    real_part = value[3:0];
    imag_part = value[7:4];
    square_re = real_part * real_part;
    square_im = imag_part * imag_part;
    power4    = square_re + square_im;
  endfunction

  // Sklansky carries for the 33-bit sum loops, so that a carry crosses 33 bits in six levels. The
  // default adder mapping gives a chain here that misses the core period at the slow corner.
  function automatic logic [32:0] prefix_sum(input logic [32:0] x, input logic [32:0] y, input logic carry_in);
    logic [32:0] half_sum;
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    int          source;
    half_sum         = x ^ y;
    generate_bits    = x & y;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 33; i++) begin
        if (((i >> level) & 1) == 1) begin
          source            = ((i >> level) << level) - 1;
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[source]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[source];
        end
      end
    end
    return half_sum ^ {generate_bits[31:0], carry_in};
  endfunction

  // SAMPLE TIMELINE
  // position[p] is high p cycles after bundle_valid. Bundles come at least ten cycles apart, and every step
  // below is tied to a position, so the steps of two samples never meet on one register.
  logic [17:1] position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
    end else if (restart) begin
      position <= '0;
    end else begin
      position <= {position[16:1], bundle_valid};
    end
  end

  // PRODUCT ISSUE
  // Eight products a sample share one multiplier, in this order: |x|^2, |x520|^2, |x504|^2, |x1008|^2,
  // x conj(x504), x504 conj(x1008), x conj(s), x520 conj(s520). The energy terms go first so that Ex,
  // and with it the store shift, is ready before the ring writes the next sample. P comes last so that it
  // still holds the reported sample when the angle unit takes it.
  logic [11:0] stored_re;
  logic [11:0] stored_im;
  logic [11:0] stored520_re;
  logic [11:0] stored520_im;
  logic [23:0] operand_a_next;
  logic [23:0] operand_b_next;

  assign stored_re    = {{8{bundle_s[3]}}, bundle_s[3:0]};
  assign stored_im    = {{8{bundle_s[7]}}, bundle_s[7:4]};
  assign stored520_re = {{8{bundle_s520[3]}}, bundle_s520[3:0]};
  assign stored520_im = {{8{bundle_s520[7]}}, bundle_s520[7:4]};

  always_comb begin
    operand_a_next = bundle_x;
    operand_b_next = bundle_x;
    if (position[1]) begin
      operand_a_next = bundle_x520;
      operand_b_next = bundle_x520;
    end
    if (position[2]) begin
      operand_a_next = bundle_x504;
      operand_b_next = bundle_x504;
    end
    if (position[3]) begin
      operand_a_next = bundle_x1008;
      operand_b_next = bundle_x1008;
    end
    if (position[4]) begin
      operand_b_next = bundle_x504;
    end
    if (position[5]) begin
      operand_a_next = bundle_x504;
      operand_b_next = bundle_x1008;
    end
    if (position[6]) begin
      operand_b_next = {stored_im, stored_re};
    end
    if (position[7]) begin
      operand_a_next = bundle_x520;
      operand_b_next = {stored520_im, stored520_re};
    end
  end

  // MULTIPLIER
  // a * conj(b) in two stages from three real products: with k1 = b_re (a_re + a_im),
  // k2 = a_re (b_re + b_im) and k3 = a_im (b_re - b_im), the real part is k1 - k3 and the imaginary part
  // k1 - k2. The product of the operands chosen at position p is added at position p + 3.
  logic signed [11:0] operand_a_re;
  logic signed [11:0] operand_a_im;
  logic signed [11:0] operand_b_re;
  logic signed [12:0] operand_a_sum;
  logic signed [12:0] operand_b_sum;
  logic signed [12:0] operand_b_difference;
  logic signed [24:0] partial_common;
  logic signed [24:0] partial_re;
  logic signed [24:0] partial_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [24:0] term_ex;
  logic signed [24:0] term_re;
  logic signed [24:0] term_im;
  logic signed [11:0] next_a_re;
  logic signed [11:0] next_a_im;
  logic signed [11:0] next_b_re;
  logic signed [11:0] next_b_im;

  assign next_a_re = operand_a_next[11:0];
  assign next_a_im = operand_a_next[23:12];
  assign next_b_re = operand_b_next[11:0];
  assign next_b_im = operand_b_next[23:12];

  always_ff @(posedge clock) begin
    operand_a_re         <= next_a_re;
    operand_a_im         <= next_a_im;
    operand_b_re         <= next_b_re;
    operand_a_sum        <= 13'(next_a_re) + 13'(next_a_im);
    operand_b_sum        <= 13'(next_b_re) + 13'(next_b_im);
    operand_b_difference <= 13'(next_b_re) - 13'(next_b_im);

    partial_common       <= operand_b_re * operand_a_sum;
    partial_im           <= operand_a_re * operand_b_sum;
    partial_re           <= operand_a_im * operand_b_difference;

  end

  // Each product is inverted here, a cycle early, for the sums that subtract it, which keeps the invert out
  // of the sum loops. Ex and Ea take their own copy, since Ea subtracts |x504|^2 in the cycle that Eb adds it.
  assign product_re = partial_common - partial_re;
  assign product_im = partial_common - partial_im;

  always_ff @(posedge clock) begin
    term_ex <= product_re ^ {25{position[3] | position[4]}};
    term_re <= product_re ^ {25{position[5] | position[7] | position[9]}};
    term_im <= product_im ^ {25{position[7] | position[9]}};
  end

  // STORED POWER TERM
  logic signed [8:0] stored_power_change;

  always_ff @(posedge clock) begin
    if (bundle_valid) begin
      stored_power_change <= 9'(power4(bundle_s)) - 9'(power4(bundle_s520));
    end
  end

  // RUNNING SUMS
  // Each sum adds or subtracts one product per cycle. The subtraction inverts the term and carries in
  // through an extra low bit, so that every sum stays a single adder in a one-cycle loop.
  logic        add_ex;
  logic        add_ea;
  logic        add_eb;
  logic        add_q;
  logic        add_p;
  logic        subtract_ex;
  logic        subtract_ea;
  logic        subtract_eb;
  logic        subtract_q;
  logic        subtract_p;

  assign add_ex      = position[3] | position[4];
  assign add_ea      = position[3] | position[5];
  assign add_eb      = position[5] | position[6];
  assign add_q       = position[7] | position[8];
  assign add_p       = position[9] | position[10];
  assign subtract_ex = position[4];
  assign subtract_ea = position[5];
  assign subtract_eb = position[6];
  assign subtract_q  = position[8];
  assign subtract_p  = position[10];

  logic [32:0]        term33_ex;
  logic [32:0]        term33_re;
  logic [32:0]        term33_im;
  logic [25:0]        term26_re;
  logic [25:0]        term26_im;
  logic [32:0]        next_ex;
  logic [32:0]        next_ea;
  logic [32:0]        next_eb;
  logic [32:0]        next_q_re;
  logic [32:0]        next_q_im;
  logic [26:0]        next_p_re;
  logic [26:0]        next_p_im;

  assign term33_ex = 33'(term_ex);
  assign term33_re = 33'(term_re);
  assign term33_im = 33'(term_im);
  assign term26_re = 26'(term_re);
  assign term26_im = 26'(term_im);

  logic [32:0]        sum_ex;
  logic [32:0]        sum_ea;
  logic [32:0]        sum_eb;
  logic [16:0]        sum_es;
  logic signed [32:0] sum_q_re;
  logic signed [32:0] sum_q_im;
  logic signed [25:0] sum_p_re;
  logic signed [25:0] sum_p_im;

  assign next_ex   = prefix_sum(sum_ex, term33_ex, subtract_ex);
  assign next_ea   = prefix_sum(sum_ea, term33_ex, subtract_ea);
  assign next_eb   = prefix_sum(sum_eb, term33_re, subtract_eb);
  assign next_q_re = prefix_sum(sum_q_re, term33_re, subtract_q);
  assign next_q_im = prefix_sum(sum_q_im, term33_im, subtract_q);
  assign next_p_re = {sum_p_re, 1'b1} + {term26_re, subtract_p};
  assign next_p_im = {sum_p_im, 1'b1} + {term26_im, subtract_p};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_ex   <= '0;
      sum_ea   <= '0;
      sum_eb   <= '0;
      sum_es   <= '0;
      sum_q_re <= '0;
      sum_q_im <= '0;
      sum_p_re <= '0;
      sum_p_im <= '0;
    end else if (restart) begin
      sum_ex   <= '0;
      sum_ea   <= '0;
      sum_eb   <= '0;
      sum_es   <= '0;
      sum_q_re <= '0;
      sum_q_im <= '0;
      sum_p_re <= '0;
      sum_p_im <= '0;
    end else begin
      if (add_ex) begin
        sum_ex <= next_ex;
      end
      if (add_ea) begin
        sum_ea <= next_ea;
      end
      if (add_eb) begin
        sum_eb <= next_eb;
      end
      if (add_q) begin
        sum_q_re <= next_q_re;
        sum_q_im <= next_q_im;
      end
      if (add_p) begin
        sum_p_re <= next_p_re[26:1];
        sum_p_im <= next_p_im[26:1];
      end
      if (position[9]) begin
        sum_es <= sum_es + 17'(stored_power_change);
      end
    end
  end

  // STORE SHIFT
  // k = clamp(floor((msb(Ex) - 12) / 2), 0, 9), taken from whichever pair of bits holds the top of Ex.
  logic [3:0] shift_next;

  always_comb begin
    shift_next = 4'd0;
    for (int k = 1; k < 9; k++) begin
      if (sum_ex[2 * k + 12] || sum_ex[2 * k + 13]) begin
        shift_next = 4'(k);
      end
    end
    if (sum_ex[32:30] != 3'd0) begin
      shift_next = 4'd9;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_shift <= 4'd0;
    end else begin
      store_shift <= shift_next;
    end
  end

  // MAGNITUDE ESTIMATE
  // Q is read at position 9 and P at position 11, each while it is final. The estimate follows three
  // cycles later.
  logic signed [32:0] complex_re;
  logic signed [32:0] complex_im;
  logic [32:0]        abs_re;
  logic [32:0]        abs_im;
  logic [32:0]        larger;
  logic [32:0]        smaller;
  logic [32:0]        estimate;

  assign complex_re = position[11] ? 33'(sum_p_re) : sum_q_re;
  assign complex_im = position[11] ? 33'(sum_p_im) : sum_q_im;

  always_ff @(posedge clock) begin
    abs_re   <= magnitude(complex_re);
    abs_im   <= magnitude(complex_im);
    larger   <= (abs_re >= abs_im) ? abs_re : abs_im;
    smaller  <= (abs_re >= abs_im) ? abs_im : abs_re;
    estimate <= larger + (smaller >> 1);
  end

  // LOGARITHM
  // One value a cycle, each read while it is final: Ex at position 6, Ea 7, Eb 8, Es 10, |Q| 12, |P| 14.
  // L(v) follows two cycles later.
  logic [32:0] log_input;
  logic [32:0] log_operand;
  logic [5:0]  log_top;
  logic [13:0] log_result;
  logic        log_zero;

  always_comb begin
    log_input = estimate;
    if (position[6]) begin
      log_input = sum_ex;
    end
    if (position[7]) begin
      log_input = sum_ea;
    end
    if (position[8]) begin
      log_input = sum_eb;
    end
    if (position[10]) begin
      log_input = 33'(sum_es);
    end
  end

  always_ff @(posedge clock) begin
    log_operand <= log_input;
    log_top     <= highest_bit(log_input);
    log_result  <= log_value(log_operand, log_top);
    log_zero    <= (log_top == 6'd0) && !log_operand[0];
  end

  // METRICS
  // mu = 2 L(mag) - L(E1) - L(E2) in 1/256 of a bit, gathered as the logarithms arrive.
  logic signed [15:0] metric_sync;
  logic signed [15:0] metric_b;
  logic               nonzero_sync;
  logic               nonzero_b;
  logic signed [15:0] log_term;
  logic signed [15:0] log_double;

  assign log_term   = 16'(log_result);
  assign log_double = 16'({log_result, 1'b0});

  always_ff @(posedge clock) begin
    if (position[8]) begin
      metric_sync  <= -log_term;
      nonzero_sync <= !log_zero;
    end
    if (position[12]) begin
      metric_sync  <= metric_sync - log_term;
      nonzero_sync <= nonzero_sync && !log_zero;
    end
    if (position[16]) begin
      metric_sync  <= metric_sync + log_double;
      nonzero_sync <= nonzero_sync && !log_zero;
    end
    if (position[9]) begin
      metric_b     <= -log_term;
      nonzero_b    <= !log_zero;
    end
    if (position[10]) begin
      metric_b     <= metric_b - log_term;
      nonzero_b    <= nonzero_b && !log_zero;
    end
    if (position[14]) begin
      metric_b     <= metric_b + log_double;
      nonzero_b    <= nonzero_b && !log_zero;
    end
  end

  // THRESHOLD TESTS
  // The index is taken with the last operand, since the next bundle may arrive before the metric.
  logic [31:0] sample_index;
  logic [11:0] samples_seen;                // saturates at 2567
  logic        valid_sync;
  logic        valid_b;

  assign valid_sync = nonzero_sync && (samples_seen >= 12'd2567);
  assign valid_b    = nonzero_b && (samples_seen >= 12'd1007);

  always_ff @(posedge clock) begin
    if (position[7]) begin
      sample_index <= bundle_index;
    end
    if (position[17]) begin
      metric_index <= sample_index;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      samples_seen <= 12'd0;
      metric_valid <= 1'b0;
      sync_cross   <= 1'b0;
      b_cross      <= 1'b0;
    end else if (restart) begin
      samples_seen <= 12'd0;
      metric_valid <= 1'b0;
      sync_cross   <= 1'b0;
      b_cross      <= 1'b0;
    end else begin
      metric_valid <= position[17];
      if (position[17]) begin
        sync_cross <= valid_sync && (metric_sync >= 16'(signed'(threshold_sync)));
        b_cross    <= valid_b && (metric_b >= 16'(signed'(threshold_b)));
        if (samples_seen != 12'd2567) begin
          samples_seen <= samples_seen + 12'd1;
        end
      end
    end
  end

  // CORDIC
  // The angle unit takes P with each reported metric until angle_start, then vectors it in 31 cycles.
  // P is final from position 11 to position 19, so it still belongs to the reported sample.
  // P is turned into the right half plane at position 11, in halves, so that the load only finishes the
  // upper half's carry. The half turn is added to the angle at angle_start.
  logic signed [26:0] wide_p_re;
  logic signed [26:0] wide_p_im;
  logic               turn_p;
  logic [13:0]        turned_low_re;
  logic [13:0]        turned_low_im;
  logic [13:0]        turned_high_re;
  logic [13:0]        turned_high_im;
  logic [26:0]        turned_re;
  logic [26:0]        turned_im;
  logic               cordic_turn;

  assign wide_p_re = 27'(sum_p_re);
  assign wide_p_im = 27'(sum_p_im);
  assign turned_re = {turned_high_re + 14'(turned_low_re[13]), turned_low_re[12:0]};
  assign turned_im = {turned_high_im + 14'(turned_low_im[13]), turned_low_im[12:0]};

  always_ff @(posedge clock) begin
    if (position[11]) begin
      turn_p         <= sum_p_re[25];
      turned_low_re  <= {1'b0, wide_p_re[12:0] ^ {13{sum_p_re[25]}}} + 14'(sum_p_re[25]);
      turned_low_im  <= {1'b0, wide_p_im[12:0] ^ {13{sum_p_re[25]}}} + 14'(sum_p_re[25]);
      turned_high_re <= wide_p_re[26:13] ^ {14{sum_p_re[25]}};
      turned_high_im <= wide_p_im[26:13] ^ {14{sum_p_re[25]}};
    end
  end

  // Each step takes two cycles: the first registers the shifted operands and the direction, the
  // second adds them. The 30-bit barrel shift and adder do not fit one core cycle together.
  logic signed [29:0] cordic_x;
  logic signed [29:0] cordic_y;
  logic signed [29:0] shifted_x;
  logic signed [29:0] shifted_y;
  logic               rotate_down;          // y was not negative
  logic [3:0]         cordic_step;
  logic               cordic_add;           // second cycle of the step
  logic               cordic_busy;
  logic [15:0]        arctangent;

  // shifted operands
  always_ff @(posedge clock) begin
    shifted_x   <= cordic_x >>> cordic_step;
    shifted_y   <= cordic_y >>> cordic_step;
    rotate_down <= !cordic_y[29];
    case (cordic_step)
      4'd0:    arctangent <= 16'd8192;
      4'd1:    arctangent <= 16'd4836;
      4'd2:    arctangent <= 16'd2555;
      4'd3:    arctangent <= 16'd1297;
      4'd4:    arctangent <= 16'd651;
      4'd5:    arctangent <= 16'd326;
      4'd6:    arctangent <= 16'd163;
      4'd7:    arctangent <= 16'd81;
      4'd8:    arctangent <= 16'd41;
      4'd9:    arctangent <= 16'd20;
      4'd10:   arctangent <= 16'd10;
      4'd11:   arctangent <= 16'd5;
      4'd12:   arctangent <= 16'd3;
      default: arctangent <= 16'd1;
    endcase
  end

  always_ff @(posedge clock) begin
    if (angle_start && !cordic_busy) begin
      angle    <= cordic_turn ? 16'h8000 : 16'h0000;
    end else if (cordic_busy) begin
      cordic_turn <= 1'b0;
      if (cordic_add) begin
        if (rotate_down) begin
          cordic_x <= cordic_x + shifted_y;
          cordic_y <= cordic_y - shifted_x;
          angle    <= angle + arctangent;
        end else begin
          cordic_x <= cordic_x - shifted_y;
          cordic_y <= cordic_y + shifted_x;
          angle    <= angle - arctangent;
        end
      end
    end else if (metric_valid) begin
      cordic_x    <= 30'(signed'(turned_re));
      cordic_y    <= 30'(signed'(turned_im));
      cordic_turn <= turn_p;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cordic_busy <= 1'b0;
      cordic_add  <= 1'b0;
      cordic_step <= 4'd0;
      angle_valid <= 1'b0;
    end else if (restart) begin
      cordic_busy <= 1'b0;
      cordic_add  <= 1'b0;
      cordic_step <= 4'd0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= cordic_busy && cordic_add && (cordic_step == 4'd14);
      if (angle_start && !cordic_busy) begin
        cordic_busy <= 1'b1;
        cordic_add  <= 1'b0;
        cordic_step <= 4'd0;
      end else if (cordic_busy) begin
        cordic_add <= !cordic_add;
        if (cordic_add) begin
          cordic_busy <= (cordic_step != 4'd14);
          cordic_step <= cordic_step + 4'd1;
        end
      end
    end
  end

endmodule
