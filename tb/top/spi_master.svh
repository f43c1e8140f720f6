// SPI MASTER
// Mode 0 master for the host register bus, included into a testbench module that declares
// spi_master_sclk, spi_master_cs_n, spi_master_mosi, spi_miso_at_master and check().
// MOSI changes on the falling edge and MISO is sampled on the rising edge at the master.

real spi_half_ns = 62.5;             // 8 MHz
real spi_setup_ns = 10.0;            // master setup on MISO
realtime spi_miso_changed_at = 0;
int spi_setup_violations = 0;
real spi_hold_ns = 10.0;             // master hold on MISO
realtime spi_last_rise = 0;
int spi_window_violations = 0;
real spi_earliest_change_ns = 1.0e9; // MISO changes seen at the master, after its last SCLK rise
real spi_latest_change_ns = 0.0;
int spi_transfers = 0;
int spi_writes = 0;

// A change later than a whole period shows up early after the next rise, so the window catches both.
always @(spi_miso_at_master) begin
  spi_miso_changed_at = $realtime;
  if (!spi_master_cs_n && spi_last_rise > 0) begin
    if ($realtime - spi_last_rise < spi_earliest_change_ns) spi_earliest_change_ns = $realtime - spi_last_rise;
    if ($realtime - spi_last_rise > spi_latest_change_ns) spi_latest_change_ns = $realtime - spi_last_rise;
    if ($realtime - spi_last_rise < spi_hold_ns || $realtime - spi_last_rise > 2.0 * spi_half_ns - spi_setup_ns)
      spi_window_violations++;
  end
end

task automatic spi_bits(input bit tx[$], output bit rx[$]);
  rx = {};
  spi_master_cs_n = 1'b0;
  spi_master_mosi = tx.size() > 0 ? tx[0] : 1'b0;
  #(spi_half_ns);
  foreach (tx[position]) begin
    spi_master_mosi = tx[position];
    #(spi_half_ns);
    if ($realtime - spi_miso_changed_at < spi_setup_ns) spi_setup_violations++;
    rx.push_back(spi_miso_at_master);
    spi_master_sclk = 1'b1;
    spi_last_rise = $realtime;
    #(spi_half_ns);
    spi_master_sclk = 1'b0;
  end
  #(spi_half_ns);
  spi_master_cs_n = 1'b1;
  spi_master_mosi = 1'b0;
  spi_transfers++;
  #(100.0);
endtask

task automatic spi_push_byte(inout bit bits[$], input logic [7:0] value);
  for (int bit_index = 7; bit_index >= 0; bit_index--) bits.push_back(value[bit_index]);
endtask

task automatic spi_push_word(inout bit bits[$], input logic [31:0] value);
  for (int bit_index = 31; bit_index >= 0; bit_index--) bits.push_back(value[bit_index]);
endtask

function automatic logic [31:0] spi_word_at(input bit bits[$], input int first);
  logic [31:0] value = '0;
  for (int bit_index = 0; bit_index < 32; bit_index++) value = {value[30:0], bits[first + bit_index]};
  return value;
endfunction

task automatic spi_write_words(input logic [15:0] address, input logic [31:0] words[$]);
  bit tx[$];
  bit rx[$];
  spi_writes++;
  spi_push_byte(tx, 8'h02);
  spi_push_byte(tx, address[15:8]);
  spi_push_byte(tx, address[7:0]);
  foreach (words[word]) spi_push_word(tx, words[word]);
  spi_bits(tx, rx);
  foreach (rx[position]) if (rx[position] !== 1'b0) begin
    check(0, $sformatf("MISO low through a write to %04h", address));
    break;
  end
endtask

task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
  logic [31:0] words[$];
  words.push_back(value);
  spi_write_words(address, words);
endtask

task automatic spi_read_words(input logic [15:0] address, input int count, output logic [31:0] words[$]);
  bit tx[$];
  bit rx[$];
  bit dummy_low = 1'b1;
  spi_push_byte(tx, 8'h03);
  spi_push_byte(tx, address[15:8]);
  spi_push_byte(tx, address[7:0]);
  spi_push_byte(tx, 8'h00);
  for (int word = 0; word < count; word++) spi_push_word(tx, 32'h0);
  spi_bits(tx, rx);
  for (int position = 0; position < 32; position++) if (rx[position] !== 1'b0) dummy_low = 1'b0;
  check(dummy_low, $sformatf("MISO low through command, address and dummy byte of a read at %04h", address));
  words = {};
  for (int word = 0; word < count; word++) words.push_back(spi_word_at(rx, 32 + 32 * word));
endtask

task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
  logic [31:0] words[$];
  spi_read_words(address, 1, words);
  value = words[0];
endtask
