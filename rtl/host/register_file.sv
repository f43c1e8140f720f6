// Host registers, counters, interrupt and the configuration shadows of the other domains.
module register_file
  import fsic_pkg::*;
  import host_pkg::*;
  import register_map_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,

  // REGISTER BUS
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  output logic        bus_read_valid,

  // RESET SEQUENCER, ctrl domain
  output logic [3:0]  host_reset,              // capture, dsp, eth_tx, eth_rx
  input  logic [31:0] reset_status,            // RESET_STATUS word
  input  logic        dsp_in_reset,            // ctrl view of the dsp reset, synchronous
  input  logic        loss_event,
  input  logic        recovered_event,
  input  logic        fifo_fault_event,
  output logic        irq_n,
  output logic        frame_activity,          // a FRAMES_OK count, for the LEDs
  output logic        links_locked,            // every enabled link locked in pass 3

  // CAPTURE DOMAIN
  input  logic            clk_capture,
  input  logic            rst_capture,
  output capture_config_t capture_config,
  output logic            capture_config_loaded,

  // DSP DOMAIN
  input  logic                         clk_dsp,
  input  logic                         rst_dsp,
  output dsp_config_t                  dsp_config,
  output logic                         dsp_config_loaded,
  input  logic [LINKS-1:0]             frame_ok,          // deframer event pulses
  input  logic [LINKS-1:0]             crc_error,
  input  logic [LINKS-1:0]             overflow,
  input  logic [LINKS-1:0]             sync_lost,
  input  logic [STAGES*LINKS-1:0]      misalign_event,    // bit 4 x (stage - 1) + link
  input  logic [STAGES*LINKS-1:0]      late_event,        // bit 4 x (stage - 1) + link
  input  logic [LINKS-1:0][PASSES-1:0] demod_locked,      // [link][pass - 1]
  input  logic [LINKS-1:0]             estimator_acquired,

  // ETHERNET DOMAINS
  input  logic           clk_eth_tx,
  input  logic           rst_eth_tx,
  output eth_tx_config_t eth_tx_config,
  output logic           eth_tx_config_loaded,
  input  logic           clk_eth_rx,
  input  logic           rst_eth_rx,
  output eth_rx_config_t eth_rx_config,
  output logic           eth_rx_config_loaded,

  // SNAPSHOT, ctrl domain
  input  logic           snapshot_done,           // one cycle per completed capture
  input  logic           snapshot_rejected        // a SNAPSHOT_CONTROL write with a reserved tap
);

  localparam int COUNTER_INDEX_WIDTH = $clog2(COUNTER_WORDS);

  // HOST REGISTERS
  logic [31:0] scratch;
  logic [31:0] reset_control;
  logic [31:0] link_enable;
  logic [31:0] remod_enable;
  logic [31:0] mode;
  logic [31:0] slots_per_frame;
  logic [31:0] delays;
  logic [31:0] deskew;
  logic [31:0] deskew_frame;
  logic [31:0] deskew_clock;
  logic [31:0] frontend_control;
  logic [31:0] iq_correction;
  logic [31:0] gain;
  logic [31:0] mac_source_high;
  logic [31:0] mac_source_low;
  logic [31:0] mac_destination_high;
  logic [31:0] mac_destination_low;
  logic [31:0] ip_source;
  logic [31:0] ip_destination;
  logic [31:0] udp_ports;
  logic [31:0] rgmii_rx_delay;
  logic [31:0] int_status;
  logic [31:0] int_mask;

  logic [31:0] int_set;
  logic config_rejected;
  logic slots_ok;
  logic delays_ok;
  logic [13:0] new_d1;
  logic [13:0] new_d2;

  assign new_d1 = bus_write_data[DELAYS_D1_LSB +: DELAYS_D1_WIDTH];
  assign new_d2 = bus_write_data[DELAYS_D2_LSB +: DELAYS_D2_WIDTH];
  assign delays_ok = new_d1 <= 14'(DELAYS_D1_MAX) && new_d2 <= 14'(DELAYS_D2_MAX)
                     && 15'(new_d1) + 15'(new_d2) <= 15'(MAX_TOTAL_DELAY);
  assign slots_ok = bus_write_data[3:0] >= 4'd1 && bus_write_data[3:0] <= 4'(MAX_SLOTS);
  assign config_rejected = bus_write && ((bus_address == ADDR_SLOTS_PER_FRAME && !slots_ok)
                                         || (bus_address == ADDR_DELAYS && !delays_ok));

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      scratch <= RESET_SCRATCH;
      reset_control <= RESET_RESET_CONTROL;
      link_enable <= RESET_LINK_ENABLE;
      remod_enable <= RESET_REMOD_ENABLE;
      mode <= RESET_MODE;
      slots_per_frame <= RESET_SLOTS_PER_FRAME;
      delays <= RESET_DELAYS;
      deskew <= RESET_DESKEW;
      deskew_frame <= RESET_DESKEW_FRAME;
      deskew_clock <= RESET_DESKEW_CLOCK;
      frontend_control <= RESET_FRONTEND_CONTROL;
      iq_correction <= RESET_IQ_CORRECTION;
      gain <= RESET_GAIN;
      mac_source_high <= RESET_MAC_SOURCE_HIGH;
      mac_source_low <= RESET_MAC_SOURCE_LOW;
      mac_destination_high <= RESET_MAC_DESTINATION_HIGH;
      mac_destination_low <= RESET_MAC_DESTINATION_LOW;
      ip_source <= RESET_IP_SOURCE;
      ip_destination <= RESET_IP_DESTINATION;
      udp_ports <= RESET_UDP_PORTS;
      rgmii_rx_delay <= RESET_RGMII_RX_DELAY;
      int_mask <= RESET_INT_MASK;
    end else if (bus_write) begin
      unique case (bus_address)
        ADDR_SCRATCH: scratch <= bus_write_data & MASK_SCRATCH;
        ADDR_RESET_CONTROL: reset_control <= bus_write_data & MASK_RESET_CONTROL;
        ADDR_LINK_ENABLE: link_enable <= bus_write_data & MASK_LINK_ENABLE;
        ADDR_REMOD_ENABLE: remod_enable <= bus_write_data & MASK_REMOD_ENABLE;
        ADDR_MODE: mode <= bus_write_data & MASK_MODE;
        ADDR_SLOTS_PER_FRAME: if (slots_ok) slots_per_frame <= bus_write_data & MASK_SLOTS_PER_FRAME;
        ADDR_DELAYS: if (delays_ok) delays <= bus_write_data & MASK_DELAYS;
        ADDR_DESKEW: deskew <= bus_write_data & MASK_DESKEW;
        ADDR_DESKEW_FRAME: deskew_frame <= bus_write_data & MASK_DESKEW_FRAME;
        ADDR_DESKEW_CLOCK: deskew_clock <= bus_write_data & MASK_DESKEW_CLOCK;
        ADDR_FRONTEND_CONTROL: frontend_control <= bus_write_data & MASK_FRONTEND_CONTROL;
        ADDR_IQ_CORRECTION: iq_correction <= bus_write_data & MASK_IQ_CORRECTION;
        ADDR_GAIN: gain <= bus_write_data & MASK_GAIN;
        ADDR_MAC_SOURCE_HIGH: mac_source_high <= bus_write_data & MASK_MAC_SOURCE_HIGH;
        ADDR_MAC_SOURCE_LOW: mac_source_low <= bus_write_data & MASK_MAC_SOURCE_LOW;
        ADDR_MAC_DESTINATION_HIGH: mac_destination_high <= bus_write_data & MASK_MAC_DESTINATION_HIGH;
        ADDR_MAC_DESTINATION_LOW: mac_destination_low <= bus_write_data & MASK_MAC_DESTINATION_LOW;
        ADDR_IP_SOURCE: ip_source <= bus_write_data & MASK_IP_SOURCE;
        ADDR_IP_DESTINATION: ip_destination <= bus_write_data & MASK_IP_DESTINATION;
        ADDR_UDP_PORTS: udp_ports <= bus_write_data & MASK_UDP_PORTS;
        ADDR_RGMII_RX_DELAY: rgmii_rx_delay <= bus_write_data & MASK_RGMII_RX_DELAY;
        ADDR_INT_MASK: int_mask <= bus_write_data & MASK_INT_MASK;
        default: ;
      endcase
    end
  end

  // INTERRUPT
  // A set in the cycle of a write-one-to-clear wins, so no event is lost.
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      int_status <= RESET_INT_STATUS;
      irq_n <= 1'b1;
    end else begin
      if (bus_write && bus_address == ADDR_INT_STATUS)
        int_status <= ((int_status & ~(bus_write_data & MASK_INT_STATUS)) | int_set) & MASK_INT_STATUS;
      else
        int_status <= (int_status | int_set) & MASK_INT_STATUS;
      irq_n <= ((int_status & int_mask) == '0);
    end
  end

  assign host_reset = reset_control[3:0];

  // CONFIGURATION SHADOWS
  capture_config_t capture_value;
  dsp_config_t dsp_value;
  eth_tx_config_t eth_tx_value;
  eth_rx_config_t eth_rx_value;

  function automatic capture_config_t capture_from(
    input logic [6:0] lane0, input logic [6:0] lane1, input logic [6:0] lane2, input logic [6:0] lane3,
    input logic [6:0] frame, input logic [6:0] clock
  );
    capture_config_t value;
    value.deskew = {lane3, lane2, lane1, lane0};
    value.deskew_frame = frame;
    value.deskew_clock = clock;
    return value;
  endfunction

  function automatic dsp_config_t dsp_from(
    input logic [3:0] links, input logic [7:0] remods, input logic pilot_only,
    input logic [3:0] slots, input logic [13:0] d1, input logic [13:0] d2, input logic dc_removal,
    input logic [31:0] iq, input logic [15:0] scale
  );
    dsp_config_t value;
    value.link_enable = links;
    value.remod_enable = remods;
    value.pilot_only = pilot_only;
    value.slots_per_frame = slots;
    value.delay_d1 = d1;
    value.delay_d2 = d2;
    value.dc_removal = dc_removal;
    value.iq_gain = iq[IQ_CORRECTION_IQ_GAIN_LSB +: IQ_CORRECTION_IQ_GAIN_WIDTH];
    value.iq_phase = iq[IQ_CORRECTION_IQ_PHASE_LSB +: IQ_CORRECTION_IQ_PHASE_WIDTH];
    value.gain = scale;
    return value;
  endfunction

  function automatic eth_tx_config_t eth_tx_from(
    input logic [15:0] source_high, input logic [31:0] source_low,
    input logic [15:0] destination_high, input logic [31:0] destination_low,
    input logic [31:0] ip_from, input logic [31:0] ip_to, input logic [31:0] ports
  );
    eth_tx_config_t value;
    value.mac_source = {source_high, source_low};
    value.mac_destination = {destination_high, destination_low};
    value.ip_source = ip_from;
    value.ip_destination = ip_to;
    value.udp_base_port = ports[UDP_PORTS_BASE_PORT_LSB +: UDP_PORTS_BASE_PORT_WIDTH];
    value.udp_source_port = ports[UDP_PORTS_SOURCE_PORT_LSB +: UDP_PORTS_SOURCE_PORT_WIDTH];
    return value;
  endfunction

  localparam capture_config_t CAPTURE_RESET = capture_from(
    RESET_DESKEW[6:0], RESET_DESKEW[14:8], RESET_DESKEW[22:16], RESET_DESKEW[30:24], RESET_DESKEW_FRAME[6:0],
    RESET_DESKEW_CLOCK[6:0]);
  localparam dsp_config_t DSP_RESET = dsp_from(
    RESET_LINK_ENABLE[3:0], RESET_REMOD_ENABLE[7:0], RESET_MODE[0], RESET_SLOTS_PER_FRAME[3:0],
    RESET_DELAYS[DELAYS_D1_LSB +: 14], RESET_DELAYS[DELAYS_D2_LSB +: 14], RESET_FRONTEND_CONTROL[0], RESET_IQ_CORRECTION, RESET_GAIN[15:0]);
  localparam eth_tx_config_t ETH_TX_RESET = eth_tx_from(
    RESET_MAC_SOURCE_HIGH[15:0], RESET_MAC_SOURCE_LOW, RESET_MAC_DESTINATION_HIGH[15:0],
    RESET_MAC_DESTINATION_LOW, RESET_IP_SOURCE, RESET_IP_DESTINATION, RESET_UDP_PORTS);
  localparam eth_rx_config_t ETH_RX_RESET = {RESET_RGMII_RX_DELAY[RGMII_RX_DELAY_HALF_BIT_LSB],
    RESET_RGMII_RX_DELAY[6:0], RESET_IP_SOURCE, RESET_MAC_SOURCE_HIGH[15:0], RESET_MAC_SOURCE_LOW};

  assign capture_value = capture_from(deskew[6:0], deskew[14:8], deskew[22:16], deskew[30:24],
                                      deskew_frame[6:0], deskew_clock[6:0]);
  assign dsp_value = dsp_from(link_enable[3:0], remod_enable[7:0], mode[MODE_PILOT_ONLY_LSB],
                              slots_per_frame[3:0], delays[DELAYS_D1_LSB +: 14], delays[DELAYS_D2_LSB +: 14],
                              frontend_control[FRONTEND_CONTROL_DC_REMOVAL_LSB], iq_correction,
                              gain[15:0]);
  assign eth_tx_value = eth_tx_from(mac_source_high[15:0], mac_source_low, mac_destination_high[15:0],
                                    mac_destination_low, ip_source, ip_destination, udp_ports);
  assign eth_rx_value = {rgmii_rx_delay[RGMII_RX_DELAY_HALF_BIT_LSB], rgmii_rx_delay[6:0], ip_source,
                         mac_source_high[15:0], mac_source_low};

  config_shadow #(.WIDTH($bits(capture_config_t)), .RESET_VALUE(CAPTURE_RESET)) capture_shadow (
    .clk_ctrl, .rst_ctrl, .value(capture_value),
    .clk_destination(clk_capture), .rst_destination(rst_capture),
    .shadow(capture_config), .loaded(capture_config_loaded)
  );

  config_shadow #(.WIDTH($bits(dsp_config_t)), .RESET_VALUE(DSP_RESET)) dsp_shadow (
    .clk_ctrl, .rst_ctrl, .value(dsp_value),
    .clk_destination(clk_dsp), .rst_destination(rst_dsp),
    .shadow(dsp_config), .loaded(dsp_config_loaded)
  );

  config_shadow #(.WIDTH($bits(eth_tx_config_t)), .RESET_VALUE(ETH_TX_RESET)) eth_tx_shadow (
    .clk_ctrl, .rst_ctrl, .value(eth_tx_value),
    .clk_destination(clk_eth_tx), .rst_destination(rst_eth_tx),
    .shadow(eth_tx_config), .loaded(eth_tx_config_loaded)
  );

  config_shadow #(.WIDTH($bits(eth_rx_config_t)), .RESET_VALUE(ETH_RX_RESET)) eth_rx_shadow (
    .clk_ctrl, .rst_ctrl, .value(eth_rx_value),
    .clk_destination(clk_eth_rx), .rst_destination(rst_eth_rx),
    .shadow(eth_rx_config), .loaded(eth_rx_config_loaded)
  );

  // EVENT CROSSINGS FROM DSP
  // ctrl's view of the dsp reset is itself synchronized, so a lock loss reaches the crossings up
  // to two cycles after it cleared dsp. Four stages keep every cleared toggle, request and level
  // behind that view, with one ctrl period to spare for the routing of the two paths.
  localparam int DSP_SYNC_STAGES = 4;

  localparam int FRAMES_OK_INDEX = int'(ADDR_FRAMES_OK) - int'(COUNTER_BASE);
  localparam int CRC_ERRORS_INDEX = int'(ADDR_CRC_ERRORS) - int'(COUNTER_BASE);
  localparam int OVERFLOWS_INDEX = int'(ADDR_OVERFLOWS) - int'(COUNTER_BASE);
  localparam int SYNC_LOSSES_INDEX = int'(ADDR_SYNC_LOSSES) - int'(COUNTER_BASE);
  localparam int LOCK_LOSSES_INDEX = int'(ADDR_LOCK_LOSSES) - int'(COUNTER_BASE);
  localparam int MISALIGN_INDEX = int'(ADDR_MISALIGN) - int'(COUNTER_BASE);
  localparam int REMOD_LATE_INDEX = int'(ADDR_REMOD_LATE) - int'(COUNTER_BASE);
  localparam int CLOCK_LOSSES_INDEX = int'(ADDR_CLOCK_LOSSES) - int'(COUNTER_BASE);
  localparam int FIFO_WINDOW_FAULTS_INDEX = int'(ADDR_FIFO_WINDOW_FAULTS) - int'(COUNTER_BASE);

  logic [COUNTER_WORDS-1:0] single_event;
  logic [COUNTER_WORDS-1:0] batch_valid;
  logic [COUNTER_WORDS-1:0][7:0] batch_amount;
  logic [COUNTER_WORDS-1:0] batch_accept;

  logic [LINKS-1:0] frame_ok_ctrl;
  logic [LINKS-1:0] crc_error_ctrl;
  logic [LINKS-1:0] overflow_ctrl;
  logic [LINKS-1:0] sync_lost_ctrl;
  logic [LINKS*PASSES-1:0] locked_ctrl;        // bit PASSES x link + pass - 1
  logic [LINKS*PASSES-1:0] locked_previous;
  logic [LINKS*PASSES-1:0] lock_lost_ctrl;
  logic [LINKS-1:0] acquired_ctrl;

  for (genvar link = 0; link < LINKS; link++) begin : g_deframer_events
    cdc_pulse #(.SYNC_STAGES(DSP_SYNC_STAGES)) frame_ok_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .pulse_in(frame_ok[link]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl),
      .source_reset(dsp_in_reset), .pulse_out(frame_ok_ctrl[link])
    );
    cdc_pulse #(.SYNC_STAGES(DSP_SYNC_STAGES)) crc_error_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .pulse_in(crc_error[link]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl),
      .source_reset(dsp_in_reset), .pulse_out(crc_error_ctrl[link])
    );
    cdc_pulse #(.SYNC_STAGES(DSP_SYNC_STAGES)) overflow_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .pulse_in(overflow[link]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl),
      .source_reset(dsp_in_reset), .pulse_out(overflow_ctrl[link])
    );
    cdc_pulse #(.SYNC_STAGES(DSP_SYNC_STAGES)) sync_lost_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .pulse_in(sync_lost[link]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl),
      .source_reset(dsp_in_reset), .pulse_out(sync_lost_ctrl[link])
    );
  end

  cdc_sync #(.WIDTH(LINKS * PASSES + LINKS), .STAGES(DSP_SYNC_STAGES)) sync_lock (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .d({estimator_acquired, demod_locked}), .q({acquired_ctrl, locked_ctrl})
  );

  // A domain reset clears every locked output, so falling edges count only while ctrl
  // sees dsp out of reset.
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) locked_previous <= '0;
    else locked_previous <= locked_ctrl;
  end

  assign lock_lost_ctrl = dsp_in_reset ? '0 : (locked_previous & ~locked_ctrl);

  logic [STAGES*LINKS-1:0] misalign_valid;
  logic [STAGES*LINKS-1:0] late_valid;
  logic [STAGES*LINKS-1:0][7:0] misalign_amount;
  logic [STAGES*LINKS-1:0][7:0] late_amount;
  logic [STAGES*LINKS-1:0] misalign_accept;
  logic [STAGES*LINKS-1:0] late_accept;

  for (genvar unit = 0; unit < STAGES * LINKS; unit++) begin : g_batch_events
    cdc_event #(.SYNC_STAGES(DSP_SYNC_STAGES)) misalign_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .event_in(misalign_event[unit]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl), .source_reset(dsp_in_reset),
      .increment_valid(misalign_valid[unit]), .increment(misalign_amount[unit]),
      .increment_accept(misalign_accept[unit])
    );
    cdc_event #(.SYNC_STAGES(DSP_SYNC_STAGES)) late_crossing (
      .clk_source(clk_dsp), .rst_source(rst_dsp), .event_in(late_event[unit]),
      .clk_destination(clk_ctrl), .rst_destination(rst_ctrl), .source_reset(dsp_in_reset),
      .increment_valid(late_valid[unit]), .increment(late_amount[unit]),
      .increment_accept(late_accept[unit])
    );
    assign misalign_accept[unit] = batch_accept[MISALIGN_INDEX + unit];
    assign late_accept[unit] = batch_accept[REMOD_LATE_INDEX + unit];
  end

  // COUNTER MAP
  always_comb begin
    single_event = '0;
    for (int link = 0; link < LINKS; link++) begin
      single_event[FRAMES_OK_INDEX + FRAMES_OK_LINK_STRIDE * link] = frame_ok_ctrl[link];
      single_event[CRC_ERRORS_INDEX + CRC_ERRORS_LINK_STRIDE * link] = crc_error_ctrl[link];
      single_event[OVERFLOWS_INDEX + OVERFLOWS_LINK_STRIDE * link] = overflow_ctrl[link];
      single_event[SYNC_LOSSES_INDEX + SYNC_LOSSES_LINK_STRIDE * link] = sync_lost_ctrl[link];
      for (int pass = 0; pass < PASSES; pass++)
        single_event[LOCK_LOSSES_INDEX + LOCK_LOSSES_LINK_STRIDE * link + pass] = lock_lost_ctrl[PASSES * link + pass];
    end
    single_event[CLOCK_LOSSES_INDEX] = loss_event;
    single_event[FIFO_WINDOW_FAULTS_INDEX] = fifo_fault_event;
  end

  always_comb begin
    batch_valid = '0;
    batch_amount = '0;
    for (int unit = 0; unit < STAGES * LINKS; unit++) begin
      batch_valid[MISALIGN_INDEX + unit] = misalign_valid[unit];
      batch_amount[MISALIGN_INDEX + unit] = misalign_amount[unit];
      batch_valid[REMOD_LATE_INDEX + unit] = late_valid[unit];
      batch_amount[REMOD_LATE_INDEX + unit] = late_amount[unit];
    end
  end

  // COUNTERS
  logic counter_address;
  logic unused_counters_ready;
  logic counter_saturated;
  logic counter_read_valid;
  logic [31:0] counter_read_data;

  assign counter_address = (bus_address & ~16'(COUNTER_WORDS - 1)) == COUNTER_BASE;

  counter_bank #(.WORDS(COUNTER_WORDS), .AMOUNT_WIDTH(8)) counters (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .single_event, .batch_valid, .batch_amount, .batch_accept,
    .read_request(bus_read && counter_address),
    .clear_request(bus_write && counter_address),
    .address(bus_address[COUNTER_INDEX_WIDTH-1:0]),
    .read_valid(counter_read_valid), .read_data(counter_read_data),
    .saturated(counter_saturated), .ready(unused_counters_ready)
  );

  assign int_set = {25'b0,
                    snapshot_done,
                    config_rejected || snapshot_rejected,
                    counter_saturated,
                    |{crc_error_ctrl, overflow_ctrl, sync_lost_ctrl},
                    |lock_lost_ctrl,
                    recovered_event,
                    loss_event};

  // READ MUX
  logic [31:0] lock_status;
  logic [31:0] register_data;
  logic register_valid;

  always_comb begin
    lock_status = '0;
    for (int link = 0; link < LINKS; link++) begin
      lock_status[4*link +: PASSES] = locked_ctrl[PASSES*link +: PASSES];
      lock_status[LOCK_STATUS_ACQUIRED_LSB + link] = acquired_ctrl[link];
    end
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      register_data <= '0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= bus_read && !counter_address;
      unique case (bus_address)
        ADDR_ID: register_data <= RESET_ID;
        ADDR_VERSION: register_data <= RESET_VERSION;
        ADDR_SCRATCH: register_data <= scratch;
        ADDR_RESET_CONTROL: register_data <= reset_control;
        ADDR_RESET_STATUS: register_data <= reset_status;
        ADDR_LOCK_STATUS: register_data <= lock_status;
        ADDR_LINK_ENABLE: register_data <= link_enable;
        ADDR_REMOD_ENABLE: register_data <= remod_enable;
        ADDR_MODE: register_data <= mode;
        ADDR_SLOTS_PER_FRAME: register_data <= slots_per_frame;
        ADDR_DELAYS: register_data <= delays;
        ADDR_DESKEW: register_data <= deskew;
        ADDR_DESKEW_FRAME: register_data <= deskew_frame;
        ADDR_DESKEW_CLOCK: register_data <= deskew_clock;
        ADDR_FRONTEND_CONTROL: register_data <= frontend_control;
        ADDR_IQ_CORRECTION: register_data <= iq_correction;
        ADDR_GAIN: register_data <= gain;
        ADDR_MAC_SOURCE_HIGH: register_data <= mac_source_high;
        ADDR_MAC_SOURCE_LOW: register_data <= mac_source_low;
        ADDR_MAC_DESTINATION_HIGH: register_data <= mac_destination_high;
        ADDR_MAC_DESTINATION_LOW: register_data <= mac_destination_low;
        ADDR_IP_SOURCE: register_data <= ip_source;
        ADDR_IP_DESTINATION: register_data <= ip_destination;
        ADDR_UDP_PORTS: register_data <= udp_ports;
        ADDR_RGMII_RX_DELAY: register_data <= rgmii_rx_delay;
        ADDR_INT_STATUS: register_data <= int_status;
        ADDR_INT_MASK: register_data <= int_mask;
        default: register_data <= '0;
      endcase
    end
  end

  assign bus_read_valid = register_valid || counter_read_valid;
  assign bus_read_data = counter_read_valid ? counter_read_data : register_data;

  // LED SOURCES
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      frame_activity <= 1'b0;
      links_locked <= 1'b0;
    end else begin
      frame_activity <= |frame_ok_ctrl;
      links_locked <= link_enable[3:0] != '0;
      for (int link = 0; link < LINKS; link++)
        if (link_enable[link] && !locked_ctrl[PASSES*link + PASSES-1]) links_locked <= 1'b0;
    end
  end

endmodule
