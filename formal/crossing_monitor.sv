// Checks that a register crossing's source holds still while its destination may take it.
module crossing_monitor #(
  parameter int WIDTH        = 1,
  parameter bit CHECK_WINDOW = 1'b1,
  parameter bit CHECK_WHOLE  = 1'b1
) (
  input logic             step,                       // solver step
  input logic             clock,                      // destination clock
  input logic             reset_n,                    // destination reset, synchronized
  input logic             take,                       // destination loads the source at its next edge
  input logic             first_stage,                // destination synchronizer, first flop
  input logic             seen,                       // destination synchronizer, output
  input logic [WIDTH-1:0] source,
  input logic [WIDTH-1:0] target,                     // destination registers
  input logic [WIDTH-1:0] early,                      // bits taken a step early
  input logic [WIDTH-1:0] late                        // bits taken a step late
);

  // PAST VALUES
  logic             past_clock;
  logic             past_first_stage;
  logic             past_seen;
  logic             past_take;
  logic             past_took;
  logic [WIDTH-1:0] past_source;
  logic [WIDTH-1:0] older_source;
  logic [WIDTH-1:0] past_shadow;
  logic             past_first_clean;
  logic             past_seen_clean;

  // Nothing is known of the source before the first capture, so both trackers start unclean.
  initial begin
    past_take        = 1'b0;
    past_took        = 1'b0;
    past_first_clean = 1'b0;
    past_seen_clean  = 1'b0;
  end

  // SOURCE HISTORY
  // first_clean: the source has not changed since the first flop took the value that it holds.
  // seen_clean: the same for the value at the synchronizer's output, which left the first flop at an edge.
  logic             rising;
  logic             changed;
  logic             took;
  logic             first_clean;
  logic             seen_clean;

  assign rising  = clock && !past_clock;
  assign changed = source != past_source;
  assign took    = rising && past_take && reset_n;

  always_comb begin
    if (first_stage != past_first_stage) begin
      first_clean = !changed;
    end else begin
      first_clean = past_first_clean && !changed;
    end

    if (rising) begin
      seen_clean = past_first_clean && !changed;
    end else if (seen != past_seen) begin
      seen_clean = !changed;
    end else begin
      seen_clean = past_seen_clean && !changed;
    end
  end

  // WHOLE COPY
  // Each bit of the shadow copy may be taken a step before or after the step that the edge samples.
  logic [WIDTH-1:0] skewed_copy;
  logic [WIDTH-1:0] shadow;

  assign skewed_copy = (early & older_source) | (late & ~early & source) | (~late & ~early & past_source);

  always_comb begin
    if (!reset_n) begin
      shadow = target;
    end else if (took) begin
      shadow = skewed_copy;
    end else begin
      shadow = past_shadow;
    end
  end

  always_ff @(posedge step) begin
    past_clock       <= clock;
    past_first_stage <= first_stage;
    past_seen        <= seen;
    past_take        <= take && reset_n;
    past_took        <= took;
    past_source      <= source;
    older_source     <= past_source;
    past_shadow      <= shadow;
    past_first_clean <= first_clean;
    past_seen_clean  <= seen_clean;
  end

  // PROPERTIES
  // The window runs from the step before the first flop took the value that enables the take through the
  // step after the take's edge.
  always_comb begin
    if (CHECK_WINDOW) begin
      if (took) begin
        window_before_take: assert (past_seen_clean && !changed);
      end
      if (past_took && reset_n) begin
        window_after_take: assert (!changed);
      end
    end
    if (CHECK_WHOLE) begin
      whole_copy: assert (target == shadow);
    end
  end

endmodule
