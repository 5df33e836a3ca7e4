// The delay line holds the five correlation windows as shift registers, joined
// by four SRAM segments, and ends in the output tap. Each segment is a ring of
// 1,024 pair words in two macros (address bit 9 picks the macro), written from
// two elements of the window before it and read one pair ahead for the entry
// of the window after it. Counting the shift cycle as step 0, odd lags write
// all four segments in step 1 and read the four window taps in step 2, and even
// lags read the output tap word from segment D in step 1. At two cycles per
// transform the SOF to P3 windows lead P4 by a symbol, so the window work moves
// to the even lags and the output tap read to their step 3. The decoder is
// granted D in any other cycle, combinationally in the cycle of its request.

module fsync_line #(
  parameter int TRANSFORM_CYCLES = 1
) (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [15:0]  symbol,
  input  logic [15:0]  seq,
  output logic [415:0] window_sof,
  output logic [575:0] window_p1,
  output logic [575:0] window_p2,
  output logic [575:0] window_p3,
  output logic [575:0] window_p4,
  output logic         tap_valid,
  output logic [15:0]  tap_symbol,
  input  logic         decoder_request,
  input  logic [9:0]   decoder_address,
  output logic         decoder_grant,
  output logic         decoder_valid,
  output logic [31:0]  decoder_data
);

  // Delays behind the newest symbol, for segments A to D. Lead is 1 when the SOF
  // to P3 windows hold the next lag.
  localparam int Lead = TRANSFORM_CYCLES - 1;
  localparam int WriteDelay [4] = '{35 - Lead, 1511 - Lead, 2987 - Lead, 4463 - Lead};
  localparam int TapDelay [4] = '{1475 - Lead, 2951 - Lead, 4427 - Lead, 5967 - Lead};
  localparam int OutputDelay = 6120;
  localparam int Steps = 3 + TRANSFORM_CYCLES;

  function automatic logic [9:0] pair_address(input logic [10:0] newest, input logic [10:0] delay);
    return 10'((newest - delay) >> 1);
  endfunction

  logic [Steps-1:0] step;
  logic        odd_lag;
  logic        window_lag;
  logic        window_shift;
  logic        entry_high;
  logic        output_read;
  logic        output_setup;
  logic        pair_write;
  logic [3:0]  line_access;
  logic [9:0]  line_address [3];
  logic [9:0]  output_address;
  logic [3:0]  segment_select;
  logic [9:0]  segment_address [4];
  logic [31:0] segment_write_data [4];
  logic [31:0] bank_data [4][2];
  logic [31:0] tap_word [3];
  logic [1:0]  read_bank;
  logic [31:0] read_word;
  logic [1:0]  grant_delay;
  logic        sof_load;
  logic        output_load;
  logic [31:0] sof_word;
  logic [31:0] output_word;
  logic        p4_clock;
  logic        p3_clock;
  logic        p2_clock;
  logic        p1_clock;
  logic        sof_clock;
  logic        sof_word_clock;
  logic        output_word_clock;
  logic        window_address_load;
  logic        output_address_load;
  logic        window_address_clock;
  logic        output_address_clock;

  // Lag steps
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      odd_lag <= 1'b0;
    end else begin
      step <= {step[Steps-2:0], shift};
      if (shift) begin
        odd_lag <= seq[0];
      end
    end
  end

  lag_spacing: assert property (@(posedge clock) disable iff (!rst_n) shift |-> step == '0);

  // Line schedule. Pair words of the windows start on an even symbol in odd
  // lags, or in even lags when the windows lead.
  assign window_lag = odd_lag ^ 1'(Lead);
  assign window_shift = shift & (seq[0] ^ 1'(Lead));
  assign entry_high = seq[0] ^ 1'(Lead);
  assign pair_write = window_lag & step[0];
  assign line_access[2:0] = {3{window_lag & (step[0] | step[1])}};
  assign line_access[3] = (window_lag & (step[0] | step[1])) | output_read;

  if (TRANSFORM_CYCLES == 1) begin : g_output_apart
    assign output_setup = shift & ~seq[0];
    assign output_read = ~odd_lag & step[0];
    assign output_load = ~odd_lag & step[2];
  end else begin : g_output_with_windows
    assign output_setup = window_lag & step[1];
    assign output_read = window_lag & step[2];
    assign output_load = window_lag & step[4];
  end

  // Segment addresses
  assign window_address_load = window_shift | pair_write;
  assign output_address_load = window_address_load | output_setup;

  fsync_clock_gate window_address_gate (
    .clock       (clock),
    .enable      (window_address_load),
    .test_enable (scan_en),
    .gated_clock (window_address_clock)
  );

  for (genvar s = 0; s < 3; s++) begin : g_window_segment
    always_ff @(posedge window_address_clock) begin
      if (window_shift) begin
        line_address[s] <= pair_address(seq[10:0], 11'(WriteDelay[s]));
      end else begin
        line_address[s] <= line_address[s] - 10'((TapDelay[s] - WriteDelay[s]) / 2);
      end
    end
  end

  fsync_clock_gate output_address_gate (
    .clock       (clock),
    .enable      (output_address_load),
    .test_enable (scan_en),
    .gated_clock (output_address_clock)
  );

  always_ff @(posedge output_address_clock) begin
    if (window_shift) begin
      output_address <= pair_address(seq[10:0], 11'(WriteDelay[3]));
    end else if (pair_write) begin
      output_address <= output_address - 10'((TapDelay[3] - WriteDelay[3]) / 2);
    end else begin
      output_address <= pair_address(seq[10:0], 11'(OutputDelay));
    end
  end

  // Segment ports
  for (genvar s = 0; s < 3; s++) begin : g_window_port
    assign segment_select[s] = line_access[s];
    assign segment_address[s] = line_address[s];
  end

  assign segment_select[3] = line_access[3] | decoder_request;
  assign segment_address[3] = line_access[3] ? output_address : decoder_address;
  assign decoder_grant = decoder_request & ~line_access[3];

  assign segment_write_data[0] = window_p4[16*Lead +: 32];
  assign segment_write_data[1] = window_p3[31:0];
  assign segment_write_data[2] = window_p2[31:0];
  assign segment_write_data[3] = window_p1[31:0];

  for (genvar s = 0; s < 4; s++) begin : g_segment
    for (genvar b = 0; b < 2; b++) begin : g_bank
      fsync_sram sram (
        .clock      (clock),
        .scan_en    (scan_en),
        .select     (segment_select[s] && segment_address[s][9] == 1'(b)),
        .write      (pair_write),
        .address    (segment_address[s][8:0]),
        .write_data (segment_write_data[s]),
        .read_data  (bank_data[s][b])
      );
    end
  end

  // Segments A to C are read by their window tap alone, and their address
  // register keeps the tap read's address until the next window lag's shift,
  // so its bit 9 still picks the macro that holds the tap word.
  for (genvar s = 0; s < 3; s++) begin : g_tap
    assign tap_word[s] = bank_data[s][line_address[s][9]];
  end

  // Segment D reads
  always_ff @(posedge clock) begin
    read_bank <= {read_bank[0], segment_address[3][9]};
  end

  assign read_word = bank_data[3][read_bank[1]];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], decoder_grant};
    end
  end

  assign decoder_valid = grant_delay[1];
  assign decoder_data = read_word;

  // D's read register also serves the decoder, so the SOF and output tap
  // words are copied out in the cycle they arrive.
  assign sof_load = window_lag & step[3];

  fsync_clock_gate sof_word_gate (
    .clock       (clock),
    .enable      (sof_load),
    .test_enable (scan_en),
    .gated_clock (sof_word_clock)
  );

  always_ff @(posedge sof_word_clock) begin
    sof_word <= read_word;
  end

  fsync_clock_gate output_word_gate (
    .clock       (clock),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clock (output_word_clock)
  );

  always_ff @(posedge output_word_clock) begin
    output_word <= read_word;
  end

  // Output tap
  assign tap_valid = step[1];
  assign tap_symbol = odd_lag ? output_word[15:0] : output_word[31:16];

  // Windows
  fsync_clock_gate p4_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (p4_clock)
  );

  always_ff @(posedge p4_clock) begin
    window_p4 <= {symbol, window_p4[575:16]};
  end

  fsync_clock_gate p3_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (p3_clock)
  );

  always_ff @(posedge p3_clock) begin
    window_p3 <= {entry_high ? tap_word[0][31:16] : tap_word[0][15:0], window_p3[575:16]};
  end

  fsync_clock_gate p2_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    window_p2 <= {entry_high ? tap_word[1][31:16] : tap_word[1][15:0], window_p2[575:16]};
  end

  fsync_clock_gate p1_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    window_p1 <= {entry_high ? tap_word[2][31:16] : tap_word[2][15:0], window_p1[575:16]};
  end

  fsync_clock_gate sof_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clock (sof_clock)
  );

  always_ff @(posedge sof_clock) begin
    window_sof <= {entry_high ? sof_word[31:16] : sof_word[15:0], window_sof[415:16]};
  end

endmodule
