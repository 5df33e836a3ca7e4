// Scan shift through every chain of a stitched fsync netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int CHECKED_BITS = 256;

  real period_ns = 50.0;
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked [CHAINS];

  logic clk_sym = 1'b0;
  logic clk_rpt = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wire        in_ready;
  wire        out_valid;
  wire        out_sof;
  wire [7:0]  out_i;
  wire [7:0]  out_q;
  wire [4:0]  seed_bin;
  wire [15:0] seed_corr_i;
  wire [15:0] seed_corr_q;
  wire [7:0]  seed_pls;
  wire        rpt_valid;
  wire [31:0] rpt_data;

  // Shift mode: scan_en and test_mode high, resets released, data inputs quiet
  fsync dut (
    .clk_sym     (clk_sym),
    .rst_sym_n   (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_tag      (1'b0),
    .in_i        (8'd0),
    .in_q        (8'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_sof     (out_sof),
    .out_i       (out_i),
    .out_q       (out_q),
    .seed_bin    (seed_bin),
    .seed_corr_i (seed_corr_i),
    .seed_corr_q (seed_corr_q),
    .seed_pls    (seed_pls),
    .clk_rpt     (clk_rpt),
    .rst_rpt_n   (1'b1),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .rpt_data    (rpt_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pattern of each chain from a 16-bit LFSR seeded by the chain's index
  bit pattern [CHAINS][];

  // Chain lengths, one line "CHAIN LENGTH" each, from the file named by +chains=
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    foreach (length[index]) length[index] = 0;
    count = 0;
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0) begin
        $error("bad chain line %0d %0d in %s", chain, flops, path);
        $finish;
      end
      length[chain] = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $error("%s gives %0d chains, expected %0d", path, count, CHAINS);
      $finish;
    end
    foreach (length[index]) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(index) * 16'h1F35);
      if (length[index] > longest) longest = length[index];
      pattern[index] = new[CHECKED_BITS];
      for (int k = 0; k < CHECKED_BITS; k++) begin
        pattern[index][k] = state[15];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      checked[index] = 0;
    end
    run_shift();
  end

  // Inputs change and scan_out is read on the falling edge, after the rising
  // edge has settled. After rising edge j the last flop of a chain of length L
  // holds bit j - L + 1.
  task automatic run_shift();
    for (int edge_index = 0; edge_index < longest + CHECKED_BITS; edge_index++) begin
      foreach (length[chain]) begin
        scan_in[chain] = edge_index < pattern[chain].size() ? pattern[chain][edge_index] : 1'b0;
      end
      #(period_ns / 2) clk_sym = 1'b1;
      clk_rpt = 1'b1;
      #(period_ns / 2) clk_sym = 1'b0;
      clk_rpt = 1'b0;
      foreach (length[chain]) begin
        int bit_index = edge_index - length[chain] + 1;
        if (bit_index >= 0 && bit_index < CHECKED_BITS) begin
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            errors++;
            if (errors <= 10)
              $error("chain %0d: bit %0d read %b after %0d edges, expected %b", chain, bit_index,
                     scan_out[chain], length[chain], pattern[chain][bit_index]);
          end
          checked[chain]++;
        end
      end
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (checked[chain] != CHECKED_BITS) begin
        errors++;
        $error("chain %0d: %0d bits checked, expected %0d", chain, checked[chain], CHECKED_BITS);
      end
    end
    $display("FIGURE scan_errors %0d", errors);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  endtask
endmodule
