tests/unit/lane/timescale.sv
rtl/xru_pkg.sv
rtl/xru_sync.sv
rtl/xru_sram_32x46.sv
tb/models/fakeregfile_32x46.sv
rtl/xru_lane_crc.sv
rtl/xru_lane_realign.sv
rtl/xru_lane_rx.sv
rtl/xru_lane_reader.sv
rtl/xru_lane.sv
tests/unit/lane/tb_xru_lane.sv
