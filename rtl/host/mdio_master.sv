// Clause 22 MDIO master and PHY reset, with their registers, in the ctrl domain.
module mdio_master
  import register_map_pkg::*;
#(
  parameter int HALF_PERIOD = 12,             // ctrl cycles per MDC phase, 2.08 MHz at 50 MHz
  parameter int PHY_RESET_BITS = 20           // power-on PHY reset of 2^20 ctrl cycles
) (
  input  logic        clk,
  input  logic        rst,

  // REGISTER BUS
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] read_word,              // one cycle after bus_read, zero for other addresses

  // PINS
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  output logic        phy_held                // phy_reset_n low, for the MAC
);

  localparam int FRAME_SLOTS = 66;            // preamble to data, then two released MDC cycles
  localparam int TURNAROUND_SLOT = 46;
  localparam int DATA_SLOT = 48;
  localparam int LAST_DATA_SLOT = 63;
  localparam int SAMPLE_PHASE = HALF_PERIOD - 2;

  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;

  // COMMAND REGISTER
  logic [15:0] write_data;
  logic [4:0] register_address;
  logic [4:0] phy_address;
  logic [1:0] operation;
  logic [15:0] read_data;
  logic busy;
  logic rejected;
  logic phy_hold;

  logic command_write;
  logic start_bit;
  logic [1:0] new_operation;
  logic launch;

  assign command_write = bus_write && bus_address == ADDR_MDIO_COMMAND;
  assign start_bit = bus_write_data[MDIO_COMMAND_START_LSB];
  assign new_operation = bus_write_data[MDIO_COMMAND_OPERATION_LSB +: MDIO_COMMAND_OPERATION_WIDTH];
  assign launch = command_write && !busy && start_bit
                  && (new_operation == OPERATION_WRITE || new_operation == OPERATION_READ);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_data <= '0;
      register_address <= '0;
      phy_address <= '0;
      operation <= '0;
      rejected <= 1'b0;
      phy_hold <= 1'b0;
    end else begin
      if (command_write) begin
        rejected <= busy || (start_bit && !launch);
        if (!busy) begin
          write_data <= bus_write_data[MDIO_COMMAND_WRITE_DATA_LSB +: MDIO_COMMAND_WRITE_DATA_WIDTH];
          register_address <= bus_write_data[MDIO_COMMAND_REGISTER_LSB +: MDIO_COMMAND_REGISTER_WIDTH];
          phy_address <= bus_write_data[MDIO_COMMAND_PHY_LSB +: MDIO_COMMAND_PHY_WIDTH];
          operation <= new_operation;
        end
      end
      if (bus_write && bus_address == ADDR_PHY_CONTROL) phy_hold <= bus_write_data[PHY_CONTROL_RESET_LSB];
    end
  end

  // FRAME
  logic [$clog2(2 * HALF_PERIOD)-1:0] phase;
  logic [6:0] slot;
  logic [62:0] frame;                        // bits after the one on the pin
  logic reading;
  logic [15:0] captured;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
      slot <= '0;
      frame <= '0;
      reading <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_drive <= 1'b0;
      read_data <= '0;
    end else if (!busy) begin
      if (launch) begin
        busy <= 1'b1;
        phase <= '0;
        slot <= '0;
        reading <= new_operation == OPERATION_READ;
        frame <= {31'h7FFF_FFFF, 2'b01, new_operation == OPERATION_READ ? 2'b10 : 2'b01,
                  bus_write_data[MDIO_COMMAND_PHY_LSB +: 5], bus_write_data[MDIO_COMMAND_REGISTER_LSB +: 5],
                  2'b10, bus_write_data[MDIO_COMMAND_WRITE_DATA_LSB +: 16]};
        mdio_out <= 1'b1;
        mdio_drive <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;

      // MDC rises in the middle of every slot and falls at its end.
      if (phase == ($bits(phase))'(HALF_PERIOD - 1)) mdc <= 1'b1;

      if (phase == ($bits(phase))'(2 * HALF_PERIOD - 1)) begin
        mdc <= 1'b0;
        phase <= '0;
        slot <= slot + 1'b1;
        frame <= {frame[61:0], 1'b1};
        mdio_out <= frame[62];

        // A read releases MDIO from the turnaround on, a write after its last data bit.
        if (slot + 1'b1 == 7'(TURNAROUND_SLOT) && reading) mdio_drive <= 1'b0;
        if (slot == 7'(LAST_DATA_SLOT)) begin
          mdio_drive <= 1'b0;
          if (reading) read_data <= captured;
        end
        if (slot == 7'(FRAME_SLOTS - 1)) begin
          busy <= 1'b0;
          mdio_out <= 1'b1;
        end
      end
    end
  end

  // READ SAMPLES
  // The PHY drives each bit up to 300 ns after the MDC rise before it, so the pin is taken
  // one ctrl cycle before the next rise is launched, when it has been stable longest.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) captured <= '0;
    else if (busy && phase == ($bits(phase))'(SAMPLE_PHASE) && slot >= 7'(DATA_SLOT) && slot <= 7'(LAST_DATA_SLOT))
      captured <= {captured[14:0], mdio_in};
  end

  // PHY RESET
  logic [PHY_RESET_BITS:0] phy_reset_count;

  // phy_held is a flop of its own, the complement of phy_reset_n, so that the MAC also stops during
  // the power-on count and the pin flop keeps a single load.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phy_reset_count <= '0;
      phy_reset_n <= 1'b0;
      phy_held <= 1'b1;
    end else begin
      if (!phy_reset_count[PHY_RESET_BITS]) phy_reset_count <= phy_reset_count + 1'b1;
      phy_reset_n <= phy_reset_count[PHY_RESET_BITS] && !phy_hold;
      phy_held <= !phy_reset_count[PHY_RESET_BITS] || phy_hold;
    end
  end

  // READ BACK
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_word <= '0;
    end else begin
      read_word <= '0;
      if (bus_read) begin
        unique case (bus_address)
          ADDR_MDIO_COMMAND: begin
            read_word[MDIO_COMMAND_WRITE_DATA_LSB +: 16] <= write_data;
            read_word[MDIO_COMMAND_REGISTER_LSB +: 5] <= register_address;
            read_word[MDIO_COMMAND_PHY_LSB +: 5] <= phy_address;
            read_word[MDIO_COMMAND_OPERATION_LSB +: 2] <= operation;
          end
          ADDR_MDIO_STATUS: begin
            read_word[MDIO_STATUS_READ_DATA_LSB +: 16] <= read_data;
            read_word[MDIO_STATUS_REJECTED_LSB] <= rejected;
            read_word[MDIO_STATUS_BUSY_LSB] <= busy;
          end
          ADDR_PHY_CONTROL: read_word[PHY_CONTROL_RESET_LSB] <= phy_hold;
          default: ;
        endcase
      end
    end
  end

endmodule
