// One 512x32 SRAM on port 0 with its read data register

module fsync_sram (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        chip_select_n;
  logic        write_n;
  logic [31:0] macro_data;
  logic        reading;
  logic        macro_clock;
  logic        data_clock;

  assign chip_select_n = ~select;
  assign write_n = ~write;

  // The macro's view charges every clock edge, selected or not, so the
  // macro is clocked only in the cycles of its accesses. The gate passes the
  // falling edge after an access too, which is when the read data comes.
  fsync_clock_gate macro_gate (
    .clock       (clock),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clock (macro_clock)
  );

  // Port 1 is tied off and its output left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (macro_clock),
    .csb0   (chip_select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macro drives dout0 only from the falling edge after a read to the
  // next rising edge, so the register loads in that cycle alone and holds
  // the word until the next read.
  always_ff @(posedge clock) begin
    reading <= select & ~write;
  end

  fsync_clock_gate data_gate (
    .clock       (clock),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= macro_data;
  end

endmodule
