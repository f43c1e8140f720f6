// Domain resets, clock-loss hold and recovery, and the deferred eth_tx reset.
module reset_sequencer
  import register_map_pkg::*;
#(
  parameter int LOCK_TIMEOUT_CYCLES = 10000,    // 200 us for PLL_ADC to lock
  parameter int CAPTURE_SETTLE_CYCLES = 256,    // capture runs alone before dsp is released
  parameter int FIFO_HOLDOFF_CYCLES = 32,       // FIFO fault ignored after a capture or dsp reset
  parameter int LOCK_HOLD_CYCLES = 5            // a PLL_ADC lock loss is held this long after lock returns
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       dco_running,
  input  logic       dco_steady,
  output logic       restart_monitor,
  input  logic       pll_adc_locked,            // asynchronous
  input  logic       fifo_window_fault,         // asynchronous
  input  logic       eth_tx_quiet,              // asynchronous
  input  logic [3:0] host_reset,                // capture, dsp, eth_tx, eth_rx

  output logic       reset_pll_adc,
  output logic       reset_capture,
  output logic       reset_dsp,
  output logic       reset_eth_tx,
  output logic       reset_eth_rx,
  output logic       eth_tx_reset_request,
  output logic       dsp_in_reset,              // reset_dsp or a held PLL_ADC lock loss, synchronous

  output logic       loss_event,
  output logic       recovered_event,
  output logic       fifo_fault_event,
  output logic [31:0] status                    // RESET_STATUS word
);

  typedef enum logic [2:0] {
    STATE_WAIT_STEADY = 3'd0,
    STATE_WAIT_LOCK = 3'd1,
    STATE_CAPTURE_RELEASED = 3'd2,
    STATE_RUNNING = 3'd3
  } state_t;

  typedef enum logic [1:0] {
    ETH_IDLE,
    ETH_PENDING,
    ETH_RESET,
    ETH_DRAIN
  } eth_state_t;

  // PLL_ADC LOCK LOSS
  // The clocks module resets dsp on the lock loss itself, before this sequencer can react.
  // The loss therefore sets this chain asynchronously, and the chain holds it for
  // LOCK_HOLD_CYCLES after lock returns, so a glitch too short for a synchronizer still
  // reaches the sequence below. The chain output changes between clock edges and reaches
  // ctrl logic only through sync_inputs, because flops that sampled it directly could take
  // different values at the edge where it rises. Five cycles cover the two in which the
  // sequencer raises reset_dsp after the synchronizer.
  (* async_reg = "true" *) logic [LOCK_HOLD_CYCLES-1:0] unlock_hold;
  logic lock_lost;
  logic pll_unlocked;

  assign lock_lost = rst || !pll_adc_locked;

  always_ff @(posedge clk or posedge lock_lost) begin
    if (lock_lost) unlock_hold <= '1;
    else unlock_hold <= {unlock_hold[LOCK_HOLD_CYCLES-2:0], 1'b0};
  end

  assign pll_unlocked = unlock_hold[LOCK_HOLD_CYCLES-1];

  // INPUT SYNCHRONIZERS
  logic pll_unlocked_sync;
  logic pll_locked;
  logic fifo_fault;
  logic quiet;

  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b100)) sync_inputs (
    .clk, .rst,
    .d({pll_unlocked, fifo_window_fault, eth_tx_quiet}),
    .q({pll_unlocked_sync, fifo_fault, quiet})
  );

  assign pll_locked = !pll_unlocked_sync;
  assign dsp_in_reset = reset_dsp || pll_unlocked_sync;

  // FIFO FAULT QUALIFICATION
  // The FIFO gates its own fault, but its level arrives here late, so ctrl also ignores it
  // while capture or dsp is in reset, by request or by lock loss, and for a short time after.
  logic [$clog2(FIFO_HOLDOFF_CYCLES+1)-1:0] holdoff;
  logic fifo_armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) holdoff <= '0;
    else if (reset_capture || dsp_in_reset) holdoff <= '0;
    else if (holdoff != ($bits(holdoff))'(FIFO_HOLDOFF_CYCLES)) holdoff <= holdoff + 1'b1;
  end

  assign fifo_armed = holdoff == ($bits(holdoff))'(FIFO_HOLDOFF_CYCLES);

  // CLOCK-LOSS SEQUENCE
  state_t state;
  logic [$clog2(LOCK_TIMEOUT_CYCLES+1)-1:0] timer;
  logic clock_lost;
  logic [2:0] cause;
  logic [2:0] cause_now;
  logic [2:0] cause_in_loss;

  assign cause_now = {fifo_fault && fifo_armed, !pll_locked, !dco_running};

  // CAUSES DURING A LOSS
  // A stopped DCO drains the FIFO well before the 1 us time-out, so the first cause is often not
  // the only one. Every cause seen until dsp is released is added. A missing lock counts only in
  // state 2, because the sequencer itself holds PLL_ADC in reset before that.
  assign cause_in_loss = {1'b0, state == STATE_CAPTURE_RELEASED && !pll_locked, !dco_running};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= STATE_WAIT_STEADY;
      timer <= '0;
      clock_lost <= 1'b0;
      cause <= '0;
      loss_event <= 1'b0;
      recovered_event <= 1'b0;
      fifo_fault_event <= 1'b0;
    end else begin
      loss_event <= 1'b0;
      recovered_event <= 1'b0;
      fifo_fault_event <= 1'b0;
      timer <= timer + 1'b1;
      if (clock_lost) cause <= cause | cause_in_loss;

      unique case (state)
        STATE_WAIT_STEADY: begin
          timer <= '0;
          if (dco_steady) state <= STATE_WAIT_LOCK;
        end

        STATE_WAIT_LOCK: begin
          if (!dco_running || timer == ($bits(timer))'(LOCK_TIMEOUT_CYCLES)) begin
            state <= STATE_WAIT_STEADY;
          end else if (pll_locked) begin
            state <= STATE_CAPTURE_RELEASED;
            timer <= '0;
          end
        end

        STATE_CAPTURE_RELEASED: begin
          if (cause_now[1:0] != 2'b00) begin
            state <= STATE_WAIT_STEADY;
          end else if (timer == ($bits(timer))'(CAPTURE_SETTLE_CYCLES)) begin
            state <= STATE_RUNNING;
            clock_lost <= 1'b0;
            recovered_event <= clock_lost;
          end
        end

        STATE_RUNNING: begin
          timer <= '0;
          if (cause_now != 3'b000) begin
            state <= STATE_WAIT_STEADY;
            clock_lost <= 1'b1;
            cause <= cause_now;
            loss_event <= 1'b1;
            fifo_fault_event <= cause_now[2];
          end
        end

        default: state <= STATE_WAIT_STEADY;
      endcase
    end
  end

  // Every return to the wait restarts the 100 us, so a short gap that only PLL_ADC
  // noticed is still followed by a full steady period.
  always_comb begin
    unique case (state)
      STATE_WAIT_LOCK: restart_monitor = !dco_running || timer == ($bits(timer))'(LOCK_TIMEOUT_CYCLES);
      STATE_CAPTURE_RELEASED: restart_monitor = cause_now[1:0] != 2'b00;
      STATE_RUNNING: restart_monitor = cause_now != 3'b000;
      default: restart_monitor = 1'b0;
    endcase
  end

  // DEFERRED ETH_TX RESET
  eth_state_t eth_state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eth_state <= ETH_IDLE;
      eth_tx_reset_request <= 1'b0;
    end else begin
      unique case (eth_state)
        ETH_IDLE: begin
          if (host_reset[2]) begin
            eth_tx_reset_request <= 1'b1;
            eth_state <= ETH_PENDING;
          end
        end

        ETH_PENDING: begin
          if (!host_reset[2]) begin
            eth_tx_reset_request <= 1'b0;
            eth_state <= ETH_DRAIN;
          end else if (quiet) begin
            eth_state <= ETH_RESET;
          end
        end

        ETH_RESET: begin
          if (!host_reset[2]) begin
            eth_tx_reset_request <= 1'b0;
            eth_state <= ETH_DRAIN;
          end
        end

        ETH_DRAIN: begin
          if (!quiet) eth_state <= ETH_IDLE;
        end

        default: eth_state <= ETH_IDLE;
      endcase
    end
  end

  // RESET OUTPUTS
  // Every reset leaves a flop, because these nets drive asynchronous resets.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_pll_adc <= 1'b1;
      reset_capture <= 1'b1;
      reset_dsp <= 1'b1;
      reset_eth_tx <= 1'b1;
      reset_eth_rx <= 1'b1;
    end else begin
      reset_pll_adc <= state == STATE_WAIT_STEADY;
      reset_capture <= state == STATE_WAIT_STEADY || state == STATE_WAIT_LOCK || host_reset[0];
      reset_dsp <= state != STATE_RUNNING || host_reset[1];
      reset_eth_tx <= eth_state == ETH_RESET;
      reset_eth_rx <= host_reset[3];
    end
  end

  // STATUS WORD
  always_comb begin
    status = '0;
    status[RESET_STATUS_CAPTURE_IN_RESET_LSB] = reset_capture;
    status[RESET_STATUS_DSP_IN_RESET_LSB] = reset_dsp;
    status[RESET_STATUS_ETH_TX_IN_RESET_LSB] = reset_eth_tx;
    status[RESET_STATUS_ETH_RX_IN_RESET_LSB] = reset_eth_rx;
    status[RESET_STATUS_ETH_TX_RESET_PENDING_LSB] = eth_state == ETH_PENDING;
    status[RESET_STATUS_PLL_ADC_IN_RESET_LSB] = reset_pll_adc;
    status[RESET_STATUS_PLL_ADC_LOCKED_LSB] = pll_locked;
    status[RESET_STATUS_DCO_RUNNING_LSB] = dco_running;
    status[RESET_STATUS_CLOCK_LOST_LSB] = clock_lost;
    status[RESET_STATUS_FIFO_WINDOW_FAULT_LSB] = fifo_fault;
    status[RESET_STATUS_SEQUENCER_STATE_LSB +: RESET_STATUS_SEQUENCER_STATE_WIDTH] = state;
    status[RESET_STATUS_CAUSE_DCO_STOP_LSB] = cause[0];
    status[RESET_STATUS_CAUSE_PLL_UNLOCK_LSB] = cause[1];
    status[RESET_STATUS_CAUSE_FIFO_WINDOW_LSB] = cause[2];
  end

endmodule
