// SPI mode 0 register bus slave, oversampled on the ctrl clock.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sclk,          // pins, asynchronous to clk
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic        bus_read_valid,

  output logic        active
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_WRITE_DATA,
    PHASE_READ_DATA,
    PHASE_IGNORE
  } phase_t;

  // PIN SYNCHRONIZERS
  logic sclk;
  logic cs_n;
  logic mosi;
  logic sclk_previous;
  logic rise;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b010)) sync_pins (
    .clk, .rst,
    .d({spi_sclk, spi_cs_n, spi_mosi}),
    .q({sclk, cs_n, mosi})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sclk_previous <= 1'b0;
    else sclk_previous <= sclk;
  end

  assign rise = sclk && !sclk_previous && !cs_n;
  assign active = !cs_n;

  // TRANSFER STATE
  phase_t phase;
  logic [4:0] bit_count;
  logic [30:0] shift_in;
  logic [31:0] word;
  logic [31:0] shift_out;
  logic [31:0] read_buffer;
  logic [15:0] next_address;
  logic writing;

  assign word = {shift_in[30:0], mosi};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= PHASE_COMMAND;
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
      next_address <= '0;
      writing <= 1'b0;
      spi_miso <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
    end else begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;

      if (cs_n) begin
        phase <= PHASE_COMMAND;
        bit_count <= '0;
        shift_out <= '0;
        spi_miso <= 1'b0;
      end else if (rise) begin
        shift_in <= word[30:0];
        bit_count <= bit_count + 1'b1;

        unique case (phase)
          PHASE_COMMAND: begin
            if (bit_count == 5'd7) begin
              bit_count <= '0;
              writing <= (word[7:0] == COMMAND_WRITE);
              if (word[7:0] == COMMAND_WRITE || word[7:0] == COMMAND_READ) phase <= PHASE_ADDRESS;
              else phase <= PHASE_IGNORE;
            end
          end

          PHASE_ADDRESS: begin
            if (bit_count == 5'd15) begin
              bit_count <= '0;
              next_address <= word[15:0];
              if (writing) begin
                phase <= PHASE_WRITE_DATA;
              end else begin
                phase <= PHASE_DUMMY;
                bus_read <= 1'b1;
                bus_address <= word[15:0];
                next_address <= word[15:0] + 1'b1;
              end
            end
          end

          // Each detected rising edge launches the next bit, because a launch on the
          // falling edge would reach the pin after the master has sampled it.
          PHASE_DUMMY, PHASE_READ_DATA: begin
            if (bit_count == 5'd31 || (phase == PHASE_DUMMY && bit_count == 5'd7)) begin
              bit_count <= '0;
              phase <= PHASE_READ_DATA;
              spi_miso <= read_buffer[31];
              shift_out <= {read_buffer[30:0], 1'b0};
              bus_read <= 1'b1;
              bus_address <= next_address;
              next_address <= next_address + 1'b1;
            end else begin
              spi_miso <= shift_out[31];
              shift_out <= {shift_out[30:0], 1'b0};
            end
          end

          PHASE_WRITE_DATA: begin
            if (bit_count == 5'd31) begin
              bit_count <= '0;
              bus_write <= 1'b1;
              bus_address <= next_address;
              bus_write_data <= word;
              next_address <= next_address + 1'b1;
            end
          end

          PHASE_IGNORE: ;

          default: phase <= PHASE_IGNORE;
        endcase
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_buffer <= '0;
    else if (bus_read_valid) read_buffer <= bus_read_data;
  end

endmodule
