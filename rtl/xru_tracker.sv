// Open-sequence tracker, beside context stages 4 to 6. Stage 4 compares each good frame's
// sequence key with every entry, stage 5 picks the entry to use or to allocate, and stage 6 reads
// it, flags the frame and writes the entry back. The two headers ahead write after this header's
// compare, so stage 5 corrects the match vector for them and no sequence ever gets two entries.
module xru_tracker
  import xru_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  parsed_hdr_t   parsed,
  output track_result_t result,
  output logic          ev_untracked
);

  localparam int KEY_BITS = 41;

  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [ENTRIES-1:0]  entry_set_t;

  function automatic entry_set_t lowest(entry_set_t set);
    return set & (~set + entry_set_t'(1));
  endfunction

  // Entries
  key_t        entry_key      [ENTRIES];
  logic [15:0] entry_expected [ENTRIES];
  logic [63:0] entry_bitmap   [ENTRIES];
  entry_set_t  entry_valid;
  entry_set_t  entry_ended;
  entry_set_t  entry_first;
  entry_set_t  entry_expire;

  // Age tick
  logic [9:0] age_count;
  logic       age_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + 10'd1;
    end
  end

  assign age_tick = age_count == 10'h3FF;

  // Pipeline registers
  logic        s5_valid;
  logic        s5_track;
  key_t        s5_key;
  logic [15:0] s5_seq_cnt;
  logic        s5_end_seq;
  logic        s5_first;
  entry_set_t  s5_match;
  logic        s5_same_as_one_ahead;
  logic        s5_same_as_two_ahead;

  logic        s6_valid;
  logic        s6_track;
  key_t        s6_key;
  logic [15:0] s6_seq_cnt;
  logic [15:0] s6_seq_next;
  logic [63:0] s6_slot;
  logic [63:0] s6_below_slot;
  logic        s6_end_seq;
  logic        s6_first;
  entry_set_t  s6_chosen;
  logic        s6_matched;
  logic        s6_untracked;

  entry_set_t  s7_chosen;

  // Stage 4: key compare
  key_t       s4_key;
  entry_set_t s4_match;
  logic       s4_first;

  assign s4_key = {parsed.exchange_context, parsed.bank, parsed.row, parsed.tag, parsed.seq_id};

  assign s4_first = parsed.sof_code inside {SOF_I1, SOF_I2, SOF_I3, SOF_C1};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign s4_match[entry] = entry_valid[entry] && entry_key[entry] == s4_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_track <= 1'b0;
    end else begin
      s5_valid <= parsed.valid;
      s5_track <= parsed.valid && parsed.good;
    end
    s5_key               <= s4_key;
    s5_seq_cnt           <= parsed.seq_cnt;
    s5_end_seq           <= parsed.end_seq;
    s5_first             <= s4_first;
    s5_match             <= s4_match;
    s5_same_as_one_ahead <= s4_key == s5_key;
    s5_same_as_two_ahead <= s4_key == s6_key;
  end

  // Stage 5: choose the entry
  // The header one ahead writes its entry at the end of this cycle and the one two ahead wrote
  // it at the end of the last, both after this header's compare. An ageing tick frees entries
  // too. Whether the header one ahead leaves its entry ended is known late in this cycle, so
  // the lowest ended entry is found both ways and picked at the end.
  logic       write_ended;
  entry_set_t one_ahead;
  entry_set_t two_ahead;
  entry_set_t s5_hits;
  entry_set_t s5_live;
  entry_set_t s5_ended;
  entry_set_t s5_first_free;
  entry_set_t s5_first_ended;
  entry_set_t s5_first_ended_or_one_ahead;
  entry_set_t s5_chosen;

  assign one_ahead = s6_chosen;
  assign two_ahead = s7_chosen;

  assign s5_hits = (s5_match & entry_valid & ~entry_expire & ~one_ahead & ~two_ahead)
                 | (two_ahead & ~one_ahead & {ENTRIES{s5_same_as_two_ahead}})
                 | (one_ahead & {ENTRIES{s5_same_as_one_ahead}});

  assign s5_live  = (entry_valid & ~entry_expire) | one_ahead;
  assign s5_ended = entry_ended & s5_live & ~one_ahead;

  assign s5_first_free               = lowest(~s5_live);
  assign s5_first_ended              = lowest(s5_ended);
  assign s5_first_ended_or_one_ahead = lowest(s5_ended | one_ahead);

  always_comb begin
    if (!s5_track) begin
      s5_chosen = '0;
    end else if (|s5_hits) begin
      s5_chosen = s5_hits;
    end else if (!(&s5_live)) begin
      s5_chosen = s5_first_free;
    end else if (write_ended) begin
      s5_chosen = s5_first_ended_or_one_ahead;
    end else begin
      s5_chosen = s5_first_ended;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid  <= 1'b0;
      s6_track  <= 1'b0;
      s6_chosen <= '0;
      s7_chosen <= '0;
    end else begin
      s6_valid  <= s5_valid;
      s6_track  <= s5_track;
      s6_chosen <= s5_chosen;
      s7_chosen <= s6_chosen;
    end
    s6_key        <= s5_key;
    s6_seq_cnt    <= s5_seq_cnt;
    s6_seq_next   <= s5_seq_cnt + 16'd1;
    s6_slot       <= 64'd1 << s5_seq_cnt[5:0];
    s6_below_slot <= (64'd1 << s5_seq_cnt[5:0]) - 64'd1;
    s6_end_seq    <= s5_end_seq;
    s6_first      <= s5_first;
    s6_matched    <= |s5_hits;
    s6_untracked  <= s5_track && s5_chosen == '0;
  end

  // Stage 6: read, flag and write
  logic [15:0] read_expected;
  logic [63:0] read_bitmap;
  logic        read_ended;
  logic        read_first;

  always_comb begin
    read_expected = '0;
    read_bitmap   = '0;
    read_ended    = 1'b0;
    read_first    = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_expected = read_expected | (entry_expected[entry] & {16{s6_chosen[entry]}});
      read_bitmap   = read_bitmap | (entry_bitmap[entry] & {64{s6_chosen[entry]}});
      read_ended    = read_ended | (entry_ended[entry] & s6_chosen[entry]);
      read_first    = read_first | (entry_first[entry] & s6_chosen[entry]);
    end
  end

  // Distance of SEQ_CNT from the expected count, modulo 2^16
  logic [15:0] distance;
  logic        ahead;
  logic        in_window;
  logic        far_ahead;
  logic        restart;
  logic        slot_seen;
  logic [63:0] from_expected;
  logic [63:0] skipped;
  logic        out_of_order;
  logic        retransmit;
  logic [15:0] write_expected;
  logic [63:0] write_bitmap;
  logic        write_first;

  assign distance  = s6_seq_cnt - read_expected;
  assign ahead     = !distance[15];
  assign in_window = &distance[15:6];
  assign far_ahead = ahead && |distance[14:6];
  assign slot_seen = |(read_bitmap & s6_slot);

  // A first frame on an entry that has already seen one opens a new sequence on the same SEQ_ID
  assign restart = !s6_matched || (read_ended && !in_window) || (s6_first && read_first);

  // Slots from the expected count up to SEQ_CNT - 1, wrapping at 64
  assign from_expected = ~((64'd1 << read_expected[5:0]) - 64'd1);

  always_comb begin
    if (far_ahead) begin
      skipped = '1;
    end else if (read_expected[5:0] <= s6_seq_cnt[5:0]) begin
      skipped = from_expected & s6_below_slot;
    end else begin
      skipped = from_expected | s6_below_slot;
    end
  end

  assign out_of_order = !restart && ((ahead && distance != 16'd0) || (in_window && !slot_seen));
  assign retransmit   = !restart && (!ahead && (slot_seen || !in_window));

  always_comb begin
    if (restart) begin
      write_bitmap = s6_slot;
    end else if (ahead) begin
      write_bitmap = (read_bitmap & ~skipped) | s6_slot;
    end else if (in_window) begin
      write_bitmap = read_bitmap | s6_slot;
    end else begin
      write_bitmap = read_bitmap;
    end
  end

  assign write_expected = restart || ahead ? s6_seq_next : read_expected;
  assign write_ended = restart ? s6_end_seq : read_ended || s6_end_seq;
  assign write_first = restart ? s6_first : read_first || s6_first;

  // Entry state
  // Key, expected count, bitmap and first-frame bit only change when the entry is written, so they
  // sit behind the entry's clock gate. Valid and age also change on an ageing tick, so the state
  // bits stay on clk.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    key_t        key_q;
    logic [15:0] expected_q;
    logic [63:0] bitmap_q;
    logic        first_q;
    logic        valid_q;
    logic        ended_q;
    logic [3:0]  age_q;

    assign entry_key[entry]      = key_q;
    assign entry_expected[entry] = expected_q;
    assign entry_bitmap[entry]   = bitmap_q;
    assign entry_valid[entry]    = valid_q;
    assign entry_ended[entry]    = ended_q;
    assign entry_first[entry]    = first_q;
    assign entry_expire[entry]   = age_tick && valid_q && age_q == 4'd14;

    xru_clock_gate u_gate (
      .clk        (clk),
      .enable     (s6_chosen[entry]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q      <= s6_key;
      expected_q <= write_expected;
      bitmap_q   <= write_bitmap;
      first_q    <= write_first;
    end

    // A frame written in a tick cycle counts as before the tick
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        ended_q <= 1'b0;
        age_q   <= '0;
      end else if (s6_chosen[entry]) begin
        valid_q <= 1'b1;
        ended_q <= write_ended;
        age_q   <= {3'b0, age_tick};
      end else if (age_tick && valid_q) begin
        valid_q <= !entry_expire[entry];
        age_q   <= age_q + 4'd1;
      end
    end
  end

  // Verdict, with the header in context stage 7
  always_ff @(posedge clk) begin
    if (rst) begin
      result       <= '0;
      ev_untracked <= 1'b0;
    end else begin
      result.valid        <= s6_valid;
      result.out_of_order <= s6_track && out_of_order;
      result.retransmit   <= s6_track && retransmit;
      result.untracked    <= s6_untracked;
      ev_untracked        <= s6_untracked;
    end
  end

endmodule
