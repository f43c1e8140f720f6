// Dual-clock descriptor FIFO, Gray-coded pointers over distributed RAM.
module descriptor_fifo
  import fsic_pkg::*;
(
  input  logic              write_clock,
  input  logic              flush,
  input  logic              write_valid,
  output logic              write_ready,
  input  frame_descriptor_t write_data,
  input  logic              read_clock,
  input  logic              read_reset,
  input  logic              read_enable,
  output logic              read_valid,
  input  logic              read_ready,
  output frame_descriptor_t read_data
);

  localparam int ADDRESS_WIDTH = 3;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  frame_descriptor_t        memory [2**ADDRESS_WIDTH];
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;

  // WRITE SIDE
  // The write pointer is cleared only by a flush, never by the dsp reset, so descriptors
  // already queued for the MAC survive a dsp reset.
  /* verilator lint_off PROCASSINIT */
  logic [POINTER_WIDTH-1:0] write_binary = '0;
  logic [POINTER_WIDTH-1:0] write_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [POINTER_WIDTH-1:0] read_gray_meta;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic                     full;
  logic                     write_fire;

  assign full        = write_gray == {~read_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                      read_gray_sync[POINTER_WIDTH-3:0]};
  assign write_ready = !full && !flush;
  assign write_fire  = write_valid && write_ready;

  always_ff @(posedge write_clock) begin
    {read_gray_sync, read_gray_meta} <= {read_gray_meta, read_gray};
    if (flush) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_fire) begin
      write_binary <= write_binary + POINTER_WIDTH'(1);
      write_gray   <= to_gray(write_binary + POINTER_WIDTH'(1));
    end
    if (write_fire)
      memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  // READ SIDE
  logic [POINTER_WIDTH-1:0] write_gray_meta;
  logic [POINTER_WIDTH-1:0] write_gray_sync;

  assign read_valid = read_enable && read_gray != write_gray_sync;
  assign read_data  = memory[read_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clock)
    {write_gray_sync, write_gray_meta} <= {write_gray_meta, write_gray};

  always_ff @(posedge read_clock or posedge read_reset) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary + POINTER_WIDTH'(1);
      read_gray   <= to_gray(read_binary + POINTER_WIDTH'(1));
    end
  end

endmodule
