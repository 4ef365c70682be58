// Frame delimiting and realignment of one lane, with its write queue
//
// We walk the four words of a decoded beat in order and gather the open frame's words
// four at a time, so frame word 0 is word 0 of the first entry. An entry is queued in the
// beat in which it fills. Its end code comes from the frame's next event when that event
// is in the same beat or first in the next one, and otherwise the entry goes as open and
// the frame later ends with an entry of no words. Words of an unfinished entry are queued
// as they are whenever the queue runs empty, and the entry that completes them is written
// again in their place. A first entry is queued only with room for one more entry of its
// frame. A frame that finds no room is dropped whole and reported by a marker entry.
module xru_lane_realign (
  input  logic             clk,
  input  logic             rst,

  // Current beat, decoded
  input  logic [3:0]       slot_data,
  input  logic [3:0]       slot_sof,
  input  logic [3:0]       slot_eof,
  input  logic [3:0][2:0]  slot_code,
  input  logic [3:0][31:0] slot_word,

  // First event of the beat behind it
  input  logic             next_data,
  input  logic             next_sof,
  input  logic             next_eof,
  input  logic [2:0]       next_code,

  // Oldest queued entry
  input  logic             pop,
  output logic             head_valid,
  output logic [127:0]     head_data,
  output logic             head_first,
  output logic             head_empty,
  output logic [2:0]       head_sof_code,
  output logic [1:0]       head_last_word,
  output logic [2:0]       head_end_code
);

  localparam int DEPTH = 4;

  // End code of an entry that is not the frame's last
  localparam logic [2:0] END_OPEN = 3'd7;

  // End code of the marker of a dropped frame
  localparam logic [2:0] END_DROP = 3'd6;

  // Word source: slot 0 to 3 of the current beat, or the pending word
  localparam logic [2:0] FROM_PENDING = 3'd4;

  typedef struct packed {
    logic [3:0][2:0] source;
    logic            first;
    logic            empty;
    logic [2:0]      sof_code;
    logic [1:0]      last_word;
    logic [2:0]      end_code;
  } push_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         empty;
    logic [2:0]   sof_code;
    logic [1:0]   last_word;
    logic [2:0]   end_code;
  } entry_t;

  function automatic push_t make_push(
    input logic [3:0][2:0] source,
    input logic            first,
    input logic [2:0]      sof_code,
    input logic [2:0]      fill,
    input logic [2:0]      end_code
  );
    push_t result;
    result.source = source;
    result.first = first;
    result.empty = (fill == 3'd0);
    result.sof_code = sof_code;
    result.last_word = (fill == 3'd0) ? 2'd0 : fill[1:0] - 2'd1;
    result.end_code = end_code;
    return result;
  endfunction

  // Entries of one beat and what admission did to the open frame
  typedef struct packed {
    push_t [3:0] list;
    logic [2:0]  count;
    logic [2:0]  drops;
    logic        discard;
    logic        stop;
    logic        mark;
  } walk_t;

  // A first entry that does not end its frame needs a second place, because its frame can
  // add two entries in its last beat. A later entry that still finds no room can only
  // meet a full lane buffer, and then its frame ends at its newest queued entry.
  function automatic walk_t add_push(input walk_t walk, input push_t item, input logic [2:0] room);
    walk_t result;
    logic [2:0] need;
    result = walk;
    need = (item.first && item.end_code == END_OPEN) ? 3'd2 : 3'd1;
    if (walk.discard) begin
      result = walk;
    end else if (walk.count + need <= room) begin
      result.list[walk.count[1:0]] = item;
      result.count = walk.count + 3'd1;
    end else if (item.first) begin
      result.drops = walk.drops + 3'd1;
      result.discard = 1'b1;
    end else begin
      result.stop = 1'b1;
      result.mark = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [127:0] gather(
    input logic [3:0][2:0]  source,
    input logic [3:0][31:0] pending,
    input logic [3:0][31:0] words
  );
    logic [127:0] result;
    for (int position = 0; position < 4; position++) begin
      result[32*position +: 32] = source[position][2] ? pending[position] : words[source[position][1:0]];
    end
    return result;
  endfunction

  // Queue state
  entry_t [DEPTH-1:0] queue_q;
  logic   [2:0]       queue_count_q;
  logic   [1:0]       write_index_q;
  logic   [1:0]       read_index_q;
  logic   [2:0]       remain;
  logic   [2:0]       room;

  assign remain = queue_count_q - {2'd0, pop};
  assign room = 3'(DEPTH) - remain;

  // Frame state
  logic             open_q;
  logic             first_q;
  logic             discard_q;
  logic             sent_q;
  logic [2:0]       sof_code_q;
  logic [9:0]       count_q;
  logic [2:0]       fill_q;
  logic [3:0][31:0] pending_q;
  logic [15:0]      drops_q;

  logic             open;
  logic             first;
  logic             sent;
  logic [2:0]       sof_code;
  logic             fresh;
  logic [2:0]       taken;
  logic [3:0]       at_limit;
  logic [9:0]       count;
  logic [2:0]       fill;
  logic [3:0][2:0]  source;
  logic             marker;
  logic             flush;
  logic [15:0]      drops;
  walk_t            walk;

  // A frame that opens in this beat is far from the limit, so only the frame carried
  // in from the last beat is compared, against the limit less its words so far.
  always_comb begin
    for (int words = 0; words < 4; words++) begin
      at_limit[words] = count_q == 10'(xru_pkg::MAX_FRAME_WORDS - words);
    end
  end

  always_comb begin
    open = open_q;
    first = first_q;
    sent = sent_q;
    sof_code = sof_code_q;
    fresh = 1'b0;
    taken = 3'd0;
    fill = fill_q;
    source = {4{FROM_PENDING}};
    walk = '0;
    walk.discard = discard_q;

    // Words of the beat in link order
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_sof[slot]) begin
        if (open) begin
          walk = add_push(walk, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC), room);
        end
        open = 1'b1;
        first = 1'b1;
        sent = 1'b0;
        sof_code = slot_code[slot];
        fresh = 1'b1;
        taken = 3'd0;
        fill = 3'd0;
        walk.discard = 1'b0;
      end else if (slot_eof[slot] && open) begin
        walk = add_push(walk, make_push(source, first, sof_code, fill, slot_code[slot]), room);
        open = 1'b0;
      end else if (slot_data[slot] && open) begin
        if (!fresh && at_limit[taken[1:0]]) begin
          walk = add_push(walk, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC), room);
          open = 1'b0;
        end else begin
          if (fill == 3'd4) begin
            walk = add_push(walk, make_push(source, first, sof_code, fill, END_OPEN), room);
            first = 1'b0;
            fill = 3'd0;
          end
          source[fill[1:0]] = 3'(slot);
          fill = fill + 3'd1;
          taken = taken + 3'd1;
          sent = 1'b0;
        end
      end
      if (walk.stop) begin
        open = 1'b0;
        walk.stop = 1'b0;
      end
    end

    // A full entry at the end of the beat goes now, as the last one if the next beat
    // opens with the frame's end
    if (open && fill == 3'd4) begin
      if (next_sof) begin
        walk = add_push(walk, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC), room);
        open = 1'b0;
      end else if (next_eof) begin
        walk = add_push(walk, make_push(source, first, sof_code, fill, next_code), room);
        open = 1'b0;
      end else begin
        walk = add_push(walk, make_push(source, first, sof_code, fill, END_OPEN), room);
        first = 1'b0;
        fill = 3'd0;
      end
      if (walk.stop) begin
        open = 1'b0;
      end
    end

    // The unfinished entry, else the marker of a dropped frame, goes only into a queue that
    // empties in this cycle. It is then written in a cycle that would carry nothing, and
    // never holds back a later entry. The SOF beat is left out to keep the first entry's
    // latency fixed, and the words go ahead of markers so that the core's time-out never
    // waits on them.
    marker = 1'b0;
    flush = 1'b0;
    if (walk.count == 3'd0 && remain == 3'd0) begin
      if (open && !fresh && !walk.discard && !sent && fill != 3'd0) begin
        flush = 1'b1;
        walk.list[0] = make_push(source, first, sof_code, fill, END_OPEN);
        walk.count = 3'd1;
        first = 1'b0;
        sent = 1'b1;
      end else if (drops_q != 16'd0) begin
        marker = 1'b1;
        walk.list[0] = make_push(source, 1'b1, sof_code, 3'd0, END_DROP);
        walk.count = 3'd1;
      end
    end

    // Drops waiting for a marker, held at the top
    if (drops_q + 16'(walk.drops) < drops_q) begin
      drops = 16'hFFFF;
    end else begin
      drops = drops_q + 16'(walk.drops) - 16'(marker);
    end

    count = fresh ? {7'd0, taken} : count_q + {7'd0, taken};
  end

  // Queue
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic [1:0] offset;
    logic       take;
    logic       mark;
    push_t      incoming;
    entry_t     loaded;

    // The newest entry kept is the last one taken in this cycle, or else the queue's tail
    assign offset = 2'(slot) - write_index_q;
    assign take = {1'b0, offset} < walk.count;
    assign mark = walk.mark && ((walk.count == 3'd0) ? (offset == 2'd3)
                                                     : ({1'b0, offset} == walk.count - 3'd1));
    assign incoming = walk.list[offset];

    always_comb begin
      loaded.data = gather(incoming.source, pending_q, slot_word);
      loaded.first = incoming.first;
      loaded.empty = incoming.empty;
      loaded.sof_code = incoming.sof_code;
      loaded.last_word = incoming.last_word;
      loaded.end_code = incoming.end_code;
      if (mark && loaded.end_code == END_OPEN) begin
        loaded.end_code = xru_pkg::END_TRUNC;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        queue_q[slot] <= loaded;
      end else if (mark && queue_q[slot].end_code == END_OPEN) begin
        queue_q[slot].end_code <= xru_pkg::END_TRUNC;
      end
    end
  end

  // Pointers and frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 3'd0;
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
      open_q <= 1'b0;
      first_q <= 1'b0;
      discard_q <= 1'b0;
      sent_q <= 1'b0;
      count_q <= 10'd0;
      fill_q <= 3'd0;
      drops_q <= 16'd0;
    end else begin
      queue_count_q <= remain + walk.count;
      write_index_q <= write_index_q + walk.count[1:0];
      read_index_q <= read_index_q + 2'(pop);
      open_q <= open;
      first_q <= first;
      discard_q <= walk.discard;
      sent_q <= sent;
      count_q <= count;
      fill_q <= fill;
      drops_q <= drops;
    end
  end

  // Pending words and the SOF code need no reset, because fill_q and open_q qualify them

  always_ff @(posedge clk) begin
    sof_code_q <= sof_code;
    pending_q <= gather(source, pending_q, slot_word);
  end

  // Head
  assign head_valid = queue_count_q != 3'd0;
  assign head_data = queue_q[read_index_q].data;
  assign head_first = queue_q[read_index_q].first;
  assign head_empty = queue_q[read_index_q].empty;
  assign head_sof_code = queue_q[read_index_q].sof_code;
  assign head_last_word = queue_q[read_index_q].last_word;
  assign head_end_code = queue_q[read_index_q].end_code;

endmodule
