// MDIO RUNS
// The DCO stays stopped, so the datapath never leaves reset and the 21 ms PHY resets take little time.
string mdio_test = "";               // stub or master
bit mdio_done = 0;

initial begin
  void'($value$plusargs("mdio_test=%s", mdio_test));
  mdio_stub = mdio_test == "stub";
  #(0.5);
  if (mdio_test != "") begin
    dco_interrupt_ns = 1.0e12;
    dco_interrupt = 1;
  end
end

localparam logic [15:0] MDIO_COMMAND = 16'h0400, MDIO_STATUS = 16'h0401, PHY_CONTROL = 16'h0402;

function automatic logic [31:0] mdio_command_word(input int operation, input int phy, input int register,
                                                   input logic [15:0] data);
  return {1'b1, 3'b0, 2'(operation), 5'(phy), 5'(register), data};
endfunction

// Starts a command, polls until busy clears and returns MDIO_STATUS. A busy bit that never clears gives all ones.
task automatic mdio_command(input int operation, input int phy, input int register, input logic [15:0] data,
                            output logic [31:0] status);
  realtime started = $realtime;
  spi_write(MDIO_COMMAND, mdio_command_word(operation, phy, register, data));
  do begin
    spi_read(MDIO_STATUS, status);
  end while (status[31] && $realtime - started < 200000.0);
  if (status[31]) status = '1;
endtask

task automatic mdio_master_sequence();
  logic [31:0] status, status_busy, command;
  logic [15:0] patterns[4] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0001};
  int invalid_operations[2] = '{0, 3};
  int frames_before, rises_before;
  realtime started;

  // Power-on PHY reset
  wait (registers_done);
  spi_read(MDIO_STATUS, status);
  check(status == 32'h0, $sformatf("MDIO_STATUS clear after power-on: %08h", status));
  check(phy_reset_n === 1'b0, "phy_reset_n low after power-on");
  wait (phy_reset_n === 1'b1);
  #(1.0);
  check(phy_reset_releases == 1, "phy_reset_n released once after power-on");

  // Preset registers, then a write and a read-back at four addresses
  mdio_command(2, 1, 2, 16'h0, status);
  check(status[31:30] == 2'b00 && status[15:0] == phy_preset(1, 2),
        $sformatf("MDIO read of PHY 1 register 2 gives the preset %04h: %08h", phy_preset(1, 2), status));
  mdio_command(2, 9, 3, 16'h0, status);
  check(status[31:30] == 2'b00 && status[15:0] == phy_preset(9, 3),
        $sformatf("MDIO read of PHY 9 register 3 gives the preset %04h: %08h", phy_preset(9, 3), status));
  foreach (patterns[position]) begin
    mdio_command(1, 2 + position, 16 + position, patterns[position], status);
    check(phy_registers[2 + position][16 + position] == patterns[position],
          $sformatf("MDIO write reaches PHY %0d register %0d: %04h, written %04h", 2 + position, 16 + position,
                    phy_registers[2 + position][16 + position], patterns[position]));
    check(status[15:0] == (position == 0 ? phy_preset(9, 3) : patterns[position - 1]),
          $sformatf("read_data kept through a write: %04h", status[15:0]));
    mdio_command(2, 2 + position, 16 + position, 16'h0, status);
    check(status[15:0] == patterns[position], $sformatf("MDIO read-back of PHY %0d register %0d: %04h, written %04h",
                                                        2 + position, 16 + position, status[15:0], patterns[position]));
  end
  spi_read(MDIO_COMMAND, command);
  check(command == (mdio_command_word(2, 5, 19, 16'h0) & 32'h7FFF_FFFF), $sformatf("MDIO_COMMAND keeps its fields and start reads zero: %08h",
                                                        command));

  // Busy, and a command written while busy
  frames_before = mdio_frames.size();
  started = $realtime;
  spi_write(MDIO_COMMAND, mdio_command_word(1, 3, 20, 16'h1234));
  spi_read(MDIO_STATUS, status_busy);
  check(status_busy[31:30] == 2'b10, $sformatf("MDIO_STATUS busy during a frame: %08h", status_busy));
  spi_write(MDIO_COMMAND, mdio_command_word(1, 3, 21, 16'h4321));
  spi_read(MDIO_COMMAND, command);
  do spi_read(MDIO_STATUS, status); while (status[31] && $realtime - started < 200000.0);
  #(100000.0);
  check(mdio_frames.size() == frames_before + 1 && phy_registers[3][20] == 16'h1234 && phy_registers[3][21] == 16'h0,
        $sformatf("a command written while busy is ignored and the frame finished: %0d frames, register 20 %04h, register 21 %04h",
                  mdio_frames.size() - frames_before, phy_registers[3][20], phy_registers[3][21]));
  check(status[31:30] == 2'b01 && command == (mdio_command_word(1, 3, 20, 16'h1234) & 32'h7FFF_FFFF),
        $sformatf("MDIO_STATUS.rejected set and MDIO_COMMAND unchanged by the write while busy: %08h, %08h", status, command));

  // Operations 0 and 3 start nothing
  foreach (invalid_operations[position]) begin
    int operation = invalid_operations[position];
    frames_before = mdio_frames.size();
    spi_write(MDIO_COMMAND, mdio_command_word(operation, 3, 22, 16'h5555));
    spi_read(MDIO_STATUS, status);
    #(50000.0);
    check(status[31:30] == 2'b01 && mdio_frames.size() == frames_before && mdio_cut_frames == 0,
          $sformatf("operation %0d starts nothing and sets rejected: %08h, %0d frames", operation, status,
                    mdio_frames.size() - frames_before));
  end
  mdio_command(2, 3, 20, 16'h0, status);
  check(status == {16'h0, 16'h1234}, $sformatf("an accepted command clears rejected: %08h", status));

  // Host PHY reset
  spi_write(PHY_CONTROL, 32'h1);
  #(1000.0);
  check(phy_reset_n === 1'b0, "phy_reset_n low while PHY_CONTROL.reset is set");
  spi_write(PHY_CONTROL, 32'h0);
  #(1000.0);
  check(phy_reset_n === 1'b1, "phy_reset_n high once PHY_CONTROL.reset is clear");
  mdio_command(2, 3, 20, 16'h0, status);
  check(status[15:0] == phy_preset(3, 20), $sformatf("the PHY reset by PHY_CONTROL reads its preset again: %04h",
                                                     status[15:0]));

  // reset_n in the middle of a write
  frames_before = mdio_frames.size();
  spi_write(MDIO_COMMAND, mdio_command_word(1, 4, 22, 16'hBEEF));
  wait (frame_bit >= 20);
  reset_n = 1'b0;
  #(2000.0);
  check(mdc === 1'b0 && mdio === 1'b1, $sformatf("mdc low and mdio released while reset_n is low (mdc %b, mdio %b)", mdc,
                                                mdio));
  reset_n = 1'b1;
  check(mdio_frames.size() == frames_before && mdio_cut_frames == 1,
        $sformatf("the write cut by reset_n is not completed (%0d frames, %0d cut)", mdio_frames.size() - frames_before,
                  mdio_cut_frames));

  // A read in the first ctrl cycle after reset_n runs while the PHY is held in reset, so the pull-up answers
  wait (dut.rst_ctrl === 1'b0);
  @(posedge dut.clk_ctrl);
  rises_before = mdc_rises_in_reset;
  started = $realtime;
  spi_write(MDIO_COMMAND, mdio_command_word(2, 1, 2, 16'h0));
  do spi_read(MDIO_STATUS, status); while (status[31] && $realtime - started < 200000.0);
  check(status == 32'h0000_FFFF && mdc_rises_in_reset - rises_before == 66,
        $sformatf("MDIO read started in the first ctrl cycle after reset_n runs 66 MDC periods and reads the pull-up: %08h, %0d periods",
                  status, mdc_rises_in_reset - rises_before));
  spi_read(PHY_CONTROL, status);
  check(status == 32'h0, $sformatf("PHY_CONTROL clear after reset_n: %08h", status));

  // A clean transfer once the PHY is out of reset again
  wait (phy_reset_n === 1'b1);
  #(1.0);
  check(phy_reset_releases == 2, "phy_reset_n released again after reset_n");
  mdio_command(1, 4, 22, 16'hCAFE, status);
  mdio_command(2, 4, 22, 16'h0, status);
  check(status[15:0] == 16'hCAFE && phy_registers[4][22] == 16'hCAFE,
        $sformatf("MDIO write and read-back after reset_n: %04h", status[15:0]));
endtask

initial begin
  #(1.0);
  if (mdio_test != "") begin
    fork
      begin
        if (mdio_test == "stub") mdio_stub_sequence();
        else if (mdio_test == "master") mdio_master_sequence();
        else check(0, {"known MDIO run ", mdio_test});
        mdio_done = 1;
      end
      #(run_us * 1000.0 - 1000.0);
    join_any
    disable fork;
    check(mdio_done, $sformatf("MDIO sequence finished within %0.0f us", run_us));
    check_mdio_protocol();
    $finish;
  end
end
