// Development testbench of the MDIO master against a clause 22 PHY model with pin delays.
`timescale 1ns / 1ps
module tb_mdio;
  import register_map_pkg::*;

  localparam int PHY_RESET_BITS = 8;
  localparam logic [4:0] PHY_ADDRESS = 5'd3;
  localparam real OUTPUT_DELAY_NS = 6.0;        // ctrl flop to FPGA pin, MDC and MDIO alike
  localparam real OUTPUT_SKEW_NS = 1.5;         // MDIO later than MDC
  localparam real INPUT_DELAY_NS = 4.0;         // pin to the sampling flop
  localparam real PHY_SETUP_NS = 10.0;
  localparam real PHY_HOLD_NS = 10.0;
  localparam real PHY_OUTPUT_MAX_NS = 300.0;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic bus_write = 1'b0;
  logic bus_read = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] read_word;
  logic mdc, mdio_out, mdio_drive, mdio_in, phy_reset_n;

  always #10 clk = ~clk;

  mdio_master #(.PHY_RESET_BITS(PHY_RESET_BITS)) dut (
    .clk, .rst, .bus_write, .bus_read, .bus_address, .bus_write_data, .read_word,
    .mdc, .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // PINS
  // MDIO at the pins is the master's drive, else the PHY's, else the board pull-up.
  logic mdc_pin = 1'b0;
  logic master_drive_pin = 1'b0;
  logic master_out_pin = 1'b1;
  logic phy_drive = 1'b0;
  logic phy_out = 1'b1;
  logic mdio_pin;
  int contention = 0;

  always @(mdc) mdc_pin <= #(OUTPUT_DELAY_NS) mdc;
  always @(mdio_drive) master_drive_pin <= #(OUTPUT_DELAY_NS + OUTPUT_SKEW_NS) mdio_drive;
  always @(mdio_out) master_out_pin <= #(OUTPUT_DELAY_NS + OUTPUT_SKEW_NS) mdio_out;

  assign mdio_pin = master_drive_pin ? master_out_pin : phy_drive ? phy_out : 1'b1;

  always @(mdio_pin) mdio_in <= #(INPUT_DELAY_NS) mdio_pin;
  initial mdio_in = 1'b1;

  always @(master_drive_pin or phy_drive) if (master_drive_pin && phy_drive) contention++;

  // MDC SHAPE
  realtime mdc_rise = -1.0;
  realtime mdc_fall = -1.0;
  realtime shortest_period = 1.0e9;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;

  always @(posedge mdc_pin) begin
    if (mdc_rise >= 0.0 && $realtime - mdc_rise < shortest_period) shortest_period = $realtime - mdc_rise;
    if (mdc_fall >= 0.0 && mdc_fall > mdc_rise && $realtime - mdc_fall < shortest_low) shortest_low = $realtime - mdc_fall;
    mdc_rise = $realtime;
  end

  // A ctrl reset cuts the high phase short, which the PHY reset that comes with it covers.
  always @(negedge mdc_pin) begin
    if (!rst && $realtime - mdc_rise < shortest_high) shortest_high = $realtime - mdc_rise;
    mdc_fall = $realtime;
  end

  // SETUP AND HOLD AT THE PHY
  realtime mdio_change = 0.0;
  realtime worst_setup = 1.0e9;
  realtime worst_hold = 1.0e9;

  always @(mdio_pin) begin
    if (master_drive_pin && $realtime - mdc_rise < worst_hold) worst_hold = $realtime - mdc_rise;
    mdio_change = $realtime;
  end

  always @(posedge mdc_pin)
    if (master_drive_pin && $realtime - mdio_change < worst_setup) worst_setup = $realtime - mdio_change;

  // PREAMBLE AS DRIVEN
  int driven_ones = 0;
  bit in_preamble = 1'b0;

  always @(posedge master_drive_pin) begin
    driven_ones = 0;
    in_preamble = 1'b1;
  end

  always @(posedge mdc_pin)
    if (in_preamble && master_drive_pin) begin
      if (mdio_pin) driven_ones++;
      else begin
        preamble_ones.push_back(driven_ones);
        in_preamble = 1'b0;
      end
    end

  // PHY RESET RELEASE
  realtime reset_release = 0.0;
  realtime phy_release = -1.0;

  always @(negedge rst) reset_release = $realtime;
  always @(posedge phy_reset_n) if (phy_release < 0.0) phy_release = $realtime - reset_release;

  // PHY MODEL
  // The PHY registers hold 16'hA000 + 16 x register + PHY address until written.
  typedef enum {PHY_PREAMBLE, PHY_START, PHY_HEADER, PHY_WRITE, PHY_READ} phy_state_t;

  phy_state_t phy_state = PHY_PREAMBLE;
  logic [15:0] phy_registers [32];
  int ones = 0;
  int bits = 0;
  logic [11:0] header;
  logic [17:0] write_word;
  logic [15:0] read_value;
  int frames_written = 0;
  int frames_read = 0;
  int preamble_ones[$];
  bit delay_max = 1'b0;                         // PHY output delay at its limit instead of random

  initial for (int n = 0; n < 32; n++) phy_registers[n] = 16'hA000 + 16'(16 * n) + 16'(PHY_ADDRESS);

  task automatic phy_drive_after(input logic drive, input logic value);
    realtime delay = delay_max ? PHY_OUTPUT_MAX_NS : real'($urandom_range(0, 300));
    fork
      begin
        #(delay);
        phy_drive = drive;
        phy_out = value;
      end
    join_none
  endtask

  always @(posedge mdc_pin) begin
    logic bit_in;
    bit_in = mdio_pin;
    unique case (phy_state)
      PHY_PREAMBLE: begin
        if (bit_in) ones++;
        else begin
          phy_state = ones >= 32 ? PHY_START : PHY_PREAMBLE;
          ones = 0;
        end
      end
      PHY_START: begin
        phy_state = bit_in ? PHY_HEADER : PHY_PREAMBLE;
        bits = 0;
      end
      PHY_HEADER: begin
        header = {header[10:0], bit_in};
        bits++;
        if (bits == 12) begin
          bits = 0;
          if (header[11:10] == 2'b01) phy_state = PHY_WRITE;
          else if (header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS) begin
            phy_state = PHY_READ;
            read_value = phy_registers[header[4:0]];
          end else phy_state = PHY_PREAMBLE;
        end
      end
      PHY_WRITE: begin
        write_word = {write_word[16:0], bit_in};
        bits++;
        if (bits == 18) begin
          check(write_word[17:16] == 2'b10, "write turnaround is 10");
          if (header[9:5] == PHY_ADDRESS) phy_registers[header[4:0]] = write_word[15:0];
          frames_written++;
          phy_state = PHY_PREAMBLE;
        end
      end
      PHY_READ: begin
        // Rise of the first turnaround bit, then of the 16 data bits; the last releases MDIO.
        if (bits == 0) phy_drive_after(1'b1, 1'b0);
        else if (bits <= 16) phy_drive_after(1'b1, read_value[16 - bits]);
        else begin
          phy_drive_after(1'b0, 1'b1);
          frames_read++;
          phy_state = PHY_PREAMBLE;
        end
        bits++;
      end
    endcase
  end

  // BUS
  // The bus is driven on the falling edge, clear of the DUT's sampling edge.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    bus_write = 1'b1;
    bus_address = address;
    bus_write_data = data;
    @(negedge clk);
    bus_write = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    bus_read = 1'b1;
    bus_address = address;
    @(negedge clk);
    bus_read = 1'b0;
    data = read_word;
  endtask

  function automatic logic [31:0] command(input logic [1:0] operation, input logic [4:0] phy,
                                          input logic [4:0] register_number, input logic [15:0] data);
    return {1'b1, 3'b000, operation, phy, register_number, data};
  endfunction

  task automatic wait_idle(output realtime took);
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      #1000;
      read_register(ADDR_MDIO_STATUS, status);
    end while (status[MDIO_STATUS_BUSY_LSB] && $realtime - start < 100000.0);
    took = $realtime - start;
  endtask

  task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register_number, output logic [15:0] data);
    logic [31:0] status;
    realtime took;
    write_register(ADDR_MDIO_COMMAND, command(2'd2, phy, register_number, 16'h0));
    wait_idle(took);
    read_register(ADDR_MDIO_STATUS, status);
    data = status[15:0];
  endtask

  task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register_number, input logic [15:0] data);
    realtime took;
    write_register(ADDR_MDIO_COMMAND, command(2'd1, phy, register_number, data));
    wait_idle(took);
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [15:0] data;
  realtime took;
  realtime reset_time;
  int reads_before;

  initial begin
    #105;
    check(mdc === 1'b0 && mdio_drive === 1'b0 && phy_reset_n === 1'b0, "MDC low, MDIO released, PHY reset low in reset");
    @(negedge clk);
    rst = 1'b0;

    // First access in the first cycle after reset
    write_register(ADDR_MDIO_COMMAND, command(2'd2, PHY_ADDRESS, 5'd2, 16'h0));
    read_register(ADDR_MDIO_STATUS, value);
    check(value[MDIO_STATUS_BUSY_LSB] && !value[MDIO_STATUS_REJECTED_LSB], "busy right after a start in the first cycle");
    read_register(ADDR_MDIO_COMMAND, value);
    check(value == 32'h0862_0000, $sformatf("MDIO_COMMAND reads %08h without start", value));
    wait_idle(took);
    read_register(ADDR_MDIO_STATUS, value);
    check(value[15:0] == 16'hA023, $sformatf("first read gives %04h", value[15:0]));

    // Power-on PHY reset length
    check(phy_release >= 20.0 * (2 ** PHY_RESET_BITS) && phy_release <= 20.0 * (2 ** PHY_RESET_BITS) + 40.0,
          $sformatf("phy_reset_n rises %0.0f ns after the ctrl reset, 2^%0d ctrl cycles", phy_release, PHY_RESET_BITS));

    // Reads and writes with random PHY delays
    for (int register_number = 0; register_number < 32; register_number += 5) begin
      mdio_read(PHY_ADDRESS, 5'(register_number), data);
      check(data == 16'hA000 + 16'(16 * register_number) + 16'(PHY_ADDRESS),
            $sformatf("read of register %0d gives %04h", register_number, data));
    end
    mdio_write(PHY_ADDRESS, 5'd4, 16'h1DE1);
    mdio_write(PHY_ADDRESS, 5'd0, 16'h8000);
    mdio_write(5'd7, 5'd4, 16'hFFFF);
    check(phy_registers[4] == 16'h1DE1 && phy_registers[0] == 16'h8000, "writes reach the PHY registers");
    mdio_read(PHY_ADDRESS, 5'd4, data);
    check(data == 16'h1DE1, $sformatf("read back after write gives %04h", data));

    // PHY output delay at its 300 ns limit
    delay_max = 1'b1;
    mdio_read(PHY_ADDRESS, 5'd0, data);
    check(data == 16'h8000, $sformatf("read with 300 ns PHY delay gives %04h", data));
    mdio_read(PHY_ADDRESS, 5'd31, data);
    check(data == 16'hA1F3, $sformatf("read of register 31 with 300 ns PHY delay gives %04h", data));
    delay_max = 1'b0;

    // No PHY at the address: the pull-up reads ones
    mdio_read(5'd9, 5'd1, data);
    check(data == 16'hFFFF, $sformatf("read from an absent PHY gives %04h", data));

    // Frame length and busy
    write_register(ADDR_MDIO_COMMAND, command(2'd1, PHY_ADDRESS, 5'd5, 16'h1234));
    reset_time = $realtime;
    wait_idle(took);
    check(took > 31000.0 && took < 33000.0, $sformatf("write frame busy for %0.0f ns", took));

    // Write while busy is ignored whole
    write_register(ADDR_MDIO_COMMAND, command(2'd2, PHY_ADDRESS, 5'd4, 16'h0));
    #2000;
    write_register(ADDR_MDIO_COMMAND, command(2'd1, PHY_ADDRESS, 5'd4, 16'hBEEF));
    read_register(ADDR_MDIO_STATUS, value);
    check(value[MDIO_STATUS_BUSY_LSB] && value[MDIO_STATUS_REJECTED_LSB], "write while busy sets rejected");
    read_register(ADDR_MDIO_COMMAND, value);
    check(value == 32'h0864_0000, $sformatf("write while busy leaves MDIO_COMMAND at %08h", value));
    wait_idle(took);
    read_register(ADDR_MDIO_STATUS, value);
    check(value[15:0] == 16'h1DE1 && value[MDIO_STATUS_REJECTED_LSB], "frame in progress finished unchanged");
    check(phy_registers[4] == 16'h1DE1, "ignored write never reached the PHY");

    // Start with operation 0 or 3 starts nothing
    reads_before = frames_read + frames_written;
    write_register(ADDR_MDIO_COMMAND, command(2'd3, PHY_ADDRESS, 5'd4, 16'h0));
    read_register(ADDR_MDIO_STATUS, value);
    check(!value[MDIO_STATUS_BUSY_LSB] && value[MDIO_STATUS_REJECTED_LSB], "operation 3 starts nothing and sets rejected");
    write_register(ADDR_MDIO_COMMAND, command(2'd0, PHY_ADDRESS, 5'd4, 16'h0));
    read_register(ADDR_MDIO_STATUS, value);
    check(!value[MDIO_STATUS_BUSY_LSB] && value[MDIO_STATUS_REJECTED_LSB], "operation 0 starts nothing and sets rejected");
    write_register(ADDR_MDIO_COMMAND, 32'h0000_0000);
    read_register(ADDR_MDIO_STATUS, value);
    check(!value[MDIO_STATUS_REJECTED_LSB], "a write without start clears rejected");
    #5000;
    check(frames_read + frames_written == reads_before && mdc === 1'b0, "no frame from a rejected start");

    // Host PHY reset
    write_register(ADDR_PHY_CONTROL, 32'h1);
    @(posedge clk);
    @(posedge clk);
    check(phy_reset_n === 1'b0, "PHY_CONTROL.reset drives phy_reset_n low");
    read_register(ADDR_PHY_CONTROL, value);
    check(value == 32'h1, "PHY_CONTROL reads back");
    write_register(ADDR_PHY_CONTROL, 32'h0);
    @(posedge clk);
    @(posedge clk);
    check(phy_reset_n === 1'b1, "clearing PHY_CONTROL.reset releases the PHY");

    // ctrl reset in the middle of a read
    write_register(ADDR_MDIO_COMMAND, command(2'd2, PHY_ADDRESS, 5'd4, 16'h0));
    wait (phy_drive === 1'b1 && mdc === 1'b1);
    #3;
    rst = 1'b1;
    #1;
    check(mdc === 1'b0 && mdio_drive === 1'b0 && phy_reset_n === 1'b0,
          "ctrl reset drops MDC, releases MDIO and asserts phy_reset_n at once");
    #200;
    @(negedge clk);
    rst = 1'b0;
    read_register(ADDR_MDIO_STATUS, value);
    check(value == 32'h0, $sformatf("MDIO_STATUS after the ctrl reset is %08h", value));
    // The PHY model is left mid-frame, as a real PHY is until its own reset, so it starts afresh.
    wait (phy_reset_n === 1'b1);
    phy_state = PHY_PREAMBLE;
    ones = 0;
    phy_drive = 1'b0;
    mdio_read(PHY_ADDRESS, 5'd4, data);
    check(data == 16'h1DE1, $sformatf("read after the ctrl reset gives %04h", data));

    // PIN TIMING SUMMARY
    foreach (preamble_ones[n])
      if (preamble_ones[n] != 32 && n > 0) check(1'b0, $sformatf("frame %0d has %0d preamble ones", n, preamble_ones[n]));
    check(preamble_ones.size() > 10 && preamble_ones[1] == 32, "preamble of 32 ones");
    check(shortest_period >= 400.0 && shortest_high >= 160.0 && shortest_low >= 160.0,
          $sformatf("MDC period %0.0f ns, high %0.0f ns, low %0.0f ns", shortest_period, shortest_high, shortest_low));
    check(worst_setup >= PHY_SETUP_NS && worst_hold >= PHY_HOLD_NS,
          $sformatf("MDIO at the PHY: setup %0.1f ns, hold %0.1f ns", worst_setup, worst_hold));
    check(contention == 0, $sformatf("%0d overlaps of master and PHY drive", contention));
    $display("MDC period %0.0f ns, high %0.0f ns, low %0.0f ns; MDIO setup %0.1f ns, hold %0.1f ns at the PHY",
             shortest_period, shortest_high, shortest_low, worst_setup, worst_hold);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "MDIO testbench failed");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "MDIO testbench timed out");
  end

endmodule
