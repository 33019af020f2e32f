// Zadoff-Chu reference angles and PN bits for the offset search and the conjugate multiply.
module zc_generator (
  input  logic        clock,
  input  logic        reset_n,

  // CONFIGURATION
  input  logic        setup_start,                  // root changed: recompute the root constants
  input  logic [10:0] root,
  input  logic [15:0] pn_seed,
  input  logic        bootstrap_start,              // PN register back to the seed for symbol 0

  // OFFSET SEARCH, ONE ELEMENT PER STEP, RESULT ONE CYCLE LATER
  input  logic        search_start,
  input  logic        search_step,
  output logic [10:0] search_angle,                 // r_f of the bin of the step
  output logic        search_product,               // p(m) xor p(m-1), m = f + 754
  output logic        search_product_valid,         // m in 1..1498 and not 749 or 750

  // CONJUGATE MULTIPLY, TWO ELEMENTS PER STEP, RESULT TWO CYCLES LATER
  input  logic        reference_start,
  input  logic [11:0] reference_first_element,      // signed, even or odd, never above 0
  input  logic        reference_step,
  output logic [10:0] reference_angle0,
  output logic        reference_zero0,
  output logic [10:0] reference_angle1,
  output logic        reference_zero1
);

  // A phase x (mod 2998) is held as the quotient and remainder of x*2048 + offset by 2998: the quotient
  // mod 2048 is then the rounded angle itself, so no division is needed per element. Reference phases
  // carry the offset 1499 (round to nearest), phase steps carry none.
  localparam logic [11:0] MODULUS = 12'd2998;
  localparam logic [22:0] HALF    = {11'd0, 12'd1499};
  localparam logic [22:0] TWO     = {11'd1, 12'd1098};   // 2*2048 = 2998 + 1098

  // The sum less the modulus is formed beside the sum (carry-save with 2^14 - 2998), and both quotient
  // sums beside it, so the remainder compare only selects.
  localparam logic [14:0] WRAP = 15'd13386;

  function automatic logic [22:0] phase_add(input logic [22:0] left, input logic [22:0] right);
    logic [14:0] left_low;
    logic [14:0] right_low;
    logic [14:0] saved_sum;
    logic [14:0] saved_carry;
    logic [14:0] reduced;
    logic [11:0] remainder;
    logic [10:0] quotient;
    logic [10:0] quotient_carried;
    left_low         = {3'd0, left[11:0]};
    right_low        = {3'd0, right[11:0]};
    saved_sum        = left_low ^ right_low ^ WRAP;
    saved_carry      = ((left_low & right_low) | (left_low & WRAP) | (right_low & WRAP)) << 1;
    reduced          = saved_sum + saved_carry;
    remainder        = left[11:0] + right[11:0];
    quotient         = left[22:12] + right[22:12];
    quotient_carried = left[22:12] + right[22:12] + 11'd1;
    phase_add[22:12] = reduced[14] ? quotient_carried : quotient;
    phase_add[11:0]  = reduced[14] ? reduced[11:0] : remainder;
  endfunction

  function automatic logic [22:0] phase_negate(input logic [22:0] value);
    if (value[11:0] == 12'd0) begin
      phase_negate = {11'd0 - value[22:12], 12'd0};
    end else begin
      phase_negate = {11'd2047 - value[22:12], MODULUS - value[11:0]};
    end
  endfunction

  // PN register: x^16 + x^15 + x^14 + x + 1, each step gives r[0] and shifts right
  function automatic logic pn_bit(input logic [15:0] state);
    pn_bit = state[0];
  endfunction

  function automatic logic [15:0] pn_next(input logic [15:0] state);
    pn_next = {state[0] ^ state[1] ^ state[14] ^ state[15], state[15:1]};
  endfunction

  function automatic logic [15:0] pn_previous_state(input logic [15:0] state);
    pn_previous_state = {state[14:0], state[15] ^ state[0] ^ state[13] ^ state[14]};
  endfunction

  // ROOT CONSTANTS
  // One adder builds D(2q) by doubling over the bits of q, then the multiples the recurrences need.
  // The operand selects of each step are decoded from the next count a cycle ahead, so the adder
  // operands come from flops through a single AND-OR level.
  logic [4:0]  setup_count;
  logic [4:0]  setup_next;
  logic        setup_busy;
  logic [22:0] step_2q;                     // D(2q)
  logic [22:0] step_6q;
  logic [22:0] step_8q;
  logic [22:0] step_10q;
  logic [22:0] negated_10q;                 // D(-10q)
  logic [22:0] phase_2q;                    // U(2q), u of element 1
  logic [22:0] ramp_first;                  // U(-10q), ramp of bin -754
  logic [22:0] setup_left;
  logic [22:0] setup_right;
  logic [22:0] setup_sum;
  logic [3:0]  root_bit;
  logic        left_double;
  logic        left_six;
  logic        left_eight;
  logic        left_half;
  logic        right_double;
  logic        right_two;
  logic        right_negated;

  assign setup_next = setup_start ? 5'd0 : setup_count + 5'd1;
  assign root_bit   = 4'd10 - setup_next[4:1];

  // operand selects
  always_ff @(posedge clock) begin
    left_double   <= setup_next < 5'd23;
    left_six      <= (setup_next == 5'd23) || (setup_next == 5'd24);
    left_eight    <= setup_next == 5'd25;
    left_half     <= setup_next >= 5'd26;
    right_double  <= ((setup_next < 5'd22) && !setup_next[0]) || ((setup_next >= 5'd22) && (setup_next <= 5'd26));
    right_two     <= (setup_next < 5'd22) && setup_next[0] && root[root_bit];
    right_negated <= setup_next == 5'd27;
  end

  // step_10q is written at count 25 and read at count 27
  always_ff @(posedge clock) begin
    negated_10q <= phase_negate(step_10q);
  end

  assign setup_left  = ({23{left_double}} & step_2q) | ({23{left_six}} & step_6q) | ({23{left_eight}} & step_8q) | ({23{left_half}} & HALF);
  assign setup_right = ({23{right_double}} & step_2q) | ({23{right_two}} & TWO) | ({23{right_negated}} & negated_10q);

  assign setup_sum = phase_add(setup_left, setup_right);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      setup_busy  <= 1'b0;
      setup_count <= 5'd0;
    end else if (setup_start) begin
      setup_busy  <= 1'b1;
      setup_count <= 5'd0;
    end else if (setup_busy) begin
      setup_busy  <= setup_count != 5'd27;
      setup_count <= setup_count + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (setup_start) begin
      step_2q <= 23'd0;
    end else if (setup_busy) begin
      case (setup_count)
        5'd22:   step_6q    <= setup_sum;
        5'd23:   step_6q    <= setup_sum;
        5'd24:   step_8q    <= setup_sum;
        5'd25:   step_10q   <= setup_sum;
        5'd26:   phase_2q   <= setup_sum;
        5'd27:   ramp_first <= setup_sum;
        default: step_2q    <= setup_sum;
      endcase
    end
  end

  // ELEMENT STATE
  // The recurrences run two elements apart: u(m+2) = u(m) + D(m) with D(m) = 2q(2m+3), and D(m+2) = D(m) + 8q.
  // Before element 0 the state rests at pair (0, 1), or (-1, 0) for an odd first element. During the
  // offset search phase_a is the ramp and steps by D(2q) per bin.
  // PN value k of a symbol (0 to 748) scrambles elements k and 1498 - k. The register runs forward up to
  // element 749 and back from there, so element 1498 - k sees the state of element k again without a
  // store, and the state at element 749 starts the next symbol.
  logic signed [11:0] element;
  logic [22:0] phase_a;
  logic [22:0] phase_b;
  logic [22:0] step_a;
  logic [22:0] step_b;
  logic [15:0] pn_state;                    // PN register at element max(element, 0)
  logic [15:0] pn_symbol;                   // PN register at element 0 of the current symbol
  logic        pn_previous;
  logic        searching;
  logic        element_in_symbol;
  logic        next_in_symbol;
  logic        element_lower;               // element 0 to 748
  logic        element_upper;               // element 749 to 1497
  logic        pair_lower;                  // element -1 to 747
  logic        pair_upper;                  // element 749 to 1497
  logic        pn_first;
  logic        pn_second;
  logic [15:0] pn_after_one;
  logic [15:0] pn_after_two;
  logic [15:0] pn_before_one;
  logic [15:0] pn_before_two;
  logic        recurrence_running;

  assign element_in_symbol  = (element >= 12'sd0) && (element <= 12'sd1498);
  assign next_in_symbol     = (element >= -12'sd1) && (element <= 12'sd1497);
  assign element_lower      = (element >= 12'sd0) && (element <= 12'sd748);
  assign element_upper      = (element >= 12'sd749) && (element <= 12'sd1497);
  assign pair_lower         = (element >= -12'sd1) && (element <= 12'sd747);
  assign pair_upper         = element_upper;
  assign recurrence_running = element >= -12'sd1;
  assign pn_after_one       = pn_next(pn_state);
  assign pn_after_two       = pn_next(pn_after_one);
  assign pn_before_one      = pn_previous_state(pn_state);
  assign pn_before_two      = pn_previous_state(pn_before_one);
  assign pn_first           = pn_bit(pn_state);

  always_comb begin
    pn_second = pn_bit(pn_state);
    if (element_lower) begin
      pn_second = pn_bit(pn_after_one);
    end else if (element_upper) begin
      pn_second = pn_bit(pn_before_one);
    end
  end

  always_ff @(posedge clock) begin
    if (bootstrap_start) begin
      pn_symbol <= pn_seed;
    end else if (reference_step && !searching && element == 12'sd747) begin
      pn_symbol <= pn_after_two;
    end else if (reference_step && !searching && element == 12'sd748) begin
      pn_symbol <= pn_after_one;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      searching <= 1'b0;
    end else if (search_start) begin
      searching <= 1'b1;
    end else if (reference_start) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (search_start) begin
      element     <= 12'sd0;
      phase_a     <= ramp_first;
      pn_state    <= pn_symbol;
      pn_previous <= 1'b0;
    end else if (reference_start) begin
      element  <= reference_first_element;
      pn_state <= pn_symbol;
      phase_a  <= HALF;
      if (reference_first_element[0]) begin
        phase_b <= HALF;
        step_a  <= step_2q;
        step_b  <= step_6q;
      end else begin
        phase_b <= phase_2q;
        step_a  <= step_6q;
        step_b  <= step_10q;
      end
    end else if (search_step && searching) begin
      element     <= element + 12'sd1;
      phase_a     <= phase_add(phase_a, step_2q);
      pn_previous <= pn_first;
      if (element_lower) begin
        pn_state <= pn_after_one;
      end else if (element_upper) begin
        pn_state <= pn_before_one;
      end
    end else if (reference_step && !searching) begin
      element <= element + 12'sd2;
      if (recurrence_running) begin
        phase_a <= phase_add(phase_a, step_a);
        phase_b <= phase_add(phase_b, step_b);
        step_a  <= phase_add(step_a, step_8q);
        step_b  <= phase_add(step_b, step_8q);
      end
      // pair 748 and 749 leads to pair 750 and 751, whose first element takes the state of element 748
      if (element == -12'sd1) begin
        pn_state <= pn_after_one;
      end else if (pair_lower) begin
        pn_state <= pn_after_two;
      end else if (pair_upper) begin
        pn_state <= pn_before_two;
      end
    end
  end

  // SEARCH OUTPUT
  always_ff @(posedge clock) begin
    if (search_step) begin
      search_angle         <= phase_a[22:12];
      search_product       <= pn_first ^ pn_previous;
      search_product_valid <= (element >= 12'sd1) && (element <= 12'sd1498) && (element != 12'sd749) && (element != 12'sd750);
    end
  end

  // REFERENCE OUTPUT
  // The first register holds the raw pair, the second adds the PN half turn and the zero flags.
  logic [10:0] raw_angle0;
  logic [10:0] raw_angle1;
  logic        raw_pn0;
  logic        raw_pn1;
  logic        raw_zero0;
  logic        raw_zero1;

  always_ff @(posedge clock) begin
    if (reference_step) begin
      raw_angle0 <= phase_a[22:12];
      raw_angle1 <= phase_b[22:12];
      raw_pn0    <= pn_first;
      raw_pn1    <= pn_second;
      raw_zero0  <= !element_in_symbol || (element == 12'sd749);
      raw_zero1  <= !next_in_symbol || (element == 12'sd748);
    end
    reference_angle0 <= {raw_angle0[10] ^ raw_pn0, raw_angle0[9:0]};
    reference_angle1 <= {raw_angle1[10] ^ raw_pn1, raw_angle1[9:0]};
    reference_zero0  <= raw_zero0;
    reference_zero1  <= raw_zero1;
  end

endmodule
