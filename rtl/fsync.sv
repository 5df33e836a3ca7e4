// Skarn-FSYNC frame synchronizer. The top takes one beat per lag in phase 0,
// numbers the symbols and drives the pipeline control of the units. Symbols
// leave the line through a two-entry output buffer, and the one whose sequence
// number matches the closed candidate carries out_sof, the seed and a report.
module fsync #(
  // The default is the speed grade of the configuration: fsync_grade comes
  // from rtl/fsync_grade.sv (fsync) or rtl/fsync_grade_fast.sv (fsync_fast).
  parameter int TRANSFORM_CYCLES = fsync_grade::TRANSFORM_CYCLES
) (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_tag,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sof,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic [4:0]  seed_bin,
  output logic [15:0] seed_corr_i,
  output logic [15:0] seed_corr_q,
  output logic [7:0]  seed_pls,
  input  logic        clk_rpt,
  input  logic        rst_rpt_n,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after the floorplan.
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  localparam int LAG_CYCLES = 5 * TRANSFORM_CYCLES;
  localparam int PHASE_BITS = $clog2(LAG_CYCLES);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(LAG_CYCLES - 1);
  localparam logic [12:0] LAG_FILL = 13'd5994;
  localparam logic [12:0] OUTPUT_FILL = 13'd6122;
  localparam logic [15:0] LAG_DELAY = 16'd5993;
  localparam logic [15:0] OUTPUT_DELAY = 16'd6121;

  assign scan_out = '0;

  // Resets
  // verilator lint_off SYNCASYNCNET
  // The reset also holds in_ready low, so that the first edge after the
  // release can take a beat, and it quiets the checks.
  logic rst_n;
  // verilator lint_on SYNCASYNCNET
  logic rpt_rst_n;

  fsync_reset_sync u_sym_reset (
    .clock       (clk_sym),
    .reset_in_n  (rst_sym_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n)
  );

  fsync_reset_sync u_rpt_reset (
    .clock       (clk_rpt),
    .reset_in_n  (rst_rpt_n),
    .test_mode   (test_mode),
    .reset_out_n (rpt_rst_n)
  );

  // Input slot
  logic [PHASE_BITS-1:0] phase;
  logic [1:0]  count;
  logic        sym_accept;
  logic        cfg_accept;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_LAST) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // A symbol taken in phase 0 reaches the output tap in cycle 3, before the
  // next phase 0, so no push is ever in flight when in_ready is decided.
  assign in_ready = rst_n && phase == '0 && count != 2'd2;
  assign sym_accept = in_valid && in_ready && !in_tag;
  assign cfg_accept = in_valid && in_ready && in_tag;

  // Input register and pipeline control
  logic [15:0] symbol;
  logic [15:0] seq;
  logic [12:0] fill;
  logic        shift;
  logic        lag_start;
  logic [15:0] lag_seq;
  logic        lag_enable;
  logic        symbol_clock;
  logic        count_clock;

  fsync_clock_gate u_symbol_gate (
    .clock       (clk_sym),
    .enable      (sym_accept),
    .test_enable (scan_en),
    .gated_clock (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    symbol <= {in_i, in_q};
  end

  // seq holds the number of the newest symbol and starts at all ones, so the
  // first symbol after a reset gets 0. Its gate stays open in reset, so that
  // seq and fill also take the reset on the clock, as they did without a gate.
  // Simulators that start in two states see no reset edge at time zero.
  fsync_clock_gate u_count_gate (
    .clock       (clk_sym),
    .enable      (sym_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      seq <= '1;
      fill <= '0;
    end else begin
      seq <= seq + 16'd1;
      if (fill != OUTPUT_FILL) begin
        fill <= fill + 13'd1;
      end
    end
  end

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
      lag_start <= 1'b0;
    end else begin
      shift <= sym_accept;
      lag_start <= shift;
    end
  end

  assign lag_seq = seq - LAG_DELAY;
  assign lag_enable = fill >= LAG_FILL;

  // Units
  logic [287:0] pilot_rotation;
  logic [19:0]  threshold;
  logic         packet_dropped;
  logic [415:0] window_sof;
  logic [575:0] window_p1;
  logic [575:0] window_p2;
  logic [575:0] window_p3;
  logic [575:0] window_p4;
  logic         tap_valid;
  logic [15:0]  tap_symbol;
  logic         decoder_request;
  logic [9:0]   decoder_address;
  logic         decoder_grant;
  logic         decoder_valid;
  logic [31:0]  decoder_data;
  logic [351:0] sof_inputs;
  logic [351:0] p1_inputs;
  logic [351:0] p2_inputs;
  logic [351:0] p3_inputs;
  logic [351:0] p4_inputs;
  logic [480/TRANSFORM_CYCLES-1:0] transform_outputs;
  logic         transform_valid;
  logic         transform_first;
  logic         transform_last;
  logic         cand_open;
  logic         cand_close;
  logic [15:0]  cand_lag;
  logic [3:0]   cand_bin;
  // verilator lint_off UNUSEDSIGNAL
  // Only bits 19 to 3 of the metric go into the report.
  logic [19:0]  cand_metric;
  // verilator lint_on UNUSEDSIGNAL
  logic         decoder_busy;
  logic [4:0]   decoder_bin;
  logic [15:0]  decoder_corr_i;
  logic [15:0]  decoder_corr_q;
  logic [7:0]   decoder_pls;

  fsync_cfg #(
    .TRANSFORM_CYCLES (TRANSFORM_CYCLES)
  ) u_cfg (
    .clock          (clk_sym),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_accept     (cfg_accept),
    .cfg_word       ({in_i, in_q}),
    .sym_accept     (sym_accept),
    .pilot_rotation (pilot_rotation),
    .threshold      (threshold),
    .packet_dropped (packet_dropped)
  );

  fsync_line #(
    .TRANSFORM_CYCLES (TRANSFORM_CYCLES)
  ) u_line (
    .clock           (clk_sym),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .shift           (shift),
    .symbol          (symbol),
    .seq             (seq),
    .window_sof      (window_sof),
    .window_p1       (window_p1),
    .window_p2       (window_p2),
    .window_p3       (window_p3),
    .window_p4       (window_p4),
    .tap_valid       (tap_valid),
    .tap_symbol      (tap_symbol),
    .decoder_request (decoder_request),
    .decoder_address (decoder_address),
    .decoder_grant   (decoder_grant),
    .decoder_valid   (decoder_valid),
    .decoder_data    (decoder_data)
  );

  fsync_corr u_corr (
    .clock          (clk_sym),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lag_start      (lag_start),
    .window_sof     (window_sof),
    .window_p1      (window_p1),
    .window_p2      (window_p2),
    .window_p3      (window_p3),
    .window_p4      (window_p4),
    .pilot_rotation (pilot_rotation),
    .sof_inputs     (sof_inputs),
    .p1_inputs      (p1_inputs),
    .p2_inputs      (p2_inputs),
    .p3_inputs      (p3_inputs),
    .p4_inputs      (p4_inputs)
  );

  fsync_fft16 #(
    .TRANSFORM_CYCLES (TRANSFORM_CYCLES)
  ) u_fft16 (
    .clock             (clk_sym),
    .rst_n             (rst_n),
    .lag_start         (lag_start),
    .sof_inputs        (sof_inputs),
    .p1_inputs         (p1_inputs),
    .p2_inputs         (p2_inputs),
    .p3_inputs         (p3_inputs),
    .p4_inputs         (p4_inputs),
    .transform_outputs (transform_outputs),
    .transform_valid   (transform_valid),
    .transform_first   (transform_first),
    .transform_last    (transform_last)
  );

  fsync_bins #(
    .TRANSFORM_CYCLES (TRANSFORM_CYCLES)
  ) u_bins (
    .clock             (clk_sym),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .transform_outputs (transform_outputs),
    .transform_valid   (transform_valid),
    .transform_first   (transform_first),
    .transform_last    (transform_last),
    .lag_start         (lag_start),
    .lag_seq           (lag_seq),
    .lag_enable        (lag_enable),
    .threshold         (threshold),
    .cand_open         (cand_open),
    .cand_close        (cand_close),
    .cand_lag          (cand_lag),
    .cand_bin          (cand_bin),
    .cand_metric       (cand_metric)
  );

  fsync_hdr u_hdr (
    .clock        (clk_sym),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (cand_open),
    .start_lag    (cand_lag),
    .start_bin    (cand_bin),
    .read_request (decoder_request),
    .read_address (decoder_address),
    .read_grant   (decoder_grant),
    .read_valid   (decoder_valid),
    .read_data    (decoder_data),
    .busy         (decoder_busy),
    // verilator lint_off PINCONNECTEMPTY
    // The tag is loaded at cand_close, so the done pulse is not needed here.
    .done         (),
    // verilator lint_on PINCONNECTEMPTY
    .seed_bin     (decoder_bin),
    .seed_corr_i  (decoder_corr_i),
    .seed_corr_q  (decoder_corr_q),
    .seed_pls     (decoder_pls)
  );

  // Tag of the closed candidate
  logic        tag_valid;
  logic        tag_clock;
  logic [15:0] tag_lag;
  logic [16:0] tag_metric;
  logic [4:0]  tag_bin;
  logic [15:0] tag_corr_i;
  logic [15:0] tag_corr_q;
  logic [7:0]  tag_pls;
  logic        push;
  logic        push_sof;

  assign push = tap_valid && fill == OUTPUT_FILL;
  assign push_sof = tag_valid && tag_lag == seq - OUTPUT_DELAY;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else if (cand_close) begin
      tag_valid <= 1'b1;
    end else if (push && push_sof) begin
      tag_valid <= 1'b0;
    end
  end

  fsync_clock_gate u_tag_gate (
    .clock       (clk_sym),
    .enable      (cand_close),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_lag <= cand_lag;
    tag_metric <= cand_metric[19:3];
    tag_bin <= decoder_bin;
    tag_corr_i <= decoder_corr_i;
    tag_corr_q <= decoder_corr_q;
    tag_pls <= decoder_pls;
  end

  // Output buffer, head then tail
  logic        pop;
  logic        push_head;
  logic        push_tail;
  logic [15:0] head_symbol;
  logic [15:0] tail_symbol;
  logic        head_sof;
  logic        tail_sof;
  logic        sof_to_head;
  logic        head_clock;
  logic        tail_clock;

  assign pop = out_valid && out_ready;
  assign push_head = push && (count == 2'd0 || (count == 2'd1 && pop));
  assign push_tail = push && !push_head;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_sof <= 1'b0;
      tail_sof <= 1'b0;
    end else begin
      if (push_head) begin
        head_sof <= push_sof;
      end else if (pop) begin
        head_sof <= tail_sof;
      end
      if (push_tail) begin
        tail_sof <= push_sof;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  fsync_clock_gate u_head_gate (
    .clock       (clk_sym),
    .enable      (push_head || pop),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_symbol <= push_head ? tap_symbol : tail_symbol;
  end

  fsync_clock_gate u_tail_gate (
    .clock       (clk_sym),
    .enable      (push_tail),
    .test_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_symbol <= tap_symbol;
  end

  assign out_valid = count != 2'd0;
  assign out_sof = head_sof;
  assign out_i = head_symbol[15:8];
  assign out_q = head_symbol[7:0];

  // Seed ports, loaded as a tagged beat reaches the head. Like the count
  // gate, the seed gate stays open in reset.
  logic seed_clock;

  assign sof_to_head = (push_head && push_sof) || (pop && count == 2'd2 && tail_sof);

  fsync_clock_gate u_seed_gate (
    .clock       (clk_sym),
    .enable      (sof_to_head || !rst_n),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock or negedge rst_n) begin
    if (!rst_n) begin
      seed_bin <= '0;
      seed_corr_i <= '0;
      seed_corr_q <= '0;
      seed_pls <= '0;
    end else begin
      seed_bin <= tag_bin;
      seed_corr_i <= tag_corr_i;
      seed_corr_q <= tag_corr_q;
      seed_pls <= tag_pls;
    end
  end

  // Report. The metric is still read from the tag when the tagged beat
  // transfers, because the input stops while that beat waits in the buffer and
  // the next candidate can close only some 113 lags after the tag was used.
  fsync_report u_report (
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_n),
    .scan_en        (scan_en),
    .report_push    (pop && head_sof),
    .report_bin     (seed_bin),
    .report_pls     (seed_pls),
    .report_metric  (tag_metric),
    .packet_dropped (packet_dropped),
    .clk_rpt        (clk_rpt),
    .rst_rpt_n      (rpt_rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data)
  );

  // Checks
  decoder_idle_at_close: assert property (
    @(posedge clk_sym) disable iff (!rst_n) cand_close |-> !decoder_busy);

  lag_start_two_after_accept: assert property (
    @(posedge clk_sym) disable iff (!rst_n) lag_start == $past(sym_accept, 2));

  output_room: assert property (
    @(posedge clk_sym) disable iff (!rst_n) push |-> count != 2'd2 || pop);

endmodule
