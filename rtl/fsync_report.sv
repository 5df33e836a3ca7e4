// Report crossing from clk_sym to clk_rpt. The symbol side keeps one waiting
// report and the two flags, and moves them into the data register once the
// previous handshake has finished. A four-phase request and acknowledge, each
// through a synchronizer, hands the word to rpt_data on the report side.
module fsync_report (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        scan_en,
  input  logic        report_push,
  input  logic [4:0]  report_bin,
  input  logic [7:0]  report_pls,
  input  logic [16:0] report_metric,
  input  logic        packet_dropped,
  input  logic        clk_rpt,
  input  logic        rst_rpt_n,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data
);

  // Waiting report and flags
  logic        waiting;
  logic [29:0] waiting_report;
  logic        lost_flag;
  logic        dropped_flag;
  logic        request;
  logic [2:0]  settle;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        load;
  logic [31:0] crossing;
  logic        report_clock;
  logic        crossing_clock;

  assign load = waiting && !request && !acknowledge_seen && settle == 3'd0;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      waiting <= 1'b0;
    end else if (report_push) begin
      waiting <= 1'b1;
    end else if (load) begin
      waiting <= 1'b0;
    end
  end

  fsync_clock_gate u_report_gate (
    .clock       (clk_sym),
    .enable      (report_push),
    .test_enable (scan_en),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock) begin
    waiting_report <= {report_bin, report_pls, report_metric};
  end

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      lost_flag <= 1'b0;
    end else if (load) begin
      lost_flag <= 1'b0;
    end else if (report_push && waiting) begin
      lost_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      dropped_flag <= 1'b0;
    end else if (packet_dropped) begin
      dropped_flag <= 1'b1;
    end else if (load) begin
      dropped_flag <= 1'b0;
    end
  end

  // Data register and request. The data register has no reset, so that a
  // word already requested stays whole through a reset of clk_sym.
  fsync_clock_gate u_crossing_gate (
    .clock       (clk_sym),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (crossing_clock)
  );

  always_ff @(posedge crossing_clock) begin
    crossing <= {lost_flag, dropped_flag, waiting_report};
  end

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Wait eight cycles after the request falls before loading again. After a
  // reset of either domain the report side can still see the old request for
  // up to three of its cycles, and must not copy a word that is changing. A
  // normal handshake takes about as long for the acknowledge to fall.
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      settle <= 3'd7;
    end else if (request) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  fsync_sync u_acknowledge_sync (
    .clock    (clk_sym),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Report side
  logic request_seen;
  logic capture;

  fsync_sync u_request_sync (
    .clock    (clk_rpt),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen && !acknowledge && !rpt_valid;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n) begin
      rpt_valid <= 1'b0;
    end else if (capture) begin
      rpt_valid <= 1'b1;
    end else if (rpt_ready) begin
      rpt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_rpt) begin
    if (capture) begin
      rpt_data <= crossing;
    end
  end

endmodule
