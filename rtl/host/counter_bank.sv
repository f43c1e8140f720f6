// Saturating 32-bit event counters kept in one block RAM behind a single adder.
module counter_bank #(
  parameter int WORDS = 64,
  parameter int AMOUNT_WIDTH = 8,
  parameter int PENDING_WIDTH = 3,
  localparam int ADDRESS_WIDTH = $clog2(WORDS)
) (
  input  logic clk,
  input  logic rst,

  input  logic [WORDS-1:0]                   single_event,   // one count per pulse
  input  logic [WORDS-1:0]                   batch_valid,
  input  logic [WORDS-1:0][AMOUNT_WIDTH-1:0] batch_amount,
  output logic [WORDS-1:0]                   batch_accept,

  input  logic                     read_request,
  input  logic                     clear_request,
  input  logic [ADDRESS_WIDTH-1:0] address,
  output logic                     read_valid,
  output logic [31:0]              read_data,

  output logic                     saturated,              // a counter reached all ones
  output logic                     ready                   // power-on clear finished
);

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_READ_FETCH,
    STATE_READ,
    STATE_UPDATE_FETCH,
    STATE_UPDATE
  } state_t;

  // STORAGE
  (* ram_style = "distributed" *) logic [31:0] memory [WORDS];
  logic ram_read;
  logic [ADDRESS_WIDTH-1:0] ram_read_address;
  logic [31:0] ram_q;
  logic [31:0] ram_word;                                   // ram_q one cycle later
  logic ram_write;
  logic [ADDRESS_WIDTH-1:0] ram_write_address;
  logic [31:0] ram_write_data;

  always_ff @(posedge clk) begin
    if (ram_write) memory[ram_write_address] <= ram_write_data;
    if (ram_read) ram_q <= memory[ram_read_address];
  end

  // The EBR output goes straight into this register, so no logic follows the RAM's own
  // clock-to-output delay.
  always_ff @(posedge clk) ram_word <= ram_q;

  // REQUESTS
  state_t state;
  logic [ADDRESS_WIDTH-1:0] scan;
  logic [WORDS-1:0][PENDING_WIDTH-1:0] pending;
  logic read_pending;
  logic clear_pending;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ADDRESS_WIDTH-1:0] clear_address;
  logic [AMOUNT_WIDTH:0] amount;
  logic [ADDRESS_WIDTH-1:0] update_address;
  logic take;
  logic [32:0] sum;

  assign take = (state == STATE_IDLE) && !read_pending && !clear_pending
                && (pending[scan] != '0 || batch_valid[scan]);
  assign sum = {1'b0, ram_word} + 33'(amount);

  // RAM PORTS
  always_comb begin
    ram_read = 1'b0;
    ram_read_address = scan;
    ram_write = 1'b0;
    ram_write_address = scan;
    ram_write_data = '0;

    unique case (state)
      STATE_INIT: ram_write = 1'b1;
      STATE_IDLE: begin
        if (read_pending) begin
          ram_read = 1'b1;
          ram_read_address = read_address;
        end else if (clear_pending) begin
          ram_write = 1'b1;
          ram_write_address = clear_address;
        end else if (take) begin
          ram_read = 1'b1;
        end
      end
      STATE_UPDATE: begin
        ram_write = 1'b1;
        ram_write_address = update_address;
        ram_write_data = sum[32] ? '1 : sum[31:0];
      end
      default: ;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= STATE_INIT;
      scan <= '0;
      read_pending <= 1'b0;
      clear_pending <= 1'b0;
      read_address <= '0;
      clear_address <= '0;
      amount <= '0;
      update_address <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
      saturated <= 1'b0;
      ready <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      saturated <= 1'b0;

      if (read_request) begin
        read_pending <= 1'b1;
        read_address <= address;
      end
      if (clear_request) begin
        clear_pending <= 1'b1;
        clear_address <= address;
      end

      unique case (state)
        STATE_INIT: begin
          scan <= scan + 1'b1;
          if (scan == ADDRESS_WIDTH'(WORDS - 1)) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end

        STATE_IDLE: begin
          if (read_pending) begin
            read_pending <= read_request;
            state <= STATE_READ_FETCH;
          end else if (clear_pending) begin
            clear_pending <= clear_request;
          end else if (take) begin
            amount <= (AMOUNT_WIDTH + 1)'(pending[scan])
                    + (batch_valid[scan] ? (AMOUNT_WIDTH + 1)'(batch_amount[scan]) : '0);
            update_address <= scan;
            state <= STATE_UPDATE_FETCH;
          end else begin
            scan <= scan + 1'b1;
          end
        end

        STATE_READ_FETCH: state <= STATE_READ;

        STATE_READ: begin
          read_valid <= 1'b1;
          read_data <= ram_word;
          state <= STATE_IDLE;
        end

        STATE_UPDATE_FETCH: state <= STATE_UPDATE;

        STATE_UPDATE: begin
          saturated <= (sum[32] || sum[31:0] == '1) && ram_word != '1;
          scan <= scan + 1'b1;
          state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // PENDING SINGLE EVENTS
  // A counter taken in this cycle keeps only the event that arrives with the take. A
  // counter that gets more single events than the pending field holds in one sweep of
  // the scan loses the excess.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < WORDS; i++) begin
        if (take && scan == ADDRESS_WIDTH'(i)) pending[i] <= PENDING_WIDTH'(single_event[i]);
        else if (single_event[i] && pending[i] != '1) pending[i] <= pending[i] + 1'b1;
      end
    end
  end

  always_comb begin
    batch_accept = '0;
    if (take) batch_accept[scan] = batch_valid[scan];
  end

endmodule
