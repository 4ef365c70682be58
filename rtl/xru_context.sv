// Exchange context engine, pipeline stages 4 to 9. Each header reads its row from one of eight
// banks in stage 5, is updated in stage 8 and writes back with its record in stage 9. A header
// never waits, so stage 7 takes the newest copy of the row from the write-backs still in flight,
// and stage 8 takes the one in stage 9. After reset every row is written empty, and after a seed
// write a scrubber walks all rows through the merge to clear those of older epochs.
module xru_context
  import xru_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  parsed_hdr_t   parsed,
  input  track_result_t track,
  input  logic [3:0]    epoch,
  // Left open, the idle limit is 0 and no row is ever taken over
  input  logic [15:0]   idle_limit = '0,
  input  logic          seed_write,
  output logic          ready,
  output logic          scrub_busy,
  output logic          scrub_req,
  output logic [2:0]    scrub_bank,
  output logic [7:0]    scrub_row,
  input  logic          scrub_ack,
  output record_t       record,
  output logic          ev_collision,
  output logic          ev_takeover,
  output logic          ev_filtered
);

  localparam int BANKS = 8;

  // Context. Expected SEQ_CNT and SEQ_ID are only ever written, so stage 7 reads just the copy.
  typedef struct packed {
    logic [1:0]  proto;
    logic [31:0] offset;
    logic [15:0] cmd_tag;
    logic [7:0]  count;
    logic [1:0]  direction;
  } kept_t;

  typedef struct packed {
    logic [15:0] last;
    logic [3:0]  epoch;
    logic [1:0]  state;
    logic [20:0] tag;
    kept_t       kept;
  } copy_t;

  typedef struct packed {
    logic [15:0] expected;
    logic [7:0]  seq_id;
    copy_t       copy;
  } context_t;

  // Row layout, from the top: a spare bit, last-frame time, expected SEQ_CNT, SEQ_ID and the rest
  // of the copy. The last-frame time belongs to the copy but is stored in the spare bits on top.
  localparam int BODY_BITS = $bits(copy_t) - 16;
  localparam int LAST_LSB = BODY_BITS + 24;

  function automatic logic [127:0] row_of(context_t value);
    return {1'b0, value.copy.last, value.expected, value.seq_id, value.copy[BODY_BITS-1:0]};
  endfunction

  // Idle for the limit, in stamp bits 31:16 modulo 2^16. Headers leave the merge in order of their
  // offset stamps, so a command's raw stamp can lie one unit behind the row's last frame. That gap
  // reads as 65,535 and must not count as idle.
  function automatic logic idle(logic [15:0] now, logic [15:0] last, logic [15:0] limit);
    logic [15:0] gap;
    gap = now - last;
    return limit != 16'd0 && gap >= limit && gap != 16'hFFFF;
  endfunction

  // Header fields carried to the record
  typedef struct packed {
    logic        scrub;
    logic        keep;
    logic        crc_error;
    logic [1:0]  lane;
    logic [31:0] stamp;
    logic [8:0]  page;
    logic [11:0] length;
    logic [2:0]  end_code;
    logic [2:0]  sof_code;
    logic [2:0]  iu;
    logic [1:0]  proto;
    logic [2:0]  bank;
    logic [7:0]  row;
  } carried_t;

  // Header fields for the update
  typedef struct packed {
    logic [3:0]  epoch;
    logic [20:0] tag;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [31:0] rel_offset;
    logic [11:0] payload_bytes;
    logic [15:0] cmd_tag;
    logic [1:0]  direction;
  } update_t;

  // Record flags, metadata bits 66:58
  typedef struct packed {
    logic untracked;
    logic retransmit;
    logic out_of_order;
    logic offset_error;
    logic no_context;
    logic collision;
    logic new_context;
    logic hit;
    logic no_update;
  } flags_t;

  // Pipeline registers
  logic       s5_valid;
  logic       s5_good;
  carried_t   s5_carried;
  update_t    s5_update;
  logic [4:1] s5_same_row;
  logic       s5_same_key;
  logic       s5_same_epoch;

  logic             s6_valid;
  logic             s6_good;
  carried_t         s6_carried;
  update_t          s6_update;
  logic [4:1]       s6_same_row;
  logic             s6_same_key;
  logic             s6_same_epoch;
  logic [BANKS-1:0] s6_bank_select;

  logic     s7_valid;
  logic     s7_good;
  carried_t s7_carried;
  update_t  s7_update;
  logic     s7_same_row;
  logic     s7_same_key;
  logic     s7_same_epoch;
  logic     s7_take_stage9;
  logic     s7_take_writeback1;
  logic     s7_take_writeback2;
  copy_t    s7_bank_data;

  logic        s8_valid;
  logic        s8_good;
  carried_t    s8_carried;
  logic [3:0]  s8_epoch;
  logic [20:0] s8_tag;
  logic [7:0]  s8_seq_id;
  logic [15:0] s8_expected;
  logic [31:0] s8_rel_offset;
  logic [31:0] s8_offset_next;
  logic [15:0] s8_cmd_tag;
  logic [1:0]  s8_direction;
  logic        s8_forward;
  logic        s8_same_key;
  logic [1:0]  s8_state;
  logic        s8_same_epoch;
  kept_t       s8_kept;
  logic        s8_copy_match;
  logic        s8_copy_open;
  logic        s8_copy_held;
  logic        s8_forward_held;
  logic        s8_copy_stale;
  logic        s8_out_of_order;
  logic        s8_retransmit;
  logic        s8_untracked;

  logic     s9_valid;
  carried_t s9_carried;
  flags_t   s9_flags;
  logic     s9_takeover;
  logic     s9_write;
  context_t s9_context;

  logic     writeback1_write;
  copy_t    writeback1_copy;
  copy_t    writeback2_copy;

  logic [7:0] init_row;

  // Stage 4: compare with the headers ahead
  carried_t   s4_carried;
  update_t    s4_update;
  logic [4:1] s4_same_row;

  assign s4_carried.scrub     = parsed.scrub;
  assign s4_carried.keep      = parsed.keep;
  assign s4_carried.crc_error = parsed.crc_error;
  assign s4_carried.lane      = parsed.lane;
  assign s4_carried.stamp     = parsed.stamp;
  assign s4_carried.page      = parsed.page;
  assign s4_carried.length    = parsed.length;
  assign s4_carried.end_code  = parsed.end_code;
  assign s4_carried.sof_code  = parsed.sof_code;
  assign s4_carried.iu        = parsed.iu;
  assign s4_carried.proto     = parsed.proto;
  assign s4_carried.bank      = parsed.bank;
  assign s4_carried.row       = parsed.row;

  assign s4_update.epoch         = parsed.epoch;
  assign s4_update.tag           = parsed.tag;
  assign s4_update.seq_id        = parsed.seq_id;
  assign s4_update.seq_cnt       = parsed.seq_cnt;
  assign s4_update.rel_offset    = parsed.rel_offset;
  assign s4_update.payload_bytes = parsed.payload_bytes;
  assign s4_update.cmd_tag       = parsed.cmd_tag;
  assign s4_update.direction     = parsed.direction;

  // Headers five or more ahead have written back before this header's read, so four compares
  // are enough.
  assign s4_same_row[1] = {parsed.bank, parsed.row} == {s5_carried.bank, s5_carried.row};
  assign s4_same_row[2] = {parsed.bank, parsed.row} == {s6_carried.bank, s6_carried.row};
  assign s4_same_row[3] = {parsed.bank, parsed.row} == {s7_carried.bank, s7_carried.row};
  assign s4_same_row[4] = {parsed.bank, parsed.row} == {s8_carried.bank, s8_carried.row};

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= parsed.valid;
    end
    s5_good       <= parsed.good;
    s5_carried    <= s4_carried;
    s5_update     <= s4_update;
    s5_same_row   <= s4_same_row;
    s5_same_key   <= parsed.tag == s5_update.tag && parsed.epoch == s5_update.epoch;
    s5_same_epoch <= parsed.epoch == s5_update.epoch;
  end

  // Stage 5: bank read
  logic s5_read;

  assign s5_read = s5_valid && (s5_good || s5_carried.scrub);

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
    s6_good        <= s5_good;
    s6_carried     <= s5_carried;
    s6_update      <= s5_update;
    s6_same_row    <= s5_same_row;
    s6_same_key    <= s5_same_key;
    s6_same_epoch  <= s5_same_epoch;
    s6_bank_select <= BANKS'(1) << s5_carried.bank;
  end

  // Banks
  // A stage-9 write takes the port from the stage-5 read of its bank. The merge only lets that
  // happen when both are on the same row, and stage 7 then takes the written copy.
  copy_t        bank_rdata [BANKS];
  logic [127:0] bank_wdata;

  // Only state and epoch matter in an empty row, so the init write clears just those.
  context_t write_context;

  always_comb begin
    write_context = s9_context;
    if (!ready) begin
      write_context.copy.epoch = '0;
      write_context.copy.state = CTX_EMPTY;
    end
  end

  assign bank_wdata = row_of(write_context);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         bank_write;
    logic         bank_read;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] rdata;

    assign bank_write = s9_write && s9_carried.bank == bank;
    assign bank_read  = s5_read && s5_carried.bank == bank;

    assign ce   = !ready || bank_write || bank_read;
    assign we   = !ready || bank_write;
    assign addr = !ready ? init_row : bank_write ? s9_carried.row : s5_carried.row;

    xru_sram_256x128 u_bank (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(bank_wdata),
      .rdata(rdata)
    );

    assign bank_rdata[bank] = {rdata[LAST_LSB +: 16], rdata[BODY_BITS-1:0]};
  end

  // Stage 6: bank mux
  copy_t s6_bank_data;

  always_comb begin
    s6_bank_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      s6_bank_data = s6_bank_data | (bank_rdata[bank] & {$bits(copy_t){s6_bank_select[bank]}});
    end
  end

  // Headers 2, 3 and 4 ahead write back after this header's read. Whether they really write is
  // known by the end of this stage (header 2 ahead decides in stage 8 now), so the selects of
  // stage 7 are registered here. The copy selects need no reset, because the header's own valid
  // bit qualifies everything they choose.
  logic s8_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
    s7_good            <= s6_good;
    s7_carried         <= s6_carried;
    s7_update          <= s6_update;
    s7_same_row        <= s6_same_row[1];
    s7_same_key        <= s6_same_key;
    s7_same_epoch      <= s6_same_epoch;
    s7_take_stage9     <= s6_same_row[2] && s8_write;
    s7_take_writeback1 <= s6_same_row[3] && s9_write;
    s7_take_writeback2 <= s6_same_row[4] && writeback1_write;
    s7_bank_data       <= s6_bank_data;
  end

  // Stage 7: newest copy, nearest first
  copy_t s7_copy;

  always_comb begin
    if (s7_take_stage9) begin
      s7_copy = s9_context.copy;
    end else if (s7_take_writeback1) begin
      s7_copy = writeback1_copy;
    end else if (s7_take_writeback2) begin
      s7_copy = writeback2_copy;
    end else begin
      s7_copy = s7_bank_data;
    end
  end

  // A row holds off another exchange's command while it is OPEN in the current epoch and not idle
  // for the limit. The 16-bit idle test stays here, out of the loop through stage 9. A header
  // writes its own stamp whenever it writes, so the row forwarded from stage 9 is tested against
  // the stamp of the header one ahead, which is in stage 8 now.
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
    s8_good         <= s7_good;
    s8_carried      <= s7_carried;
    s8_epoch        <= s7_update.epoch;
    s8_tag          <= s7_update.tag;
    s8_seq_id       <= s7_update.seq_id;
    s8_expected     <= s7_update.seq_cnt + 16'd1;
    s8_rel_offset   <= s7_update.rel_offset;
    s8_offset_next  <= s7_update.rel_offset + 32'(s7_update.payload_bytes);
    s8_cmd_tag      <= s7_update.cmd_tag;
    s8_direction    <= s7_update.direction;
    s8_forward      <= s7_same_row && s8_write;
    s8_same_key     <= s7_same_key;
    s8_same_epoch   <= s7_same_epoch;
    s8_state        <= s7_copy.state;
    s8_kept         <= s7_copy.kept;
    s8_copy_match   <= s7_copy.state != CTX_EMPTY && s7_copy.epoch == s7_update.epoch
                       && s7_copy.tag == s7_update.tag;
    s8_copy_open    <= s7_copy.state == CTX_OPEN && s7_copy.epoch == s7_update.epoch;
    s8_copy_held    <= s7_copy.state == CTX_OPEN && s7_copy.epoch == s7_update.epoch
                       && !idle(s7_carried.stamp[31:16], s7_copy.last, idle_limit);
    s8_forward_held <= s7_same_epoch
                       && !idle(s7_carried.stamp[31:16], s8_carried.stamp[31:16], idle_limit);
    s8_copy_stale   <= s7_copy.epoch != s7_update.epoch;
    s8_out_of_order <= track.out_of_order;
    s8_retransmit   <= track.retransmit;
    s8_untracked    <= track.untracked;
  end

  // Stage 8: update
  // The copy in stage 9 was written by the header one ahead, so its tag and epoch are that
  // header's. Its match is taken from the stage-4 key compare to keep the tag compare out of
  // the loop through stage 9.
  logic [1:0] s8_current_state;
  kept_t      s8_current;
  logic       s8_match;
  logic       s8_row_open;
  logic       s8_row_held;
  logic       s8_row_stale;
  logic       s8_command;
  logic       s8_data;
  logic       s8_response;
  logic       s8_new;
  logic       s8_hit;
  logic       s8_collision;
  logic       s8_takeover;
  logic       s8_no_context;
  logic       s8_rewrite;
  logic [7:0] s8_count;
  flags_t     s8_flags;
  context_t   s8_next;

  assign s8_current_state = s8_forward ? s9_context.copy.state : s8_state;
  assign s8_current       = s8_forward ? s9_context.copy.kept : s8_kept;

  assign s8_match     = s8_forward ? s8_same_key && s9_context.copy.state != CTX_EMPTY : s8_copy_match;
  assign s8_row_open  = s8_forward ? s8_same_epoch && s9_context.copy.state == CTX_OPEN : s8_copy_open;
  assign s8_row_held  = s8_forward ? s8_forward_held && s9_context.copy.state == CTX_OPEN : s8_copy_held;
  assign s8_row_stale = s8_forward ? !s8_same_epoch : s8_copy_stale;

  assign s8_command  = s8_carried.iu == IU_COMMAND;
  assign s8_data     = s8_carried.iu == IU_DATA;
  assign s8_response = s8_carried.iu == IU_RESPONSE;

  assign s8_new        = s8_good && s8_command && (s8_match || !s8_row_held);
  assign s8_collision  = s8_good && s8_command && !s8_match && s8_row_held;
  assign s8_takeover   = s8_good && s8_command && !s8_match && s8_row_open && !s8_row_held;
  assign s8_hit        = s8_good && !s8_command && s8_match;
  assign s8_no_context = s8_good && !s8_command && !s8_match;
  assign s8_rewrite    = s8_carried.scrub && s8_row_stale;

  assign s8_write = s8_valid && (s8_new || s8_hit || s8_rewrite);

  assign s8_count = s8_current.count == 8'hFF ? 8'hFF : s8_current.count + 8'd1;

  assign s8_flags.untracked    = s8_untracked;
  assign s8_flags.retransmit   = s8_retransmit;
  assign s8_flags.out_of_order = s8_out_of_order;
  assign s8_flags.offset_error = s8_hit && s8_data && s8_rel_offset != s8_current.offset;
  assign s8_flags.no_context   = s8_no_context;
  assign s8_flags.collision    = s8_collision;
  assign s8_flags.new_context  = s8_new;
  assign s8_flags.hit          = s8_hit;
  assign s8_flags.no_update    = s8_carried.keep && !s8_good;

  // State, expected count and offset stay zero unless the frame hits or opens, as the record
  // wants them. A scrub rewrite leaves an empty row of the header's epoch.
  always_comb begin
    s8_next.expected            = '0;
    s8_next.seq_id              = s8_seq_id;
    s8_next.copy.last           = s8_carried.stamp[31:16];
    s8_next.copy.epoch          = s8_epoch;
    s8_next.copy.state          = CTX_EMPTY;
    s8_next.copy.tag            = s8_tag;
    s8_next.copy.kept.proto     = s8_carried.proto;
    s8_next.copy.kept.offset    = '0;
    s8_next.copy.kept.cmd_tag   = s8_cmd_tag;
    s8_next.copy.kept.count     = 8'd1;
    s8_next.copy.kept.direction = s8_direction;
    if (s8_new) begin
      s8_next.expected   = s8_expected;
      s8_next.copy.state = CTX_OPEN;
    end
    if (s8_hit) begin
      s8_next.expected         = s8_expected;
      s8_next.copy.state       = s8_response ? CTX_CLOSED : s8_current_state;
      s8_next.copy.kept        = s8_current;
      s8_next.copy.kept.offset = s8_data ? s8_offset_next : s8_current.offset;
      s8_next.copy.kept.count  = s8_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
      s9_write <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
      s9_write <= s8_write;
    end
    s9_carried  <= s8_carried;
    s9_flags    <= s8_flags;
    s9_takeover <= s8_takeover;
    s9_context  <= s8_next;
  end

  // Stage 9: write-back and record
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback1_write <= 1'b0;
    end else begin
      writeback1_write <= s9_write;
    end
    writeback1_copy <= s9_context.copy;
    writeback2_copy <= writeback1_copy;
  end

  assign record.valid  = s9_valid && !s9_carried.scrub;
  assign record.keep   = s9_carried.keep;
  assign record.page   = s9_carried.page;
  assign record.length = s9_carried.length;
  assign record.meta   = {s9_context.copy.kept.offset, s9_context.expected, s9_context.copy.state,
                          s9_carried.row, s9_carried.bank, s9_flags, s9_carried.crc_error,
                          s9_carried.proto, s9_carried.iu, s9_carried.sof_code,
                          s9_carried.end_code, s9_carried.lane, s9_carried.length,
                          s9_carried.stamp};

  assign ev_collision = s9_valid && s9_flags.collision;
  assign ev_takeover  = s9_valid && s9_takeover;
  assign ev_filtered  = s9_valid && !s9_carried.scrub && !s9_carried.keep;

  // Reset init
  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      ready    <= 1'b0;
    end else if (!ready) begin
      init_row <= init_row + 8'd1;
      ready    <= init_row == 8'd255;
    end
  end

  // Scrubber
  // A pass restarts when the epoch moves as well as on the seed write. A pseudo-header takes the
  // epoch of its ack cycle, so no row is counted under an epoch older than the pass.
  logic [3:0]  scrub_epoch;
  logic [10:0] scrub_next;
  logic        scrub_issued;
  logic        scrub_restart;
  logic        scrub_last_done;

  // The merge registers its ack, so an ack in the cycle after a restart belongs to the old pass
  logic        scrub_restart_q;

  assign scrub_restart   = seed_write || epoch != scrub_epoch;
  assign scrub_last_done = s9_valid && s9_carried.scrub && {s9_carried.row, s9_carried.bank} == 11'h7FF;

  assign scrub_req  = ready && scrub_busy && !scrub_issued;
  assign scrub_bank = scrub_next[2:0];
  assign scrub_row  = scrub_next[10:3];

  always_ff @(posedge clk) begin
    scrub_epoch <= epoch;
    scrub_restart_q <= scrub_restart;
    if (rst) begin
      scrub_busy   <= 1'b0;
      scrub_issued <= 1'b0;
      scrub_next   <= '0;
    end else if (scrub_restart) begin
      scrub_busy   <= 1'b1;
      scrub_issued <= 1'b0;
      scrub_next   <= '0;
    end else begin
      if (scrub_ack && !scrub_restart_q) begin
        scrub_next   <= scrub_next + 11'd1;
        scrub_issued <= scrub_next == 11'h7FF;
      end
      if (scrub_issued && scrub_last_done) begin
        scrub_busy <= 1'b0;
      end
    end
  end

  // Checks
  nine_cycle_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(parsed.valid, 5) |-> s9_valid && s9_carried.stamp == $past(parsed.stamp, 5)
                                 && s9_carried.page == $past(parsed.page, 5));

  bank_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(s5_read && s9_write && s5_carried.bank == s9_carried.bank && s5_carried.row != s9_carried.row));

  tracker_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0) track.valid == s7_valid);

endmodule
