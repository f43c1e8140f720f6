// Drives the netlist cell types with known values and prints every output, for a diff between two model sets.
`timescale 1ns / 1ps
module cells_compare_tb;

  // STIMULUS
  reg clk = 1'b0;
  reg [31:0] random_bits;
  reg [15:0] inputs;
  reg carry_in;
  reg reset;
  reg enable;
  reg [3:0] ram_data;
  reg [3:0] write_address;
  reg write_enable;
  reg [3:0] read_address;
  reg [17:0] bram_low;
  reg [17:0] bram_high;
  reg [13:0] bram_write_address;
  reg [13:0] bram_read_address;
  reg bram_write;
  integer seed = 7;
  integer step;
  integer failures = 0;

  // LOOKUP TABLES AND CARRY
  wire lut_plain, lut_xor;
  wire sum_low, sum_high, carry_out;

  LUT4 #(.INIT(16'h6A95)) lut_a (.A(inputs[0]), .B(inputs[1]), .C(inputs[2]), .D(inputs[3]), .Z(lut_plain));
  LUT4 #(.INIT(16'h9669)) lut_b (.A(inputs[4]), .B(inputs[5]), .C(inputs[6]), .D(inputs[7]), .Z(lut_xor));
  CCU2C #(.INIT0(16'h9666), .INIT1(16'h6996), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
    .CIN(carry_in), .A0(inputs[8]), .B0(inputs[9]), .C0(inputs[10]), .D0(inputs[11]),
    .A1(inputs[12]), .B1(inputs[13]), .C1(inputs[14]), .D1(inputs[15]), .S0(sum_low), .S1(sum_high), .COUT(carry_out)
  );

  // FLIP-FLOPS
  wire [5:0] flops;

  TRELLIS_FF #(.CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("RESET")) ff_async_reset (
    .CLK(clk), .LSR(reset), .CE(enable), .DI(inputs[0]), .Q(flops[0]));
  TRELLIS_FF #(.CEMUX("CE"), .SRMODE("ASYNC"), .REGSET("SET")) ff_async_set (
    .CLK(clk), .LSR(reset), .CE(enable), .DI(inputs[1]), .Q(flops[1]));
  TRELLIS_FF #(.CEMUX("1"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET")) ff_sync_reset (
    .CLK(clk), .LSR(reset), .CE(1'b0), .DI(inputs[2]), .Q(flops[2]));
  TRELLIS_FF #(.CEMUX("INV"), .SRMODE("LSR_OVER_CE"), .REGSET("SET")) ff_sync_set (
    .CLK(clk), .LSR(reset), .CE(enable), .DI(inputs[3]), .Q(flops[3]));
  TRELLIS_FF #(.CEMUX("CE"), .CLKMUX("INV"), .LSRMUX("INV"), .SRMODE("ASYNC"), .REGSET("RESET")) ff_inverted (
    .CLK(clk), .LSR(~reset), .CE(enable), .DI(inputs[4]), .Q(flops[4]));
  TRELLIS_FF #(.CEMUX("CE"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET")) ff_plain (
    .CLK(clk), .LSR(1'b0), .CE(enable), .DI(inputs[5]), .Q(flops[5]));

  // DISTRIBUTED RAM
  wire [3:0] ram_out;

  TRELLIS_DPR16X4 #(.INITVAL(64'h0123456789ABCDEF)) ram (
    .DI(ram_data), .WAD(write_address), .WRE(write_enable), .WCK(clk), .RAD(read_address), .DO(ram_out));

  // BLOCK RAMS
  // The widths the image uses except 2 bits, the 36-bit one written on port A and read on port B.
  wire [17:0] out_9, out_18, out_36_low, out_36_high;
  wire [17:0] unused_9, unused_18;
  wire [3:0] out_4, unused_4;

  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"), .INITVAL_00({16{20'h0A5A5}})) bram_9 (
    .DIA17(bram_low[17]), .DIA16(bram_low[16]), .DIA15(bram_low[15]), .DIA14(bram_low[14]), .DIA13(bram_low[13]), .DIA12(bram_low[12]),
    .DIA11(bram_low[11]), .DIA10(bram_low[10]), .DIA9(bram_low[9]), .DIA8(bram_low[8]), .DIA7(bram_low[7]), .DIA6(bram_low[6]),
    .DIA5(bram_low[5]), .DIA4(bram_low[4]), .DIA3(bram_low[3]), .DIA2(bram_low[2]), .DIA1(bram_low[1]), .DIA0(bram_low[0]),
    .ADA13(bram_write_address[13]), .ADA12(bram_write_address[12]), .ADA11(bram_write_address[11]), .ADA10(bram_write_address[10]),
    .ADA9(bram_write_address[9]), .ADA8(bram_write_address[8]), .ADA7(bram_write_address[7]), .ADA6(bram_write_address[6]),
    .ADA5(bram_write_address[5]), .ADA4(bram_write_address[4]), .ADA3(bram_write_address[3]), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(bram_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA8(unused_9[8]), .DOA7(unused_9[7]), .DOA6(unused_9[6]), .DOA5(unused_9[5]), .DOA4(unused_9[4]),
    .DOA3(unused_9[3]), .DOA2(unused_9[2]), .DOA1(unused_9[1]), .DOA0(unused_9[0]),
    .ADB13(bram_read_address[13]), .ADB12(bram_read_address[12]), .ADB11(bram_read_address[11]), .ADB10(bram_read_address[10]),
    .ADB9(bram_read_address[9]), .ADB8(bram_read_address[8]), .ADB7(bram_read_address[7]), .ADB6(bram_read_address[6]),
    .ADB5(bram_read_address[5]), .ADB4(bram_read_address[4]), .ADB3(bram_read_address[3]), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(reset), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB8(out_9[8]), .DOB7(out_9[7]), .DOB6(out_9[6]), .DOB5(out_9[5]), .DOB4(out_9[4]),
    .DOB3(out_9[3]), .DOB2(out_9[2]), .DOB1(out_9[1]), .DOB0(out_9[0])
  );

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("WRITETHROUGH")) bram_18 (
    .DIA17(bram_low[17]), .DIA16(bram_low[16]), .DIA15(bram_low[15]), .DIA14(bram_low[14]), .DIA13(bram_low[13]), .DIA12(bram_low[12]),
    .DIA11(bram_low[11]), .DIA10(bram_low[10]), .DIA9(bram_low[9]), .DIA8(bram_low[8]), .DIA7(bram_low[7]), .DIA6(bram_low[6]),
    .DIA5(bram_low[5]), .DIA4(bram_low[4]), .DIA3(bram_low[3]), .DIA2(bram_low[2]), .DIA1(bram_low[1]), .DIA0(bram_low[0]),
    .ADA13(bram_write_address[13]), .ADA12(bram_write_address[12]), .ADA11(bram_write_address[11]), .ADA10(bram_write_address[10]),
    .ADA9(bram_write_address[9]), .ADA8(bram_write_address[8]), .ADA7(bram_write_address[7]), .ADA6(bram_write_address[6]),
    .ADA5(bram_write_address[5]), .ADA4(bram_write_address[4]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(bram_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(unused_18[17]), .DOA16(unused_18[16]), .DOA15(unused_18[15]), .DOA14(unused_18[14]), .DOA13(unused_18[13]),
    .DOA12(unused_18[12]), .DOA11(unused_18[11]), .DOA10(unused_18[10]), .DOA9(unused_18[9]), .DOA8(unused_18[8]),
    .DOA7(unused_18[7]), .DOA6(unused_18[6]), .DOA5(unused_18[5]), .DOA4(unused_18[4]), .DOA3(unused_18[3]),
    .DOA2(unused_18[2]), .DOA1(unused_18[1]), .DOA0(unused_18[0]),
    .ADB13(bram_read_address[13]), .ADB12(bram_read_address[12]), .ADB11(bram_read_address[11]), .ADB10(bram_read_address[10]),
    .ADB9(bram_read_address[9]), .ADB8(bram_read_address[8]), .ADB7(bram_read_address[7]), .ADB6(bram_read_address[6]),
    .ADB5(bram_read_address[5]), .ADB4(bram_read_address[4]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(enable), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_18[17]), .DOB16(out_18[16]), .DOB15(out_18[15]), .DOB14(out_18[14]), .DOB13(out_18[13]),
    .DOB12(out_18[12]), .DOB11(out_18[11]), .DOB10(out_18[10]), .DOB9(out_18[9]), .DOB8(out_18[8]),
    .DOB7(out_18[7]), .DOB6(out_18[6]), .DOB5(out_18[5]), .DOB4(out_18[4]), .DOB3(out_18[3]),
    .DOB2(out_18[2]), .DOB1(out_18[1]), .DOB0(out_18[0])
  );

  DP16KD #(.DATA_WIDTH_A(4), .DATA_WIDTH_B(4), .RESETMODE("ASYNC"), .INITVAL_01({16{20'h3C96A}})) bram_4 (
    .DIA3(bram_low[3]), .DIA2(bram_low[2]), .DIA1(bram_low[1]), .DIA0(bram_low[0]),
    .ADA13(bram_write_address[13]), .ADA12(bram_write_address[12]), .ADA11(bram_write_address[11]), .ADA10(bram_write_address[10]),
    .ADA9(bram_write_address[9]), .ADA8(bram_write_address[8]), .ADA7(bram_write_address[7]), .ADA6(bram_write_address[6]),
    .ADA5(bram_write_address[5]), .ADA4(bram_write_address[4]), .ADA3(bram_low[5]), .ADA2(bram_low[4]), .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(bram_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA3(unused_4[3]), .DOA2(unused_4[2]), .DOA1(unused_4[1]), .DOA0(unused_4[0]),
    .ADB13(bram_read_address[13]), .ADB12(bram_read_address[12]), .ADB11(bram_read_address[11]), .ADB10(bram_read_address[10]),
    .ADB9(bram_read_address[9]), .ADB8(bram_read_address[8]), .ADB7(bram_read_address[7]), .ADB6(bram_read_address[6]),
    .ADB5(bram_read_address[5]), .ADB4(bram_read_address[4]), .ADB3(bram_high[5]), .ADB2(bram_high[4]), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(reset), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB3(out_4[3]), .DOB2(out_4[2]), .DOB1(out_4[1]), .DOB0(out_4[0])
  );

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) bram_36 (
    .DIA17(bram_low[17]), .DIA16(bram_low[16]), .DIA15(bram_low[15]), .DIA14(bram_low[14]), .DIA13(bram_low[13]), .DIA12(bram_low[12]),
    .DIA11(bram_low[11]), .DIA10(bram_low[10]), .DIA9(bram_low[9]), .DIA8(bram_low[8]), .DIA7(bram_low[7]), .DIA6(bram_low[6]),
    .DIA5(bram_low[5]), .DIA4(bram_low[4]), .DIA3(bram_low[3]), .DIA2(bram_low[2]), .DIA1(bram_low[1]), .DIA0(bram_low[0]),
    .DIB17(bram_high[17]), .DIB16(bram_high[16]), .DIB15(bram_high[15]), .DIB14(bram_high[14]), .DIB13(bram_high[13]), .DIB12(bram_high[12]),
    .DIB11(bram_high[11]), .DIB10(bram_high[10]), .DIB9(bram_high[9]), .DIB8(bram_high[8]), .DIB7(bram_high[7]), .DIB6(bram_high[6]),
    .DIB5(bram_high[5]), .DIB4(bram_high[4]), .DIB3(bram_high[3]), .DIB2(bram_high[2]), .DIB1(bram_high[1]), .DIB0(bram_high[0]),
    .ADA13(bram_write_address[13]), .ADA12(bram_write_address[12]), .ADA11(bram_write_address[11]), .ADA10(bram_write_address[10]),
    .ADA9(bram_write_address[9]), .ADA8(bram_write_address[8]), .ADA7(bram_write_address[7]), .ADA6(bram_write_address[6]),
    .ADA5(bram_write_address[5]), .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(bram_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADB13(bram_read_address[13]), .ADB12(bram_read_address[12]), .ADB11(bram_read_address[11]), .ADB10(bram_read_address[10]),
    .ADB9(bram_read_address[9]), .ADB8(bram_read_address[8]), .ADB7(bram_read_address[7]), .ADB6(bram_read_address[6]),
    .ADB5(bram_read_address[5]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(reset), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA17(out_36_low[17]), .DOA16(out_36_low[16]), .DOA15(out_36_low[15]), .DOA14(out_36_low[14]), .DOA13(out_36_low[13]),
    .DOA12(out_36_low[12]), .DOA11(out_36_low[11]), .DOA10(out_36_low[10]), .DOA9(out_36_low[9]), .DOA8(out_36_low[8]),
    .DOA7(out_36_low[7]), .DOA6(out_36_low[6]), .DOA5(out_36_low[5]), .DOA4(out_36_low[4]), .DOA3(out_36_low[3]),
    .DOA2(out_36_low[2]), .DOA1(out_36_low[1]), .DOA0(out_36_low[0]),
    .DOB17(out_36_high[17]), .DOB16(out_36_high[16]), .DOB15(out_36_high[15]), .DOB14(out_36_high[14]), .DOB13(out_36_high[13]),
    .DOB12(out_36_high[12]), .DOB11(out_36_high[11]), .DOB10(out_36_high[10]), .DOB9(out_36_high[9]), .DOB8(out_36_high[8]),
    .DOB7(out_36_high[7]), .DOB6(out_36_high[6]), .DOB5(out_36_high[5]), .DOB4(out_36_high[4]), .DOB3(out_36_high[3]),
    .DOB2(out_36_high[2]), .DOB1(out_36_high[1]), .DOB0(out_36_high[0])
  );

  // KNOWN VALUES
  // Reset is asserted on a few steps only, so the registers mostly load.
  always #5 clk = ~clk;

  initial begin
    {inputs, carry_in, reset, enable, ram_data, write_address, write_enable, read_address} = 0;
    {bram_low, bram_high, bram_write_address, bram_read_address, bram_write} = 0;
    for (step = 0; step < 2000; step = step + 1) begin
      @(negedge clk);
      random_bits = $random(seed);
      inputs = random_bits[15:0];
      carry_in = random_bits[16];
      reset = random_bits[21:17] == 5'd0;
      enable = random_bits[18];
      random_bits = $random(seed);
      ram_data = random_bits[3:0];
      write_address = random_bits[7:4];
      write_enable = random_bits[8];
      read_address = random_bits[12:9];
      bram_write = random_bits[13];
      bram_write_address = {random_bits[19:14], 8'h00} >> 2;
      bram_read_address = {random_bits[25:20], 8'h00} >> 2;
      bram_low = $random(seed);
      bram_high = $random(seed);
      #1;
      $display("STEP %0d lut %b%b carry %b%b%b ram %h", step, lut_plain, lut_xor, sum_low, sum_high, carry_out, ram_out);
      @(posedge clk);
      #1;
      $display("STEP %0d flops %b bram %h %h %h %h %h", step, flops, out_4, out_9[8:0], out_18, out_36_low, out_36_high);
    end

`ifdef FOURSTATE_MODELS
    unknown_cases;
`endif
    $display("RESULT %0s, %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

`ifdef FOURSTATE_MODELS
  // UNKNOWN INPUTS
  task expect_bit(input [8*24-1:0] name, input actual, input expected);
    if (actual !== expected) begin
      $display("FAIL %0s is %b, expected %b", name, actual, expected);
      failures = failures + 1;
    end
  endtask

  task unknown_cases;
    begin
      // INIT 6A95 is 1 at index 0 and 2, so B does not matter there, and 0 at index 1.
      @(negedge clk);
      inputs[3:0] = 4'b00x0;
      #1 expect_bit("lut on a don't-care X", lut_plain, 1'b1);
      inputs[3:0] = 4'b000x;
      #1 expect_bit("lut on a deciding X", lut_plain, 1'bx);
      inputs[11:8] = 4'b0000;
      inputs[15:12] = 4'b0000;
      carry_in = 1'bx;
      #1 expect_bit("carry sum on an X carry", sum_low, 1'bx);

      // A register with an X enable keeps its value only if DI equals Q.
      reset = 1'b0;
      enable = 1'b1;
      inputs[5] = 1'b1;
      @(posedge clk);
      @(negedge clk);
      enable = 1'bx;
      @(posedge clk);
      #1 expect_bit("register, X enable, same data", flops[5], 1'b1);
      @(negedge clk);
      inputs[5] = 1'b0;
      @(posedge clk);
      #1 expect_bit("register, X enable, new data", flops[5], 1'bx);

      // An X asynchronous reset merges the state with the reset value.
      @(negedge clk);
      enable = 1'b1;
      inputs[1] = 1'b0;
      @(posedge clk);
      @(negedge clk);
      reset = 1'bx;
      #1 expect_bit("register, X asynchronous set", flops[1], 1'bx);
      reset = 1'b0;

      // A read address X in a bit where both words agree gives the word.
      @(negedge clk);
      write_enable = 1'b0;
      read_address = 4'bx000;
      #1 if (ram_out !== (ram.contents[3:0] === ram.contents[35:32] ? ram.contents[3:0] : 4'bxxxx) && ^ram_out !== 1'bx)
        expect_bit("ram read merge", 1'b0, 1'b1);

      // An X write enable leaves the addressed block RAM word unknown.
      @(negedge clk);
      bram_write = 1'bx;
      bram_write_address = 14'h0040;
      bram_read_address = 14'h0040;
      @(posedge clk);
      @(negedge clk);
      bram_write = 1'b0;
      @(posedge clk);
      #1 expect_bit("block RAM after an X write", ^out_18, 1'bx);
    end
  endtask
`endif

endmodule
