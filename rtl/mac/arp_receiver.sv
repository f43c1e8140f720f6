// ARP request decoder with FCS check on the received byte stream.
module arp_receiver
  import crc32_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  data,
  input  logic        valid,
  input  logic        error,
  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  output logic        request_toggle,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  input  logic        ack_toggle
);

  // Register value left by a frame whose FCS is correct.
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1522;

  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, FINISH, DISCARD} receive_state_t;

  receive_state_t state;
  logic [10:0]    next_index;                // index of the next body byte
  logic [31:0]    crc;
  logic           crc_good;
  logic           long_enough;
  logic           too_long;
  logic           broadcast;
  logic           unicast;
  logic           fields_match;
  logic           frame_error;
  logic [47:0]    sender_mac;
  logic [31:0]    sender_ip;
  logic           accept;
  logic           busy;

  // BYTE DECODE
  // Each check is decoded one byte ahead from next_index and registered, which keeps the
  // decode out of the path from the data input.
  logic       checked;
  logic [7:0] expected;
  logic       mac_byte;
  logic [7:0] mac_expected;
  logic       capture_mac;
  logic       capture_ip;
  logic       checked_next;
  logic [7:0] expected_next;

  always_comb begin
    checked_next  = 1'b1;
    expected_next = 8'h00;
    case (next_index)
      11'd12: expected_next = 8'h08;
      11'd13: expected_next = 8'h06;
      11'd14: expected_next = 8'h00;
      11'd15: expected_next = 8'h01;
      11'd16: expected_next = 8'h08;
      11'd17: expected_next = 8'h00;
      11'd18: expected_next = 8'h06;
      11'd19: expected_next = 8'h04;
      11'd20: expected_next = 8'h00;
      11'd21: expected_next = 8'h01;
      11'd38: expected_next = local_ip[31:24];
      11'd39: expected_next = local_ip[23:16];
      11'd40: expected_next = local_ip[15:8];
      11'd41: expected_next = local_ip[7:0];
      default: checked_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state != BODY || valid) begin
      checked      <= checked_next;
      expected     <= expected_next;
      mac_byte     <= next_index < 11'd6;
      mac_expected <= local_mac[8*(5 - next_index[2:0]) +: 8];
      capture_mac  <= next_index >= 11'd22 && next_index < 11'd28;
      capture_ip   <= next_index >= 11'd28 && next_index < 11'd32;
    end
  end

  // BYTE FLAGS
  // The input registers sit at the RGMII pins, and the parser's logic wherever the placer puts it.
  // Every compare of a data byte is therefore made in the cycle the byte arrives and registered
  // as one flag, and the frame checks below take the flags one cycle later. In the whole image the
  // checks had taken the byte through six LUT levels after a 3 ns route from the pins.
  logic       byte_valid;                    // a body byte is in byte_data
  logic [7:0] byte_data;
  logic       byte_error;
  logic       byte_not_broadcast;
  logic       byte_not_unicast;
  logic       byte_field_wrong;
  logic       byte_capture_mac;
  logic       byte_capture_ip;
  logic       frame_start;                   // the SFD of a clean preamble was taken
  logic       frame_end;                     // the body has ended
  logic       finish;

  always_ff @(posedge clk) begin
    byte_data          <= data;
    byte_error         <= error;
    byte_not_broadcast <= mac_byte && data != 8'hFF;
    byte_not_unicast   <= mac_byte && data != mac_expected;
    byte_field_wrong   <= checked && data != expected;
    byte_capture_mac   <= capture_mac;
    byte_capture_ip    <= capture_ip;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_valid  <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      byte_valid  <= state == BODY && valid;
      frame_start <= state == PREAMBLE && valid && !error && data == 8'hD5;
      frame_end   <= state == BODY && !valid;
    end
  end

  // FRAME PARSER
  // Finds the preamble and the SFD, counts the body bytes and moves the byte decode along.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      next_index  <= '0;
      long_enough <= 1'b0;
      too_long    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          next_index <= '0;
          if (valid && data == 8'h55 && !error)
            state <= PREAMBLE;
          else if (valid)
            state <= DISCARD;
        end

        PREAMBLE:
          if (!valid)
            state <= IDLE;
          else if (error || (data != 8'h55 && data != 8'hD5))
            state <= DISCARD;
          else if (data == 8'hD5) begin
            state       <= BODY;
            next_index  <= 11'd1;
            long_enough <= 1'b0;
            too_long    <= 1'b0;
          end

        BODY:
          if (valid) begin
            if (!too_long)
              next_index <= next_index + 11'd1;
            if (next_index == 11'(MIN_FRAME_BYTES))
              long_enough <= 1'b1;
            if (next_index == 11'(MAX_FRAME_BYTES + 1))
              too_long <= 1'b1;
          end else begin
            state <= FINISH;
          end

        FINISH:
          state <= IDLE;

        DISCARD:
          if (!valid)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // FRAME CHECKS
  // One cycle behind the parser. The CRC register takes the last byte in the cycle after the
  // parser saw RX_DV fall, crc_good compares it a cycle later, and accept follows. The earliest
  // next SFD is taken three cycles after RX_DV fell, so the length flags still belong to this frame.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc          <= CRC32_INIT;
      broadcast    <= 1'b0;
      unicast      <= 1'b0;
      fields_match <= 1'b0;
      frame_error  <= 1'b0;
      sender_mac   <= '0;
      sender_ip    <= '0;
      finish       <= 1'b0;
      accept       <= 1'b0;
    end else begin
      finish <= frame_end;
      accept <= finish && !frame_error && (broadcast || unicast) && fields_match
             && long_enough && !too_long && crc_good;
      if (frame_start) begin
        crc          <= CRC32_INIT;
        broadcast    <= 1'b1;
        unicast      <= 1'b1;
        fields_match <= 1'b1;
        frame_error  <= 1'b0;
      end else if (byte_valid) begin
        crc          <= crc32_byte(crc, byte_data);
        frame_error  <= frame_error || byte_error;
        broadcast    <= broadcast && !byte_not_broadcast;
        unicast      <= unicast && !byte_not_unicast;
        fields_match <= fields_match && !byte_field_wrong;
        if (byte_capture_mac)
          sender_mac <= {sender_mac[39:0], byte_data};
        if (byte_capture_ip)
          sender_ip <= {sender_ip[23:0], byte_data};
      end
    end
  end

  always_ff @(posedge clk) crc_good <= crc == CRC32_RESIDUE;

  // REQUEST HANDSHAKE
  // The toggles have no reset so that a reset on either side cannot fake an edge. A request
  // that arrives while the previous one is unanswered is dropped, which ARP tolerates.
  /* verilator lint_off PROCASSINIT */
  logic ack_meta = 1'b0;
  logic ack_sync = 1'b0;
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign busy           = toggle != ack_sync;
  assign request_toggle = toggle;

  always_ff @(posedge clk) begin
    {ack_sync, ack_meta} <= {ack_meta, ack_toggle};
    if (accept && !busy) begin
      toggle      <= !toggle;
      request_mac <= sender_mac;
      request_ip  <= sender_ip;
    end
  end

endmodule
