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
    delay_q  <= (delay > 14'(MAX_DELAY)) ? ADDRESS_WIDTH'(MAX_DELAY) : delay[ADDRESS_WIDTH-1:0];
    for (int k = 0; k < LINKS; k++) begin
      link_index[k] <= remodulated[k].index;
      link_i[k]     <= remodulated[k].i;
      link_q[k]     <= remodulated[k].q;
    end
  end

  // WRITE SIDE
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH:0]   fill;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address <= '0;
      fill          <= '0;
    end else if (in_valid) begin
      write_address <= write_address + 1'b1;
      if (fill != (ADDRESS_WIDTH + 1)'(DELAY_LINE_DEPTH)) fill <= fill + 1'b1;
    end

  // SAMPLE PIPE
  logic [LAST_STAGE:1]      stage_valid;
  logic [INDEX_WIDTH-1:0]   stage_index [2:LAST_STAGE];
  logic [ADDRESS_WIDTH-1:0] stage_read [2:READ_STAGE];
  logic [MATCH_STAGE-1:2]   stage_ready;

  assign stage_valid[1] = in_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid[LAST_STAGE:2] <= '0;
    else     stage_valid[LAST_STAGE:2] <= stage_valid[LAST_STAGE-1:1];

  always_ff @(posedge clk) begin
    stage_index[2] <= in_index - INDEX_WIDTH'(delay_q);
    stage_read[2]  <= write_address - delay_q;
    stage_ready[2] <= fill >= (ADDRESS_WIDTH + 1)'(delay_q);
    for (int k = 3; k <= LAST_STAGE; k++) stage_index[k] <= stage_index[k-1];
    for (int k = 3; k <= READ_STAGE; k++) stage_read[k] <= stage_read[k-1];
    for (int k = 3; k < MATCH_STAGE; k++) stage_ready[k] <= stage_ready[k-1];
  end

  // REQUEST
  assign request = '{strobe: stage_valid[2], index: stage_index[2]};

  // DELAY LINE
  // Four banks of 2,048 words keep the EBR outputs registered ahead of the bank select.
  logic [2*SAMPLE_WIDTH-1:0] bank_q [BANKS];
  logic [1:0]                bank_select [READ_STAGE+1:READ_STAGE+2];
  logic [2*SAMPLE_WIDTH-1:0] delayed_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [2*SAMPLE_WIDTH-1:0] line [BANK_DEPTH];
    logic [2*SAMPLE_WIDTH-1:0] line_data;
    logic [2*SAMPLE_WIDTH-1:0] line_q;

    always_ff @(posedge clk)
      if (in_valid && write_address[ADDRESS_WIDTH-1 -: 2] == 2'(bank))
        line[write_address[BANK_WIDTH-1:0]] <= in_word;

    always_ff @(posedge clk) begin
      line_data <= line[stage_read[READ_STAGE][BANK_WIDTH-1:0]];
      line_q    <= line_data;
    end

    assign bank_q[bank] = line_q;
  end

  always_ff @(posedge clk) begin
    bank_select[READ_STAGE+1] <= stage_read[READ_STAGE][ADDRESS_WIDTH-1 -: 2];
    bank_select[READ_STAGE+2] <= bank_select[READ_STAGE+1];
    delayed_word <= stage_ready[MATCH_STAGE-1] ? bank_q[bank_select[READ_STAGE+2]] : '0;
  end

  // ALIGNMENT CHECK
  logic signed [SAMPLE_WIDTH-1:0] delayed_i;
  logic signed [SAMPLE_WIDTH-1:0] delayed_q;
  logic [LINKS-1:0]               aligned;

  assign delayed_i = delayed_word[SAMPLE_WIDTH-1:0];
  assign delayed_q = delayed_word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];

  always_comb
    for (int k = 0; k < LINKS; k++) aligned[k] = link_valid[k] && link_index[k] == stage_index[MATCH_STAGE];

  // SUMS
  // A link that is not aligned is gated off inside the carry chain. One two-input add per
  // stage keeps Yosys from building adder trees out of LUTs.
  logic [SAMPLE_WIDTH:0]          pair_i_sum [2];
  logic [SAMPLE_WIDTH:0]          pair_q_sum [2];
  logic signed [SAMPLE_WIDTH:0]   pair_i [2];
  logic signed [SAMPLE_WIDTH:0]   pair_q [2];
  logic signed [SAMPLE_WIDTH+1:0] four_i;
  logic signed [SAMPLE_WIDTH+1:0] four_q;
  logic signed [SAMPLE_WIDTH+2:0] all_i;
  logic signed [SAMPLE_WIDTH+2:0] all_q;
  logic signed [SAMPLE_WIDTH-1:0] hold_i [MATCH_STAGE+1:MATCH_STAGE+2][LINKS];
  logic signed [SAMPLE_WIDTH-1:0] hold_q [MATCH_STAGE+1:MATCH_STAGE+2][LINKS];
  logic [LINKS-1:0]               hold_aligned [MATCH_STAGE+1:MATCH_STAGE+2];
  logic signed [SAMPLE_WIDTH-1:0] base_i [MATCH_STAGE+1:MATCH_STAGE+3];
  logic signed [SAMPLE_WIDTH-1:0] base_q [MATCH_STAGE+1:MATCH_STAGE+3];
  logic [LINKS-1:0]               missed [MATCH_STAGE+1:MATCH_STAGE+3];

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    remod_fused_adder #(.WIDTH(SAMPLE_WIDTH + 1)) pair_i_adder (
      .a((SAMPLE_WIDTH + 1)'(link_i[2*pair])), .a_control({(SAMPLE_WIDTH + 1){aligned[2*pair]}}),
      .b((SAMPLE_WIDTH + 1)'(link_i[2*pair+1])), .b_control({(SAMPLE_WIDTH + 1){aligned[2*pair+1]}}),
      .sum(pair_i_sum[pair])
    );
    remod_fused_adder #(.WIDTH(SAMPLE_WIDTH + 1)) pair_q_adder (
      .a((SAMPLE_WIDTH + 1)'(link_q[2*pair])), .a_control({(SAMPLE_WIDTH + 1){aligned[2*pair]}}),
      .b((SAMPLE_WIDTH + 1)'(link_q[2*pair+1])), .b_control({(SAMPLE_WIDTH + 1){aligned[2*pair+1]}}),
      .sum(pair_q_sum[pair])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pair_i[k] <= pair_i_sum[k];
      pair_q[k] <= pair_q_sum[k];
    end
    four_i <= (SAMPLE_WIDTH + 2)'(pair_i[0]) + (SAMPLE_WIDTH + 2)'(pair_i[1]);
    four_q <= (SAMPLE_WIDTH + 2)'(pair_q[0]) + (SAMPLE_WIDTH + 2)'(pair_q[1]);
    all_i  <= (SAMPLE_WIDTH + 3)'(base_i[MATCH_STAGE+2]) - (SAMPLE_WIDTH + 3)'(four_i);
    all_q  <= (SAMPLE_WIDTH + 3)'(base_q[MATCH_STAGE+2]) - (SAMPLE_WIDTH + 3)'(four_q);

    hold_i[MATCH_STAGE+1]       <= link_i;
    hold_q[MATCH_STAGE+1]       <= link_q;
    hold_aligned[MATCH_STAGE+1] <= aligned;
    hold_i[MATCH_STAGE+2]       <= hold_i[MATCH_STAGE+1];
    hold_q[MATCH_STAGE+2]       <= hold_q[MATCH_STAGE+1];
    hold_aligned[MATCH_STAGE+2] <= hold_aligned[MATCH_STAGE+1];
    base_i[MATCH_STAGE+1] <= delayed_i;
    base_q[MATCH_STAGE+1] <= delayed_q;
    for (int k = MATCH_STAGE + 2; k <= MATCH_STAGE + 3; k++) begin
      base_i[k] <= base_i[k-1];
      base_q[k] <= base_q[k-1];
    end
    missed[MATCH_STAGE+1] <= stage_valid[MATCH_STAGE] ? ~aligned : '0;
    missed[MATCH_STAGE+2] <= missed[MATCH_STAGE+1];
    missed[MATCH_STAGE+3] <= missed[MATCH_STAGE+2];
  end

  // OUTPUT REGISTERS
  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [SAMPLE_WIDTH+3:0] value);
    if (value > (SAMPLE_WIDTH + 4)'(131071))       return SAMPLE_WIDTH'(131071);
    else if (value < -(SAMPLE_WIDTH + 4)'(131072)) return SAMPLE_WIDTH'(-131072);
    else                                           return value[SAMPLE_WIDTH-1:0];
  endfunction

  logic signed [SAMPLE_WIDTH-1:0] own_i [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] own_q [LINKS];
  logic [LINKS-1:0]               own_aligned;
  logic [SAMPLE_WIDTH+3:0]        back_i [LINKS];
  logic [SAMPLE_WIDTH+3:0]        back_q [LINKS];
  logic                           out_valid;
  logic [INDEX_WIDTH-1:0]         out_index;
  logic signed [SAMPLE_WIDTH-1:0] out_i [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] out_q [LINKS];
  logic signed [SAMPLE_WIDTH-1:0] out_all_i;
  logic signed [SAMPLE_WIDTH-1:0] out_all_q;
  logic signed [SAMPLE_WIDTH-1:0] out_delayed_i;
  logic signed [SAMPLE_WIDTH-1:0] out_delayed_q;

  always_ff @(posedge clk) begin
    own_i       <= hold_i[MATCH_STAGE+2];
    own_q       <= hold_q[MATCH_STAGE+2];
    own_aligned <= hold_aligned[MATCH_STAGE+2];
  end

  // Each residual adds its own link back to the sum of all four
  for (genvar link = 0; link < LINKS; link++) begin : gen_back
    remod_fused_adder #(.WIDTH(SAMPLE_WIDTH + 4)) back_i_adder (
      .a((SAMPLE_WIDTH + 4)'(all_i)), .a_control('1),
      .b((SAMPLE_WIDTH + 4)'(own_i[link])), .b_control({(SAMPLE_WIDTH + 4){own_aligned[link]}}), .sum(back_i[link])
    );
    remod_fused_adder #(.WIDTH(SAMPLE_WIDTH + 4)) back_q_adder (
      .a((SAMPLE_WIDTH + 4)'(all_q)), .a_control('1),
      .b((SAMPLE_WIDTH + 4)'(own_q[link])), .b_control({(SAMPLE_WIDTH + 4){own_aligned[link]}}), .sum(back_q[link])
    );
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid      <= 1'b0;
      misalign_event <= '0;
    end else begin
      out_valid      <= stage_valid[LAST_STAGE];
      misalign_event <= missed[MATCH_STAGE+3];
    end

  always_ff @(posedge clk) begin
    out_index <= stage_index[LAST_STAGE];
    for (int k = 0; k < LINKS; k++) begin
      out_i[k] <= saturate(back_i[k]);
      out_q[k] <= saturate(back_q[k]);
    end
    out_all_i     <= saturate((SAMPLE_WIDTH + 4)'(all_i));
    out_all_q     <= saturate((SAMPLE_WIDTH + 4)'(all_q));
    out_delayed_i <= base_i[MATCH_STAGE+3];
    out_delayed_q <= base_q[MATCH_STAGE+3];
  end

  for (genvar link = 0; link < LINKS; link++) begin : gen_residual
    assign residual[link] = '{strobe: out_valid, index: out_index, i: out_i[link], q: out_q[link]};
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
`endif

endmodule
