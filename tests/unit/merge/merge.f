+incdir+tests/unit/merge
rtl/xru_pkg.sv
rtl/xru_hash.sv
rtl/xru_merge.sv
tests/unit/merge/tb_merge.sv
