// Three demodulation passes with two cancellation stages, all in the dsp domain.
module receiver_core
  import fsic_pkg::*;
#(
  localparam int RESET_LEGS = LINKS * PASSES + LINKS + STAGES * LINKS + STAGES
) (
  input  logic                         clk,
  input  logic [RESET_LEGS-1:0]        rst,             // one per unit, released together

  input  sample_stream_t               composite,
  input  sample_stream_t [LINKS-1:0]   composite_copies,  // pass 1 input, own strobe and index per link

  input  logic [LINKS-1:0]             link_enable,
  input  logic [STAGES*LINKS-1:0]      remod_enable,    // bit 4 x (stage - 1) + link
  input  logic                         pilot_only,
  input  logic [3:0]                   slots_per_frame,
  input  logic [13:0]                  delay_d1,
  input  logic [13:0]                  delay_d2,

  output symbol_stream_t [LINKS-1:0]   pass3_symbols,
  output logic [LINKS-1:0][PASSES-1:0] demod_locked,    // [link][pass - 1]
  output logic [LINKS-1:0]             estimator_acquired,
  output logic [STAGES*LINKS-1:0]      misalign_event,  // bit 4 x (stage - 1) + link
  output logic [STAGES*LINKS-1:0]      late_event,

  // SNAPSHOT TAPS
  output sample_stream_t [STAGES*LINKS-1:0] residual_tap  // 4 x (stage - 1) + link
);

  // STREAMS BETWEEN UNITS
  sample_stream_t pass_input [LINKS][PASSES];     // demodulator input of each link and pass
  symbol_stream_t decisions [LINKS][PASSES];
  demod_meas_t    meas [LINKS][PASSES];
  demod_assist_t  assist [LINKS][PASSES];
  remod_param_t   param [LINKS][STAGES];
  remod_request_t request [STAGES];
  sample_stream_t remodulated [STAGES][LINKS];
  sample_stream_t residual [STAGES][LINKS];
  sample_stream_t composite_delayed [STAGES];
  logic [LINKS-1:0] misalign [STAGES];

  /* verilator lint_off PINCONNECTEMPTY */

  // PASS INPUTS
  // Pass 1 sees the composite, pass 2 and 3 the residual of the stage before, which leaves out the other three links.
  for (genvar link = 0; link < LINKS; link++) begin : g_pass_input
    assign pass_input[link][0] = composite_copies[link];
    assign pass_input[link][1] = residual[0][link];
    assign pass_input[link][2] = residual[1][link];
  end

  // DEMODULATORS
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar pass = 1; pass <= PASSES; pass++) begin : g_pass
      // Every unit takes its configuration through its own register, so that the die-wide
      // configuration nets end at a flip-flop. keep stops Yosys merging the copies.
      logic       enable_local;
      logic [3:0] slots_local;

      (* keep *) always_ff @(posedge clk) begin
        enable_local <= link_enable[link];
        slots_local  <= slots_per_frame;
      end

      link_demodulator #(.LINK(link), .PASS(pass)) u_demodulator (
        .clk,
        .rst             (rst[PASSES*link + pass-1]),
        .samples         (pass_input[link][pass-1]),
        .assist          (assist[link][pass-1]),
        .enable          (enable_local),
        .slots_per_frame (slots_local),
        .symbols         (decisions[link][pass-1]),
        .meas            (meas[link][pass-1]),
        .locked          (demod_locked[link][pass-1]),
        .snr             ()
      );
    end

    // ESTIMATOR
    logic       estimator_enable;
    logic [3:0] estimator_slots;

    (* keep *) always_ff @(posedge clk) begin
      estimator_enable <= link_enable[link];
      estimator_slots  <= slots_per_frame;
    end

    estimator #(.LINK(link)) u_estimator (
      .clk,
      .rst             (rst[LINKS*PASSES + link]),
      .pass_input      (pass_input[link]),
      .meas            (meas[link]),
      .enable          (estimator_enable),
      .slots_per_frame (estimator_slots),
      .assist          (assist[link]),
      .param           (param[link]),
      .acquired        (estimator_acquired[link]),
      .state           ()
    );

    assign pass3_symbols[link] = decisions[link][PASSES-1];
  end

  // CANCELLATION STAGES
  // Stage 1 works on the composite and the pass-1 decisions, stage 2 on the delayed composite and the pass-2 decisions.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    for (genvar link = 0; link < LINKS; link++) begin : g_remodulator
      logic enable_local, pilot_only_local;

      (* keep *) always_ff @(posedge clk) begin
        enable_local     <= remod_enable[LINKS*(stage-1) + link];
        pilot_only_local <= pilot_only;
      end

      remodulator #(.LINK(link), .STAGE(stage)) u_remodulator (
        .clk,
        .rst         (rst[LINKS*PASSES + LINKS + LINKS*(stage-1) + link]),
        .symbols     (decisions[link][stage-1]),
        .param       (param[link][stage-1]),
        .enable      (enable_local),
        .pilot_only  (pilot_only_local),
        .request     (request[stage-1]),
        .remodulated (remodulated[stage-1][link]),
        .late_event  (late_event[LINKS*(stage-1) + link])
      );

      assign misalign_event[LINKS*(stage-1) + link] = misalign[stage-1][link];
    end

    logic [13:0] delay_local;

    (* keep *) always_ff @(posedge clk) delay_local <= stage == 1 ? delay_d1 : delay_d2;

    residual_subtractor #(.STAGE(stage)) u_subtractor (
      .clk,
      .rst               (rst[LINKS*PASSES + LINKS + STAGES*LINKS + stage-1]),
      .composite         (stage == 1 ? composite : composite_delayed[0]),
      .delay             (delay_local),
      .request           (request[stage-1]),
      .remodulated       (remodulated[stage-1]),
      .residual          (residual[stage-1]),
      .residual_all      (),
      .composite_delayed (composite_delayed[stage-1]),
      .misalign_event    (misalign[stage-1])
    );
  end

  /* verilator lint_on PINCONNECTEMPTY */

  // SNAPSHOT TAPS
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_residual_tap
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      assign residual_tap[LINKS*stage + link] = residual[stage][link];
    end
  end

endmodule
