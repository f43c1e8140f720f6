// With every step within its budget below, an engine run takes at most 165 of the 172 cycles from
// its start to the commit of its results. A commit must find the engine in WAIT for seven cycles or
// more and no step of the run over its budget, so that a step past its budget fails whether or not
// the test data reach the worst case. A start that does not find the engine in IDLE counts no WAIT
// cycles, because the engine would then commit the results of an older run.
localparam int ENGINE_MARGIN = 7;

logic [3:0] engine_state, engine_state_last;
logic [7:0] step_cycles, step_cycles_last;   // cycles in the present state, this one included
logic [7:0] step_budget;                     // zero in IDLE and WAIT, which have none
logic [7:0] engine_wait;                     // cycles in WAIT since the latest start, before this one
logic       engine_started;                  // the latest start found the engine in IDLE
logic       engine_over;                     // a step of this run went over its budget

assign engine_state = `ENGINE.state;
assign step_cycles = engine_state != engine_state_last ? 8'd1 : step_cycles_last == '1 ? '1 : step_cycles_last + 8'd1;

always_comb begin
  unique case (engine_state)
    `ENGINE.SQUARE:     step_budget = 8'd24;
    `ENGINE.LOG_POWER:  step_budget = 8'd16;
    `ENGINE.LOG_SPREAD: step_budget = 8'd15;
    `ENGINE.SCALE:      step_budget = 8'd12;
    `ENGINE.LOAD:       step_budget = 8'd10;
    `ENGINE.DIVIDE:     step_budget = 8'd29;
    `ENGINE.ALIGN:      step_budget = 8'd14;
    `ENGINE.IDLE, `ENGINE.WAIT: step_budget = 8'd0;
    default:                     step_budget = 8'd1;    // SNR, LOCK, STORE, PREPARE
  endcase
end

initial begin
  engine_commits = '0;
  engine_late_commits = '0;
  engine_budget_commits = '0;
  engine_least_wait = '1;
end

always_ff @(posedge clk) begin
  engine_state_last <= engine_state;
  step_cycles_last <= step_cycles;

  if (rst) begin
    engine_wait <= '0;
    engine_started <= 1'b0;
    engine_over <= 1'b0;
  end else begin
    if (`ENGINE.start) begin
      engine_wait <= '0;
      engine_started <= engine_state == `ENGINE.IDLE;
      engine_over <= 1'b0;
    end else begin
      if (engine_state != `ENGINE.WAIT) engine_wait <= '0;
      else if (engine_started && engine_wait != '1) engine_wait <= engine_wait + 8'd1;
      if (step_budget != '0 && step_cycles > step_budget) engine_over <= 1'b1;
    end

    if (`ENGINE.commit) begin
      engine_commits <= engine_commits + 1;
      if (engine_over) engine_budget_commits <= engine_budget_commits + 1;
      if (32'(engine_wait) < engine_least_wait) engine_least_wait <= 32'(engine_wait);
      assert (engine_state == `ENGINE.WAIT && engine_wait >= 8'(ENGINE_MARGIN) && !engine_over)
        else engine_late_commits <= engine_late_commits + 1;
    end
  end
end

// LONGEST STEPS
// Bytes from the bottom: squares, log of P, log of S, SNR scale, dividend, division, alignment, and
// the whole run from its start to WAIT. engine_latest holds the run in progress, the longer of its
// two dividends and divisions, and engine_longest the longest of every run.
logic [7:0]  engine_elapsed;   // cycles since the latest start
logic [63:0] engine_latest, engine_step_end;

initial engine_longest = '0;

always_comb begin
  engine_step_end = engine_latest;
  if (engine_state != engine_state_last) begin
    unique case (engine_state_last)
      `ENGINE.SQUARE:     engine_step_end[7:0] = step_cycles_last;
      `ENGINE.LOG_POWER:  engine_step_end[15:8] = step_cycles_last;
      `ENGINE.LOG_SPREAD: engine_step_end[23:16] = step_cycles_last;
      `ENGINE.SCALE:      engine_step_end[31:24] = step_cycles_last;
      `ENGINE.LOAD:       if (step_cycles_last > engine_latest[39:32]) engine_step_end[39:32] = step_cycles_last;
      `ENGINE.DIVIDE:     if (step_cycles_last > engine_latest[47:40]) engine_step_end[47:40] = step_cycles_last;
      `ENGINE.ALIGN:      engine_step_end[55:48] = step_cycles_last;
      default: ;
    endcase
    if (engine_state == `ENGINE.WAIT && engine_started) engine_step_end[63:56] = engine_elapsed;
  end
end

always_ff @(posedge clk) begin
  if (`ENGINE.start) engine_elapsed <= 8'd1;
  else if (engine_elapsed != '1) engine_elapsed <= engine_elapsed + 8'd1;

  if (rst || `ENGINE.start) begin
    engine_latest <= '0;
  end else begin
    engine_latest <= engine_step_end;
    for (int k = 0; k < 8; k++)
      if (engine_step_end[8 * k +: 8] > engine_longest[8 * k +: 8]) engine_longest[8 * k +: 8] <= engine_step_end[8 * k +: 8];
  end
end
