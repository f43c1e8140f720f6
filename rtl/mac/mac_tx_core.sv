// Ethernet II, IPv4 and UDP framing of deframed frames, one byte per cycle.
module mac_tx_core
  import fsic_pkg::*;
  import crc32_pkg::*;
#(
  parameter int RESET_TIMEOUT_CYCLES = 1625   // 13 us at 125 MHz
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  descriptor_valid,
  output logic                  descriptor_ready,
  input  frame_descriptor_t     descriptor,
  output logic [11:0]           buffer_address,
  input  logic [LINKS-1:0][7:0] buffer_data,
  output logic                  release_valid,
  output logic [1:0]            release_link,
  output logic                  release_buffer,
  input  logic [47:0]           source_mac,
  input  logic [47:0]           destination_mac,
  input  logic [31:0]           source_ip,
  input  logic [31:0]           destination_ip,
  input  logic [15:0]           source_port,
  input  logic [15:0]           destination_port_base,
  input  logic                  arp_request_toggle,
  input  logic [47:0]           arp_request_mac,
  input  logic [31:0]           arp_request_ip,
  output logic                  arp_ack_toggle,
  input  logic                  reset_request,
  input  logic                  phy_held,          // PHY reset pin low, synchronized
  output logic                  quiet,
  output logic [7:0]            line_byte,
  output logic                  line_enable,
  output logic                  line_error
);

  // Preamble and SFD, Ethernet, IPv4, UDP and receiver headers ahead of the payload.
  localparam int HEADER_BYTES = 8 + 14 + 20 + 8 + RECEIVER_HEADER_BYTES;
  localparam int ARP_BYTES = 8 + 60;          // preamble, ARP reply padded to the minimum
  localparam int GAP_BYTES = 12;
  localparam int FETCH_LEAD = 3;              // buffer read, buffer output and data registers
  localparam int TIMEOUT_WIDTH = $clog2(RESET_TIMEOUT_CYCLES + 1);

  typedef enum logic [1:0] {IDLE, PREPARE, SEND} mac_state_t;

  mac_state_t state;
  logic [2:0] prepare_step;
  logic [3:0] gap_count;
  logic       timed_out;

  // ARP REQUEST CROSSING
  // The request bus is held by eth_rx until the toggle is echoed. Toggle and echo have no reset,
  // and a request is taken only while this side is out of reset.
  /* verilator lint_off PROCASSINIT */
  logic        arp_toggle_meta = 1'b0;
  logic        arp_toggle_sync = 1'b0;
  logic        arp_taken = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        running;
  logic        arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_capture;

  assign arp_capture    = running && !arp_pending && arp_toggle_sync != arp_taken;
  assign arp_ack_toggle = arp_taken;

  always_ff @(posedge clk) begin
    {arp_toggle_sync, arp_toggle_meta} <= {arp_toggle_meta, arp_request_toggle};
    if (arp_capture) begin
      arp_taken <= arp_toggle_sync;
      arp_mac   <= arp_request_mac;
      arp_ip    <= arp_request_ip;
    end
  end

  // DATAGRAM FIELDS
  logic        job_arp;
  logic [1:0]  job_link;
  logic        job_buffer;
  logic [10:0] job_length;
  logic [31:0] job_frame_count;
  logic [7:0]  job_status;
  logic [47:0] job_source_mac;
  logic [47:0] job_destination_mac;
  logic [47:0] job_arp_mac;
  logic [31:0] job_arp_ip;
  logic [31:0] job_source_ip;
  logic [31:0] job_destination_ip;
  logic [15:0] job_source_port;
  logic [15:0] job_destination_port;
  logic [15:0] ip_total_length;
  logic [15:0] udp_length;
  logic [17:0] sum_source;
  logic [16:0] sum_destination;
  logic [19:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] ip_checksum;
  logic [10:0] payload_end;
  logic [10:0] frame_end;

  // Fixed IPv4 words: version and IHL, flags with DF, TTL 64 and protocol UDP.
  localparam logic [17:0] IP_FIXED_SUM = 18'h4500 + 18'h4000 + 18'h4011;

  // A management frame starts only when no data frame is waiting.
  logic pop;
  logic arp_start;
  assign descriptor_ready = state == IDLE && !reset_request;
  assign pop              = descriptor_valid && descriptor_ready;
  assign arp_start        = state == IDLE && !reset_request && !descriptor_valid && arp_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running     <= 1'b0;
      arp_pending <= 1'b0;
    end else begin
      running <= 1'b1;
      if (arp_capture)
        arp_pending <= 1'b1;
      else if (arp_start)
        arp_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || arp_start) begin
      job_arp              <= arp_start;
      job_source_mac       <= source_mac;
      job_destination_mac  <= destination_mac;
      job_source_ip        <= source_ip;
      job_destination_ip   <= destination_ip;
      job_source_port      <= source_port;
    end
    if (pop) begin
      job_link             <= descriptor.link;
      job_buffer           <= descriptor.buffer;
      job_length           <= descriptor.length;
      job_frame_count      <= descriptor.frame_count;
      job_status           <= descriptor.status;
      job_destination_port <= destination_port_base + 16'(descriptor.link);
    end
    if (arp_start) begin
      job_arp_mac <= arp_mac;
      job_arp_ip  <= arp_ip;
    end

    // Checksum pipeline
    ip_total_length <= 16'(20 + 8 + RECEIVER_HEADER_BYTES) + 16'(job_length);
    udp_length      <= 16'(8 + RECEIVER_HEADER_BYTES) + 16'(job_length);
    sum_source      <= IP_FIXED_SUM + 18'(job_source_ip[31:16]) + 18'(job_source_ip[15:0]);
    sum_destination <= 17'(job_destination_ip[31:16]) + 17'(job_destination_ip[15:0]);
    sum_total       <= 20'(sum_source) + 20'(sum_destination) + 20'(ip_total_length);
    sum_folded      <= 17'(sum_total[15:0]) + 17'(sum_total[19:16]);
    ip_checksum     <= ~(sum_folded[15:0] + 16'(sum_folded[16]));
    payload_end     <= job_arp ? 11'(ARP_BYTES) : 11'(HEADER_BYTES) + job_length;
    frame_end       <= job_arp ? 11'(ARP_BYTES + CRC_BYTES - 1)
                               : 11'(HEADER_BYTES + CRC_BYTES - 1) + job_length;
  end

  logic [8*HEADER_BYTES-1:0] header_image;
  logic [8*HEADER_BYTES-1:0] datagram_image;
  logic [8*HEADER_BYTES-1:0] arp_image;

  assign header_image = job_arp ? arp_image : datagram_image;

  assign arp_image = {
    {7{8'h55}}, 8'hD5,
    job_arp_mac, job_source_mac, 16'h0806,
    16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
    job_source_mac, job_source_ip, job_arp_mac, job_arp_ip,
    64'd0
  };

  assign datagram_image = {
    {7{8'h55}}, 8'hD5,
    job_destination_mac, job_source_mac, 16'h0800,
    8'h45, 8'h00, ip_total_length, 16'h0000, 16'h4000, 8'd64, 8'd17, ip_checksum,
    job_source_ip, job_destination_ip,
    job_source_port, job_destination_port, udp_length, 16'h0000,
    6'd0, job_link, job_status, 5'd0, job_length, job_frame_count
  };

  // RESET DEFERRAL
  logic [TIMEOUT_WIDTH-1:0] timeout_count;
  logic                     timeout_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timeout_count <= '0;
      timed_out     <= 1'b0;
    end else if (!reset_request) begin
      timeout_count <= '0;
      timed_out     <= 1'b0;
    end else if (timeout_count == TIMEOUT_WIDTH'(RESET_TIMEOUT_CYCLES - 1)) begin
      timed_out <= 1'b1;
    end else begin
      timeout_count <= timeout_count + TIMEOUT_WIDTH'(1);
    end
  end

  assign timeout_next = reset_request && timeout_count == TIMEOUT_WIDTH'(RESET_TIMEOUT_CYCLES - 1);

  // DROP BEFORE THE PREAMBLE
  // The time-out and the PHY hold reach the sequencer as one flip-flop, because the hold had widened
  // its next-state logic. The time-out keeps its cycle, and the hold, which comes from ctrl
  // through a synchronizer, acts one cycle later.
  logic drop;

  always_ff @(posedge clk or posedge rst)
    if (rst) drop <= 1'b0;
    else drop <= timeout_next || phy_held;

  // SEQUENCER
  logic [10:0]               position;
  logic [10:0]               read_index;
  logic [8*HEADER_BYTES-1:0] header_shift;
  logic [7:0]                payload_byte;
  logic                      stream_valid;
  logic                      stream_crc;
  logic                      stream_fcs;
  logic                      stream_error;
  logic [1:0]                fcs_index;
  logic [7:0]                stream_byte;
  logic                      start_send;
  logic                      start_next;
  logic                      abandon;
  logic                      cut;
  logic                      last_byte;

  // START OF SEND
  // start_send is loaded one cycle ahead, because its decode fanned out to every header bit and set
  // the eth_tx critical path. It holds what state == PREPARE, no time-out, prepare_step == 5 and
  // gap_count == 0 give in its own cycle: the step reaches 5 from 4, the gap reaches 0 from 1, the
  // sequencer stays in PREPARE unless it abandons or starts, and the time-out stays clear unless
  // its count is at its last value.
  assign start_next = state == PREPARE && !abandon && !start_send
                      && (prepare_step == 3'd4 || prepare_step == 3'd5) && gap_count <= 4'd1
                      && !timeout_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) start_send <= 1'b0;
    else start_send <= start_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (start_send == (state == PREPARE && !timed_out && prepare_step == 3'd5 && gap_count == 4'd0))
      else $error("mac_tx_core: start_send register differs from its decode");
`endif

  assign abandon    = state == PREPARE && drop;
  assign cut        = state == SEND && timed_out;
  assign last_byte  = state == SEND && !timed_out && position == frame_end;

  assign buffer_address = {job_buffer, read_index};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      prepare_step  <= '0;
      gap_count     <= '0;
      stream_valid  <= 1'b0;
      stream_crc    <= 1'b0;
      stream_fcs    <= 1'b0;
      stream_error  <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      stream_valid  <= state == SEND;
      stream_crc    <= state == SEND && !timed_out && position >= 11'd8 && position < payload_end;
      stream_fcs    <= state == SEND && !timed_out && position >= payload_end;
      stream_error  <= cut;
      release_valid <= (abandon || cut || last_byte) && !job_arp;

      // The next datagram enters the stream register one cycle after the count reaches zero.
      if (cut || last_byte)
        gap_count <= 4'(GAP_BYTES - 1);
      else if (gap_count != 4'd0)
        gap_count <= gap_count - 4'd1;

      if (state == PREPARE && prepare_step != 3'd5)
        prepare_step <= prepare_step + 3'd1;

      case (state)
        IDLE:    if (pop || arp_start) begin
                   state        <= PREPARE;
                   prepare_step <= '0;
                 end
        PREPARE: if (abandon)
                   state <= IDLE;
                 else if (start_send)
                   state <= SEND;
        SEND:    if (cut || last_byte)
                   state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    payload_byte   <= buffer_data[job_link];
    release_link   <= job_link;
    release_buffer <= job_buffer;
    fcs_index      <= 2'(position - payload_end);
    if (position < 11'(HEADER_BYTES))
      stream_byte <= header_shift[8*HEADER_BYTES-1 -: 8];
    else
      stream_byte <= job_arp ? 8'h00 : payload_byte;
    if (start_send) begin
      position     <= '0;
      header_shift <= header_image;
    end else begin
      position     <= position + 11'd1;
      read_index   <= position - 11'(HEADER_BYTES - FETCH_LEAD - 1);
      header_shift <= header_shift << 8;
    end
  end

  // FCS AND LINE REGISTERS
  logic [31:0] crc;
  logic [31:0] fcs;

  assign fcs = ~crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc         <= CRC32_INIT;
      line_byte   <= '0;
      line_enable <= 1'b0;
      line_error  <= 1'b0;
    end else begin
      if (state == PREPARE)
        crc <= CRC32_INIT;
      else if (stream_crc)
        crc <= crc32_byte(crc, stream_byte);
      line_byte   <= !stream_valid ? 8'h00 : stream_fcs ? fcs[8*fcs_index +: 8] : stream_byte;
      line_enable <= stream_valid;
      line_error  <= stream_error;
    end
  end

  // GAP AT THE PADS
  // The ODDRX1F cells put each line byte on the pads one cycle later, and quiet is registered
  // for the ctrl synchronizer, so counting 12 idle line bytes covers the gap at the pads.
  logic [3:0] idle_bytes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle_bytes <= 4'(GAP_BYTES);
      quiet      <= 1'b0;
    end else begin
      if (line_enable)
        idle_bytes <= '0;
      else if (idle_bytes != 4'(GAP_BYTES))
        idle_bytes <= idle_bytes + 4'd1;
      quiet <= reset_request && state == IDLE && idle_bytes == 4'(GAP_BYTES);
    end
  end

endmodule
