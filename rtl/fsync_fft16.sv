// Sixteen-point transform of the five windows of a lag. After lag_start the windows are
// taken in turn into the input register, then pass a radix-4 stage, a two-cycle twiddle
// multiplication by constants and a second radix-4 stage, with valid, first and last flags
// beside them. At one transform per cycle the order is SOF to P4. At two cycles per
// transform P4 goes first, each window stays two cycles, and a half-width datapath gives
// bins 0, 1, 4, 5, 8, 9, 12 and 13 in the first cycle and the other eight in the second.
// The selection loads zeros between lags, which keeps the pipeline quiet.
module fsync_fft16 #(
    parameter int TRANSFORM_CYCLES = 1
) (
    input  logic                                clock,
    input  logic                                rst_n,
    input  logic                                lag_start,
    input  logic [351:0]                        sof_inputs,
    input  logic [351:0]                        p1_inputs,
    input  logic [351:0]                        p2_inputs,
    input  logic [351:0]                        p3_inputs,
    input  logic [351:0]                        p4_inputs,
    output logic [480/TRANSFORM_CYCLES-1:0]     transform_outputs,
    output logic                                transform_valid,
    output logic                                transform_first,
    output logic                                transform_last
);

    localparam int LAG_CYCLES = 5 * TRANSFORM_CYCLES;
    localparam int TIMING_BITS = LAG_CYCLES + 5;

    // Lag timing, lag_start delayed by 1 to TIMING_BITS cycles. The windows are selected
    // from bit 0 on and leave the transform five cycles later.
    logic [TIMING_BITS-1:0] timing;
    logic [4:0]             select;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            timing <= '0;
        end else begin
            timing <= {timing[TIMING_BITS-2:0], lag_start};
        end
    end

    // Window order, SOF to P4 or P4 first. A window is selected in each of its cycles.
    for (genvar w = 0; w < 5; w++) begin : order
        localparam int SLOT = TRANSFORM_CYCLES * ((w + TRANSFORM_CYCLES - 1) % 5);

        if (TRANSFORM_CYCLES == 1) begin : single
            assign select[w] = timing[SLOT];
        end else begin : double
            assign select[w] = timing[SLOT] | timing[SLOT+1];
        end
    end

    // Transform input register
    logic signed [10:0] input_i [16];
    logic signed [10:0] input_q [16];

    always_ff @(posedge clock) begin
        for (int m = 0; m < 16; m++) begin
            input_i[m] <= ({11{select[0]}} & sof_inputs[22*m+11 +: 11])
                        | ({11{select[1]}} & p1_inputs[22*m+11 +: 11])
                        | ({11{select[2]}} & p2_inputs[22*m+11 +: 11])
                        | ({11{select[3]}} & p3_inputs[22*m+11 +: 11])
                        | ({11{select[4]}} & p4_inputs[22*m+11 +: 11]);
            input_q[m] <= ({11{select[0]}} & sof_inputs[22*m +: 11])
                        | ({11{select[1]}} & p1_inputs[22*m +: 11])
                        | ({11{select[2]}} & p2_inputs[22*m +: 11])
                        | ({11{select[3]}} & p3_inputs[22*m +: 11])
                        | ({11{select[4]}} & p4_inputs[22*m +: 11]);
        end
    end

    // Constant products as shifts and adds in CSD form, without trailing zeros:
    // 946 = 2 x 473, 392 = 8 x 49 and 724 = 4 x 181
    function automatic logic signed [21:0] times_473(input logic signed [12:0] value, input logic negate);
        logic signed [21:0] wide;
        wide = negate ? -22'(value) : 22'(value);
        return (wide <<< 9) - (wide <<< 5) - (wide <<< 3) + wide;
    endfunction

    function automatic logic signed [18:0] times_49(input logic signed [12:0] value, input logic negate);
        logic signed [18:0] wide;
        wide = negate ? -19'(value) : 19'(value);
        return (wide <<< 6) - (wide <<< 4) + wide;
    endfunction

    function automatic logic signed [20:0] times_181(input logic signed [12:0] value, input logic negate);
        logic signed [20:0] wide;
        wide = negate ? -21'(value) : 21'(value);
        return (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide;
    endfunction

    // Adder with a subtract input, for the stages that take b1 or b2 of either half
    function automatic logic signed [12:0] add_or_subtract(input logic signed [12:0] left,
                                                           input logic signed [12:0] right,
                                                           input logic subtract);
        return left + (right ^ {13{subtract}}) + 13'(subtract);
    endfunction

    if (TRANSFORM_CYCLES == 1) begin : full
        // First radix-4 stage, Y(m2, b1) at index 4 m2 + b1
        logic signed [12:0] first_i [16];
        logic signed [12:0] first_q [16];

        always_ff @(posedge clock) begin
            for (int m2 = 0; m2 < 4; m2++) begin
                logic signed [12:0] a_i;
                logic signed [12:0] a_q;
                logic signed [12:0] b_i;
                logic signed [12:0] b_q;
                logic signed [12:0] c_i;
                logic signed [12:0] c_q;
                logic signed [12:0] d_i;
                logic signed [12:0] d_q;
                a_i = 13'(input_i[m2]) + 13'(input_i[m2+8]);
                a_q = 13'(input_q[m2]) + 13'(input_q[m2+8]);
                b_i = 13'(input_i[m2]) - 13'(input_i[m2+8]);
                b_q = 13'(input_q[m2]) - 13'(input_q[m2+8]);
                c_i = 13'(input_i[m2+4]) + 13'(input_i[m2+12]);
                c_q = 13'(input_q[m2+4]) + 13'(input_q[m2+12]);
                d_i = 13'(input_i[m2+4]) - 13'(input_i[m2+12]);
                d_q = 13'(input_q[m2+4]) - 13'(input_q[m2+12]);
                first_i[4*m2] <= a_i + c_i;
                first_q[4*m2] <= a_q + c_q;
                first_i[4*m2+1] <= b_i + d_q;
                first_q[4*m2+1] <= b_q - d_i;
                first_i[4*m2+2] <= a_i - c_i;
                first_q[4*m2+2] <= a_q - c_q;
                first_i[4*m2+3] <= b_i - d_q;
                first_q[4*m2+3] <= b_q + d_i;
            end
        end

        // Twiddle, Z(m2, b1) = Y(m2, b1) W^e with e = m2 b1. The first cycle forms the
        // products, signs included, and the second adds them and floors to 14 bits.
        logic signed [13:0] twiddled_i [16];
        logic signed [13:0] twiddled_q [16];

        for (genvar n = 0; n < 16; n++) begin : twiddle
            localparam int EXPONENT = (n / 4) * (n % 4);

            if (EXPONENT == 0 || EXPONENT == 4) begin : pass
                logic signed [12:0] held_i;
                logic signed [12:0] held_q;

                always_ff @(posedge clock) begin
                    held_i <= first_i[n];
                    held_q <= first_q[n];
                end

                // W^4 is a turn by -j
                always_ff @(posedge clock) begin
                    if (EXPONENT == 4) begin
                        twiddled_i[n] <= 14'(held_q);
                        twiddled_q[n] <= -14'(held_i);
                    end else begin
                        twiddled_i[n] <= 14'(held_i);
                        twiddled_q[n] <= 14'(held_q);
                    end
                end
            end else if (EXPONENT == 2 || EXPONENT == 6) begin : diagonal
                // Both constants are 724 in size and one product of each part serves both
                // sums. For e = 6 the I product is negated.
                logic signed [20:0] product_i;
                logic signed [20:0] product_q;

                always_ff @(posedge clock) begin
                    product_i <= times_181(first_i[n], EXPONENT == 6);
                    product_q <= times_181(first_q[n], 1'b0);
                end

                always_ff @(posedge clock) begin
                    if (EXPONENT == 2) begin
                        twiddled_i[n] <= 14'((22'(product_i) + 22'(product_q)) >>> 8);
                        twiddled_q[n] <= 14'((22'(product_q) - 22'(product_i)) >>> 8);
                    end else begin
                        twiddled_i[n] <= 14'((22'(product_q) + 22'(product_i)) >>> 8);
                        twiddled_q[n] <= 14'((22'(product_i) - 22'(product_q)) >>> 8);
                    end
                end
            end else begin : odd
                // (c, s) is (946, 392) for e = 1, (392, 946) for e = 3 and (-946, -392) for
                // e = 9. The 473 products carry the sign of e = 9.
                logic signed [21:0] large_i;
                logic signed [21:0] large_q;
                logic signed [18:0] small_i;
                logic signed [18:0] small_q;

                always_ff @(posedge clock) begin
                    large_i <= times_473(first_i[n], EXPONENT == 9);
                    large_q <= times_473(first_q[n], EXPONENT == 9);
                    small_i <= times_49(first_i[n], 1'b0);
                    small_q <= times_49(first_q[n], 1'b0);
                end

                always_ff @(posedge clock) begin
                    if (EXPONENT == 1) begin
                        twiddled_i[n] <= 14'((23'(large_i) + (23'(small_q) <<< 2)) >>> 9);
                        twiddled_q[n] <= 14'((23'(large_q) - (23'(small_i) <<< 2)) >>> 9);
                    end else if (EXPONENT == 3) begin
                        twiddled_i[n] <= 14'(((23'(small_i) <<< 2) + 23'(large_q)) >>> 9);
                        twiddled_q[n] <= 14'(((23'(small_q) <<< 2) - 23'(large_i)) >>> 9);
                    end else begin
                        twiddled_i[n] <= 14'((23'(large_i) - (23'(small_q) <<< 2)) >>> 9);
                        twiddled_q[n] <= 14'((23'(large_q) + (23'(small_i) <<< 2)) >>> 9);
                    end
                end
            end
        end

        // Second radix-4 stage, X(b1 + 4 b2)
        always_ff @(posedge clock) begin
            for (int b1 = 0; b1 < 4; b1++) begin
                logic signed [14:0] a_i;
                logic signed [14:0] a_q;
                logic signed [14:0] b_i;
                logic signed [14:0] b_q;
                logic signed [14:0] c_i;
                logic signed [14:0] c_q;
                logic signed [14:0] d_i;
                logic signed [14:0] d_q;
                a_i = 15'(twiddled_i[b1]) + 15'(twiddled_i[b1+8]);
                a_q = 15'(twiddled_q[b1]) + 15'(twiddled_q[b1+8]);
                b_i = 15'(twiddled_i[b1]) - 15'(twiddled_i[b1+8]);
                b_q = 15'(twiddled_q[b1]) - 15'(twiddled_q[b1+8]);
                c_i = 15'(twiddled_i[b1+4]) + 15'(twiddled_i[b1+12]);
                c_q = 15'(twiddled_q[b1+4]) + 15'(twiddled_q[b1+12]);
                d_i = 15'(twiddled_i[b1+4]) - 15'(twiddled_i[b1+12]);
                d_q = 15'(twiddled_q[b1+4]) - 15'(twiddled_q[b1+12]);
                transform_outputs[30*b1+15 +: 15] <= a_i + c_i;
                transform_outputs[30*b1 +: 15] <= a_q + c_q;
                transform_outputs[30*(b1+4)+15 +: 15] <= b_i + d_q;
                transform_outputs[30*(b1+4) +: 15] <= b_q - d_i;
                transform_outputs[30*(b1+8)+15 +: 15] <= a_i - c_i;
                transform_outputs[30*(b1+8) +: 15] <= a_q - c_q;
                transform_outputs[30*(b1+12)+15 +: 15] <= b_i - d_q;
                transform_outputs[30*(b1+12) +: 15] <= b_q + d_i;
            end
        end
    end else begin : halves
        // Half of the transform in each stage, 0 for b1 = 0 and 1 and 1 for b1 = 2 and 3.
        // A window is loaded on an even timing bit and again on the next, so the input
        // register holds half A's window in the cycle of an odd bit and half B's after it.
        logic input_half;
        logic product_half;
        logic sum_half;

        always_comb begin
            input_half = 1'b0;
            product_half = 1'b0;
            sum_half = 1'b0;
            for (int k = 1; k <= 5; k++) begin
                input_half = input_half | timing[2*k];
                product_half = product_half | timing[2*k+1];
                sum_half = sum_half | timing[2*k+2];
            end
        end

        // First radix-4 stage, Y(m2, b1) at slot 2 m2 + (b1 mod 2)
        logic signed [12:0] first_i [8];
        logic signed [12:0] first_q [8];

        always_ff @(posedge clock) begin
            for (int m2 = 0; m2 < 4; m2++) begin
                logic signed [12:0] a_i;
                logic signed [12:0] a_q;
                logic signed [12:0] b_i;
                logic signed [12:0] b_q;
                logic signed [12:0] c_i;
                logic signed [12:0] c_q;
                logic signed [12:0] d_i;
                logic signed [12:0] d_q;
                a_i = 13'(input_i[m2]) + 13'(input_i[m2+8]);
                a_q = 13'(input_q[m2]) + 13'(input_q[m2+8]);
                b_i = 13'(input_i[m2]) - 13'(input_i[m2+8]);
                b_q = 13'(input_q[m2]) - 13'(input_q[m2+8]);
                c_i = 13'(input_i[m2+4]) + 13'(input_i[m2+12]);
                c_q = 13'(input_q[m2+4]) + 13'(input_q[m2+12]);
                d_i = 13'(input_i[m2+4]) - 13'(input_i[m2+12]);
                d_q = 13'(input_q[m2+4]) - 13'(input_q[m2+12]);
                first_i[2*m2] <= add_or_subtract(a_i, c_i, input_half);
                first_q[2*m2] <= add_or_subtract(a_q, c_q, input_half);
                first_i[2*m2+1] <= add_or_subtract(b_i, d_q, input_half);
                first_q[2*m2+1] <= add_or_subtract(b_q, d_i, !input_half);
            end
        end

        // Twiddle, two positions to a slot, (m2, b1) with exponent FIRST in half A and
        // (m2, b1 + 2) with exponent SECOND in half B
        logic signed [13:0] twiddled_i [8];
        logic signed [13:0] twiddled_q [8];

        for (genvar n = 0; n < 8; n++) begin : twiddle
            localparam int FIRST = (n / 2) * (n % 2);
            localparam int SECOND = (n / 2) * (n % 2 + 2);

            if (SECOND % 4 == 0) begin : pass
                logic signed [12:0] held_i;
                logic signed [12:0] held_q;

                always_ff @(posedge clock) begin
                    held_i <= first_i[n];
                    held_q <= first_q[n];
                end

                // W^4 is a turn by -j
                always_ff @(posedge clock) begin
                    if (SECOND == 4 && sum_half) begin
                        twiddled_i[n] <= 14'(held_q);
                        twiddled_q[n] <= -14'(held_i);
                    end else begin
                        twiddled_i[n] <= 14'(held_i);
                        twiddled_q[n] <= 14'(held_q);
                    end
                end
            end else if (SECOND % 2 == 0) begin : diagonal
                // Exponents 2 and 6. Y W^6 equals (-j Y) W^2 bit for bit, because the turn
                // comes before the rounding, so exponent 6 turns the input and shares the
                // products of exponent 2.
                logic               turn;
                logic signed [20:0] product_i;
                logic signed [20:0] product_q;
                logic signed [13:0] sum_i;
                logic signed [13:0] sum_q;

                assign turn = FIRST == 0 || product_half ? SECOND == 6 : FIRST == 6;

                always_ff @(posedge clock) begin
                    product_i <= times_181(turn ? first_q[n] : first_i[n], 1'b0);
                    product_q <= times_181(turn ? first_i[n] : first_q[n], turn);
                end

                assign sum_i = 14'((22'(product_i) + 22'(product_q)) >>> 8);
                assign sum_q = 14'((22'(product_q) - 22'(product_i)) >>> 8);

                if (FIRST == 0) begin : bypass
                    logic signed [12:0] held_i;
                    logic signed [12:0] held_q;

                    always_ff @(posedge clock) begin
                        held_i <= first_i[n];
                        held_q <= first_q[n];
                    end

                    always_ff @(posedge clock) begin
                        if (sum_half) begin
                            twiddled_i[n] <= sum_i;
                            twiddled_q[n] <= sum_q;
                        end else begin
                            twiddled_i[n] <= 14'(held_i);
                            twiddled_q[n] <= 14'(held_q);
                        end
                    end
                end else begin : shared
                    always_ff @(posedge clock) begin
                        twiddled_i[n] <= sum_i;
                        twiddled_q[n] <= sum_q;
                    end
                end
            end else begin : odd
                // Exponents 1, 3 and 9, as (L + 4 S) >>> 9 with L = 473 Y and S = 49 Y. Each
                // exponent negates some of the four products so that only sums remain, and
                // exponent 3 swaps the products between the I and Q sums.
                logic [3:0]         exponent;
                logic               crossed;
                logic signed [21:0] large_i;
                logic signed [21:0] large_q;
                logic signed [18:0] small_i;
                logic signed [18:0] small_q;

                assign exponent = product_half ? 4'(SECOND) : 4'(FIRST);
                assign crossed = (sum_half ? SECOND : FIRST) == 3;

                always_ff @(posedge clock) begin
                    large_i <= times_473(first_i[n], exponent != 4'd1);
                    large_q <= times_473(first_q[n], exponent == 4'd9);
                    small_i <= times_49(first_i[n], exponent == 4'd1);
                    small_q <= times_49(first_q[n], exponent == 4'd9);
                end

                always_ff @(posedge clock) begin
                    if (crossed) begin
                        twiddled_i[n] <= 14'((23'(large_q) + (23'(small_i) <<< 2)) >>> 9);
                        twiddled_q[n] <= 14'((23'(large_i) + (23'(small_q) <<< 2)) >>> 9);
                    end else begin
                        twiddled_i[n] <= 14'((23'(large_i) + (23'(small_q) <<< 2)) >>> 9);
                        twiddled_q[n] <= 14'((23'(large_q) + (23'(small_i) <<< 2)) >>> 9);
                    end
                end
            end
        end

        // Second radix-4 stage, X(b1 + 4 b2) at slot 2 b2 + (b1 mod 2)
        always_ff @(posedge clock) begin
            for (int r = 0; r < 2; r++) begin
                logic signed [14:0] a_i;
                logic signed [14:0] a_q;
                logic signed [14:0] b_i;
                logic signed [14:0] b_q;
                logic signed [14:0] c_i;
                logic signed [14:0] c_q;
                logic signed [14:0] d_i;
                logic signed [14:0] d_q;
                a_i = 15'(twiddled_i[r]) + 15'(twiddled_i[r+4]);
                a_q = 15'(twiddled_q[r]) + 15'(twiddled_q[r+4]);
                b_i = 15'(twiddled_i[r]) - 15'(twiddled_i[r+4]);
                b_q = 15'(twiddled_q[r]) - 15'(twiddled_q[r+4]);
                c_i = 15'(twiddled_i[r+2]) + 15'(twiddled_i[r+6]);
                c_q = 15'(twiddled_q[r+2]) + 15'(twiddled_q[r+6]);
                d_i = 15'(twiddled_i[r+2]) - 15'(twiddled_i[r+6]);
                d_q = 15'(twiddled_q[r+2]) - 15'(twiddled_q[r+6]);
                transform_outputs[30*r+15 +: 15] <= a_i + c_i;
                transform_outputs[30*r +: 15] <= a_q + c_q;
                transform_outputs[30*(r+2)+15 +: 15] <= b_i + d_q;
                transform_outputs[30*(r+2) +: 15] <= b_q - d_i;
                transform_outputs[30*(r+4)+15 +: 15] <= a_i - c_i;
                transform_outputs[30*(r+4) +: 15] <= a_q - c_q;
                transform_outputs[30*(r+6)+15 +: 15] <= b_i - d_q;
                transform_outputs[30*(r+6) +: 15] <= b_q + d_i;
            end
        end
    end

    // Flags. At two cycles per transform the SOF is the next lag's and P4 leaves first.
    localparam int SOF_OUTPUT = 5 + TRANSFORM_CYCLES * (TRANSFORM_CYCLES - 1);
    localparam int P4_OUTPUT = TRANSFORM_CYCLES == 1 ? 9 : 6;

    assign transform_valid = |timing[TIMING_BITS-1:5];
    assign transform_first = |timing[SOF_OUTPUT +: TRANSFORM_CYCLES];
    assign transform_last = timing[P4_OUTPUT];

    // Build checks
    rate: assert property (@(posedge clock) TRANSFORM_CYCLES == 1 || TRANSFORM_CYCLES == 2);

    lag_spacing: assert property (@(posedge clock) disable iff (!rst_n) lag_start |-> timing[LAG_CYCLES-2:0] == '0);

endmodule
