// Sample FIFO strobe parity across capture restarts with the DCO phase moved each time.
`timescale 1ns / 1ps
module tb_sample_phase;

  localparam real DSP_HALF_NS = 6.25;
  localparam real DCO_HALF_NS = 25.0 / 6.0;
  localparam int TRIALS = 24;

  // CLOCKS
  // The DCO pauses for a fraction of a cycle during each capture reset, so the writer restarts
  // at a new phase against the dsp clock, as after a DCO phase jump.
  logic clk_capture = 1'b0;
  logic clk_dsp = 1'b0;
  real dco_pause = 0.0;

  always #(DSP_HALF_NS) clk_dsp = ~clk_dsp;

  always begin
    #(DCO_HALF_NS);
    clk_capture = ~clk_capture;
    if (!clk_capture && dco_pause > 0.0) begin
      #(dco_pause);
      dco_pause = 0.0;
    end
  end

  // RESETS
  logic rst_capture = 1'b1;
  logic rst_dsp = 1'b1;

  // ADC WORDS
  // sample_strobe on every third capture cycle, I counts samples and Q is its complement.
  logic [1:0] strobe_count = '0;
  logic sample_strobe;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q;

  always_ff @(posedge clk_capture or posedge rst_capture)
    if (rst_capture) strobe_count <= '0;
    else strobe_count <= (strobe_count == 2'd2) ? 2'd0 : strobe_count + 2'd1;

  assign sample_strobe = !rst_capture && strobe_count == 2'd2;
  assign sample_q = ~sample_i;

  always_ff @(posedge clk_capture)
    if (sample_strobe) sample_i <= sample_i + 12'd1;

  // DUT
  logic sample_phase, centred, window_fault;
  logic [15:0] sample_index;
  logic [11:0] out_i, out_q;
  logic [4:0] level;

  sample_fifo dut (
    .clk_capture, .rst_capture, .sample_strobe, .sample_i, .sample_q,
    .clk_dsp, .rst_dsp, .sample_phase, .sample_index, .out_i, .out_q, .centred, .window_fault, .level
  );

  // CHECKER
  // One parity from the dsp reset on, a strobe every second cycle once the first sample is out, the index
  // one up at every strobe, zero fills only after a capture reset, real samples rising and paired with Q.
  int errors = 0;
  int strobes = 0;
  int fills = 0;
  int samples = 0;
  int off_parity = 0;
  int missed_slots = 0;
  int first_parity = -1;
  int cycles_since_strobe = 0;
  bit cycle_odd = 1'b0;
  bit seen = 1'b0;
  logic [15:0] last_index;
  logic [11:0] last_i;

  always @(posedge clk_dsp) begin
    if (rst_dsp) begin
      cycle_odd <= 1'b0;
      first_parity <= -1;
      seen <= 1'b0;
      cycles_since_strobe <= 0;
    end else begin
      cycle_odd <= !cycle_odd;
      cycles_since_strobe <= sample_phase ? 1 : cycles_since_strobe + 1;
      if (seen && !sample_phase && cycles_since_strobe >= 2) begin
        missed_slots++;
        errors++;
        if (missed_slots <= 5) $display("%t ERROR no strobe %0d cycles after the last one", $realtime,
                                        cycles_since_strobe + 1);
      end
      if (sample_phase) begin
        strobes++;
        if (first_parity < 0) first_parity <= int'(cycle_odd);
        else if (int'(cycle_odd) != first_parity) begin
          off_parity++;
          errors++;
          if (off_parity <= 5) $display("%t ERROR strobe on the other cycle parity", $realtime);
        end
        if (seen && sample_index !== last_index + 16'd1) begin
          errors++;
          $display("%t ERROR index %0d after %0d", $realtime, sample_index, last_index);
        end
        if (!centred) begin
          fills++;
          if (!seen || out_i !== '0 || out_q !== '0) begin
            errors++;
            $display("%t ERROR fill %0d %0d, %0s", $realtime, out_i, out_q, seen ? "not zero" : "before any sample");
          end
        end else begin
          if (out_q !== ~out_i || (seen && out_i == last_i)) begin
            errors++;
            $display("%t ERROR sample %0d %0d after I %0d", $realtime, out_i, out_q, last_i);
          end
          samples++;
          last_i <= out_i;
        end
        seen <= 1'b1;
        last_index <= sample_index;
      end
      if (window_fault) begin
        errors++;
        $display("%t ERROR window fault", $realtime);
      end
    end
  end

  // SCENARIO
  task automatic wait_samples(input int count);
    int target;
    real deadline;
    target = samples + count;
    deadline = $realtime + count * 25.0 + 5000.0;
    while (samples < target && $realtime < deadline) #(25.0);
    if (samples < target) begin
      errors++;
      $display("%t ERROR %0d of %0d samples after the restart", $realtime, count - (target - samples), count);
    end
  endtask

  initial begin
    #(50.0);
    rst_capture = 1'b0;
    #(37.0);
    rst_dsp = 1'b0;
    wait_samples(400);

    // capture reset alone in mid-traffic, a different DCO phase every time
    for (int trial = 0; trial < TRIALS; trial++) begin
      #(3.7 * trial);
      rst_capture = 1'b1;
      dco_pause = 0.53 * trial;
      #(200.0 + 11.0 * trial);
      @(negedge clk_capture);
      rst_capture = 1'b0;
      wait_samples(200);
    end

    // dsp reset alone, a new parity may follow it
    @(posedge clk_dsp);
    rst_dsp = 1'b1;
    #(100.0);
    @(negedge clk_dsp);
    rst_dsp = 1'b0;
    wait_samples(200);

    $display("%0d strobes, %0d zero fills, %0d capture restarts, %0d parity changes, %0d missed slots, %0d errors",
             strobes, fills, TRIALS, off_parity, missed_slots, errors);
    if (fills == 0) begin
      errors++;
      $display("ERROR no zero fill seen across %0d capture restarts", TRIALS);
    end
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
