`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/common/fsic_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/host/register_map_pkg.sv"
