rtl/xru_pkg.sv
rtl/xru_config.sv
tests/unit/merge/tb_config.sv
