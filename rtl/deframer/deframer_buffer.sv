// Dual-clock ping-pong frame buffer, written on dsp and read on eth_tx. The read has two
// registers: the EBR's own (address to array output) and one in the fabric next to the EBR, so
// that the EBR's slow array-to-output delay and the route to the MAC fall in different cycles.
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

  logic [7:0] array_data;

  always_ff @(posedge read_clock) begin
    array_data <= memory[read_address];
    read_data  <= array_data;
  end

endmodule
