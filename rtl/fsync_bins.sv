// Bin magnitudes, their sum over the five windows of a lag, and the peak search. Each
// transform output is squared in two cycles, the magnitudes are accumulated per bin from
// the SOF to P4, and the largest sum is found in two cycles with the lowest bin winning a
// tie. The peak search then keeps one open candidate, which a strictly larger metric
// replaces and which closes once 120 lags have followed it. At two cycles per transform the
// squarers take the eight bins of one half per cycle, and eight adders serve the 16 sums.
module fsync_bins #(
    parameter int TRANSFORM_CYCLES = 1
) (
    input  logic         clock,
    input  logic         rst_n,
    // verilator lint_off UNUSEDSIGNAL
    // Only the accumulator banks of two cycles per transform have a clock gate.
    input  logic         scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [480/TRANSFORM_CYCLES-1:0] transform_outputs,
    input  logic         transform_valid,
    input  logic         transform_first,
    input  logic         transform_last,
    input  logic         lag_start,
    input  logic [15:0]  lag_seq,
    input  logic         lag_enable,
    input  logic [19:0]  threshold,
    output logic         cand_open,
    output logic         cand_close,
    output logic [15:0]  cand_lag,
    output logic [3:0]   cand_bin,
    output logic [19:0]  cand_metric
);

    // Squares of X >>> 3 without bits 1 and 0. Bit 1 of a square is always zero, and bit 0
    // of two squares cannot carry past it into the magnitude.
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [19:0] square(input logic [11:0] value);
        logic [21:0] full;
        full = 22'(signed'(value) * signed'(value));
        return full[21:2];
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    localparam int SLOTS = 16 / TRANSFORM_CYCLES;
    localparam int METRIC_CYCLE = TRANSFORM_CYCLES == 1 ? 16 : 13;

    logic [19:0] square_i [SLOTS];
    logic [19:0] square_q [SLOTS];

    always_ff @(posedge clock) begin
        for (int b = 0; b < SLOTS; b++) begin
            square_i[b] <= square(transform_outputs[30*b+18 +: 12]);
            square_q[b] <= square(transform_outputs[30*b+3 +: 12]);
        end
    end

    // Magnitudes
    logic [16:0] magnitude [SLOTS];

    always_ff @(posedge clock) begin
        for (int b = 0; b < SLOTS; b++) begin
            magnitude[b] <= 17'((21'(square_i[b]) + 21'(square_q[b])) >> 3);
        end
    end

    // Accumulators, restarted by the SOF
    logic [19:0] accumulator [16];
    logic        first_magnitude;

    if (TRANSFORM_CYCLES == 1) begin : direct
        always_ff @(posedge clock) begin
            for (int b = 0; b < 16; b++) begin
                accumulator[b] <= (first_magnitude ? 20'd0 : accumulator[b]) + 20'(magnitude[b]);
            end
        end
    end else begin : rotating
        // Two banks of eight sums move on with every half. The newer bank takes the older
        // one plus the magnitudes and the older bank takes the newer one, so the older bank
        // always holds the sums of the half that arrives. After half B of P4, newer holds
        // bins {b2, 1, r} and older bins {b2, 0, r} for slot 2 b2 + r.
        logic [19:0] newer [8];
        logic [19:0] older [8];
        logic        valid_squared;
        logic        valid_magnitude;
        logic        bank_clock;

        always_ff @(posedge clock or negedge rst_n) begin
            if (!rst_n) begin
                valid_squared <= 1'b0;
                valid_magnitude <= 1'b0;
            end else begin
                valid_squared <= transform_valid;
                valid_magnitude <= valid_squared;
            end
        end

        fsync_clock_gate u_bank_gate (
            .clock       (clock),
            .enable      (valid_magnitude),
            .test_enable (scan_en),
            .gated_clock (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            for (int j = 0; j < 8; j++) begin
                newer[j] <= (first_magnitude ? 20'd0 : older[j]) + 20'(magnitude[j]);
                older[j] <= newer[j];
            end
        end

        for (genvar b = 0; b < 16; b++) begin : bin
            localparam int SLOT = 2 * (b / 4) + b % 2;

            if (b % 4 >= 2) begin : second_half
                assign accumulator[b] = newer[SLOT];
            end else begin : first_half
                assign accumulator[b] = older[SLOT];
            end
        end
    end

    // Bin maximum, first cycle: the best of each group of four. A later bin must be
    // strictly larger to win, which gives a tie to the lowest bin.
    logic [19:0] group_metric [4];
    logic [1:0]  group_bin [4];
    logic        group_clock;

    always_ff @(posedge group_clock) begin
        for (int g = 0; g < 4; g++) begin
            logic [19:0] low;
            logic [19:0] high;
            logic        low_bin;
            logic        high_bin;
            low_bin = accumulator[4*g+1] > accumulator[4*g];
            low = low_bin ? accumulator[4*g+1] : accumulator[4*g];
            high_bin = accumulator[4*g+3] > accumulator[4*g+2];
            high = high_bin ? accumulator[4*g+3] : accumulator[4*g+2];
            if (high > low) begin
                group_metric[g] <= high;
                group_bin[g] <= {1'b1, high_bin};
            end else begin
                group_metric[g] <= low;
                group_bin[g] <= {1'b0, low_bin};
            end
        end
    end

    // Bin maximum, second cycle: the best group
    logic [19:0] metric;
    logic [3:0]  metric_bin;
    logic        metric_clock;

    always_ff @(posedge metric_clock) begin
        logic [19:0] low;
        logic [19:0] high;
        logic [2:0]  low_bin;
        logic [2:0]  high_bin;
        if (group_metric[1] > group_metric[0]) begin
            low = group_metric[1];
            low_bin = {1'b1, group_bin[1]};
        end else begin
            low = group_metric[0];
            low_bin = {1'b0, group_bin[0]};
        end
        if (group_metric[3] > group_metric[2]) begin
            high = group_metric[3];
            high_bin = {1'b1, group_bin[3]};
        end else begin
            high = group_metric[2];
            high_bin = {1'b0, group_bin[2]};
        end
        if (high > low) begin
            metric <= high;
            metric_bin <= {1'b1, high_bin};
        end else begin
            metric <= low;
            metric_bin <= {1'b0, low_bin};
        end
    end

    // Flags from the transform output to the metric register
    logic first_squared;
    logic last_squared;
    logic last_magnitude;
    logic last_accumulated;
    logic metric_load;
    logic metric_ready;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            first_squared <= 1'b0;
            first_magnitude <= 1'b0;
            last_squared <= 1'b0;
            last_magnitude <= 1'b0;
            last_accumulated <= 1'b0;
            metric_load <= 1'b0;
            metric_ready <= 1'b0;
        end else begin
            first_squared <= transform_first;
            first_magnitude <= first_squared;
            last_squared <= transform_last;
            last_magnitude <= last_squared;
            last_accumulated <= last_magnitude;
            metric_load <= last_accumulated;
            metric_ready <= metric_load;
        end
    end

    // The bin maximum is read only when metric_ready, so its two stages load
    // only in the cycles that lead there, and the comparators stay quiet.
    fsync_clock_gate u_group_gate (
        .clock       (clock),
        .enable      (last_accumulated),
        .test_enable (scan_en),
        .gated_clock (group_clock)
    );

    fsync_clock_gate u_metric_gate (
        .clock       (clock),
        .enable      (metric_load),
        .test_enable (scan_en),
        .gated_clock (metric_clock)
    );

    // Lag fields are sampled in cycle 2. At one transform per cycle three lags can be in
    // flight, so they move on in cycles 7 and 12. At two cycles per transform the next lag
    // starts in cycle 12 at the earliest, and they move on once, in cycle 9.
    logic [36:0] lag_sampled;
    logic [36:0] lag_decided;
    logic        sampled_clock;
    logic        decided_clock;

    fsync_clock_gate u_sampled_gate (
        .clock       (clock),
        .enable      (lag_start),
        .test_enable (scan_en),
        .gated_clock (sampled_clock)
    );

    always_ff @(posedge sampled_clock) begin
        lag_sampled <= {lag_enable, lag_seq, threshold};
    end

    fsync_clock_gate u_decided_gate (
        .clock       (clock),
        .enable      (transform_last),
        .test_enable (scan_en),
        .gated_clock (decided_clock)
    );

    if (TRANSFORM_CYCLES == 1) begin : three_lags
        logic [4:0]  start_delay;
        logic [36:0] lag_middle;

        always_ff @(posedge clock or negedge rst_n) begin
            if (!rst_n) begin
                start_delay <= '0;
            end else begin
                start_delay <= {start_delay[3:0], lag_start};
            end
        end

        logic        middle_clock;

        fsync_clock_gate u_middle_gate (
            .clock       (clock),
            .enable      (start_delay[4]),
            .test_enable (scan_en),
            .gated_clock (middle_clock)
        );

        always_ff @(posedge middle_clock) begin
            lag_middle <= lag_sampled;
        end

        always_ff @(posedge decided_clock) begin
            lag_decided <= lag_middle;
        end
    end else begin : two_lags
        always_ff @(posedge decided_clock) begin
            lag_decided <= lag_sampled;
        end
    end

    // Peak search
    logic        decided_enable;
    logic [15:0] decided_seq;
    logic [19:0] decided_threshold;
    logic        take;
    logic        larger;
    logic        open;
    logic [6:0]  count;
    logic        start_candidate;
    logic        finish_candidate;

    assign {decided_enable, decided_seq, decided_threshold} = lag_decided;
    assign take = metric_ready && decided_enable;
    assign larger = metric > cand_metric;
    assign start_candidate = take && (open ? larger : metric >= decided_threshold);
    assign finish_candidate = take && open && !larger && count == 7'd119;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            count <= '0;
            cand_open <= 1'b0;
            cand_close <= 1'b0;
        end else begin
            cand_open <= start_candidate;
            cand_close <= finish_candidate;
            if (start_candidate) begin
                open <= 1'b1;
                count <= '0;
            end else if (finish_candidate) begin
                open <= 1'b0;
            end else if (take && open) begin
                count <= count + 7'd1;
            end
        end
    end

    logic candidate_clock;

    fsync_clock_gate u_candidate_gate (
        .clock       (clock),
        .enable      (start_candidate),
        .test_enable (scan_en),
        .gated_clock (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
        cand_lag <= decided_seq;
        cand_bin <= metric_bin;
        cand_metric <= metric;
    end

    // Transform flags
    window_flags: assert property (@(posedge clock) disable iff (!rst_n) (transform_first || transform_last) |-> transform_valid);

    // Metric in cycle 16, or 13 at two cycles per transform, two cycles after lag_start's.
    // A reset drops the lags in flight, and we check from the metric back to its lag_start.
    // verilator lint_off TICKCOUNT
    metric_latency: assert property (@(posedge clock) disable iff (!rst_n) metric_load |-> $past(lag_start, METRIC_CYCLE - 2));
    // verilator lint_on TICKCOUNT

    latency_limit: assert property (@(posedge clock) METRIC_CYCLE <= 18);

    // At two cycles per transform every window comes as half A then half B, and P4 ends
    // with half B.
    if (TRANSFORM_CYCLES == 2) begin : half_checks
        sof_halves: assert property (@(posedge clock) disable iff (!rst_n)
            transform_first |=> transform_first != $past(transform_first, 2));

        last_half: assert property (@(posedge clock) disable iff (!rst_n)
            transform_last |-> $past(transform_valid) && !$past(transform_last));
    end

endmodule
