// Sixteen-point transform of the five windows of a lag, one window per cycle. After
// lag_start the SOF, P1, P2, P3 and P4 inputs are taken in turn into the input register,
// then pass a radix-4 stage, a two-cycle twiddle multiplication by constants and a second
// radix-4 stage, with valid, first and last flags beside them. The one-hot selection
// loads zeros between lags, which keeps the pipeline quiet.
// Only TRANSFORM_CYCLES = 1, one window per cycle, is built.
module fsync_fft16 #(
    parameter int TRANSFORM_CYCLES = 1
) (
    input  logic         clock,
    input  logic         rst_n,
    input  logic         lag_start,
    input  logic [351:0] sof_inputs,
    input  logic [351:0] p1_inputs,
    input  logic [351:0] p2_inputs,
    input  logic [351:0] p3_inputs,
    input  logic [351:0] p4_inputs,
    output logic [479:0] transform_outputs,
    output logic         transform_valid,
    output logic         transform_first,
    output logic         transform_last
);

    // Lag timing, lag_start delayed by 1 to 10 cycles. Bits 0 to 4 select SOF to P4,
    // bits 5 to 9 mark them at the output.
    logic [9:0] timing;
    logic [4:0] select;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            timing <= '0;
        end else begin
            timing <= {timing[8:0], lag_start};
        end
    end

    assign select = timing[4:0];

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

    // Constant products as shifts and adds in CSD form, without trailing zeros:
    // 946 = 2 x 473, 392 = 8 x 49 and 724 = 4 x 181
    function automatic logic signed [21:0] times_473(input logic signed [12:0] value, input logic negate);
        logic signed [21:0] wide;
        wide = negate ? -22'(value) : 22'(value);
        return (wide <<< 9) - (wide <<< 5) - (wide <<< 3) + wide;
    endfunction

    function automatic logic signed [18:0] times_49(input logic signed [12:0] value);
        logic signed [18:0] wide;
        wide = 19'(value);
        return (wide <<< 6) - (wide <<< 4) + wide;
    endfunction

    function automatic logic signed [20:0] times_181(input logic signed [12:0] value, input logic negate);
        logic signed [20:0] wide;
        wide = negate ? -21'(value) : 21'(value);
        return (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide;
    endfunction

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
                small_i <= times_49(first_i[n]);
                small_q <= times_49(first_q[n]);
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

    // Flags
    assign transform_valid = |timing[9:5];
    assign transform_first = timing[5];
    assign transform_last = timing[9];

    // Build check
    single_cycle_build: assert property (@(posedge clock) TRANSFORM_CYCLES == 1);

endmodule
