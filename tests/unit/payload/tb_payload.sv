// Payload buffer and record builder testbench
//
// Four scripted lanes drive entries at the line's word rate, a merge model pops heads in stamp order,
// a write-back model returns each popped frame as a record nine cycles later, and a checker compares
// every output byte, the order, the events and the page accounting. The test is chosen by +test=NAME
// (basic, r5, stall, mixed, rate, queue, tiny, short, pending) and drawn from +seed=N. +mutate=N breaks one expectation
// or one input on purpose, so that each check can be seen to fail. Mutant 1 changes byte 20 of the
// first record long enough to have one, so that it does not depend on which frames the draw keeps.
`timescale 1ns / 1ps

module tb_payload;
  import xru_pkg::*;

  localparam int MAXF = 8192;
  localparam int WRITE_BACK = 9;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Device
  lane_entry_t [LANES-1:0] entry;
  logic [LANES-1:0]        lane_reset;
  lane_head_t [LANES-1:0]  head;
  lane_open_t [LANES-1:0]  open;
  logic [LANES-1:0]        head_pop;
  record_t                 record;
  logic [9:0]              free_pages;
  logic [LANES-1:0]        ev_frame;
  logic [LANES-1:0]        ev_drop;
  logic [LANES-1:0]        ev_crc_error;
  logic [LANES-1:0]        ev_truncated;
  logic [1:0]              rd_req;
  logic [1:0]              rd_grant;
  logic [1:0][8:0]         rd_page;
  logic                    rd_first;
  logic [1:0][3:0]         rd_bank;
  logic [255:0]            rd_data;
  logic                    next_req;
  logic [8:0]              next_page_in;
  logic                    next_grant;
  logic                    next_valid;
  logic [8:0]              next_page_out;
  logic [1:0]              free_valid;
  logic [1:0][8:0]         free_page;
  logic [5:0]              free_count;
  logic [4:0]              rec_free;
  logic                    rsp_valid;
  logic                    rsp_ready;
  logic [63:0]             rsp_data;
  logic [255:0]            out_tdata;
  logic [31:0]             out_tkeep;
  logic [3:0]              out_tuser;
  logic                    out_tlast;
  logic                    out_tvalid;
  logic                    out_tready;

  xru_payload u_payload (
    .clk          (clk),
    .rst          (rst),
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

  xru_record u_record (
    .clk          (clk),
    .rst          (rst),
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

  // Test choice
  string test_name;
  int    seed;
  int    errors;
  int    mutate;
  bit    mutant_spent;

  // Random numbers, the same in every simulator
  int unsigned rand_state;

  function automatic int unsigned draw();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(draw() % span);
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15);
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE3D;
    return h ^ (h >> 16);
  endfunction

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    return 8'(mix(frame, index));
  endfunction

  // Frames
  int   frame_count;
  int   f_lane [MAXF];
  int   f_words [MAXF];
  int   f_end [MAXF];
  bit   f_crc_ok [MAXF];
  int   f_sof [MAXF];
  int   f_length [MAXF];
  int   f_stamp [MAXF];
  bit   f_accepted [MAXF];
  bit   f_keep [MAXF];
  int   f_page [MAXF];

  function automatic logic [127:0] frame_meta(input int frame);
    logic [127:0] meta;
    for (int i = 0; i < 4; i++) begin
      meta[32*i +: 32] = mix(frame, 32'h4000_0000 + i);
    end
    meta[31:0] = f_stamp[frame];
    meta[43:32] = 12'(f_length[frame]);
    meta[45:44] = 2'(f_lane[frame]);
    meta[48:46] = 3'(f_end[frame]);
    meta[51:49] = 3'(f_sof[frame]);
    meta[57] = f_end[frame] < 4 && !f_crc_ok[frame];
    return meta;
  endfunction

  function automatic logic [7:0] record_byte(input int frame, input int index);
    logic [127:0] meta;
    if (index < 16) begin
      meta = frame_meta(frame);
      return meta[8*index +: 8];
    end
    return frame_byte(frame, index - 16);
  endfunction

  // Lane plans
  typedef struct packed {
    int         cycle;
    int         frame;
    int         index;
    logic [1:0] kind;
    logic       last;
    logic [2:0] words;
  } event_t;

  localparam logic [1:0] EV_ENTRY = 2'd0;
  localparam logic [1:0] EV_CLOSE = 2'd1;
  localparam logic [1:0] EV_RESET = 2'd2;

  event_t plan [LANES][$];
  longint cursor [LANES];
  int     plan_start;

  function automatic int cycle_of(input longint word);
    return plan_start + int'((word * 1100) / 1700);
  endfunction

  function automatic longint word_at(input int cycle);
    return (longint'(cycle - plan_start) * 1700 + 1099) / 1100;
  endfunction

  // mode 0: complete frame; after `cut` entries, 1: lane reset, 2: timeout, 3: the next frame starts
  function automatic void plan_frame(input int lane, input int words, input int end_code, input bit crc_ok,
                                     input int fill, input int mode, input int cut);
    int     frame;
    int     entries;
    longint start;
    int     last_cycle;
    event_t ev;

    frame = frame_count;
    frame_count++;
    if (frame_count > MAXF) begin
      $fatal(1, "more than %0d frames planned", MAXF);
    end
    f_lane[frame] = lane;
    f_end[frame] = end_code;
    f_crc_ok[frame] = crc_ok;
    f_sof[frame] = draw_range(0, 7);
    f_accepted[frame] = 1'b0;
    f_keep[frame] = 1'b1;
    start = cursor[lane];
    entries = (words + 3) / 4;
    if (mode != 0) begin
      entries = cut;
      f_words[frame] = 4 * cut;
      f_end[frame] = 4;
      f_length[frame] = 16 * cut;
    end else begin
      f_words[frame] = words;
      f_length[frame] = (end_code < 4) ? 4 * words - 4 : 4 * words;
    end

    last_cycle = 0;
    for (int e = 0; e < entries; e++) begin
      longint done_word;
      done_word = start + 1 + ((4 * e + 3 < words - 1) ? 4 * e + 3 : words - 1);
      if (mode == 0 && e == entries - 1) begin
        done_word = start + words + 1;
      end
      ev.cycle = cycle_of(done_word) + 3;
      ev.frame = frame;
      ev.index = e;
      ev.kind = EV_ENTRY;
      ev.last = mode == 0 && e == entries - 1;
      ev.words = 3'((mode == 0 && e == entries - 1) ? words - 4 * e : 4);
      plan[lane].push_back(ev);
      last_cycle = ev.cycle;
    end

    if (mode == 0) begin
      cursor[lane] = start + words + 2 + fill;
    end else if (mode == 3) begin
      cursor[lane] = word_at(last_cycle + 2);
    end else begin
      ev.cycle = last_cycle + ((mode == 1) ? 2 : 68);
      ev.frame = frame;
      ev.index = 0;
      ev.kind = (mode == 1) ? EV_RESET : EV_CLOSE;
      ev.last = 1'b0;
      ev.words = 3'd0;
      plan[lane].push_back(ev);
      cursor[lane] = word_at(ev.cycle + ((mode == 1) ? 16 : 4)) + fill;
    end
  endfunction

  // A complete frame at one entry a cycle from `start`, faster than the line, so that the lane writes
  // its group in every cycle. Returns the cycle after the last entry.
  function automatic int plan_burst(input int lane, input int words, input int start);
    int     frame;
    int     entries;
    event_t ev;

    frame = frame_count;
    frame_count++;
    if (frame_count > MAXF) begin
      $fatal(1, "more than %0d frames planned", MAXF);
    end
    f_lane[frame] = lane;
    f_end[frame] = 0;
    f_crc_ok[frame] = 1'b1;
    f_sof[frame] = draw_range(0, 7);
    f_accepted[frame] = 1'b0;
    f_keep[frame] = 1'b1;
    f_words[frame] = words;
    f_length[frame] = 4 * words - 4;
    entries = (words + 3) / 4;

    for (int e = 0; e < entries; e++) begin
      ev.cycle = start + e;
      ev.frame = frame;
      ev.index = e;
      ev.kind = EV_ENTRY;
      ev.last = e == entries - 1;
      ev.words = 3'((e == entries - 1) ? words - 4 * e : 4);
      plan[lane].push_back(ev);
    end
    return start + entries;
  endfunction

  // Lane drivers
  int now;
  int reset_left [LANES];
  int lane_first_frame [LANES];
  int entry_frame [LANES];
  int seen_frame [LANES];

  // The device registers its lane inputs, so it decides on each entry a cycle after it is driven
  lane_entry_t [LANES-1:0] entry_seen;
  logic [LANES-1:0]        reset_seen;

  function automatic lane_entry_t make_entry(input event_t ev);
    lane_entry_t en;
    en = '0;
    en.valid = 1'b1;
    if (ev.kind == EV_CLOSE) begin
      en.close = 1'b1;
      en.data = {4{mix(ev.frame, 32'h5000_0000)}};
      return en;
    end
    en.first = ev.index == 0;
    en.last = ev.last;
    en.words = ev.words;
    for (int i = 0; i < 16; i++) begin
      en.data[8*i +: 8] = (i < 4 * int'(ev.words)) ? frame_byte(ev.frame, 16 * ev.index + i) : 8'(mix(ev.frame, 32'h6000_0000 + i));
    end
    en.crc_ok = f_crc_ok[ev.frame];
    en.end_code = 3'(f_end[ev.frame]);
    en.sof_code = 3'(f_sof[ev.frame]);
    en.stamp = 32'(now);
    return en;
  endfunction

  // Held write-back: popped frames wait in held, and their records go back from returning, five in
  // a row at each release_at cycle and one a cycle while flushing
  bit hold_records;
  bit flushing;
  int held [$];
  int returning [$];
  int records_held;
  int collect_at [$];
  int release_at [$];
  int flush_at [$];
  int round;

  function automatic int group_of(input int page);
    return (page >> 1) & 3;
  endfunction

  // Merge model
  int       pop_hold;
  int       merge_percent;
  bit [8:0] released;
  int       lane_pending [LANES][$];
  int       release_lane;
  logic [LANES-1:0] merge_pop;

  function automatic bit earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  always_comb begin
    logic [LANES-1:0][31:0] bound;
    int best;
    bit ok;

    merge_pop = '0;
    best = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      bound[lane] = head[lane].valid ? head[lane].stamp : (open[lane].valid ? open[lane].stamp : 32'(now - 4));
      if (head[lane].valid && (best < 0 || earlier(head[lane].stamp, head[best].stamp))) begin
        best = lane;
      end
    end
    if (best >= 0 && !rst && pop_hold == 0 && int'(rec_free) > $countones(released) + records_held) begin
      ok = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < best && !earlier(head[best].stamp, bound[lane])) begin
          ok = 1'b0;
        end
        if (lane > best && earlier(bound[lane], head[best].stamp)) begin
          ok = 1'b0;
        end
      end
      merge_pop[best] = ok;
    end
  end

  assign head_pop = merge_pop;

  // Write-back model
  int write_back [WRITE_BACK];

  // Expected output
  int expect_records [$];
  logic [63:0] expect_responses [$];
  int out_frame;
  int out_position;
  bit in_record;
  int records_out;
  int responses_out;
  int beats_out;
  int window_beats;
  int window_start;
  int window_end;
  int rsp_sent;

  // Counters
  int drops_seen;
  int drops_expected;
  int frames_expected;
  int frames_seen;
  int crc_expected;
  int crc_seen;
  int trunc_expected;
  int trunc_seen;
  int min_free;
  bit expect_drop [LANES];
  bit expect_drop_valid [LANES];
  int expect_drop_frame [LANES];

  // Page ownership
  bit page_used [PAGES];

  // Coverage
  int cov_read_blocked;
  int cov_load_blocked;
  int cov_meta_wait;
  int cov_meta_two;
  int cov_meta_max;
  int cov_first_wait;
  int cov_cross_wait;
  int cov_writer_blocked;
  int cov_queue_max;
  int cov_links;
  int cov_last_reads;
  int cov_link_reads;
  int cov_next_reads;
  int cov_silent_steps;
  int cov_pending_max;
  int cov_close_prev;
  int cov_wait_max;
  int cov_slot_four [4];
  int cov_first_pending;
  int element_time [LANES][$];

  // Response drawing
  logic [15:0] response_address;
  logic [31:0] response_value;

  // Read requests of the last cycle, which rd_grant answers
  logic [1:0] rd_req_before;

  always @(posedge clk) begin
    rd_req_before <= rst ? 2'b00 : rd_req;
  end

  // Output hold check
  logic         hold_check;
  logic [292:0] hold_data;

  // Test knobs
  int ready_percent;
  int stall_from;
  int stall_cycles;
  int response_percent;
  int keep_percent;
  int run_cycles;
  int allow_drops;

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", now, message);
  endtask

  // Stimulus and checks, all on the clock edge
  always @(posedge clk) begin
    // The stream reads zero with no beat shown, in reset as well, once the first edge has cleared it
    if (now > 0 && !out_tvalid && {out_tdata, out_tkeep, out_tuser, out_tlast} !== ((mutate == 10) ? 293'd1 : 293'd0)) begin
      fail($sformatf("stream not zero without a beat: tdata %h tkeep %h tuser %b tlast %b", out_tdata, out_tkeep, out_tuser, out_tlast));
    end
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry[lane] <= '0;
      end
      lane_reset <= '1;
      record <= '0;
      rsp_valid <= 1'b0;
      out_tready <= 1'b0;
      if (out_tvalid) begin
        fail("out_tvalid during reset");
      end
    end else begin
      // Events of the previous cycle
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_drop_valid[lane]) begin
          if (ev_drop[lane] != expect_drop[lane]) begin
            fail($sformatf("lane %0d drop %0b, expected %0b (frame %0d)", lane, ev_drop[lane], expect_drop[lane], expect_drop_frame[lane]));
          end
        end else if (ev_drop[lane]) begin
          fail($sformatf("lane %0d unexpected drop", lane));
        end
        drops_seen += int'(ev_drop[lane]);
        frames_seen += int'(ev_frame[lane]);
        crc_seen += int'(ev_crc_error[lane]);
        trunc_seen += int'(ev_truncated[lane]);
      end

      // What the device decided on the entry it registered a cycle ago
      begin
        int granted;
        granted = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          expect_drop_valid[lane] = 1'b0;
          if (entry_seen[lane].valid && entry_seen[lane].first && !reset_seen[lane]) begin
            int frame;
            frame = seen_frame[lane];
            expect_drop_valid[lane] = 1'b1;
            expect_drop_frame[lane] = frame;
            expect_drop[lane] = int'(free_pages) < (FRAME_PAGES + ((mutate == 4) ? 1 : 0)) * (granted + 1);
            if (!expect_drop[lane]) begin
              granted++;
              f_accepted[frame] = 1'b1;
              lane_pending[lane].push_back(frame);
              frames_expected++;
              crc_expected += int'(f_end[frame] < 4 && !f_crc_ok[frame]);
              trunc_expected += int'(f_end[frame] == 4);
            end else begin
              drops_expected++;
            end
          end
        end
      end


      // Open stamps must name the oldest frame not yet popped
      for (int lane = 0; lane < LANES; lane++) begin
        if (!head[lane].valid) begin
          int oldest;
          oldest = -1;
          for (int i = 0; i < lane_pending[lane].size(); i++) begin
            if (oldest < 0 && f_stamp[lane_pending[lane][i]] < now) begin
              oldest = lane_pending[lane][i];
            end
          end
          if (oldest >= 0 && !(open[lane].valid && open[lane].stamp == 32'(f_stamp[oldest] + ((mutate == 6) ? 1 : 0)))) begin
            fail($sformatf("lane %0d open %0b/%0d, expected frame %0d stamp %0d", lane, open[lane].valid, open[lane].stamp, oldest, f_stamp[oldest]));
          end
          if (oldest < 0 && open[lane].valid) begin
            fail($sformatf("lane %0d open with no frame pending", lane));
          end
        end
      end

      // Pops: check the head against its frame
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_pop[lane]) begin
          int frame;
          if (lane_pending[lane].size() == 0) begin
            fail($sformatf("lane %0d pop with no frame", lane));
          end else begin
            frame = lane_pending[lane].pop_front();
            if (head[lane].stamp != 32'(f_stamp[frame] + ((mutate == 2 && frame == 3) ? 1 : 0)) || head[lane].length != 12'(f_length[frame]) ||
                head[lane].end_code != 3'(f_end[frame]) || head[lane].sof_code != 3'(f_sof[frame]) ||
                (f_end[frame] < 4 && head[lane].crc_ok != f_crc_ok[frame])) begin
              fail($sformatf("lane %0d head fields of frame %0d: stamp %0d/%0d length %0d/%0d end %0d/%0d", lane, frame,
                             head[lane].stamp, f_stamp[frame], head[lane].length, f_length[frame], head[lane].end_code, f_end[frame]));
            end
            for (int i = 0; i < 64 && i < f_length[frame]; i++) begin
              if (head[lane].words[8*i +: 8] != frame_byte(frame, i)) begin
                fail($sformatf("lane %0d head byte %0d of frame %0d", lane, i, frame));
                break;
              end
            end
            f_page[frame] = head[lane].page;
            f_keep[frame] = draw_range(1, 100) <= keep_percent;
            release_lane = lane;
            write_back[0] <= frame;
          end
        end
      end
      if (head_pop == '0) begin
        write_back[0] <= -1;
      end
      for (int i = 1; i < WRITE_BACK; i++) begin
        write_back[i] <= write_back[i - 1];
      end
      released <= {released[7:0], |head_pop};
      pop_hold <= (merge_percent >= 100 || draw_range(1, 100) <= merge_percent) ? 0 : 1;

      // Write-back
      record <= '0;
      begin
        int frame;
        frame = write_back[WRITE_BACK - 2];
        if (hold_records) begin
          if (frame >= 0) begin
            held.push_back(frame);
          end
          frame = (returning.size() != 0) ? returning.pop_front() : -1;
        end
        if (frame >= 0) begin
          record.valid <= 1'b1;
          record.keep <= f_keep[frame];
          record.page <= 9'(f_page[frame]);
          record.length <= 12'(f_length[frame]);
          record.meta <= frame_meta(frame);
          if (f_keep[frame]) begin
            expect_records.push_back(frame);
          end
        end
      end

      // Held records
      if (hold_records) begin
        if (round < collect_at.size() && now == collect_at[round]) begin
          flushing = 1'b0;
        end
        if (round < release_at.size() && now == release_at[round]) begin
          int pick;

          // The fifth lands in slot 4, and its group moves on each round
          pick = -1;
          for (int k = 0; k < 4 && pick < 0; k++) begin
            for (int j = 0; j < held.size() && pick < 0; j++) begin
              if (group_of(f_page[held[j]]) == (round + k) % 4) begin
                pick = j;
              end
            end
          end
          if (held.size() < 5) begin
            fail($sformatf("round %0d: %0d records held, five needed", round, held.size()));
          end else begin
            int fifth;
            fifth = held[pick];
            held.delete(pick);
            for (int k = 0; k < 4; k++) begin
              returning.push_back(held.pop_front());
            end
            returning.push_back(fifth);
          end
        end
        if (round < flush_at.size() && now == flush_at[round]) begin
          flushing = 1'b1;
          round++;
        end
        if (flushing && returning.size() == 0 && held.size() != 0) begin
          returning.push_back(held.pop_front());
        end
      end
      records_held <= held.size() + returning.size();

      // Output stream
      if (out_tvalid && out_tready) begin
        beats_out++;
        if (now >= window_start && now < window_end) begin
          window_beats++;
        end
        if (out_tuser[0]) begin
          if (in_record) begin
            fail("response inside a record");
          end
          if (expect_responses.size() == 0) begin
            fail("response with none sent");
          end else begin
            logic [63:0] want;
            want = expect_responses.pop_front();
            if (out_tdata[63:0] != want || out_tkeep != 32'h0000_00FF || !out_tlast || out_tuser != 4'b0001 || out_tdata[255:64] != '0) begin
              fail($sformatf("response %h, expected %h", out_tdata[63:0], want));
            end
          end
          responses_out++;
        end else begin
          int frame;
          int size;
          int count;
          logic [31:0] keep;
          if (!in_record) begin
            if (expect_records.size() == 0) begin
              fail("record beat with no record expected");
              out_frame = -1;
            end else begin
              out_frame = expect_records.pop_front();
            end
            out_position = 0;
            in_record = 1'b1;
          end
          frame = out_frame;
          if (frame >= 0) begin
            size = 16 + f_length[frame];
            count = (size - out_position > 32) ? 32 : size - out_position;
            keep = (count == 32) ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1;
            if (out_tkeep != keep) begin
              fail($sformatf("frame %0d tkeep %h, expected %h", frame, out_tkeep, keep));
            end
            if (out_tlast != ((out_position + 32 >= size) ^ (mutate == 9))) begin
              fail($sformatf("frame %0d tlast %0b at byte %0d of %0d", frame, out_tlast, out_position, size));
            end
            if (out_tuser != {2'(f_lane[frame]), f_end[frame] >= 2 || (f_end[frame] < 4 && !f_crc_ok[frame]), 1'b0}) begin
              fail($sformatf("frame %0d tuser %b", frame, out_tuser));
            end
            for (int i = 0; i < count; i++) begin
              logic [7:0] want;
              want = record_byte(frame, out_position + i);
              if (mutate == 1 && !mutant_spent && out_position + i == 20) begin
                want = ~want;
                mutant_spent = 1'b1;
              end
              // An unwritten word reads X, which != would let through
              if (out_tdata[8*i +: 8] !== want) begin
                fail($sformatf("frame %0d record byte %0d is %h, expected %h", frame, out_position + i, out_tdata[8*i +: 8], want));
                break;
              end
            end
            out_position += 32;
          end
          if (out_tlast) begin
            in_record = 1'b0;
            records_out++;
          end
        end
      end

      // AXI4-Stream: a beat holds still until taken
      if (out_tvalid && !out_tready) begin
        hold_check <= 1'b1;
        hold_data <= {out_tdata, out_tkeep, out_tuser, out_tlast} ^ ((mutate == 8) ? 293'd2 : 293'd0);
      end else begin
        hold_check <= 1'b0;
      end
      if (hold_check && !(out_tvalid && {out_tdata, out_tkeep, out_tuser, out_tlast} == hold_data)) begin
        fail("output beat changed before it was taken");
      end

      // Configuration responses
      if (rsp_valid && rsp_ready) begin
        expect_responses.push_back(rsp_data ^ ((mutate == 3 && responses_out == 2) ? 64'd1 : 64'd0));
      end
      if (!rsp_valid || rsp_ready) begin
        rsp_valid <= draw_range(1, 1000) <= response_percent && plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() != 0;
        response_address = 16'(draw());
        response_value = draw();
        rsp_data <= {8'h82, 8'h00, response_address, response_value};
      end

      // Ready pattern
      if (now >= stall_from && now < stall_from + stall_cycles) begin
        out_tready <= 1'b0;
      end else begin
        out_tready <= draw_range(1, 100) <= ready_percent;
      end

      // Pages
      for (int lane = 0; lane < LANES; lane++) begin
        logic       took;
        logic [8:0] took_page;
        case (lane)
          0: begin took = u_payload.g_lane[0].u_writer.take_first || u_payload.g_lane[0].u_writer.take_cross; took_page = u_payload.g_lane[0].u_writer.take_page; end
          1: begin took = u_payload.g_lane[1].u_writer.take_first || u_payload.g_lane[1].u_writer.take_cross; took_page = u_payload.g_lane[1].u_writer.take_page; end
          2: begin took = u_payload.g_lane[2].u_writer.take_first || u_payload.g_lane[2].u_writer.take_cross; took_page = u_payload.g_lane[2].u_writer.take_page; end
          default: begin took = u_payload.g_lane[3].u_writer.take_first || u_payload.g_lane[3].u_writer.take_cross; took_page = u_payload.g_lane[3].u_writer.take_page; end
        endcase
        if (took) begin
          int page;
          page = int'(took_page);
          if (page_used[page]) begin
            fail($sformatf("page %0d taken twice", page));
          end
          page_used[page] = 1'b1;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (free_valid[port]) begin
          if (!page_used[int'(free_page[port])]) begin
            fail($sformatf("page %0d freed while not in use", free_page[port]));
          end
          page_used[int'(free_page[port])] = 1'b0;
        end
      end
      // Coverage of the arbitration corners
      begin
        int pending;
        pending = 0;
        cov_read_blocked += $countones(rd_req_before & ~rd_grant);
        cov_meta_wait += $countones(u_payload.meta_valid & ~u_payload.meta_written);
        cov_meta_two += int'($countones(u_payload.meta_written) >= 2);
        if ($countones(u_payload.meta_valid) > cov_meta_max) begin
          cov_meta_max = $countones(u_payload.meta_valid);
        end
        cov_first_wait += int'(u_payload.g_lane[0].u_writer.step_start && !u_payload.first_ok[0]) +
                          int'(u_payload.g_lane[1].u_writer.step_start && !u_payload.first_ok[1]) +
                          int'(u_payload.g_lane[2].u_writer.step_start && !u_payload.first_ok[2]) +
                          int'(u_payload.g_lane[3].u_writer.step_start && !u_payload.first_ok[3]);
        cov_cross_wait += int'(u_payload.g_lane[0].u_writer.step_cross && !u_payload.cross_ok[0]) +
                          int'(u_payload.g_lane[1].u_writer.step_cross && !u_payload.cross_ok[1]) +
                          int'(u_payload.g_lane[2].u_writer.step_cross && !u_payload.cross_ok[2]) +
                          int'(u_payload.g_lane[3].u_writer.step_cross && !u_payload.cross_ok[3]);
        cov_links += $countones(u_payload.link_grant);
        cov_next_reads += int'(next_grant);
        cov_silent_steps += int'(u_record.walk_free && u_record.page_has_next);
        for (int lane = 0; lane < LANES; lane++) begin
          pending += lane_pending[lane].size();
        end
        cov_load_blocked += int'(u_payload.load_any && u_payload.load_ok == 2'b00);
        for (int g = 0; g < 4; g++) begin
          cov_slot_four[g] += int'(u_payload.meta_use[g][4]);
        end

        // A word 0 read asked while its metadata waits and no write holds its bank
        if (rd_req[0] && rd_bank[0] == 4'({rd_page[0][0], 3'd0} + {1'b0, rd_page[0][4:1]}) && !u_payload.written[rd_bank[0]]) begin
          for (int i = 0; i < 6; i++) begin
            if (u_payload.meta_valid[i] && u_payload.meta_page[i] == rd_page[0]) begin
              cov_first_pending++;
            end
          end
        end
        if (pending > cov_pending_max) begin
          cov_pending_max = pending;
        end
      end
      cov_writer_blocked += int'(u_payload.g_lane[0].u_writer.blocked) + int'(u_payload.g_lane[1].u_writer.blocked) +
                            int'(u_payload.g_lane[2].u_writer.blocked) + int'(u_payload.g_lane[3].u_writer.blocked);
      cov_close_prev += int'(u_payload.g_lane[0].u_writer.step_close) + int'(u_payload.g_lane[1].u_writer.step_close) +
                        int'(u_payload.g_lane[2].u_writer.step_close) + int'(u_payload.g_lane[3].u_writer.step_close);
      // Cycles each lane element waits in its queue
      for (int lane = 0; lane < LANES; lane++) begin
        logic pushed;
        logic popped;
        case (lane)
          0: begin pushed = u_payload.g_lane[0].u_writer.push; popped = u_payload.g_lane[0].u_writer.pop; end
          1: begin pushed = u_payload.g_lane[1].u_writer.push; popped = u_payload.g_lane[1].u_writer.pop; end
          2: begin pushed = u_payload.g_lane[2].u_writer.push; popped = u_payload.g_lane[2].u_writer.pop; end
          default: begin pushed = u_payload.g_lane[3].u_writer.push; popped = u_payload.g_lane[3].u_writer.pop; end
        endcase
        if (popped && element_time[lane].size() != 0) begin
          int waited;
          waited = now - element_time[lane].pop_front();
          if (waited > cov_wait_max) begin
            cov_wait_max = waited;
          end
        end
        if (pushed) begin
          element_time[lane].push_back(now);
        end
      end
      if (int'(u_payload.g_lane[0].u_writer.queue_count) > cov_queue_max) cov_queue_max = int'(u_payload.g_lane[0].u_writer.queue_count);
      if (int'(u_payload.g_lane[1].u_writer.queue_count) > cov_queue_max) cov_queue_max = int'(u_payload.g_lane[1].u_writer.queue_count);
      if (int'(u_payload.g_lane[2].u_writer.queue_count) > cov_queue_max) cov_queue_max = int'(u_payload.g_lane[2].u_writer.queue_count);
      if (int'(u_payload.g_lane[3].u_writer.queue_count) > cov_queue_max) cov_queue_max = int'(u_payload.g_lane[3].u_writer.queue_count);
      cov_last_reads += int'(u_payload.g_lane[0].u_queue.read_last && u_payload.dread_grant_now[0]) +
                        int'(u_payload.g_lane[1].u_queue.read_last && u_payload.dread_grant_now[1]) +
                        int'(u_payload.g_lane[2].u_queue.read_last && u_payload.dread_grant_now[2]) +
                        int'(u_payload.g_lane[3].u_queue.read_last && u_payload.dread_grant_now[3]);
      cov_link_reads += int'(u_payload.g_lane[0].u_queue.read_next && u_payload.dread_grant_now[0]) +
                        int'(u_payload.g_lane[1].u_queue.read_next && u_payload.dread_grant_now[1]) +
                        int'(u_payload.g_lane[2].u_queue.read_next && u_payload.dread_grant_now[2]) +
                        int'(u_payload.g_lane[3].u_queue.read_next && u_payload.dread_grant_now[3]);

      if (int'(free_pages) < min_free) begin
        min_free = int'(free_pages);
      end

      // Lane entries for the next cycle
      for (int lane = 0; lane < LANES; lane++) begin
        seen_frame[lane] = entry_frame[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_entry_t next_entry;
        next_entry = '0;
        if (reset_left[lane] > 0) begin
          reset_left[lane] = reset_left[lane] - 1;
          lane_reset[lane] <= 1'b1;
        end else begin
          lane_reset[lane] <= 1'b0;
          if (plan[lane].size() != 0 && plan[lane][0].cycle <= now + 1) begin
            event_t ev;
            ev = plan[lane].pop_front();
            if (ev.kind == EV_RESET) begin
              reset_left[lane] = 10;
              lane_reset[lane] <= 1'b1;
            end else begin
              next_entry = make_entry(ev);
              next_entry.stamp = 32'(now + 1);
              if (ev.kind == EV_ENTRY && ev.index == 0) begin
                f_stamp[ev.frame] = now + 1;
                entry_frame[lane] = ev.frame;
              end
            end
          end
        end
        entry[lane] <= next_entry;
      end
    end
    entry_seen <= entry;
    reset_seen <= lane_reset;
    now <= now + 1;
    rst <= now < 12;
  end

  // Scenarios
  task automatic plan_random(input int lane, input int frames, input int max_words, input int fill_low, input int fill_high,
                             input int cut_percent, input int tiny_percent);
    for (int i = 0; i < frames; i++) begin
      int words;
      int end_code;
      int pick;
      int mode;
      int cut;
      bit crc_ok;
      int fill;
      pick = draw_range(1, 100);
      if (pick <= tiny_percent) begin
        words = draw_range(1, 4);
      end else if (pick <= tiny_percent + 40) begin
        words = draw_range(7, 16);
      end else if (pick <= tiny_percent + 85) begin
        words = draw_range(17, 64);
      end else begin
        words = draw_range(65, max_words);
      end
      end_code = draw_range(0, 4);
      mode = 0;
      cut = 0;
      if (words > 8 && draw_range(1, 100) <= cut_percent) begin
        mode = draw_range(1, (i < frames - 1) ? 3 : 2);
        cut = draw_range(1, (words - 1) / 4);
      end
      crc_ok = draw_range(1, 100) <= 80;
      fill = draw_range(fill_low, fill_high);
      plan_frame(lane, words, end_code, crc_ok, fill, mode, cut);
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mutate=%d", mutate)) begin
      mutate = 0;
    end
    mutant_spent = 1'b0;
    rand_state = 32'(seed) * 32'h2545F491 + 32'h1234567;
    if (rand_state == 0) begin
      rand_state = 1;
    end

    frame_count = 0;
    now = 0;
    plan_start = 40;
    released = '0;
    pop_hold = 0;
    merge_percent = 100;
    ready_percent = 100;
    stall_from = 0;
    stall_cycles = 0;
    response_percent = 5;
    keep_percent = 100;
    run_cycles = 20000;
    allow_drops = 0;
    min_free = PAGES;
    in_record = 1'b0;
    hold_check = 1'b0;
    window_start = 0;
    window_end = 0;
    hold_records = 1'b0;
    flushing = 1'b0;
    records_held = 0;
    round = 0;
    for (int i = 0; i < WRITE_BACK; i++) begin
      write_back[i] = -1;
    end
    if (mutate == 5) begin
      page_used[0] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cursor[lane] = 0;
      reset_left[lane] = 0;
      expect_drop_valid[lane] = 1'b0;
    end

    case (test_name)
      "basic": begin
        // Lanes in step, every size from one entry to a maximum frame
        for (int lane = 0; lane < LANES; lane++) begin
          cursor[lane] = 0;
          plan_random(lane, 120, 535, 2, 8, 0, 5);
        end
        keep_percent = 90;
        response_percent = 20;
        run_cycles = 40000;
      end
      "r5": begin
        // A maximum frame on lane 0, minimum frames on lanes 1 to 3 behind it
        int fill;
        if (!$value$plusargs("fill=%d", fill)) begin
          fill = 6;
        end
        plan_frame(0, 535, 0, 1'b1, 6, 0, 0);
        for (int lane = 1; lane < LANES; lane++) begin
          for (int i = 0; i < 70; i++) begin
            plan_frame(lane, 7, 0, 1'b1, fill, 0, 0);
          end
        end
        response_percent = 0;
        run_cycles = 4000;
      end
      "stall": begin
        // Full load with the output stalled for 2,200 cycles
        for (int lane = 0; lane < LANES; lane++) begin
          plan_random(lane, 300, 535, 2, 6, 5, 20);
        end
        stall_from = 300;
        stall_cycles = 2200;
        keep_percent = 85;
        allow_drops = 1;
        run_cycles = 40000;
      end
      "mixed": begin
        // Random ready, lane resets and timeouts, records without keep, frequent responses
        for (int lane = 0; lane < LANES; lane++) begin
          cursor[lane] = 3 * lane;
          plan_random(lane, 150, 300, 2, 12, 25, 25);
        end
        ready_percent = 60;
        merge_percent = 70;
        keep_percent = 70;
        response_percent = 60;
        allow_drops = 1;
        run_cycles = 40000;
      end
      "queue": begin
        // Frames of several pages queue behind maximum frames on lane 0
        for (int i = 0; i < 4; i++) begin
          plan_frame(0, 535, 0, 1'b1, 2, 0, 0);
        end
        for (int lane = 1; lane < LANES; lane++) begin
          for (int i = 0; i < 45; i++) begin
            int words;
            int end_code;
            words = draw_range(20, 120);
            end_code = draw_range(0, 4);
            plan_frame(lane, words, end_code, 1'b1, 2, 0, 0);
          end
        end
        keep_percent = 80;
        response_percent = 10;
        run_cycles = 20000;
      end
      "short": begin
        // Two-word frames with six fill words on all lanes, every header load and release at full
        // rate; nothing may drop
        for (int lane = 0; lane < LANES; lane++) begin
          cursor[lane] = lane;
          for (int i = 0; i < 2000; i++) begin
            plan_frame(lane, 2, 0, 1'b1, 6, 0, 0);
          end
        end
        response_percent = 0;
        run_cycles = 20000;
      end
      "tiny": begin
        // One-entry frames back to back on every lane: the output cannot keep up and frames drop
        for (int lane = 0; lane < LANES; lane++) begin
          for (int i = 0; i < 1200; i++) begin
            int words;
            words = draw_range(1, 2);
            plan_frame(lane, words, 1, 1'b1, 0, 0, 0);
          end
        end
        response_percent = 0;
        allow_drops = 1;
        run_cycles = 20000;
      end
      "rate": begin
        // 28-byte payloads with six fill words on all lanes, the output's worst case
        for (int lane = 0; lane < LANES; lane++) begin
          cursor[lane] = lane;
          for (int i = 0; i < 700; i++) begin
            plan_frame(lane, 14, 0, 1'b1, 6, 0, 0);
          end
        end
        response_percent = 0;
        window_start = 2000;
        window_end = 9000;
        run_cycles = 12000;
      end
      "pending": begin
        // Short frames are held at the write-back, then five of their records go back in successive
        // cycles while all four lanes write a long frame at one entry a cycle. Every group bus then
        // carries lane writes, so the five records wait in metadata slots 0 to 4 and the builder asks
        // for word 0 of the first while its metadata waits.
        int start;
        hold_records = 1'b1;

        // A frame a lane goes through first, so that the builder has walked a record before the holds
        flushing = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          cursor[lane] = lane;
          plan_frame(lane, 8, 0, 1'b1, 4, 0, 0);
        end
        start = 200;
        for (int r = 0; r < 6; r++) begin
          int burst;
          int burst_end;
          collect_at.push_back(start);
          burst = start;
          for (int lane = 0; lane < LANES; lane++) begin
            cursor[lane] = word_at(start) + lane;
            for (int i = 0; i < 4; i++) begin
              int words;
              int end_code;
              bit crc_ok;
              words = draw_range(4, 24);
              end_code = draw_range(0, 4);
              crc_ok = draw_range(1, 100) <= 80;
              plan_frame(lane, words, end_code, crc_ok, draw_range(2, 6), 0, 0);
            end
            if (plan[lane][$].cycle > burst) begin
              burst = plan[lane][$].cycle;
            end
          end

          // The lanes start their bursts together, well after the short frames
          burst += 30;
          for (int lane = 0; lane < LANES; lane++) begin
            burst_end = plan_burst(lane, 160, burst);
          end
          release_at.push_back(burst + 8);
          flush_at.push_back(burst_end + 30);
          start = burst_end + 90;
        end
        response_percent = 0;
        run_cycles = 10000;
      end
      default: begin
        $fatal(1, "unknown test %s", test_name);
      end
    endcase

    wait (!rst);
    @(posedge clk);
    if (mutate == 7) begin
      force u_payload.first_ok = 4'b0000;
      force u_payload.cross_ok = 4'b0000;
    end
    if (free_pages != 10'(PAGES)) begin
      fail($sformatf("free pages %0d after reset", free_pages));
    end

    // Run until every lane plan is spent and the output is quiet
    begin
      int quiet;
      quiet = 0;
      while (quiet < 300 && now < run_cycles) begin
        @(posedge clk);
        if (plan[0].size() == 0 && plan[1].size() == 0 && plan[2].size() == 0 && plan[3].size() == 0 &&
            !out_tvalid && expect_records.size() == 0 && records_held == 0 && lane_pending[0].size() == 0 && lane_pending[1].size() == 0 &&
            lane_pending[2].size() == 0 && lane_pending[3].size() == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
    end
    response_percent = 0;
    repeat (50) @(posedge clk);

    // Final accounting
    for (int lane = 0; lane < LANES; lane++) begin
      if (plan[lane].size() != 0 || lane_pending[lane].size() != 0) begin
        fail($sformatf("lane %0d not drained: %0d planned, %0d pending", lane, plan[lane].size(), lane_pending[lane].size()));
      end
    end
    if (expect_records.size() != 0 || expect_responses.size() != 0) begin
      fail($sformatf("%0d records and %0d responses never came out", expect_records.size(), expect_responses.size()));
    end
    if (free_pages != 10'(PAGES)) begin
      fail($sformatf("free pages %0d at the end", free_pages));
    end
    for (int page = 0; page < PAGES; page++) begin
      if (page_used[page]) begin
        fail($sformatf("page %0d never returned", page));
      end
    end
    if (frames_seen != frames_expected || crc_seen != crc_expected || trunc_seen != trunc_expected) begin
      fail($sformatf("events: frames %0d/%0d crc %0d/%0d truncated %0d/%0d", frames_seen, frames_expected, crc_seen,
                     crc_expected, trunc_seen, trunc_expected));
    end
    if (drops_seen != drops_expected || (!allow_drops && drops_seen != 0)) begin
      fail($sformatf("drops %0d, expected %0d", drops_seen, drops_expected));
    end
    if (test_name == "rate") begin
      real rate;
      rate = real'(window_beats) / real'(window_end - window_start);
      $display("rate: %0d beats in cycles %0d to %0d, %f a cycle", window_beats, window_start, window_end, rate);
      if (rate < 0.835) begin
        fail($sformatf("output rate %f below the offered 0.843 beats a cycle", rate));
      end
    end

    if (test_name == "pending") begin
      $display("coverage: slot 4 writes by group %0d %0d %0d %0d, word 0 reads on waiting metadata %0d",
               cov_slot_four[0], cov_slot_four[1], cov_slot_four[2], cov_slot_four[3], cov_first_pending);
      for (int g = 0; g < 4; g++) begin
        if (cov_slot_four[g] == 0) begin
          fail($sformatf("metadata slot 4 never written on group %0d", g));
        end
      end
      if (cov_first_pending == 0) begin
        fail("no word 0 read asked while its metadata waited");
      end
    end
    $display("coverage: read waits %0d, load waits %0d, metadata waits %0d, several metadata writes %0d, metadata slots %0d",
             cov_read_blocked, cov_load_blocked, cov_meta_wait, cov_meta_two, cov_meta_max);
    $display("coverage: first-page waits %0d, crossing waits %0d, writer holds %0d, entry queue %0d, longest wait %0d, early closes %0d",
             cov_first_wait, cov_cross_wait, cov_writer_blocked, cov_queue_max, cov_wait_max, cov_close_prev);
    $display("coverage: link writes %0d, last-page reads %0d, link reads %0d, next-page reads %0d, silent steps %0d, frames waiting %0d",
             cov_links, cov_last_reads, cov_link_reads, cov_next_reads, cov_silent_steps, cov_pending_max);
    $display("%s seed %0d: %0d frames, %0d dropped, %0d records, %0d responses, %0d beats, lowest free %0d, %0d cycles",
             test_name, seed, frames_expected, drops_seen, records_out, responses_out, beats_out, min_free, now);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
