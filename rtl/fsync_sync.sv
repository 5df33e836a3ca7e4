// Two-flop synchronizer
module fsync_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clock) begin
    first <= data_in;
    data_out <= first;
  end

endmodule
