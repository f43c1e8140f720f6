// Behavioural model of the ECP5 DP16KD block RAM for netlist simulation.
`timescale 1ns / 1ps
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter WID = 0;
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // The array is 1,024 words of 18 bits in the order of the INITVAL strings, so a 36-bit word k
  // is words 2k+1 and 2k and a 9-bit word a is the low or high half of word a/2.
  reg [17:0] memory [0:1023];

  // CONFIGURATION CHECK
  // The image only uses the modes below. Anything else stops the run instead of simulating a guess.
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $display("DP16KD %m: output register mode %0s/%0s is not modelled", REGMODE_A, REGMODE_B);
      $finish(1);
    end
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
      $display("DP16KD %m: chip-select decode is not modelled");
      $finish(1);
    end
    if (!(DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)) begin
      $display("DP16KD %m: data width %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish(1);
    end
  end

  // INITIAL CONTENTS
  task init_word(input [7:0] row, input [319:0] value);
    integer column;
    begin
      for (column = 0; column < 16; column = column + 1)
        memory[row * 16 + column] = value[column * 20 +: 18];
    end
  endtask

  initial begin
    init_word(8'h00, INITVAL_00);
    init_word(8'h01, INITVAL_01);
    init_word(8'h02, INITVAL_02);
    init_word(8'h03, INITVAL_03);
    init_word(8'h04, INITVAL_04);
    init_word(8'h05, INITVAL_05);
    init_word(8'h06, INITVAL_06);
    init_word(8'h07, INITVAL_07);
    init_word(8'h08, INITVAL_08);
    init_word(8'h09, INITVAL_09);
    init_word(8'h0A, INITVAL_0A);
    init_word(8'h0B, INITVAL_0B);
    init_word(8'h0C, INITVAL_0C);
    init_word(8'h0D, INITVAL_0D);
    init_word(8'h0E, INITVAL_0E);
    init_word(8'h0F, INITVAL_0F);
    init_word(8'h10, INITVAL_10);
    init_word(8'h11, INITVAL_11);
    init_word(8'h12, INITVAL_12);
    init_word(8'h13, INITVAL_13);
    init_word(8'h14, INITVAL_14);
    init_word(8'h15, INITVAL_15);
    init_word(8'h16, INITVAL_16);
    init_word(8'h17, INITVAL_17);
    init_word(8'h18, INITVAL_18);
    init_word(8'h19, INITVAL_19);
    init_word(8'h1A, INITVAL_1A);
    init_word(8'h1B, INITVAL_1B);
    init_word(8'h1C, INITVAL_1C);
    init_word(8'h1D, INITVAL_1D);
    init_word(8'h1E, INITVAL_1E);
    init_word(8'h1F, INITVAL_1F);
    init_word(8'h20, INITVAL_20);
    init_word(8'h21, INITVAL_21);
    init_word(8'h22, INITVAL_22);
    init_word(8'h23, INITVAL_23);
    init_word(8'h24, INITVAL_24);
    init_word(8'h25, INITVAL_25);
    init_word(8'h26, INITVAL_26);
    init_word(8'h27, INITVAL_27);
    init_word(8'h28, INITVAL_28);
    init_word(8'h29, INITVAL_29);
    init_word(8'h2A, INITVAL_2A);
    init_word(8'h2B, INITVAL_2B);
    init_word(8'h2C, INITVAL_2C);
    init_word(8'h2D, INITVAL_2D);
    init_word(8'h2E, INITVAL_2E);
    init_word(8'h2F, INITVAL_2F);
    init_word(8'h30, INITVAL_30);
    init_word(8'h31, INITVAL_31);
    init_word(8'h32, INITVAL_32);
    init_word(8'h33, INITVAL_33);
    init_word(8'h34, INITVAL_34);
    init_word(8'h35, INITVAL_35);
    init_word(8'h36, INITVAL_36);
    init_word(8'h37, INITVAL_37);
    init_word(8'h38, INITVAL_38);
    init_word(8'h39, INITVAL_39);
    init_word(8'h3A, INITVAL_3A);
    init_word(8'h3B, INITVAL_3B);
    init_word(8'h3C, INITVAL_3C);
    init_word(8'h3D, INITVAL_3D);
    init_word(8'h3E, INITVAL_3E);
    init_word(8'h3F, INITVAL_3F);
  end

  // PORTS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire clka = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clkb = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  reg [17:0] doa = 18'h0;
  reg [17:0] dob = 18'h0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // ACCESS HELPERS
  // Nibble n of a 4-bit port and pair p of a 2-bit port sit at bits 4n and 2p, skipping the ninth bit of
  // each byte.
  function [17:0] read_word(input integer width, input [13:0] address);
    reg [17:0] word;
    integer nibble;
    integer pair;
    begin
      read_word = 18'h0;
      case (width)
        36: read_word = memory[{address[13:5], 1'b0}];
        18: read_word = memory[address[13:4]];
        9: begin
          word = memory[address[13:4]];
          read_word = address[3] ? {9'h0, word[17:9]} : {9'h0, word[8:0]};
        end
        4: begin
          word = memory[address[13:4]];
          nibble = address[3:2];
          read_word = {14'h0, word[nibble * 4 + (nibble >= 2 ? 1 : 0) +: 4]};
        end
        2: begin
          word = memory[address[13:4]];
          pair = address[3:1];
          read_word = {16'h0, word[pair * 2 + (pair >= 4 ? 1 : 0) +: 2]};
        end
        default: read_word = 18'hx;
      endcase
    end
  endfunction

  task write_word(input integer width, input [13:0] address, input [17:0] low, input [17:0] high);
    reg [17:0] word;
    integer nibble;
    integer pair;
    begin
      case (width)
        36: begin
          word = memory[{address[13:5], 1'b0}];
          if (address[0]) word[8:0] = low[8:0];
          if (address[1]) word[17:9] = low[17:9];
          memory[{address[13:5], 1'b0}] <= word;
          word = memory[{address[13:5], 1'b1}];
          if (address[2]) word[8:0] = high[8:0];
          if (address[3]) word[17:9] = high[17:9];
          memory[{address[13:5], 1'b1}] <= word;
        end
        18: begin
          word = memory[address[13:4]];
          if (address[0]) word[8:0] = low[8:0];
          if (address[1]) word[17:9] = low[17:9];
          memory[address[13:4]] <= word;
        end
        9: begin
          word = memory[address[13:4]];
          if (address[3]) word[17:9] = low[8:0];
          else word[8:0] = low[8:0];
          memory[address[13:4]] <= word;
        end
        4: begin
          word = memory[address[13:4]];
          nibble = address[3:2];
          word[nibble * 4 + (nibble >= 2 ? 1 : 0) +: 4] = low[3:0];
          memory[address[13:4]] <= word;
        end
        2: begin
          word = memory[address[13:4]];
          pair = address[3:1];
          word[pair * 2 + (pair >= 4 ? 1 : 0) +: 2] = low[1:0];
          memory[address[13:4]] <= word;
        end
        default: ;
      endcase
    end
  endtask

  // PORT A
  // In the 36-bit mode port A only writes, taking the high half from DIB, and port B reads both halves.
  always @(posedge clka)
    if (RSTA && DATA_WIDTH_B != 36) doa <= 18'h0;
    else if (CEA) begin
      if (WEA) begin
        write_word(DATA_WIDTH_A, ada, dia, dib);
        if (WRITEMODE_A == "WRITETHROUGH" && DATA_WIDTH_A != 36) doa <= dia;
        else if (WRITEMODE_A == "READBEFOREWRITE" && DATA_WIDTH_A != 36) doa <= read_word(DATA_WIDTH_A, ada);
      end else if (DATA_WIDTH_A != 36) begin
        doa <= read_word(DATA_WIDTH_A, ada);
      end
    end

  // PORT B
  always @(posedge clkb)
    if (RSTB) begin
      dob <= 18'h0;
      if (DATA_WIDTH_B == 36) doa <= 18'h0;
    end else if (CEB) begin
      if (DATA_WIDTH_B == 36) begin
        doa <= memory[{adb[13:5], 1'b0}];
        dob <= memory[{adb[13:5], 1'b1}];
      end else if (WEB) begin
        write_word(DATA_WIDTH_B, adb, dib, 18'h0);
        if (WRITEMODE_B == "WRITETHROUGH") dob <= dib;
        else if (WRITEMODE_B == "READBEFOREWRITE") dob <= read_word(DATA_WIDTH_B, adb);
      end else begin
        dob <= read_word(DATA_WIDTH_B, adb);
      end
    end

  // ASYNCHRONOUS RESET
  // The clocked blocks above also clear the outputs while the reset is held.
  generate
    if (RESETMODE == "ASYNC") begin : g_async_reset
      always @(posedge RSTA) if (DATA_WIDTH_B != 36) doa <= 18'h0;
      always @(posedge RSTB) begin
        dob <= 18'h0;
        if (DATA_WIDTH_B == 36) doa <= 18'h0;
      end
    end
  endgenerate

endmodule
