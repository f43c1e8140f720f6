// Configuration records that ctrl shadows into the other clock domains.
package host_pkg;

  typedef struct packed {
    logic [6:0] deskew_clock;          // DELAYF steps of DCO
    logic [6:0] deskew_frame;          // DELAYF steps of FCO
    logic [3:0][6:0] deskew;           // DELAYF steps of D3 .. D0
  } capture_config_t;

  typedef struct packed {
    logic [15:0] gain;                 // 2^-12 units
    logic signed [15:0] iq_phase;      // 2^-15 units
    logic signed [15:0] iq_gain;       // 2^-15 units
    logic dc_removal;
    logic [13:0] delay_d2;             // samples
    logic [13:0] delay_d1;             // samples
    logic [3:0] slots_per_frame;
    logic pilot_only;
    logic [7:0] remod_enable;          // bit 4 x (stage - 1) + link
    logic [3:0] link_enable;
  } dsp_config_t;

  typedef struct packed {
    logic [15:0] udp_source_port;
    logic [15:0] udp_base_port;
    logic [31:0] ip_destination;
    logic [31:0] ip_source;
    logic [47:0] mac_destination;      // first byte on the wire in 47:40
    logic [47:0] mac_source;
  } eth_tx_config_t;

  typedef struct packed {
    logic rx_half_bit;                 // byte from a falling then a rising nibble
    logic [6:0] rx_delay;              // DELAYF taps on RXD and RX_CTL
    logic [31:0] ip_source;
    logic [47:0] mac_source;
  } eth_rx_config_t;

endpackage
