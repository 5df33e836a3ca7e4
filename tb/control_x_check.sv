// No X or Z on the control outputs of fsync once each domain's reset has been asserted
module control_x_check (
  input logic clk_sym,
  input logic rst_sym_n,
  input logic clk_rpt,
  input logic rst_rpt_n,
  input logic in_ready,
  input logic out_valid,
  input logic out_sof,
  input logic rpt_valid
);
  bit sym_reset_seen = 1'b0;
  bit rpt_reset_seen = 1'b0;
  int sym_samples = 0;
  int rpt_samples = 0;
  int unknown = 0;

  always @(negedge clk_sym) begin
    if (rst_sym_n === 1'b0) sym_reset_seen = 1'b1;
    if (sym_reset_seen) begin
      sym_samples++;
      if ($isunknown({in_ready, out_valid, out_sof})) begin
        unknown++;
        if (unknown <= 5)
          $error("control output unknown after reset: in_ready %b out_valid %b out_sof %b", in_ready,
                 out_valid, out_sof);
      end
    end
  end

  always @(negedge clk_rpt) begin
    if (rst_rpt_n === 1'b0) rpt_reset_seen = 1'b1;
    if (rpt_reset_seen) begin
      rpt_samples++;
      if ($isunknown(rpt_valid)) begin
        unknown++;
        if (unknown <= 5) $error("control output unknown after reset: rpt_valid %b", rpt_valid);
      end
    end
  end

  final $display("FIGURE control_samples %0d %0d unknown %0d", sym_samples, rpt_samples, unknown);
endmodule

bind fsync control_x_check u_control_x_check (.*);
