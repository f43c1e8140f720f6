`verilator_config
