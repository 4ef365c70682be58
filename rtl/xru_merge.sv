// Merge and deskew. Complete frames wait at the lane heads and leave one a cycle in order of
// offset stamp, once no other lane can still deliver an earlier one. We register each head's hash
// and its offset stamp against every other lane's offset in the cycle before it may leave, so the
// release cycle only compares registers with the other lanes' current bounds. Scrub
// pseudo-headers fill the cycles with no release.
module xru_merge
  import xru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ready,
  input  lane_head_t [LANES-1:0] head,
  input  lane_open_t [LANES-1:0] open,
  output logic [LANES-1:0]       head_pop,
  input  logic [LANES-1:0][5:0]  offset,
  input  logic [31:0]            seed,
  input  logic [3:0]             epoch,
  input  logic [4:0]             rec_free,
  input  logic                   scrub_req,
  input  logic [2:0]             scrub_bank,
  input  logic [7:0]             scrub_row,
  output logic                   scrub_ack,
  output logic [31:0]            now,
  output merged_hdr_t            merged
);

  // Records between release and write-back
  localparam int FLIGHT = 9;

  // Bank rule distance, release to the write-back that meets its read
  localparam int BANK_GAP = 4;

  // Modular compare
  // stamp + ~bound + 1 is stamp - bound, negative when stamp < bound. Without the 1 it is
  // negative when stamp <= bound.
  function automatic logic earlier(input logic [31:0] stamp, input logic [31:0] bound, input logic strict);
    return $signed(stamp + ~bound + {31'b0, strict}) < 0;
  endfunction

  // Frame byte k, zero past the frame's end
  function automatic logic [7:0] frame_byte(input logic [511:0] words, input logic [11:0] length, input int k);
    return (length > 12'(k)) ? words[8*k +: 8] : 8'h00;
  endfunction

  // Cycle count
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

  // Configuration as the heads were prepared
  // A release uses the seed and epoch of the cycle before it, so a seed that reaches `seed` in
  // cycle S applies to releases from S+1. Offsets take the same path, and we withhold releases in
  // a cycle where they differ from the copy, because the prepared compares still hold the old ones.
  logic [LANES-1:0][5:0] offset_q;
  logic [3:0]            epoch_q;
  logic                  offset_moved;
  logic                  ready_q;
  logic                  epoch_moved;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= '0;
      epoch_q <= '0;
    end else begin
      offset_q <= offset;
      epoch_q <= epoch;
    end
  end

  assign offset_moved = (offset != offset_q);
  assign epoch_moved = (epoch != epoch_q);

  // Head preparation
  logic [LANES-1:0][63:0] key;
  logic [LANES-1:0][31:0] hash;
  logic [LANES-1:0][LANES-1:0][31:0] ahead;

  for (genvar l = 0; l < LANES; l++) begin : g_key
    logic [511:0] words;
    logic [11:0]  length;
    logic [23:0]  d_id;
    logic [23:0]  s_id;
    logic         exchange_context;
    logic [15:0]  ox_id;

    assign words = head[l].words;
    assign length = head[l].length;
    assign d_id = {frame_byte(words, length, 1), frame_byte(words, length, 2), frame_byte(words, length, 3)};
    assign s_id = {frame_byte(words, length, 5), frame_byte(words, length, 6), frame_byte(words, length, 7)};
    assign exchange_context = length > 12'd9 && words[8*9+7];
    assign ox_id = {frame_byte(words, length, 16), frame_byte(words, length, 17)};

    // Exchange Context set: the D_ID is the originator
    assign key[l] = exchange_context ? {d_id, s_id, ox_id} : {s_id, d_id, ox_id};

    xru_hash u_hash (
      .seed(seed),
      .key (key[l]),
      .hash(hash[l])
    );
  end

  // Offset stamp of head l less the offset of lane m, so it compares with m's raw stamps
  always_comb begin
    ahead = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          ahead[l][m] = head[l].stamp + 32'(offset[l]) - 32'(offset[m]);
        end
      end
    end
  end

  logic [LANES-1:0]                  held_q;
  logic [LANES-1:0][31:0]            hash_q;
  logic [LANES-1:0][LANES-1:0][31:0] ahead_q;
  logic [LANES-1:0][LANES-1:0]       before_head_q;
  logic [LANES-1:0][LANES-1:0]       before_idle_q;

  // A held head is the same frame as in the cycle before, so its prepared values still hold
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        held_q[l] <= 1'b0;
      end else begin
        held_q[l] <= head[l].valid && !head_pop[l];
      end
    end
  end

  // Prepared compares
  // Ties go to the lower lane, so against a lower lane's bound a head must be strictly earlier.
  always_ff @(posedge clk) begin
    hash_q <= hash;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          ahead_q[l][m] <= ahead[l][m];
          before_head_q[l][m] <= earlier(ahead[l][m], head[m].stamp, m < l);
          before_idle_q[l][m] <= earlier(ahead[l][m], now - 32'd3, m < l);
        end
      end
    end
  end

  // Release order
  // A lane's bound is its head's stamp, else its open frame's stamp, else now - 4, always plus
  // its offset. The idle compare was made a cycle early against now - 3, which is now - 4 of
  // this cycle.
  logic [LANES-1:0][31:0] bound_stamp;
  logic [LANES-1:0]       bound_known;
  logic [LANES-1:0]       first;
  logic [LANES-1:0]       eligible;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      bound_known[m] = head[m].valid || open[m].valid;
      bound_stamp[m] = head[m].valid ? head[m].stamp : open[m].stamp;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first[l] = held_q[l];
      eligible[l] = held_q[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          first[l] &= !held_q[m] || before_head_q[l][m];
          if (bound_known[m]) begin
            eligible[l] &= earlier(ahead_q[l][m], bound_stamp[m], m < l);
          end else begin
            eligible[l] &= before_idle_q[l][m];
          end
        end
      end
    end
  end

  // Candidate data
  // The compares between held heads are complementary, so at most one lane is first, and an
  // eligible lane is always the first one. Its data can be chosen before eligibility settles.
  lane_head_t  chosen;
  logic [31:0] chosen_hash;
  logic [1:0]  chosen_lane;

  always_comb begin
    chosen = '0;
    chosen_hash = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen |= head[l] & {$bits(lane_head_t){first[l]}};
      chosen_hash |= hash_q[l] & {32{first[l]}};
    end
  end

  assign chosen_lane = {first[3] || first[2], first[3] || first[1]};

  // Bank rule and record credit
  logic [BANK_GAP-1:1]      past_valid_q;
  logic [BANK_GAP-1:1][2:0] past_bank_q;
  logic [BANK_GAP-1:1][7:0] past_row_q;
  logic [FLIGHT-1:0]        sent_q;
  logic [3:0]               in_flight_q;
  logic [LANES-1:0]         clash;
  logic                     scrub_clash;
  logic                     credit;
  logic                     release_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      clash[l] = past_valid_q[BANK_GAP-1]
        && hash_q[l][2:0] == past_bank_q[BANK_GAP-1]
        && hash_q[l][10:3] != past_row_q[BANK_GAP-1];
    end
  end

  assign scrub_clash = past_valid_q[BANK_GAP-1]
    && scrub_bank == past_bank_q[BANK_GAP-1]
    && scrub_row != past_row_q[BANK_GAP-1];
  assign credit = rec_free > {1'b0, in_flight_q};

  assign head_pop = eligible & ~clash & {LANES{credit && ready_q && !offset_moved}};
  assign release_any = |head_pop;

  // A scrub waits while the epoch change of a seed write has not yet reached the releases.
  // The ack is registered, because the context engine stands far away, so no scrub is taken in
  // the cycle after one while the request still shows the row just taken.
  logic scrub_take;
  logic scrub_ack_q;

  assign scrub_take = scrub_req && ready_q && !release_any && !scrub_clash && !epoch_moved && !scrub_ack_q;
  assign scrub_ack = scrub_ack_q;

  // Release history
  // merged holds the release of one cycle ago, and the shift behind it the three before.
  always_ff @(posedge clk) begin
    if (rst) begin
      past_valid_q <= '0;
      sent_q <= '0;
      in_flight_q <= '0;
    end else begin
      past_valid_q <= {past_valid_q[BANK_GAP-2:1], merged.valid};
      sent_q <= {sent_q[FLIGHT-2:0], release_any};
      in_flight_q <= in_flight_q + 4'(release_any) - 4'(sent_q[FLIGHT-1]);
    end
  end

  always_ff @(posedge clk) begin
    past_bank_q <= {past_bank_q[BANK_GAP-2:1], merged.bank};
    past_row_q <= {past_row_q[BANK_GAP-2:1], merged.row};
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      merged.valid <= 1'b0;
      merged.scrub <= 1'b0;
      scrub_ack_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      scrub_ack_q <= scrub_take;
      ready_q <= ready;
      merged.valid <= release_any || scrub_take;
      merged.scrub <= scrub_take;
    end
  end

  always_ff @(posedge clk) begin
    merged.lane <= chosen_lane;
    merged.stamp <= chosen.stamp;
    merged.page <= chosen.page;
    merged.length <= chosen.length;
    merged.crc_ok <= chosen.crc_ok;
    merged.end_code <= chosen.end_code;
    merged.sof_code <= chosen.sof_code;
    merged.words <= chosen.words;
    merged.epoch <= epoch_q;
    merged.tag <= chosen_hash[31:11];
    if (release_any) begin
      merged.bank <= chosen_hash[2:0];
      merged.row <= chosen_hash[10:3];
    end else begin
      merged.bank <= scrub_bank;
      merged.row <= scrub_row;
    end
  end

endmodule
