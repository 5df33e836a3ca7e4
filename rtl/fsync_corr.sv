// Correlator for the five windows of a lag. Every symbol is turned by its known
// rotation (constant for the SOF, from the active pilot table for P1 to P4), adjacent
// symbols are added in pairs, and the pilot windows fold their last two pair sums onto
// the first two. The 16 transform inputs of each window are registered on lag_start
// through one clock gate per window, placed beside it, and held until the next lag.
module fsync_corr (
    input  logic         clock,
    // verilator lint_off UNUSEDSIGNAL
    // Kept so that every unit has the same control ports. No register here needs a reset.
    input  logic         rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         scan_en,
    input  logic         lag_start,
    input  logic [415:0] window_sof,
    input  logic [575:0] window_p1,
    input  logic [575:0] window_p2,
    input  logic [575:0] window_p3,
    input  logic [575:0] window_p4,
    input  logic [287:0] pilot_rotation,
    output logic [351:0] sof_inputs,
    output logic [351:0] p1_inputs,
    output logic [351:0] p2_inputs,
    output logic [351:0] p3_inputs,
    output logic [351:0] p4_inputs
);

    localparam logic [25:0] SOF_WORD = 26'h18D2E82;

    // Known symbol removal. A negated part is kept as its ones' complement and the negate
    // bit is added as a carry in the pair sum, to avoid an incrementer per symbol.
    function automatic logic [17:0] rotate(input logic [15:0] symbol, input logic [1:0] rotation);
        logic [7:0] part_i;
        logic [7:0] part_q;
        logic       negate_i;
        logic       negate_q;
        negate_i = rotation[1];
        negate_q = rotation[1] ^ rotation[0];
        part_i = (rotation[0] ? symbol[7:0] : symbol[15:8]) ^ {8{negate_i}};
        part_q = (rotation[0] ? symbol[15:8] : symbol[7:0]) ^ {8{negate_q}};
        return {negate_i, part_i, negate_q, part_q};
    endfunction

    // Pair sums and folds
    function automatic logic [9:0] add_two(input logic [8:0] first, input logic [8:0] second);
        return 10'(signed'(first[7:0])) + 10'(signed'(second[7:0])) + 10'(first[8]) + 10'(second[8]);
    endfunction

    function automatic logic [10:0] add_four(input logic [8:0] first, input logic [8:0] second,
                                             input logic [8:0] third, input logic [8:0] fourth);
        return 11'(signed'(first[7:0])) + 11'(signed'(second[7:0])) + 11'(signed'(third[7:0]))
             + 11'(signed'(fourth[7:0])) + 11'(first[8]) + 11'(second[8]) + 11'(third[8]) + 11'(fourth[8]);
    endfunction

    // Pilot window. Only x(0) and x(1) take a fold, so x(2) to x(15) are held at their
    // 10 bits and widened at the output.
    function automatic logic [323:0] pilot_sums(input logic [575:0] window, input logic [71:0] rotations);
        logic [8:0]   rotated_i [36];
        logic [8:0]   rotated_q [36];
        logic [323:0] sums;
        for (int k = 0; k < 36; k++) begin
            {rotated_i[k], rotated_q[k]} = rotate(window[16*k +: 16], rotations[2*k +: 2]);
        end
        for (int m = 0; m < 2; m++) begin
            sums[22*m+11 +: 11] = add_four(rotated_i[2*m], rotated_i[2*m+1], rotated_i[2*m+32], rotated_i[2*m+33]);
            sums[22*m +: 11] = add_four(rotated_q[2*m], rotated_q[2*m+1], rotated_q[2*m+32], rotated_q[2*m+33]);
        end
        for (int m = 2; m < 16; m++) begin
            sums[20*m+14 +: 10] = add_two(rotated_i[2*m], rotated_i[2*m+1]);
            sums[20*m+4 +: 10] = add_two(rotated_q[2*m], rotated_q[2*m+1]);
        end
        return sums;
    endfunction

    function automatic logic [351:0] pilot_inputs(input logic [323:0] sums);
        logic [351:0] inputs;
        inputs[43:0] = sums[43:0];
        for (int m = 2; m < 16; m++) begin
            inputs[22*m+11 +: 11] = 11'(signed'(sums[20*m+14 +: 10]));
            inputs[22*m +: 11] = 11'(signed'(sums[20*m+4 +: 10]));
        end
        return inputs;
    endfunction

    // SOF window
    logic [259:0] sof_sums;

    always_comb begin
        logic [8:0] rotated_i [26];
        logic [8:0] rotated_q [26];
        for (int k = 0; k < 26; k++) begin
            {rotated_i[k], rotated_q[k]} = rotate(window_sof[16*k +: 16], {SOF_WORD[25-k], k[0]});
        end
        for (int m = 0; m < 13; m++) begin
            sof_sums[20*m+10 +: 10] = add_two(rotated_i[2*m], rotated_i[2*m+1]);
            sof_sums[20*m +: 10] = add_two(rotated_q[2*m], rotated_q[2*m+1]);
        end
    end

    // Clock gates
    logic sof_clock;
    logic p1_clock;
    logic p2_clock;
    logic p3_clock;
    logic p4_clock;

    fsync_clock_gate u_sof_gate (
        .clock      (clock),
        .enable     (lag_start),
        .test_enable(scan_en),
        .gated_clock(sof_clock)
    );

    fsync_clock_gate u_p1_gate (
        .clock      (clock),
        .enable     (lag_start),
        .test_enable(scan_en),
        .gated_clock(p1_clock)
    );

    fsync_clock_gate u_p2_gate (
        .clock      (clock),
        .enable     (lag_start),
        .test_enable(scan_en),
        .gated_clock(p2_clock)
    );

    fsync_clock_gate u_p3_gate (
        .clock      (clock),
        .enable     (lag_start),
        .test_enable(scan_en),
        .gated_clock(p3_clock)
    );

    fsync_clock_gate u_p4_gate (
        .clock      (clock),
        .enable     (lag_start),
        .test_enable(scan_en),
        .gated_clock(p4_clock)
    );

    // Transform input registers
    logic [259:0] sof_held;
    logic [323:0] p1_held;
    logic [323:0] p2_held;
    logic [323:0] p3_held;
    logic [323:0] p4_held;

    always_ff @(posedge sof_clock) begin
        sof_held <= sof_sums;
    end

    always_ff @(posedge p1_clock) begin
        p1_held <= pilot_sums(window_p1, pilot_rotation[71:0]);
    end

    always_ff @(posedge p2_clock) begin
        p2_held <= pilot_sums(window_p2, pilot_rotation[143:72]);
    end

    always_ff @(posedge p3_clock) begin
        p3_held <= pilot_sums(window_p3, pilot_rotation[215:144]);
    end

    always_ff @(posedge p4_clock) begin
        p4_held <= pilot_sums(window_p4, pilot_rotation[287:216]);
    end

    // Output buses, SOF inputs 13 to 15 are zero
    always_comb begin
        sof_inputs = '0;
        for (int m = 0; m < 13; m++) begin
            sof_inputs[22*m+11 +: 11] = 11'(signed'(sof_held[20*m+10 +: 10]));
            sof_inputs[22*m +: 11] = 11'(signed'(sof_held[20*m +: 10]));
        end
    end

    assign p1_inputs = pilot_inputs(p1_held);
    assign p2_inputs = pilot_inputs(p2_held);
    assign p3_inputs = pilot_inputs(p3_held);
    assign p4_inputs = pilot_inputs(p4_held);

endmodule
