// Delays the composite and subtracts the remodulated links from it.
module residual_subtractor
  import fsic_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  sample_stream_t   composite,
  input  logic [13:0]      delay,
  output remod_request_t   request,
  input  sample_stream_t   remodulated [LINKS],
  output sample_stream_t   residual [LINKS],
  output sample_stream_t   residual_all,
  output sample_stream_t   composite_delayed,
  output logic [LINKS-1:0] misalign_event
);

  localparam int BANKS = 4;
  localparam int BANK_DEPTH = DELAY_LINE_DEPTH / BANKS;
  localparam int ADDRESS_WIDTH = $clog2(DELAY_LINE_DEPTH);
  localparam int BANK_WIDTH = $clog2(BANK_DEPTH);

  // Up to 11 newer samples are written between a sample's write and its delayed
  // read, so the longest delay leaves them 12 words of room.
  localparam int MAX_DELAY = DELAY_LINE_DEPTH - 12;

  // Stage k holds the sample that entered k cycles ago
  localparam int READ_STAGE = REMOD_LATENCY;
  localparam int MATCH_STAGE = REMOD_LATENCY + 3;
  localparam int LAST_STAGE = MATCH_STAGE + 3;

  // INPUT REGISTERS
  logic                           in_valid;
  logic [INDEX_WIDTH-1:0]         in_index;
  logic [2*SAMPLE_WIDTH-1:0]      in_word;
  logic [ADDRESS_WIDTH-1:0]       delay_q;
  logic [LINKS-1:0]               link_valid;
  logic [INDEX_WIDTH-1:0]         link_index [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] link_i [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] link_q [LINKS];

  // The delay limit is 8180, 1 1111 1111 0100 in binary. The test is spelt out in bits, because
  // Yosys builds a comparison as a carry chain with its own feed cells.
  logic delay_over;

  assign delay_over = delay[13] || (&delay[12:4] && (delay[3] || (delay[2] && (delay[1] || delay[0]))));

  if (MAX_DELAY != 8180) begin : gen_limit_check
    $error("residual_subtractor: the delay limit test is written for 8180");
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid   <= 1'b0;
      link_valid <= '0;
    end else begin
      in_valid <= composite.strobe;
      for (int k = 0; k < LINKS; k++) link_valid[k] <= remodulated[k].strobe;
    end

  always_ff @(posedge clk) begin
    in_index <= composite.index;
    in_word  <= {composite.q, composite.i};
    delay_q  <= delay_over ? ADDRESS_WIDTH'(MAX_DELAY) : delay[ADDRESS_WIDTH-1:0];
    for (int k = 0; k < LINKS; k++)
      if (remodulated[k].strobe) begin
        link_index[k] <= remodulated[k].index;
        link_i[k]     <= remodulated[k].i;
        link_q[k]     <= remodulated[k].q;
      end
  end

  // ADDRESS CHAIN
  // Write address and fill steps, then the request index, the read address and the fill test,
  // whose sign bit is clear when the fill reaches the delay
  localparam int ADDRESS_NEXT = 0;
  localparam int ADDRESS_FILL = ADDRESS_NEXT + ADDRESS_WIDTH + 1;
  localparam int ADDRESS_INDEX = ADDRESS_FILL + ADDRESS_WIDTH + 2;
  localparam int ADDRESS_READ = ADDRESS_INDEX + INDEX_WIDTH + 1;
  localparam int ADDRESS_READY = ADDRESS_READ + ADDRESS_WIDTH + 1;
  localparam int ADDRESS_CHAIN = ADDRESS_READY + ADDRESS_WIDTH + 2;
  localparam logic [ADDRESS_CHAIN-1:0] ADDRESS_JUNCTION =
    ADDRESS_CHAIN'(1) << (ADDRESS_FILL - 1) | ADDRESS_CHAIN'(1) << (ADDRESS_INDEX - 1)
    | ADDRESS_CHAIN'(1) << (ADDRESS_READ - 1) | ADDRESS_CHAIN'(1) << (ADDRESS_READY - 1);

  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH:0]   fill;
  logic [ADDRESS_CHAIN-1:0] address_sum;

  remod_fused_adder #(.WIDTH(ADDRESS_CHAIN), .MODE(1), .JUNCTION(ADDRESS_JUNCTION)) address_adder (
    .a({(ADDRESS_WIDTH + 2)'(delay_q), 1'b1, delay_q, 1'b1, INDEX_WIDTH'(delay_q), 1'b1,
        fill, 1'b1, write_address}),
    .a_control({{(ADDRESS_WIDTH + 2){1'b1}}, 1'b0, {ADDRESS_WIDTH{1'b1}}, 1'b0, {INDEX_WIDTH{1'b1}},
                1'b0, (2 * ADDRESS_WIDTH + 2)'(0)}),
    .b({(ADDRESS_WIDTH + 2)'(fill), 1'b0, write_address, 1'b0, in_index, 1'b0, (2 * ADDRESS_WIDTH + 2)'(0)}),
    .b_control('0),
    .carry_in(1'b1), .sum(address_sum)
  );

  // WRITE SIDE
  // The fill stops at the depth, which is the only value with bit 13 set
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address <= '0;
      fill          <= '0;
    end else if (in_valid) begin
      write_address <= address_sum[ADDRESS_NEXT +: ADDRESS_WIDTH];
      if (!fill[ADDRESS_WIDTH]) fill <= address_sum[ADDRESS_FILL +: ADDRESS_WIDTH + 1];
    end

  // SAMPLE PIPE
  // Only the valid bits shift every cycle. The delayed index, read address and ready flag ride
  // in registers loaded every second stage, which is enough because samples come at least
  // two cycles apart.
  localparam int READ_HOPS = (READ_STAGE - 2) / 2;
  localparam int INDEX_HOPS = (MATCH_STAGE - 1) / 2;

  logic [LAST_STAGE:1]      stage_valid;
  logic [INDEX_WIDTH-1:0]   request_index;
  logic [ADDRESS_WIDTH-1:0] request_read;
  logic                     request_ready;
  logic [ADDRESS_WIDTH:0]   read_hop [READ_HOPS];    // {ready, read address}, loaded at stage 2k + 2
  logic [INDEX_WIDTH-1:0]   index_hop [INDEX_HOPS];  // loaded at stage 2k + 2
  logic [ADDRESS_WIDTH:0]   read_entry;
  logic [INDEX_WIDTH-1:0]   expected_index;

  assign stage_valid[1] = in_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid[LAST_STAGE:2] <= '0;
    else     stage_valid[LAST_STAGE:2] <= stage_valid[LAST_STAGE-1:1];

  always_ff @(posedge clk) begin
    request_index <= address_sum[ADDRESS_INDEX +: INDEX_WIDTH];
    request_read  <= address_sum[ADDRESS_READ +: ADDRESS_WIDTH];
    request_ready <= !address_sum[ADDRESS_CHAIN-1];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      read_hop[0]  <= {request_ready, request_read};
      index_hop[0] <= request_index;
    end
    for (int k = 1; k < READ_HOPS; k++)
      if (stage_valid[2*k+2]) read_hop[k] <= read_hop[k-1];
    for (int k = 1; k < INDEX_HOPS; k++)
      if (stage_valid[2*k+2]) index_hop[k] <= index_hop[k-1];
  end

  assign read_entry     = read_hop[READ_HOPS-1];
  assign expected_index = index_hop[INDEX_HOPS-1];

  // REQUEST
  assign request = '{strobe: stage_valid[2], index: request_index};

  // DELAY LINE
  // Reads fall on the other cycle parity from writes, so Yosys is told to leave out its
  // read-during-write bypass. Every bank but the addressed one clears its output register
  // at the read, so the bank select is an OR.
  logic [ADDRESS_WIDTH-1:0]  read_address;
  logic [1:0]                read_bank;
  logic [2*SAMPLE_WIDTH-1:0] bank_q [BANKS];
  logic [2*SAMPLE_WIDTH-1:0] delayed_word;

  assign read_address = read_entry[ADDRESS_WIDTH-1:0];
  assign read_bank    = read_address[ADDRESS_WIDTH-1 -: 2];

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    (* no_rw_check *) logic [2*SAMPLE_WIDTH-1:0] line [BANK_DEPTH];
    logic [2*SAMPLE_WIDTH-1:0] line_data;
    logic                      clear;

    assign clear = stage_valid[READ_STAGE] && !(read_entry[ADDRESS_WIDTH] && read_bank == 2'(bank));

    always_ff @(posedge clk)
      if (in_valid && write_address[ADDRESS_WIDTH-1 -: 2] == 2'(bank))
        line[write_address[BANK_WIDTH-1:0]] <= in_word;

    always_ff @(posedge clk)
      if (clear)                         line_data <= '0;
      else if (stage_valid[READ_STAGE])  line_data <= line[read_address[BANK_WIDTH-1:0]];

    assign bank_q[bank] = line_data;
  end

  // Registers loaded under a strobe hold for two cycles, because samples come at most one
  // every two cycles, so the later stages read them without extra copies. The EBR output
  // itself holds until the next read, so the OR can wait a cycle.
  always_ff @(posedge clk)
    if (stage_valid[MATCH_STAGE-1]) delayed_word <= bank_q[0] | bank_q[1] | bank_q[2] | bank_q[3];

  // ALIGNMENT CHECK
  // The index compare is registered at the match stage and the pairs are summed one stage later,
  // from link input registers that still hold, because they load only on their own strobe.
  // Reset clears it, so that no pair is formed from inputs left over from before the reset.
  logic signed [SAMPLE_WIDTH-1:0] delayed_i;
  logic signed [SAMPLE_WIDTH-1:0] delayed_q;
  logic [LINKS-1:0]               aligned;

  assign delayed_i = delayed_word[SAMPLE_WIDTH-1:0];
  assign delayed_q = delayed_word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  always_ff @(posedge clk or posedge rst)
    if (rst) aligned <= '0;
    else for (int k = 0; k < LINKS; k++) aligned[k] <= link_valid[k] && link_index[k] == expected_index;

  // SUMS
  // The link pairs and the first subtraction share the match chain. The second subtraction
  // depends on the first in the same cycle, so it sits at the top of the output chains,
  // which keeps the carry path from the first subtraction short.
  localparam int PAIR_WIDTH = SAMPLE_WIDTH + 1;
  localparam int WIDE = SAMPLE_WIDTH + 3;

  logic [PAIR_WIDTH-1:0]          pair_i_sum [2];
  logic [PAIR_WIDTH-1:0]          pair_q_sum [2];
  logic signed [PAIR_WIDTH-1:0]   pair_i [2];
  logic signed [PAIR_WIDTH-1:0]   pair_q [2];
  logic signed [WIDE-1:0]         less_first_i;
  logic signed [WIDE-1:0]         less_first_q;
  logic signed [WIDE-1:0]         all_i;
  logic signed [WIDE-1:0]         all_q;
  logic signed [SAMPLE_WIDTH-1:0] own_i [LINKS];   // zero when the link was not aligned
  logic signed [SAMPLE_WIDTH-1:0] own_q [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] base_i;
  logic signed [SAMPLE_WIDTH-1:0] base_q;
  logic [INDEX_WIDTH-1:0]         match_index;
  logic [LINKS-1:0]               missed [MATCH_STAGE+2:MATCH_STAGE+3];

  localparam int OUTPUT_CHAIN = 5 * WIDE + 4;
  localparam logic [OUTPUT_CHAIN-1:0] OUTPUT_JUNCTION =
    OUTPUT_CHAIN'(1) << WIDE | OUTPUT_CHAIN'(1) << (2 * WIDE + 1) | OUTPUT_CHAIN'(1) << (3 * WIDE + 2)
    | OUTPUT_CHAIN'(1) << (4 * WIDE + 3);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [OUTPUT_CHAIN-1:0] output_i_sum;  // junction bits unused
  logic [OUTPUT_CHAIN-1:0] output_q_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam int MATCH_CHAIN = 2 * WIDE + 4 * PAIR_WIDTH + 5;
  localparam logic [MATCH_CHAIN-1:0] MATCH_JUNCTION =
    MATCH_CHAIN'(1) << WIDE | MATCH_CHAIN'(1) << (2 * WIDE + 1)
    | MATCH_CHAIN'(1) << (2 * WIDE + PAIR_WIDTH + 2) | MATCH_CHAIN'(1) << (2 * WIDE + 2 * PAIR_WIDTH + 3)
    | MATCH_CHAIN'(1) << (2 * WIDE + 3 * PAIR_WIDTH + 4);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MATCH_CHAIN-1:0] match_sum;  // junction bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  remod_fused_adder #(
    .WIDTH(MATCH_CHAIN), .JUNCTION(MATCH_JUNCTION),
    .MODES({{(4 * PAIR_WIDTH + 4){3'd0}}, {(2 * WIDE + 1){3'd1}}})
  ) match_adder (
    .a({PAIR_WIDTH'(link_q[2]), 1'b0, PAIR_WIDTH'(link_q[0]), 1'b0, PAIR_WIDTH'(link_i[2]), 1'b0,
        PAIR_WIDTH'(link_i[0]), 1'b0, WIDE'(pair_q[0]), 1'b1, WIDE'(pair_i[0])}),
    .a_control({{PAIR_WIDTH{aligned[2]}}, 1'b0, {PAIR_WIDTH{aligned[0]}}, 1'b0, {PAIR_WIDTH{aligned[2]}}, 1'b0,
                {PAIR_WIDTH{aligned[0]}}, 1'b0, {WIDE{1'b1}}, 1'b0, {WIDE{1'b1}}}),
    .b({PAIR_WIDTH'(link_q[3]), 1'b0, PAIR_WIDTH'(link_q[1]), 1'b0, PAIR_WIDTH'(link_i[3]), 1'b0,
        PAIR_WIDTH'(link_i[1]), 1'b0, WIDE'(base_q), 1'b0, WIDE'(base_i)}),
    .b_control({{PAIR_WIDTH{aligned[3]}}, 1'b0, {PAIR_WIDTH{aligned[1]}}, 1'b0, {PAIR_WIDTH{aligned[3]}}, 1'b0,
                {PAIR_WIDTH{aligned[1]}}, 1'b0, (2 * WIDE + 1)'(0)}),
    .carry_in(1'b1), .sum(match_sum)
  );

  assign less_first_i  = match_sum[0 +: WIDE];
  assign less_first_q  = match_sum[WIDE + 1 +: WIDE];
  assign pair_i_sum[0] = match_sum[2 * WIDE + 2 +: PAIR_WIDTH];
  assign pair_i_sum[1] = match_sum[2 * WIDE + PAIR_WIDTH + 3 +: PAIR_WIDTH];
  assign pair_q_sum[0] = match_sum[2 * WIDE + 2 * PAIR_WIDTH + 4 +: PAIR_WIDTH];
  assign pair_q_sum[1] = match_sum[2 * WIDE + 3 * PAIR_WIDTH + 5 +: PAIR_WIDTH];

  always_ff @(posedge clk) begin
    if (stage_valid[MATCH_STAGE]) match_index <= expected_index;
    if (stage_valid[MATCH_STAGE+1]) begin
      for (int k = 0; k < 2; k++) begin
        pair_i[k] <= pair_i_sum[k];
        pair_q[k] <= pair_q_sum[k];
      end
      for (int k = 0; k < LINKS; k++) begin
        own_i[k] <= aligned[k] ? link_i[k] : '0;
        own_q[k] <= aligned[k] ? link_q[k] : '0;
      end
      base_i <= delayed_i;
      base_q <= delayed_q;
    end
    if (stage_valid[MATCH_STAGE+2]) begin
      all_i <= output_i_sum[4 * WIDE + 4 +: WIDE];
      all_q <= output_q_sum[4 * WIDE + 4 +: WIDE];
    end
    missed[MATCH_STAGE+2] <= stage_valid[MATCH_STAGE+1] ? ~aligned : '0;
    missed[MATCH_STAGE+3] <= missed[MATCH_STAGE+2];
  end

  // OUTPUT REGISTERS
  // Every link is added back at stage 30. Saturation is written as a sign test so that each
  // output bit is one LUT
  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [WIDE-1:0] value);
    logic in_range;
    in_range = &value[WIDE-1:SAMPLE_WIDTH-1] || !(|value[WIDE-1:SAMPLE_WIDTH-1]);
    return in_range ? value[SAMPLE_WIDTH-1:0] : {value[WIDE-1], {(SAMPLE_WIDTH-1){!value[WIDE-1]}}};
  endfunction

  localparam int BACK_STAGE = MATCH_STAGE + 2;

  logic [WIDE-1:0]                back_i [LINKS];
  logic [WIDE-1:0]                back_q [LINKS];
  logic                           out_valid;
  logic [INDEX_WIDTH-1:0]         out_index;
  logic signed [SAMPLE_WIDTH-1:0] out_i [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] out_q [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] out_all_i;
  logic signed [SAMPLE_WIDTH-1:0] out_all_q;
  logic signed [SAMPLE_WIDTH-1:0] out_delayed_i;
  logic signed [SAMPLE_WIDTH-1:0] out_delayed_q;
  logic [LINKS-1:0]               residual_valid;  // out_valid and out_index per residual
  logic [LINKS-1:0][INDEX_WIDTH-1:0] residual_index;

  // OUTPUT CHAINS
  // One chain per dimension, the four add-backs below the second subtraction
  remod_fused_adder #(
    .WIDTH(OUTPUT_CHAIN), .JUNCTION(OUTPUT_JUNCTION),
    .MODES({{WIDE{3'd1}}, {(4 * WIDE + 4){3'd0}}})
  ) output_i_adder (
    .a({WIDE'(pair_i[1]), 1'b1, all_i, 1'b0, all_i, 1'b0, all_i, 1'b0, all_i}),
    .a_control({{WIDE{1'b1}}, 1'b0, {(4 * WIDE + 3){1'b1}}}),
    .b({less_first_i, 1'b0, WIDE'(own_i[3]), 1'b0, WIDE'(own_i[2]), 1'b0, WIDE'(own_i[1]), 1'b0,
        WIDE'(own_i[0])}),
    .b_control({WIDE'(0), 1'b0, {(4 * WIDE + 3){1'b1}}}),
    .carry_in(1'b0), .sum(output_i_sum)
  );

  remod_fused_adder #(
    .WIDTH(OUTPUT_CHAIN), .JUNCTION(OUTPUT_JUNCTION),
    .MODES({{WIDE{3'd1}}, {(4 * WIDE + 4){3'd0}}})
  ) output_q_adder (
    .a({WIDE'(pair_q[1]), 1'b1, all_q, 1'b0, all_q, 1'b0, all_q, 1'b0, all_q}),
    .a_control({{WIDE{1'b1}}, 1'b0, {(4 * WIDE + 3){1'b1}}}),
    .b({less_first_q, 1'b0, WIDE'(own_q[3]), 1'b0, WIDE'(own_q[2]), 1'b0, WIDE'(own_q[1]), 1'b0,
        WIDE'(own_q[0])}),
    .b_control({WIDE'(0), 1'b0, {(4 * WIDE + 3){1'b1}}}),
    .carry_in(1'b0), .sum(output_q_sum)
  );

  for (genvar link = 0; link < LINKS; link++) begin : gen_back
    assign back_i[link] = output_i_sum[link * (WIDE + 1) +: WIDE];
    assign back_q[link] = output_q_sum[link * (WIDE + 1) +: WIDE];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) misalign_event <= '0;
    else misalign_event <= missed[MATCH_STAGE+3];

  // PER-LINK STROBE AND INDEX
  // Every residual carries its own copy of the strobe and index, loaded as out_valid and
  // out_index are, because the four demodulators that read them sit across the die. Each copy,
  // and the pair that the delayed composite keeps, is a block of its own with keep, or Yosys
  // merges them.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else out_valid <= stage_valid[LAST_STAGE];

  (* keep *) always_ff @(posedge clk)
    if (stage_valid[BACK_STAGE]) out_index <= match_index;

  for (genvar link = 0; link < LINKS; link++) begin : g_residual_register
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) residual_valid[link] <= 1'b0;
      else residual_valid[link] <= stage_valid[LAST_STAGE];

    (* keep *) always_ff @(posedge clk)
      if (stage_valid[BACK_STAGE]) residual_index[link] <= match_index;
  end

  // The index is loaded a cycle ahead of the strobe and the samples in the cycle before it
  always_ff @(posedge clk)
    if (stage_valid[BACK_STAGE+1]) begin
      for (int k = 0; k < LINKS; k++) begin
        out_i[k] <= saturate(back_i[k]);
        out_q[k] <= saturate(back_q[k]);
      end
      out_all_i     <= saturate(all_i);
      out_all_q     <= saturate(all_q);
      out_delayed_i <= base_i;
      out_delayed_q <= base_q;
    end

  for (genvar link = 0; link < LINKS; link++) begin : gen_residual
    assign residual[link] = '{strobe: residual_valid[link], index: residual_index[link], i: out_i[link], q: out_q[link]};
  end

  assign residual_all      = '{strobe: out_valid, index: out_index, i: out_all_i, q: out_all_q};
  assign composite_delayed = '{strobe: out_valid, index: out_index, i: out_delayed_i, q: out_delayed_q};

  // CHECKS
`ifndef SYNTHESIS
  int unsigned composite_gap;
  logic        composite_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      composite_seen <= 1'b0;
      composite_gap  <= 0;
    end else if (composite.strobe) begin
      assert (!composite_seen || (composite_gap >= 2 && composite_gap % 2 == 0))
        else $error("residual_subtractor %0d: composite sample %0d cycles after the previous one", STAGE, composite_gap);
      composite_seen <= 1'b1;
      composite_gap  <= 1;
    end else begin
      composite_gap <= composite_gap + 1;
    end

  // An aligned link must still hold at the pair sums what it held at the match
  logic [INDEX_WIDTH-1:0]         matched_index [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] matched_i [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] matched_q [LINKS];

  always_ff @(posedge clk)
    for (int k = 0; k < LINKS; k++) begin
      matched_index[k] <= link_index[k];
      matched_i[k]     <= link_i[k];
      matched_q[k]     <= link_q[k];
    end

  always_ff @(posedge clk)
    if (stage_valid[MATCH_STAGE+1])
      for (int k = 0; k < LINKS; k++)
        if (aligned[k])
          assert (link_index[k] == matched_index[k] && link_i[k] == matched_i[k] && link_q[k] == matched_q[k])
            else $error("residual_subtractor %0d: link %0d input changed between the match and the pair sums", STAGE, k);
`endif

endmodule
