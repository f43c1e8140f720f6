// Carry cell inputs C and D tied low are tied high instead, with the cell table rewritten.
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

  parameter _TECHMAP_CONSTMSK_C0_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_C0_ = 1'bx;
  parameter _TECHMAP_CONSTMSK_D0_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_D0_ = 1'bx;
  parameter _TECHMAP_CONSTMSK_C1_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_C1_ = 1'bx;
  parameter _TECHMAP_CONSTMSK_D1_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_D1_ = 1'bx;

  localparam LOW_C0 = _TECHMAP_CONSTMSK_C0_ && _TECHMAP_CONSTVAL_C0_ === 1'b0;
  localparam LOW_D0 = _TECHMAP_CONSTMSK_D0_ && _TECHMAP_CONSTVAL_D0_ === 1'b0;
  localparam LOW_C1 = _TECHMAP_CONSTMSK_C1_ && _TECHMAP_CONSTVAL_C1_ === 1'b0;
  localparam LOW_D1 = _TECHMAP_CONSTMSK_D1_ && _TECHMAP_CONSTVAL_D1_ === 1'b0;

  // nextpnr leaves an input tied high unrouted, but routes a C or D tied low to its constant-zero
  // net unless the other input of the pair is tied high. The generate reads table entries 0 to 3,
  // which do not change, and the entries with the input high repeat those with it low.

  // Entry e of the result is entry e of the table with input bit 'index' cleared.
  function [15:0] hold_low;
    input [15:0] table_bits;
    input integer index;
    integer entry;
    begin
      for (entry = 0; entry < 16; entry = entry + 1)
        hold_low[entry] = table_bits[entry & ~(1 << index)];
    end
  endfunction

  localparam [15:0] INIT0_C = LOW_C0 ? hold_low(INIT0, 2) : INIT0;
  localparam [15:0] INIT0_F = LOW_D0 ? hold_low(INIT0_C, 3) : INIT0_C;
  localparam [15:0] INIT1_C = LOW_C1 ? hold_low(INIT1, 2) : INIT1;
  localparam [15:0] INIT1_F = LOW_D1 ? hold_low(INIT1_C, 3) : INIT1_C;

  FSIC_CCU2C_FOLDED #(
    .INIT0(INIT0_F), .INIT1(INIT1_F), .INJECT1_0(INJECT1_0), .INJECT1_1(INJECT1_1)
  ) _TECHMAP_REPLACE_ (
    .CIN(CIN),
    .A0(A0), .B0(B0), .C0(LOW_C0 ? 1'b1 : C0), .D0(LOW_D0 ? 1'b1 : D0),
    .A1(A1), .B1(B1), .C1(LOW_C1 ? 1'b1 : C1), .D1(LOW_D1 ? 1'b1 : D1),
    .S0(S0), .S1(S1), .COUT(COUT)
  );
endmodule
