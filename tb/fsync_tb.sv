`timescale 1ns / 1ps

// Self-checking testbench of fsync, one case of tests/cases a run (+test=NAME)
module fsync_tb;

  localparam int RECORDS = 65536;
  localparam int TAGS = 4096;
  localparam int RESETS = 64;
  localparam int DELAY = 6121;
  localparam int ERROR_LIMIT = 10;

  // Run options
  string test_name = "";
  string case_dir = "tests/cases";
  real period_ns = 12.5;
  real sym_skew = 1.25;
  real rpt_skew = 2.0;
  bit input_gaps = 1'b0;
  bit output_stalls = 1'b0;
  bit hold_reports = 1'b0;
  bit reset_reports = 1'b0;
  bit steady = 1'b0;
  string design_source = "rtl/fsync.sv";

  // Setting under test
  int transform_cycles = 0;
  int lag = 0;

  // Ports
  logic        clk_sym = 1'b0;
  logic        rst_sym_n = 1'b1;
  logic        in_valid = 1'b0;
  wire         in_ready;
  logic        in_tag = 1'b0;
  logic [7:0]  in_i = '0;
  logic [7:0]  in_q = '0;
  wire         out_valid;
  logic        out_ready = 1'b1;
  wire         out_sof;
  wire  [7:0]  out_i;
  wire  [7:0]  out_q;
  wire  [4:0]  seed_bin;
  wire  [15:0] seed_corr_i;
  wire  [15:0] seed_corr_q;
  wire  [7:0]  seed_pls;
  logic        clk_rpt = 1'b0;
  logic        rst_rpt_n = 1'b1;
  wire         rpt_valid;
  logic        rpt_ready = 1'b1;
  wire  [31:0] rpt_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

`ifdef BENCH_TRANSFORM_CYCLES
  fsync #(.TRANSFORM_CYCLES(`BENCH_TRANSFORM_CYCLES)) dut (
`else
  fsync dut (
`endif
    .clk_sym     (clk_sym),
    .rst_sym_n   (rst_sym_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_tag      (in_tag),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sof     (out_sof),
    .out_i       (out_i),
    .out_q       (out_q),
    .seed_bin    (seed_bin),
    .seed_corr_i (seed_corr_i),
    .seed_corr_q (seed_corr_q),
    .seed_pls    (seed_pls),
    .clk_rpt     (clk_rpt),
    .rst_rpt_n   (rst_rpt_n),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failures
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: %s (%s, at %0.1f ns)", reason, test_name, $realtime);
    if (errors == ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Case files
  logic [31:0] lengths [4];
  logic [23:0] in_records [RECORDS];
  logic [23:0] out_records [RECORDS];
  logic [71:0] sof_records [TAGS];
  logic [35:0] rpt_records [TAGS];
  int in_count = 0;
  int out_count = 0;
  int sof_count = 0;
  int rpt_count = 0;
  int reset_count = 0;
  int out_marker [RESETS];
  int sof_marker [RESETS];
  bit case_loaded = 1'b0;

  // Reads one case and checks that its files agree with each other
  function automatic bit load_case();
    string base = {case_dir, "/", test_name};
    int count;
    int tag_beats;
    int segment_in;
    int segment_out;

    // fill with an opcode that no record has, to find short or missing files
    foreach (lengths[k]) lengths[k] = '1;
    foreach (in_records[k]) in_records[k] = '1;
    foreach (out_records[k]) out_records[k] = '1;
    foreach (sof_records[k]) sof_records[k] = '1;
    foreach (rpt_records[k]) rpt_records[k] = '1;
    $readmemh({base, ".len.hex"}, lengths);
    if (lengths[0] >= RECORDS || lengths[1] >= RECORDS || lengths[2] >= TAGS
        || lengths[3] >= TAGS) begin
      fail($sformatf("%s.len.hex missing or out of range: %h %h %h %h", base,
                     lengths[0], lengths[1], lengths[2], lengths[3]));
      return 1'b0;
    end
    in_count = lengths[0];
    out_count = lengths[1];
    sof_count = lengths[2];
    rpt_count = lengths[3];
    $readmemh({base, ".in.hex"}, in_records);
    $readmemh({base, ".out.hex"}, out_records);
    $readmemh({base, ".sof.hex"}, sof_records);
    $readmemh({base, ".rpt.hex"}, rpt_records);

    // record counts and opcodes
    for (int k = 0; k <= in_count; k++)
      if ((k < in_count) != (in_records[k][23:20] inside {4'd0, 4'd2})) begin
        fail($sformatf("in.hex record %0d of %0d is %h", k, in_count, in_records[k]));
        return 1'b0;
      end
    for (int k = 0; k <= out_count; k++)
      if ((k < out_count) != (out_records[k][23:20] inside {4'd0, 4'd2})) begin
        fail($sformatf("out.hex record %0d of %0d is %h", k, out_count, out_records[k]));
        return 1'b0;
      end
    for (int k = 0; k <= sof_count; k++)
      if ((k < sof_count) != (sof_records[k][71:68] inside {4'd0, 4'd2})) begin
        fail($sformatf("sof.hex record %0d of %0d is %h", k, sof_count, sof_records[k]));
        return 1'b0;
      end
    for (int k = 0; k <= rpt_count; k++)
      if ((k < rpt_count) != (rpt_records[k][35:32] inside {4'd0, 4'd2})) begin
        fail($sformatf("rpt.hex record %0d of %0d is %h", k, rpt_count, rpt_records[k]));
        return 1'b0;
      end

    // reset markers
    reset_count = 0;
    for (int k = 0; k < in_count; k++)
      if (in_records[k][23:20] == 4'd2) reset_count++;
    if (reset_count >= RESETS) begin
      fail($sformatf("%0d resets in in.hex", reset_count));
      return 1'b0;
    end
    count = 0;
    for (int k = 0; k < out_count; k++)
      if (out_records[k][23:20] == 4'd2) out_marker[count++] = k;
    if (count != reset_count) begin
      fail($sformatf("out.hex has %0d resets, in.hex %0d", count, reset_count));
      return 1'b0;
    end
    count = 0;
    for (int k = 0; k < sof_count; k++)
      if (sof_records[k][71:68] == 4'd2) sof_marker[count++] = k;
    if (count != reset_count || sof_count != rpt_count) begin
      fail($sformatf("sof.hex has %0d resets and %0d records, rpt.hex %0d records",
                     count, sof_count, rpt_count));
      return 1'b0;
    end

    // output beat k of a segment carries its input symbol k
    segment_in = 0;
    segment_out = 0;
    tag_beats = 0;
    for (int segment = 0; segment <= reset_count; segment++) begin
      int in_end = in_count;
      int out_end = segment < reset_count ? out_marker[segment] : out_count;
      int symbols = 0;
      for (int k = segment_in; k < in_count; k++)
        if (in_records[k][23:20] == 4'd2) begin
          in_end = k;
          break;
        end
      for (int k = segment_in; k < in_end; k++)
        if (!in_records[k][16]) begin
          if (symbols < out_end - segment_out
              && in_records[k][15:0] != out_records[segment_out + symbols][15:0]) begin
            fail($sformatf("out.hex record %0d does not carry in.hex record %0d",
                           segment_out + symbols, k));
            return 1'b0;
          end
          symbols++;
        end
      if (out_end - segment_out != (symbols > DELAY ? symbols - DELAY : 0)) begin
        fail($sformatf("segment %0d has %0d symbols and %0d output beats", segment, symbols,
                       out_end - segment_out));
        return 1'b0;
      end
      for (int k = segment_out; k < out_end; k++)
        if (out_records[k][16]) tag_beats++;
      segment_in = in_end + 1;
      segment_out = out_end + 1;
    end
    if (tag_beats + reset_count != sof_count) begin
      fail($sformatf("out.hex has %0d tagged beats, sof.hex %0d seeds", tag_beats,
                     sof_count - reset_count));
      return 1'b0;
    end

    // a report word agrees with its seed
    for (int k = 0; k < rpt_count; k++) begin
      logic [71:0] seed = sof_records[k];
      logic [35:0] word = rpt_records[k];
      if (word[35:32] != seed[71:68]) begin
        fail($sformatf("rpt.hex record %0d is %h, sof.hex record %0d is %h", k, word, k, seed));
        return 1'b0;
      end
      if (word[35:32] == 4'd0
          && (word[31] || word[29:25] != seed[44:40] || word[24:17] != seed[7:0]
              || word[16:0] != seed[67:51] || seed[47:40] != {{3{seed[44]}}, seed[44:40]})) begin
        fail($sformatf("rpt.hex record %0d (%h) does not match its seed %h", k, word, seed));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The bench may not look inside the design, and a netlist keeps no
  // parameters, so the default is read from the top's source instead.
  function automatic int default_transform_cycles();
    int file = $fopen(design_source, "r");
    string line;
    int value = 0;
    if (file == 0) return 0;
    while (!$feof(file) && $fgets(line, file) != 0)
      if ($sscanf(line, " parameter int TRANSFORM_CYCLES = %d", value) == 1) break;
    $fclose(file);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("design_source=%s", design_source));
`ifdef BENCH_TRANSFORM_CYCLES
    transform_cycles = `BENCH_TRANSFORM_CYCLES;
`else
    transform_cycles = default_transform_cycles();
`endif
    lag = 5 * transform_cycles;
    input_gaps = test_name == "stalls";
    output_stalls = test_name == "stalls";
    hold_reports = test_name == "report";
    reset_reports = test_name == "reset_rpt";
    steady = !input_gaps && !output_stalls;
    if (!(test_name inside {"workload", "offsets", "phase", "peaks", "config", "stalls",
                            "reset_sym", "reset_rpt", "report", "startup", "search",
                            "rounding"})) begin
      fail({"unknown test '", test_name, "'"});
      $finish;
    end else if (!(transform_cycles inside {1, 2})) begin
      fail($sformatf("TRANSFORM_CYCLES %0d is not a setting, or %s gives no default",
                     transform_cycles, design_source));
      $finish;
    end else if (!load_case()) begin
      $finish;
    end
    case_loaded = 1'b1;
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    sym_skew = period_ns / 10.0;
    forever #(period_ns / 2.0) clk_sym = ~clk_sym;
  end

  // clk_rpt runs at 50 MHz with an odd phase to clk_sym
  initial begin
    #3.3;
    forever #10.0 clk_rpt = ~clk_rpt;
  end

  // Power-on reset, with a falling edge so that asynchronous resets act
  initial begin
    #1.0;
    rst_sym_n = 1'b0;
    repeat (8) @(posedge clk_sym);
    #(sym_skew);
    rst_sym_n = 1'b1;
  end

  initial begin
    #1.0;
    rst_rpt_n = 1'b0;
    repeat (6) @(posedge clk_rpt);
    #(rpt_skew);
    rst_rpt_n = 1'b1;
  end

  // Rising edges since each reset pin rose, of which the second releases the domain
  int sym_release_edges = 0;
  int rpt_release_edges = 0;
  realtime sym_edge_time = 0.0;

  always @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) sym_release_edges <= 0;
    else if (sym_release_edges < 2) sym_release_edges <= sym_release_edges + 1;

  always @(posedge clk_rpt or negedge rst_rpt_n)
    if (!rst_rpt_n) rpt_release_edges <= 0;
    else if (rpt_release_edges < 3) rpt_release_edges <= rpt_release_edges + 1;

  always @(posedge clk_sym) sym_edge_time = $realtime;

  // Power-on reset acted
  //
  // A netlist started from a random state can offer anything until its reset
  // acts, so no output is read before then. The reset has acted once a rising
  // edge has passed with the pin low, because flops that start inside the
  // reset see no falling reset edge in a two-state simulator.
  bit sym_checking = 1'b0;
  bit rpt_checking = 1'b0;

  always @(posedge clk_sym) if (!rst_sym_n) sym_checking <= 1'b1;
  always @(posedge clk_rpt) if (!rst_rpt_n) rpt_checking <= 1'b1;

  // Domain out of reset, from the first sample at which its outputs may rise
  // until its pin falls
  wire sym_released = sym_checking && rst_sym_n && sym_release_edges >= 2;
  wire rpt_released = rpt_checking && rst_rpt_n && rpt_release_edges >= 3;

  // Report domain state
  int rpt_start = 0;
  int rpt_end = 0;
  int rpt_last = 0;
  int rpt_early = 0;
  logic [31:0] last_word = '0;
  bit repeat_allowed = 1'b0;
  bit repeat_due = 1'b0;
  bit last_taken = 1'b0;
  bit stale_pending = 1'b0;
  int stale_index = 0;
  int stale_last = 0;
  int stale_early = 0;
  int reports_checked = 0;
  int reports_skipped = 0;
  int reports_lost = 0;
  int reports_dropped = 0;
  int reports_repeated = 0;
  int reports_stale = 0;
  int rpt_resets = 0;

  // Symbol domain monitor
  //
  // Every output is sampled at the falling edge, half a cycle after the rising
  // edge that changed it, and inputs are driven just after the rising edge. A
  // transfer on a rising edge is therefore decided by the sample before it, which
  // holds for RTL and for zero-delay netlists alike.
  longint sym_cycle = 0;
  int cycles_up = 0;
  bit phase_lost = 1'b0;
  bit in_fire = 1'b0;
  int symbols_in = 0;
  int beats_out = 0;
  longint last_accept_cycle = -1;
  longint first_symbol_cycle = -1;
  longint last_symbol_cycle = -1;
  longint last_tag_cycle = -1000;
  int symbols_total = 0;
  int out_index = 0;
  int sof_index = 0;
  int tags_out = 0;
  int tags_in_segment = 0;
  int beats_checked = 0;
  int first_cycle_accepts = 0;
  int sym_resets = 0;
  int end_resets = 0;
  int handshake_resets = 0;
  int out_start = 0;
  logic [44:0] seed_held = '0;

  always @(negedge clk_sym) begin
    sym_cycle++;
    in_fire = 1'b0;
    if (sym_checking && case_loaded && !finished) sample_symbol_domain();
  end

  task automatic sample_symbol_domain();
    bit held = !rst_sym_n || sym_release_edges < 2;
    logic [44:0] seed = {seed_bin, seed_corr_i, seed_corr_q, seed_pls};
    int occupancy;

    if ($isunknown({in_ready, out_valid})) fail("in_ready or out_valid unknown after reset");
    if ($isunknown(seed)) fail("seed ports unknown after reset");
    if (held) begin
      if (in_ready || out_valid) fail("in_ready or out_valid high in the symbol reset");
      if (seed != '0) fail("seed ports not 0 in the symbol reset");
      cycles_up = 0;
      phase_lost = 1'b0;
      return;
    end

    // in_ready in phase 0 exactly when the output has room. After a late
    // first phase 0 has failed the run, the phase is taken from the next
    // in_ready so that the other checks go on.
    occupancy = (symbols_in > DELAY ? symbols_in - DELAY : 0) - beats_out;
    if (phase_lost && in_ready) begin
      phase_lost = 1'b0;
      cycles_up = 0;
    end
    if (phase_lost) begin
    end else if (cycles_up % lag != 0) begin
      if (in_ready) fail($sformatf("in_ready in phase %0d", cycles_up % lag));
    end else if (cycles_up == 0 && !in_ready) begin
      fail("in_ready low in the first cycle after the reset release");
      phase_lost = 1'b1;
    end else if (in_ready != (occupancy < 2)) begin
      fail($sformatf("in_ready %b in phase 0 with %0d beats in the output", in_ready, occupancy));
    end

    if (out_valid) begin
      if ($isunknown({out_sof, out_i, out_q})) fail("output beat unknown");
      if (symbols_in <= DELAY)
        fail($sformatf("out_valid with %0d symbols accepted since the reset", symbols_in));
    end
    if (!(out_valid && out_sof) && seed != seed_held)
      fail($sformatf("seed ports %h changed from %h between tagged beats", seed, seed_held));

    if (out_valid && out_ready) check_beat(seed);
    if (in_valid && in_ready) accept_beat();
    cycles_up++;
  endtask

  task automatic check_beat(logic [44:0] seed);
    logic [23:0] expected = out_records[out_index];
    logic [71:0] tag;

    if (out_index >= out_count || expected[23:20] != 4'd0) begin
      fail($sformatf("beat %0d since the reset (sof %b I %h Q %h) not expected", beats_out,
                     out_sof, out_i, out_q));
      beats_out++;
      return;
    end
    if ({out_sof, out_i, out_q} != {expected[16], expected[15:0]})
      fail($sformatf("beat %0d since the reset (out.hex record %0d): sof %b I %h Q %h, expected sof %b I %h Q %h",
                     beats_out, out_index, out_sof, out_i, out_q, expected[16], expected[15:8],
                     expected[7:0]));
    if (symbols_in < beats_out + DELAY + 1 || symbols_in > beats_out + DELAY + 2)
      fail($sformatf("beat %0d since the reset left with %0d symbols accepted", beats_out,
                     symbols_in));
    if (out_sof && expected[16]) begin
      tag = sof_records[sof_index];
      if (tag[71:68] != 4'd0)
        fail($sformatf("sof.hex record %0d is %h at a tagged beat", sof_index, tag));
      else if (seed != {tag[44:40], tag[39:8], tag[7:0]})
        fail($sformatf("seed of beat %0d (sof.hex record %0d): bin %0d corr %0d %0d pls %0d, expected bin %0d corr %0d %0d pls %0d",
                       beats_out, sof_index, $signed(seed_bin), $signed(seed_corr_i),
                       $signed(seed_corr_q), seed_pls, $signed(tag[44:40]), $signed(tag[39:24]),
                       $signed(tag[23:8]), tag[7:0]));
      seed_held = seed;
      sof_index++;
      tags_out++;
      tags_in_segment++;
      last_tag_cycle = sym_cycle;
      stale_pending = 1'b0;
    end
    out_index++;
    beats_out++;
    beats_checked++;
  endtask

  task automatic accept_beat();
    in_fire = 1'b1;
    if (cycles_up == 0) first_cycle_accepts++;
    if (steady && last_accept_cycle >= 0 && sym_cycle - last_accept_cycle != lag)
      fail($sformatf("beat accepted %0d cycles after the previous one",
                     sym_cycle - last_accept_cycle));
    last_accept_cycle = sym_cycle;
    if (!in_tag) begin
      symbols_in++;
      symbols_total++;
      if (first_symbol_cycle < 0) first_symbol_cycle = sym_cycle;
      last_symbol_cycle = sym_cycle;
    end
  endtask

  // Bookkeeping of a symbol reset, called as the pin falls. A reset at the
  // end of the stream has no marker, and whatever the case holds after it
  // counts as lost.
  function automatic void begin_symbol_reset(bit at_end);
    int made = symbols_in > DELAY ? symbols_in - DELAY : 0;
    int missing = made - beats_out;
    int lost_tags = 0;
    bit recent = sym_cycle - last_accept_cycle < 2 * lag + 2;

    // the output holds two beats, which a reset right after an input may lose
    if (missing > (recent ? 2 : 0))
      fail($sformatf("%0d beats made before the reset never left", missing));
    if (!at_end && out_start + made != out_marker[sym_resets])
      fail($sformatf("reset %0d after %0d symbols, out.hex marker at record %0d", sym_resets,
                     symbols_in, out_marker[sym_resets]));
    report_symbol_reset(sym_cycle - last_tag_cycle < 64, at_end);
    if (at_end) begin
      out_index = out_count;
      sof_index = sof_count;
      end_resets++;
    end else begin
      for (int k = out_index; k < out_marker[sym_resets]; k++)
        if (out_records[k][16]) lost_tags++;
      if (sof_index + lost_tags != sof_marker[sym_resets])
        fail($sformatf("tags out of step at reset %0d", sym_resets));
      out_index = out_marker[sym_resets] + 1;
      out_start = out_index;
      sof_index = sof_marker[sym_resets] + 1;
      sym_resets++;
    end
    symbols_in = 0;
    beats_out = 0;
    tags_in_segment = 0;
    seed_held = '0;
    last_accept_cycle = -1;
  endfunction

  // Stream stability
  out_held: assert property (@(negedge clk_sym) disable iff (!sym_checking || !rst_sym_n)
      out_valid && !out_ready |=> out_valid
        && $stable({out_sof, out_i, out_q, seed_bin, seed_corr_i, seed_corr_q, seed_pls}))
    else fail("output beat withdrawn or changed before it transferred");

  rpt_held: assert property (@(negedge clk_rpt) disable iff (!rpt_checking || !rst_rpt_n)
      rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data))
    else fail("report word withdrawn or changed before it transferred");

  // Report domain monitor
  //
  // Words are matched to rpt.hex in order. A word may skip records only where
  // the processor holds rpt_ready low, and then carries report_lost. A
  // packet_dropped flag may arrive one word early, because the flag is taken
  // when a word starts to cross, and a word can wait while a packet is dropped.
  initial begin
    rpt_start = 0;
    rpt_last = -1;
    rpt_early = -1;
    wait (case_loaded);
    rpt_end = reset_count > 0 ? sof_marker[0] : rpt_count;
  end

  always @(negedge clk_rpt) begin
    if (rpt_checking && case_loaded && !finished) sample_report_domain();
  end

  // rpt_valid is a flop of the report domain, so it stays low on the release edge too
  task automatic sample_report_domain();
    bit held = !rst_rpt_n || rpt_release_edges < 3;
    if ($isunknown(rpt_valid)) fail("rpt_valid unknown after reset");
    if (held) begin
      if (rpt_valid) fail("rpt_valid high in the report reset");
      return;
    end
    if (rpt_valid && $isunknown(rpt_data)) fail("rpt_data unknown");
    if (rpt_valid && rpt_ready) take_report(rpt_data, 1'b0);
  endtask

  // Matches one word. A word still offered when its domain was reset counts as crossed.
  function automatic void take_report(logic [31:0] word, bit offered);
    int index;

    if (stale_pending && word[29:0] == rpt_records[stale_index][29:0]) begin
      stale_pending = 1'b0;
      check_flags(word, stale_index, stale_last, stale_early);
      reports_stale++;
      reports_checked++;
      return;
    end
    if (repeat_allowed && word == last_word) begin
      repeat_allowed = 1'b0;
      repeat_due = 1'b0;
      reports_repeated++;
      if (!last_taken) reports_checked++;
      last_taken = 1'b1;
      return;
    end
    if (repeat_due)
      fail($sformatf("report word %h came before %h, which must come again after the report reset",
                     word, last_word));
    repeat_allowed = 1'b0;
    repeat_due = 1'b0;

    index = rpt_last + 1;
    if (hold_reports)
      while (index < rpt_end && rpt_records[index][29:0] != word[29:0]) index++;
    if (index >= rpt_end) begin
      fail($sformatf("report word %h not expected after rpt.hex record %0d", word, rpt_last));
      return;
    end
    if (word[29:0] != rpt_records[index][29:0]) begin
      fail($sformatf("report word %h, expected rpt.hex record %0d: %h", word, index,
                     rpt_records[index][31:0]));
      rpt_last = index;
      return;
    end
    check_flags(word, index, rpt_last, rpt_early);
    reports_skipped += index - rpt_last - 1;
    rpt_last = index;
    last_word = word;
    last_taken = !offered;
    if (!offered) reports_checked++;
  endfunction

  function automatic void check_flags(logic [31:0] word, int index, int previous,
                                      inout int early);
    bit due = 1'b0;
    bit may = 1'b0;
    if (word[31] != (index > previous + 1))
      fail($sformatf("report word %h (rpt.hex record %0d) has report_lost %b after record %0d",
                     word, index, word[31], previous));
    for (int k = previous + 1; k <= index; k++)
      if (rpt_records[k][30]) begin
        if (k <= early) may = 1'b1;
        else due = 1'b1;
      end
    if (index + 1 < rpt_count && rpt_records[index + 1][35:32] == 4'd0 && rpt_records[index + 1][30])
      may = 1'b1;
    if (due && !word[30])
      fail($sformatf("report word %h (rpt.hex record %0d) lacks packet_dropped", word, index));
    if (!due && !may && word[30])
      fail($sformatf("report word %h (rpt.hex record %0d) has packet_dropped without a drop",
                     word, index));
    if (word[30]) early = index + 1;
    if (word[31]) reports_lost++;
    if (word[30]) reports_dropped++;
  endfunction

  // Called as the symbol pin falls. Reports made in the segment must have
  // arrived, except the last one if its crossing may still be under way. That
  // one arrives whole or not at all.
  function automatic void report_symbol_reset(bit recent_tag, bit at_end);
    int made = rpt_start + tags_in_segment;
    if (rpt_last < made - (recent_tag ? 2 : 1))
      fail($sformatf("rpt.hex record %0d was made before reset %0d but never arrived",
                     rpt_last + 1, sym_resets));
    stale_pending = recent_tag && rpt_last == made - 2;
    stale_index = made - 1;
    stale_last = rpt_last;
    stale_early = rpt_early;
    if (at_end) begin
      rpt_start = rpt_count;
      rpt_end = rpt_count;
    end else begin
      rpt_start = sof_marker[sym_resets] + 1;
      rpt_end = sym_resets + 1 < reset_count ? sof_marker[sym_resets + 1] : rpt_count;
    end
    rpt_last = rpt_start - 1;
    rpt_early = rpt_last;
    repeat_allowed = 1'b0;
    repeat_due = 1'b0;
  endfunction

  // Input driver
  bit inputs_done = 1'b0;

  task automatic next_sym_cycle();
    @(posedge clk_sym);
    #(sym_skew);
  endtask

  task automatic bubble();
    int chance = $urandom % 64;
    if (chance < 4) begin
      in_valid = 1'b0;
      repeat (1 + $urandom % 40) next_sym_cycle();
    end else if (chance == 4 && $urandom % 16 == 0) begin
      in_valid = 1'b0;
      repeat (200 + $urandom % 800) next_sym_cycle();
    end
  endtask

  // Applies a symbol reset where in.hex asks for one, or after the beat that
  // makes the last tag of reset_sym and reset_rpt. When a tagged beat is due,
  // the reset waits for it and then lands in its report crossing: in turn
  // before the report domain samples the request, and just after rpt_valid
  // rose (always the latter at the end of reset_rpt).
  task automatic reset_symbol_domain(bit at_end);
    bit tag_due = at_end;
    int waited = 0;
    int tags_before = tags_out;

    in_valid = 1'b0;
    for (int k = out_index; !at_end && k < out_marker[sym_resets]; k++)
      if (out_records[k][16]) tag_due = 1'b1;
    if (tag_due) begin
      while (tags_out == tags_before && waited < 100) begin
        next_sym_cycle();
        waited++;
      end
      if (handshake_resets % 2 == 0 && !reset_reports) begin
        // The request rises on the edge after the transfer. At the sign-off clocks
        // clk_rpt rises at least 2 ns after any clk_sym edge, so the reset clears
        // the request before the report domain samples it.
        next_sym_cycle();
      end else begin
        waited = 0;
        while (!(rpt_released && rpt_valid) && waited < 100) begin
          next_sym_cycle();
          waited++;
        end
      end
      handshake_resets++;
    end else begin
      repeat (4 * lag) next_sym_cycle();
    end

    begin_symbol_reset(at_end);
    rst_sym_n = 1'b0;
    repeat (4) next_sym_cycle();
    rst_sym_n = 1'b1;
    // offer the next beat in the first cycle after the release
    repeat (2) @(posedge clk_sym);
    #(sym_skew);
  endtask

  // The in.hex record that makes the last tag of the final segment
  function automatic int last_tag_record();
    int out_from = reset_count > 0 ? out_marker[reset_count - 1] + 1 : 0;
    int in_from = 0;
    int last = -1;
    int symbols = 0;
    for (int k = out_from; k < out_count; k++)
      if (out_records[k][16]) last = k - out_from;
    if (last < 0) return -1;
    for (int k = 0; k < in_count; k++)
      if (in_records[k][23:20] == 4'd2) in_from = k + 1;
    for (int k = in_from; k < in_count; k++)
      if (!in_records[k][16]) begin
        if (symbols == last + DELAY) return k;
        symbols++;
      end
    return -1;
  endfunction

  initial begin
    int stop_record;
    wait (case_loaded);
    stop_record = test_name inside {"reset_sym", "reset_rpt"} ? last_tag_record() : -1;
    for (int r = 0; r < in_count; r++) begin
      logic [23:0] record;
      record = in_records[r];
      if (record[23:20] == 4'd2) begin
        reset_symbol_domain(1'b0);
        continue;
      end
      if (input_gaps) bubble();
      in_valid = 1'b1;
      in_tag = record[16];
      in_i = record[15:8];
      in_q = record[7:0];
      do next_sym_cycle(); while (!in_fire);
      in_valid = 1'b0;
      if (r == stop_record) begin
        reset_symbol_domain(1'b1);
        break;
      end
    end
    inputs_done = 1'b1;
  end

  // Output back-pressure
  initial begin
    int stall;
    int stalled_behind;
    int stalled_at;
    stall = 0;
    stalled_behind = -1;
    stalled_at = -1;
    wait (case_loaded);
    while (output_stalls) begin
      next_sym_cycle();
      if (stall > 0) begin
        stall--;
        out_ready = 1'b0;
      end else if (sym_released && out_valid && out_sof && stalled_at != tags_out) begin
        // hold each tagged beat once at the head and once right behind it
        stalled_at = tags_out;
        stall = 300 + $urandom % 2700;
        out_ready = 1'b0;
      end else if (sym_released && out_valid && out_records[out_index + 1][16]
                   && stalled_behind != tags_out) begin
        stalled_behind = tags_out;
        stall = 300 + $urandom % 2700;
        out_ready = 1'b0;
      end else if ($urandom % 10000 == 0) begin
        stall = 300 + $urandom % 2700;
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom % 4 != 0;
      end
    end
  end

  // Report processor
  task automatic next_rpt_cycle();
    @(posedge clk_rpt);
    #(rpt_skew);
  endtask

  // Report domain reset, with the offered word taken as crossed. A word whose
  // request must still be high after the reset must come again.
  task automatic reset_report_domain(bit offered, bit again, bit due);
    if (offered && rpt_valid) take_report(rpt_data, 1'b1);
    repeat_allowed = again;
    repeat_due = due;
    rst_rpt_n = 1'b0;
    rpt_resets++;
    rpt_ready = 1'b1;
    repeat (3) next_rpt_cycle();
    rst_rpt_n = 1'b1;
  endtask

  initial begin
    wait (case_loaded);
    if (hold_reports) begin
      // hold the processor off for four reports at a time, so that they replace each other
      forever begin
        int target;
        target = tags_out + 4;
        rpt_ready = 1'b0;
        while (tags_out < target && !(inputs_done && sof_index >= sof_count)) next_rpt_cycle();
        rpt_ready = 1'b1;
        repeat (100) next_rpt_cycle();
      end
    end else if (reset_reports) begin
      // three kinds of reset in turn: as rpt_valid rises, just after a
      // transfer, and once the handshake is over with the word still offered
      forever begin
        int kind;
        realtime rise;
        wait (rpt_released);
        kind = rpt_resets % 3;
        if (kind == 0) begin
          // Reset 0.1 ns after rpt_valid rises. The acknowledge rose on the same
          // edge, and unless clk_sym sampled it in between, the request is still
          // high after the reset and the word must be delivered again.
          rpt_ready = 1'b1;
          while (rpt_valid) next_rpt_cycle();
          rpt_ready = 1'b0;
          @(posedge rpt_valid);
          rise = $realtime;
          #0.1;
        end else begin
          rpt_ready = kind == 1;
          do begin
            @(posedge clk_rpt);
            #0.5;
          end while (!rpt_valid);
        end
        if (rpt_count == 0 || rpt_data[29:0] == rpt_records[rpt_count - 1][29:0]) begin
          rpt_ready = 1'b1;
          repeat (40) next_rpt_cycle();
          continue;
        end
        case (kind)
          0: reset_report_domain(1'b1, 1'b1, sym_edge_time < rise);
          1: begin
            next_rpt_cycle();
            reset_report_domain(1'b0, 1'b1, 1'b0);
          end
          default: begin
            repeat (16) next_rpt_cycle();
            reset_report_domain(1'b1, 1'b0, 1'b0);
          end
        endcase
        repeat (40) next_rpt_cycle();
      end
    end
  end

  // Watchdog and end of run
  longint cycle_limit = 0;

  function automatic bit reports_complete();
    return sym_resets == reset_count && rpt_last >= rpt_end - 1;
  endfunction

  initial begin
    wait (case_loaded);
    cycle_limit = longint'(lag) * in_count * (input_gaps ? 4 : 1) + 2000 * reset_count + 20000;
    while (!(inputs_done && out_index >= out_count && sof_index >= sof_count && reports_complete()))
    begin
      @(posedge clk_sym);
      if (sym_cycle > cycle_limit) begin
        fail($sformatf("watchdog after %0d cycles: %0d of %0d input records, out.hex %0d of %0d, sof.hex %0d of %0d, rpt.hex %0d of %0d",
                       sym_cycle, symbols_total, in_count, out_index, out_count, sof_index,
                       sof_count, rpt_last + 1, rpt_count));
        finished = 1'b1;
        $finish;
      end
    end

    // nothing more may leave
    repeat (500) @(posedge clk_sym);
    if (hold_reports && reports_lost == 0) fail("no report was replaced while rpt_ready was low");
    if (reset_reports && rpt_resets == 0) fail("no report reset was applied");
    if (reset_reports && reports_repeated == 0)
      fail("no report was delivered again after a report reset");
    if (repeat_due) fail($sformatf("report word %h offered at a report reset never came again",
                                   last_word));
    if (!input_gaps && first_cycle_accepts != sym_resets + 1)
      fail($sformatf("%0d of %0d beats offered in the first cycle after a reset were taken",
                     first_cycle_accepts, sym_resets + 1));
    if (test_name == "workload" && symbols_total > 1)
      $display("FIGURE cycles_per_lag %0.3f",
               real'(last_symbol_cycle - first_symbol_cycle) / real'(symbols_total - 1));
    $display("FIGURE transform_cycles %0d", transform_cycles);
    $display("FIGURE beats_checked %0d", beats_checked);
    $display("FIGURE tags_checked %0d", tags_out);
    $display("FIGURE reports_checked %0d", reports_checked);
    $display("FIGURE reports_skipped %0d", reports_skipped);
    $display("FIGURE reports_lost %0d", reports_lost);
    $display("FIGURE reports_dropped %0d", reports_dropped);
    $display("FIGURE reports_repeated %0d", reports_repeated);
    $display("FIGURE reports_after_symbol_reset %0d", reports_stale);
    $display("FIGURE symbol_resets %0d", sym_resets + end_resets);
    $display("FIGURE handshake_resets %0d", handshake_resets);
    $display("FIGURE first_cycle_accepts %0d", first_cycle_accepts);
    $display("FIGURE report_resets %0d", rpt_resets);
    $display("FIGURE cycles %0d", sym_cycle);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
