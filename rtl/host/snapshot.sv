// Snapshot of 8,192 samples of one tap, written on dsp and read by the host on ctrl.
module snapshot
  import fsic_pkg::*;
  import register_map_pkg::*;
#(
  localparam int TAPS = 1 + STAGES * LINKS,
  localparam int DEPTH = SNAPSHOT_WINDOW_WORDS,
  localparam int WINDOW_BITS = $clog2(DEPTH),
  localparam int ID_WIDTH = 3
) (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  // REGISTER BUS
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        selected,                // bus_address belongs to the snapshot
  output logic        read_valid,
  output logic [31:0] read_data,

  // CTRL STATUS
  input  logic        dsp_in_reset,            // ctrl's synchronous view of the dsp reset
  input  logic        capture_in_reset,        // ctrl request of the capture reset
  output logic        done_event,              // one cycle, sets INT_STATUS.snapshot_done
  output logic        rejected,                // one cycle, a write with a reserved tap

  // DSP DOMAIN
  input  logic                  clk_dsp,
  input  logic                  rst_dsp,
  input  sample_stream_t [TAPS-1:0] taps       // 0 composite, 1 + 4 x (stage - 1) + link residual
);

  typedef struct packed {
    logic [ID_WIDTH-1:0]    id;
    logic                   immediate;
    logic [3:0]             tap;
    logic [INDEX_WIDTH-1:0] start;
  } arm_t;

  typedef struct packed {
    logic [ID_WIDTH-1:0]    id;
    logic                   capturing;
    logic                   done;
    logic                   clipped;
    logic                   gap;
    logic [INDEX_WIDTH-1:0] first_index;
  } report_t;

  // STORAGE
  // Written only by dsp and read only by ctrl, so the block has no fabric path between the clocks.
  (* ram_style = "block" *) logic [23:0] memory [DEPTH];
  logic                     write_enable;
  logic [WINDOW_BITS-1:0]   write_address;
  logic [23:0]              write_data;
  logic [23:0]              array_data;

  always_ff @(posedge clk_dsp)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk_ctrl)
    array_data <= memory[bus_address[WINDOW_BITS-1:0]];

  // CTRL SIDE

  // ADDRESS DECODE
  logic window_selected;
  logic control_write;
  logic tap_reserved;

  assign window_selected = bus_address[15:WINDOW_BITS] == ADDR_SNAPSHOT_WINDOW[15:WINDOW_BITS];
  assign selected = window_selected || bus_address == ADDR_SNAPSHOT_CONTROL
                    || bus_address == ADDR_SNAPSHOT_START || bus_address == ADDR_SNAPSHOT_STATUS;
  assign control_write = bus_write && bus_address == ADDR_SNAPSHOT_CONTROL;
  assign tap_reserved = bus_write_data[SNAPSHOT_CONTROL_TAP_LSB +: 4] >= 4'(TAPS);

  // REGISTERS AND STATUS
  logic [3:0]             tap;
  logic                   immediate;
  logic [INDEX_WIDTH-1:0] start;
  logic [ID_WIDTH-1:0]    arm_id;
  arm_t                   arm_next;                // settings of the last arm, until sent
  logic                   pending;                 // armed, not yet sent to dsp
  logic                   sent;                    // armed, sent, first sample not yet reported
  logic                   capturing;
  logic                   done;
  logic                   aborted;
  logic                   clipped;
  logic                   gap;
  logic                   capture_reset;
  logic [INDEX_WIDTH-1:0] first_index;

  // ARM CHANNEL TO DSP
  // Held bus with a toggle. While dsp is in reset the toggle is forced to the value that the
  // reset gives the dsp acknowledge, so the channel comes out of every dsp reset empty and an
  // old arm is never delivered twice.
  logic arm_request;
  arm_t arm_bus;
  logic arm_acknowledge;                           // dsp side
  logic arm_acknowledge_ctrl;
  logic arm_ready;
  logic launch;

  cdc_sync sync_arm_acknowledge (
    .clk(clk_ctrl), .rst(rst_ctrl), .d(arm_acknowledge), .q(arm_acknowledge_ctrl)
  );

  assign arm_ready = arm_acknowledge_ctrl == arm_request;
  assign launch = pending && arm_ready && !dsp_in_reset;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl)          arm_request <= 1'b0;
    else if (dsp_in_reset) arm_request <= 1'b0;
    else if (launch)       arm_request <= ~arm_request;

  always_ff @(posedge clk_ctrl)
    if (launch) arm_bus <= arm_next;

  // REPORT CHANNEL FROM DSP
  // The held bus is taken into a plain register before any logic, so that every crossing net
  // ends at a flip-flop and keeps the bus name for the crossing check.
  logic    report_request;                         // dsp side
  report_t report_bus;                             // dsp side, held
  logic    report_request_ctrl;
  logic    report_acknowledge;
  logic    report_arrived;                         // report holds a new copy
  report_t report;

  cdc_sync sync_report_request (
    .clk(clk_ctrl), .rst(rst_ctrl), .d(report_request), .q(report_request_ctrl)
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      report_acknowledge <= 1'b0;
      report_arrived <= 1'b0;
    end else begin
      report_acknowledge <= report_request_ctrl;
      report_arrived <= report_request_ctrl != report_acknowledge && !dsp_in_reset;
    end

  always_ff @(posedge clk_ctrl)
    if (report_request_ctrl != report_acknowledge) report <= report_bus;

  // CONTROL
  // An arm write outranks a report in the same cycle, and a report of any earlier arm is dropped
  // by its id.
  logic report_current;

  assign report_current = report_arrived && !dsp_in_reset && report.id == arm_id && (sent || capturing)
                          && (report.capturing || report.done);

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      tap <= '0;
      immediate <= 1'b0;
      start <= '0;
      arm_id <= '0;
      arm_next <= '0;
      pending <= 1'b0;
      sent <= 1'b0;
      capturing <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      clipped <= 1'b0;
      gap <= 1'b0;
      capture_reset <= 1'b0;
      first_index <= '0;
      done_event <= 1'b0;
      rejected <= 1'b0;
    end else begin
      done_event <= 1'b0;
      rejected <= control_write && tap_reserved;

      if (launch) begin
        pending <= 1'b0;
        sent <= 1'b1;
      end

      if (report_current) begin
        sent <= 1'b0;
        first_index <= report.first_index;
        if (report.done) begin
          capturing <= 1'b0;
          done <= 1'b1;
          clipped <= report.clipped;
          gap <= report.gap;
          done_event <= 1'b1;
        end else begin
          capturing <= report.capturing;
        end
      end

      if (dsp_in_reset && (sent || capturing)) begin
        sent <= 1'b0;
        capturing <= 1'b0;
        aborted <= 1'b1;
      end

      if ((pending || sent || capturing) && capture_in_reset) capture_reset <= 1'b1;

      if (bus_write && bus_address == ADDR_SNAPSHOT_START)
        start <= bus_write_data[SNAPSHOT_START_INDEX_LSB +: INDEX_WIDTH];

      if (control_write && !tap_reserved) begin
        tap <= bus_write_data[SNAPSHOT_CONTROL_TAP_LSB +: 4];
        immediate <= bus_write_data[SNAPSHOT_CONTROL_IMMEDIATE_LSB];
        if (bus_write_data[SNAPSHOT_CONTROL_ARM_LSB]) begin
          arm_id <= arm_id + 1'b1;
          arm_next <= '{id: arm_id + 1'b1, immediate: bus_write_data[SNAPSHOT_CONTROL_IMMEDIATE_LSB],
                        tap: bus_write_data[SNAPSHOT_CONTROL_TAP_LSB +: 4], start: start};
          pending <= 1'b1;
          sent <= 1'b0;
          capturing <= 1'b0;
          done <= 1'b0;
          aborted <= 1'b0;
          clipped <= 1'b0;
          gap <= 1'b0;
          capture_reset <= capture_in_reset;
          first_index <= '0;
          done_event <= 1'b0;
        end
      end
    end
  end

  // READ
  logic [31:0] status_word;
  logic [31:0] register_data;
  logic        register_valid;
  logic        window_read;
  logic        window_valid;

  always_comb begin
    status_word = '0;
    status_word[SNAPSHOT_STATUS_ARMED_LSB] = pending || sent;
    status_word[SNAPSHOT_STATUS_CAPTURING_LSB] = capturing;
    status_word[SNAPSHOT_STATUS_DONE_LSB] = done;
    status_word[SNAPSHOT_STATUS_ABORTED_LSB] = aborted;
    status_word[SNAPSHOT_STATUS_CLIPPED_LSB] = clipped;
    status_word[SNAPSHOT_STATUS_INDEX_GAP_LSB] = gap;
    status_word[SNAPSHOT_STATUS_CAPTURE_RESET_LSB] = capture_reset;
    status_word[SNAPSHOT_STATUS_FIRST_INDEX_LSB +: INDEX_WIDTH] = first_index;
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      register_data <= '0;
      register_valid <= 1'b0;
      window_read <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      register_valid <= bus_read && selected && !window_selected;
      window_read <= bus_read && window_selected;
      window_valid <= window_read;
      unique case (bus_address)
        ADDR_SNAPSHOT_CONTROL: register_data <= 32'({immediate, tap});
        ADDR_SNAPSHOT_START: register_data <= 32'(start);
        ADDR_SNAPSHOT_STATUS: register_data <= status_word;
        default: register_data <= '0;
      endcase
    end
  end

  // Each half of the window word is its 12-bit sample sign-extended to 16 bits.
  logic [31:0] window_data;

  always_ff @(posedge clk_ctrl)
    window_data <= {{4{array_data[23]}}, array_data[23:12], {4{array_data[11]}}, array_data[11:0]};

  assign read_valid = register_valid || window_valid;
  assign read_data = window_valid ? window_data : register_data;

  // DSP SIDE

  // ARM ARRIVAL
  logic arm_request_dsp;
  logic take;
  arm_t settings;

  cdc_sync sync_arm_request (
    .clk(clk_dsp), .rst(rst_dsp), .d(arm_request), .q(arm_request_dsp)
  );

  assign take = arm_request_dsp != arm_acknowledge;

  always_ff @(posedge clk_dsp or posedge rst_dsp)
    if (rst_dsp)   arm_acknowledge <= 1'b0;
    else if (take) arm_acknowledge <= arm_request_dsp;

  always_ff @(posedge clk_dsp)
    if (take) settings <= arm_bus;

  // TAP SELECT
  // Two registered steps, because the residual taps come from both subtractors across the die:
  // one selects the link within each stage, the other the group, and clips to 12 bits. Only
  // bits 17:4 travel, which is all that the clip needs.
  typedef struct packed {
    logic                   strobe;
    logic [INDEX_WIDTH-1:0] index;
    logic signed [13:0]     i;
    logic signed [13:0]     q;
  } narrow_t;

  narrow_t                group [STAGES+1];        // composite, stage 1, stage 2
  narrow_t                group_chosen;
  logic [1:0]             link_select;
  logic [1:0]             group_select;
  logic                   chosen_strobe;
  logic [INDEX_WIDTH-1:0] chosen_index;
  logic [23:0]            chosen_data;
  logic                   chosen_clipped;

  assign link_select = 2'(settings.tap - 4'd1);
  assign group_select = settings.tap == 4'd0 ? 2'd0 : settings.tap <= 4'(LINKS) ? 2'd1 : 2'd2;

  // The four residuals of a stage leave their subtractor on one strobe with one index, so
  // those two fields are taken from link 0 and only the samples go through the link select.
  always_ff @(posedge clk_dsp) begin
    group[0] <= '{strobe: taps[0].strobe, index: taps[0].index, i: taps[0].i[17:4], q: taps[0].q[17:4]};
    for (int stage = 0; stage < STAGES; stage++)
      group[stage+1] <= '{strobe: taps[1 + LINKS * stage].strobe, index: taps[1 + LINKS * stage].index,
                          i: taps[1 + LINKS * stage + int'(link_select)].i[17:4],
                          q: taps[1 + LINKS * stage + int'(link_select)].q[17:4]};
  end

  // Bits 15:4 of the sample, saturated, which is the ADC code itself at unity gain.
  function automatic logic [11:0] clip(input logic signed [13:0] value);
    if (value > 14'sd2047) return 12'h7FF;
    if (value < -14'sd2048) return 12'h800;
    return value[11:0];
  endfunction

  function automatic logic clips(input logic signed [13:0] value);
    return value > 14'sd2047 || value < -14'sd2048;
  endfunction

  assign group_chosen = group[group_select];

  always_ff @(posedge clk_dsp) begin
    chosen_strobe <= group_chosen.strobe;
    chosen_index <= group_chosen.index;
    chosen_data <= {clip(group_chosen.i), clip(group_chosen.q)};
    chosen_clipped <= clips(group_chosen.i) || clips(group_chosen.q);
  end

  // CAPTURE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_CAPTURE
  } state_t;

  state_t                   state;
  logic [1:0]               settle;               // cycles until the select steps show the new tap
  logic [WINDOW_BITS-1:0] next_address;
  logic [INDEX_WIDTH-1:0]   previous_index;
  logic                     capture_done;
  logic                     capture_clipped;
  logic                     capture_gap;
  logic [INDEX_WIDTH-1:0]   capture_first;
  logic                     report_pending;
  logic                     report_send;
  logic                     starts;
  logic                     accept;

  assign starts = state == STATE_WAIT && settle == 2'd0 && chosen_strobe
                  && (settings.immediate || chosen_index == settings.start);
  assign accept = starts || (state == STATE_CAPTURE && chosen_strobe);

  always_ff @(posedge clk_dsp or posedge rst_dsp) begin
    if (rst_dsp) begin
      state <= STATE_IDLE;
      settle <= '0;
      write_enable <= 1'b0;
      next_address <= '0;
      capture_done <= 1'b0;
      capture_clipped <= 1'b0;
      capture_gap <= 1'b0;
      capture_first <= '0;
      report_pending <= 1'b0;
    end else begin
      write_enable <= accept && !take;
      if (settle != 2'd0) settle <= settle - 2'd1;
      if (report_send) report_pending <= 1'b0;

      if (starts) begin
        state <= STATE_CAPTURE;
        next_address <= WINDOW_BITS'(1);
        capture_clipped <= chosen_clipped;
        capture_first <= chosen_index;
        report_pending <= 1'b1;
      end else if (accept) begin
        next_address <= next_address + 1'b1;
        capture_clipped <= capture_clipped || chosen_clipped;
        if (chosen_index != previous_index + 1'b1) capture_gap <= 1'b1;
        if (next_address == WINDOW_BITS'(DEPTH - 1)) begin
          state <= STATE_IDLE;
          capture_done <= 1'b1;
          report_pending <= 1'b1;
        end
      end

      // A new arm drops the capture in progress and any report not yet sent.
      if (take) begin
        state <= STATE_WAIT;
        settle <= 2'd2;
        capture_done <= 1'b0;
        capture_clipped <= 1'b0;
        capture_gap <= 1'b0;
        report_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    write_data <= chosen_data;
    write_address <= starts ? '0 : next_address;
    if (chosen_strobe) previous_index <= chosen_index;
  end

  // REPORT
  logic report_acknowledge_dsp;

  cdc_sync sync_report_acknowledge (
    .clk(clk_dsp), .rst(rst_dsp), .d(report_acknowledge), .q(report_acknowledge_dsp)
  );

  assign report_send = report_pending && report_acknowledge_dsp == report_request && !take;

  always_ff @(posedge clk_dsp or posedge rst_dsp)
    if (rst_dsp)          report_request <= 1'b0;
    else if (report_send) report_request <= ~report_request;

  always_ff @(posedge clk_dsp)
    if (report_send)
      report_bus <= '{id: settings.id, capturing: state == STATE_CAPTURE, done: capture_done,
                      clipped: capture_clipped, gap: capture_gap, first_index: capture_first};

endmodule
