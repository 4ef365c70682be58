// Capture lane: receiver on rx_clk, lane buffer, pointer crossings and reader on core_clk
//
// The receiver writes 138-bit entries into three two-clock register files and the
// reader takes them out on core_clk; only the Gray pointers and the reset handshake
// cross in logic. A core reset or a lane reset raises rst_req_q, which holds the write
// side in reset until the contexts are ready. The reader starts once the write side
// has acknowledged and the acknowledge has fallen again, so a lane whose clock is
// stopped stays out of service and never shows entries from before the reset.
module xru_lane #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_ctrl,
  input  logic         rx_valid,

  input  logic         core_clk,
  input  logic         core_rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  now,
  input  logic         start,
  output xru_pkg::lane_entry_t entry,
  output logic         lane_reset,
  output logic         in_service
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int index = 4; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  // Registers that cross, by the domain that drives them
  logic       rst_req_q;
  logic [5:0] rd_gray_q;
  logic       rst_ack_q;
  logic [5:0] wr_gray_q;

  // ------------------------------------------------------------------------------
  // rx_clk side
  // ------------------------------------------------------------------------------

  logic       rx_rst_sync_n;
  logic       request_seen;
  logic       rx_reset;
  logic [5:0] rd_gray_seen;
  logic [5:0] read_ptr_seen;
  logic [5:0] write_ptr_q;
  logic       full;
  logic       write;
  logic [137:0] write_entry;

  xru_sync u_rx_rst_sync (
    .clk (rx_clk),
    .din (rx_rst_n),
    .dout(rx_rst_sync_n)
  );

  xru_sync u_rst_req_sync (
    .clk (rx_clk),
    .din (rst_req_q),
    .dout(request_seen)
  );

  xru_sync #(
    .WIDTH(6)
  ) u_rd_gray_sync (
    .clk (rx_clk),
    .din (rd_gray_q),
    .dout(rd_gray_seen)
  );

  assign rx_reset = !rx_rst_sync_n || request_seen;

  // Acknowledge: the write side was cleared on the same edge
  always_ff @(posedge rx_clk) begin
    rst_ack_q <= rx_reset;
  end

  // The writer stalls only when the reader has stopped: the pointer round trip keeps
  // at most six entries in use while the reader runs.
  assign read_ptr_seen = from_gray(rd_gray_seen);
  assign full = (write_ptr_q[5] != read_ptr_seen[5]) && (write_ptr_q[4:0] == read_ptr_seen[4:0]);

  xru_lane_rx u_rx (
    .clk        (rx_clk),
    .rst        (rx_reset),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .rx_valid   (rx_valid),
    .full       (full),
    .write      (write),
    .write_entry(write_entry)
  );

  // Write pointer, binary and Gray, moved on the edge that writes the entry
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_ptr_q <= 6'd0;
      wr_gray_q <= 6'd0;
    end else if (write) begin
      write_ptr_q <= write_ptr_q + 6'd1;
      wr_gray_q <= to_gray(write_ptr_q + 6'd1);
    end
  end

  // ------------------------------------------------------------------------------
  // Lane buffer
  // ------------------------------------------------------------------------------

  logic         read;
  logic [5:0]   read_ptr;
  logic [137:0] read_entry;

  for (genvar slice = 0; slice < 3; slice++) begin : g_buf
    xru_sram_32x46 u_buf (
      .wclk (rx_clk),
      .wen  (write),
      .waddr(write_ptr_q[4:0]),
      .wdata(write_entry[46*slice +: 46]),
      .rclk (core_clk),
      .ren  (read),
      .raddr(read_ptr[4:0]),
      .rdata(read_entry[46*slice +: 46])
    );
  end

  // ------------------------------------------------------------------------------
  // core_clk side
  // ------------------------------------------------------------------------------

  logic [5:0] wr_gray_seen;
  logic       ack_seen;
  logic       lane_rst_seen_n;
  logic       run_q;

  xru_sync #(
    .WIDTH(6)
  ) u_wr_gray_sync (
    .clk (core_clk),
    .din (wr_gray_q),
    .dout(wr_gray_seen)
  );

  xru_sync u_rst_ack_sync (
    .clk (core_clk),
    .din (rst_ack_q),
    .dout(ack_seen)
  );

  xru_sync u_rx_rst_core_sync (
    .clk (core_clk),
    .din (rx_rst_n),
    .dout(lane_rst_seen_n)
  );

  // Reset handshake
  // The request stays up until the contexts are ready, so words that reach an
  // out-of-service lane are dropped by its write side in reset and never queue.
  always_ff @(posedge core_clk) begin
    if (core_rst || !lane_rst_seen_n) begin
      rst_req_q <= 1'b1;
      run_q <= 1'b0;
    end else if (rst_req_q) begin
      if (ack_seen && start) begin
        rst_req_q <= 1'b0;
      end
    end else if (!run_q && !ack_seen) begin
      run_q <= 1'b1;
    end
  end

  assign lane_reset = !run_q;
  assign in_service = run_q;

  xru_lane_reader u_reader (
    .clk       (core_clk),
    .rst       (!run_q),
    .write_ptr (from_gray(wr_gray_seen)),
    .read      (read),
    .read_ptr  (read_ptr),
    .read_entry(read_entry),
    .now       (now),
    .entry     (entry)
  );

  // Read pointer in Gray, back to the write side
  always_ff @(posedge core_clk) begin
    if (!run_q) begin
      rd_gray_q <= 6'd0;
    end else if (read) begin
      rd_gray_q <= to_gray(read_ptr + 6'd1);
    end
  end

endmodule
