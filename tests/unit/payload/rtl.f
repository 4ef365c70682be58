../../../rtl/xru_pkg.sv
../../../rtl/xru_sram_256x128.sv
../../../rtl/xru_sram_256x64.sv
../../../tb/models/fakeram_256x128.sv
../../../tb/models/fakeram_256x64.sv
../../../rtl/xru_payload_alloc.sv
../../../rtl/xru_payload_writer.sv
../../../rtl/xru_payload_queue.sv
../../../rtl/xru_payload.sv
../../../rtl/xru_record.sv
