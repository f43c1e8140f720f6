// DC removal, IQ imbalance correction and gain of the composite samples.
module iq_correction
  import fsic_pkg::*;
#(
  parameter int DC_SHIFT = 14,        // DC tracking time constant, 2^14 samples (410 us)
  parameter int COPIES = 1            // copies of the output stream for distant readers
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  sample_phase,
  input  logic [15:0]           sample_index,
  input  logic signed [11:0]    adc_i,
  input  logic signed [11:0]    adc_q,

  input  logic                  dc_removal,
  input  logic signed [15:0]    iq_gain,    // Q amplitude correction, 2^-15 units
  input  logic signed [15:0]    iq_phase,   // quadrature correction, 2^-15 units
  input  logic [15:0]           gain,       // 2^-12 units, 0x1000 is unity

  output sample_stream_t        samples,
  output sample_stream_t [COPIES-1:0] sample_copies
);

  localparam int DEPTH = 5;           // pipeline registers from input to output
  localparam int W = SAMPLE_WIDTH;

  function automatic logic signed [W-1:0] saturate(input logic signed [39:0] value);
    if (value > 40'sd131071) return W'(131071);
    if (value < -40'sd131072) return W'(-131072);
    return value[W-1:0];
  endfunction

  // STROBE AND INDEX PIPELINE
  logic [DEPTH-1:0] strobe_pipe;
  logic [DEPTH-1:0][15:0] index_pipe;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) strobe_pipe <= '0;
    else strobe_pipe <= {strobe_pipe[DEPTH-2:0], sample_phase};

  (* keep *) always_ff @(posedge clk) begin
    index_pipe[0] <= sample_index;
    for (int stage = 1; stage < DEPTH; stage++) index_pipe[stage] <= index_pipe[stage - 1];
  end

  // STROBE AND INDEX COPIES
  // Each copy loads what the last pipeline stage loads, so that a reader across the die gets its own
  // register placed next to it and no extra cycle. Every copy is a block of its own with keep,
  // because Yosys merges equal bits of one register and equal registers without it.
  logic [COPIES-1:0]       strobe_copy;
  logic [COPIES-1:0][15:0] index_copy;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy_register
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) strobe_copy[copy] <= 1'b0;
      else strobe_copy[copy] <= strobe_pipe[DEPTH-2];

    (* keep *) always_ff @(posedge clk) index_copy[copy] <= index_pipe[DEPTH-2];
  end

  // DC REMOVAL
  // The accumulator holds the DC estimate scaled by 2^DC_SHIFT and moves by the corrected sample each time.
  logic signed [W-1:0] scaled_i;
  logic signed [W-1:0] scaled_q;
  logic signed [W+DC_SHIFT-1:0] dc_accumulator_i;
  logic signed [W+DC_SHIFT-1:0] dc_accumulator_q;
  logic signed [W-1:0] dc_i;
  logic signed [W-1:0] dc_q;
  logic signed [W-1:0] centred_i;
  logic signed [W-1:0] centred_q;

  assign scaled_i = W'(adc_i) <<< ADC_TO_SAMPLE_SHIFT;
  assign scaled_q = W'(adc_q) <<< ADC_TO_SAMPLE_SHIFT;
  assign dc_i = W'(dc_accumulator_i >>> DC_SHIFT);
  assign dc_q = W'(dc_accumulator_q >>> DC_SHIFT);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dc_accumulator_i <= '0;
      dc_accumulator_q <= '0;
    end else if (!dc_removal) begin
      dc_accumulator_i <= '0;
      dc_accumulator_q <= '0;
    end else if (sample_phase) begin
      dc_accumulator_i <= dc_accumulator_i + (W+DC_SHIFT)'(scaled_i - dc_i);
      dc_accumulator_q <= dc_accumulator_q + (W+DC_SHIFT)'(scaled_q - dc_q);
    end

  // The difference of two values within +/-2^15 cannot leave the 18-bit range.
  always_ff @(posedge clk) begin
    centred_i <= scaled_i - dc_i;
    centred_q <= scaled_q - dc_q;
  end

  // IQ IMBALANCE PRODUCTS
  logic signed [33:0] gain_product;
  logic signed [33:0] phase_product;
  logic signed [W-1:0] product_i;
  logic signed [W-1:0] product_q;

  always_ff @(posedge clk) begin
    gain_product <= iq_gain * centred_q;
    phase_product <= iq_phase * centred_i;
    product_i <= centred_i;
    product_q <= centred_q;
  end

  // IQ IMBALANCE SUM
  logic signed [34:0] correction;
  logic signed [W-1:0] balanced_i;
  logic signed [W-1:0] balanced_q;

  assign correction = 35'(gain_product) + 35'(phase_product) + 35'sd16384;

  always_ff @(posedge clk) begin
    balanced_i <= product_i;
    balanced_q <= saturate(40'(product_q) + 40'(correction >>> 15));
  end

  // GAIN
  logic signed [35:0] gained_i;
  logic signed [35:0] gained_q;
  logic signed [16:0] gain_signed;

  assign gain_signed = {1'b0, gain};

  always_ff @(posedge clk) begin
    gained_i <= gain_signed * balanced_i;
    gained_q <= gain_signed * balanced_q;
  end

  // OUTPUT
  logic signed [W-1:0] out_i;
  logic signed [W-1:0] out_q;

  always_ff @(posedge clk) begin
    out_i <= saturate(40'(gained_i + 36'sd2048) >>> 12);
    out_q <= saturate(40'(gained_q + 36'sd2048) >>> 12);
  end

  assign samples = '{strobe: strobe_pipe[DEPTH-1], index: index_pipe[DEPTH-1], i: out_i, q: out_q};

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign sample_copies[copy] = '{strobe: strobe_copy[copy], index: index_copy[copy], i: out_i, q: out_q};
  end

endmodule
