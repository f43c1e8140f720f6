// Drives recorded pass-3 symbol records onto the link layer inputs of the netlist after the dsp reset.
`timescale 1ns / 1ps
module symbol_replay;

  localparam integer WIDTH = 132;          // symbol_stream_t of four links
  localparam integer MAX_RECORDS = 65536;
  localparam [WIDTH-1:0] STROBES = 132'h800000004000000020000000100000000;

  wire clk_dsp = netlist_smoke_tb.dut.clk_dsp;
  wire rst_dsp = netlist_smoke_tb.dut.rst_dsp;
  wire reset_n = netlist_smoke_tb.reset_n;

  reg [WIDTH-1:0] records [0:MAX_RECORDS-1];
  reg [WIDTH-1:0] word = {WIDTH{1'b0}};

  `include "symbol_nets.vh"

  // RUN OPTIONS
  reg [1023:0] record_name;
  integer record_count;
  integer start_cycles;
  integer unknown_record;
  integer unknown_bit;
  integer index;

  initial
    if ($value$plusargs("symbols=%s", record_name)) begin
      if (!$value$plusargs("symbol_records=%d", record_count)) record_count = 0;
      if (!$value$plusargs("symbol_start_cycles=%d", start_cycles)) start_cycles = 320;
      if (!$value$plusargs("symbol_x_record=%d", unknown_record)) unknown_record = -1;
      if (!$value$plusargs("symbol_x_bit=%d", unknown_bit)) unknown_bit = 0;

      // Load
      if (record_count < 1 || record_count > MAX_RECORDS) begin
        $display("FAIL symbol record length %0d is outside 1 to %0d", record_count, MAX_RECORDS);
        $finish(1);
      end
      records[record_count-1] = {WIDTH{1'bx}};
      $readmemh(record_name, records, 0, record_count - 1);
      if (^records[record_count-1] === 1'bx) begin
        $display("FAIL symbol record %0s is missing or shorter than %0d records", record_name, record_count);
        $finish(1);
      end
      if (unknown_record >= 0) begin
        records[unknown_record][unknown_bit] = 1'bx;
        $display("REPLAY record %0d bit %0d set to X", unknown_record, unknown_bit);
      end

      // Replay
      // Records change on the falling dsp edge, as they were written, so every rising edge samples a stable
      // word. Icarus evaluates the right-hand side of a force only when the force is executed, so the nets
      // are forced again with every record. The link layer must be out of reset when the first record arrives.
      wait (reset_n === 1'b1);
      @(negedge rst_dsp);
      repeat (start_cycles) @(negedge clk_dsp);
      if (link_layer_reset !== 1'b0) begin
        $display("FAIL link layer reset is %b when the symbol replay starts", link_layer_reset);
        $finish(1);
      end
      word = records[0];
      force_symbols;
      $display("REPLAY %0d records from %0.3f us", record_count, $realtime / 1000.0);
      for (index = 1; index < record_count; index = index + 1) begin
        @(negedge clk_dsp);
        word = records[index];
        force_symbols;
      end

      // The last record stays on the nets without its strobes, so the demodulators never take over again.
      @(negedge clk_dsp);
      word = word & ~STROBES;
      force_symbols;
      $display("REPLAY ended at %0.3f us", $realtime / 1000.0);

      // The window ends after the datagram, so the run ends here with the harness's own result line
      // instead of going on to its late register reads.
      wait (netlist_smoke_tb.in_frame == 1'b0);
      #(1000.0);
      netlist_smoke_tb.finish_run;
    end

endmodule
