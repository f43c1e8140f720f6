// Four-state models of the ECP5 cells in the synthesized netlist, for the Icarus run after reset.
`timescale 1ns / 1ps

// The conditional operator merges both operands when its select is X, so every mux tree below gives
// X only where an unknown select or input can change the result.

// LOOKUP TABLE
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;

  wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
  wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
  wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];
  assign Z = A ? by_b[1] : by_b[0];
endmodule

// CARRY CELL
module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  // Low half
  wire [7:0] low_by_d = D0 ? INIT0[15:8] : INIT0[7:0];
  wire [3:0] low_by_c = C0 ? low_by_d[7:4] : low_by_d[3:0];
  wire [1:0] low_by_b = B0 ? low_by_c[3:2] : low_by_c[1:0];
  wire       low_lut4 = A0 ? low_by_b[1] : low_by_b[0];
  wire [1:0] low_lut2_by_b = B0 ? INIT0[3:2] : INIT0[1:0];
  wire       low_lut2 = A0 ? low_lut2_by_b[1] : low_lut2_by_b[0];
  wire       low_generate = (INJECT1_0 == "YES") ? 1'b0 : low_lut2;
  wire       low_carry_in = (INJECT1_0 == "YES") ? 1'b0 : CIN;
  wire       middle_carry = low_lut4 ? CIN : low_generate;

  assign S0 = low_lut4 ^ low_carry_in;

  // High half
  wire [7:0] high_by_d = D1 ? INIT1[15:8] : INIT1[7:0];
  wire [3:0] high_by_c = C1 ? high_by_d[7:4] : high_by_d[3:0];
  wire [1:0] high_by_b = B1 ? high_by_c[3:2] : high_by_c[1:0];
  wire       high_lut4 = A1 ? high_by_b[1] : high_by_b[0];
  wire [1:0] high_lut2_by_b = B1 ? INIT1[3:2] : INIT1[1:0];
  wire       high_lut2 = A1 ? high_lut2_by_b[1] : high_lut2_by_b[0];
  wire       high_generate = (INJECT1_1 == "YES") ? 1'b0 : high_lut2;
  wire       high_carry_in = (INJECT1_1 == "YES") ? 1'b0 : middle_carry;

  assign S1 = high_lut4 ^ high_carry_in;
  assign COUT = high_lut4 ? middle_carry : high_generate;
endmodule

// FLIP-FLOP
// Q starts at its REGSET value, which is its value after configuration, as in the Yosys model.
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  localparam SET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;
  localparam ASYNC = (SRMODE == "ASYNC") ? 1'b1 : 1'b0;

  wire clock = (CLKMUX == "INV") ? ~CLK : CLK;
  wire reset = (LSRMUX == "INV") ? ~LSR : LSR;
  wire async_reset = ASYNC ? reset : 1'b0;
  wire sync_reset = ASYNC ? 1'b0 : reset;
  wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;

  initial begin
    Q = SET_VALUE;
    if (LSRMODE == "PRLD") begin
      $display("TRELLIS_FF %m: preload mode is not modelled");
      $finish(1);
    end
  end

  // An unknown clock level after the edge merges the old and the new state.
  always @(posedge clock)
    Q <= async_reset ? SET_VALUE : (clock ? (sync_reset ? SET_VALUE : (enable ? DI : Q)) : Q);

  // An unknown asynchronous reset merges the state with the reset value until it resolves.
  always @(async_reset)
    if (async_reset !== 1'b0) Q <= async_reset ? SET_VALUE : Q;
endmodule

// DISTRIBUTED RAM
// The contents are held as one vector so that the read mux tree merges words under an unknown address.
module TRELLIS_DPR16X4 (
  input  [3:0] DI,
  input  [3:0] WAD,
  input        WRE,
  input        WCK,
  input  [3:0] RAD,
  output [3:0] DO
);
  parameter WCKMUX = "WCK";
  parameter WREMUX = "WRE";
  parameter [63:0] INITVAL = 64'h0000000000000000;

  reg [63:0] contents;
  integer word;

  initial contents = INITVAL;

  wire write_clock = (WCKMUX == "INV") ? ~WCK : WCK;
  wire write_enable = (WREMUX == "1") ? 1'b1 : (WREMUX == "0") ? 1'b0 : (WREMUX == "INV") ? ~WRE : WRE;

  // Read
  wire [31:0] by_3 = RAD[3] ? contents[63:32] : contents[31:0];
  wire [15:0] by_2 = RAD[2] ? by_3[31:16] : by_3[15:0];
  wire [7:0]  by_1 = RAD[1] ? by_2[15:8] : by_2[7:0];
  assign DO = RAD[0] ? by_1[7:4] : by_1[3:0];

  // Write
  // With an unknown enable or address, every word that the write could reach is merged with DI.
  function may_address(input integer word, input [3:0] address);
    integer bit_index;
    begin
      may_address = 1'b1;
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        if ((address[bit_index] === 1'b0 || address[bit_index] === 1'b1) && address[bit_index] != word[bit_index])
          may_address = 1'b0;
    end
  endfunction

  always @(posedge write_clock)
    if (write_enable === 1'b1 && write_clock === 1'b1 && ^WAD !== 1'bx)
      contents[WAD * 4 +: 4] <= DI;
    else if (write_enable !== 1'b0)
      for (word = 0; word < 16; word = word + 1)
        if (may_address(word, WAD)) contents[word * 4 +: 4] <= 1'bx ? DI : contents[word * 4 +: 4];
endmodule

// DDR INPUT REGISTER
// RST is asynchronous. While it is unknown, every register merges its state with zero.
module IDDRX1F (input D, SCLK, RST, output reg Q0, Q1);
  parameter GSR = "ENABLED";

  reg rising = 1'b0;
  reg falling = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK) begin
    rising <= RST ? 1'b0 : (SCLK ? D : rising);
    Q0 <= RST ? 1'b0 : (SCLK ? rising : Q0);
    Q1 <= RST ? 1'b0 : (SCLK ? falling : Q1);
  end

  always @(negedge SCLK)
    falling <= RST ? 1'b0 : (SCLK ? falling : D);

  always @(RST)
    if (RST !== 1'b0) begin
      rising <= RST ? 1'b0 : rising;
      falling <= RST ? 1'b0 : falling;
      Q0 <= RST ? 1'b0 : Q0;
      Q1 <= RST ? 1'b0 : Q1;
    end
endmodule

// DDR OUTPUT REGISTER
module ODDRX1F (input SCLK, RST, D0, D1, output Q);
  parameter GSR = "ENABLED";

  reg first = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK) begin
    first <= RST ? 1'b0 : (SCLK ? D0 : first);
    second <= RST ? 1'b0 : (SCLK ? D1 : second);
  end

  always @(RST)
    if (RST !== 1'b0) begin
      first <= RST ? 1'b0 : first;
      second <= RST ? 1'b0 : second;
    end

  // D0 leaves while SCLK is high, D1 while it is low
  assign Q = SCLK ? first : second;
endmodule

// TRISTATE BUFFER
// Yosys keeps the MDIO driver as its own internal cell, not an I/O cell.
module \$_TBUF_ (input A, E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
