// Configuration packets and the pilot rotation table. A complete packet sets
// the code index and threshold and starts the generator, which jumps x to the
// code index and steps the four scrambler states through the pilot blocks,
// shifting R into the shadow table. The shadow table and the threshold go
// active with the 5,994th symbol after the packet, and after a reset the
// table generated for n = 0 goes active as soon as it is done. At two cycles
// per transform blocks 1 to 3 of the table go active one symbol earlier.
module fsync_cfg #(
  parameter int TRANSFORM_CYCLES = 1
) (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_accept,
  input  logic [15:0]  cfg_word,
  input  logic         sym_accept,
  output logic [287:0] pilot_rotation,
  output logic [19:0]  threshold,
  output logic         packet_dropped
);

  // Constants printed by scripts/scrambler_tables.py
  localparam logic [17:0] X_START = 18'h00001;
  localparam logic [17:0] X_HALF  = 18'h01008;
  localparam logic [17:0] Y_START = 18'h3ffff;
  localparam logic [17:0] Y_HALF  = 18'h2faa8;
  localparam logic [17:0] X_JUMP [18] = '{
    18'h14140, 18'h28280, 18'h10581, 18'h20b02, 18'h01685, 18'h02d0a,
    18'h05a14, 18'h0b428, 18'h16850, 18'h2d0a0, 18'h1a1c1, 18'h34382,
    18'h28785, 18'h10f8b, 18'h21f16, 18'h03ead, 18'h07d5a, 18'h0fab4
  };

  localparam logic [19:0] RESET_THRESHOLD = 20'd4000;
  localparam logic [12:0] SWAP_SYMBOL = 13'd5993;
  localparam logic [10:0] PILOT_OFFSET = 11'd1440;
  localparam logic [10:0] PERIOD_LAST = 11'd1475;

  typedef enum logic [1:0] {
    IDLE,
    ADVANCE,
    SCAN
  } generator_state_t;

  function automatic logic [17:0] x_step(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  function automatic logic [17:0] x_jump(input logic [17:0] state);
    logic [17:0] result;
    for (int k = 0; k < 18; k++) begin
      result[k] = ^(state & X_JUMP[k]);
    end
    return result;
  endfunction

  // Packet beats
  logic [1:0]  beat;
  logic        packet_done;
  logic        waiting;
  logic [17:0] code_index;
  logic [19:0] next_threshold;
  logic        packet_load;
  logic        packet_clock_on;
  logic        packet_clock;

  assign packet_done = cfg_accept && beat == 2'd3;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (sym_accept) begin
      beat <= 2'd0;
    end else if (cfg_accept) begin
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      packet_dropped <= 1'b0;
    end else begin
      packet_dropped <= (sym_accept && beat != 2'd0) || (packet_done && waiting);
    end
  end

  // The gates of registers with a reset stay open while the reset is asserted,
  // so that these registers also take it on the clock, as they did without a
  // gate. Simulators that start in two states see no reset edge at time zero.
  //
  // Fields go straight into the packet registers. A packet that begins while
  // another waits can never be accepted, because the swap needs a symbol and a
  // symbol discards the partial packet, so the waiting values are safe.
  assign packet_load = cfg_accept && !waiting;
  assign packet_clock_on = packet_load || !rst_n;

  fsync_clock_gate u_packet_gate (
    .clock       (clock),
    .enable      (packet_clock_on),
    .test_enable (scan_en),
    .gated_clock (packet_clock)
  );

  always_ff @(posedge packet_clock or negedge rst_n) begin
    if (!rst_n) begin
      code_index <= 18'd0;
    end else begin
      if (beat == 2'd0) begin
        code_index[17:16] <= cfg_word[1:0];
      end
      if (beat == 2'd1) begin
        code_index[15:0] <= cfg_word;
      end
    end
  end

  always_ff @(posedge packet_clock) begin
    if (beat == 2'd2) begin
      next_threshold[19:16] <= cfg_word[3:0];
    end
    if (beat == 2'd3) begin
      next_threshold[15:0] <= cfg_word;
    end
  end

  // Swap count
  logic [12:0] swap_count;
  logic        swap;
  logic        swap_clock;

  assign swap = waiting && sym_accept && swap_count == SWAP_SYMBOL;

  fsync_clock_gate u_swap_gate (
    .clock       (clock),
    .enable      (packet_done || waiting || !rst_n),
    .test_enable (scan_en),
    .gated_clock (swap_clock)
  );

  always_ff @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      swap_count <= 13'd0;
    end else if (packet_done && !waiting) begin
      waiting <= 1'b1;
      swap_count <= 13'd0;
    end else if (swap) begin
      waiting <= 1'b0;
    end else if (waiting && sym_accept) begin
      swap_count <= swap_count + 13'd1;
    end
  end

  // Generator control
  generator_state_t generator_state;
  logic        start_pending;
  logic        start;
  logic [8:0]  jumps_left;
  logic [8:0]  steps_left;
  logic [10:0] offset;
  logic [1:0]  block;
  logic        scan_last;
  logic        finished;
  logic        generator_load;
  logic        generator_clock;

  assign start = start_pending && generator_state == IDLE;
  assign scan_last = generator_state == SCAN && block == 2'd3 && offset == PERIOD_LAST;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
    end else if (packet_done && !waiting) begin
      start_pending <= 1'b1;
    end else if (start) begin
      start_pending <= 1'b0;
    end
  end

  // The generator runs for a few thousand cycles after each packet and is
  // idle the rest of the time.
  assign generator_load = start || generator_state != IDLE || !rst_n;

  fsync_clock_gate u_generator_gate (
    .clock       (clock),
    .enable      (generator_load),
    .test_enable (scan_en),
    .gated_clock (generator_clock)
  );

  always_ff @(posedge generator_clock or negedge rst_n) begin
    if (!rst_n) begin
      generator_state <= IDLE;
      jumps_left <= 9'd0;
      steps_left <= 9'd0;
      offset <= 11'd0;
      block <= 2'd0;
    end else begin
      case (generator_state)
        IDLE: begin
          if (start) begin
            generator_state <= ADVANCE;
            jumps_left <= code_index[17:9];
            steps_left <= code_index[8:0];
            offset <= 11'd0;
            block <= 2'd0;
          end
        end
        ADVANCE: begin
          if (jumps_left != 9'd0) begin
            jumps_left <= jumps_left - 9'd1;
          end else if (steps_left != 9'd0) begin
            steps_left <= steps_left - 9'd1;
          end else begin
            generator_state <= SCAN;
          end
        end
        default: begin
          if (scan_last) begin
            generator_state <= IDLE;
          end
          if (offset == PERIOD_LAST) begin
            offset <= 11'd0;
            block <= block + 2'd1;
          end else begin
            offset <= offset + 11'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= scan_last;
    end
  end

  // Scrambler states: x and y at the index, and both 131,072 further on
  logic [17:0] x_state;
  logic [17:0] x_shifted;
  logic [17:0] y_state;
  logic [17:0] y_shifted;

  always_ff @(posedge generator_clock) begin
    if (start) begin
      x_state <= X_START;
      x_shifted <= X_HALF;
      y_state <= Y_START;
      y_shifted <= Y_HALF;
    end else if (generator_state == ADVANCE) begin
      if (jumps_left != 9'd0) begin
        x_state <= x_jump(x_state);
        x_shifted <= x_jump(x_shifted);
      end else if (steps_left != 9'd0) begin
        x_state <= x_step(x_state);
        x_shifted <= x_step(x_shifted);
      end
    end else if (generator_state == SCAN) begin
      x_state <= x_step(x_state);
      x_shifted <= x_step(x_shifted);
      y_state <= y_step(y_state);
      y_shifted <= y_step(y_shifted);
    end
  end

  // Shadow table, filled in index order from the top
  logic [1:0]   rotation;
  logic         shadow_shift;
  logic         shadow_clock;
  logic [287:0] shadow;

  assign rotation = {x_shifted[0] ^ y_shifted[0], x_state[0] ^ y_state[0]};
  assign shadow_shift = generator_state == SCAN && offset >= PILOT_OFFSET;

  fsync_clock_gate u_shadow_gate (
    .clock       (clock),
    .enable      (shadow_shift),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow <= {rotation, shadow[287:2]};
  end

  // Active table and threshold
  logic initial_table;
  logic load_active;

  assign load_active = swap || (initial_table && finished);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      initial_table <= 1'b1;
    end else if (finished) begin
      initial_table <= 1'b0;
    end
  end

  logic threshold_clock;

  fsync_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (swap || !rst_n),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= RESET_THRESHOLD;
    end else begin
      threshold <= next_threshold;
    end
  end

  if (TRANSFORM_CYCLES == 1) begin : g_one_table
    logic active_clock;

    fsync_clock_gate u_active_gate (
      .clock       (clock),
      .enable      (load_active),
      .test_enable (scan_en),
      .gated_clock (active_clock)
    );

    always_ff @(posedge active_clock) begin
      pilot_rotation <= shadow;
    end
  end else begin : g_split_table
    // The correlator takes P1 to P3 of a lag with the P4 of the lag before, so
    // their blocks must change a symbol ahead of block 4.
    logic         lead_swap;
    logic         load_lead;
    logic         lead_clock;
    logic         active_clock;
    logic [215:0] lead_blocks;
    logic [71:0]  last_block;

    assign lead_swap = waiting && sym_accept && swap_count == SWAP_SYMBOL - 13'd1;
    assign load_lead = lead_swap || (initial_table && finished);

    fsync_clock_gate u_lead_gate (
      .clock       (clock),
      .enable      (load_lead),
      .test_enable (scan_en),
      .gated_clock (lead_clock)
    );

    always_ff @(posedge lead_clock) begin
      lead_blocks <= shadow[215:0];
    end

    fsync_clock_gate u_active_gate (
      .clock       (clock),
      .enable      (load_active),
      .test_enable (scan_en),
      .gated_clock (active_clock)
    );

    always_ff @(posedge active_clock) begin
      last_block <= shadow[287:216];
    end

    assign pilot_rotation = {last_block, lead_blocks};
  end

endmodule
