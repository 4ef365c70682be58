-F rtl.f
tb_payload.sv
