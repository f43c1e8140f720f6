`verilator_config
// The carry cell is a port list for synthesis and has no body
lint_off -rule UNDRIVEN -file "*ccu2c_stub.sv"
