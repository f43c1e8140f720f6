// Capture to dsp sample FIFO, kept half full, with the sample index and phase strobe.
module sample_fifo #(
  parameter int ADDRESS_BITS = 4,
  parameter int WINDOW_LOW = 3,       // lowest level seen by the read side in normal running
  parameter int WINDOW_HIGH = 13,
  parameter int FAULT_READS = 4       // consecutive reads outside the window before a fault
) (
  input  logic        clk_capture,
  input  logic        rst_capture,
  input  logic        sample_strobe,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,

  input  logic        clk_dsp,
  input  logic        rst_dsp,
  output logic        sample_phase,
  output logic [15:0] sample_index,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        centred,
  output logic        window_fault,
  output logic [ADDRESS_BITS:0] level
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;
  localparam int HALF = DEPTH / 2;
  localparam int PB = ADDRESS_BITS + 1;

  function automatic logic [PB-1:0] to_gray(input logic [PB-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PB-1:0] from_gray(input logic [PB-1:0] gray);
    logic [PB-1:0] binary;
    binary[PB-1] = gray[PB-1];
    for (int bit_index = PB - 2; bit_index >= 0; bit_index--) binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  // WRITE SIDE RESET
  // The writer is held while either side is in reset, so both pointers restart from zero together.
  (* keep *) logic [1:0] write_hold_stage;
  logic either_reset;
  logic write_hold;

  assign either_reset = rst_capture | rst_dsp;

  always_ff @(posedge clk_capture or posedge either_reset)
    if (either_reset) write_hold_stage <= 2'b11;
    else write_hold_stage <= {write_hold_stage[0], 1'b0};

  assign write_hold = write_hold_stage[1];

  // WRITE SIDE
  logic [23:0] memory [DEPTH];
  logic [PB-1:0] write_pointer;
  logic [PB-1:0] write_gray;
  logic write_held;

  always_ff @(posedge clk_capture)
    if (sample_strobe) memory[write_pointer[ADDRESS_BITS-1:0]] <= {sample_i, sample_q};

  always_ff @(posedge clk_capture or posedge write_hold)
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_held <= 1'b1;
    end else begin
      write_held <= 1'b0;
      if (sample_strobe) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end

  // READ SIDE SYNCHRONIZERS
  // The hold synchronizer presets on rst_dsp because rst_dsp itself has put the writer on hold.
  logic [PB-1:0] write_gray_seen;
  logic writer_held;
  logic [PB-1:0] write_pointer_seen;

  cdc_sync #(.WIDTH(PB)) u_sync_write_gray (
    .clk (clk_dsp), .rst (rst_dsp), .d (write_gray), .q (write_gray_seen)
  );

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_write_held (
    .clk (clk_dsp), .rst (rst_dsp), .d (write_held), .q (writer_held)
  );

  assign write_pointer_seen = from_gray(write_gray_seen);

  // READ SLOT
  // Reads fall only on the cycles that read_slot marks. It runs from rst_dsp alone, so the
  // strobe keeps its cycle parity across a capture restart, which the subtractors and
  // remodulators rely on.
  logic read_slot;

  always_ff @(posedge clk_dsp or posedge rst_dsp)
    if (rst_dsp) read_slot <= 1'b0;
    else read_slot <= !read_slot;

  // READ SIDE
  typedef enum logic [1:0] {HOLD, FILL, RUN} read_state_t;
  read_state_t state;
  logic [PB-1:0] read_pointer;
  logic read_now;
  logic outside;
  logic [$clog2(FAULT_READS+1)-1:0] outside_reads;

  assign level = write_pointer_seen - read_pointer;
  assign outside = level < PB'(WINDOW_LOW) || level > PB'(WINDOW_HIGH);
  assign read_now = state == RUN && read_slot && !writer_held;

  always_ff @(posedge clk_dsp or posedge rst_dsp)
    if (rst_dsp) begin
      state <= HOLD;
      read_pointer <= '0;
      window_fault <= 1'b0;
      outside_reads <= '0;
    end else if (writer_held) begin
      state <= HOLD;
      read_pointer <= '0;
      window_fault <= 1'b0;
      outside_reads <= '0;
    end else begin
      case (state)
        HOLD: state <= FILL;
        FILL: if (level >= PB'(HALF)) state <= RUN;
        RUN: ;
        default: state <= HOLD;
      endcase
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
        if (!outside) outside_reads <= '0;
        else if (outside_reads != FAULT_READS[$bits(outside_reads)-1:0]) outside_reads <= outside_reads + 1'b1;
        if (outside && outside_reads == FAULT_READS[$bits(outside_reads)-1:0] - 1'b1) window_fault <= 1'b1;
      end
    end

  // STROBE AND INDEX
  // Once the first sample is out, the strobe stays on every read slot until rst_dsp and carries
  // zero codes with centred low while a capture restart refills the FIFO. The index then keeps
  // real time across the restart, within the one sample that re-centring can move.
  logic streaming;
  logic strobe_now;

  assign strobe_now = read_slot && (streaming || read_now);

  always_ff @(posedge clk_dsp or posedge rst_dsp)
    if (rst_dsp) begin
      streaming <= 1'b0;
      sample_phase <= 1'b0;
      sample_index <= 16'hFFFF;
      centred <= 1'b0;
    end else begin
      if (read_now) streaming <= 1'b1;
      sample_phase <= strobe_now;
      centred <= read_now || (centred && !strobe_now);
      if (strobe_now) sample_index <= sample_index + 16'd1;
    end

  always_ff @(posedge clk_dsp)
    if (read_now) {out_i, out_q} <= memory[read_pointer[ADDRESS_BITS-1:0]];
    else if (strobe_now) {out_i, out_q} <= '0;

endmodule
