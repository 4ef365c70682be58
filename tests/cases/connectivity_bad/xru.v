// Flat xru with one instance in every group, except that the payload bank is named g_ram
module xru(rx_clk0, rx_rst_n0, rx0_data, core_clk, core_rst_n, cfg_tdata, out_tdata, scan_en);
  input rx_clk0;
  input rx_rst_n0;
  input [1:0] rx0_data;
  input core_clk;
  input core_rst_n;
  input cfg_tdata;
  output out_tdata;
  input scan_en;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_rx.in_data_q[0]$_DFF_P_  (
    .CLK(rx_clk0),
    .D(rx0_data[0]),
    .QN(_01_)
  );
  NAND2x1_ASAP7_75t_R _101_ (
    .A(rx0_data[1]),
    .B(rx_rst_n0),
    .Y(_02_)
  );
  fakeregfile_32x46 \u_lane0.g_buf[0].u_buf.u_macro  (
    .rclk(core_clk),
    .wclk(rx_clk0),
    .rdata_out(_03_),
    .wen_in(_02_),
    .wdata_in(_01_)
  );
  INVx1_ASAP7_75t_R _102_ (
    .A(_03_),
    .Y(_04_)
  );
  DFFHQNx1_ASAP7_75t_R \u_payload.entry_q[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_04_),
    .QN(_05_)
  );
  fakeram_256x128 \u_payload.g_ram[0].u_bank.u_macro  (
    .clk(core_clk),
    .rd_out(_06_),
    .we_in(_05_),
    .wd_in(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \u_payload.bank_out[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_06_),
    .QN(_07_)
  );
  DFFHQNx1_ASAP7_75t_R \u_record.beat_data[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_07_),
    .QN(out_tdata)
  );
  fakeram_256x64 \u_payload.g_desc[0].u_desc.u_macro  (
    .clk(core_clk),
    .rd_out(_08_),
    .wd_in(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \u_merge.merged[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_08_),
    .QN(_09_)
  );
  fakeram_256x128 \u_context.g_bank[0].u_bank.u_macro  (
    .clk(core_clk),
    .rd_out(_10_),
    .wd_in(_09_)
  );
  DFFHQNx1_ASAP7_75t_R \u_context.s7_bank_data[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_10_),
    .QN(_11_)
  );
  DFFHQNx1_ASAP7_75t_R \u_config.data_q[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(cfg_tdata),
    .QN(_12_)
  );
  DFFHQNx1_ASAP7_75t_R \u_core_rst_sync.sync_q1$_DFF_P_  (
    .CLK(core_clk),
    .D(core_rst_n),
    .QN(_13_)
  );
  AND3x1_ASAP7_75t_R _103_ (
    .A(_11_),
    .B(_12_),
    .C(scan_en),
    .Y(_14_)
  );
endmodule
