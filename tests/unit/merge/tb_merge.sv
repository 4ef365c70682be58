// Merge unit testbench with scripted lanes, a cycle model of the release rule and hash vectors
module tb_merge;
  import xru_pkg::*;

  `include "hash_vectors.svh"

  localparam int MAX_FRAMES = 8192;
  localparam int RECORD_SLOTS = 16;
  localparam int FLIGHT = 9;
  localparam int HISTORY = 16;

  logic                   clk;
  logic                   rst;
  logic                   ready;
  lane_head_t [LANES-1:0] head;
  lane_open_t [LANES-1:0] open;
  logic [LANES-1:0]       head_pop;
  logic [LANES-1:0][5:0]  offset;
  logic [31:0]            seed;
  logic [3:0]             epoch;
  logic [4:0]             rec_free;
  logic                   scrub_req;
  logic [2:0]             scrub_bank;
  logic [7:0]             scrub_row;
  logic                   scrub_ack;
  logic [31:0]            now;
  merged_hdr_t            merged;

  xru_merge dut (
    .clk       (clk),
    .rst       (rst),
    .ready     (ready),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Reference hash, shifted one key bit at a time
  function automatic logic [31:0] serial_hash(input logic [31:0] preset, input logic [63:0] key);
    logic [31:0] state;
    state = preset;
    for (int i = 63; i >= 0; i--) begin
      if (state[31] ^ key[i]) begin
        state = {state[30:0], 1'b0} ^ 32'h04C1_1DB7;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

  function automatic logic [7:0] byte_of(input logic [511:0] words, input logic [11:0] length, input int k);
    if (int'(length) <= k) begin
      return 8'h00;
    end
    return words[8*k +: 8];
  endfunction

  function automatic logic [63:0] key_of(input logic [511:0] words, input logic [11:0] length);
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [7:0]  f_ctl_high;
    d_id = {byte_of(words, length, 1), byte_of(words, length, 2), byte_of(words, length, 3)};
    s_id = {byte_of(words, length, 5), byte_of(words, length, 6), byte_of(words, length, 7)};
    f_ctl_high = byte_of(words, length, 9);
    ox_id = {byte_of(words, length, 16), byte_of(words, length, 17)};
    if (f_ctl_high[7]) begin
      return {d_id, s_id, ox_id};
    end
    return {s_id, d_id, ox_id};
  endfunction

  function automatic logic before32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // Frames
  typedef struct {
    int           lane;
    logic [31:0]  stamp;
    longint       visible;
    longint       done;
    logic [11:0]  length;
    logic         crc_ok;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [8:0]   page;
    logic [511:0] words;
    logic         has_expect;
    logic [31:0]  expect_hash;
    int           phase;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int     frame_count;
  int     lane_queue [LANES][$];
  longint load_ready [LANES];
  longint lane_last_done [LANES];
  int     load_delay_max;
  int     released [$];
  int     phase;

  int errors;
  longint cycle;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [511:0] random_words();
    logic [511:0] words;
    for (int i = 0; i < 16; i++) begin
      words[32*i +: 32] = $urandom();
    end
    return words;
  endfunction

  function automatic int add_frame(input int lane, input logic [31:0] stamp, input int duration, input logic [11:0] length, input logic [511:0] words);
    int index;
    index = frame_count;
    frame_count++;
    frames[index].lane = lane;
    frames[index].stamp = stamp;
    frames[index].visible = longint'(stamp) + longint'($urandom_range(3, 1));
    frames[index].done = frames[index].visible + longint'(duration);
    frames[index].length = length;
    frames[index].crc_ok = 1'($urandom_range(1));
    frames[index].end_code = 3'($urandom_range(4));
    frames[index].sof_code = 3'($urandom_range(7));
    frames[index].page = 9'($urandom_range(511));
    frames[index].words = words;
    frames[index].has_expect = 1'b0;
    frames[index].expect_hash = '0;
    frames[index].phase = phase;
    lane_queue[lane].push_back(index);
    if (frames[index].done > lane_last_done[lane]) begin
      lane_last_done[lane] = frames[index].done;
    end
    return index;
  endfunction

  function automatic logic [11:0] random_length();
    int pick;
    pick = $urandom_range(15);
    if (pick == 0) begin
      return 12'($urandom_range(17));
    end
    if (pick == 1) begin
      return 12'($urandom_range(23, 18));
    end
    return 12'($urandom_range(2136, 24));
  endfunction

  // Lane traffic: each frame starts after the one before has completed
  task automatic random_lane(input int lane, input int count, input int gap_max, input int duration_max);
    longint stamp;
    stamp = cycle + 6 + longint'($urandom_range(gap_max));
    for (int f = 0; f < count; f++) begin
      int duration;
      int index;
      duration = (($urandom_range(7) == 0) ? $urandom_range(duration_max) : $urandom_range(6));
      index = add_frame(lane, 32'(stamp), duration, random_length(), random_words());
      stamp = frames[index].done + longint'($urandom_range(gap_max)) - longint'($urandom_range(2));
      if (stamp <= longint'(frames[index].stamp)) begin
        stamp = longint'(frames[index].stamp) + 1;
      end
    end
  endtask

  // Record builder model: a release enters the record queue nine cycles later
  int     builder_count;
  int     drain_percent;
  logic   arrivals [FLIGHT];

  // Scrubber model
  int     scrub_percent;
  logic   scrub_pending;
  logic [10:0] scrub_index;

  // Release history of the reference model, index 1 = one cycle ago
  logic              past_valid [HISTORY];
  logic              past_record [HISTORY];
  logic [2:0]        past_bank [HISTORY];
  logic [7:0]        past_row [HISTORY];

  // Merged stream history, for the bank rule check on the outputs
  logic              out_valid [5];
  logic [2:0]        out_bank [5];
  logic [7:0]        out_row [5];

  // Expected contents of merged
  logic              expect_valid;
  logic              expect_scrub;
  int                expect_frame;
  logic [2:0]        expect_bank;
  logic [7:0]        expect_row;
  logic [20:0]       expect_tag;
  logic [3:0]        expect_epoch;

  // Inputs of the cycle before
  logic [LANES-1:0]       head_valid_before;
  logic [LANES-1:0]       pop_before;
  logic [LANES-1:0][5:0]  offset_before;
  logic [31:0]            seed_before;
  logic [3:0]             epoch_before;
  int                     head_frame [LANES];

  // Coverage
  int cover_clash;
  int cover_credit;
  int cover_scrub;
  int cover_scrub_clash;
  int cover_cross_lane;
  int cover_tie;
  int cover_offset_hold;
  int cover_wrapped_bound;
  int cover_short_key;
  int cover_open_hold;
  int cover_idle_hold;
  int cover_vectors;
  int cover_not_ready;

  // Drive the inputs of this cycle from the queues
  task automatic drive();
    for (int l = 0; l < LANES; l++) begin
      head[l] = '0;
      open[l] = '0;
      head[l].stamp = $urandom();
      head[l].words = random_words();
      head[l].length = 12'($urandom());
      open[l].stamp = $urandom();
      head_frame[l] = -1;
      if (lane_queue[l].size() > 0) begin
        int f;
        f = lane_queue[l][0];
        if (frames[f].done <= cycle && load_ready[l] <= cycle) begin
          head[l].valid = 1'b1;
          head[l].page = frames[f].page;
          head[l].stamp = frames[f].stamp;
          head[l].length = frames[f].length;
          head[l].crc_ok = frames[f].crc_ok;
          head[l].end_code = frames[f].end_code;
          head[l].sof_code = frames[f].sof_code;
          head[l].words = frames[f].words;
          head_frame[l] = f;
        end else if (frames[f].visible <= cycle) begin
          open[l].valid = 1'b1;
          open[l].stamp = frames[f].stamp;
        end
      end
    end
    rec_free = 5'(RECORD_SLOTS - builder_count);
    if (!scrub_pending && $urandom_range(99) < scrub_percent) begin
      scrub_pending = 1'b1;
    end
    scrub_req = scrub_pending;
    scrub_bank = scrub_index[2:0];
    scrub_row = scrub_index[10:3];
  endtask

  // The merge registers ready and its scrub ack
  logic scrub_taken;
  logic ready_seen;

  // Check the outputs of this cycle against the reference and advance the model
  task automatic check();
    logic [LANES-1:0][31:0] bound;
    logic [LANES-1:0]       known;
    logic [LANES-1:0]       candidate;
    logic [LANES-1:0]       expect_pop;
    logic [LANES-1:0]       held;
    logic                   expect_scrub_ack;
    logic                   credit;
    logic                   any_pop;
    logic                   scrub_clash;
    int                     in_flight;
    int                     lane_popped;
    logic [31:0]            candidate_hash [LANES];

    if (now != 32'(cycle)) begin
      fail($sformatf("now %0d", now));
    end

    // merged holds the release of the cycle before
    if (merged.valid !== expect_valid) begin
      fail($sformatf("merged.valid %b, expected %b", merged.valid, expect_valid));
    end else if (expect_valid) begin
      if (merged.scrub !== expect_scrub || merged.bank !== expect_bank || merged.row !== expect_row || merged.epoch !== expect_epoch) begin
        fail($sformatf("merged scrub %b bank %0d row %0d epoch %0d, expected %b %0d %0d %0d", merged.scrub, merged.bank, merged.row, merged.epoch, expect_scrub, expect_bank, expect_row, expect_epoch));
      end
      if (!expect_scrub) begin
        frame_t f;
        f = frames[expect_frame];
        if (merged.lane !== 2'(f.lane) || merged.stamp !== f.stamp || merged.page !== f.page || merged.length !== f.length || merged.crc_ok !== f.crc_ok || merged.end_code !== f.end_code || merged.sof_code !== f.sof_code || merged.words !== f.words) begin
          fail($sformatf("merged frame fields differ from frame %0d of lane %0d", expect_frame, f.lane));
        end
        if (merged.tag !== expect_tag) begin
          fail($sformatf("merged.tag %h, expected %h", merged.tag, expect_tag));
        end
        if (f.has_expect) begin
          cover_vectors++;
          if ({merged.tag, merged.row, merged.bank} !== f.expect_hash) begin
            fail($sformatf("hash of frame %0d is %h, generated vector %h", expect_frame, {merged.tag, merged.row, merged.bank}, f.expect_hash));
          end
        end
      end
    end

    // Bank rule on the merged stream itself
    out_valid[0] = merged.valid;
    out_bank[0] = merged.bank;
    out_row[0] = merged.row;
    if (out_valid[0] && out_valid[4] && out_bank[0] == out_bank[4] && out_row[0] != out_row[4]) begin
      fail("headers four cycles apart share a bank with different rows");
    end
    for (int i = 4; i > 0; i--) begin
      out_valid[i] = out_valid[i-1];
      out_bank[i] = out_bank[i-1];
      out_row[i] = out_row[i-1];
    end

    // Reference release rule
    for (int m = 0; m < LANES; m++) begin
      known[m] = head[m].valid || open[m].valid;
      if (head[m].valid) begin
        bound[m] = head[m].stamp + 32'(offset[m]);
      end else if (open[m].valid) begin
        bound[m] = open[m].stamp + 32'(offset[m]);
      end else begin
        bound[m] = now - 32'd4 + 32'(offset[m]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] own;
      held[l] = head[l].valid && head_valid_before[l] && !pop_before[l];
      own = head[l].stamp + 32'(offset[l]);
      candidate[l] = held[l];
      for (int m = 0; m < LANES; m++) begin
        if (m < l && !before32(own, bound[m])) begin
          candidate[l] = 1'b0;
        end
        if (m > l && before32(bound[m], own)) begin
          candidate[l] = 1'b0;
        end
      end
      candidate_hash[l] = serial_hash(seed_before, key_of(head[l].words, head[l].length));
      if (held[l]) begin
        for (int m = 0; m < LANES; m++) begin
          logic blocks;
          blocks = (m < l) ? !before32(own, bound[m]) : (m > l && before32(bound[m], own));
          if (blocks && !head[m].valid && open[m].valid) begin
            cover_open_hold++;
          end
          if (blocks && !known[m]) begin
            cover_idle_hold++;
          end
          if (m != l && candidate[l] && head[m].valid && bound[m] == own) begin
            cover_tie++;
          end
        end
        if (now < 32'd4) begin
          cover_wrapped_bound++;
        end
      end
    end

    in_flight = 0;
    for (int i = 1; i <= FLIGHT; i++) begin
      if (past_valid[i] && past_record[i]) begin
        in_flight++;
      end
    end
    credit = int'(rec_free) > in_flight;
    expect_pop = '0;
    for (int l = 0; l < LANES; l++) begin
      logic clash;
      clash = past_valid[4] && candidate_hash[l][2:0] == past_bank[4] && candidate_hash[l][10:3] != past_row[4];
      if (candidate[l] && ready_seen && offset == offset_before && credit && !clash) begin
        expect_pop[l] = 1'b1;
      end
      if (candidate[l] && ready && clash) begin
        cover_clash++;
      end
      if (candidate[l] && ready && !credit) begin
        cover_credit++;
      end
      if (candidate[l] && ready && offset != offset_before) begin
        cover_offset_hold++;
      end
      if (candidate[l] && !ready) begin
        cover_not_ready++;
      end
    end
    any_pop = |expect_pop;
    scrub_clash = past_valid[4] && scrub_bank == past_bank[4] && scrub_row != past_row[4];
    expect_scrub_ack = scrub_req && ready_seen && !any_pop && !scrub_clash && epoch == epoch_before && !scrub_taken;
    if (scrub_req && ready && !any_pop && scrub_clash) begin
      cover_scrub_clash++;
    end

    if (head_pop !== expect_pop) begin
      fail($sformatf("head_pop %b, expected %b", head_pop, expect_pop));
    end
    if (scrub_ack !== scrub_taken) begin
      fail($sformatf("scrub_ack %b, expected %b", scrub_ack, scrub_taken));
    end
    scrub_taken = expect_scrub_ack;
    ready_seen = ready;

    // Advance the model
    lane_popped = -1;
    for (int l = 0; l < LANES; l++) begin
      if (expect_pop[l]) begin
        lane_popped = l;
      end
    end
    for (int i = HISTORY - 1; i > 0; i--) begin
      past_valid[i] = past_valid[i-1];
      past_record[i] = past_record[i-1];
      past_bank[i] = past_bank[i-1];
      past_row[i] = past_row[i-1];
    end
    past_valid[1] = any_pop || expect_scrub_ack;
    past_record[1] = any_pop;
    expect_valid = any_pop || expect_scrub_ack;
    expect_scrub = !any_pop && expect_scrub_ack;
    expect_epoch = epoch_before;
    if (lane_popped >= 0) begin
      int f;
      f = lane_queue[lane_popped].pop_front();
      if (f != head_frame[lane_popped]) begin
        fail("model popped a frame that was not the head");
      end
      released.push_back(f);
      load_ready[lane_popped] = cycle + 1 + longint'($urandom_range(load_delay_max));
      past_bank[1] = candidate_hash[lane_popped][2:0];
      past_row[1] = candidate_hash[lane_popped][10:3];
      expect_frame = f;
      expect_bank = candidate_hash[lane_popped][2:0];
      expect_row = candidate_hash[lane_popped][10:3];
      expect_tag = candidate_hash[lane_popped][31:11];
      if (int'(frames[f].length) < 18) begin
        cover_short_key++;
      end
      if (pop_before != '0 && pop_before[lane_popped] == 1'b0) begin
        cover_cross_lane++;
      end
    end else if (expect_scrub_ack) begin
      past_bank[1] = scrub_bank;
      past_row[1] = scrub_row;
      expect_bank = scrub_bank;
      expect_row = scrub_row;
      cover_scrub++;
      scrub_pending = 1'b0;
      scrub_index++;
    end

    // Record queue: arrivals nine cycles after release, then a random drain
    if (arrivals[FLIGHT-1]) begin
      builder_count++;
      if (builder_count > RECORD_SLOTS) begin
        fail("record queue overflow");
      end
    end
    for (int i = FLIGHT - 1; i > 0; i--) begin
      arrivals[i] = arrivals[i-1];
    end
    arrivals[0] = any_pop;
    if (builder_count > 0 && $urandom_range(99) < drain_percent) begin
      builder_count--;
    end

    for (int l = 0; l < LANES; l++) begin
      head_valid_before[l] = head[l].valid;
    end
    pop_before = expect_pop;
    offset_before = offset;
    seed_before = seed;
    epoch_before = epoch;
  endtask

  // One core cycle: inputs after the edge, checks before the next
  task automatic step();
    drive();
    #3;
    check();
    cycle++;
    @(posedge clk);
    #1;
  endtask

  task automatic run_until_empty(input int limit);
    int spent;
    spent = 0;
    while (spent < limit) begin
      int waiting;
      waiting = 0;
      for (int l = 0; l < LANES; l++) begin
        waiting += lane_queue[l].size();
      end
      if (waiting == 0) begin
        break;
      end
      step();
      spent++;
    end
    if (spent >= limit) begin
      fail($sformatf("phase %0d did not drain", phase));
    end
    repeat (12) step();
  endtask

  // Release order within a phase of constant offsets: offset stamp, then lane
  task automatic check_order(input int from);
    for (int i = from + 1; i < released.size(); i++) begin
      frame_t a;
      frame_t b;
      logic [31:0] a_key;
      logic [31:0] b_key;
      a = frames[released[i-1]];
      b = frames[released[i]];
      a_key = a.stamp + 32'(offset[a.lane]);
      b_key = b.stamp + 32'(offset[b.lane]);
      if (before32(b_key, a_key) || (b_key == a_key && b.lane < a.lane)) begin
        fail($sformatf("order: frame %0d (lane %0d, %0d) left after frame %0d (lane %0d, %0d)", released[i], b.lane, b_key, released[i-1], a.lane, a_key));
      end
    end
  endtask

  task automatic set_seed(input logic [31:0] value);
    seed = value;
    epoch = epoch + 4'd1;
  endtask

  function automatic logic [511:0] words_with_key(input logic [23:0] d_id, input logic [23:0] s_id, input logic context_bit, input logic [15:0] ox_id);
    logic [511:0] words;
    words = random_words();
    words[8*1 +: 8] = d_id[23:16];
    words[8*2 +: 8] = d_id[15:8];
    words[8*3 +: 8] = d_id[7:0];
    words[8*5 +: 8] = s_id[23:16];
    words[8*6 +: 8] = s_id[15:8];
    words[8*7 +: 8] = s_id[7:0];
    words[8*9 + 7] = context_bit;
    words[8*16 +: 8] = ox_id[15:8];
    words[8*17 +: 8] = ox_id[7:0];
    return words;
  endfunction

  // A key whose hash under the current seed has the given bank and row
  function automatic logic [511:0] words_for(input logic [2:0] bank, input logic [7:0] row);
    logic [511:0] words;
    logic [31:0]  value;
    do begin
      words = random_words();
      value = serial_hash(seed, key_of(words, 12'd64));
    end while (value[2:0] != bank || value[10:3] != row);
    return words;
  endfunction

  initial begin
    int mark;
    int index;
    errors = 0;
    cycle = 0;
    frame_count = 0;
    phase = 0;
    builder_count = 0;
    drain_percent = 100;
    scrub_percent = 0;
    scrub_pending = 1'b0;
    scrub_index = '0;
    scrub_taken = 1'b0;
    ready_seen = 1'b0;
    load_delay_max = 2;
    for (int i = 0; i < HISTORY; i++) begin
      past_valid[i] = 1'b0;
      past_record[i] = 1'b0;
      past_bank[i] = '0;
      past_row[i] = '0;
    end
    for (int i = 0; i < 5; i++) begin
      out_valid[i] = 1'b0;
      out_bank[i] = '0;
      out_row[i] = '0;
    end
    for (int i = 0; i < FLIGHT; i++) begin
      arrivals[i] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      load_ready[l] = 0;
      lane_last_done[l] = 0;
    end
    expect_valid = 1'b0;
    head_valid_before = '0;
    pop_before = '0;
    {cover_clash, cover_credit, cover_scrub, cover_scrub_clash, cover_cross_lane, cover_tie} = '0;
    {cover_offset_hold, cover_wrapped_bound, cover_short_key, cover_open_hold, cover_idle_hold} = '0;
    {cover_vectors, cover_not_ready} = '0;

    // Generated vectors against the reference hash
    for (int v = 0; v < HASH_VECTORS; v++) begin
      logic [31:0] v_seed;
      logic [23:0] v_d_id;
      logic [23:0] v_s_id;
      logic        v_context;
      logic [15:0] v_ox_id;
      logic [31:0] v_hash;
      {v_seed, v_d_id, v_s_id, v_context, v_ox_id, v_hash} = HASH_VECTOR[v];
      if (serial_hash(v_seed, key_of(words_with_key(v_d_id, v_s_id, v_context, v_ox_id), 12'd64)) != v_hash) begin
        fail($sformatf("reference hash differs from vector %0d", v));
      end
    end

    // Reset, with frames already stamped near zero so that idle bounds wrap
    rst = 1'b1;
    ready = 1'b0;
    offset = '0;
    seed = '0;
    epoch = '0;
    scrub_req = 1'b0;
    scrub_bank = '0;
    scrub_row = '0;
    rec_free = 5'd16;
    head = '0;
    open = '0;
    repeat (8) @(posedge clk);
    #1;
    rst = 1'b0;
    offset_before = offset;
    seed_before = seed;
    epoch_before = epoch;
    cycle = 0;
    ready = 1'b1;

    // Phase 0: one frame on lane 2 stamped at 0, others idle while now - 4 wraps
    phase = 0;
    mark = released.size();
    offset = {6'd0, 6'd0, 6'd0, 6'd0};
    offset_before = offset;
    void'(add_frame(2, 32'd0, 0, 12'd64, random_words()));
    frames[frame_count-1].visible = 1;
    frames[frame_count-1].done = 1;
    run_until_empty(200);
    check_order(mark);

    // Phase 1: generated hash vectors, one lane at a time
    phase = 1;
    for (int v = 0; v < HASH_VECTORS; v++) begin
      logic [31:0] v_seed;
      logic [23:0] v_d_id;
      logic [23:0] v_s_id;
      logic        v_context;
      logic [15:0] v_ox_id;
      logic [31:0] v_hash;
      {v_seed, v_d_id, v_s_id, v_context, v_ox_id, v_hash} = HASH_VECTOR[v];
      if (seed != v_seed) begin
        set_seed(v_seed);
        repeat (3) step();
      end
      index = add_frame(v % LANES, 32'(cycle + 6), 1, 12'd64, words_with_key(v_d_id, v_s_id, v_context, v_ox_id));
      frames[index].has_expect = 1'b1;
      frames[index].expect_hash = v_hash;
      run_until_empty(200);
    end

    // Phase 2: four lanes, equal offsets, equal stamps: ties go to the lower lane
    phase = 2;
    mark = released.size();
    for (int f = 0; f < 40; f++) begin
      for (int l = 0; l < LANES; l++) begin
        void'(add_frame(l, 32'(cycle + 8 + 3 * f), $urandom_range(4), 12'd80, random_words()));
      end
    end
    run_until_empty(2000);
    check_order(mark);

    // Phase 3: random offsets and traffic, scrubs, a slow record queue
    for (int round = 0; round < 6; round++) begin
      phase = 3 + round;
      mark = released.size();
      for (int l = 0; l < LANES; l++) begin
        offset[l] = 6'($urandom_range(63));
      end
      step();
      step();
      drain_percent = (round % 2 == 0) ? 100 : 12;
      scrub_percent = 30;
      load_delay_max = round % 3;
      for (int l = 0; l < LANES; l++) begin
        random_lane(l, 60 + 20 * round, (round < 3) ? 4 : 40, (round < 3) ? 30 : 400);
      end
      run_until_empty(40000);
      check_order(mark);
    end

    // Phase 9: only lane 3 active, so the idle bounds of lanes 0 to 2 hold it
    phase = 9;
    mark = released.size();
    offset = {6'd0, 6'd20, 6'd40, 6'd63};
    step();
    step();
    random_lane(3, 50, 10, 20);
    run_until_empty(10000);
    check_order(mark);

    // Phase 10: a long open frame on lane 0 holds complete frames of the other lanes
    phase = 10;
    mark = released.size();
    offset = '0;
    step();
    step();
    void'(add_frame(0, 32'(cycle + 6), 300, 12'd2000, random_words()));
    for (int l = 1; l < LANES; l++) begin
      random_lane(l, 20, 3, 5);
    end
    run_until_empty(5000);
    check_order(mark);

    // Phase 11: back-to-back releases whose fifth header meets the first one's bank
    phase = 11;
    mark = released.size();
    offset = '0;
    scrub_percent = 0;
    drain_percent = 100;
    load_delay_max = 0;
    step();
    step();
    for (int f = 0; f < 8; f++) begin
      logic [7:0] row;
      row = 8'(f);
      void'(add_frame(f % LANES, 32'(cycle + 10 + f), 0, 12'd64, words_for((f % 4 == 0) ? 3'd5 : 3'(f % 4), row)));
    end
    run_until_empty(200);
    check_order(mark);

    // Phase 12: not ready, then an offset change with frames waiting
    phase = 12;
    mark = released.size();
    ready = 1'b0;
    scrub_percent = 50;
    for (int l = 0; l < LANES; l++) begin
      random_lane(l, 10, 2, 3);
    end
    repeat (200) step();
    ready = 1'b1;
    repeat (3) step();
    offset[1] = 6'd33;
    run_until_empty(5000);

    // Phase 13: seed writes while frames flow, scrubs running
    phase = 13;
    scrub_percent = 60;
    drain_percent = 50;
    for (int l = 0; l < LANES; l++) begin
      random_lane(l, 80, 3, 10);
    end
    for (int k = 0; k < 40; k++) begin
      repeat ($urandom_range(40, 1)) step();
      set_seed($urandom());
      if (k % 8 == 0) begin
        offset[k % LANES] = 6'($urandom_range(63));
      end
    end
    run_until_empty(20000);

    $display("merge: %0d frames released in %0d cycles", released.size(), cycle);
    $display("cover: clash %0d credit %0d scrub %0d scrub_clash %0d cross_lane %0d tie %0d offset_hold %0d", cover_clash, cover_credit, cover_scrub, cover_scrub_clash, cover_cross_lane, cover_tie, cover_offset_hold);
    $display("cover: wrapped_bound %0d short_key %0d open_hold %0d idle_hold %0d vectors %0d not_ready %0d", cover_wrapped_bound, cover_short_key, cover_open_hold, cover_idle_hold, cover_vectors, cover_not_ready);
    if (released.size() != frame_count) begin
      fail($sformatf("%0d frames made, %0d released", frame_count, released.size()));
    end
    if (cover_clash == 0 || cover_credit == 0 || cover_scrub == 0 || cover_scrub_clash == 0 || cover_cross_lane == 0 || cover_tie == 0) begin
      fail("a coverage point was never reached");
    end
    if (cover_offset_hold == 0 || cover_wrapped_bound == 0 || cover_short_key == 0 || cover_open_hold == 0 || cover_idle_hold == 0) begin
      fail("a coverage point was never reached");
    end
    if (cover_vectors != HASH_VECTORS || cover_not_ready == 0) begin
      fail("a coverage point was never reached");
    end
    if (errors == 0) begin
      $display("tb_merge: 1 passed, 0 failed");
    end else begin
      $display("tb_merge: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
