// Laburnum-XRU top: four capture lanes, merge, context loop, payload buffer and record stream
module xru
  import xru_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  // Lane 0
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [127:0] rx0_data,
  input  logic [3:0]   rx0_ctrl,
  input  logic         rx0_valid,

  // Lane 1
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [127:0] rx1_data,
  input  logic [3:0]   rx1_ctrl,
  input  logic         rx1_valid,

  // Lane 2
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [127:0] rx2_data,
  input  logic [3:0]   rx2_ctrl,
  input  logic         rx2_valid,

  // Lane 3
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [127:0] rx3_data,
  input  logic [3:0]   rx3_ctrl,
  input  logic         rx3_valid,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Configuration stream
  input  logic [63:0]  cfg_tdata,
  input  logic [7:0]   cfg_tkeep,
  input  logic         cfg_tlast,
  input  logic         cfg_tvalid,
  output logic         cfg_tready,

  // Output stream
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [3:0]   out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_sync_n;
  logic core_rst;

  xru_sync u_core_rst_sync (
    .clk (core_clk),
    .din (core_rst_n),
    .dout(core_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;

  // Lanes
  logic [31:0]             now;
  logic                    ctx_ready;
  lane_entry_t [LANES-1:0] entry;
  logic [LANES-1:0]        lane_reset;
  logic [LANES-1:0]        in_service;

  xru_lane #(
    .LANE(0)
  ) u_lane0 (
    .rx_clk    (rx_clk0),
    .rx_rst_n  (rx_rst_n0),
    .rx_data   (rx0_data),
    .rx_ctrl   (rx0_ctrl),
    .rx_valid  (rx0_valid),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .now       (now),
    .start     (ctx_ready),
    .entry     (entry[0]),
    .lane_reset(lane_reset[0]),
    .in_service(in_service[0])
  );

  xru_lane #(
    .LANE(1)
  ) u_lane1 (
    .rx_clk    (rx_clk1),
    .rx_rst_n  (rx_rst_n1),
    .rx_data   (rx1_data),
    .rx_ctrl   (rx1_ctrl),
    .rx_valid  (rx1_valid),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .now       (now),
    .start     (ctx_ready),
    .entry     (entry[1]),
    .lane_reset(lane_reset[1]),
    .in_service(in_service[1])
  );

  xru_lane #(
    .LANE(2)
  ) u_lane2 (
    .rx_clk    (rx_clk2),
    .rx_rst_n  (rx_rst_n2),
    .rx_data   (rx2_data),
    .rx_ctrl   (rx2_ctrl),
    .rx_valid  (rx2_valid),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .now       (now),
    .start     (ctx_ready),
    .entry     (entry[2]),
    .lane_reset(lane_reset[2]),
    .in_service(in_service[2])
  );

  xru_lane #(
    .LANE(3)
  ) u_lane3 (
    .rx_clk    (rx_clk3),
    .rx_rst_n  (rx_rst_n3),
    .rx_data   (rx3_data),
    .rx_ctrl   (rx3_ctrl),
    .rx_valid  (rx3_valid),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .now       (now),
    .start     (ctx_ready),
    .entry     (entry[3]),
    .lane_reset(lane_reset[3]),
    .in_service(in_service[3])
  );

  // Payload buffer
  lane_head_t [LANES-1:0] head;
  lane_open_t [LANES-1:0] open;
  logic [LANES-1:0]       head_pop;
  record_t                record;
  logic [9:0]             free_pages;
  logic [LANES-1:0]       ev_frame;
  logic [LANES-1:0]       ev_drop;
  logic [LANES-1:0]       ev_crc_error;
  logic [LANES-1:0]       ev_truncated;

  // Payload reads and page returns of the record builder
  logic [1:0]      rd_req;
  logic [1:0]      rd_grant;
  logic [1:0][8:0] rd_page;
  logic            rd_first;
  logic [1:0][3:0] rd_bank;
  logic [255:0]    rd_data;
  logic            next_req;
  logic [8:0]      next_page_in;
  logic            next_grant;
  logic            next_valid;
  logic [8:0]      next_page_out;
  logic [1:0]      free_valid;
  logic [1:0][8:0] free_page;
  logic [5:0]      free_count;

  xru_payload u_payload (
    .clk          (core_clk),
    .rst          (core_rst),
    .entry        (entry),
    .lane_reset   (lane_reset),
    .head         (head),
    .open         (open),
    .head_pop     (head_pop),
    .record       (record),
    .rd_req       (rd_req),
    .rd_grant     (rd_grant),
    .rd_page      (rd_page),
    .rd_first     (rd_first),
    .rd_bank      (rd_bank),
    .rd_data      (rd_data),
    .next_req     (next_req),
    .next_page_in (next_page_in),
    .next_grant   (next_grant),
    .next_valid   (next_valid),
    .next_page_out(next_page_out),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .free_count   (free_count),
    .free_pages   (free_pages),
    .ev_frame     (ev_frame),
    .ev_drop      (ev_drop),
    .ev_crc_error (ev_crc_error),
    .ev_truncated (ev_truncated)
  );

  // Configuration
  logic [31:0]     seed;
  logic            seed_write;
  logic [3:0]      epoch;
  logic [2:0]      filter;
  logic [LANES-1:0][5:0] offset;
  logic [15:0]     idle_limit;
  logic            scrub_busy;
  logic            rsp_valid;
  logic            rsp_ready;
  logic [63:0]     rsp_data;
  logic            ev_collision;
  logic            ev_takeover;
  logic            ev_untracked;
  logic            ev_filtered;
  events_t         events;

  assign events.frame     = ev_frame;
  assign events.drop      = ev_drop;
  assign events.crc_error = ev_crc_error;
  assign events.truncated = ev_truncated;
  assign events.collision = ev_collision;
  assign events.takeover  = ev_takeover;
  assign events.untracked = ev_untracked;
  assign events.filtered  = ev_filtered;

  xru_config u_config (
    .clk        (core_clk),
    .rst        (core_rst),
    .cfg_tdata  (cfg_tdata),
    .cfg_tkeep  (cfg_tkeep),
    .cfg_tlast  (cfg_tlast),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tready (cfg_tready),
    .seed       (seed),
    .seed_write (seed_write),
    .epoch      (epoch),
    .filter     (filter),
    .offset     (offset),
    .idle_limit (idle_limit),
    .ctx_ready  (ctx_ready),
    .scrub_busy (scrub_busy),
    .in_service (in_service),
    .free_pages (free_pages),
    .events     (events),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

  // Merge and deskew
  logic [4:0]  rec_free;
  logic        scrub_req;
  logic [2:0]  scrub_bank;
  logic [7:0]  scrub_row;
  logic        scrub_ack;
  merged_hdr_t merged;

  xru_merge u_merge (
    .clk       (core_clk),
    .rst       (core_rst),
    .ready     (ctx_ready),
    .head      (head),
    .open      (open),
    .head_pop  (head_pop),
    .offset    (offset),
    .seed      (seed),
    .epoch     (epoch),
    .rec_free  (rec_free),
    .scrub_req (scrub_req),
    .scrub_bank(scrub_bank),
    .scrub_row (scrub_row),
    .scrub_ack (scrub_ack),
    .now       (now),
    .merged    (merged)
  );

  // Header parser
  parsed_hdr_t parsed;

  xru_parser u_parser (
    .clk   (core_clk),
    .rst   (core_rst),
    .filter(filter),
    .merged(merged),
    .parsed(parsed)
  );

  // Open-sequence tracker
  track_result_t track;

  xru_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .parsed      (parsed),
    .result      (track),
    .ev_untracked(ev_untracked)
  );

  // Exchange context engine
  xru_context u_context (
    .clk         (core_clk),
    .rst         (core_rst),
    .parsed      (parsed),
    .track       (track),
    .epoch       (epoch),
    .idle_limit  (idle_limit),
    .seed_write  (seed_write),
    .ready       (ctx_ready),
    .scrub_busy  (scrub_busy),
    .scrub_req   (scrub_req),
    .scrub_bank  (scrub_bank),
    .scrub_row   (scrub_row),
    .scrub_ack   (scrub_ack),
    .record      (record),
    .ev_collision(ev_collision),
    .ev_takeover (ev_takeover),
    .ev_filtered (ev_filtered)
  );

  // Record builder
  xru_record u_record (
    .clk          (core_clk),
    .rst          (core_rst),
    .record       (record),
    .rec_free     (rec_free),
    .rd_req       (rd_req),
    .rd_grant     (rd_grant),
    .rd_page      (rd_page),
    .rd_first     (rd_first),
    .rd_bank      (rd_bank),
    .rd_data      (rd_data),
    .next_req     (next_req),
    .next_page_in (next_page_in),
    .next_grant   (next_grant),
    .next_valid   (next_valid),
    .next_page_out(next_page_out),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .free_count   (free_count),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready)
  );

endmodule
