// ADC lane capture, deskew and word alignment in the capture domain.
module adc_capture (
  input  logic              clk_capture,
  input  logic              rst_capture,

  input  logic              adc_fco,
  input  logic [3:0]        adc_data,

  input  logic [6:0]        data_delay [4],  // DELAYF steps per data lane
  input  logic [6:0]        frame_delay,     // DELAYF steps of FCO

  output logic              sample_strobe,
  output logic [11:0]       sample_i,
  output logic [11:0]       sample_q,
  output logic              aligned
);

  localparam int LANES = 5;              // D0..D3, then FCO
  localparam int FRAME_LANE = 4;
  localparam logic [5:0] FRAME_PATTERN = 6'b111000;
  localparam int VERIFY_WORDS = 8;
  localparam int MISS_LIMIT = 3;

  // DELAY CONTROL
  logic [6:0] target [LANES];
  logic [LANES-1:0] move;
  logic [LANES-1:0] direction;
  logic load_n;
  logic settled;               // every lane at its setting, alignment may start

  always_comb begin
    for (int lane = 0; lane < 4; lane++) target[lane] = data_delay[lane];
    target[FRAME_LANE] = frame_delay;
  end

  delay_stepper #(.LINES(LANES)) u_stepper (
    .clk       (clk_capture),
    .rst       (rst_capture),
    .setting   (target),
    .move,
    .direction,
    .load_n,
    .settled
  );

  // INPUT CELLS
  logic [LANES-1:0] pad;
  logic [LANES-1:0] delayed;
  logic [LANES-1:0] first_bit;
  logic [LANES-1:0] second_bit;

  assign pad = {adc_fco, adc_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (pad[lane]),
      .LOADN     (load_n),
      .MOVE      (move[lane]),
      .DIRECTION (direction[lane]),
      .Z         (delayed[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX1F u_iddr (
      .D    (delayed[lane]),
      .SCLK (clk_capture),
      .RST  (1'b0),
      .Q0   (first_bit[lane]),
      .Q1   (second_bit[lane])
    );
  end

  // GEARBOX
  // Seven bits of history per lane cover both word offsets, since a 6-bit word starts on either DCO edge.
  logic [6:0] history [LANES];
  logic [5:0] word_even [LANES];
  logic [5:0] word_odd [LANES];

  always_ff @(posedge clk_capture)
    for (int lane = 0; lane < LANES; lane++)
      history[lane] <= {history[lane][4:0], first_bit[lane], second_bit[lane]};

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      word_even[lane] = history[lane][5:0];
      word_odd[lane] = history[lane][6:1];
    end

  // WORD ALIGNMENT
  // The search waits for the delays to settle after reset, because the lanes slide past each other while they step.
  typedef enum logic [1:0] {SEARCH, VERIFY, LOCKED} align_state_t;
  align_state_t state;
  logic offset;                // 1 when words start on the falling edge
  logic [1:0] phase;           // 0 on the cycle a whole word sits in the history
  logic [3:0] good_words;
  logic [1:0] missed_words;
  logic frame_even;
  logic frame_odd;
  logic frame_seen;

  assign frame_even = word_even[FRAME_LANE] == FRAME_PATTERN;
  assign frame_odd = word_odd[FRAME_LANE] == FRAME_PATTERN;
  assign frame_seen = offset ? frame_odd : frame_even;

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) begin
      state <= SEARCH;
      offset <= 1'b0;
      phase <= '0;
      good_words <= '0;
      missed_words <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      case (state)
        SEARCH:
          if (settled && (frame_even || frame_odd)) begin
            state <= VERIFY;
            offset <= frame_odd;
            phase <= 2'd1;
            good_words <= '0;
          end
        VERIFY:
          if (phase == 2'd0) begin
            if (!frame_seen) state <= SEARCH;
            else if (good_words == 4'(VERIFY_WORDS - 1)) begin
              state <= LOCKED;
              missed_words <= '0;
            end else good_words <= good_words + 4'd1;
          end
        LOCKED:
          if (phase == 2'd0) begin
            if (frame_seen) missed_words <= '0;
            else if (missed_words == 2'(MISS_LIMIT - 1)) state <= SEARCH;
            else missed_words <= missed_words + 2'd1;
          end
        default: state <= SEARCH;
      endcase
    end

  assign aligned = state == LOCKED;

  // HOLDING STAGE
  // Every word waits for the next two FCO words before it is written. A slip is declared on the third missed word
  // in a row, and the two words held then are the other two misses, so all three are dropped and no shifted sample
  // leaves the capture.
  localparam int HELD_WORDS = MISS_LIMIT - 1;
  logic [23:0] word_now;
  logic [23:0] held_word [HELD_WORDS];
  logic [HELD_WORDS-1:0] held_valid;
  logic slip;

  assign word_now = offset ? {word_odd[0], word_odd[1], word_odd[2], word_odd[3]}
                           : {word_even[0], word_even[1], word_even[2], word_even[3]};
  assign slip = !frame_seen && missed_words == 2'(MISS_LIMIT - 1);

  always_ff @(posedge clk_capture)
    if (phase == 2'd0) begin
      held_word[0] <= word_now;
      for (int word = 1; word < HELD_WORDS; word++) held_word[word] <= held_word[word - 1];
    end

  // SAMPLE OUTPUT
  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) begin
      held_valid <= '0;
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= 1'b0;
      if (phase == 2'd0) begin
        if (state != LOCKED || slip) held_valid <= '0;
        else begin
          held_valid <= {held_valid[HELD_WORDS-2:0], 1'b1};
          sample_strobe <= held_valid[HELD_WORDS-1];
        end
      end
    end

  always_ff @(posedge clk_capture)
    if (phase == 2'd0) {sample_i, sample_q} <= held_word[HELD_WORDS-1];

endmodule
