// Shared sizes and stream records of the crosslink receiver.
package fsic_pkg;

  // SIZES
  localparam int LINKS = 4;
  localparam int PASSES = 3;
  localparam int STAGES = 2;

  localparam int SAMPLE_WIDTH = 18;
  localparam int INDEX_WIDTH = 16;
  localparam int SOFT_WIDTH = 4;
  localparam int TAG_WIDTH = 16;

  localparam int CYCLES_PER_SAMPLE = 2;
  localparam int SAMPLES_PER_SYMBOL = 4;
  localparam int CYCLES_PER_SYMBOL = 8;

  localparam int PILOT_SYMBOLS = 32;
  localparam int SLOT_SYMBOLS = 512;
  localparam int DATA_SYMBOLS = 480;
  localparam int MAX_SLOTS = 12;
  localparam int BYTES_PER_SLOT = 120;
  localparam int FRAME_HEADER_BYTES = 8;
  localparam int CRC_BYTES = 4;
  localparam int RECEIVER_HEADER_BYTES = 8;

  localparam int DELAY_LINE_DEPTH = 8192;
  localparam int MAX_TOTAL_DELAY = 15600;

  // Cycles from a subtractor request to the remodulated sample for that index.
  localparam int REMOD_LATENCY = 24;

  // ADC full scale (+/-2048 codes) maps to +/-2^15 in the 18-bit sample format.
  localparam int ADC_TO_SAMPLE_SHIFT = 4;

  // SAMPLE STREAM
  // One record per sample, strobe high on one cycle of every two.
  typedef struct packed {
    logic                           strobe;
    logic [INDEX_WIDTH-1:0]         index;   // composite sample index, wraps at 2^16
    logic signed [SAMPLE_WIDTH-1:0] i;
    logic signed [SAMPLE_WIDTH-1:0] q;
  } sample_stream_t;

  // SYMBOL STREAM
  // Decisions after pilot phase correction, one record per symbol in tag order.
  typedef struct packed {
    logic                         strobe;
    logic [TAG_WIDTH-1:0]         tag;          // [8:0] position in slot, [15:9] slot count mod 128
    logic [3:0]                   frame_slot;   // slot number within the frame, 0 carries the frame-start pilot
    logic                         pilot;        // position in slot below 32
    logic signed [SOFT_WIDTH-1:0] soft_i;       // -7 .. +7, -8 never produced
    logic signed [SOFT_WIDTH-1:0] soft_q;
    logic                         hard_i;       // 0 for +1, 1 for -1
    logic                         hard_q;
    logic                         locked;
  } symbol_stream_t;

  // DEMODULATOR MEASUREMENT
  // One record per pilot block, sent once the block is complete.
  typedef struct packed {
    logic                           strobe;
    logic [TAG_WIDTH-1:0]           tag;        // tag of the pilot block's first symbol
    logic [INDEX_WIDTH-1:0]         index;      // its sampling instant, integer samples
    logic [7:0]                     frac;       // and fraction, 1/256 sample
    logic signed [SAMPLE_WIDTH-1:0] pilot_i;    // pilot correlation, input sample units per unit symbol
    logic signed [SAMPLE_WIDTH-1:0] pilot_q;
    logic [31:0]                    phase;      // carrier NCO phase at that instant, 2^32 per turn
    logic signed [31:0]             freq;       // carrier NCO frequency, phase units per sample
    logic [15:0]                    snr;        // Es/N0 estimate, dB in 8.8
    logic                           locked;
  } demod_meas_t;

  // DEMODULATOR ASSIST
  // Acquisition result or re-centring from the estimator, applied at sample index `index`.
  typedef struct packed {
    logic                   strobe;
    logic                   acquired;
    logic [INDEX_WIDTH-1:0] index;              // sample index at which the record applies
    logic [TAG_WIDTH-1:0]   tag;                // tag of a slot's first pilot symbol
    logic [3:0]             frame_slot;         // that slot's number within the frame
    logic [INDEX_WIDTH-1:0] delay_int;          // sampling instant of that symbol, integer samples
    logic [7:0]             delay_frac;         // and fraction, 1/256 sample
    logic [31:0]            phase;              // carrier phase at `index`
    logic signed [31:0]     freq;               // carrier frequency, phase units per sample
  } demod_assist_t;

  // REMODULATOR PARAMETERS
  // Track predicted for one remodulator, valid from sample index `index` until the next record.
  typedef struct packed {
    logic                           strobe;
    logic                           enable;
    logic [INDEX_WIDTH-1:0]         index;      // sample index at which the record applies
    logic [TAG_WIDTH-1:0]           tag;        // tag of a slot's first pilot symbol
    logic [3:0]                     frame_slot;
    logic [INDEX_WIDTH-1:0]         delay_int;  // peak of that symbol's pulse, integer samples
    logic [7:0]                     delay_frac; // and fraction, 1/256 sample
    logic [31:0]                    phase;      // carrier phase at `index`, 2^32 per turn
    logic signed [31:0]             freq;       // phase units per sample
    logic signed [31:0]             rate;       // 2^-24 phase units per sample per sample, zero before rate tracking
    logic signed [SAMPLE_WIDTH-1:0] gain_i;     // pulse peak of a unit symbol, sample units
    logic signed [SAMPLE_WIDTH-1:0] gain_q;
  } remod_param_t;

  // SUBTRACTOR REQUEST
  // The subtractor names the composite index it will emit, REMOD_LATENCY cycles ahead.
  typedef struct packed {
    logic                   strobe;
    logic [INDEX_WIDTH-1:0] index;
  } remod_request_t;

  // FRAME DESCRIPTOR
  // One per completed frame, from a deframer to the MAC through the descriptor FIFO.
  typedef struct packed {
    logic [1:0]  link;
    logic        buffer;         // ping-pong half that holds the frame
    logic [10:0] length;         // payload bytes, 120 * slots - 12
    logic [31:0] frame_count;    // from the frame header
    logic [7:0]  status;         // bit 0 CRC error, bit 1 header mismatch
  } frame_descriptor_t;

endpackage
