// Simulation model of the 512x32 SRAM macro, with its read data valid only in the read window
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout             vccd1,
  inout             vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [31:0] mem [0:511];
  integer    i;

  // Outside the read window, from DELAY after the falling edge to T_HOLD
  // after the next rising edge, a port shows the complement of its last word,
  // so a register that loads it in any other cycle takes a wrong word. With
  // the clock gated no rising edge comes, and the window closes one high time
  // after the falling edge instead.

  // Port 0
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg [31:0] word0;
  realtime   rise0;

  always @(posedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(T_HOLD) ~word0;
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    rise0 = $realtime;
  end

  always @(negedge clk0)
    if (!csb0_reg && !web0_reg) begin
      for (i = 0; i < 4; i = i + 1)
        if (wmask0_reg[i])
          mem[addr0_reg][8*i +: 8] = din0_reg[8*i +: 8];
    end else if (!csb0_reg) begin
      word0 = mem[addr0_reg];
      dout0 <= #(DELAY) word0;
      dout0 <= #($realtime - rise0 + T_HOLD) ~word0;
    end

  // Port 1
  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  reg [31:0] word1;
  realtime   rise1;

  always @(posedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(T_HOLD) ~word1;
    csb1_reg = csb1;
    addr1_reg = addr1;
    rise1 = $realtime;
  end

  always @(negedge clk1)
    if (!csb1_reg) begin
      word1 = mem[addr1_reg];
      dout1 <= #(DELAY) word1;
      dout1 <= #($realtime - rise1 + T_HOLD) ~word1;
    end

endmodule
