// ADC clock presence check from the toggles of the dco_monitor divider.
module clock_monitor #(
  parameter int LOSS_CYCLES = 50,          // 1 us of ctrl cycles without a toggle
  parameter int STEADY_CYCLES = 5000       // 100 us without such a gap
) (
  input  logic clk,
  input  logic rst,
  input  logic dco_toggle,                 // divider output, asynchronous to clk
  input  logic restart,                    // a loss was declared, count steady time again
  output logic dco_running,
  output logic dco_steady
);

  logic toggle_sync;
  logic toggle_previous;
  logic toggled;
  logic [$clog2(LOSS_CYCLES+1)-1:0] gap;
  logic [$clog2(STEADY_CYCLES+1)-1:0] steady;

  cdc_sync sync_toggle (.clk, .rst, .d(dco_toggle), .q(toggle_sync));

  assign toggled = toggle_sync != toggle_previous;

  // GAP AND STEADY TIMERS
  // The gap timer starts expired, so nothing counts as running before the first toggle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_previous <= 1'b0;
      gap <= ($bits(gap))'(LOSS_CYCLES);
      steady <= '0;
      dco_running <= 1'b0;
      dco_steady <= 1'b0;
    end else begin
      toggle_previous <= toggle_sync;

      if (toggled) gap <= '0;
      else if (gap != ($bits(gap))'(LOSS_CYCLES)) gap <= gap + 1'b1;

      if (!dco_running || restart) steady <= '0;
      else if (steady != ($bits(steady))'(STEADY_CYCLES)) steady <= steady + 1'b1;

      dco_running <= toggled || gap < ($bits(gap))'(LOSS_CYCLES - 1);
      dco_steady <= dco_running && !restart && steady == ($bits(steady))'(STEADY_CYCLES);
    end
  end

endmodule
