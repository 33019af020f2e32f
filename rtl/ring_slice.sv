// Register-ring slice 0x3 with the working, committed and status registers on clk_ring.
module ring_slice (
  input  logic        clock,
  input  logic        reset_n,

  // RING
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

  // COMMITTED CONFIGURATION TO THE CORE
  output logic        commit_request,               // toggle
  input  logic        commit_acknowledge,           // toggle, clk_core
  output logic        committed_enable,
  output logic [11:0] committed_threshold_sync,
  output logic [11:0] committed_threshold_b,
  output logic [10:0] committed_root,
  output logic [15:0] committed_pn_seed,
  output logic [3:0]  committed_holdoff,
  output logic [7:0]  committed_peak_ratio,
  output logic [7:0]  committed_echo_ratio,

  // STATUS FROM THE CORE
  output logic        snapshot_request,             // toggle
  input  logic        snapshot_acknowledge,         // toggle, clk_core
  input  logic [2:0]  snapshot_state,
  input  logic        snapshot_loaded,
  input  logic [15:0] snapshot_records,
  input  logic [15:0] snapshot_dropped,
  input  logic [31:0] snapshot_timing,
  input  logic [31:0] snapshot_cycles
);

  localparam logic [3:0] SLICE = 4'h3;

  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] THRESHOLD_SYNC = 8'h01;
  localparam logic [7:0] THRESHOLD_B    = 8'h02;
  localparam logic [7:0] ROOT           = 8'h03;
  localparam logic [7:0] PN_SEED        = 8'h04;
  localparam logic [7:0] HOLDOFF        = 8'h05;
  localparam logic [7:0] PEAK_RATIO     = 8'h06;
  localparam logic [7:0] ECHO_RATIO     = 8'h07;
  localparam logic [7:0] COMMIT         = 8'h08;
  localparam logic [7:0] STATUS         = 8'h10;
  localparam logic [7:0] RECORDS        = 8'h11;
  localparam logic [7:0] LAST_TIMING    = 8'h12;
  localparam logic [7:0] CYCLES         = 8'h13;

  // ACKNOWLEDGE SYNCHRONIZERS
  // These two are never reset. After a ring reset they must already show the core's acknowledge, so that a
  // commit made at once cannot match a stale acknowledge and go unseen by the core.
  logic commit_seen;
  logic snapshot_seen;

  sync_cell commit_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (commit_acknowledge),
    .data_out (commit_seen)
  );

  sync_cell snapshot_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_seen)
  );

  // FLIT DECODE
  logic       served;
  logic       write_access;
  logic [7:0] register_address;

  assign served           = ring_in_valid && !ring_in_done && (ring_in_addr[11:8] == SLICE);
  assign write_access     = served && ring_in_write;
  assign register_address = ring_in_addr[7:0];

  // WORKING CONFIGURATION
  logic        working_enable;
  logic [11:0] working_threshold_sync;
  logic [11:0] working_threshold_b;
  logic [10:0] working_root;
  logic [15:0] working_pn_seed;
  logic [3:0]  working_holdoff;
  logic [7:0]  working_peak_ratio;
  logic [7:0]  working_echo_ratio;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      working_enable         <= 1'b1;
      working_threshold_sync <= 12'hE00;
      working_threshold_b    <= 12'hE00;
      working_root           <= 11'd137;
      working_pn_seed        <= 16'h0001;
      working_holdoff        <= 4'd1;
      working_peak_ratio     <= 8'h80;
      working_echo_ratio     <= 8'h18;
    end else if (write_access) begin
      case (register_address)
        CONTROL:        working_enable         <= ring_in_data[0];
        THRESHOLD_SYNC: working_threshold_sync <= ring_in_data[11:0];
        THRESHOLD_B:    working_threshold_b    <= ring_in_data[11:0];
        ROOT:           working_root           <= ring_in_data[10:0];
        PN_SEED:        working_pn_seed        <= ring_in_data[15:0];
        HOLDOFF:        working_holdoff        <= ring_in_data[3:0];
        PEAK_RATIO:     working_peak_ratio     <= ring_in_data[7:0];
        ECHO_RATIO:     working_echo_ratio     <= ring_in_data[7:0];
        default: begin
        end
      endcase
    end
  end

  // STATUS
  // The core's snapshot is stable while the acknowledge equals the request, so it is copied then and a new
  // snapshot is asked for at once. After a ring reset the first request is made opposite to the acknowledge
  // seen, and nothing is copied before the core has answered it.
  logic        snapshot_asked;
  logic        snapshot_copy;
  logic [2:0]  status_state;
  logic        status_loaded;
  logic [15:0] status_records;
  logic [15:0] status_dropped;
  logic [31:0] status_timing;
  logic [31:0] status_cycles;

  assign snapshot_copy = snapshot_asked && (snapshot_seen == snapshot_request);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_asked   <= 1'b0;
      status_state     <= 3'd0;
      status_loaded    <= 1'b0;
      status_records   <= 16'd0;
      status_dropped   <= 16'd0;
      status_timing    <= 32'd0;
      status_cycles    <= 32'd0;
    end else if (!snapshot_asked) begin
      snapshot_request <= ~snapshot_seen;
      snapshot_asked   <= 1'b1;
    end else if (snapshot_copy) begin
      snapshot_request <= ~snapshot_request;
      status_state     <= snapshot_state;
      status_loaded    <= snapshot_loaded;
      status_records   <= snapshot_records;
      status_dropped   <= snapshot_dropped;
      status_timing    <= snapshot_timing;
      status_cycles    <= snapshot_cycles;
    end
  end

  // COMMIT
  // A commit is made only while the core has acknowledged the previous one, otherwise it is held as pending.
  // The slice comes out of reset with a commit pending, so the core loads the reset values as well.
  // The reset clears the request but not the core's acknowledge, so busy can read low during a reset while
  // the core may still load the last commit; no commit is made until the reset ends.
  logic busy;
  logic pending;
  logic commit_write;
  logic commit_now;
  logic renew;
  logic [1:0] fresh_snapshots;              // copied while idle since the last toggle

  assign busy         = commit_request != commit_seen;
  assign commit_write = write_access && (register_address == COMMIT);
  assign commit_now   = reset_n && !busy && (pending || commit_write);

  // A core reset acknowledges a commit without loading it. Once a snapshot requested after the last
  // acknowledge still shows no load, the request is toggled again over the unchanged committed set.
  assign renew = !busy && !pending && !commit_write && (fresh_snapshots == 2'd2) && !status_loaded;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_request  <= 1'b0;
      pending         <= 1'b1;
      fresh_snapshots <= 2'd0;
    end else begin
      if (commit_now || renew) begin
        commit_request  <= ~commit_request;
        pending         <= 1'b0;
        fresh_snapshots <= 2'd0;
      end else begin
        if (commit_write) begin
          pending <= 1'b1;
        end
        if (snapshot_copy && !busy && fresh_snapshots != 2'd2) begin
          fresh_snapshots <= fresh_snapshots + 2'd1;
        end
      end
    end
  end

  // The committed set has no reset and is written only by a commit, so a ring reset never changes it
  // while the core may load it. The first commit follows every ring reset.
  always_ff @(posedge clock) begin
    if (commit_now) begin
      committed_enable         <= working_enable;
      committed_threshold_sync <= working_threshold_sync;
      committed_threshold_b    <= working_threshold_b;
      committed_root           <= working_root;
      committed_pn_seed        <= working_pn_seed;
      committed_holdoff        <= working_holdoff;
      committed_peak_ratio     <= working_peak_ratio;
      committed_echo_ratio     <= working_echo_ratio;
    end
  end

  // READ DATA
  // Busy covers a held commit, whose request is made one edge after the acknowledge, and a core that
  // has not loaded since its reset.
  logic [31:0] read_data;
  logic        commit_busy;
  logic        commit_held;

  assign commit_busy = busy || pending || !status_loaded;
  assign commit_held = busy && pending;

  always_comb begin
    case (register_address)
      CONTROL:        read_data = {31'd0, working_enable};
      THRESHOLD_SYNC: read_data = {20'd0, working_threshold_sync};
      THRESHOLD_B:    read_data = {20'd0, working_threshold_b};
      ROOT:           read_data = {21'd0, working_root};
      PN_SEED:        read_data = {16'd0, working_pn_seed};
      HOLDOFF:        read_data = {28'd0, working_holdoff};
      PEAK_RATIO:     read_data = {24'd0, working_peak_ratio};
      ECHO_RATIO:     read_data = {24'd0, working_echo_ratio};
      COMMIT:         read_data = {30'd0, commit_held, commit_busy};
      STATUS:         read_data = {23'd0, status_loaded, 5'd0, status_state};
      RECORDS:        read_data = {status_dropped, status_records};
      LAST_TIMING:    read_data = status_timing;
      CYCLES:         read_data = status_cycles;
      default:        read_data = 32'd0;
    endcase
  end

  // FLIT REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clock) begin
    ring_out_write <= ring_in_write;
    ring_out_done  <= ring_in_done | served;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= (served && !ring_in_write) ? read_data : ring_in_data;
  end

endmodule
