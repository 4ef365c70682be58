rtl/xru_pkg.sv
rtl/xru_clock_gate.sv
rtl/xru_sram_256x128.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
rtl/xru_tracker.sv
rtl/xru_context.sv
tests/unit/context/tb_context.sv
