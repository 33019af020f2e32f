`timescale 1ns/1ps

module bsd_tb;

  // FIGURES FROM THE SPECIFICATION
  localparam int SAMPLES_MAX = 65536;
  localparam int RECORDS_MAX = 16;
  localparam int SAMPLE_SPACING = 8;                        // clk_dfe cycles between samples
  localparam int SYNC_WINDOW_END = 2047;                    // n_c + 4 - w0
  localparam int FIRST_SIGNAL_WINDOW = 3576;                // w_1 - w0
  localparam int LAST_WINDOW_END = 3576 + 2 * 3072 + 2047;  // e_3 - w0
  localparam int SEARCH_RESUMES = 3576 + 3 * 3072;          // d_3 - w0
  localparam int SYNC_LIMIT = 21000;
  localparam int SIGNAL_LIMIT = 13000;
  localparam int RESTART_LOCK = 6952;                       // restart case: its first bootstrap is locked here
  localparam int A_TO_LAST_CANDIDATE = 2566;                // n_c + 4 - (first sample of A), at most
  localparam int WINDOW_REACH = 524;                        // |first sample of A - w0|, at most
  localparam real CORE_RESET_NS = 100.0;
  localparam real DFE_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 200.0;
  localparam logic [3:0] SLICE = 4'h3;

  // BENCH SETTINGS
  localparam real DRIVE_NS = 2.0;                           // inputs change this long after their clock edge
  localparam int ASSEMBLY_CYCLES = 64;                      // decision end to record header, at most
  localparam int SYMBOL_SKEW_CYCLES = 16;                   // spread of signal_cycles over the three symbols
  localparam int DFE_LOST_EDGES = 2;                        // clk_dfe edges after a reset rise that lose a sample
  localparam int RING_LOST_EDGES = 2;                       // clk_ring edges after rst_ring_n rises that drop a flit
  localparam int CORE_RELOAD_READS = 14;                    // tighter than the documented 18 cycles (check_core_reload)
  localparam int A321_THETA_TOLERANCE = 655;                // 0.01 subcarrier, see a321_run

  // REGISTERS
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] THRESHOLD_SYNC = 8'h01;
  localparam logic [7:0] THRESHOLD_B = 8'h02;
  localparam logic [7:0] ROOT = 8'h03;
  localparam logic [7:0] PN_SEED = 8'h04;
  localparam logic [7:0] HOLDOFF = 8'h05;
  localparam logic [7:0] PEAK_RATIO = 8'h06;
  localparam logic [7:0] ECHO_RATIO = 8'h07;
  localparam logic [7:0] COMMIT = 8'h08;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] RECORDS = 8'h11;
  localparam logic [7:0] LAST_TIMING = 8'h12;
  localparam logic [7:0] CYCLES = 8'h13;
  localparam logic [31:0] RESET_VALUE [8] = '{32'h1, 32'hE00, 32'hE00, 32'd137, 32'h1, 32'h1, 32'h80, 32'h18};
  localparam logic [31:0] FIELD_MASK [8] = '{32'h1, 32'hFFF, 32'hFFF, 32'h7FF, 32'hFFFF, 32'hF, 32'hFF, 32'hFF};

  // Written after a commit that the core has still to load. In the model each of these alone changes the record of
  // the late_candidate case, and all but HOLDOFF and PEAK_RATIO that of the config case.
  localparam logic [31:0] UNCOMMITTED [8] = '{32'h0, 32'h7FF, 32'h800, 32'd1000, 32'h4321, 32'hF, 32'h10, 32'h0};

  // CONTROL STATES
  localparam int SEARCH = 0;
  localparam int SYNC = 2;
  localparam int SIGNALING = 3;
  localparam int WAITING = 4;

  // READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_WORDS = 4;

  // PORTS
  logic clk_core;
  logic clk_dfe;
  logic clk_ring;
  logic rst_core_n;
  logic rst_dfe_n;
  logic rst_ring_n;
  logic [11:0] dfe_i;
  logic [11:0] dfe_q;
  logic dfe_valid;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_done;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  bsd dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_dfe(clk_dfe),
    .rst_dfe_n(rst_dfe_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .dfe_valid(dfe_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test;
  int seed;
  real core_period;
  int failures;
  bit checking;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
    if (failures >= 12) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // CASE FILES
  logic [23:0] samples [SAMPLES_MAX];
  logic [31:0] case_words [RECORDS_MAX * 6];
  logic [31:0] case_info [11];
  string case_name;
  int case_samples;
  int case_records;
  int case_restart;

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < 11; i++)
      case_info[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, ".info.hex"}, case_info);
    $readmemh({"tests/cases/", name, ".samples.hex"}, samples);
    $readmemh({"tests/cases/", name, ".records.hex"}, case_words);
    case_samples = int'(case_info[0]);
    case_records = int'(case_info[1]);
    case_restart = case_info[2] == 32'hFFFF_FFFF ? -1 : int'(case_info[2]);
    if (case_info[0] == 32'hFFFF_FFFF || case_samples <= 0 || case_samples > SAMPLES_MAX || case_records > RECORDS_MAX)
      fail($sformatf("case %s: info file missing or out of range (%h %h)", name, case_info[0], case_info[1]));
    for (int r = 0; r < case_records; r++)
      if (case_words[6 * r][31:24] != 8'hB5)
        fail($sformatf("case %s: record %0d of the file has no header", name, r));
    $display("case %s: %0d samples, %0d records, restart %0d", name, case_samples, case_records, case_restart);
  endtask

  // p0 is signed, since a late candidate starts its window after the first sample of A.
  function automatic int window_start(input int record);
    return int'(case_words[6 * record + 1]) - int'($signed(case_words[6 * record + 4][26:16]));
  endfunction

  // CLOCKS
  real core_phase;
  real dfe_phase;
  real ring_phase;
  longint core_half_ps;

  // Every delay in the bench is a nonzero constant, and a computed wait is made of constant steps. A #0,
  // or a delay computed at run time that might be zero, makes Verilator evaluate the whole design in its
  // active region at about half the speed.
  task automatic wait_ps(input longint ps);
    if (ps <= 0)
      return;
    repeat (ps / 1000000) #1000.0;
    repeat (ps / 1000 % 1000) #1.0;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps % 10) #0.001;
  endtask

  // rounded to the picosecond, as a delay in ns would be
  task automatic wait_ns(input real ns);
    wait_ps(ns > 0.0 ? longint'($floor(ns * 1000.0 + 0.5)) : 0);
  endtask

  task automatic start_clocks();
    core_phase = core_period * (random_below(1000) / 1000.0);
    dfe_phase = 20.345 * (random_below(1000) / 1000.0);
    ring_phase = 50.0 * (random_below(1000) / 1000.0);
    core_half_ps = longint'($floor(core_period * 500.0 + 0.5));
    fork
      begin
        wait_ns(core_phase);
        forever begin
          if (core_half_ps == 6250)
            #6.25;
          else
            wait_ps(core_half_ps);
          clk_core = !clk_core;
        end
      end
      begin
        wait_ns(dfe_phase);
        forever begin
          #10.172 clk_dfe = 1'b1;
          #10.173 clk_dfe = 1'b0;
        end
      end
      begin
        wait_ns(ring_phase);
        forever begin
          #25.0 clk_ring = 1'b1;
          #25.0 clk_ring = 1'b0;
        end
      end
    join_none
  endtask

  // SAMPLE STREAM
  bit stream_on;
  bit stream_random;
  bit stream_junk;
  int stream_next;
  int stream_stop;
  int dfe_gap;
  int dfe_number;
  int random_samples;
  logic [23:0] random_history [2048];
  real sample_time [SAMPLES_MAX];

  // Within the spacing after a sample the inputs hold still, which saves a timed event per cycle.
  initial forever begin
    @(posedge clk_dfe);
    if (dfe_gap < 1000)
      dfe_gap++;
    if (!dfe_valid && !stream_junk && dfe_gap < SAMPLE_SPACING)
      continue;
    #(DRIVE_NS);
    dfe_valid = 1'b0;
    dfe_number = -1;
    {dfe_q, dfe_i} = random_word() & 24'hFFFFFF;
    if (stream_junk) begin
      dfe_valid = 1'b1;
      stream_junk = 1'b0;
      dfe_gap = 0;
    end else if (dfe_gap >= SAMPLE_SPACING) begin
      if (stream_on && stream_next < stream_stop) begin
        dfe_valid = 1'b1;
        {dfe_q, dfe_i} = samples[stream_next];
        dfe_number = stream_next;
        stream_next++;
        dfe_gap = 0;
      end else if (stream_random) begin
        dfe_valid = 1'b1;
        dfe_i = 12'(random_below(1024) - 512);
        dfe_q = 12'(random_below(1024) - 512);
        if (random_samples % 4096 >= 2048)
          {dfe_q, dfe_i} = random_history[random_samples % 2048];
        random_history[random_samples % 2048] = {dfe_q, dfe_i};
        random_samples++;
        dfe_gap = 0;
      end
    end
  end

  always @(posedge clk_dfe)
    if (dfe_valid && dfe_number >= 0)
      sample_time[dfe_number] = $realtime;

  task automatic play(input int first, input int stop);
    stream_next = first;
    stream_stop = stop;
    stream_on = 1'b1;
  endtask

  task automatic wait_sample(input int number);
    while (stream_next <= number && stream_next < stream_stop)
      @(posedge clk_dfe);
    if (stream_next <= number)
      fail($sformatf("the stream ended before sample %0d", number));
  endtask

  task automatic wait_stream_end();
    while (stream_next < stream_stop)
      @(posedge clk_dfe);
    stream_on = 1'b0;
  endtask

  // EXPECTED RECORDS
  logic [31:0] expect_words [RECORDS_MAX][5];
  logic [31:0] expect_cycles [RECORDS_MAX];
  bit expect_cycles_known [RECORDS_MAX];
  int expect_last_sample [RECORDS_MAX];
  int expect_count;
  int expect_head;
  int sequence_next;
  int dropped_total;
  int made_total;

  task automatic expect_record(input int record, input int base);
    logic [7:0] dropped;
    if (expect_count >= RECORDS_MAX) begin
      fail("too many expected records");
      return;
    end
    dropped = dropped_total > 255 ? 8'd255 : 8'(dropped_total);
    expect_words[expect_count][0] = {8'hB5, 8'(sequence_next), dropped, 8'd4};
    for (int w = 1; w < 5; w++)
      expect_words[expect_count][w] = case_words[6 * record + w];
    expect_cycles_known[expect_count] = 1'b0;
    expect_last_sample[expect_count] = base + window_start(record) + LAST_WINDOW_END;
    expect_count++;
    sequence_next++;
    made_total++;
  endtask

  task automatic expect_drop();
    sequence_next++;
    made_total++;
    dropped_total++;
  endtask

  task automatic expect_case_records(input int base);
    for (int r = 0; r < case_records; r++)
      expect_record(r, base);
  endtask

  task automatic restart_count();
    sequence_next = 0;
    dropped_total = 0;
    made_total = 0;
  endtask

  // RESULT PORT
  int ready_mode;
  int ready_count;
  int ready_limit;
  logic [31:0] word_buffer [6];
  int word_count;
  int words_taken;
  logic [31:0] cut_buffer [6];
  int cut_words;
  int cuts;
  logic [31:0] last_record [6];
  int records_seen;
  bit header_seen;
  real header_time;
  bit measure_ports;
  int sync_cycles_max;
  int signal_cycles_max;
  int port_cycles_max;
  int core_edges;
  bit held_valid;
  logic [31:0] held_data;
  logic held_last;

  // res_ready is driven only in cycles where it can change, which saves a timed event per cycle.
  initial forever begin
    @(posedge clk_core);
    case (ready_mode)
      READY_ALWAYS: if (res_ready) continue;
      READY_LOW: if (!res_ready) continue;
      READY_RANDOM: if (!res_valid) continue;
      READY_STRETCH: begin
        if (ready_count > 0) begin
          ready_count--;
          continue;
        end
      end
      default: if (!res_ready && words_taken >= ready_limit) continue;
    endcase
    #(DRIVE_NS);
    case (ready_mode)
      READY_ALWAYS: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      READY_RANDOM: res_ready = random_word() % 2 == 0;
      READY_STRETCH: begin
        res_ready = !res_ready;
        ready_count = res_ready ? random_below(12) : random_below(3000);
      end
      default: res_ready = words_taken < ready_limit;
    endcase
  end

  // A case built outside the model predicts no candidate. Its p0 must lie within the specification's bound and its
  // fractional offset within the tolerance, and every other field is exact.
  int theta_tolerance;

  function automatic void check_estimates(input logic [31:0] w [6]);
    logic [31:0] e [5];
    int theta_error;
    int p0;
    for (int i = 0; i < 5; i++)
      e[i] = expect_words[expect_head][i];
    if (w[0] != e[0] || w[1] != e[1] || w[3] != e[3])
      fail($sformatf("record %0d words 0, 1, 3 are %h %h %h, expected %h %h %h", expect_head, w[0], w[1], w[3], e[0], e[1], e[3]));
    if (w[2][31:16] != e[2][31:16])
      fail($sformatf("record %0d integer offset %0d, expected %0d", expect_head, $signed(w[2][23:16]), $signed(e[2][23:16])));
    theta_error = int'($signed(w[2][15:0])) - int'($signed(e[2][15:0]));
    if (theta_error > theta_tolerance || theta_error < -theta_tolerance)
      fail($sformatf("record %0d fractional offset %0d, expected %0d within %0d", expect_head, $signed(w[2][15:0]),
                     $signed(e[2][15:0]), theta_tolerance));
    if (w[4][15:0] != e[4][15:0])
      fail($sformatf("record %0d signaling value 3 is %0d, expected %0d", expect_head, w[4][10:0], e[4][10:0]));
    p0 = int'($signed(w[4][26:16]));
    if (w[4][31:27] != 0 || p0 > WINDOW_REACH || p0 < -WINDOW_REACH)
      fail($sformatf("record %0d word 4 %h: p0 %0d is outside +-%0d", expect_head, w[4], p0, WINDOW_REACH));
    $display("record %0d: fractional offset %0d against %0d, p0 %0d", expect_head, $signed(w[2][15:0]),
             $signed(e[2][15:0]), p0);
  endfunction

  function automatic void check_record();
    logic [31:0] w [6];
    int sync_cycles;
    int signal_cycles;
    int offset;
    for (int i = 0; i < 6; i++)
      w[i] = word_buffer[i];
    $display("record at %0.1f ns: %h %h %h %h %h %h", $realtime, w[0], w[1], w[2], w[3], w[4], w[5]);
    records_seen++;
    for (int i = 0; i < 6; i++)
      last_record[i] = w[i];

    // fixed fields
    if (w[0][31:24] != 8'hB5 || w[0][7:0] != 8'd4)
      fail($sformatf("record header %h lacks code B5 or symbol count 4", w[0]));
    offset = int'($signed(w[2][23:16]));
    if (w[2][31:24] != 0 || offset < -5 || offset > 5)
      fail($sformatf("record word 2 %h: bits 31:24 not 0 or integer offset outside -5..5", w[2]));
    if ((w[3] & 32'hF800_F800) != 0 || (w[4] & 32'hF800_F800) != 0)
      fail($sformatf("record words 3 and 4 (%h %h) have bits set outside their fields", w[3], w[4]));

    // cycle counts
    sync_cycles = int'(w[5][15:0]);
    signal_cycles = int'(w[5][31:16]);
    if (sync_cycles == 0 || sync_cycles > SYNC_LIMIT)
      fail($sformatf("sync_cycles %0d is zero or above %0d", sync_cycles, SYNC_LIMIT));
    if (signal_cycles == 0 || signal_cycles > SIGNAL_LIMIT)
      fail($sformatf("signal_cycles %0d is zero or above %0d", signal_cycles, SIGNAL_LIMIT));
    if (sync_cycles > sync_cycles_max)
      sync_cycles_max = sync_cycles;
    if (signal_cycles > signal_cycles_max)
      signal_cycles_max = signal_cycles;

    // word 5 against CYCLES, where it was read while the record was the last made
    if (expect_head < expect_count && expect_cycles_known[expect_head] && w[5] != expect_cycles[expect_head])
      fail($sformatf("record %0d word 5 is %h, CYCLES read %h", expect_head, w[5], expect_cycles[expect_head]));

    // against the model
    if (expect_head >= expect_count) begin
      fail("a record arrived where none was expected");
      return;
    end
    if (theta_tolerance == 0) begin
      for (int i = 0; i < 5; i++)
        if (w[i] != expect_words[expect_head][i])
          fail($sformatf("record %0d word %0d is %h, expected %h", expect_head, i, w[i], expect_words[expect_head][i]));
    end else
      check_estimates(w);

    // signal_cycles seen from the ports
    if (measure_ports) begin
      int last = expect_last_sample[expect_head];
      real arrival;
      int port_cycles;
      arrival = last >= 0 && last < SAMPLES_MAX ? sample_time[last] : 0.0;
      if (arrival <= 0.0 || arrival >= header_time)
        fail($sformatf("record %0d: no arrival time for its last window sample %0d", expect_head, last));
      else begin
        port_cycles = int'((header_time - arrival) / core_period);
        $display("record %0d: signal_cycles %0d in word 5, %0d from sample %0d to the header at the ports",
                 expect_head, signal_cycles, port_cycles, last);
        if (port_cycles > port_cycles_max)
          port_cycles_max = port_cycles;
        if (port_cycles < signal_cycles - SYMBOL_SKEW_CYCLES || port_cycles > signal_cycles + ASSEMBLY_CYCLES)
          fail($sformatf("record %0d: %0d cycles from sample %0d to the header disagree with signal_cycles %0d",
                         expect_head, port_cycles, last, signal_cycles));
      end
    end
    expect_head++;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      if (!rst_core_n) begin
        if (res_valid)
          fail("res_valid high during a core reset");
        if (word_count > 0) begin
          cut_words = word_count;
          for (int i = 0; i < 6; i++)
            cut_buffer[i] = word_buffer[i];
          cuts++;
          word_count = 0;
        end
        header_seen = 1'b0;
        held_valid = 1'b0;
        core_edges = 0;
      end else begin
        if (core_edges < 2 && res_valid)
          fail("res_valid high in the first cycle after a core reset");

        // res_last must be low in every cycle without res_valid (Bootstrap detector interface, Result port)
        if (!res_valid && res_last !== 1'b0)
          fail($sformatf("res_last is %b while res_valid is low", res_last));

        if (held_valid && (!res_valid || res_data != held_data || res_last != held_last))
          fail($sformatf("result word %h withdrawn or changed before it moved (now valid %b, %h)", held_data, res_valid, res_data));
        if (res_valid && word_count == 0 && !header_seen) begin
          header_seen = 1'b1;
          header_time = $realtime;
        end
        if (res_valid && res_ready) begin
          words_taken++;
          if (word_count == 6) begin
            fail("six result words without res_last");
            word_count = 0;
          end
          word_buffer[word_count] = res_data;
          word_count++;
          if (res_last) begin
            if (word_count != 6)
              fail($sformatf("res_last on word %0d of a record", word_count - 1));
            else
              check_record();
            word_count = 0;
            header_seen = 1'b0;
          end
        end
        held_valid = res_valid && !res_ready;
        held_data = res_data;
        held_last = res_last;
        if (core_edges < 1000)
          core_edges++;
      end
    end
  end

  task automatic wait_records(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (expect_head < expect_count && $realtime < deadline)
      #1000.0;
    if (expect_head < expect_count)
      fail($sformatf("record %0d of %0d did not arrive", expect_head, expect_count));
  endtask

  // REGISTER RING
  logic [31:0] config_work [8];
  int ring_posted;
  int ring_sent;
  int ring_answered;
  logic ring_request_write;
  logic ring_request_done;
  logic [11:0] ring_request_address;
  logic [31:0] ring_request_data;
  int ring_in_tag;
  int ring_noise;
  int ring_edges;
  bit ring_due;
  logic ring_due_write;
  logic ring_due_done;
  logic [11:0] ring_due_address;
  logic [31:0] ring_due_data;
  bit ring_due_known;
  bit ring_due_read;
  int ring_due_tag;
  logic [31:0] ring_answer;
  bit ring_answer_valid;
  int ring_served;

  bit ring_noise_flit;

  localparam int COMMIT_LOG_SIZE = 16384;
  bit commit_log_on;
  int commit_log_count;
  logic [1:0] commit_log [COMMIT_LOG_SIZE];

  initial forever begin
    @(posedge clk_ring);
    ring_noise_flit = ring_noise > 0 && random_below(100) < ring_noise;
    if (!ring_in_valid && ring_posted == ring_sent && !ring_noise_flit)
      continue;
    #(DRIVE_NS);
    ring_in_tag = 0;
    if (ring_posted != ring_sent) begin
      ring_in_valid = 1'b1;
      ring_in_write = ring_request_write;
      ring_in_done = ring_request_done;
      ring_in_addr = ring_request_address;
      ring_in_data = ring_request_data;
      ring_sent = ring_posted;
      ring_in_tag = ring_posted;
    end else if (ring_noise_flit) begin
      ring_in_valid = 1'b1;
      ring_in_write = random_word() % 2 == 0;
      ring_in_done = random_word() % 2 == 0;
      ring_in_addr = 12'(random_word());
      ring_in_data = random_word();
      case (random_below(3))
        0: if (ring_in_addr[11:8] == SLICE) ring_in_addr[11:8] = 4'(random_below(3));
        1: begin
          ring_in_addr[11:8] = SLICE;
          ring_in_done = 1'b1;
        end
        default: begin
          ring_in_addr[11:8] = SLICE;
          ring_in_done = 1'b0;
          ring_in_write = 1'b0;
        end
      endcase
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = random_word() % 2 == 0;
      ring_in_done = random_word() % 2 == 0;
      ring_in_addr = 12'(random_word());
      ring_in_data = random_word();
    end
  end

  function automatic bit unused_address(input logic [7:0] address);
    return !(address <= COMMIT || (address >= STATUS && address <= CYCLES));
  endfunction

  always @(posedge clk_ring) begin
    if (checking) begin
      if (!rst_ring_n) begin
        if (ring_out_valid)
          fail("ring_out_valid high during a ring reset");
        if (ring_due && ring_due_tag != 0) begin
          ring_answer_valid = 1'b0;
          ring_answered = ring_due_tag;
        end
        if (ring_in_valid && ring_in_tag != 0) begin
          ring_answer_valid = 1'b0;
          ring_answered = ring_in_tag;
        end
        ring_due = 1'b0;
        ring_edges = 0;
        for (int i = 0; i < 8; i++)
          config_work[i] = RESET_VALUE[i];
      end else begin

        // flit taken at the previous edge
        if (ring_due) begin
          if (!ring_out_valid)
            fail($sformatf("flit to %h lost in the ring slice", ring_due_address));
          else begin
            if (ring_out_write != ring_due_write || ring_out_done != ring_due_done || ring_out_addr != ring_due_address
                || (ring_due_known && ring_out_data != ring_due_data))
              fail($sformatf("flit out w%b d%b %h %h, expected w%b d%b %h %h%s", ring_out_write, ring_out_done,
                             ring_out_addr, ring_out_data, ring_due_write, ring_due_done, ring_due_address, ring_due_data,
                             ring_due_known ? "" : " (data not predicted)"));
            if (ring_due_read && ring_due_address[7:0] == STATUS
                && ((ring_out_data & ~32'h0000_0107) != 0 || ring_out_data[2:0] > 3'd4))
              fail($sformatf("STATUS reads %h: unknown state or bits outside its fields", ring_out_data));
            if (ring_due_read && ring_due_address[7:0] == COMMIT && (ring_out_data & ~32'h3) != 0)
              fail($sformatf("COMMIT reads %h: bits outside busy and pending", ring_out_data));

            // a held commit waits behind a busy one (Bootstrap detector interface, Register ring)
            if (ring_due_read && ring_due_address[7:0] == COMMIT && ring_out_data[1:0] == 2'b10)
              fail("COMMIT reads 2: a commit pending while none is busy");
            if (ring_due_read && ring_due_address[7:0] == COMMIT && commit_log_on && commit_log_count < COMMIT_LOG_SIZE) begin
              commit_log[commit_log_count] = ring_out_data[1:0];
              commit_log_count++;
            end
          end
          if (ring_due_tag != 0) begin
            ring_answer = ring_out_data;
            ring_answer_valid = ring_out_valid;
            ring_answered = ring_due_tag;
          end
        end else if (ring_out_valid)
          fail($sformatf("ring_out_valid high with no flit taken (addr %h)", ring_out_addr));

        // flit at this edge
        ring_due = ring_in_valid && ring_edges >= RING_LOST_EDGES;
        if (ring_in_valid && !ring_due && ring_in_tag != 0) begin
          ring_answer_valid = 1'b0;
          ring_answered = ring_in_tag;
        end
        ring_due_tag = ring_due ? ring_in_tag : 0;
        ring_due_write = ring_in_write;
        ring_due_done = ring_in_done;
        ring_due_address = ring_in_addr;
        ring_due_data = ring_in_data;
        ring_due_known = 1'b1;
        ring_due_read = 1'b0;
        if (ring_due && !ring_in_done && ring_in_addr[11:8] == SLICE) begin
          ring_served++;
          ring_due_done = 1'b1;
          if (ring_in_write) begin
            if (ring_in_addr[7:0] < 8)
              config_work[ring_in_addr[2:0]] = ring_in_data & FIELD_MASK[ring_in_addr[2:0]];
          end else begin
            ring_due_read = 1'b1;
            if (ring_in_addr[7:0] < 8)
              ring_due_data = config_work[ring_in_addr[2:0]];
            else if (unused_address(ring_in_addr[7:0]))
              ring_due_data = 32'h0;
            else
              ring_due_known = 1'b0;
          end
        end
        if (ring_edges < 1000)
          ring_edges++;
      end
    end
  end

  task automatic ring_post(input bit write, input logic [11:0] address, input logic [31:0] data, input bit done);
    ring_request_write = write;
    ring_request_done = done;
    ring_request_address = address;
    ring_request_data = data;
    ring_posted++;
  endtask

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit done,
                             output logic [31:0] value, output bit served);
    int tag;
    ring_post(write, address, data, done);
    tag = ring_posted;
    while (ring_answered < tag)
      @(posedge clk_ring);
    value = ring_answer;
    served = ring_answer_valid;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit served;
    ring_access(1'b0, {SLICE, address}, 32'h0, 1'b0, value, served);
    if (!served)
      fail($sformatf("read of register %h dropped", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit served;
    ring_access(1'b1, {SLICE, address}, data, 1'b0, value, served);
    if (!served)
      fail($sformatf("write of register %h dropped", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_commit_done(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(COMMIT, value);
      polls++;
    end while (value != 0 && polls < 100);
    if (value != 0)
      fail($sformatf("%s: COMMIT still reads %h after %0d polls", what, value, polls));
  endtask

  int state_checks [8];

  task automatic check_state(input int state, input string what);
    logic [31:0] value;
    ring_read(STATUS, value);
    state_checks[state]++;
    if (value[2:0] != 3'(state) || !value[8])
      fail($sformatf("%s: STATUS reads %h, expected state %0d with the configuration loaded", what, value, state));
  endtask

  // Write the case's configuration and commit it when it differs from the working set.
  task automatic apply_config(input logic [7:0] skip = 8'h00);
    bit changed;
    changed = 1'b0;
    for (int i = 0; i < 8; i++)
      if (!skip[i] && (case_info[3 + i] & FIELD_MASK[i]) != config_work[i]) begin
        ring_write(8'(i), case_info[3 + i]);
        changed = 1'b1;
      end
    if (changed) begin
      ring_write(COMMIT, 32'h1);
      wait_commit_done("configuration");
    end
  endtask

  // The working set is committed and then every working register is changed. The core reset that follows must make
  // the core load the committed set again (Bootstrap detector interface, Register ring).
  logic [31:0] config_committed [8];

  task automatic commit_then_change(input string what);
    ring_write(COMMIT, 32'h1);
    wait_commit_done(what);
    for (int i = 0; i < 8; i++) begin
      config_committed[i] = config_work[i];
      ring_write(8'(i), UNCOMMITTED[i]);
    end
    check_register(COMMIT, 32'h0, {what, ", working set changed"});
  endtask

  task automatic restore_working_set();
    for (int i = 0; i < 8; i++)
      ring_write(8'(i), config_committed[i]);
  endtask

  // Compare the status registers with the records seen, once the port is quiet.
  task automatic check_counters(input string what);
    logic [31:0] value;
    #2000.0;
    ring_read(RECORDS, value);
    if (value != {16'(dropped_total), 16'(made_total)})
      fail($sformatf("%s: RECORDS reads %h, expected %0d made and %0d dropped", what, value, made_total, dropped_total));
    if (records_seen > 0 && expect_head == expect_count && made_total > 0) begin
      check_register(LAST_TIMING, last_record[1], what);
      check_register(CYCLES, last_record[5], what);
    end
  endtask

  // STATUS along each expected record of the case: sync work, signaling, search again.
  task automatic follow_records(input int base);
    int first;
    first = expect_count - case_records;
    for (int r = 0; r < case_records; r++) begin
      int start;
      start = base + window_start(r);
      wait_sample(start + SYNC_WINDOW_END + 150);
      check_state(SYNC, $sformatf("sync work of record %0d", r));
      wait_sample(start + FIRST_SIGNAL_WINDOW + 1000);
      check_state(SIGNALING, $sformatf("signaling of record %0d", r));

      // the record leaves before sample d_3 arrives, and the control waits until then
      while (expect_head <= first + r && stream_next < start + SEARCH_RESUMES && stream_next < stream_stop)
        @(posedge clk_dfe);
      if (expect_head > first + r && stream_next + 10 < start + SEARCH_RESUMES) begin
        #1000.0;
        check_state(WAITING, $sformatf("between record %0d and the search", r));
        check_register(LAST_TIMING, last_record[1], $sformatf("record %0d", r));
        check_register(CYCLES, last_record[5], $sformatf("record %0d", r));
      end else if (ready_mode == READY_ALWAYS)
        fail($sformatf("record %0d not out before sample %0d", r, start + SEARCH_RESUMES));
      if (start + SEARCH_RESUMES + 20 < stream_stop) begin
        wait_sample(start + SEARCH_RESUMES + 20);
        check_state(SEARCH, $sformatf("after record %0d", r));
      end
    end
  endtask

  // RESETS
  // Release each reset at its time in ns from now, in time order (a negative time releases nothing).
  task automatic release_each(input real core_at, input real dfe_at, input real ring_at);
    real now;
    real next;
    now = 0.0;
    forever begin
      next = 1.0e9;
      if (core_at >= now && core_at < next)
        next = core_at;
      if (dfe_at >= now && dfe_at < next)
        next = dfe_at;
      if (ring_at >= now && ring_at < next)
        next = ring_at;
      if (next == 1.0e9)
        break;
      wait_ns(next - now);
      now = next;
      if (core_at == next) begin
        rst_core_n = 1'b1;
        core_at = -1.0;
      end
      if (dfe_at == next) begin
        rst_dfe_n = 1'b1;
        dfe_at = -1.0;
      end
      if (ring_at == next) begin
        rst_ring_n = 1'b1;
        ring_at = -1.0;
      end
    end
  endtask

  task automatic assert_resets(input bit core, input bit dfe, input bit ring);
    if (core) begin
      rst_core_n = 1'b0;
      restart_count();
    end
    if (dfe)
      rst_dfe_n = 1'b0;
    if (ring)
      rst_ring_n = 1'b0;
    #0.5;
    if (core && res_valid)
      fail("res_valid still high 0.5 ns after rst_core_n fell");
    if (ring && ring_out_valid)
      fail("ring_out_valid still high 0.5 ns after rst_ring_n fell");
  endtask

  // Stop the stream, let the FIFO empty, reset, and resume at a file sample on the first clk_dfe edge that the
  // port takes after the release. Junk samples during the reset (lost_edge -1) or at an edge before that one
  // (lost_edge 1 or 2) must be lost, and the file sample then follows eight cycles after the junk.
  task automatic restart_stream(input bit core, input bit dfe, input int resume_at, input int stop, input int lost_edge,
                                input real length);
    stream_on = 1'b0;
    #3000.0;
    $display("reset%s%s for %0.1f ns, resuming at sample %0d%s", core ? " core" : "", dfe ? " dfe" : "", length,
             resume_at, lost_edge > 0 ? $sformatf(" after a sample at edge %0d", lost_edge)
                        : lost_edge < 0 ? " after a sample during the reset" : "");
    assert_resets(core, dfe, 1'b0);
    stream_junk = lost_edge < 0;
    if (core)
      ready_mode = READY_ALWAYS;
    wait_ns(length - 0.5);
    @(posedge clk_dfe);
    #1.0;
    if (core)
      rst_core_n = 1'b1;
    if (dfe)
      rst_dfe_n = 1'b1;
    repeat (lost_edge > 0 ? lost_edge - 1 : DFE_LOST_EDGES) @(posedge clk_dfe);
    #1.0;
    stream_junk = lost_edge > 0;
    stream_next = resume_at;
    stream_stop = stop;
    stream_on = 1'b1;
    @(posedge clk_dfe);
    if (lost_edge <= 0 && !(dfe_valid && dfe_number == resume_at))
      fail($sformatf("the restart sample missed the first edge taken after the reset (valid %b, sample %0d, gap %0d)",
                     dfe_valid, dfe_number, dfe_gap));
  endtask

  function automatic real some_length(input real minimum);
    return minimum * (1.0 + random_below(100) / 100.0);
  endfunction

  // Ring reset in flit traffic: flits at every edge after the release, the first ones dropped, and a read of ROOT
  // on the first edge that the slice takes.
  task automatic ring_reset_alone(input real length);
    logic [31:0] value;
    bit served;
    int noise;
    $display("reset ring for %0.1f ns", length);
    noise = ring_noise;
    ring_noise = 100;
    #1.0;
    assert_resets(1'b0, 1'b0, 1'b1);
    wait_ns(length - 0.5);
    @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    repeat (RING_LOST_EDGES) @(posedge clk_ring);
    #1.0;
    ring_access(1'b0, {SLICE, ROOT}, 32'h0, 1'b0, value, served);
    ring_noise = noise;
    if (!served)
      fail("read on the first clk_ring edge taken after the ring reset was dropped");
    else if (value != RESET_VALUE[3])
      fail($sformatf("ROOT reads %h on the first edge taken after the ring reset", value));
    for (int i = 0; i < 8; i++)
      check_register(8'(i), RESET_VALUE[i], "after the ring reset");
  endtask

  // COMMIT read on every clk_ring edge, the first at the edge after the call. It stops after limit reads, or at the
  // first read of 0 when until_zero is set, and the reads are left in commit_log.
  task automatic poll_commit(input int limit, input bit until_zero);
    int noise;
    noise = ring_noise;
    ring_noise = 100;
    commit_log_count = 0;
    commit_log_on = 1'b1;
    for (int i = 0; i < limit; i++) begin
      ring_post(1'b0, {SLICE, COMMIT}, 32'h0, 1'b0);
      @(posedge clk_ring);
      #1.0;
      if (until_zero && commit_log_count > 0 && commit_log[commit_log_count - 1] == 2'b00)
        break;
    end
    repeat (2) @(posedge clk_ring);
    #1.0;
    commit_log_on = 1'b0;
    ring_noise = noise;
  endtask

  // Ring reset while the core cannot load, then COMMIT from the first flit taken after the release. The slice
  // commits the reset values at once, so every read must show busy.
  task automatic ring_reset_busy(input int reads);
    $display("reset ring for %0.1f ns during a bootstrap", RING_RESET_NS);
    #1.0;
    assert_resets(1'b0, 1'b0, 1'b1);
    wait_ns(RING_RESET_NS - 0.5);
    @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    ring_noise = 100;
    repeat (RING_LOST_EDGES) @(posedge clk_ring);
    #1.0;
    poll_commit(reads, 1'b0);
    if (commit_log_count < reads)
      fail($sformatf("%0d of %0d COMMIT reads after the ring reset answered", commit_log_count, reads));
    for (int i = 0; i < commit_log_count; i++)
      if (!commit_log[i][0]) begin
        fail($sformatf("COMMIT read %0d after the ring reset gives %0d, not busy, while the core cannot load",
                       i, commit_log[i]));
        break;
      end
  endtask

  // Reads from before the core loads until COMMIT reads 0: busy throughout, pending only while busy, and no
  // commit held again once the held one is made.
  task automatic check_commit_drain(input string what, input int limit);
    bit made;
    made = 1'b0;
    poll_commit(limit, 1'b1);
    $display("%s: %0d COMMIT reads, first %0d, last %0d", what, commit_log_count, commit_log[0],
             commit_log[commit_log_count - 1]);
    if (commit_log_count == 0 || commit_log[commit_log_count - 1] != 2'b00) begin
      fail($sformatf("%s: COMMIT still not 0 after %0d reads", what, commit_log_count));
      return;
    end
    // reads still in flight when the first 0 is seen come after it and must read 0 too
    for (int i = 0; i < commit_log_count - 1; i++) begin
      if (commit_log[i] == 2'b00) begin
        for (int j = i + 1; j < commit_log_count; j++)
          if (commit_log[j] != 2'b00) begin
            fail($sformatf("%s: COMMIT read %0d of %0d gives %0d after a read of 0", what, j, commit_log_count,
                           commit_log[j]));
            return;
          end
        return;
      end
      if (!commit_log[i][0] || (made && commit_log[i][1])) begin
        fail($sformatf("%s: COMMIT read %0d of %0d gives %0d (reads %0d %0d %0d around it)", what, i, commit_log_count,
                       commit_log[i], commit_log[i > 0 ? i - 1 : 0], commit_log[i], commit_log[i + 1]));
        return;
      end
      made = made || !commit_log[i][1];
    end
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ns(400.0 + random_below(200));
    checking = 1'b1;
    release_each(random_below(100), random_below(100), random_below(100));
    #1000.0;
  endtask

  // CASE RUNS
  task automatic case_run(input string name, input int ready);
    load_case(name);
    ring_noise = 10;
    apply_config();
    ready_mode = ready;
    measure_ports = ready == READY_ALWAYS;
    expect_case_records(0);
    play(0, case_samples);
    wait_sample(500);
    check_state(SEARCH, "before any bootstrap");
    follow_records(0);
    wait_stream_end();

    // Nothing may be taken after the last record. The low-level case ends with a lone sync symbol whose
    // lag-504 metric, one step above THRESHOLD_B, must reject it.
    check_state(SEARCH, "end of the stream");
    wait_records(200000.0);
    #20000.0;
    check_counters(name);
  endtask

  // Commit, ring reset, detection disabled over a sync symbol, every working register changed after a commit and a
  // core reset that must reload the committed set, two commits during a transform, ring reset to reset values.
  task automatic config_run();
    logic [31:0] value;
    load_case("config");
    ring_noise = 10;
    ready_mode = READY_ALWAYS;
    measure_ports = 1'b1;
    apply_config();
    check_state(SEARCH, "after the commit");

    // The ring reset, the two commits below and the core's reload after its reset leave the acknowledge at the
    // value that a ring reset gives the request, the case in which a ring reset during the transform could show
    // the commit as not busy.
    ring_reset_alone(some_length(RING_RESET_NS));
    wait_commit_done("core following the ring reset");

    // detection disabled over the case's sync symbol
    ring_write(CONTROL, 32'h0);
    apply_config(8'h01);
    play(0, window_start(0) + SYNC_WINDOW_END + 150);
    wait_stream_end();
    check_state(SEARCH, "sync symbol with detection disabled");
    ring_write(CONTROL, 32'h1);

    // detection enabled, every working register changed, then the core reset alone
    commit_then_change("detection enabled");
    restart_stream(1'b1, 1'b0, 0, case_samples, 1, some_length(CORE_RESET_NS));
    expect_case_records(0);
    wait_sample(500);
    check_state(SEARCH, "after the core reset");
    restore_working_set();

    // commits while the sync symbol is transformed
    wait_sample(window_start(0) + SYNC_WINDOW_END + 150);
    check_state(SYNC, "sync work");
    ring_write(COMMIT, 32'h1);
    check_register(COMMIT, 32'h1, "one commit during the transform");
    ring_write(HOLDOFF, 32'h2);
    check_register(HOLDOFF, 32'h2, "write while busy");
    ring_write(COMMIT, 32'h1);
    check_register(COMMIT, 32'h3, "second commit during the transform");
    ring_write(COMMIT, 32'h1);
    check_register(COMMIT, 32'h3, "third commit during the transform");
    wait_sample(window_start(0) + FIRST_SIGNAL_WINDOW + 1000);
    check_state(SIGNALING, "signaling");
    check_register(COMMIT, 32'h3, "commits held through signaling");

    // ring reset during signaling, then two commits back to back, drained when the record is made
    ring_reset_busy(24);
    ring_post(1'b1, {SLICE, COMMIT}, 32'h1, 1'b0);
    @(posedge clk_ring);
    #1.0;
    ring_post(1'b1, {SLICE, COMMIT}, 32'h1, 1'b0);
    @(posedge clk_ring);
    #1.0;
    check_register(COMMIT, 32'h3, "two commits after the ring reset");
    wait_sample(window_start(0) + LAST_WINDOW_END - 50);
    check_commit_drain("commits after the record", 12000);
    wait_stream_end();
    wait_records(200000.0);
    check_state(SEARCH, "after the record");
    check_counters("config");

    // ring reset alone
    ring_reset_alone(some_length(RING_RESET_NS));
    wait_commit_done("core following the ring reset");
    check_state(SEARCH, "after the ring reset");
  endtask

  // rst_ring_n alone early in the restart case, then rst_dfe_n alone during its lock. After the reset sweep the
  // case starts behind a minimum-length rst_dfe_n whose second clk_dfe edge carries a sample that must be lost.
  task automatic reset_dfe_run(input bit after_sweep);
    load_case("restart");
    ring_noise = 20;
    ready_mode = READY_RANDOM;
    ring_write(ROOT, 32'd200);
    ring_write(PN_SEED, 32'h1234);
    ring_write(COMMIT, 32'h1);
    wait_commit_done("commit before the ring reset");
    if (after_sweep)
      restart_stream(1'b0, 1'b1, 0, RESTART_LOCK, 2, DFE_RESET_NS);
    else
      play(0, RESTART_LOCK);
    wait_sample(1000);
    ring_reset_alone(some_length(RING_RESET_NS));
    wait_commit_done("core following the ring reset");
    wait_sample(RESTART_LOCK - 200);
    check_state(SIGNALING, "lock before the front-end reset");
    wait_stream_end();
    restart_stream(1'b0, 1'b1, case_restart, case_samples, -1, 160.0 + random_below(100));
    expect_case_records(case_restart);
    wait_sample(case_restart + 500);
    check_state(SEARCH, "after the front-end reset");
    follow_records(case_restart);
    wait_stream_end();
    wait_records(200000.0);
    #20000.0;
    check_counters("reset_dfe");
  endtask

  // Output FIFO: a record held, all eight entries filled, a record dropped, and a record cut by rst_core_n
  // during a lock.
  function automatic int made_at(input int record);
    return window_start(record) + LAST_WINDOW_END + 1500;
  endfunction

  task automatic result_run();
    load_case("equal_paths");
    ring_noise = 10;
    ready_mode = READY_LOW;
    apply_config();
    expect_record(0, 0);
    expect_record(1, 0);
    expect_drop();
    expect_record(3, 0);
    play(0, case_samples);

    // record 0 waits in the output FIFO, then four of its words leave, so that record 1 fills all eight entries
    wait_sample(made_at(0));
    check_register(RECORDS, 32'h0000_0001, "record 0 held");
    if (records_seen != 0 || word_count != 0)
      fail("a word moved while res_ready was low");
    ready_limit = words_taken + 4;
    ready_mode = READY_WORDS;
    wait_sample(made_at(1));
    check_register(RECORDS, 32'h0000_0002, "record 1 stored");
    ring_read(CYCLES, expect_cycles[1]);
    expect_cycles_known[1] = 1'b1;
    if (word_count != 4 || !res_valid)
      fail($sformatf("%0d words of record 0 taken before record 1, expected 4 and more waiting", word_count));

    // One word leaves and record 1's last word waits in entry 6, then four more leave, so that record 2 finds
    // three entries in use and is dropped.
    ready_limit = words_taken + 1;
    repeat (200) @(posedge clk_core);
    ready_limit = words_taken + 4;
    wait_sample(made_at(2));
    check_register(RECORDS, 32'h0001_0003, "record 2 dropped");
    if (expect_head != 1 || word_count != 3)
      fail($sformatf("%0d records and %0d words taken before record 2, expected 1 and 3", expect_head, word_count));
    ready_mode = READY_STRETCH;
    while (expect_head < 2)
      @(posedge clk_core);

    // five words of record 3, then the core reset while the last bootstrap of the file is locked
    ready_limit = words_taken + 5;
    ready_mode = READY_WORDS;
    wait_sample(case_samples - 200);
    check_state(SIGNALING, "lock before the core reset");
    wait_stream_end();
    if (word_count != 5)
      fail($sformatf("%0d words of record 3 taken, expected 5", word_count));
    assert_resets(1'b1, 1'b0, 1'b0);
    ready_mode = READY_ALWAYS;
    wait_ns(some_length(CORE_RESET_NS) - 0.5);
    rst_core_n = 1'b1;
    #100.0;
    if (cuts != 1 || cut_words != 5)
      fail($sformatf("the core reset cut %0d records, the last after %0d words; expected one after 5", cuts, cut_words));
    else
      for (int i = 0; i < 5; i++)
        if (cut_buffer[i] != expect_words[expect_head][i])
          fail($sformatf("cut record word %0d is %h, expected %h", i, cut_buffer[i], expect_words[expect_head][i]));
    expect_head++;

    // the rest of record 3 is lost, so the port stays quiet with res_ready high
    #50000.0;
    if (word_count != 0 || records_seen != 2)
      fail($sformatf("%0d words left the port after the core reset", word_count));
    check_state(SEARCH, "after the core reset");
    check_counters("result");
  endtask

  // A sync symbol that fails its peak ratio, a lone sync symbol whose symbol 1 fails the metric check, and a
  // bootstrap whose candidate comes exactly at the end of that holdoff. The stream pauses inside the metric
  // window of symbol 1, where the decision must wait, and ECHO_RATIO is committed during that bootstrap. CONTROL
  // is cleared while that commit is held and set again once the core has loaded it.
  //
  // An unchanged set is also committed during the first sync symbol's work, and THRESHOLD_SYNC and HOLDOFF are
  // then written, uncommitted, to values that would lose the lone sync symbol and the record. The commit during
  // symbol 1 carries HOLDOFF 15, which must not change the holdoff of that failure.
  task automatic holdoff_run();
    int holdoff;
    int first_start;
    int first_end;
    int second_start;
    load_case("holdoff");
    ring_noise = 10;
    ready_mode = READY_ALWAYS;
    measure_ports = 1'b1;
    apply_config(8'h80);
    expect_case_records(0);

    // the record's candidate is the end of the holdoff, which places the lone sync symbol
    holdoff = int'(case_info[3 + 5]);
    second_start = window_start(0) + 2043 - FIRST_SIGNAL_WINDOW - 3072 * (1 + holdoff);
    first_end = second_start + FIRST_SIGNAL_WINDOW + 2047;
    first_start = second_start + 2043 - FIRST_SIGNAL_WINDOW - 3072 * holdoff;
    play(0, first_end + 65);

    // working set changed after a commit that the core cannot load yet
    wait_sample(first_start + SYNC_WINDOW_END + 150);
    check_state(SYNC, "failing sync symbol");
    ring_write(COMMIT, 32'h1);
    check_register(COMMIT, 32'h1, "commit during the failing sync symbol");
    ring_write(THRESHOLD_SYNC, 32'h7FF);
    ring_write(HOLDOFF, 32'hF);

    wait_sample(second_start + 2043 - 600);
    check_state(WAITING, "holdoff after the peak ratio failure");
    wait_commit_done("commit loaded in the holdoff");
    ring_write(THRESHOLD_SYNC, case_info[3 + 1]);
    ring_write(HOLDOFF, case_info[3 + 5]);
    wait_sample(second_start + SYNC_WINDOW_END + 150);
    check_state(SYNC, "candidate at the end of the holdoff");

    // pause 64 samples into the metric window
    wait_stream_end();
    #250000.0;
    check_state(SIGNALING, "symbol 1 inside its metric window");
    ring_write(ECHO_RATIO, case_info[3 + 7]);
    ring_write(HOLDOFF, 32'hF);
    ring_write(COMMIT, 32'h1);
    check_register(COMMIT, 32'h1, "commit during a bootstrap");
    #5000.0;
    check_register(COMMIT, 32'h1, "commit held during a bootstrap");

    // detection disabled in the working set only, so the core must still load enable 1
    ring_write(CONTROL, 32'h0);
    check_register(COMMIT, 32'h1, "control written while busy");
    play(first_end + 65, case_samples);

    // the failure at the window's end loads the commit while waiting
    wait_sample(first_end + 256 + 50);
    wait_commit_done("commit while waiting");
    check_state(WAITING, "holdoff after the metric failure");
    ring_write(CONTROL, 32'h1);
    follow_records(0);
    wait_stream_end();
    wait_records(200000.0);
    #20000.0;
    check_counters("holdoff");
  endtask

  // A sync symbol of another root fails its peak ratio, and the next candidate comes at the end of the holdoff,
  // so late that the sync window starts 40 samples after the first sample of A. After another case, a core reset
  // restarts the sample count, and every working register is changed after the last commit before it.
  task automatic late_candidate_run(input bit after_case);
    load_case("late_candidate");
    ring_noise = 10;
    ready_mode = READY_ALWAYS;
    measure_ports = 1'b1;
    apply_config();
    if (after_case) begin
      commit_then_change("commit before the core reset");
      restart_stream(1'b1, 1'b0, 0, case_samples, 1, some_length(CORE_RESET_NS));
    end else
      play(0, case_samples);
    expect_case_records(0);
    wait_sample(500);
    check_state(SEARCH, "before the failing sync symbol");
    if (after_case)
      restore_working_set();
    wait_sample(window_start(0) + 2043 - 600);
    check_state(WAITING, "holdoff after the peak ratio failure");
    follow_records(0);
    wait_stream_end();
    wait_records(200000.0);
    #20000.0;
    check_counters("late_candidate");
  endtask

  // Minimum-length resets swept over a sample's crossing, from a random state, then the ring and front-end resets
  // alone in the restart case.
  task automatic sweep_burst(input bit core, input bit dfe, input bit ring, input int position);
    if (ring && !core) begin
      ring_post(1'b1, {SLICE, COMMIT}, 32'h1, 1'b0);
      while (ring_sent != ring_posted)
        @(posedge clk_ring);
      repeat (position + 1) @(posedge clk_ring);
      wait_ns(random_below(45) + 1.0);
    end else begin
      do @(posedge clk_dfe); while (!dfe_valid);
      repeat (position) @(posedge clk_dfe);
      wait_ns(random_below(18) + 1.0);
    end
    assert_resets(core, dfe, ring);
    release_each(core ? CORE_RESET_NS - 0.5 : -1.0, dfe ? DFE_RESET_NS - 0.5 : -1.0, ring ? RING_RESET_NS - 0.5 : -1.0);
    if (core && !ring)
      check_core_reload();
    wait_ns(2000.0 + random_below(3000));
  endtask

  // After a core reset alone the core has loaded nothing, and the slice commits the unchanged set again once a
  // snapshot shows that. COMMIT may read 0 from the snapshot before the reset until then, and reads busy from the
  // renewed commit until a snapshot shows its load. The documents bound that by 18 clk_ring cycles of the release;
  // this check, one read on each edge from the release, asks for 0 from read CORE_RELOAD_READS on, which is
  // tighter than that bound, and the run prints the last busy read that it saw.
  int reload_reads_most;

  task automatic check_core_reload();
    int last_busy;
    poll_commit(3 * CORE_RELOAD_READS, 1'b0);
    last_busy = -1;
    for (int i = 0; i < commit_log_count; i++)
      if (commit_log[i] != 2'b00)
        last_busy = i;
    if (commit_log_count < 2 * CORE_RELOAD_READS || last_busy >= CORE_RELOAD_READS)
      fail($sformatf("COMMIT reads busy at read %0d of %0d after a core reset alone, only reads 0 to %0d may", last_busy,
                     commit_log_count, CORE_RELOAD_READS - 1));
    if (last_busy > reload_reads_most)
      reload_reads_most = last_busy;
  endtask

  int busy_reads;

  task automatic sweep_run();
    load_case("restart");
    ring_noise = 30;
    ready_mode = READY_RANDOM;

    // random start state: random settings, and noise that repeats after 2048 samples every other 2048, so
    // that candidates are found and fail
    stream_random = 1'b1;
    busy_reads = 0;
    for (int round = 0; round < 4 || (busy_reads == 0 && round < 8); round++) begin
      ring_write(THRESHOLD_SYNC, 32'(-1024 + random_below(512)));
      ring_write(THRESHOLD_B, 32'h7FF);
      ring_write(ROOT, 32'(1 + random_below(1498)));
      ring_write(PN_SEED, 32'(1 + random_below(65535)));
      ring_write(HOLDOFF, 32'(random_below(3)));
      ring_write(ECHO_RATIO, 32'(random_below(256)));
      ring_write(COMMIT, 32'h1);
      while (random_samples <= 1000 * (round + 1)) begin
        logic [31:0] value;
        #20000.0;
        ring_read(STATUS, value);
        busy_reads += value[2:0] != 3'(SEARCH);
      end
    end
    $display("random start: %0d status reads away from search", busy_reads);
    reload_reads_most = 0;
    if (busy_reads == 0)
      fail("the random start never left the search state");

    // ring alone across the commit handshake, all three together, core alone, front end alone
    for (int kind = 0; kind < 4; kind++)
      for (int position = 0; position < 8; position++) begin
        $display("sweep: %s reset in cycle %0d", kind == 0 ? "ring" : kind == 1 ? "all" : kind == 2 ? "core" : "dfe", position);
        if (kind == 0)
          ring_write(THRESHOLD_SYNC, 32'(-1024 + random_below(512)));
        sweep_burst(kind == 1 || kind == 2, kind == 1 || kind == 3, kind <= 1, position);
      end

    $display("core resets alone: COMMIT busy at most until read %0d after the release", reload_reads_most);

    // the ring reset put back the reset values, and the restart case must then lock and be found
    for (int i = 0; i < 8; i++)
      check_register(8'(i), RESET_VALUE[i], "after the sweep");
    stream_random = 1'b0;
    restart_count();
    reset_dfe_run(1'b1);
  endtask

  // Every register, passing flits, unused addresses, ring resets in flit traffic.
  task automatic ring_run();
    logic [31:0] value;
    logic [31:0] data;
    bit served;
    ring_noise = 50;
    ready_mode = READY_RANDOM;
    stream_random = 1'b1;

    // reset values and status
    for (int i = 0; i < 8; i++)
      check_register(8'(i), RESET_VALUE[i], "reset value");
    check_register(COMMIT, 32'h0, "reset value");
    check_state(SEARCH, "after reset");
    check_register(RECORDS, 32'h0, "reset value");
    check_register(LAST_TIMING, 32'h0, "reset value");
    check_register(CYCLES, 32'h0, "reset value");

    // writes and reads of every register
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 8; i++) begin
        data = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : random_word();
        ring_write(8'(i), data);
        check_register(8'(i), data & FIELD_MASK[i], "read back");
      end

    // unused and read-only addresses
    for (int a = 9; a < 256; a += 1 + random_below(7)) begin
      if (!unused_address(8'(a)))
        continue;
      ring_write(8'(a), random_word());
      check_register(8'(a), 32'h0, "unused address");
    end
    for (int a = STATUS; a <= CYCLES; a++)
      ring_write(8'(a), random_word());
    check_register(RECORDS, 32'h0, "write to a read-only register");
    check_register(LAST_TIMING, 32'h0, "write to a read-only register");
    check_register(CYCLES, 32'h0, "write to a read-only register");

    // flits served elsewhere or for other slices
    for (int i = 0; i < 40; i++) begin
      data = random_word();
      ring_access(random_word() % 2 == 0, {SLICE, 8'(random_word())}, data, 1'b1, value, served);
      ring_access(random_word() % 2 == 0, {4'(random_below(3)), 8'(random_word())}, data, 1'b0, value, served);
      ring_access(random_word() % 2 == 0, {4'(4 + random_below(12)), 8'(random_word())}, data, random_word() % 2 == 0,
                  value, served);
    end

    // back-to-back flits, commit, and ring resets in traffic
    ring_noise = 100;
    for (int i = 0; i < 8; i++)
      ring_write(8'(i), RESET_VALUE[i] ^ (random_word() & FIELD_MASK[i]));
    ring_write(CONTROL, 32'h1);
    ring_write(COMMIT, 32'h1);
    wait_commit_done("commit");
    for (int round = 0; round < 6; round++) begin
      wait_ns(random_below(2000) + 100.0);
      ring_reset_alone(round < 3 ? RING_RESET_NS : RING_RESET_NS + random_below(300));
      wait_commit_done("core following the ring reset");
    end

    // core reset alone while flits pass
    #1000.0;
    assert_resets(1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      check_register(8'(i), RESET_VALUE[i], "during a core reset");
    rst_core_n = 1'b1;
    #2000.0;
    check_state(SEARCH, "after the core reset");
    check_register(RECORDS, 32'h0, "after the core reset");
    ring_noise = 10;
    #5000.0;
    stream_random = 1'b0;
  endtask

  // Three bootstraps built by A/321's rules (tests/a321_case.py), then the signaling symbols of the first again
  // while the control searches, none of which may become a candidate. The fractional offset is the one estimate in
  // the record. At the crossing the lag-2048 sum overlaps C by about 150 samples, and its stored terms are 4-bit,
  // which in a floating-point rerun of the specification's sums gave up to 0.003 subcarrier. The tolerance is
  // 0.01 subcarrier.
  task automatic a321_run();
    int timing;
    int first;
    logic [31:0] value;
    load_case("a321");
    ring_noise = 10;
    ready_mode = READY_ALWAYS;
    theta_tolerance = A321_THETA_TOLERANCE;
    apply_config();
    expect_case_records(0);
    play(0, case_samples);
    wait_sample(500);
    check_state(SEARCH, "before any bootstrap");
    for (int r = 0; r < case_records; r++) begin
      timing = int'(case_words[6 * r + 1]);
      wait_sample(timing + A_TO_LAST_CANDIDATE + 150);
      check_state(SYNC, $sformatf("sync work of bootstrap %0d", r));
      for (int i = 1; i <= 3; i++) begin
        wait_sample(timing + 3072 * i + 1024);
        check_state(SIGNALING, $sformatf("signaling symbol %0d of bootstrap %0d", i, r));
      end
      if (timing + WINDOW_REACH + SEARCH_RESUMES + 20 < case_samples) begin
        wait_sample(timing + WINDOW_REACH + SEARCH_RESUMES + 20);
        if (expect_head <= r)
          fail($sformatf("no record for bootstrap %0d by the end of its symbols", r));
        check_state(SEARCH, $sformatf("after bootstrap %0d", r));
      end
    end
    wait_stream_end();
    wait_records(200000.0);

    first = int'(case_words[1]) - 520 + 3072;
    play(first, first + 3 * 3072 + 300);
    while (stream_next < stream_stop) begin
      #10000.0;
      ring_read(STATUS, value);
      if (value[2:0] != 3'(SEARCH)) begin
        fail($sformatf("STATUS reads %h at sample %0d of the signaling symbols played again", value, stream_next - first));
        break;
      end
    end
    wait_stream_end();
    #20000.0;
    check_state(SEARCH, "after the signaling symbols");
    check_counters("a321");
  endtask

  // WATCHDOG
  task automatic watchdog(input real limit_ns);
    fork
      begin
        wait_ns(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
        $finish;
      end
    join_none
  endtask

  // MAIN
  initial begin
    clk_core = 1'b0;
    clk_dfe = 1'b0;
    clk_ring = 1'b0;
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    rst_ring_n = 1'b0;
    dfe_i = 12'h0;
    dfe_q = 12'h0;
    dfe_valid = 1'b0;
    res_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_addr = 12'h0;
    ring_in_data = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'h0;
    failures = 0;
    checking = 1'b0;
    stream_on = 1'b0;
    stream_random = 1'b0;
    stream_junk = 1'b0;
    stream_next = 0;
    stream_stop = 0;
    dfe_gap = 1000;
    dfe_number = -1;
    random_samples = 0;
    for (int i = 0; i < SAMPLES_MAX; i++) begin
      samples[i] = 24'h0;
      sample_time[i] = 0.0;
    end
    for (int i = 0; i < 2048; i++)
      random_history[i] = 24'h0;
    case_samples = 0;
    case_records = 0;
    case_restart = -1;
    expect_count = 0;
    expect_head = 0;
    for (int i = 0; i < RECORDS_MAX; i++)
      expect_cycles_known[i] = 1'b0;
    sequence_next = 0;
    dropped_total = 0;
    made_total = 0;
    ready_mode = READY_ALWAYS;
    ready_count = 0;
    ready_limit = 0;
    word_count = 0;
    words_taken = 0;
    cut_words = 0;
    cuts = 0;
    records_seen = 0;
    header_seen = 1'b0;
    header_time = 0.0;
    measure_ports = 1'b0;
    sync_cycles_max = 0;
    signal_cycles_max = 0;
    port_cycles_max = 0;
    core_edges = 0;
    held_valid = 1'b0;
    held_data = 32'h0;
    held_last = 1'b0;
    for (int i = 0; i < 8; i++) begin
      config_work[i] = RESET_VALUE[i];
      config_committed[i] = RESET_VALUE[i];
    end
    ring_posted = 0;
    ring_sent = 0;
    ring_answered = 0;
    ring_in_tag = 0;
    ring_noise = 0;
    ring_edges = 0;
    ring_due = 1'b0;
    ring_due_tag = 0;
    ring_answer = 32'h0;
    ring_answer_valid = 1'b0;
    ring_served = 0;
    for (int i = 0; i < 8; i++)
      state_checks[i] = 0;
    theta_tolerance = 0;
    commit_log_on = 1'b0;
    commit_log_count = 0;

    // plusargs
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period);

    start_clocks();
    case (test)
      "workload": watchdog(9.0e6);
      "echo_wrap": watchdog(7.0e6);
      "mid_start": watchdog(6.0e6);
      "result": watchdog(12.0e6);
      "holdoff": watchdog(10.0e6);
      "reset_dfe": watchdog(7.0e6);
      "reset_sweep": watchdog(8.0e6);
      "ring": watchdog(1.0e6);
      "config": watchdog(5.0e6);
      "a321": watchdog(12.0e6);
      default: watchdog(4.0e6);
    endcase
    initial_reset();

    case (test)
      "workload": case_run("workload", READY_ALWAYS);
      "holdoff": begin
        holdoff_run();
        late_candidate_run(1'b1);
      end
      "late_candidate": late_candidate_run(1'b0);
      "echo_wrap": case_run("echo_wrap", READY_ALWAYS);
      "two_paths": case_run("two_paths", READY_RANDOM);
      "steady_echo": case_run("steady_echo", READY_ALWAYS);
      "mid_start": case_run("mid_start", READY_ALWAYS);
      "low_level": case_run("low_level", READY_STRETCH);
      "config": begin
        ring_run();
        config_run();
      end
      "a321": a321_run();
      "reset_dfe": reset_dfe_run(1'b0);
      "result": result_run();
      "reset_sweep": sweep_run();
      "ring": ring_run();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // verdict
    if (expect_head != expect_count)
      fail($sformatf("%0d of %0d expected records arrived", expect_head, expect_count));
    if (records_seen > 0) begin
      $display("FIGURE sync_cycles %0d", sync_cycles_max);
      $display("FIGURE signal_cycles %0d", signal_cycles_max);
      if (port_cycles_max > 0)
        $display("FIGURE signal_port_cycles %0d", port_cycles_max);
    end
    $display("test %s: %0d records, %0d ring flits served, state checks %0d %0d %0d %0d %0d, %0.1f us simulated",
             test, records_seen, ring_served, state_checks[0], state_checks[1], state_checks[2], state_checks[3],
             state_checks[4], $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
