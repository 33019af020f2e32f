// Unit testbench of the sample path: FIFO, ring, correlator and derotator against the reference model's dumps.
`timescale 1ps / 1ps

module frontend_tb;

  // RUN OPTIONS
  string samples_file;
  string info_file;
  string dump_dir;
  string dump_after_dir;
  string test_name;
  int    inject;
  logic [31:0] info [11];
  int          restart_at;
  int          segment;
  int          expected_metrics;
  logic        segment_done;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_DUMP    = 32768;

  logic [23:0] samples [MAX_SAMPLES];
  logic [39:0] expect_p_re [MAX_DUMP];
  logic [39:0] expect_p_im [MAX_DUMP];
  logic [39:0] expect_ex [MAX_DUMP];
  logic [39:0] expect_es [MAX_DUMP];
  logic [39:0] expect_q_re [MAX_DUMP];
  logic [39:0] expect_q_im [MAX_DUMP];
  logic [39:0] expect_ea [MAX_DUMP];
  logic [39:0] expect_eb [MAX_DUMP];
  logic [3:0]  expect_scale [MAX_DUMP];
  logic [7:0]  expect_stored [MAX_DUMP];
  logic [15:0] expect_mu2048 [MAX_DUMP];
  logic [15:0] expect_mu504 [MAX_DUMP];
  logic [3:0]  expect_flags [MAX_DUMP];
  logic [31:0] candidate [5];
  logic [31:0] derotated [4 * 2048];
  int          sample_count;
  int          dump_count;
  int          symbol_count;
  logic        loaded;

  task automatic load_dump(input string directory, input int segment_samples);
    string path;
    int    lines;
    loaded       = 1'b0;
    dump_count   = count_lines({directory, "/corr_ex.hex"});
    symbol_count = 0;
    if (dump_count <= 0 || dump_count > MAX_DUMP) begin
      $fatal(1, "BENCH FAIL: cannot read the dump in %s", directory);
    end
    $readmemh({directory, "/corr_p_re.hex"}, expect_p_re, 0, dump_count - 1);
    $readmemh({directory, "/corr_p_im.hex"}, expect_p_im, 0, dump_count - 1);
    $readmemh({directory, "/corr_ex.hex"}, expect_ex, 0, dump_count - 1);
    $readmemh({directory, "/corr_es.hex"}, expect_es, 0, dump_count - 1);
    $readmemh({directory, "/corr_q_re.hex"}, expect_q_re, 0, dump_count - 1);
    $readmemh({directory, "/corr_q_im.hex"}, expect_q_im, 0, dump_count - 1);
    $readmemh({directory, "/corr_ea.hex"}, expect_ea, 0, dump_count - 1);
    $readmemh({directory, "/corr_eb.hex"}, expect_eb, 0, dump_count - 1);
    $readmemh({directory, "/corr_scale.hex"}, expect_scale, 0, dump_count - 1);
    $readmemh({directory, "/corr_stored.hex"}, expect_stored, 0, dump_count - 1);
    $readmemh({directory, "/corr_mu2048.hex"}, expect_mu2048, 0, dump_count - 1);
    $readmemh({directory, "/corr_mu504.hex"}, expect_mu504, 0, dump_count - 1);
    $readmemh({directory, "/corr_flags.hex"}, expect_flags, 0, dump_count - 1);
    if (count_lines({directory, "/candidate0/candidate.hex"}) == 5) begin
      $readmemh({directory, "/candidate0/candidate.hex"}, candidate);
      for (int i = 0; i < 4; i++) begin
        path  = $sformatf("%s/candidate0/symbol%0d/derotated.hex", directory, i);
        lines = count_lines(path);
        if (lines != 2048) begin
          break;
        end
        $readmemh(path, derotated, i * 2048, i * 2048 + 2047);
        symbol_count = i + 1;
      end
    end
    expected_metrics += (dump_count < segment_samples) ? dump_count : segment_samples;
    $display("dump %s: %0d samples, %0d derotated windows", directory, dump_count, symbol_count);
    loaded = 1'b1;
  endtask

  int errors;
  int checked_metrics;
  int checked_stores;
  int checked_writes;
  int checked_angles;
  int dropped;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic int count_lines(input string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle)) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_dfe  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dfe_n  = 1'b0;

  always #6250 clk_core = ~clk_core;        // 80 MHz
  always #10173 clk_dfe = ~clk_dfe;         // 49.152 MHz

  logic core_reset_n;
  logic fifo_read_reset_n;
  logic fifo_write_reset_n;

  reset_sync core_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync fifo_read_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n & rst_dfe_n),
    .reset_out_n (fifo_read_reset_n)
  );

  reset_sync fifo_write_reset (
    .clock       (clk_dfe),
    .reset_in_n  (rst_core_n & rst_dfe_n),
    .reset_out_n (fifo_write_reset_n)
  );

  logic restart;
  assign restart = ~fifo_read_reset_n;

  // DESIGN
  logic        dfe_valid;
  logic [23:0] dfe_sample;
  logic        sample_valid;
  logic [23:0] sample_data;
  logic        sample_ready;
  logic [3:0]  store_shift;
  logic        bundle_valid;
  logic [31:0] bundle_index;
  logic [23:0] bundle_x;
  logic [7:0]  bundle_s;
  logic [23:0] bundle_x520;
  logic [7:0]  bundle_s520;
  logic [23:0] bundle_x504;
  logic [23:0] bundle_x1008;
  logic        newest_valid;
  logic [31:0] newest_index;
  logic        copy_hold;
  logic [31:0] copy_next;
  logic        copy_read_enable;
  logic [31:0] copy_read_index;
  logic [23:0] copy_read_data;
  logic        copy_read_data_valid;
  logic        metric_valid;
  logic [31:0] metric_index;
  logic        sync_cross;
  logic        b_cross;
  logic        angle_start;
  logic        angle_valid;
  logic [15:0] angle;
  logic        window_arm;
  logic [31:0] window_start;
  logic        copy_start;
  logic [15:0] theta;
  logic        copy_busy;
  logic        copy_done;
  logic        copy_write_valid;
  logic [10:0] copy_write_address;
  logic [31:0] copy_write_data;
  logic [11:0] threshold_sync;
  logic [11:0] threshold_b;

  sample_fifo u_fifo (
    .write_clock   (clk_dfe),
    .write_reset_n (fifo_write_reset_n),
    .write_valid   (dfe_valid),
    .write_data    (dfe_sample),
    .read_clock    (clk_core),
    .read_reset_n  (fifo_read_reset_n),
    .read_valid    (sample_valid),
    .read_data     (sample_data),
    .read_ready    (sample_ready)
  );

  ring_buffer u_ring (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .restart              (restart),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_ready         (sample_ready),
    .store_shift          (store_shift),
    .bundle_valid         (bundle_valid),
    .bundle_index         (bundle_index),
    .bundle_x             (bundle_x),
    .bundle_s             (bundle_s),
    .bundle_x520          (bundle_x520),
    .bundle_s520          (bundle_s520),
    .bundle_x504          (bundle_x504),
    .bundle_x1008         (bundle_x1008),
    .newest_valid         (newest_valid),
    .newest_index         (newest_index),
    .copy_hold            (copy_hold),
    .copy_next            (copy_next),
    .copy_read_enable     (copy_read_enable),
    .copy_read_index      (copy_read_index),
    .copy_read_data       (copy_read_data),
    .copy_read_data_valid (copy_read_data_valid)
  );

  correlator u_corr (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .restart        (restart),
    .bundle_valid   (bundle_valid),
    .bundle_index   (bundle_index),
    .bundle_x       (bundle_x),
    .bundle_s       (bundle_s),
    .bundle_x520    (bundle_x520),
    .bundle_s520    (bundle_s520),
    .bundle_x504    (bundle_x504),
    .bundle_x1008   (bundle_x1008),
    .store_shift    (store_shift),
    .threshold_sync (threshold_sync),
    .threshold_b    (threshold_b),
    .metric_valid   (metric_valid),
    .metric_index   (metric_index),
    .sync_cross     (sync_cross),
    .b_cross        (b_cross),
    .angle_start    (angle_start),
    .angle_valid    (angle_valid),
    .angle          (angle)
  );

  derotator u_derot (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .restart              (restart),
    .window_arm           (window_arm),
    .window_start         (window_start),
    .copy_start           (copy_start),
    .theta                (theta),
    .copy_busy            (copy_busy),
    .copy_done            (copy_done),
    .newest_valid         (newest_valid),
    .newest_index         (newest_index),
    .copy_hold            (copy_hold),
    .copy_next            (copy_next),
    .copy_read_enable     (copy_read_enable),
    .copy_read_index      (copy_read_index),
    .copy_read_data       (copy_read_data),
    .copy_read_data_valid (copy_read_data_valid),
    .copy_write_valid     (copy_write_valid),
    .copy_write_address   (copy_write_address),
    .copy_write_data      (copy_write_data)
  );

  // SAMPLE SOURCE
  // One sample every eight clk_dfe cycles. The index of every sample that the FIFO takes is queued, so
  // that each ring write can be checked against the sample that should land there.
  int fed;
  int accepted [$];
  logic feeding = 1'b0;

  initial begin
    dfe_valid  = 1'b0;
    dfe_sample = '0;
    fed        = 0;
    wait (feeding);
    while (fed < sample_count) begin
      if (test_name == "restart" && fed == restart_at) begin
        // The front end is reset once the last sample before the restart has been reported, and the
        // next sample follows in the first cycle that the FIFO takes one again.
        wait (segment_done);
        @(posedge clk_dfe);
        #1000;
        rst_dfe_n = 1'b0;
        #100000;
        rst_dfe_n = 1'b1;
        @(posedge clk_dfe iff fifo_write_reset_n);
        #1000;
        dfe_valid  = 1'b1;
        dfe_sample = samples[fed];
        @(posedge clk_dfe);
        #1000;
        dfe_valid  = 1'b0;
        fed++;
        continue;
      end
      repeat (7) @(posedge clk_dfe);
      #1000;
      dfe_valid  = 1'b1;
      dfe_sample = samples[fed];
      @(posedge clk_dfe);
      #1000;
      dfe_valid  = 1'b0;
      fed++;
    end
  end

  always @(posedge clk_dfe) begin
    if (dfe_valid) begin
      if (!fifo_write_reset_n) begin
        fail("sample fed during reset");
      end else if (u_fifo.full) begin
        dropped++;
      end else begin
        accepted.push_back(fed);
      end
    end
  end

  // RING CHECKS
  int written;

  always @(posedge clk_core) begin
    if (restart && feeding && test_name == "restart" && segment == 0) begin
      segment = 1;
      written = 0;
      accepted.delete();
      load_dump(dump_after_dir, sample_count - restart_at);
    end
  end

  always @(posedge clk_core) begin
    if (core_reset_n && !restart && u_ring.port0_write) begin
      int source;
      logic [31:0] n;
      n = u_ring.current_index;
      if (accepted.size() == 0) begin
        fail("ring write without a sample");
      end else begin
        source = accepted.pop_front();
        if (u_ring.current_sample !== samples[source]) begin
          fail($sformatf("ring write %0d holds %h, sample %0d is %h", n, u_ring.current_sample, source,
                         samples[source]));
        end
      end
      if (n != 32'(written)) begin
        fail($sformatf("ring write index %0d, expected %0d", n, written));
      end
      written++;
      if (copy_hold && !(signed'(n - copy_next) < 2048)) begin
        fail($sformatf("sample %0d written while the copy still needs %0d", n, copy_next));
      end
      if (test_name != "interlock" && loaded && n < 32'(dump_count)) begin
        checked_stores++;
        if (store_shift !== expect_scale[n]) begin
          fail($sformatf("store shift of %0d is %0d, expected %0d", n, store_shift, expect_scale[n]));
        end
        if (u_ring.port0_write_data[31:24] !== expect_stored[n]) begin
          fail($sformatf("stored value of %0d is %h, expected %h", n, u_ring.port0_write_data[31:24],
                         expect_stored[n]));
        end
      end
    end
  end

  // CORRELATOR CHECKS
  // The bench keeps its own count of cycles since each bundle: every sum must be final 11 cycles after
  // its bundle, the validity 17 cycles after, and the metric is reported 18 cycles after.
  logic [18:1] since_bundle;
  logic [31:0] bundle_at [19];

  always @(posedge clk_core) begin
    if (!core_reset_n || restart) begin
      since_bundle <= '0;
    end else begin
      since_bundle <= {since_bundle[17:1], bundle_valid};
    end
    bundle_at[1] <= bundle_index;
    for (int p = 2; p <= 18; p++) begin
      bundle_at[p] <= bundle_at[p - 1];
    end
  end

  function automatic bit judged(input logic [31:0] n);
    return test_name != "interlock" && loaded && n < 32'(dump_count);
  endfunction

  task automatic compare_sum(input string name, input int n, input logic [39:0] actual, input logic [39:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s of %0d is %h, expected %h", name, n, actual, expected));
    end
  endtask

  always @(posedge clk_core) begin
    if (core_reset_n && !restart && since_bundle[11] && judged(bundle_at[11])) begin
      int n;
      logic [39:0] p_re;
      n = int'(bundle_at[11]);
      p_re = expect_p_re[n];
      if (inject != 0 && n == 3000) begin
        p_re = p_re + 40'd1;
      end
      checked_metrics++;
      compare_sum("P.re", n, 40'(u_corr.sum_p_re), p_re);
      compare_sum("P.im", n, 40'(u_corr.sum_p_im), expect_p_im[n]);
      compare_sum("Ex", n, 40'(u_corr.sum_ex), expect_ex[n]);
      compare_sum("Es", n, 40'(u_corr.sum_es), expect_es[n]);
      compare_sum("Q.re", n, 40'(u_corr.sum_q_re), expect_q_re[n]);
      compare_sum("Q.im", n, 40'(u_corr.sum_q_im), expect_q_im[n]);
      compare_sum("Ea", n, 40'(u_corr.sum_ea), expect_ea[n]);
      compare_sum("Eb", n, 40'(u_corr.sum_eb), expect_eb[n]);
    end

    if (core_reset_n && !restart && since_bundle[17] && judged(bundle_at[17])) begin
      int n;
      n = int'(bundle_at[17]);
      if ({u_corr.valid_b, u_corr.valid_sync} !== expect_flags[n][3:2]) begin
        fail($sformatf("validity of %0d is %b, expected %b", n, {u_corr.valid_b, u_corr.valid_sync},
                       expect_flags[n][3:2]));
      end
    end

    if (core_reset_n && !restart && (metric_valid !== since_bundle[18])) begin
      fail($sformatf("metric_valid %b, %0d cycles after a bundle expected", metric_valid, 18));
    end
    if (core_reset_n && !restart && metric_valid && metric_index !== bundle_at[18]) begin
      fail($sformatf("metric index %0d, expected %0d", metric_index, bundle_at[18]));
    end
    if (core_reset_n && !restart && metric_valid && judged(metric_index)) begin
      int n;
      n = int'(metric_index);
      if ({b_cross, sync_cross} !== expect_flags[n][1:0]) begin
        fail($sformatf("crossings of %0d are %b, expected %b", n, {b_cross, sync_cross}, expect_flags[n][1:0]));
      end
      if (expect_flags[n][2] && u_corr.metric_sync !== expect_mu2048[n]) begin
        fail($sformatf("mu2048 of %0d is %h, expected %h", n, u_corr.metric_sync, expect_mu2048[n]));
      end
      if (expect_flags[n][3] && u_corr.metric_b !== expect_mu504[n]) begin
        fail($sformatf("mu504 of %0d is %h, expected %h", n, u_corr.metric_b, expect_mu504[n]));
      end
    end

    if (core_reset_n && metric_valid && test_name == "restart" && segment == 0
        && metric_index == 32'(restart_at - 1)) begin
      segment_done = 1'b1;
    end
  end

  // DETECTION STAND-IN
  // Arms the sync window and starts the angle at the model's candidate, copies with the angle that the
  // correlator returns, then copies each signalling window that the model has.
  int copy_symbol;
  int copies_done;

  initial begin
    window_arm   = 1'b0;
    window_start = '0;
    angle_start  = 1'b0;
    copy_start   = 1'b0;
    theta        = '0;
    copy_symbol  = 0;
    copies_done  = 0;
    wait (feeding);
    if (test_name == "restart") begin
      wait (segment == 1 && loaded);
    end
    if (test_name != "interlock" && symbol_count > 0) begin
      @(posedge clk_core iff (metric_valid && metric_index == candidate[0]));
      #1000;
      if (!sync_cross) begin
        fail("no sync crossing at the candidate");
      end
      window_arm   = 1'b1;
      window_start = candidate[2];
      angle_start  = 1'b1;
      @(posedge clk_core);
      #1000;
      window_arm   = 1'b0;
      angle_start  = 1'b0;
      @(posedge clk_core iff angle_valid);
      #1000;
      checked_angles++;
      if (angle !== candidate[1][15:0]) begin
        fail($sformatf("angle %0d, expected %0d", signed'(angle), signed'(candidate[1][15:0])));
      end
      copy_start = 1'b1;
      theta      = angle;
      @(posedge clk_core);
      #1000;
      copy_start = 1'b0;
      @(posedge clk_core iff copy_done);
      #1000;
      copies_done++;
      for (int i = 1; i < symbol_count; i++) begin
        copy_symbol = i;
        window_arm   = 1'b1;
        window_start = candidate[2] + 32'd3576 + 32'(3072 * (i - 1));
        copy_start   = 1'b1;
        @(posedge clk_core);
        #1000;
        window_arm   = 1'b0;
        copy_start   = 1'b0;
        @(posedge clk_core iff copy_done);
        #1000;
        copies_done++;
      end
    end else if (test_name == "interlock") begin
      // Interlock: hold a window that starts at 1000 until the FIFO has overflowed, then copy it with theta 0.
      @(posedge clk_core iff (metric_valid && metric_index == 32'd2990));
      #1000;
      window_arm   = 1'b1;
      window_start = 32'd1000;
      @(posedge clk_core);
      #1000;
      window_arm   = 1'b0;
      @(posedge clk_core iff (newest_index == 32'd3047));
      #1000;
      repeat (13 * 40) @(posedge clk_core);
      #1000;
      if (newest_index != 32'd3047) begin
        fail($sformatf("writer passed the held window, newest %0d", newest_index));
      end
      if (dropped == 0) begin
        fail("the held writer did not fill the FIFO");
      end
      copy_start = 1'b1;
      theta      = 16'd0;
      @(posedge clk_core);
      #1000;
      copy_start = 1'b0;
      @(posedge clk_core iff copy_done);
      #1000;
      copies_done++;
    end
  end

  // COPY CHECKS
  function automatic logic [31:0] plain_copy(input logic [23:0] sample);
    logic signed [11:0] re;
    logic signed [11:0] im;
    logic signed [28:0] y_re;
    logic signed [28:0] y_im;
    re   = sample[11:0];
    im   = sample[23:12];
    y_re = (29'(re) * 29'sd32767) >>> 12;
    y_im = (29'(im) * 29'sd32767) >>> 12;
    return {y_im[15:0], y_re[15:0]};
  endfunction

  int write_expected_address;
  int copy_cycles;

  always @(posedge clk_core) begin
    copy_cycles++;
    if (copy_done) begin
      $display("copy %0d done %0d cycles after copy_start", copy_symbol, copy_cycles);
    end
    if (copy_start) begin
      write_expected_address = 0;
      copy_cycles            = 0;
    end
    if (core_reset_n && copy_write_valid) begin
      logic [31:0] expected;
      if (test_name != "interlock") begin
        expected = derotated[copy_symbol * 2048 + int'(copy_write_address)];
      end else begin
        expected = plain_copy(samples[1000 + int'(copy_write_address)]);
      end
      checked_writes++;
      if (copy_write_address != 11'(write_expected_address)) begin
        fail($sformatf("copy write address %0d, expected %0d", copy_write_address, write_expected_address));
      end
      if (copy_write_data !== expected) begin
        fail($sformatf("symbol %0d element %0d is %h, expected %h", copy_symbol, copy_write_address,
                       copy_write_data, expected));
      end
      write_expected_address++;
    end
  end

  // MAIN
  initial begin
    errors           = 0;
    checked_metrics  = 0;
    checked_stores   = 0;
    checked_writes   = 0;
    checked_angles   = 0;
    dropped          = 0;
    written          = 0;
    segment          = 0;
    segment_done     = 1'b0;
    expected_metrics = 0;
    loaded           = 1'b0;
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("info=%s", info_file)
        || !$value$plusargs("dump=%s", dump_dir)) begin
      $fatal(1, "BENCH FAIL: +samples=, +info= and +dump= are needed");
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "detect";
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end

    sample_count = count_lines(samples_file);
    if (sample_count <= 0 || sample_count > MAX_SAMPLES || count_lines(info_file) != 11) begin
      $fatal(1, "BENCH FAIL: cannot read %s or %s", samples_file, info_file);
    end
    $readmemh(samples_file, samples, 0, sample_count - 1);
    $readmemh(info_file, info);
    threshold_sync = info[4][11:0];
    threshold_b    = info[5][11:0];
    restart_at     = (info[2] == 32'hffff_ffff) ? sample_count : int'(info[2]);
    if (test_name == "restart") begin
      if (restart_at >= sample_count || !$value$plusargs("dump_after=%s", dump_after_dir)) begin
        $fatal(1, "BENCH FAIL: the restart test needs a restart index and +dump_after=");
      end
    end
    load_dump(dump_dir, restart_at);
    $display("samples %0d, restart at %0d, test %s", sample_count, restart_at, test_name);

    repeat (5) @(posedge clk_dfe);
    rst_core_n = 1'b1;
    rst_dfe_n  = 1'b1;
    repeat (4) @(posedge clk_dfe);
    feeding = 1'b1;

    wait (fed == sample_count);
    repeat (400) @(posedge clk_core);

    if (test_name != "interlock") begin
      if (checked_metrics != expected_metrics || checked_stores != expected_metrics) begin
        fail($sformatf("%0d metrics and %0d stored values checked of %0d", checked_metrics, checked_stores,
                       expected_metrics));
      end
      if (checked_angles != (symbol_count > 0 ? 1 : 0)) begin
        fail("angle not checked");
      end
      if (checked_writes != 2048 * symbol_count || copies_done != symbol_count) begin
        fail($sformatf("%0d copy writes in %0d copies, expected %0d", checked_writes, copies_done,
                       2048 * symbol_count));
      end
      if (dropped != 0) begin
        fail($sformatf("%0d samples dropped", dropped));
      end
    end else begin
      if (checked_writes != 2048 || copies_done != 1) begin
        fail($sformatf("%0d copy writes, expected 2048", checked_writes));
      end
      if (written + dropped != sample_count) begin
        fail($sformatf("%0d written and %0d dropped of %0d", written, dropped, sample_count));
      end
    end
    $display("metrics %0d, stored values %0d, angles %0d, copy writes %0d, written %0d, dropped %0d",
             checked_metrics, checked_stores, checked_angles, checked_writes, written, dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd20_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
