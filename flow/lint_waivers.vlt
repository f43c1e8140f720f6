`verilator_config

// Package constants that only software, the model or the testbenches read
lint_off -rule UNUSEDPARAM -file "*rtl/host/register_map_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/fsic_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/demod/demod_tables_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/remod/remod_tables_pkg.sv"

// Bits dropped on purpose where a wide intermediate result is truncated or a record field is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/*.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/remod/*.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/estimator/*.sv"

// PASS names the instance in the contract and changes nothing inside the demodulator
lint_off -rule UNUSEDPARAM -file "*rtl/demod/link_demodulator.sv" -match "*'PASS'*"

// The dsp hold legs are already synchronous to clk_dsp, and the remodulator uses its leg as a synchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/remod/remodulator.sv" -match "*u_remodulator__rst*"
