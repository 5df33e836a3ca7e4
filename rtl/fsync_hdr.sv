// Header decoder. On each start we read the candidate's 90 header symbols from
// segment D twice. The coarse pass sums the SOF at the transform's bin (at -8
// and +8 in turn for bin 8), a CORDIC turns the two half sums into a residual
// frequency, and the fine pass gives the SOF correlation and 64 soft PLS
// values, which wait in two shift banks. A streaming 32-point Hadamard
// transform then runs over the four (p7, p0) hypotheses and keeps the first
// strict maximum.
//
// Reads are spaced at least two cycles apart, so one word register suffices.
// A start drops the work in progress, but a request that it finds waiting
// stays up until granted, and that word and any in flight are dropped on
// return. done pulses in the first cycle with busy low, and the seed outputs
// hold from then until the next start.

module fsync_hdr (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 15 to 11 of the lag do not reach the ring address.
  input  logic [15:0] start_lag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  start_bin,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        busy,
  output logic        done,
  output logic [4:0]  seed_bin,
  output logic [15:0] seed_corr_i,
  output logic [15:0] seed_corr_q,
  output logic [7:0]  seed_pls
);

  localparam logic [31:0] SOF = 32'h018D2E82;
  localparam logic [63:0] SCRAMBLE = 64'h719D83C953422DFA;
  localparam logic [31:0] G7 = 32'h90AC2DDD;
  localparam logic signed [13:0] RESIDUAL_SCALE = 14'sd5041;

  // round(127 sin(2 pi n / 256)) for n = 0 to 64
  localparam logic [6:0] SINE [65] = '{
    7'd0, 7'd3, 7'd6, 7'd9, 7'd12, 7'd16, 7'd19, 7'd22,
    7'd25, 7'd28, 7'd31, 7'd34, 7'd37, 7'd40, 7'd43, 7'd46,
    7'd49, 7'd51, 7'd54, 7'd57, 7'd60, 7'd63, 7'd65, 7'd68,
    7'd71, 7'd73, 7'd76, 7'd78, 7'd81, 7'd83, 7'd85, 7'd88,
    7'd90, 7'd92, 7'd94, 7'd96, 7'd98, 7'd100, 7'd102, 7'd104,
    7'd106, 7'd107, 7'd109, 7'd111, 7'd112, 7'd113, 7'd115, 7'd116,
    7'd117, 7'd118, 7'd120, 7'd121, 7'd122, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd125, 7'd126, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127,
    7'd127
  };

  // padded for the 4-bit index
  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd0, 16'd0
  };

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SYMBOLS,
    PRODUCTS,
    CORDIC,
    FREQUENCY,
    HADAMARD
  } state_t;

  state_t      state;
  logic [7:0]  count;
  logic [10:0] lag;
  logic [4:0]  trial_bin;
  logic        two_trials;
  logic        second_trial;
  logic        fine;
  logic        load;
  logic        restore;
  logic        last_step;
  logic        cordic_start;
  logic        datapath_load;
  logic        datapath_clock;

  logic [5:0]  words_left;
  logic        request_stale;
  logic [1:0]  stale_return;
  logic        granted;
  logic        accept;

  logic [31:0] word;
  logic        word_ready;
  logic [6:0]  k_in;
  logic        half;
  logic        last_in;
  logic [15:0] phase;
  logic [15:0] step;
  logic [7:0]  symbol_i;
  logic [7:0]  symbol_q;
  logic [4:0]  sof_index;
  logic        sof_bit;
  logic [1:0]  rotation;
  logic signed [8:0] turn_i;
  logic signed [8:0] turn_q;

  logic signed [8:0]  u_i;
  logic signed [8:0]  u_q;
  logic [6:0]         cosine;
  logic [6:0]         sine;
  logic               u_valid;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [9:0]  v_i;
  logic signed [9:0]  v_q;
  logic               v_valid;

  logic [6:0]         k_out;
  logic               restart_sum;
  logic signed [13:0] acc_i;
  logic signed [13:0] acc_q;
  logic signed [12:0] c1_i;
  logic signed [12:0] c1_q;
  logic signed [13:0] addend_i;
  logic signed [13:0] addend_q;

  logic signed [13:0] operand_a0;
  logic signed [15:0] operand_b0;
  logic signed [13:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic               subtract;
  logic signed [21:0] high_0;
  logic signed [21:0] low_0;
  logic signed [21:0] high_1;
  logic signed [21:0] low_1;
  logic               subtract_m;
  logic signed [29:0] full_0;
  logic signed [29:0] full_1;
  logic signed [29:0] result;
  logic [1:0]         soft_valid;

  // Narrower than the specification's bounds, by the symbols' range: |v| is
  // below 182, so |C1| |C2| / 256 stays under 21,900 (x0, y0 in 16 bits, the
  // CORDIC's growth of 1.65 in 17), |C1 + C2|^2 under 2^25, |soft| under 841
  // and |T| under 2^16.
  logic [24:0]        energy_saved;
  logic signed [15:0] x_saved;
  logic signed [15:0] y_saved;
  logic signed [16:0] x;
  logic signed [16:0] y;
  logic signed [15:0] z;
  logic signed [16:0] x_shift;
  logic signed [16:0] y_shift;
  logic               clockwise;
  logic signed [15:0] residual;

  logic               bank_odd;
  logic               rotate;
  logic               load_soft;
  logic               even_clock;
  logic               odd_clock;
  logic signed [10:0] even_bank [32];
  logic signed [10:0] odd_bank [32];
  logic [6:0]         stream;
  logic [4:0]         pair;
  logic               scramble_even;
  logic               scramble_odd;
  logic               pair_subtract;
  logic               pair_negate;
  logic               hadamard_clock;
  logic signed [11:0] pair_sum;
  logic               pair_sign;
  logic signed [11:0] w;
  logic [4:0]         butterfly;
  logic signed [16:0] transform;
  logic [15:0]        magnitude;
  logic               negative;
  logic [6:0]         index;
  logic [15:0]        best_magnitude;
  logic [7:0]         best_code;
  logic [8:0]         elapsed;

  // sequence
  assign load = state == LOAD && !read_request;
  assign last_step = state == HADAMARD && count == 8'd168;
  assign restore = state == PRODUCTS && count == 8'd4 && second_trial && !(result[24:0] > energy_saved);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      trial_bin <= '0;
      two_trials <= 1'b0;
      second_trial <= 1'b0;
      fine <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      state <= LOAD;
      count <= '0;
      trial_bin <= {start_bin[3], start_bin};
      two_trials <= start_bin == 4'd8;
      second_trial <= 1'b0;
      fine <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      count <= count + 8'd1;
      case (state)
        LOAD: begin
          if (load) begin
            state <= SYMBOLS;
          end
        end
        SYMBOLS: begin
          count <= '0;
          if (v_valid && k_out == (fine ? 7'd89 : 7'd25)) begin
            state <= fine ? HADAMARD : PRODUCTS;
          end
        end
        PRODUCTS: begin
          if (count == 8'd4 && two_trials && !second_trial) begin
            state <= LOAD;
            count <= '0;
            second_trial <= 1'b1;
            trial_bin <= 5'd8;
          end
          if (restore) begin
            trial_bin <= 5'b11000;
          end
          if (count == 8'd5) begin
            state <= CORDIC;
            count <= '0;
          end
        end
        CORDIC: begin
          if (count == 8'd13) begin
            state <= FREQUENCY;
            count <= '0;
          end
        end
        FREQUENCY: begin
          if (count == 8'd2) begin
            state <= LOAD;
            fine <= 1'b1;
          end
        end
        HADAMARD: begin
          if (last_step) begin
            state <= IDLE;
          end
        end
        default: begin
          count <= '0;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Datapath clock
  // Every register below that has no reset is read only while the decoder is
  // busy, and at least three cycles after its start, so its clock stops while
  // the decoder is idle. The valid flags keep it running for any word or sum
  // still in flight.
  assign datapath_load = busy || start || read_valid || word_ready || v_valid;

  fsync_clock_gate datapath_gate (
    .clock       (clock),
    .enable      (datapath_load),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    if (start) begin
      lag <= start_lag[10:0];
    end
  end

  // read port
  assign granted = read_request && read_grant;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
      words_left <= '0;
      request_stale <= 1'b0;
    end else if (start) begin
      read_request <= read_request && !read_grant;
      request_stale <= read_request && !read_grant;
      words_left <= '0;
    end else if (load) begin
      read_request <= 1'b1;
      read_address <= lag[10:1];
      words_left <= (fine ? 6'd44 : 6'd12) + {5'd0, lag[0]};
    end else if (read_request) begin
      if (read_grant) begin
        read_request <= 1'b0;
        read_address <= read_address + 10'd1;
        request_stale <= 1'b0;
      end
    end else if (words_left != '0) begin
      read_request <= 1'b1;
      words_left <= words_left - 6'd1;
    end
  end

  // Reads granted just before or during a start, and a request left waiting
  // by one, return after the start. Their data is dropped.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      stale_return <= '0;
    end else begin
      stale_return[0] <= granted && (start || request_stale);
      stale_return[1] <= stale_return[0] || start;
    end
  end

  assign accept = read_valid && !stale_return[1];

  // symbol entry
  assign half = lag[0] ^ k_in[0];
  assign last_in = k_in == (fine ? 7'd89 : 7'd25);
  assign {symbol_i, symbol_q} = half ? word[31:16] : word[15:0];
  assign sof_index = 5'd25 - k_in[4:0];
  assign sof_bit = k_in < 7'd26 && SOF[sof_index];
  assign rotation = {sof_bit, k_in[0]} + phase[15:14];

  always_ff @(posedge datapath_clock) begin
    if (accept) begin
      word <= read_data;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
      k_in <= '0;
    end else if (start) begin
      word_ready <= 1'b0;
      k_in <= '0;
    end else begin
      if (accept) begin
        word_ready <= 1'b1;
      end else if (word_ready && (half || last_in)) begin
        word_ready <= 1'b0;
      end
      if (load) begin
        k_in <= '0;
      end else if (word_ready) begin
        k_in <= k_in + 7'd1;
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (load) begin
      phase <= '0;
    end else if (word_ready) begin
      phase <= phase + step;
    end
  end

  // The quadrant of the phase joins the symbol's own rotation, so the table
  // covers a quarter turn and is unsigned.
  always_comb begin
    case (rotation)
      2'd0: begin
        turn_i = 9'(signed'(symbol_i));
        turn_q = 9'(signed'(symbol_q));
      end
      2'd1: begin
        turn_i = 9'(signed'(symbol_q));
        turn_q = -9'(signed'(symbol_i));
      end
      2'd2: begin
        turn_i = -9'(signed'(symbol_i));
        turn_q = -9'(signed'(symbol_q));
      end
      default: begin
        turn_i = -9'(signed'(symbol_q));
        turn_q = 9'(signed'(symbol_i));
      end
    endcase
  end

  // derotation
  always_ff @(posedge datapath_clock) begin
    u_i <= turn_i;
    u_q <= turn_q;
    cosine <= SINE[7'd64 - {1'b0, phase[13:8]}];
    sine <= SINE[{1'b0, phase[13:8]}];
    v_i <= 10'(sum_i >>> 7);
    v_q <= 10'(sum_q >>> 7);
  end

  assign sum_i = u_i * signed'({1'b0, cosine}) + u_q * signed'({1'b0, sine});
  assign sum_q = u_q * signed'({1'b0, cosine}) - u_i * signed'({1'b0, sine});

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      u_valid <= word_ready && !start;
      v_valid <= u_valid && !start;
    end
  end

  // correlation sums
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      k_out <= '0;
    end else if (start || load) begin
      k_out <= '0;
    end else if (v_valid) begin
      k_out <= k_out + 7'd1;
    end
  end

  assign restart_sum = k_out == 7'd0 || (!fine && k_out == 7'd13);
  assign addend_i = state == PRODUCTS ? 14'(c1_i) : 14'(v_i);
  assign addend_q = state == PRODUCTS ? 14'(c1_q) : 14'(v_q);

  always_ff @(posedge datapath_clock) begin
    if (v_valid && k_out < 7'd26) begin
      acc_i <= (restart_sum ? 14'sd0 : acc_i) + addend_i;
      acc_q <= (restart_sum ? 14'sd0 : acc_q) + addend_q;
    end else if (state == PRODUCTS && count == 8'd1) begin
      acc_i <= acc_i + addend_i;
      acc_q <= acc_q + addend_q;
    end
    if (v_valid && !fine && k_out == 7'd13) begin
      c1_i <= acc_i[12:0];
      c1_q <= acc_q[12:0];
    end
  end

  // shared multipliers
  always_comb begin
    operand_a0 = acc_i;
    operand_b0 = 16'(v_i);
    operand_a1 = acc_q;
    operand_b1 = 16'(v_q);
    subtract = 1'b0;
    if (state == PRODUCTS) begin
      case (count)
        // D real
        8'd0: begin
          operand_a0 = 14'(c1_i);
          operand_b0 = 16'(acc_i);
          operand_a1 = 14'(c1_q);
          operand_b1 = 16'(acc_q);
        end
        // D imaginary
        8'd1: begin
          operand_a0 = 14'(c1_i);
          operand_b0 = 16'(acc_q);
          operand_a1 = 14'(c1_q);
          operand_b1 = 16'(acc_i);
          subtract = 1'b1;
        end
        // energy
        default: begin
          operand_b0 = 16'(acc_i);
          operand_b1 = 16'(acc_q);
        end
      endcase
    end else if (state == FREQUENCY) begin
      operand_a0 = RESIDUAL_SCALE;
      operand_b0 = z;
      operand_a1 = '0;
    end
  end

  // Each product is split at bit 8 of the second operand, so the partial
  // products and their sum take one stage each.
  always_ff @(posedge datapath_clock) begin
    high_0 <= operand_a0 * signed'(operand_b0[15:8]);
    low_0 <= operand_a0 * signed'({1'b0, operand_b0[7:0]});
    high_1 <= operand_a1 * signed'(operand_b1[15:8]);
    low_1 <= operand_a1 * signed'({1'b0, operand_b1[7:0]});
    subtract_m <= subtract;
    result <= subtract_m ? full_0 - full_1 : full_0 + full_1;
  end

  assign full_0 = {high_0, 8'd0} + 30'(low_0);
  assign full_1 = {high_1, 8'd0} + 30'(low_1);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= '0;
    end else begin
      soft_valid[0] <= v_valid && k_out >= 7'd26 && !start;
      soft_valid[1] <= soft_valid[0] && !start;
    end
  end

  // bin choice and CORDIC
  assign cordic_start = state == PRODUCTS && count == 8'd5;
  assign x_shift = x >>> count[3:0];
  assign y_shift = y >>> count[3:0];
  assign clockwise = !y[16];
  assign residual = 16'(signed'(result[29:16]));

  always_ff @(posedge datapath_clock) begin
    if (state == PRODUCTS && count == 8'd4 && !second_trial) begin
      energy_saved <= result[24:0];
      x_saved <= x[15:0];
      y_saved <= y[15:0];
    end
    if (state == PRODUCTS && count == 8'd2) begin
      x <= 17'(signed'(result[23:8]));
    end else if (restore) begin
      x <= 17'(x_saved);
    end else if (cordic_start) begin
      if (x[16]) begin
        x <= -x;
      end
    end else if (state == CORDIC) begin
      x <= clockwise ? x + y_shift : x - y_shift;
    end
    if (state == PRODUCTS && count == 8'd3) begin
      y <= 17'(signed'(result[23:8]));
    end else if (restore) begin
      y <= 17'(y_saved);
    end else if (cordic_start) begin
      if (x[16]) begin
        y <= -y;
      end
    end else if (state == CORDIC) begin
      y <= clockwise ? y - x_shift : y + x_shift;
    end
    if (cordic_start) begin
      z <= x[16] ? 16'sh8000 : 16'sh0000;
    end else if (state == CORDIC) begin
      z <= clockwise ? z + ATAN[count[3:0]] : z - ATAN[count[3:0]];
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (load && !fine) begin
      step <= {trial_bin, 11'd0};
    end else if (state == FREQUENCY && count == 8'd2) begin
      step <= {trial_bin, 11'd0} + residual;
    end
  end

  // soft value banks
  assign load_soft = soft_valid[1];
  assign rotate = state == HADAMARD && count >= 8'd2 && count < 8'd130;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_odd <= 1'b0;
    end else if (load) begin
      bank_odd <= 1'b0;
    end else if (load_soft) begin
      bank_odd <= !bank_odd;
    end
  end

  fsync_clock_gate even_gate (
    .clock       (clock),
    .enable      (rotate || (load_soft && !bank_odd)),
    .test_enable (scan_en),
    .gated_clock (even_clock)
  );

  fsync_clock_gate odd_gate (
    .clock       (clock),
    .enable      (rotate || (load_soft && bank_odd)),
    .test_enable (scan_en),
    .gated_clock (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_bank[0] <= rotate ? even_bank[31] : result[20:10];
    for (int j = 1; j < 32; j++) begin
      even_bank[j] <= even_bank[j - 1];
    end
  end

  always_ff @(posedge odd_clock) begin
    odd_bank[0] <= rotate ? odd_bank[31] : result[20:10];
    for (int j = 1; j < 32; j++) begin
      odd_bank[j] <= odd_bank[j - 1];
    end
  end

  // Hadamard input
  assign stream = 7'(count - 8'd2);
  assign pair = stream[4:0];
  assign scramble_even = SCRAMBLE[6'd63 - {pair, 1'b0}];
  assign scramble_odd = SCRAMBLE[6'd62 - {pair, 1'b0}];
  assign pair_subtract = stream[5] ^ scramble_even ^ scramble_odd;
  assign pair_negate = (stream[6] && G7[5'd31 - pair]) ^ scramble_even;

  fsync_clock_gate hadamard_gate (
    .clock       (clock),
    .enable      (state == HADAMARD),
    .test_enable (scan_en),
    .gated_clock (hadamard_clock)
  );

  always_ff @(posedge hadamard_clock) begin
    if (pair_subtract) begin
      pair_sum <= 12'(even_bank[31]) - 12'(odd_bank[31]);
    end else begin
      pair_sum <= 12'(even_bank[31]) + 12'(odd_bank[31]);
    end
    pair_sign <= pair_negate;
    w <= pair_sign ? -pair_sum : pair_sum;
  end

  // Hadamard stages, spans 16 to 1, one output register each. Stage s takes
  // sample m in cycle m + 4, m + 21, m + 30, m + 35 and m + 38 of the count,
  // and T(m) is compared in cycle m + 41.
  assign butterfly[0] = |((count - 8'd4) & 8'd16);
  assign butterfly[1] = |((count - 8'd5) & 8'd8);
  assign butterfly[2] = |((count - 8'd6) & 8'd4);
  assign butterfly[3] = |((count - 8'd3) & 8'd2);
  assign butterfly[4] = count[0];

  for (genvar s = 0; s < 5; s++) begin : stage
    localparam int SPAN = 16 >> s;
    localparam int WIDTH = 13 + s;

    logic signed [WIDTH-2:0] sample;
    logic signed [WIDTH-1:0] line [SPAN];
    logic signed [WIDTH-1:0] out;

    if (s == 0) begin : head
      assign sample = w;
    end else begin : chain
      assign sample = stage[s - 1].out;
    end

    always_ff @(posedge hadamard_clock) begin
      line[0] <= butterfly[s] ? line[SPAN - 1] - WIDTH'(sample) : WIDTH'(sample);
      for (int j = 1; j < SPAN; j++) begin
        line[j] <= line[j - 1];
      end
      out <= butterfly[s] ? line[SPAN - 1] + WIDTH'(sample) : line[SPAN - 1];
    end
  end

  assign transform = stage[4].out;

  // maximum search
  assign index = 7'(count - 8'd41);

  always_ff @(posedge datapath_clock) begin
    magnitude <= 16'(transform[16] ? -transform : transform);
    negative <= transform[16];
    if (state == SYMBOLS) begin
      best_magnitude <= '0;
      best_code <= '0;
    end else if (state == HADAMARD && count >= 8'd41 && magnitude > best_magnitude) begin
      best_magnitude <= magnitude;
      best_code <= {index[6], index[0], index[1], index[2], index[3], index[4], negative, index[5]};
    end
  end

  // seed
  assign seed_bin = trial_bin;
  assign seed_corr_i = 16'(acc_i) + 16'(acc_q);
  assign seed_corr_q = 16'(acc_q) - 16'(acc_i);
  assign seed_pls = best_code;

  // Cycles since the last start, kept for the bound below only.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (start) begin
      elapsed <= 9'd1;
    end else if (busy) begin
      elapsed <= elapsed + 9'd1;
    end
  end

  // verilator lint_off SYNCASYNCNET
  // The reset only disables the assertions here.
  busy_bound: assert property (@(posedge clock) disable iff (!rst_n) busy |-> elapsed < 9'd480);

  word_overrun: assert property (@(posedge clock) disable iff (!rst_n) accept && word_ready |-> half || last_in);
  // verilator lint_on SYNCASYNCNET

endmodule
