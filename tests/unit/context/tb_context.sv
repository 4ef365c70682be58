// Unit testbench of the context engine and tracker, checked against a behavioural model
module tb_context;
  import xru_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Devices under test
  parsed_hdr_t   parsed;
  track_result_t track;
  track_result_t track_large;
  logic          ev_untracked;
  logic          ev_untracked_large;
  logic [3:0]    epoch = 4'd0;
  logic          seed_write = 1'b0;
  logic          ready;
  logic          scrub_busy;
  logic          scrub_req;
  logic [2:0]    scrub_bank;
  logic [7:0]    scrub_row;
  logic          scrub_ack = 1'b0;
  record_t       record;
  logic          ev_collision;
  logic          ev_takeover;
  logic          ev_filtered;
  logic [15:0]   idle_limit = 16'h4000;

  xru_tracker #(
    .ENTRIES(8)
  ) u_tracker (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .parsed      (parsed),
    .result      (track),
    .ev_untracked(ev_untracked)
  );

  // The context engine ignores this one; it is only checked against its own model.
  xru_tracker #(
    .ENTRIES(64)
  ) u_tracker_large (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .parsed      (parsed),
    .result      (track_large),
    .ev_untracked(ev_untracked_large)
  );

  xru_context u_context (
    .clk         (clk),
    .rst         (rst),
    .parsed      (parsed),
    .track       (track),
    .epoch       (epoch),
    .idle_limit  (idle_limit),
    .seed_write  (seed_write),
    .ready       (ready),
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

  // Random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // Results
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAILED at %0t: %s", $time, what);
      end
    end
  endfunction

  // Model of the contexts
  // Same field order as a bank row below its spare top bit, for the final compare
  typedef struct packed {
    logic [15:0] last;
    logic [15:0] expected;
    logic [7:0]  seq_id;
    logic [3:0]  epoch;
    logic [1:0]  state;
    logic [20:0] tag;
    logic [1:0]  proto;
    logic [31:0] offset;
    logic [15:0] cmd_tag;
    logic [7:0]  count;
    logic [1:0]  direction;
  } model_context_t;

  model_context_t contexts [2048];

  // Model of the two trackers
  typedef struct {
    bit          valid;
    bit          ended;
    bit          first;
    logic [40:0] key;
    logic [15:0] expected;
    logic [63:0] bitmap;
    int          age;
  } model_entry_t;

  localparam int SMALL = 0;
  localparam int LARGE = 1;

  model_entry_t entries [2][64];
  int           entry_limit [2] = '{8, 64};
  int           next_tick;

  // Pipeline bookkeeping
  typedef struct packed {
    logic         keep;
    logic         takeover;
    logic [8:0]   page;
    logic [11:0]  length;
    logic [127:0] meta;
  } expected_record_t;

  typedef struct packed {
    logic [2:0] small_flags;
    logic [2:0] large_flags;
  } expected_track_t;

  typedef struct {
    parsed_hdr_t header;
    int          expect_flags;
    int          expect_mask;
  } pending_t;

  expected_record_t expected_records [$];
  int               record_cycles [$];
  expected_track_t  expected_tracks [$];
  int               track_cycles [$];
  pending_t         pending [$];

  int cycle = 0;
  int stamp_count = 0;
  int collisions = 0;
  int takeovers = 0;
  int filtered = 0;
  int untracked_small = 0;
  int untracked_large = 0;
  bit break_bank_rule = 1'b0;
  bit scrub_allowed = 1'b1;
  int gap_percent = 0;

  // Merge emulation: three header registers up to parsed, and the bank rule
  parsed_hdr_t release_header;
  parsed_hdr_t stage1;
  parsed_hdr_t stage2;

  // Headers released 1 to 7 cycles ago
  bit   [7:1]  history_valid;
  bit   [7:1]  history_writer;
  bit   [7:1]  history_hold;
  logic [10:0] history_index [7:1];
  bit          hold_now;
  int          pair_cover [2][8];
  int          holds = 0;

  // Scrub pass expectations
  int scrub_acks = 0;
  bit scrub_take_q = 1'b0;
  bit scrub_restart_q = 1'b0;
  int scrub_done_cycle = -1;
  bit scrub_expect_busy = 1'b0;
  bit scrub_restart_now = 1'b0;
  int epoch_delay = -1;

  always @(posedge clk) begin
    if (rst) begin
      cycle  <= 0;
      stage1 <= '0;
      stage2 <= '0;
      parsed <= '0;
    end else begin
      cycle  <= cycle + 1;
      stage1 <= release_header;
      stage2 <= stage1;
      parsed <= stage2;
    end
  end

  // Model: one header in release order
  function automatic logic [40:0] tracker_key(parsed_hdr_t h);
    return {h.exchange_context, h.bank, h.row, h.tag, h.seq_id};
  endfunction

  function automatic bit first_frame(parsed_hdr_t h);
    return h.sof_code inside {SOF_I1, SOF_I2, SOF_I3, SOF_C1};
  endfunction

  function automatic void model_ticks(int until_cycle);
    while (next_tick < until_cycle) begin
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < entry_limit[t]; e++) begin
          if (entries[t][e].valid) begin
            entries[t][e].age++;
            if (entries[t][e].age == 15) begin
              entries[t][e].valid = 1'b0;
            end
          end
        end
      end
      next_tick += 1024;
    end
  endfunction

  // Returns {untracked, retransmit, out_of_order}
  function automatic logic [2:0] model_track(int t, parsed_hdr_t h);
    logic [40:0] key;
    logic [15:0] s;
    logic [15:0] distance;
    int          found;
    bit          ahead;
    bit          in_window;
    logic [2:0]  flags;

    key   = tracker_key(h);
    s     = h.seq_cnt;
    flags = 3'b000;
    found = -1;
    for (int e = 0; e < entry_limit[t]; e++) begin
      if (entries[t][e].valid && entries[t][e].key == key) begin
        found = e;
      end
    end

    if (found >= 0) begin
      distance  = s - entries[t][found].expected;
      ahead     = distance < 16'd32768;
      in_window = distance >= 16'hFFC0;
      if ((entries[t][found].ended && !in_window) || (first_frame(h) && entries[t][found].first)) begin
        entries[t][found].expected = s + 16'd1;
        entries[t][found].bitmap   = 64'd1 << s[5:0];
        entries[t][found].ended    = h.end_seq;
        entries[t][found].first    = first_frame(h);
        entries[t][found].age      = 0;
        return 3'b000;
      end
      entries[t][found].first = entries[t][found].first || first_frame(h);
      if (ahead) begin
        flags[0] = distance != 16'd0;
        for (int k = 0; k < 64 && k < int'(distance); k++) begin
          entries[t][found].bitmap[6'(entries[t][found].expected + 16'(k))] = 1'b0;
        end
        entries[t][found].bitmap[s[5:0]] = 1'b1;
        entries[t][found].expected = s + 16'd1;
        entries[t][found].ended    = h.end_seq;
      end else if (in_window) begin
        if (entries[t][found].bitmap[s[5:0]]) begin
          flags[1] = 1'b1;
        end else begin
          flags[0] = 1'b1;
        end
        entries[t][found].bitmap[s[5:0]] = 1'b1;
        entries[t][found].ended = entries[t][found].ended || h.end_seq;
      end else begin
        flags[1] = 1'b1;
        entries[t][found].ended = entries[t][found].ended || h.end_seq;
      end
      entries[t][found].age = 0;
      return flags;
    end

    for (int e = 0; e < entry_limit[t] && found < 0; e++) begin
      if (!entries[t][e].valid) begin
        found = e;
      end
    end
    for (int e = 0; e < entry_limit[t] && found < 0; e++) begin
      if (entries[t][e].ended) begin
        found = e;
      end
    end
    if (found < 0) begin
      return 3'b100;
    end
    entries[t][found].valid    = 1'b1;
    entries[t][found].key      = key;
    entries[t][found].expected = s + 16'd1;
    entries[t][found].bitmap   = 64'd1 << s[5:0];
    entries[t][found].ended    = h.end_seq;
    entries[t][found].first    = first_frame(h);
    entries[t][found].age      = 0;
    return 3'b000;
  endfunction

  // Idle for the limit, in stamp bits 31:16 modulo 2^16; a gap of 65,535 is a stamp one unit behind
  function automatic bit idle(logic [15:0] now, logic [15:0] last);
    logic [15:0] gap;
    gap = now - last;
    return idle_limit != 16'd0 && gap >= idle_limit && gap != 16'hFFFF;
  endfunction

  // Returns the record flags, bits 66:58, with the takeover as bit 9
  function automatic logic [9:0] model_header(parsed_hdr_t h, int release_cycle);
    int             index;
    model_context_t c;
    bit             match;
    bit             row_open;
    bit             takeover;
    logic [9:0]     flags;
    logic [2:0]     small_flags;
    logic [2:0]     large_flags;
    bit             changed;
    expected_record_t r;

    index   = int'({h.row, h.bank});
    c       = contexts[index];
    flags    = '0;
    changed  = 1'b0;
    takeover = 1'b0;
    small_flags = 3'b000;
    large_flags = 3'b000;

    if (h.scrub) begin
      if (c.epoch != h.epoch) begin
        c.epoch = h.epoch;
        c.state = CTX_EMPTY;
        contexts[index] = c;
      end
    end else if (h.good) begin
      match    = c.state != CTX_EMPTY && c.epoch == h.epoch && c.tag == h.tag;
      row_open = c.state == CTX_OPEN && c.epoch == h.epoch;
      if (h.iu == IU_COMMAND) begin
        if (match || !row_open || idle(h.stamp[31:16], c.last)) begin
          takeover    = !match && row_open;
          flags[2]    = 1'b1;
          flags[9]    = takeover;
          c.epoch     = h.epoch;
          c.state     = CTX_OPEN;
          c.proto     = h.proto;
          c.tag       = h.tag;
          c.expected  = h.seq_cnt + 16'd1;
          c.seq_id    = h.seq_id;
          c.offset    = '0;
          c.cmd_tag   = h.cmd_tag;
          c.count     = 8'd1;
          c.direction = h.direction;
          c.last      = h.stamp[31:16];
          changed     = 1'b1;
          if (takeover) begin
            takeovers++;
          end
        end else begin
          flags[3] = 1'b1;
          collisions++;
        end
      end else if (match) begin
        flags[1] = 1'b1;
        if (h.iu == IU_DATA && h.rel_offset != c.offset) begin
          flags[5] = 1'b1;
        end
        if (h.iu == IU_DATA) begin
          c.offset = h.rel_offset + 32'(h.payload_bytes);
        end
        if (h.iu == IU_RESPONSE) begin
          c.state = CTX_CLOSED;
        end
        c.count    = c.count == 8'hFF ? 8'hFF : c.count + 8'd1;
        c.seq_id   = h.seq_id;
        c.expected = h.seq_cnt + 16'd1;
        c.last     = h.stamp[31:16];
        changed    = 1'b1;
      end else begin
        flags[4] = 1'b1;
      end
      if (changed) begin
        contexts[index] = c;
      end

      model_ticks(release_cycle + 5);
      small_flags = model_track(SMALL, h);
      large_flags = model_track(LARGE, h);
      flags[8:6]  = small_flags;
      if (small_flags[2]) begin
        untracked_small++;
      end
      if (large_flags[2]) begin
        untracked_large++;
      end
    end else if (h.keep) begin
      flags[0] = 1'b1;
    end

    expected_tracks.push_back({small_flags, large_flags});
    track_cycles.push_back(release_cycle + 6);

    if (!h.scrub) begin
      r.keep     = h.keep;
      r.takeover = takeover;
      r.page     = h.page;
      r.length   = h.length;
      r.meta     = '0;
      r.meta[31:0]  = h.stamp;
      r.meta[43:32] = h.length;
      r.meta[45:44] = h.lane;
      r.meta[48:46] = h.end_code;
      r.meta[51:49] = h.sof_code;
      r.meta[54:52] = h.iu;
      r.meta[56:55] = h.proto;
      r.meta[57]    = h.crc_error;
      r.meta[66:58] = flags[8:0];
      r.meta[69:67] = h.bank;
      r.meta[77:70] = h.row;
      if (flags[1] || flags[2]) begin
        r.meta[79:78]  = c.state;
        r.meta[95:80]  = c.expected;
        r.meta[127:96] = c.offset;
      end
      if (!h.keep) begin
        filtered++;
      end
      expected_records.push_back(r);
      record_cycles.push_back(release_cycle + 8);
    end
    return flags;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 2048; i++) begin
      contexts[i] = '0;
    end
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 64; e++) begin
        entries[t][e].valid = 1'b0;
        entries[t][e].ended = 1'b0;
      end
    end
    next_tick = 1023;
  endfunction

  // Frames
  localparam int GOOD = 0;
  localparam int CRC_ERROR = 1;
  localparam int FILTERED = 2;
  localparam int TRUNCATED = 3;
  localparam int SHORT = 4;

  // Stamp bits 31:16 of the frames made next, and the SOF codes that do or do not open a sequence.
  // Directed frames take only the latter, so their tracker expectations do not depend on the frame
  // count. The random traffic carries all eight codes into the records.
  logic [15:0] time_unit = 16'd0;
  logic [2:0]  later_sof [4] = '{3'd0, 3'd2, 3'd4, 3'd7};
  logic [2:0]  first_sof [4] = '{SOF_I1, SOF_I2, SOF_I3, SOF_C1};

  function automatic parsed_hdr_t make_frame(int bank, int row, int tag, logic [2:0] iu, int seq_id,
                                             int seq_cnt, logic [31:0] rel_offset, int payload,
                                             bit end_seq, int kind);
    parsed_hdr_t h;
    h               = '0;
    h.valid         = 1'b1;
    h.lane          = 2'(stamp_count);
    h.stamp         = {time_unit, 16'(stamp_count * 3 + 7)};
    h.page          = 9'(stamp_count);
    h.length        = 12'(24 + payload);
    h.end_code      = kind == TRUNCATED ? END_TRUNC : END_EOFT;
    h.sof_code      = later_sof[stamp_count % 4];
    h.bank          = 3'(bank);
    h.row           = 8'(row);
    h.tag           = 21'(tag);
    h.crc_error     = kind == CRC_ERROR;
    h.keep          = kind != FILTERED;
    h.good          = kind == GOOD;
    h.proto         = 2'(stamp_count % 2);
    h.iu            = iu;
    h.seq_id        = 8'(seq_id);
    h.seq_cnt       = 16'(seq_cnt);
    h.end_seq       = end_seq;
    h.rel_offset    = rel_offset;
    h.payload_bytes = 12'(payload);
    h.cmd_tag       = 16'(stamp_count * 17);
    h.direction     = 2'(stamp_count % 3);
    if (kind == SHORT) begin
      h.length        = 12'd20;
      h.payload_bytes = '0;
    end
    stamp_count++;
    return h;
  endfunction

  // Record flags, metadata bits 66:58; the context's are bits 5:0 here, the tracker's 8:6. Bit 9 is
  // the idle takeover, which is flagged new in the record and seen only on ev_takeover.
  localparam int NO_UPDATE = 'h001;
  localparam int HIT = 'h002;
  localparam int NEW = 'h004;
  localparam int COLLISION = 'h008;
  localparam int NO_CONTEXT = 'h010;
  localparam int OFFSET_ERROR = 'h020;
  localparam int OUT_OF_ORDER = 'h040;
  localparam int RETRANSMITTED = 'h080;
  localparam int UNTRACKED = 'h100;
  localparam int TAKEOVER = 'h200;
  localparam int CONTEXT_FLAGS = 'h23F;
  localparam int ALL_FLAGS = 'h3FF;

  function automatic void push(parsed_hdr_t h, int expect_flags = -1, int expect_mask = CONTEXT_FLAGS);
    pending_t p;
    p.header       = h;
    p.expect_flags = expect_flags;
    p.expect_mask  = expect_mask;
    pending.push_back(p);
  endfunction

  function automatic void push_gap(int count);
    pending_t p;
    p.header       = '0;
    p.expect_flags = -1;
    p.expect_mask  = 0;
    for (int i = 0; i < count; i++) begin
      pending.push_back(p);
    end
  endfunction

  // One cycle, at the falling edge
  function automatic bit writes(parsed_hdr_t h);
    return h.valid && (h.good || h.scrub);
  endfunction

  function automatic bit conflicts(parsed_hdr_t h);
    return history_valid[4] && history_writer[4] && history_index[4][2:0] == h.bank
           && history_index[4] != {h.row, h.bank};
  endfunction

  function automatic void check_outputs();
    expected_record_t r;
    expected_track_t  t;
    int               due;

    // Records
    if (record_cycles.size() != 0 && record_cycles[0] < cycle) begin
      check(1'b0, $sformatf("record due in cycle %0d missing", record_cycles[0]));
      void'(record_cycles.pop_front());
      void'(expected_records.pop_front());
    end
    if (record.valid) begin
      if (record_cycles.size() == 0) begin
        check(1'b0, $sformatf("unexpected record in cycle %0d", cycle));
      end else begin
        due = record_cycles.pop_front();
        r   = expected_records.pop_front();
        check(due == cycle, $sformatf("record due in cycle %0d came in %0d", due, cycle));
        check(record.keep == r.keep && record.page == r.page && record.length == r.length,
              $sformatf("record page %0d: keep, page or length differ", r.page));
        check(record.meta == r.meta,
              $sformatf("record page %0d meta %h, model %h", r.page, record.meta, r.meta));
        check(ev_collision == (r.keep && r.meta[61]), "ev_collision differs");
        check(ev_takeover == r.takeover,
              $sformatf("record page %0d: ev_takeover %b, model %b", r.page, ev_takeover, r.takeover));
        check(ev_filtered == !r.keep, "ev_filtered differs");
      end
    end else begin
      check(!ev_collision && !ev_takeover && !ev_filtered, "event without a record");
    end

    // Tracker verdicts
    check(track.valid == track_large.valid, "trackers out of step");
    if (track_cycles.size() != 0 && track_cycles[0] < cycle) begin
      check(1'b0, $sformatf("verdict due in cycle %0d missing", track_cycles[0]));
      void'(track_cycles.pop_front());
      void'(expected_tracks.pop_front());
    end
    if (track.valid) begin
      if (track_cycles.size() == 0) begin
        check(1'b0, $sformatf("unexpected verdict in cycle %0d", cycle));
      end else begin
        due = track_cycles.pop_front();
        t   = expected_tracks.pop_front();
        check(due == cycle, $sformatf("verdict due in cycle %0d came in %0d", due, cycle));
        check({track.untracked, track.retransmit, track.out_of_order} == t.small_flags,
              $sformatf("8-entry verdict %b, model %b in cycle %0d",
                        {track.untracked, track.retransmit, track.out_of_order}, t.small_flags, cycle));
        check({track_large.untracked, track_large.retransmit, track_large.out_of_order} == t.large_flags,
              $sformatf("64-entry verdict %b, model %b in cycle %0d",
                        {track_large.untracked, track_large.retransmit, track_large.out_of_order},
                        t.large_flags, cycle));
      end
      check(ev_untracked == track.untracked && ev_untracked_large == track_large.untracked,
            "ev_untracked differs");
    end else begin
      check(!ev_untracked && !ev_untracked_large, "ev_untracked without a verdict");
    end

    // Scrub pass
    if (scrub_restart_now) begin
      scrub_expect_busy = 1'b1;
    end
    if (scrub_done_cycle >= 0 && cycle >= scrub_done_cycle) begin
      scrub_expect_busy = 1'b0;
      scrub_done_cycle  = -1;
    end
    check(scrub_busy == scrub_expect_busy, $sformatf("scrub_busy %b in cycle %0d", scrub_busy, cycle));
  endfunction

  function automatic void cover_pair(parsed_hdr_t h);
    int distance;
    bit held;
    distance = 0;
    held     = 1'b0;
    for (int d = 1; d <= 7 && distance == 0; d++) begin
      held = held || history_hold[d];
      if (history_valid[d] && history_writer[d] && history_index[d] == {h.row, h.bank}) begin
        distance = d;
      end
    end
    if (distance != 0 && writes(h)) begin
      pair_cover[held][distance]++;
    end
  endfunction

  function automatic void release_one();
    parsed_hdr_t h;
    pending_t    p;
    logic [9:0]  flags;
    bit          released;

    h        = '0;
    released = 1'b0;
    hold_now = 1'b0;
    scrub_ack = 1'b0;

    if (ready && pending.size() != 0 && below(100) >= gap_percent) begin
      if (pending[0].header.valid && conflicts(pending[0].header) && !break_bank_rule) begin
        hold_now = 1'b1;
        holds++;
      end else begin
        p = pending.pop_front();
        h = p.header;
        if (h.valid) begin
          h.epoch = epoch;
          flags   = model_header(h, cycle);
          released = 1'b1;
          if (p.expect_flags >= 0) begin
            check((flags & 10'(p.expect_mask)) == 10'(p.expect_flags & p.expect_mask),
                  $sformatf("directed frame page %0d (bank %0d row %0d tag %0d): model flags %b, meant %b",
                            h.page, h.bank, h.row, h.tag, flags, 10'(p.expect_flags)));
          end
        end
      end
    end

    // The merge registers its ack and takes no scrub in the ack's cycle
    scrub_ack = scrub_take_q;
    if (scrub_take_q && !scrub_restart_now && !scrub_restart_q) begin
      scrub_acks++;
      if (scrub_acks == 2048) begin
        scrub_done_cycle = cycle + 8;
      end
    end
    scrub_take_q = 1'b0;
    scrub_restart_q = scrub_restart_now;

    if (!released && scrub_req && scrub_allowed && !scrub_ack) begin
      h       = '0;
      h.valid = 1'b1;
      h.scrub = 1'b1;
      h.bank  = scrub_bank;
      h.row   = scrub_row;
      h.tag   = 21'(random32());
      h.epoch = epoch;
      if (!conflicts(h) || break_bank_rule) begin
        scrub_take_q = 1'b1;
        released     = 1'b1;
        void'(model_header(h, cycle));
      end else begin
        h = '0;
      end
    end

    if (released) begin
      cover_pair(h);
    end

    release_header = released ? h : '0;

    for (int d = 7; d > 1; d--) begin
      history_valid[d]  = history_valid[d-1];
      history_writer[d] = history_writer[d-1];
      history_hold[d]   = history_hold[d-1];
      history_index[d]  = history_index[d-1];
    end
    history_valid[1]  = released;
    history_writer[1] = writes(h);
    history_hold[1]   = hold_now;
    history_index[1]  = {h.row, h.bank};
  endfunction

  // Seed writes: the epoch moves with the pulse or up to two cycles after it
  function automatic void restart_scrub();
    scrub_restart_now = 1'b1;
    scrub_acks        = 0;
    scrub_done_cycle  = -1;
  endfunction

  function automatic void seed_step();
    seed_write        = 1'b0;
    scrub_restart_now = 1'b0;
    if (epoch_delay > 0) begin
      epoch_delay--;
      if (epoch_delay == 0) begin
        epoch       = epoch + 4'd1;
        epoch_delay = -1;
        restart_scrub();
      end
    end
  endfunction

  task automatic step();
    @(negedge clk);
    check_outputs();
    seed_step();
    release_one();
  endtask

  task automatic run(int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  task automatic drain();
    while (pending.size() != 0) begin
      step();
    end
    run(12);
  endtask

  task automatic write_seed(int delay);
    @(negedge clk);
    check_outputs();
    seed_step();
    seed_write = 1'b1;
    restart_scrub();
    if (delay == 0) begin
      epoch = epoch + 4'd1;
    end else begin
      epoch_delay = delay;
    end
    release_one();
  endtask

  task automatic wait_scrub();
    int limit;
    limit = 0;
    while ((scrub_busy || epoch_delay >= 0 || seed_write) && limit < 40000) begin
      step();
      limit++;
    end
    check(!scrub_busy, "scrub pass did not end");
  endtask

  task automatic wait_until(int target);
    while (cycle < target) begin
      step();
    end
  endtask

  // Banks: fill before reset, compare with the model at the end
  function automatic logic [127:0] bank_word(int bank, int row);
    case (bank)
      0: return u_context.g_bank[0].u_bank.u_macro.mem[row];
      1: return u_context.g_bank[1].u_bank.u_macro.mem[row];
      2: return u_context.g_bank[2].u_bank.u_macro.mem[row];
      3: return u_context.g_bank[3].u_bank.u_macro.mem[row];
      4: return u_context.g_bank[4].u_bank.u_macro.mem[row];
      5: return u_context.g_bank[5].u_bank.u_macro.mem[row];
      6: return u_context.g_bank[6].u_bank.u_macro.mem[row];
      default: return u_context.g_bank[7].u_bank.u_macro.mem[row];
    endcase
  endfunction

  function automatic void fill_banks(bit ones);
    logic [127:0] word;
    for (int row = 0; row < 256; row++) begin
      for (int part = 0; part < 4; part++) begin
        word[32 * part +: 32] = ones ? 32'hFFFFFFFF : random32();
      end
      u_context.g_bank[0].u_bank.u_macro.mem[row] = word;
      u_context.g_bank[1].u_bank.u_macro.mem[row] = ~word;
      u_context.g_bank[2].u_bank.u_macro.mem[row] = {word[63:0], word[127:64]};
      u_context.g_bank[3].u_bank.u_macro.mem[row] = word ^ 128'h5A;
      u_context.g_bank[4].u_bank.u_macro.mem[row] = word;
      u_context.g_bank[5].u_bank.u_macro.mem[row] = ~word;
      u_context.g_bank[6].u_bank.u_macro.mem[row] = {word[31:0], word[127:32]};
      u_context.g_bank[7].u_bank.u_macro.mem[row] = word;
    end
  endfunction

  function automatic void compare_banks();
    model_context_t stored;
    int             wrong;
    wrong = 0;
    for (int index = 0; index < 2048; index++) begin
      stored = model_context_t'(bank_word(index % 8, index / 8));
      if (stored.state != contexts[index].state || stored.epoch != contexts[index].epoch
          || (stored.state != CTX_EMPTY && stored != contexts[index])) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%0d context rows differ from the model", wrong));
  endfunction

  // Reset and init
  task automatic reset_and_init();
    @(negedge clk);
    rst = 1'b1;
    pending.delete();
    expected_records.delete();
    record_cycles.delete();
    expected_tracks.delete();
    track_cycles.delete();
    scrub_done_cycle = -1;
    scrub_expect_busy = 1'b0;
    scrub_restart_now = 1'b0;
    epoch = 4'd0;
    seed_write = 1'b0;
    epoch_delay = -1;
    history_valid = '0;
    history_writer = '0;
    history_hold = '0;
    release_header = '0;
    scrub_ack = 1'b0;
    model_reset();
    repeat (8) @(negedge clk);
    rst = 1'b0;
    for (int i = 1; i < 256; i++) begin
      step();
      check(!ready && !record.valid && !track.valid,
            $sformatf("ready or output during init, cycle %0d", cycle));
    end
    step();
    check(ready, $sformatf("ready low in cycle %0d", cycle));
    check(!scrub_busy, "scrub busy after reset");
  endtask

  // Same-exchange frames at distances 1 to 6
  task automatic pairs_at_distance();
    int bank;
    int row;
    int tag;
    int offset;
    int filler_bank;
    for (int conflict = 0; conflict < 2; conflict++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        bank   = (distance + conflict) % 8;
        row    = 100 + distance + 8 * conflict;
        tag    = 1000 + distance;
        offset = 0;
        for (int frame = 0; frame < 5; frame++) begin
          if (frame == 0) begin
            push(make_frame(bank, row, tag, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
          end else if (frame == 4) begin
            push(make_frame(bank, row, tag, IU_RESPONSE, 3, 9, 0, 24, 1'b1, GOOD), HIT);
          end else begin
            push(make_frame(bank, row, tag, IU_DATA, 2, frame, offset, 64 * frame, 1'b0, GOOD),
                 HIT);
            offset += 64 * frame;
          end
          for (int filler = 1; filler < distance; filler++) begin
            filler_bank = conflict != 0 && filler % 2 == 1 ? bank : (bank + filler) % 8;
            push(make_frame(filler_bank, 200 + filler + 8 * frame, 50 + filler, IU_COMMAND, 0, 0, 0, 8,
                            1'b1, filler % 3 == 2 ? CRC_ERROR : GOOD));
          end
        end
        drain();
      end
    end
  endtask

  // Command, data and response; collision; short and errored frames
  task automatic exchange_rules();
    // Command, data, transfer ready, data with a wrong offset, response
    push(make_frame(1, 7, 77, IU_COMMAND, 1, 10, 0, 32, 1'b1, GOOD), NEW);
    push(make_frame(1, 7, 77, IU_XFER_RDY, 2, 0, 0, 12, 1'b1, GOOD), HIT);
    push(make_frame(1, 7, 77, IU_DATA, 3, 0, 0, 512, 1'b0, GOOD), HIT);
    push(make_frame(1, 7, 77, IU_DATA, 3, 1, 100, 512, 1'b1, GOOD), HIT | OFFSET_ERROR);
    push(make_frame(1, 7, 77, IU_OTHER, 3, 2, 0, 0, 1'b0, GOOD), HIT);
    push(make_frame(1, 7, 77, IU_RESPONSE, 4, 0, 0, 24, 1'b1, GOOD), HIT);
    push(make_frame(1, 7, 77, IU_DATA, 4, 1, 612, 0, 1'b1, GOOD), HIT);
    drain();

    // Collision: another exchange on an open row, then its data finds no context
    push(make_frame(2, 9, 90, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(2, 9, 91, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), COLLISION);
    push(make_frame(2, 9, 91, IU_DATA, 2, 0, 0, 32, 1'b0, GOOD), NO_CONTEXT);
    push(make_frame(2, 9, 90, IU_COMMAND, 5, 0, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(2, 9, 90, IU_RESPONSE, 5, 1, 0, 24, 1'b0, GOOD), HIT);
    push(make_frame(2, 9, 91, IU_COMMAND, 1, 3, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(2, 9, 90, IU_DATA, 7, 0, 0, 32, 1'b0, GOOD), NO_CONTEXT);
    drain();

    // Frames that are not good change nothing
    push(make_frame(3, 30, 300, IU_COMMAND, 1, 0, 0, 32, 1'b0, CRC_ERROR), NO_UPDATE);
    push(make_frame(3, 30, 300, IU_DATA, 1, 1, 0, 32, 1'b0, GOOD), NO_CONTEXT);
    push(make_frame(3, 30, 300, IU_COMMAND, 1, 0, 0, 32, 1'b0, TRUNCATED), NO_UPDATE);
    push(make_frame(3, 30, 300, IU_COMMAND, 1, 0, 0, 32, 1'b0, SHORT), NO_UPDATE);
    push(make_frame(3, 30, 300, IU_COMMAND, 1, 0, 0, 32, 1'b0, FILTERED));
    push(make_frame(3, 30, 300, IU_DATA, 1, 1, 0, 32, 1'b0, GOOD), NO_CONTEXT);
    drain();

    // Frame count stops at 255
    push(make_frame(4, 40, 400, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    for (int i = 0; i < 300; i++) begin
      push(make_frame(4, 40, 400, IU_OTHER, 1, i + 1, 0, 0, 1'b0, GOOD));
    end
    drain();
    check(contexts[{8'd40, 3'd4}].count == 8'd255, "frame count did not stop at 255");
  endtask

  // Tracker rules, one sequence per case; every sequence ends so its entry can be taken later

  function automatic void track_frame(int bank, int row, int tag, int seq_id, int seq_cnt, bit end_seq,
                                      int expect_flags = -1, int sof = -1, bit exchange_context = 1'b0);
    parsed_hdr_t h;
    h = make_frame(bank, row, tag, IU_OTHER, seq_id, seq_cnt, 0, 0, end_seq, GOOD);
    if (sof >= 0) begin
      h.sof_code = 3'(sof);
    end
    h.exchange_context = exchange_context;
    push(h, expect_flags, ALL_FLAGS);
  endfunction

  task automatic tracker_rules();
    // In order, ahead, late, repeated, far behind, far ahead
    track_frame(5, 50, 1, 1, 10, 1'b0, NO_CONTEXT);
    track_frame(5, 50, 1, 1, 11, 1'b0, NO_CONTEXT);
    track_frame(5, 50, 1, 1, 15, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 13, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 13, 1'b0, NO_CONTEXT | RETRANSMITTED);
    track_frame(5, 50, 1, 1, 11, 1'b0, NO_CONTEXT | RETRANSMITTED);
    track_frame(5, 50, 1, 1, 16, 1'b0, NO_CONTEXT);
    track_frame(5, 50, 1, 1, 16 - 70, 1'b0, NO_CONTEXT | RETRANSMITTED);
    track_frame(5, 50, 1, 1, 12, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 300, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 250, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 237, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 50, 1, 1, 236, 1'b1, NO_CONTEXT | RETRANSMITTED);
    drain();

    // SEQ_CNT wraps at 2^16
    track_frame(5, 51, 1, 2, 65534, 1'b0, NO_CONTEXT);
    track_frame(5, 51, 1, 2, 65535, 1'b0, NO_CONTEXT);
    track_frame(5, 51, 1, 2, 2, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 51, 1, 2, 0, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 51, 1, 2, 65535, 1'b1, NO_CONTEXT | RETRANSMITTED);
    drain();

    // Ended: a late frame is still checked, a frame outside the window restarts the entry
    track_frame(5, 52, 1, 3, 20, 1'b0, NO_CONTEXT);
    track_frame(5, 52, 1, 3, 22, 1'b1, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 52, 1, 3, 21, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 52, 1, 3, 22, 1'b0, NO_CONTEXT | RETRANSMITTED);
    track_frame(5, 52, 1, 3, 25, 1'b0, NO_CONTEXT);
    track_frame(5, 52, 1, 3, 27, 1'b1, NO_CONTEXT | OUT_OF_ORDER);
    track_frame(5, 52, 1, 3, 27 - 100, 1'b1, NO_CONTEXT);
    drain();
  endtask

  // Sequence starts: the Exchange Context bit in the key, and first frames that restart an entry
  task automatic sequence_start_rules();
    // Originator and responder both begin with SEQ_ID 0 at count 0
    track_frame(5, 53, 1, 0, 0, 1'b0, NO_CONTEXT, 0, 1'b0);
    track_frame(5, 53, 1, 0, 0, 1'b0, NO_CONTEXT, 2, 1'b1);
    track_frame(5, 53, 1, 0, 1, 1'b0, NO_CONTEXT, 4, 1'b1);
    track_frame(5, 53, 1, 0, 1, 1'b0, NO_CONTEXT, 7, 1'b0);
    track_frame(5, 53, 1, 0, 1, 1'b0, NO_CONTEXT | RETRANSMITTED, 0, 1'b0);
    track_frame(5, 53, 1, 0, 3, 1'b0, NO_CONTEXT | OUT_OF_ORDER, 2, 1'b1);
    track_frame(5, 53, 1, 0, 2, 1'b1, NO_CONTEXT, 4, 1'b0);
    track_frame(5, 53, 1, 0, 4, 1'b1, NO_CONTEXT, 7, 1'b1);
    drain();

    // A first frame on an entry that has seen one starts again, at, ahead of or behind its count
    track_frame(5, 54, 1, 1, 5, 1'b0, NO_CONTEXT, SOF_I3);
    track_frame(5, 54, 1, 1, 6, 1'b0, NO_CONTEXT);
    track_frame(5, 54, 1, 1, 5, 1'b0, NO_CONTEXT, SOF_I1);
    track_frame(5, 54, 1, 1, 6, 1'b0, NO_CONTEXT);
    track_frame(5, 54, 1, 1, 6, 1'b0, NO_CONTEXT | RETRANSMITTED);
    track_frame(5, 54, 1, 1, 9, 1'b0, NO_CONTEXT, SOF_C1);
    track_frame(5, 54, 1, 1, 9, 1'b0, NO_CONTEXT | RETRANSMITTED, 0);
    track_frame(5, 54, 1, 1, 400, 1'b1, NO_CONTEXT, SOF_I2);
    track_frame(5, 54, 1, 1, 400, 1'b0, NO_CONTEXT | RETRANSMITTED, 7);
    drain();

    // A first frame on an entry opened by a later frame is checked against the window
    track_frame(5, 55, 1, 2, 3, 1'b0, NO_CONTEXT);
    track_frame(5, 55, 1, 2, 2, 1'b0, NO_CONTEXT | OUT_OF_ORDER, SOF_I3);
    track_frame(5, 55, 1, 2, 2, 1'b0, NO_CONTEXT, SOF_I2);
    track_frame(5, 55, 1, 2, 3, 1'b1, NO_CONTEXT);
    drain();

    // An ended entry restarts on a first frame inside its window too
    track_frame(5, 56, 1, 3, 0, 1'b0, NO_CONTEXT, SOF_I1);
    track_frame(5, 56, 1, 3, 1, 1'b1, NO_CONTEXT);
    track_frame(5, 56, 1, 3, 0, 1'b0, NO_CONTEXT, SOF_C1);
    track_frame(5, 56, 1, 3, 1, 1'b1, NO_CONTEXT);
    track_frame(5, 56, 1, 3, 1, 1'b1, NO_CONTEXT | RETRANSMITTED);
    drain();

    // A first frame 1 to 4 headers behind the one that wrote its entry, other keys between
    for (int distance = 1; distance <= 4; distance++) begin
      track_frame(5, 57, 1, 4, 0, 1'b0, NO_CONTEXT, first_sof[distance - 1]);
      for (int filler = 1; filler < distance; filler++) begin
        track_frame(5, 58 + filler, 1, 4, 100 * distance, 1'b1, NO_CONTEXT);
      end
      track_frame(5, 57, 1, 4, 0, 1'b0, NO_CONTEXT, first_sof[distance % 4]);
      track_frame(5, 57, 1, 4, 1, 1'b0, NO_CONTEXT);
      track_frame(5, 57, 1, 4, 0, 1'b1, NO_CONTEXT | RETRANSMITTED);
      drain();
    end
  endtask

  // Key of the lowest ended entry of the 8-entry model
  function automatic logic [40:0] lowest_ended_key();
    for (int e = 0; e < 8; e++) begin
      if (entries[SMALL][e].valid && entries[SMALL][e].ended) begin
        return entries[SMALL][e].key;
      end
    end
    return '0;
  endfunction

  // Full tracker, ended entries taken over, and the hazards of stage 5
  task automatic tracker_full();
    logic [40:0] key;
    int          count;

    // Eight open sequences fill the 8-entry tracker over three ended entries; the ninth is untracked
    for (int i = 0; i < 9; i++) begin
      track_frame(6, 60 + i, 2, 1, 0, 1'b0, i == 8 ? NO_CONTEXT | UNTRACKED : NO_CONTEXT);
    end
    drain();

    // Ending one lets the next new sequence take it
    track_frame(6, 63, 2, 1, 1, 1'b1, NO_CONTEXT);
    track_frame(6, 70, 2, 1, 0, 1'b0, NO_CONTEXT);
    track_frame(6, 71, 2, 1, 0, 1'b0, NO_CONTEXT | UNTRACKED);
    drain();

    // End them all
    for (int i = 0; i < 8; i++) begin
      track_frame(6, i == 3 ? 70 : 60 + i, 2, 1, 1, 1'b1, NO_CONTEXT);
    end
    drain();

    // A sequence's second frame 1 to 4 headers behind its allocation, over ended entries
    for (int distance = 1; distance <= 4; distance++) begin
      track_frame(7, 80, 3, distance, 0, 1'b0, NO_CONTEXT);
      for (int filler = 1; filler < distance; filler++) begin
        track_frame(7, 90 + filler, 3, distance, 0, 1'b1, NO_CONTEXT);
      end
      track_frame(7, 80, 3, distance, 1, 1'b0, NO_CONTEXT);
      track_frame(7, 80, 3, distance, 3, 1'b1, NO_CONTEXT | OUT_OF_ORDER);
      track_frame(7, 80, 3, distance, 2, 1'b1, NO_CONTEXT | OUT_OF_ORDER);
      drain();
    end

    // The header ahead takes over the ended entry this one matched in stage 4
    for (int distance = 1; distance <= 3; distance++) begin
      key = lowest_ended_key();
      track_frame(6, 120 + distance, 4, 1, 0, 1'b1, NO_CONTEXT);
      for (int filler = 1; filler < distance; filler++) begin
        track_frame(6, 130 + 4 * distance + filler, 4, 1, 0, 1'b1, NO_CONTEXT);
      end
      track_frame(int'(key[39:37]), int'(key[36:29]), int'(key[28:8]), int'(key[7:0]), 100, 1'b1,
                  NO_CONTEXT, -1, key[40]);
      drain();
    end

    // Fill with open sequences, then the header ahead ends the only entry a new sequence can take
    for (int i = 0; i < 8; i++) begin
      track_frame(7, 160 + i, 5, 1, 0, 1'b0, NO_CONTEXT);
    end
    drain();
    count = 1;
    for (int distance = 1; distance <= 3; distance++) begin
      track_frame(7, 160 + distance, 5, 1, 1, 1'b1, NO_CONTEXT);
      for (int filler = 1; filler < distance; filler++) begin
        track_frame(7, 160, 5, 1, count, 1'b0, NO_CONTEXT);
        count++;
      end
      track_frame(7, 180 + distance, 5, 1, 0, 1'b0, NO_CONTEXT);
      track_frame(7, 190, 5, 1, 0, 1'b0, NO_CONTEXT | UNTRACKED);
      drain();
    end
  endtask

  // Ageing: entries freed after 15 ticks, and frames that meet the freeing tick
  task automatic tracker_ageing();
    int start;
    int freeing;
    wait_until(((cycle + 20) / 1024 + 1) * 1024 + 100);
    start = cycle;
    for (int i = 0; i < 8; i++) begin
      track_frame(3, 140 + i, 5, 1, 0, 1'b0, NO_CONTEXT);
    end
    drain();
    freeing = (start / 1024 + 15) * 1024 - 1;

    // Keep one sequence alive
    for (int tick = 1; tick < 15; tick++) begin
      wait_until((start / 1024 + tick) * 1024 + 200);
      track_frame(3, 147, 5, 1, tick, 1'b0, NO_CONTEXT);
      drain();
    end

    // Tracker stage 6 from one cycle before the freeing tick to three after, two counts ahead
    for (int offset = -1; offset <= 3; offset++) begin
      wait_until(freeing - 6 + offset);
      track_frame(3, 141 + offset, 5, 1, 2, 1'b0, offset <= 0 ? NO_CONTEXT | OUT_OF_ORDER : NO_CONTEXT);
      step();
    end
    drain();
    track_frame(3, 145, 5, 1, 2, 1'b0, NO_CONTEXT);
    track_frame(3, 146, 5, 1, 3, 1'b0, NO_CONTEXT);
    track_frame(3, 147, 5, 1, 16, 1'b0, NO_CONTEXT | OUT_OF_ORDER);
    drain();

    // The entry written in the freeing tick's own cycle aged with that tick, so both go together
    wait_until(freeing + 14 * 1024 + 100);
    track_frame(3, 140, 5, 1, 4, 1'b0, NO_CONTEXT);
    track_frame(3, 141, 5, 1, 4, 1'b0, NO_CONTEXT);
    drain();
  endtask

  // Idle takeover of another exchange's OPEN row. The row's last frame is 1 to 6 headers ahead of
  // the command, so its time comes from the stage-9 forward, the stage-9 copy, either write-back
  // or the bank. That frame is the row's command, or a data frame long after it. Every frame ends
  // its sequence, so the tracker entries stay free for the tests after this one.
  task automatic idle_takeover();
    logic [15:0] gaps [4] = '{16'h0010, 16'h000F, 16'hFFFF, 16'hFFFE};
    bit          taken [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    logic [15:0] start;
    int          bank;
    int          row;
    int          count;

    idle_limit = 16'h0010;
    count = 0;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int writer = 0; writer < 2; writer++) begin
          bank  = count % 8;
          row   = 120 + count / 8;
          start = distance % 2 == 0 ? 16'hFFF8 : 16'h2340 + 16'(count);
          if (writer == 0) begin
            time_unit = start;
            push(make_frame(bank, row, 710, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
          end else begin
            time_unit = start - 16'h0100;
            push(make_frame(bank, row, 710, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
            drain();
            time_unit = start;
            push(make_frame(bank, row, 710, IU_DATA, 2, 0, 0, 64, 1'b1, GOOD), HIT);
          end
          for (int filler = 1; filler < distance; filler++) begin
            push(make_frame((bank + filler) % 8, 245 + filler, 900, IU_DATA, 3, 0, 0, 8, 1'b1, GOOD),
                 NO_CONTEXT);
          end
          time_unit = start + gaps[gap];
          push(make_frame(bank, row, 711, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD),
               taken[gap] ? NEW | TAKEOVER : COLLISION);
          drain();

          // The row now belongs to one of the two
          push(make_frame(bank, row, 710, IU_DATA, 2, 1, writer * 64, 64, 1'b1, GOOD),
               taken[gap] ? NO_CONTEXT : HIT);
          push(make_frame(bank, row, 711, IU_DATA, 2, 1, 0, 64, 1'b1, GOOD), taken[gap] ? HIT : NO_CONTEXT);
          drain();
          count++;
        end
      end
    end

    // A limit of 0 never takes a row, and neither does 65,535, whose only longer gap is excluded
    idle_limit = 16'h0000;
    time_unit  = 16'h1000;
    push(make_frame(3, 130, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    time_unit = 16'h9000;
    push(make_frame(3, 130, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    drain();
    idle_limit = 16'hFFFF;
    time_unit  = 16'h1000;
    push(make_frame(3, 131, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    time_unit = 16'h0FFF;
    push(make_frame(3, 131, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    time_unit = 16'h0FFE;
    push(make_frame(3, 131, 722, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    drain();

    // A limit of 1 takes the row one unit later
    idle_limit = 16'h0001;
    time_unit  = 16'h5000;
    push(make_frame(3, 132, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    push(make_frame(3, 132, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    time_unit = 16'h5001;
    push(make_frame(3, 132, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW | TAKEOVER);
    drain();

    // A CLOSED row is simply new, and a command of the row's own exchange restarts it
    idle_limit = 16'h0010;
    time_unit  = 16'h6000;
    push(make_frame(3, 133, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    push(make_frame(3, 133, 720, IU_RESPONSE, 2, 0, 0, 24, 1'b1, GOOD), HIT);
    time_unit = 16'h6020;
    push(make_frame(3, 133, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    time_unit = 16'h6040;
    push(make_frame(3, 133, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    drain();

    // Frames that write nothing leave the row's time: errored, filtered, collision, no context
    time_unit = 16'h7000;
    push(make_frame(3, 134, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    time_unit = 16'h700F;
    push(make_frame(3, 134, 720, IU_DATA, 2, 0, 0, 32, 1'b1, CRC_ERROR), NO_UPDATE);
    push(make_frame(3, 134, 720, IU_DATA, 2, 0, 0, 32, 1'b1, TRUNCATED), NO_UPDATE);
    push(make_frame(3, 134, 720, IU_DATA, 2, 0, 0, 32, 1'b1, FILTERED));
    push(make_frame(3, 134, 722, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    push(make_frame(3, 134, 723, IU_DATA, 2, 0, 0, 32, 1'b1, GOOD), NO_CONTEXT);
    time_unit = 16'h7010;
    push(make_frame(3, 134, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW | TAKEOVER);
    drain();

    // Every hit moves the row's time, and the exchange that lost its row collides with the new one
    time_unit = 16'h9000;
    push(make_frame(3, 135, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW);
    time_unit = 16'h900F;
    push(make_frame(3, 135, 720, IU_XFER_RDY, 2, 0, 0, 12, 1'b1, GOOD), HIT);
    time_unit = 16'h9010;
    push(make_frame(3, 135, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    time_unit = 16'h901F;
    push(make_frame(3, 135, 721, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), NEW | TAKEOVER);
    push(make_frame(3, 135, 720, IU_COMMAND, 1, 0, 0, 32, 1'b1, GOOD), COLLISION);
    push(make_frame(3, 135, 720, IU_DATA, 3, 0, 0, 32, 1'b1, GOOD), NO_CONTEXT);
    drain();

    idle_limit = 16'h4000;
    time_unit  = 16'h0000;
  endtask

  // Epoch change and scrub
  task automatic epoch_and_scrub();
    push(make_frame(0, 3, 30, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(0, 4, 40, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(7, 255, 50, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    drain();
    scrub_allowed = 1'b0;
    write_seed(0);
    run(4);
    push(make_frame(0, 3, 30, IU_DATA, 1, 1, 0, 32, 1'b0, GOOD), NO_CONTEXT);
    push(make_frame(0, 4, 40, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
    push(make_frame(0, 4, 41, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), COLLISION);
    drain();
    scrub_allowed = 1'b1;
    gap_percent = 50;
    for (int i = 0; i < 400; i++) begin
      push(make_frame(0, 3 + i % 2, 40, i % 4 == 0 ? IU_COMMAND : IU_DATA, 1, i, 0, 0, 1'b0, GOOD));
    end
    drain();
    gap_percent = 0;

    // Old-epoch frames one to four headers ahead of a new-epoch frame of the same exchange. The
    // pseudo-headers of the last cycles must leave the bank-rule window first, because a hold on
    // the command would release it in the new epoch.
    scrub_allowed = 1'b0;
    run(8);
    for (int distance = 1; distance <= 4; distance++) begin
      push(make_frame(1, 20 + distance, 600, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD), NEW);
      for (int filler = 1; filler < distance; filler++) begin
        push(make_frame(4, 30 + filler, 601, IU_DATA, 1, 0, 0, 32, 1'b0, GOOD), NO_CONTEXT);
      end
      run(distance);
      push(make_frame(1, 20 + distance, 600, IU_DATA, 1, 1, 0, 32, 1'b0, GOOD), NO_CONTEXT);
      write_seed(0);
      drain();
    end

    // A scrub one to five headers behind a frame that opened its row in the new epoch
    for (int distance = 1; distance <= 5; distance++) begin
      push(make_frame(int'(scrub_bank), int'(scrub_row), 602, IU_COMMAND, 1, 0, 0, 32, 1'b0, GOOD),
           NEW);
      for (int filler = 1; filler < distance; filler++) begin
        push(make_frame((int'(scrub_bank) + filler) % 8, 40 + filler, 603, IU_DATA, 1, 0, 0, 32, 1'b0, GOOD));
      end
      run(distance);
      scrub_allowed = 1'b1;
      step();
      scrub_allowed = 1'b0;
      push(make_frame(int'(scrub_bank), int'(scrub_row), 602, IU_DATA, 1, 1, 0, 32, 1'b0, GOOD), HIT);
      drain();
    end
    scrub_allowed = 1'b1;
    wait_scrub();

    // Restart of a running pass, then the epoch one and two cycles behind the pulse
    write_seed(0);
    run(500);
    write_seed(1);
    wait_scrub();
    write_seed(2);
    wait_scrub();
  endtask

  // Random traffic on a few rows of two banks
  logic [15:0] next_count [64];

  task automatic random_traffic(int frames);
    int          bank;
    int          row;
    int          tag;
    int          seq_id;
    int          key;
    int          pick;
    int          kind;
    logic [2:0]  iu;
    logic [31:0] offset;
    int          payload;
    bit          end_seq;
    parsed_hdr_t h;
    model_context_t c;
    for (int i = 0; i < 64; i++) begin
      next_count[i] = 16'(random32());
    end

    // A short idle limit and a time that wraps, so rows are taken over as well as refused
    idle_limit = 16'(1 + below(4));
    time_unit  = 16'hFFF0;
    for (int i = 0; i < frames; i++) begin
      pick = below(100);
      if (pick < 10) begin
        time_unit = time_unit + 16'd1;
      end else if (pick < 11) begin
        time_unit = time_unit + 16'(below(8));
      end
      bank   = below(2) * 3 + 2;
      row    = 10 + below(3);
      tag    = 500 + below(3);
      seq_id = below(3);
      key    = ((bank == 2 ? 0 : 1) * 3 + row - 10) * 9 + (tag - 500) * 3 + seq_id;
      pick   = below(100);
      if (pick < 10) begin
        next_count[key] = next_count[key] - 16'd1;
      end else if (pick < 18) begin
        next_count[key] = next_count[key] - 16'(below(80));
      end else if (pick < 25) begin
        next_count[key] = next_count[key] + 16'(below(90));
      end else if (pick < 27) begin
        next_count[key] = 16'(random32());
      end
      pick = below(100);
      iu = pick < 15 ? IU_COMMAND : pick < 60 ? IU_DATA : pick < 65 ? IU_XFER_RDY
         : pick < 80 ? IU_RESPONSE : IU_OTHER;
      pick = below(100);
      kind = pick < 85 ? GOOD : pick < 91 ? CRC_ERROR : pick < 95 ? FILTERED : pick < 98 ? TRUNCATED : SHORT;
      c = contexts[{8'(row), 3'(bank)}];
      offset = below(100) < 80 ? c.offset : random32() % 4096;
      payload = below(200);
      end_seq = below(10) == 0;
      h = make_frame(bank, row, tag, iu, seq_id, int'(next_count[key]), offset, payload, end_seq, kind);
      // Both directions only on row 10 and SEQ_ID 0, which keeps the keys within the 64-entry tracker
      h.exchange_context = row == 10 && seq_id == 0 ? 1'(below(2)) : 1'b0;
      h.sof_code = below(100) < 12 ? first_sof[below(4)] : later_sof[below(4)];

      // A command stamped one unit behind, as the lane offsets allow near a unit boundary
      if (iu == IU_COMMAND && below(100) < 15) begin
        h.stamp[31:16] = time_unit - 16'd1;
      end
      push(h);
      next_count[key] = next_count[key] + 16'd1;
      if (below(100) < 25) begin
        push_gap(1 + below(3));
      end
      if (pending.size() > 16) begin
        while (pending.size() > 4) begin
          step();
          if (!scrub_busy && epoch_delay < 0 && below(8000) == 0) begin
            write_seed(below(3));
          end
        end
      end
    end
    drain();
    wait_scrub();
    idle_limit = 16'h4000;
    time_unit  = 16'h0000;
  endtask

  // Hazard paths seen inside the devices
  int cover_forward = 0;
  int cover_scrub_forward = 0;
  int cover_copy [2:4] = '{0, 0, 0};
  int cover_read_taken = 0;
  int cover_one_ahead = 0;
  int cover_two_ahead = 0;
  int cover_taken_over = 0;
  int cover_late_ended = 0;
  int cover_expire = 0;
  int cover_expired = 0;
  int cover_first_restart = 0;

  // Takeovers and collisions by the source of the row's copy (stage-9 forward, stage-9 copy,
  // write-back one and two cycles back, bank), and collisions that only the 65,535 exclusion made
  int          cover_command [2][5];
  int          cover_excluded [5];
  int          s8_source = 4;
  logic [15:0] s8_last = '0;

  always @(negedge clk) begin
    if (!rst) begin
      if (u_context.s8_valid && u_context.s8_forward) begin
        cover_forward++;
        if (u_context.s8_carried.scrub) begin
          cover_scrub_forward++;
        end
      end
      if (u_context.s7_valid && u_context.s7_take_stage9) begin
        cover_copy[2]++;
      end else if (u_context.s7_valid && u_context.s7_take_writeback1) begin
        cover_copy[3]++;
      end else if (u_context.s7_valid && u_context.s7_take_writeback2) begin
        cover_copy[4]++;
      end
      if (u_context.s5_read && u_context.s9_write
          && u_context.s5_carried.bank == u_context.s9_carried.bank) begin
        cover_read_taken++;
      end
      if (u_context.s8_valid && (u_context.s8_takeover || u_context.s8_collision)) begin
        int          source;
        logic [15:0] last;
        source = u_context.s8_forward ? 0 : s8_source;
        last   = u_context.s8_forward ? u_context.s9_context.copy.last : s8_last;
        cover_command[u_context.s8_takeover][source]++;
        if (u_context.s8_collision && idle_limit != 16'd0
            && 16'(u_context.s8_carried.stamp[31:16] - last) == 16'hFFFF) begin
          cover_excluded[source]++;
        end
      end
      s8_source = u_context.s7_take_stage9 ? 1 : u_context.s7_take_writeback1 ? 2
                : u_context.s7_take_writeback2 ? 3 : 4;
      s8_last   = u_context.s7_copy.last;
      if (u_tracker.s6_track && u_tracker.s6_matched && u_tracker.s6_first
          && u_tracker.read_first) begin
        cover_first_restart++;
      end
      if (u_tracker.s5_track) begin
        if (|(u_tracker.s5_hits & u_tracker.one_ahead)) begin
          cover_one_ahead++;
        end
        if (|(u_tracker.s5_hits & u_tracker.two_ahead & ~u_tracker.one_ahead)) begin
          cover_two_ahead++;
        end
        if (|(u_tracker.s5_match & (u_tracker.one_ahead | u_tracker.two_ahead))
            && !(|(u_tracker.s5_hits & (u_tracker.one_ahead | u_tracker.two_ahead)))) begin
          cover_taken_over++;
        end
        if (u_tracker.s5_hits == 0 && &u_tracker.s5_live && u_tracker.write_ended
            && |(u_tracker.s5_chosen & u_tracker.one_ahead)) begin
          cover_late_ended++;
        end
        if (|(u_tracker.s5_match & u_tracker.entry_expire)) begin
          cover_expire++;
        end
        if (|(u_tracker.s5_match & ~u_tracker.entry_valid)) begin
          cover_expired++;
        end
      end
    end
  end

  function automatic void check_cover();
    $display("context: stage-8 forwards %0d (%0d to a scrub), stage-7 copies %0d %0d %0d, %s %0d",
             cover_forward, cover_scrub_forward, cover_copy[2], cover_copy[3], cover_copy[4],
             "reads lost to a write", cover_read_taken);
    $display("tracker: bypass one ahead %0d, two ahead %0d, taken over %0d, ended late %0d, %s %0d, expired %0d",
             cover_one_ahead, cover_two_ahead, cover_taken_over, cover_late_ended, "expiring",
             cover_expire, cover_expired);
    $display("tracker: first-frame restarts %0d", cover_first_restart);
    $display("commands by copy source (forward, stage 9, write-back 1, write-back 2, bank): %s",
             $sformatf("%s %0d %0d %0d %0d %0d, collision %0d %0d %0d %0d %0d, excluded %0d %0d %0d %0d %0d",
                       "takeover",
                       cover_command[1][0], cover_command[1][1], cover_command[1][2], cover_command[1][3],
                       cover_command[1][4], cover_command[0][0], cover_command[0][1], cover_command[0][2],
                       cover_command[0][3], cover_command[0][4], cover_excluded[0], cover_excluded[1],
                       cover_excluded[2], cover_excluded[3], cover_excluded[4]));
    check(cover_forward != 0 && cover_scrub_forward != 0 && cover_copy[2] != 0 && cover_copy[3] != 0
          && cover_copy[4] != 0
          && cover_read_taken != 0, "a context hazard path was never taken");
    check(cover_one_ahead != 0 && cover_two_ahead != 0 && cover_taken_over != 0 && cover_late_ended != 0
          && cover_expire != 0 && cover_expired != 0 && cover_first_restart != 0,
          "a tracker hazard path was never taken");
    for (int source = 0; source < 5; source++) begin
      check(cover_command[0][source] != 0 && cover_command[1][source] != 0 && cover_excluded[source] != 0,
            $sformatf("copy source %0d never gave a takeover, a collision and an excluded gap", source));
    end
  endfunction

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog: the test did not finish");
    $finish;
  end

  initial begin
    int seed;
    bit ones;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end
    ones            = $test$plusargs("ones");
    break_bank_rule = $test$plusargs("break_bank_rule");
    release_header  = '0;
    history_valid   = '0;
    history_writer  = '0;
    history_hold    = '0;
    for (int held = 0; held < 2; held++) begin
      for (int distance = 0; distance < 8; distance++) begin
        pair_cover[held][distance] = 0;
      end
    end
    fill_banks(ones);

    reset_and_init();
    tracker_rules();
    sequence_start_rules();
    tracker_full();
    pairs_at_distance();
    exchange_rules();
    idle_takeover();
    compare_banks();
    epoch_and_scrub();
    random_traffic(12000);
    compare_banks();

    // A second reset clears every context and tracker entry
    reset_and_init();
    push(make_frame(0, 3, 30, IU_DATA, 1, 1, 0, 32, 1'b1, GOOD), NO_CONTEXT, ALL_FLAGS);
    push(make_frame(4, 40, 400, IU_DATA, 1, 300, 0, 32, 1'b1, GOOD), NO_CONTEXT, ALL_FLAGS);
    drain();
    tracker_ageing();
    compare_banks();

    check(expected_records.size() == 0 && expected_tracks.size() == 0, "outputs left over");
    check_cover();
    for (int held = 0; held < 2; held++) begin
      $display("same-row pairs %s a bank hold, distance 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
               held != 0 ? "with" : "without", pair_cover[held][1], pair_cover[held][2],
               pair_cover[held][3], pair_cover[held][4], pair_cover[held][5], pair_cover[held][6],
               pair_cover[held][7]);
    end
    for (int distance = 1; distance <= 6; distance++) begin
      check(pair_cover[0][distance] != 0, $sformatf("no same-row pair at distance %0d", distance));
      check(distance < 2 || pair_cover[1][distance] != 0,
            $sformatf("no same-row pair at distance %0d across a bank hold", distance));
    end
    $display("bank holds %0d, collisions %0d, takeovers %0d, filtered %0d, untracked %0d and %0d", holds,
             collisions, takeovers, filtered, untracked_small, untracked_large);
    $display("context: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
