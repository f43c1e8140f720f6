// Byte-wise CRC-32 of IEEE 802.3, shared by the deframer and the MAC.
package crc32_pkg;

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_POLY_REFLECTED = 32'hEDB8_8320;

  // Bits of a byte enter least significant first, as on the Ethernet wire.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ CRC32_POLY_REFLECTED : value >> 1;
    return value;
  endfunction

endpackage
