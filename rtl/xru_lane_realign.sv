// Frame delimiting and realignment of one lane, with its write queue
//
// We walk the four words of a decoded beat in order and gather the open frame's words
// four at a time, so frame word 0 is word 0 of the first entry. A full entry waits until
// the frame's next event (a data word, EOF or SOF) says whether it is the last, and the
// first event of the next beat settles an entry that fills at the end of this one. The
// first entry of every frame is therefore queued in the beat after the SOF beat, whatever
// the SOF's position. Entries wait in a two-entry queue, because a beat can end a frame
// with two of them.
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

  // End code of an entry that is not the frame's last
  localparam logic [2:0] END_OPEN = 3'd7;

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

  // A third entry in one beat is dropped. Only a frame that opens and ends inside the
  // beat can come third, so that frame is lost whole.
  typedef struct packed {
    push_t [1:0] list;
    logic [1:0]  count;
    logic        lost;
  } push_list_t;

  function automatic push_list_t add_push(input push_list_t pushes, input push_t item);
    push_list_t result;
    result = pushes;
    if (pushes.count == 2'd2) begin
      result.lost = 1'b1;
    end else begin
      result.list[pushes.count[0]] = item;
      result.count = pushes.count + 2'd1;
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

  // Frame state
  logic             open_q;
  logic             first_q;
  logic [2:0]       sof_code_q;
  logic [9:0]       count_q;
  logic [2:0]       fill_q;
  logic [3:0][31:0] pending_q;

  logic             open;
  logic             first;
  logic [2:0]       sof_code;
  logic             fresh;
  logic [2:0]       taken;
  logic [3:0]       at_limit;
  logic [9:0]       count;
  logic [2:0]       fill;
  logic [3:0][2:0]  source;
  push_t [1:0]      push;
  logic [1:0]       push_count;
  logic             push_lost;
  push_list_t       pushes;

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
    sof_code = sof_code_q;
    fresh = 1'b0;
    taken = 3'd0;
    fill = fill_q;
    source = {4{FROM_PENDING}};
    pushes = '0;

    // Words of the beat in link order
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_sof[slot]) begin
        if (open) begin
          pushes = add_push(pushes, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC));
        end
        open = 1'b1;
        first = 1'b1;
        sof_code = slot_code[slot];
        fresh = 1'b1;
        taken = 3'd0;
        fill = 3'd0;
      end else if (slot_eof[slot] && open) begin
        pushes = add_push(pushes, make_push(source, first, sof_code, fill, slot_code[slot]));
        open = 1'b0;
      end else if (slot_data[slot] && open) begin
        if (!fresh && at_limit[taken[1:0]]) begin
          pushes = add_push(pushes, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC));
          open = 1'b0;
        end else begin
          if (fill == 3'd4) begin
            pushes = add_push(pushes, make_push(source, first, sof_code, fill, END_OPEN));
            first = 1'b0;
            fill = 3'd0;
          end
          source[fill[1:0]] = 3'(slot);
          fill = fill + 3'd1;
          taken = taken + 3'd1;
        end
      end
    end

    // A full entry at the end of the beat is settled by the next beat's first event
    if (open && fill == 3'd4) begin
      if (next_data) begin
        pushes = add_push(pushes, make_push(source, first, sof_code, fill, END_OPEN));
        first = 1'b0;
        fill = 3'd0;
      end else if (next_sof) begin
        pushes = add_push(pushes, make_push(source, first, sof_code, fill, xru_pkg::END_TRUNC));
        open = 1'b0;
      end else if (next_eof) begin
        pushes = add_push(pushes, make_push(source, first, sof_code, fill, next_code));
        open = 1'b0;
      end
    end

    count = fresh ? {7'd0, taken} : count_q + {7'd0, taken};
    push = pushes.list;
    push_count = pushes.count;
    push_lost = pushes.lost;
  end

  // Write queue admission
  entry_t [1:0] queue_q;
  logic   [1:0] queue_count_q;
  logic         write_index_q;
  logic         read_index_q;

  logic [1:0]   remain;
  logic [1:0]   room;
  logic [1:0]   accepted;
  logic         overflow;
  logic         dropped;
  logic         cut_open;
  logic         newest_slot;

  always_comb begin
    remain = queue_count_q - {1'b0, pop};
    room = 2'd2 - remain;
    overflow = push_count > room;
    accepted = overflow ? room : push_count;
    dropped = overflow || push_lost;

    // A refused entry that is not its frame's last leaves the frame open here, so we
    // stop it. The newest entry kept is then marked as the frame's truncated end.
    cut_open = overflow && !push_lost && (push[push_count[1]].end_code == END_OPEN);
    newest_slot = write_index_q ^ (accepted != 2'd1);
  end

  // Queue
  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic   take;
    logic   mark;
    push_t  incoming;
    entry_t loaded;

    assign take = (slot[0] == write_index_q) ? (accepted != 2'd0) : (accepted == 2'd2);
    assign mark = dropped && (slot[0] == newest_slot);
    assign incoming = push[slot[0] ^ write_index_q];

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
      queue_count_q <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
      open_q <= 1'b0;
      first_q <= 1'b0;
      count_q <= 10'd0;
      fill_q <= 3'd0;
    end else begin
      queue_count_q <= remain + accepted;
      write_index_q <= write_index_q ^ accepted[0];
      read_index_q <= read_index_q ^ pop;
      open_q <= open && !cut_open;
      first_q <= first;
      count_q <= count;
      fill_q <= fill;
    end
  end

  // Pending words and the SOF code need no reset, because fill_q and open_q qualify them

  always_ff @(posedge clk) begin
    sof_code_q <= sof_code;
    pending_q <= gather(source, pending_q, slot_word);
  end

  // Head
  assign head_valid = queue_count_q != 2'd0;
  assign head_data = queue_q[read_index_q].data;
  assign head_first = queue_q[read_index_q].first;
  assign head_empty = queue_q[read_index_q].empty;
  assign head_sof_code = queue_q[read_index_q].sof_code;
  assign head_last_word = queue_q[read_index_q].last_word;
  assign head_end_code = queue_q[read_index_q].end_code;

endmodule
