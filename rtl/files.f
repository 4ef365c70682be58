rtl/xru_pkg.sv
rtl/xru_sync.sv
rtl/xru_clock_gate.sv
rtl/xru_sram_32x46.sv
rtl/xru_sram_256x64.sv
rtl/xru_sram_256x128.sv
rtl/xru_lane_rx.sv
rtl/xru_lane_realign.sv
rtl/xru_lane_crc.sv
rtl/xru_lane_reader.sv
rtl/xru_lane.sv
rtl/xru_payload_alloc.sv
rtl/xru_payload_writer.sv
rtl/xru_payload_queue.sv
rtl/xru_payload.sv
rtl/xru_hash.sv
rtl/xru_merge.sv
rtl/xru_parser.sv
rtl/xru_tracker.sv
rtl/xru_context.sv
rtl/xru_record.sv
rtl/xru_config.sv
rtl/xru.sv
