`verilator_config
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
