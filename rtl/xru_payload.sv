// Payload buffer: 512 pages of 128 bytes over sixteen banks, page chains, lane queues and header loads
//
// Page p word w lives in bank ({p[0], w} + p[4:1]) mod 16, row p[8:1]. The banks form four groups by
// bank[1:0]. Lane L chooses its writes for group slot + L, or for the group of an idle lane, and
// each group's write bus carries them a cycle later from the lane's registers, so the lanes never
// meet at a bank. A group bus with no lane write carries a waiting metadata write. The record
// builder reads in any bank not written that cycle, and the header loads take what is left.
// Descriptors live in two banks by p[0], row p[8:1], and are written before anything reads them.
//
// The banks are spread over the die, so every bank has its own input registers and a register on its
// read data. A payload read granted in cycle A reaches the SRAM at the end of A + 1 and its word is
// selected from the read registers in A + 3. A descriptor read returns in A + 2 straight from the
// SRAM to the builder, and from a register in A + 3 to the lane queues. Descriptor grants go back a
// cycle late, so a granted request is held out of the arbitration for one cycle.
//
// Descriptor (64 bits)
//   [8:0]    next page of the frame; in the frame's last page, the first page of the lane's next frame
//   [17:9]   last page of the frame, in the first page of a frame of several pages
//   [40:9]   stamp of the lane's next frame, in the frame's last page
//   [50:41]  length[11:2] of the next frame, in the frame's last page
//   [53:51]  end code of the next frame
//   [54]     CRC good of the next frame
//   [57:55]  SOF code of the next frame
//   [63:58]  zero
//
// Bank budget at line rate, 24-byte frames with six fill words on all four lanes (0.41 frames a
// cycle), in accesses a cycle over sixteen banks: lane writes 0.82 (two entries a frame), header loads
// 0.82 (words 1 and 2), metadata writes 0.41, builder reads 1.24 (words 0 to 2), 3.3 in all (21%).
// At the output's worst case, 52-byte frames (0.28 a cycle): writes 1.12, loads 1.12, metadata 0.28,
// builder 1.40 (0.84 beats), 3.9 in all (25%). A builder word loses its bank only to a write in
// that bank, about 0.09 of the time, and the builder keeps eight beats in flight to ride over it.
// Descriptors: a frame that queues behind two others costs one link write and one link read, at
// most 0.82 accesses a cycle of the two banks' 2; a frame of n pages adds n - 1 row writes and n - 1
// builder reads.
module xru_payload
  import xru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Lanes
  input  lane_entry_t [LANES-1:0] entry,
  input  logic [LANES-1:0]       lane_reset,

  // Merge
  output lane_head_t [LANES-1:0] head,
  output lane_open_t [LANES-1:0] open,
  input  logic [LANES-1:0]       head_pop,

  // Write-back; the length is the builder's business
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t                record,
  /* verilator lint_on UNUSEDSIGNAL */

  // Record builder: word reads from registers (port 0 the even word of a pair, port 1 the odd
  // word), with the word's bank worked out by the builder; rd_first marks word 0, which waits for
  // its metadata. rd_grant answers the request of the cycle before, and rd_data carries the words
  // granted three cycles before.
  input  logic [1:0]             rd_req,
  input  logic [1:0][8:0]        rd_page,
  input  logic                   rd_first,
  input  logic [1:0][3:0]        rd_bank,
  output logic [1:0]             rd_grant,
  output logic [255:0]           rd_data,

  // Record builder: next page of the chain; next_grant answers the request of the cycle before
  input  logic                   next_req,
  input  logic [8:0]             next_page_in,
  output logic                   next_grant,
  output logic                   next_valid,
  output logic [8:0]             next_page_out,

  // Record builder: pages back to the bitmap, and to the count
  input  logic [1:0]             free_valid,
  input  logic [1:0][8:0]        free_page,
  input  logic [5:0]             free_count,

  output logic [9:0]             free_pages,

  // Events
  output logic [LANES-1:0]       ev_frame,
  output logic [LANES-1:0]       ev_drop,
  output logic [LANES-1:0]       ev_crc_error,
  output logic [LANES-1:0]       ev_truncated
);

  localparam int BANKS = 16;
  localparam int GROUPS = 4;
  localparam int META_SLOTS = 6;

  function automatic logic [3:0] bank_of(input logic [4:0] page, input logic [2:0] word);
    return 4'({page[0], word} + {1'b0, page[4:1]});
  endfunction

  // Bank slot
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Lane inputs
  lane_entry_t [LANES-1:0] entry_q;
  logic [LANES-1:0]        entry_valid_q;
  logic [LANES-1:0]        lane_reset_q;
  lane_entry_t [LANES-1:0] lane_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      lane_reset_q <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_valid_q[lane] <= entry[lane].valid;
      end
      lane_reset_q <= lane_reset;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= entry;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in[lane] = entry_q[lane];
      lane_in[lane].valid = entry_valid_q[lane];
    end
  end

  // Page allocator
  logic [LANES-1:0]      reserve_req;
  logic [LANES-1:0]      reserve_grant;
  logic [LANES-1:0]      return_valid;
  logic [LANES-1:0][4:0] return_count;
  logic [LANES-1:0]      unused_valid;
  logic [LANES-1:0][8:0] unused_page;
  logic [LANES-1:0]      idle_next;
  logic [LANES-1:0]      first_ok;
  logic [LANES-1:0][8:0] first_offer;
  logic [LANES-1:0]      cross_ok;
  logic [LANES-1:0][8:0] cross_offer;
  logic [LANES-1:0]      took_first;
  logic [LANES-1:0]      took_cross;

  xru_payload_alloc u_alloc (
    .clk          (clk),
    .rst          (rst),
    .slot         (slot),
    .reserve_req  (reserve_req),
    .reserve_grant(reserve_grant),
    .return_valid (return_valid),
    .return_count (return_count),
    .unused_valid (unused_valid),
    .unused_page  (unused_page),
    .idle_next    (idle_next),
    .first_ok     (first_ok),
    .first_page   (first_offer),
    .cross_ok     (cross_ok),
    .cross_page   (cross_offer),
    .took_first   (took_first),
    .took_cross   (took_cross),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .free_count   (free_count),
    .free_pages   (free_pages)
  );

  // Lane writers and queues
  logic [LANES-1:0][3:0]       wr_group;
  logic [LANES-1:0][1:0]       wr_quad;
  logic [LANES-1:0][7:0]       wr_row;
  logic [LANES-1:0][127:0]     wr_data;
  logic [LANES-1:0]            chain_valid;
  logic [LANES-1:0][8:0]       chain_page;
  logic [LANES-1:0][8:0]       chain_next;
  logic [LANES-1:0]            chain_grant;
  logic [LANES-1:0]            first_valid;
  logic [LANES-1:0][8:0]       first_page;
  logic [LANES-1:0][8:0]       first_next;
  logic [LANES-1:0][8:0]       first_last;
  logic [LANES-1:0]            first_grant;
  logic [LANES-1:0][1:0]       link_queued;
  logic [LANES-1:0][1:0][8:0]  link_row;
  logic [LANES-1:0][1:0][63:0] link_row_data;
  logic [LANES-1:0]            link_grant;
  logic [LANES-1:0]            dread_valid;
  logic [LANES-1:0][8:0]       dread_page;
  logic [LANES-1:0]            dread_grant;
  logic [LANES-1:0]            dread_done;
  logic [1:0][63:0]            desc_rdata_q;
  logic [LANES-1:0]            load_start;
  logic [LANES-1:0][8:0]       load_page;
  logic [LANES-1:0][3:0]       load_mask;
  logic [LANES-1:0][3:0]       load_capture;
  logic [LANES-1:0]            load_done;
  logic [255:0]                load_data;
  logic [LANES-1:0]            writer_open;
  logic [LANES-1:0][31:0]      writer_stamp;
  logic [LANES-1:0]            queue_busy;
  logic [LANES-1:0][31:0]      queue_stamp;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        done_valid;
    logic        done_ready;
    logic [8:0]  done_page;
    logic [8:0]  done_last;
    logic [31:0] done_stamp;
    logic [11:0] done_length;
    logic        done_crc_ok;
    logic [2:0]  done_end;
    logic [2:0]  done_sof;

    xru_payload_writer #(
      .LANE(lane)
    ) u_writer (
      .clk          (clk),
      .rst          (rst),
      .slot         (slot),
      .entry        (lane_in[lane]),
      .lane_reset   (lane_reset_q[lane]),
      .reserve_req  (reserve_req[lane]),
      .reserve_grant(reserve_grant[lane]),
      .first_ok     (first_ok[lane]),
      .first_offer  (first_offer[lane]),
      .cross_ok     (cross_ok[lane]),
      .cross_offer  (cross_offer[lane]),
      .took_first   (took_first[lane]),
      .took_cross   (took_cross[lane]),
      .idle_next    (idle_next[lane]),
      .wr_group     (wr_group[lane]),
      .wr_quad      (wr_quad[lane]),
      .wr_row       (wr_row[lane]),
      .wr_data      (wr_data[lane]),
      .done_valid   (done_valid),
      .done_ready   (done_ready),
      .done_page    (done_page),
      .done_last    (done_last),
      .done_stamp   (done_stamp),
      .done_length  (done_length),
      .done_crc_ok  (done_crc_ok),
      .done_end     (done_end),
      .done_sof     (done_sof),
      .return_valid (return_valid[lane]),
      .return_count (return_count[lane]),
      .unused_valid (unused_valid[lane]),
      .unused_page  (unused_page[lane]),
      .chain_valid  (chain_valid[lane]),
      .chain_page   (chain_page[lane]),
      .chain_next   (chain_next[lane]),
      .chain_grant  (chain_grant[lane]),
      .first_valid  (first_valid[lane]),
      .first_page   (first_page[lane]),
      .first_next   (first_next[lane]),
      .first_last   (first_last[lane]),
      .first_grant  (first_grant[lane]),
      .open_valid   (writer_open[lane]),
      .open_stamp   (writer_stamp[lane]),
      .ev_drop      (ev_drop[lane]),
      .ev_frame     (ev_frame[lane]),
      .ev_crc_error (ev_crc_error[lane]),
      .ev_truncated (ev_truncated[lane])
    );

    xru_payload_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .done_valid   (done_valid),
      .done_ready   (done_ready),
      .done_page    (done_page),
      .done_last    (done_last),
      .done_stamp   (done_stamp),
      .done_length  (done_length),
      .done_crc_ok  (done_crc_ok),
      .done_end     (done_end),
      .done_sof     (done_sof),
      .head         (head[lane]),
      .head_pop     (head_pop[lane]),
      .busy         (queue_busy[lane]),
      .busy_stamp   (queue_stamp[lane]),
      .load_start   (load_start[lane]),
      .load_page    (load_page[lane]),
      .load_mask    (load_mask[lane]),
      .load_capture (load_capture[lane]),
      .load_data    (load_data),
      .load_done    (load_done[lane]),
      .link_queued  (link_queued[lane]),
      .link_row     (link_row[lane]),
      .link_row_data(link_row_data[lane]),
      .link_grant   (link_grant[lane]),
      .dread_valid  (dread_valid[lane]),
      .dread_page   (dread_page[lane]),
      .dread_grant  (dread_grant[lane]),
      .dread_done   (dread_done[lane]),
      .desc_rdata   (desc_rdata_q)
    );

    // Oldest frame not yet popped: the queue's head while it loads, else the writer's, else a first
    // entry accepted in this cycle, which must show at once to keep the merge's bound
    logic accept;

    assign accept = reserve_req[lane] && reserve_grant[lane];
    assign open[lane].valid = !head[lane].valid && (queue_busy[lane] || writer_open[lane] || accept);
    assign open[lane].stamp = queue_busy[lane] ? queue_stamp[lane] :
                              (writer_open[lane] ? writer_stamp[lane] : lane_in[lane].stamp);
  end

  // Metadata writes
  // A record's metadata waits in a free slot until the group of its word 0 carries no lane write.
  // Each group takes its lowest waiting slot, picked a cycle ahead, so up to four go at once.
  logic [META_SLOTS-1:0]              meta_valid;
  logic [META_SLOTS-1:0][8:0]         meta_page;
  logic [META_SLOTS-1:0][127:0]       meta_data;
  logic [META_SLOTS-1:0][3:0]         meta_bank;
  logic [GROUPS-1:0][META_SLOTS-1:0]  meta_pick;
  logic                               meta_push;
  logic [META_SLOTS-1:0]              meta_insert;
  logic [META_SLOTS-1:0]              meta_written;
  logic [META_SLOTS-1:0]              meta_valid_next;

  assign meta_push = record.valid && record.keep;

  always_comb begin
    logic placed;

    placed = 1'b0;
    meta_insert = '0;
    for (int i = 0; i < META_SLOTS; i++) begin
      meta_bank[i] = bank_of(meta_page[i][4:0], 3'd0);
      if (meta_push && !meta_valid[i] && !placed) begin
        meta_insert[i] = 1'b1;
        placed = 1'b1;
      end
    end
  end

  // Group write buses
  logic [GROUPS-1:0]                  lane_on;
  logic [GROUPS-1:0][META_SLOTS-1:0]  meta_use;
  logic [GROUPS-1:0]                  bus_valid;
  logic [GROUPS-1:0][1:0]             bus_quad;
  logic [GROUPS-1:0][7:0]             bus_row;
  logic [GROUPS-1:0][127:0]           bus_data;

  always_comb begin
    meta_written = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lane_on[g] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_on[g] = lane_on[g] | wr_group[lane][g];
      end
      meta_use[g] = lane_on[g] ? '0 : meta_pick[g];
      meta_written = meta_written | meta_use[g];
      bus_valid[g] = lane_on[g] || meta_use[g] != '0;

      bus_quad[g] = '0;
      bus_row[g] = '0;
      bus_data[g] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bus_quad[g] = bus_quad[g] | ({2{wr_group[lane][g]}} & wr_quad[lane]);
        bus_row[g] = bus_row[g] | ({8{wr_group[lane][g]}} & wr_row[lane]);
        bus_data[g] = bus_data[g] | ({128{wr_group[lane][g]}} & wr_data[lane]);
      end
      for (int i = 0; i < META_SLOTS; i++) begin
        bus_quad[g] = bus_quad[g] | ({2{meta_use[g][i]}} & meta_bank[i][3:2]);
        bus_row[g] = bus_row[g] | ({8{meta_use[g][i]}} & meta_page[i][8:1]);
        bus_data[g] = bus_data[g] | ({128{meta_use[g][i]}} & meta_data[i]);
      end
    end
  end

  // Slots waiting next cycle, and the lowest of them in each group
  always_comb begin
    meta_valid_next = (meta_valid & ~meta_written) | meta_insert;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= '0;
      meta_pick <= '0;
    end else begin
      meta_valid <= meta_valid_next;
      for (int g = 0; g < GROUPS; g++) begin
        logic taken;

        taken = 1'b0;
        for (int i = 0; i < META_SLOTS; i++) begin
          logic [1:0] group;

          group = meta_insert[i] ? record.page[2:1] : meta_bank[i][1:0];
          meta_pick[g][i] <= meta_valid_next[i] && group == 2'(g) && !taken;
          if (meta_valid_next[i] && group == 2'(g)) begin
            taken = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < META_SLOTS; i++) begin
      if (meta_insert[i]) begin
        meta_page[i] <= record.page;
        meta_data[i] <= record.meta;
      end
    end
  end

  // Banks written this cycle
  logic [BANKS-1:0] written;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      written[b] = bus_valid[b % GROUPS] && bus_quad[b % GROUPS] == 2'(b / GROUPS);
    end
  end

  // Builder reads; word 0 waits while its metadata write is pending
  logic [1:0] read_ok;
  logic       meta_pending;

  always_comb begin
    meta_pending = 1'b0;
    for (int i = 0; i < META_SLOTS; i++) begin
      if (meta_valid[i] && meta_page[i] == rd_page[0]) begin
        meta_pending = 1'b1;
      end
    end
    read_ok[0] = rd_req[0] && !written[rd_bank[0]] && !(rd_first && meta_pending);
    read_ok[1] = rd_req[1] && !written[rd_bank[1]] && !(read_ok[0] && rd_bank[0] == rd_bank[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_grant <= '0;
    end else begin
      rd_grant <= read_ok;
    end
  end

  // Header loads
  // Each queue hands over a new head's page and word mask; the loads then go one lane a cycle in
  // turn, and a word that loses its bank is asked for again.
  logic [LANES-1:0][3:0] load_need;
  logic [LANES-1:0][8:0] load_row_page;
  logic [1:0]            load_turn;
  logic [1:0]            load_lane;
  logic                  load_any;
  logic [1:0][1:0]       load_word;
  logic [1:0][3:0]       load_bank;
  logic [1:0]            load_ok;
  logic [3:0]            load_taken;

  always_comb begin
    load_lane = load_turn;
    load_any = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (load_need[2'(load_turn + 2'(i))] != 4'd0) begin
        load_lane = 2'(load_turn + 2'(i));
        load_any = 1'b1;
      end
    end
    load_taken = '0;
    for (int s = 0; s < 2; s++) begin
      logic wanted;

      wanted = load_need[load_lane][s] || load_need[load_lane][s + 2];
      load_word[s] = load_need[load_lane][s] ? 2'(s) : 2'(s + 2);
      load_bank[s] = bank_of(load_row_page[load_lane][4:0], 3'(load_word[s]) + 3'd1);
      load_ok[s] = wanted && !written[load_bank[s]] &&
                   !(read_ok[0] && rd_bank[0] == load_bank[s]) &&
                   !(read_ok[1] && rd_bank[1] == load_bank[s]);
      if (load_ok[s]) begin
        load_taken[load_word[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_turn <= '0;
      load_need <= '0;
    end else begin
      if (load_any) begin
        load_turn <= load_lane + 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (load_start[lane]) begin
          load_need[lane] <= load_mask[lane];
        end else if (2'(lane) == load_lane) begin
          load_need[lane] <= load_need[lane] & ~load_taken;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load_start[lane]) begin
        load_row_page[lane] <= load_page[lane];
      end
    end
  end

  // Load tags, in step with the read data
  logic [2:0][1:0]      tag_valid;
  logic [2:0][1:0]      tag_lane;
  logic [2:0][1:0][1:0] tag_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], load_ok};
    end
  end

  always_ff @(posedge clk) begin
    tag_lane <= {tag_lane[1:0], load_lane};
    tag_word <= {tag_word[1:0], load_word};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic arriving;
      logic later;

      load_capture[lane] = '0;
      for (int s = 0; s < 2; s++) begin
        if (tag_valid[2][s] && tag_lane[2] == 2'(lane)) begin
          load_capture[lane][tag_word[2][s]] = 1'b1;
        end
      end
      arriving = tag_valid[2] != 2'b00 && tag_lane[2] == 2'(lane);
      later = (tag_valid[0] != 2'b00 && tag_lane[0] == 2'(lane)) || (tag_valid[1] != 2'b00 && tag_lane[1] == 2'(lane));
      load_done[lane] = arriving && !later && load_need[lane] == 4'd0;
    end
  end

  // Bank input registers
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0]        bank_ce_q;
  logic [BANKS-1:0]        bank_we_q;
  logic [BANKS-1:0][7:0]   bank_addr_q;
  logic [BANKS-1:0][127:0] bank_wdata_q;
  logic [3:0][BANKS-1:0]   read_hot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_hot[0][b] = read_ok[0] && rd_bank[0] == 4'(b);
      read_hot[1][b] = read_ok[1] && rd_bank[1] == 4'(b);
      read_hot[2][b] = load_ok[0] && load_bank[0] == 4'(b);
      read_hot[3][b] = load_ok[1] && load_bank[1] == 4'(b);

      bank_ce[b] = written[b] || read_hot[0][b] || read_hot[1][b] || read_hot[2][b] || read_hot[3][b];
      bank_we[b] = written[b];
      if (written[b]) begin
        bank_addr[b] = bus_row[b % GROUPS];
      end else if (read_hot[0][b]) begin
        bank_addr[b] = rd_page[0][8:1];
      end else if (read_hot[1][b]) begin
        bank_addr[b] = rd_page[1][8:1];
      end else begin
        bank_addr[b] = load_row_page[load_lane][8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
    end else begin
      bank_ce_q <= bank_ce;
      bank_we_q <= bank_we;
    end
  end

  // Write data is loaded every cycle, as the bank only takes it with a write
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr_q[b] <= bank_addr[b];
      bank_wdata_q[b] <= bus_data[b % GROUPS];
    end
  end

  // Banks and their read registers; the SRAM holds its output between reads, so the register loads
  // every cycle and the port selects below look only at the cycle after a read
  logic [BANKS-1:0][127:0] bank_rdata;
  logic [BANKS-1:0][127:0] bank_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    xru_sram_256x128 u_bank (
      .clk  (clk),
      .ce   (bank_ce_q[b]),
      .we   (bank_we_q[b]),
      .addr (bank_addr_q[b]),
      .wdata(bank_wdata_q[b]),
      .rdata(bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    bank_out <= bank_rdata;
  end

  // Read selects, three cycles behind the grant
  logic [2:0][3:0][BANKS-1:0] read_hot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_hot_q <= '0;
    end else begin
      read_hot_q <= {read_hot_q[1:0], read_hot};
    end
  end

  logic [3:0][127:0] read_word;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_word[port] = '0;
      for (int b = 0; b < BANKS; b++) begin
        read_word[port] = read_word[port] | ({128{read_hot_q[2][port][b]}} & bank_out[b]);
      end
    end
  end

  assign rd_data = {read_word[1], read_word[0]};
  assign load_data = {read_word[3], read_word[2]};

  // Descriptor arbitration: writes first, lanes in turn, then the builder, then the lanes' reads.
  // A request granted in the last cycle still shows, so it is left out; a lane's link queue then
  // offers its second entry.
  logic [LANES-1:0]       link_grant_now;
  logic [LANES-1:0]       first_grant_now;
  logic [LANES-1:0]       chain_grant_now;
  logic [LANES-1:0]       dread_grant_now;
  logic                   next_grant_now;
  logic [LANES-1:0]       link_want;
  logic [LANES-1:0]       link_full;
  logic [LANES-1:0][8:0]  link_page;
  logic [LANES-1:0][63:0] link_data;
  logic [1:0]             desc_ce;
  logic [1:0]             desc_we;
  logic [1:0][7:0]        desc_addr;
  logic [1:0][63:0]       desc_wdata;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic second;

      second = link_grant[lane];
      link_want[lane] = link_queued[lane][second];
      link_full[lane] = link_queued[lane][1] && !second;
      link_page[lane] = link_row[lane][second];
      link_data[lane] = link_row_data[lane][second];
    end
  end

  always_comb begin
    link_grant_now = '0;
    first_grant_now = '0;
    chain_grant_now = '0;
    dread_grant_now = '0;
    next_grant_now = 1'b0;

    for (int d = 0; d < 2; d++) begin
      desc_ce[d] = 1'b0;
      desc_we[d] = 1'b0;
      desc_addr[d] = '0;
      desc_wdata[d] = '0;

      // A lane whose link queue is full goes first, as its next frame end waits on it
      for (int i = 0; i < LANES; i++) begin
        logic [1:0] lane;

        lane = slot + 2'(i);
        if (!desc_ce[d] && link_full[lane] && link_page[lane][0] == 1'(d)) begin
          desc_ce[d] = 1'b1;
          desc_we[d] = 1'b1;
          desc_addr[d] = link_page[lane][8:1];
          desc_wdata[d] = link_data[lane];
          link_grant_now[lane] = 1'b1;
        end
      end

      for (int i = 0; i < LANES; i++) begin
        logic [1:0] lane;

        lane = slot + 2'(i);
        if (!desc_ce[d] && link_want[lane] && link_page[lane][0] == 1'(d)) begin
          desc_ce[d] = 1'b1;
          desc_we[d] = 1'b1;
          desc_addr[d] = link_page[lane][8:1];
          desc_wdata[d] = link_data[lane];
          link_grant_now[lane] = 1'b1;
        end
        if (!desc_ce[d] && first_valid[lane] && !first_grant[lane] && first_page[lane][0] == 1'(d)) begin
          desc_ce[d] = 1'b1;
          desc_we[d] = 1'b1;
          desc_addr[d] = first_page[lane][8:1];
          desc_wdata[d] = {46'd0, first_last[lane], first_next[lane]};
          first_grant_now[lane] = 1'b1;
        end
        if (!desc_ce[d] && chain_valid[lane] && !chain_grant[lane] && chain_page[lane][0] == 1'(d)) begin
          desc_ce[d] = 1'b1;
          desc_we[d] = 1'b1;
          desc_addr[d] = chain_page[lane][8:1];
          desc_wdata[d] = {55'd0, chain_next[lane]};
          chain_grant_now[lane] = 1'b1;
        end
      end

      if (!desc_ce[d] && next_req && !next_grant && next_page_in[0] == 1'(d)) begin
        desc_ce[d] = 1'b1;
        desc_addr[d] = next_page_in[8:1];
        next_grant_now = 1'b1;
      end

      for (int i = 0; i < LANES; i++) begin
        logic [1:0] lane;

        lane = slot + 2'(i);
        if (!desc_ce[d] && dread_valid[lane] && !dread_grant[lane] && dread_page[lane][0] == 1'(d)) begin
          desc_ce[d] = 1'b1;
          desc_addr[d] = dread_page[lane][8:1];
          dread_grant_now[lane] = 1'b1;
        end
      end
    end
  end

  // Grants back to the requesters, and the read returns
  logic [LANES-1:0] dread_flight;
  logic             next_flight;
  logic             next_bank;
  logic             next_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_grant <= '0;
      first_grant <= '0;
      chain_grant <= '0;
      dread_grant <= '0;
      dread_flight <= '0;
      dread_done <= '0;
      next_grant <= 1'b0;
      next_flight <= 1'b0;
    end else begin
      link_grant <= link_grant_now;
      first_grant <= first_grant_now;
      chain_grant <= chain_grant_now;
      dread_grant <= dread_grant_now;
      dread_flight <= dread_grant;
      dread_done <= dread_flight;
      next_grant <= next_grant_now;
      next_flight <= next_grant;
    end
  end

  assign next_valid = next_flight;

  always_ff @(posedge clk) begin
    next_bank <= next_page_in[0];
    next_bank_q <= next_bank;
  end

  // Descriptor banks, with input registers and a read register for the lane queues
  logic [1:0]       desc_ce_q;
  logic [1:0]       desc_we_q;
  logic [1:0][7:0]  desc_addr_q;
  logic [1:0][63:0] desc_wdata_q;
  logic [1:0][63:0] desc_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ce_q <= '0;
      desc_we_q <= '0;
    end else begin
      desc_ce_q <= desc_ce;
      desc_we_q <= desc_we;
    end
  end

  always_ff @(posedge clk) begin
    desc_addr_q <= desc_addr;
    desc_wdata_q <= desc_wdata;
    desc_rdata_q <= desc_rdata;
  end

  for (genvar d = 0; d < 2; d++) begin : g_desc
    xru_sram_256x64 u_desc (
      .clk  (clk),
      .ce   (desc_ce_q[d]),
      .we   (desc_we_q[d]),
      .addr (desc_addr_q[d]),
      .wdata(desc_wdata_q[d]),
      .rdata(desc_rdata[d])
    );
  end

  // The builder takes its next page straight from the SRAM, a narrow two-way choice
  assign next_page_out = desc_rdata[next_bank_q][8:0];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(meta_push && meta_insert == '0))
        else $error("metadata write slots full");
      for (int g = 0; g < GROUPS; g++) begin
        assert ($countones({wr_group[3][g], wr_group[2][g], wr_group[1][g], wr_group[0][g]}) <= 1)
          else $error("two lanes write bank group %0d", g);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic loading;

        loading = load_need[lane] != 4'd0;
        for (int stage = 0; stage < 3; stage++) begin
          loading = loading || (tag_valid[stage] != 2'b00 && tag_lane[stage] == 2'(lane));
        end
        assert (!(load_start[lane] && loading))
          else $error("lane %0d header load started over another", lane);
      end
    end
  end
`endif

endmodule
