// Descriptor queue and buffer release between the deframers and the MAC.
module descriptor_path
  import fsic_pkg::*;
(
  input  logic                          clk_dsp,
  input  logic                          rst_dsp,
  input  logic              [LINKS-1:0] completed,
  input  logic              [LINKS-1:0] descriptor_valid,
  output logic              [LINKS-1:0] descriptor_ready,
  input  frame_descriptor_t [LINKS-1:0] descriptors,
  output logic [LINKS-1:0][1:0]         buffer_release,
  output logic                          mac_flush,
  input  logic                          clk_eth_tx,
  input  logic                          rst_eth_tx,
  output logic                          mac_descriptor_valid,
  input  logic                          mac_descriptor_ready,
  output frame_descriptor_t             mac_descriptor,
  input  logic                          release_valid,
  input  logic [1:0]                    release_link,
  input  logic                          release_buffer
);

  // ARBITER
  logic              queue_valid;
  logic              queue_ready;
  frame_descriptor_t queue_descriptor;

  descriptor_arbiter arbiter (
    .clk            (clk_dsp),
    .rst            (rst_dsp),
    .completed      (completed),
    .in_valid       (descriptor_valid),
    .in_ready       (descriptor_ready),
    .in_descriptor  (descriptors),
    .out_valid      (queue_valid),
    .out_ready      (queue_ready),
    .out_descriptor (queue_descriptor)
  );

  // FLUSH HANDSHAKE
  // A four-phase handshake from eth_tx to dsp. Its state machine and both synchronizers
  // have no reset, because a reset on either side must not lose a request or an
  // acknowledge that is still in flight.
  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_REQUEST, FLUSH_DROP} flush_state_t;

  /* verilator lint_off PROCASSINIT */
  flush_state_t flush_state = FLUSH_IDLE;
  logic         flush_request = 1'b0;
  logic         reset_seen_meta = 1'b1;
  logic         reset_seen_sync = 1'b1;
  logic         ack_meta = 1'b0;
  logic         ack_sync = 1'b0;
  logic         request_meta = 1'b0;
  logic         request_sync = 1'b0;
  logic         flush_ack = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic         reset_seen;
  flush_state_t flush_state_next;
  logic         mac_enable;

  always_ff @(posedge clk_eth_tx or posedge rst_eth_tx) begin
    if (rst_eth_tx)
      reset_seen <= 1'b1;
    else if (flush_state == FLUSH_REQUEST && ack_sync)
      reset_seen <= 1'b0;
  end

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE:    if (reset_seen_sync) flush_state_next = FLUSH_REQUEST;
      FLUSH_REQUEST: if (ack_sync && !reset_seen_sync) flush_state_next = FLUSH_DROP;
      FLUSH_DROP:    if (!ack_sync) flush_state_next = FLUSH_IDLE;
      default:       flush_state_next = FLUSH_IDLE;
    endcase
  end

  always_ff @(posedge clk_eth_tx) begin
    {reset_seen_sync, reset_seen_meta} <= {reset_seen_meta, reset_seen};
    {ack_sync, ack_meta}               <= {ack_meta, flush_ack};
    flush_state                        <= flush_state_next;
    flush_request                      <= flush_state_next == FLUSH_REQUEST;
  end

  assign mac_enable = flush_state == FLUSH_IDLE && !reset_seen_sync;

  always_ff @(posedge clk_dsp) begin
    {request_sync, request_meta} <= {request_meta, flush_request};
    flush_ack                    <= request_sync;
  end

  assign mac_flush = request_sync;

  // DESCRIPTOR FIFO
  descriptor_fifo fifo (
    .write_clock (clk_dsp),
    .flush       (request_sync),
    .write_valid (queue_valid),
    .write_ready (queue_ready),
    .write_data  (queue_descriptor),
    .read_clock  (clk_eth_tx),
    .read_reset  (rst_eth_tx),
    .read_enable (mac_enable),
    .read_valid  (mac_descriptor_valid),
    .read_ready  (mac_descriptor_ready),
    .read_data   (mac_descriptor)
  );

  // BUFFER RELEASE
  // One toggle per link and half, without reset on either side, so a release survives a
  // reset of either domain. While the flush is asserted every half is released.
  /* verilator lint_off PROCASSINIT */
  logic [2*LINKS-1:0] release_toggle = '0;
  logic [2*LINKS-1:0] release_meta = '0;
  logic [2*LINKS-1:0] release_sync = '0;
  logic [2*LINKS-1:0] release_last = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_eth_tx)
    if (release_valid)
      release_toggle[{release_link, release_buffer}] <= !release_toggle[{release_link, release_buffer}];

  always_ff @(posedge clk_dsp) begin
    {release_sync, release_meta} <= {release_meta, release_toggle};
    release_last                 <= release_sync;
  end

  for (genvar link = 0; link < LINKS; link++) begin : gen_release
    for (genvar half = 0; half < 2; half++) begin : gen_half
      assign buffer_release[link][half] = (release_sync[2 * link + half] ^ release_last[2 * link + half])
                                       || request_sync;
    end
  end

endmodule
