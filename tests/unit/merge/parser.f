rtl/xru_pkg.sv
rtl/xru_parser.sv
tests/unit/merge/tb_parser.sv
