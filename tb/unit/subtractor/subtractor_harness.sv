// Field-level ports around one residual subtractor for the unit testbench.
module subtractor_harness
  import fsic_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        rst,

  // COMPOSITE IN
  input  logic        composite_strobe,
  input  logic [15:0] composite_index,
  input  logic [17:0] composite_i,
  input  logic [17:0] composite_q,
  input  logic [13:0] delay,

  // REMODULATOR SIDE
  output logic        request_strobe,
  output logic [15:0] request_index,
  input  logic        answer_strobe [LINKS],
  input  logic [15:0] answer_index [LINKS],
  input  logic [17:0] answer_i [LINKS],
  input  logic [17:0] answer_q [LINKS],

  // OUTPUTS, residual 0 to 3, then residual_all and composite_delayed
  output logic        out_strobe [LINKS + 2],
  output logic [15:0] out_index [LINKS + 2],
  output logic [17:0] out_i [LINKS + 2],
  output logic [17:0] out_q [LINKS + 2],
  output logic [3:0]  misalign_event
);

  sample_stream_t composite;
  remod_request_t request;
  sample_stream_t remodulated [LINKS];
  sample_stream_t residual [LINKS];
  sample_stream_t residual_all;
  sample_stream_t composite_delayed;
  sample_stream_t outputs [LINKS + 2];

  assign composite = '{strobe: composite_strobe, index: composite_index, i: composite_i, q: composite_q};

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    assign remodulated[k] = '{strobe: answer_strobe[k], index: answer_index[k], i: answer_i[k], q: answer_q[k]};
    assign outputs[k] = residual[k];
  end
  assign outputs[LINKS] = residual_all;
  assign outputs[LINKS + 1] = composite_delayed;

  residual_subtractor #(.STAGE(STAGE)) dut (
    .clk, .rst, .composite, .delay, .request, .remodulated, .residual, .residual_all,
    .composite_delayed, .misalign_event
  );

  assign request_strobe = request.strobe;
  assign request_index = request.index;

  // A planted fault for the testbench's own check, flipping one bit now and then
`ifdef PLANT_FAULT
  localparam logic [17:0] FLIP = 18'd1;
`else
  localparam logic [17:0] FLIP = 18'd0;
`endif

  for (genvar k = 0; k < LINKS + 2; k++) begin : g_out
    assign out_strobe[k] = outputs[k].strobe;
    assign out_index[k] = outputs[k].index;
    assign out_i[k] = outputs[k].i ^ (outputs[k].index[6:0] == 7'd0 && k == 2 ? FLIP : 18'd0);
    assign out_q[k] = outputs[k].q;
  end

endmodule
