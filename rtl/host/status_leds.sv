// Front-panel LEDs for clock, lock and activity.
module status_leds #(
  parameter int PRESCALE_BITS = 20          // 21 ms at 50 MHz
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       datapath_running,
  input  logic       links_locked,
  input  logic       bus_active,
  input  logic       frame_activity,
  output logic [3:0] led
);

  logic [PRESCALE_BITS-1:0] prescale;
  logic tick;
  logic [1:0] bus_hold;
  logic [1:0] frame_hold;

  assign tick = prescale == '1;

  // Activity is held for one to two prescaler periods so that a single event is visible.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescale <= '0;
      bus_hold <= '0;
      frame_hold <= '0;
      led <= '0;
    end else begin
      prescale <= prescale + 1'b1;

      if (bus_active) bus_hold <= 2'd2;
      else if (tick && bus_hold != 2'd0) bus_hold <= bus_hold - 1'b1;

      if (frame_activity) frame_hold <= 2'd2;
      else if (tick && frame_hold != 2'd0) frame_hold <= frame_hold - 1'b1;

      led <= {frame_hold != 2'd0, bus_hold != 2'd0, links_locked, datapath_running};
    end
  end

endmodule
