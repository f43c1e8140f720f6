// Frame synchronizer, descrambler and frame buffer writer for one link.
module deframer
  import fsic_pkg::*;
  import sequences_pkg::*;
  import crc32_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  symbol_stream_t    symbols,
  input  logic [3:0]        slots_per_frame,
  output logic              descriptor_valid,
  input  logic              descriptor_ready,
  output frame_descriptor_t descriptor,
  input  logic [1:0]        buffer_release,
  output logic              frame_ok,
  output logic              crc_error,
  output logic              overflow,
  output logic              sync_lost,
  input  logic              clk_eth_tx,
  input  logic [11:0]       rd_addr,
  output logic [7:0]        rd_data
);

  localparam int START_MATCH_THRESHOLD = 28;
  localparam logic [63:0] START_PATTERN = FRAME_START_PILOT[LINK];
  localparam logic [14:0] SEED = SCRAMBLER_SEED[LINK];

  typedef enum logic [1:0] {HUNT, FRAME, EXPECT} sync_state_t;

  // SYMBOL STAGE
  // Everything that depends only on the record stream (position tests, the frame-start block
  // count and the continuity terms against the previous record) is decided here and
  // registered with the record, so that the long route from the demodulator ends in a register
  // and the frame logic below starts from flip-flops. The stage delays every record by one
  // cycle and changes nothing else: last_tag, last_frame_slot, last_valid, start_count and
  // start_run are updated on every record, whatever the frame state.
  logic [8:0] position;
  logic [4:0] pilot_index;
  logic       start_match;
  logic [3:0] slots_clamped;
  logic       unused_symbol_fields;

  assign position    = symbols.tag[8:0];
  assign pilot_index = position[4:0];

  assign unused_symbol_fields = ^{symbols.pilot, symbols.soft_i, symbols.soft_q};

  assign start_match = symbols.hard_i == START_PATTERN[{pilot_index, 1'b0}]
                    && symbols.hard_q == START_PATTERN[{pilot_index, 1'b1}];

  // 120 bytes per slot as 128 - 8, to keep the product out of a multiplier
  logic [10:0] slot_bytes;
  assign slot_bytes = {slots_clamped, 7'd0} - {4'd0, slots_clamped, 3'd0};

  always_comb begin
    if (slots_per_frame == 4'd0)
      slots_clamped = 4'd1;
    else if (slots_per_frame > 4'(MAX_SLOTS))
      slots_clamped = 4'(MAX_SLOTS);
    else
      slots_clamped = slots_per_frame;
  end

  logic [TAG_WIDTH-1:0] last_tag;
  logic [3:0]           last_frame_slot;
  logic                 last_valid;
  logic                 tag_step;
  logic [5:0]           start_count;
  logic                 start_run;
  logic [5:0]           start_total;
  logic                 in_start_block;

  assign tag_step       = symbols.tag == last_tag + TAG_WIDTH'(1);
  assign start_total    = start_count + 6'(start_match);
  assign in_start_block = symbols.locked && symbols.frame_slot == 4'd0;

  // Registered record and decisions, valid with s_strobe
  logic       s_strobe;
  logic       s_hard_i, s_hard_q;
  logic [3:0] s_frame_slot;
  logic       s_in_pilot;        // position below 32
  logic       s_pilot_last;      // position 31
  logic       s_slot_last;       // position 511
  logic       s_start_pass;      // frame-start block passes on this record
  logic       s_linked;          // previous record valid, locked, tag is the previous plus one
  logic       s_after_slot_end;  // previous record was at position 511
  logic [3:0] s_last_frame_slot; // frame_slot of the previous record
  logic       s_slot_same;       // frame_slot equal to the previous one
  logic       s_slot_next;       // frame_slot one higher than the previous one
  logic       s_slot_zero;
  logic [3:0] s_slots_clamped;
  logic [10:0] s_slot_bytes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_tag          <= '0;
      last_frame_slot   <= '0;
      last_valid        <= 1'b0;
      start_count       <= '0;
      start_run         <= 1'b0;
      s_strobe          <= 1'b0;
      s_hard_i          <= 1'b0;
      s_hard_q          <= 1'b0;
      s_frame_slot      <= '0;
      s_in_pilot        <= 1'b0;
      s_pilot_last      <= 1'b0;
      s_slot_last       <= 1'b0;
      s_start_pass      <= 1'b0;
      s_linked          <= 1'b0;
      s_after_slot_end  <= 1'b0;
      s_last_frame_slot <= '0;
      s_slot_same       <= 1'b0;
      s_slot_next       <= 1'b0;
      s_slot_zero       <= 1'b0;
      s_slots_clamped   <= 4'd1;
      s_slot_bytes      <= '0;
    end else begin
      s_strobe <= symbols.strobe;
      if (symbols.strobe) begin
        s_hard_i          <= symbols.hard_i;
        s_hard_q          <= symbols.hard_q;
        s_frame_slot      <= symbols.frame_slot;
        s_in_pilot        <= position < 9'(PILOT_SYMBOLS);
        s_pilot_last      <= position == 9'(PILOT_SYMBOLS - 1);
        s_slot_last       <= position == 9'(SLOT_SYMBOLS - 1);
        s_start_pass      <= in_start_block && position == 9'(PILOT_SYMBOLS - 1) && start_run
                          && tag_step && start_total >= 6'(START_MATCH_THRESHOLD);
        s_linked          <= last_valid && symbols.locked && tag_step;
        s_after_slot_end  <= last_tag[8:0] == 9'(SLOT_SYMBOLS - 1);
        s_last_frame_slot <= last_frame_slot;
        s_slot_same       <= symbols.frame_slot == last_frame_slot;
        s_slot_next       <= symbols.frame_slot == last_frame_slot + 4'd1;
        s_slot_zero       <= symbols.frame_slot == 4'd0;
        s_slots_clamped   <= slots_clamped;
        s_slot_bytes      <= slot_bytes;

        last_tag        <= symbols.tag;
        last_frame_slot <= symbols.frame_slot;
        last_valid      <= 1'b1;

        if (in_start_block && position == 9'd0) begin
          start_count <= 6'(start_match);
          start_run   <= 1'b1;
        end else if (start_run && in_start_block && position < 9'(PILOT_SYMBOLS) && tag_step) begin
          start_count <= start_total;
        end else begin
          start_run <= 1'b0;
        end
      end
    end
  end

  // CONTINUITY
  // The wrap of frame_slot after position 511 depends on S of the frame in progress, which the
  // frame logic holds, so that one comparison stays here.
  logic [3:0] frame_slots;       // S of the frame in progress
  logic       continuous;
  logic       start_pass;

  assign start_pass = s_strobe && s_start_pass;
  assign continuous = s_linked
                   && (!s_after_slot_end ? s_slot_same
                       : (s_last_frame_slot == frame_slots - 4'd1) ? s_slot_zero : s_slot_next);

  // BUFFER HANDOFF STATE
  // The handoff flops use a synchronous copy of rst so that an asynchronous reset edge can
  // never reach the descriptor handshake, and mac_owned has no reset at all because a dsp
  // reset must leave the MAC's buffers alone.
  /* verilator lint_off PROCASSINIT */
  logic        reset_meta = 1'b1;
  logic        reset_sync = 1'b1;
  logic [1:0]  pending;
  logic        older;
  logic [1:0]  mac_owned = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic [10:0] info_length      [2];
  logic [31:0] info_frame_count [2];
  logic [1:0]  info_status      [2];
  logic        selected;
  logic        take;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    {reset_sync, reset_meta} <= {reset_meta, rst};
  /* verilator lint_on SYNCASYNCNET */

  // FRAME STATE
  sync_state_t state;
  logic        filling;                    // frame in progress has a buffer half
  logic        fill_half;
  logic [14:0] scrambler;
  logic [5:0]  bit_shift;
  logic [1:0]  pair_count;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic [10:0] byte_index;
  logic [10:0] payload_end;    // bytes in the frame - 4, index of the first CRC byte
  logic [10:0] last_index;     // bytes in the frame - 1
  logic [10:0] payload_length;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] received_crc;
  logic [7:0]  header_link;
  logic [15:0] header_length;
  logic [31:0] header_frame_count;
  logic        frame_end;
  logic        write_enable;
  logic [11:0] write_address;
  logic [7:0]  write_data;
  logic [1:0]  free;

  assign free = ~mac_owned & ~pending & ~({filling, filling} & {fill_half, ~fill_half});

  // Descrambler, two line bits per data symbol
  logic out_i, out_q;
  logic [14:0] scrambler_mid;
  logic [14:0] scrambler_next;
  logic data_i, data_q;

  assign out_i          = scrambler[14] ^ scrambler[13];
  assign scrambler_mid  = {scrambler[13:0], out_i};
  assign out_q          = scrambler_mid[14] ^ scrambler_mid[13];
  assign scrambler_next = {scrambler_mid[13:0], out_q};
  assign data_i         = s_hard_i ^ out_i;
  assign data_q         = s_hard_q ^ out_q;

  logic last_data_symbol;
  assign last_data_symbol = s_frame_slot == frame_slots - 4'd1 && s_slot_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= HUNT;
      filling        <= 1'b0;
      fill_half      <= 1'b0;
      scrambler      <= SEED;
      bit_shift      <= '0;
      pair_count     <= '0;
      byte_valid     <= 1'b0;
      byte_value     <= '0;
      frame_slots    <= 4'd1;
      payload_end    <= '0;
      last_index     <= '0;
      payload_length <= '0;
      overflow       <= 1'b0;
      sync_lost      <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      overflow   <= 1'b0;
      sync_lost  <= 1'b0;
      if (frame_end)
        filling <= 1'b0;

      if (s_strobe) begin
        case (state)
          HUNT: ;

          FRAME: begin
            if (!continuous) begin
              state     <= HUNT;
              filling   <= 1'b0;
              sync_lost <= 1'b1;
            end else begin
              if (!s_in_pilot) begin
                scrambler  <= scrambler_next;
                bit_shift  <= {bit_shift[3:0], data_i, data_q};
                pair_count <= pair_count + 2'd1;
                if (pair_count == 2'd3) begin
                  byte_valid <= 1'b1;
                  byte_value <= {bit_shift, data_i, data_q};
                end
              end
              if (last_data_symbol)
                state <= EXPECT;
            end
          end

          EXPECT: begin
            if (!continuous || (s_pilot_last && !start_pass)) begin
              state     <= HUNT;
              sync_lost <= 1'b1;
            end
          end

          default: state <= HUNT;
        endcase

        // Frame start, from HUNT or at the end of the previous frame
        if (start_pass && (state == HUNT || (state == EXPECT && continuous))) begin
          state          <= FRAME;
          scrambler      <= SEED;
          bit_shift      <= '0;
          pair_count     <= '0;
          frame_slots    <= s_slots_clamped;
          payload_end    <= s_slot_bytes - 11'(CRC_BYTES);
          last_index     <= s_slot_bytes - 11'd1;
          payload_length <= s_slot_bytes - 11'(FRAME_HEADER_BYTES + CRC_BYTES);
          if (free != 2'b00) begin
            filling   <= 1'b1;
            fill_half <= !free[0];
          end else begin
            filling  <= 1'b0;
            overflow <= 1'b1;
          end
        end
      end
    end
  end

  // BYTE PROCESSING
  assign crc_next = crc32_byte(crc, byte_value);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_index         <= '0;
      crc                <= CRC32_INIT;
      received_crc       <= '0;
      header_link        <= '0;
      header_length      <= '0;
      header_frame_count <= '0;
      frame_end          <= 1'b0;
      write_enable       <= 1'b0;
      write_address      <= '0;
      write_data         <= '0;
    end else begin
      frame_end    <= 1'b0;
      write_enable <= 1'b0;

      if (start_pass) begin
        byte_index <= '0;
        crc        <= CRC32_INIT;
      end else if (byte_valid) begin
        byte_index <= byte_index + 11'd1;
        if (byte_index < 11'(FRAME_HEADER_BYTES)) begin
          crc <= crc_next;
          case (byte_index[2:0])
            3'd0: header_link <= byte_value;
            3'd2: header_length[15:8] <= byte_value;
            3'd3: header_length[7:0] <= byte_value;
            3'd4: header_frame_count[31:24] <= byte_value;
            3'd5: header_frame_count[23:16] <= byte_value;
            3'd6: header_frame_count[15:8] <= byte_value;
            3'd7: header_frame_count[7:0] <= byte_value;
            default: ;
          endcase
        end else if (byte_index < payload_end) begin
          crc           <= crc_next;
          write_enable  <= filling;
          write_address <= {fill_half, byte_index - 11'(FRAME_HEADER_BYTES)};
          write_data    <= byte_value;
        end else begin
          received_crc <= {byte_value, received_crc[31:8]};
        end
        if (byte_index == last_index)
          frame_end <= 1'b1;
      end
    end
  end

  // FRAME COMPLETION
  logic crc_good;
  logic header_mismatch;
  logic complete;

  assign crc_good        = received_crc == ~crc;
  assign header_mismatch = header_link != 8'(LINK) || header_length != 16'(payload_length);
  assign complete        = frame_end && filling;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_ok  <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      frame_ok  <= complete && crc_good;
      crc_error <= complete && !crc_good;
    end
  end

  // DESCRIPTOR QUEUE
  assign selected         = (pending == 2'b11) ? older : pending[1];
  assign descriptor_valid = pending != 2'b00;
  assign take             = descriptor_valid && descriptor_ready;

  always_comb begin
    descriptor.link        = 2'(LINK);
    descriptor.buffer      = selected;
    descriptor.length      = info_length[selected];
    descriptor.frame_count = info_frame_count[selected];
    descriptor.status      = {6'd0, info_status[selected]};
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      pending <= 2'b00;
      older   <= 1'b0;
    end else begin
      if (take)
        pending[selected] <= 1'b0;
      if (complete) begin
        pending[fill_half] <= 1'b1;
        older              <= (pending[!fill_half] && !(take && selected == !fill_half))
                            ? !fill_half : fill_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      info_length[fill_half]      <= payload_length;
      info_frame_count[fill_half] <= header_frame_count;
      info_status[fill_half]      <= {header_mismatch, !crc_good};
    end
  end

  // MAC OWNERSHIP
  always_ff @(posedge clk)
    for (int half = 0; half < 2; half++)
      if (take && selected == half[0])
        mac_owned[half] <= 1'b1;
      else if (buffer_release[half])
        mac_owned[half] <= 1'b0;

  // FRAME BUFFER
  deframer_buffer buffer (
    .write_clock   (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clock    (clk_eth_tx),
    .read_address  (rd_addr),
    .read_data     (rd_data)
  );

endmodule
