// Reset synchronizer, asserted at once and released on the second edge
module fsync_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan needs the pin to reach the flops directly
  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule
