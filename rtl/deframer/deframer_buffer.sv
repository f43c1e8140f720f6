// Dual-clock ping-pong frame buffer, written on dsp and read on eth_tx.
module deframer_buffer (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [7:0]  write_data,
  input  logic        read_clock,
  input  logic [11:0] read_address,
  output logic [7:0]  read_data
);

  logic [7:0] memory [4096];

  always_ff @(posedge write_clock)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clock)
    read_data <= memory[read_address];

endmodule
