// Lane page writer: accepts one lane's entries, reserves pages and writes the frame into its page chain
//
// Entries are accepted or dropped as they arrive and wait in a four-deep queue. The head of the queue
// is chosen in a cycle in which its bank group belongs to this lane (group slot + LANE) and written
// from registers in the next cycle, when no other lane writes that group. A first entry or a page
// crossing takes the page that the allocator offers for this cycle's group. When that class has no
// page, a first entry may take the page and group of a lane whose queue is empty, and a crossing
// waits for a later group. The take is reported to the allocator from a register. A page that ends
// up holding only the CRC word of an unfinished entry goes back to the allocator at the frame end, as
// the record does not hold that word.
//
// Queue depth
// An entry that arrives in cycle a is chosen by cycle a + 4 when its class has a page on offer. An
// element is chosen in the first cycle in which it is at the head, its predecessor has gone and its
// group is this lane's. Page starts, closes and the CRC-only last entry need no particular group and
// go at once. A word inside a page uses the group after its predecessor's, which is ours one cycle
// after the predecessor was chosen and every four cycles after that. If it was already queued it goes
// in that next cycle, at most one cycle after the predecessor's own limit, which is within the limit
// of its own later arrival. If it came later it waits at most three cycles for the group. An entry
// that completes an unfinished one writes the same word, so it waits for its predecessor's own group,
// at most four cycles after the predecessor was chosen. The lane sends an unfinished entry only in a
// lane cycle with nothing else to write, so such a pair arrives at least a lane cycle apart. A
// CRC-only last entry that gives back its page also waits for the chain row into that page, which
// was asked for in the unfinished entry's cycle.
//
// A crossing that finds its classes without a spare page waits at most seven cycles and is chosen by
// a + 10, the cycle in which the fourth entry behind it can arrive, and a first entry is chosen by
// a + 8. This needs room in the lane queue's link queue and in the first-page row register at a frame
// end. An element that still finds the queue full is not stored, its frame ends truncated instead,
// and the assertion below reports it.
module xru_payload_writer
  import xru_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,

  // Lane entries
  input  lane_entry_t  entry,
  input  logic         lane_reset,

  // Reservation
  output logic         reserve_req,
  input  logic         reserve_grant,

  // Page offers for this cycle, and the takes reported a cycle later
  input  logic         first_ok,
  input  logic [8:0]   first_offer,
  input  logic         cross_ok,
  input  logic [8:0]   cross_offer,
  output logic         took_first,
  output logic         took_cross,
  output logic         idle_next,

  // Bank write, in this lane's group or one lent by an idle lane
  output logic [3:0]   wr_group,
  output logic [1:0]   wr_quad,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,

  // Frame end
  output logic         done_valid,
  input  logic         done_ready,
  output logic [8:0]   done_page,
  output logic [8:0]   done_last,
  output logic [31:0]  done_stamp,
  output logic [11:0]  done_length,
  output logic         done_crc_ok,
  output logic [2:0]   done_end,
  output logic [2:0]   done_sof,
  output logic         return_valid,
  output logic [4:0]   return_count,
  output logic         unused_valid,
  output logic [8:0]   unused_page,

  // Descriptor rows: next page of a middle page, and the first page of a frame of several pages. A
  // grant arrives a cycle after the write it answers.
  output logic         chain_valid,
  output logic [8:0]   chain_page,
  output logic [8:0]   chain_next,
  input  logic         chain_grant,
  output logic         first_valid,
  output logic [8:0]   first_page,
  output logic [8:0]   first_next,
  output logic [8:0]   first_last,
  input  logic         first_grant,

  // Oldest frame not yet in the lane queue, from registers
  output logic         open_valid,
  output logic [31:0]  open_stamp,

  // Events
  output logic         ev_drop,
  output logic         ev_frame,
  output logic         ev_crc_error,
  output logic         ev_truncated
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   words;
    logic         first;
    logic         last;
    logic         nodata;
    logic         close_prev;
    logic         crc_ok;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [31:0]  stamp;
  } element_t;

  element_t [DEPTH-1:0] queue;
  logic [1:0]           queue_head;
  logic [1:0]           queue_tail;
  logic [2:0]           queue_count;
  logic                 arrival_open;

  // Arrival
  logic     push;
  element_t push_element;
  logic     arrival_open_next;
  logic     drop;
  logic     marker;
  logic     queue_full;
  logic     cut_pending;
  logic     cut_pending_next;
  logic     pop;

  // A first entry with close set stands for a frame that the lane dropped
  assign marker = entry.valid && entry.first && entry.close;
  assign queue_full = queue_count == 3'(DEPTH);

  always_comb begin
    reserve_req = 1'b0;
    push = 1'b0;
    drop = 1'b0;
    arrival_open_next = arrival_open;
    cut_pending_next = cut_pending;

    push_element.data = entry.data;
    push_element.words = entry.words;
    push_element.first = 1'b0;
    push_element.last = entry.last;
    push_element.nodata = 1'b0;
    push_element.close_prev = 1'b0;
    push_element.crc_ok = entry.crc_ok;
    push_element.end_code = entry.end_code;
    push_element.sof_code = entry.sof_code;
    push_element.stamp = entry.stamp;

    if (lane_reset || (entry.valid && entry.close && !entry.first)) begin
      push = arrival_open || cut_pending;
      push_element.nodata = 1'b1;
      push_element.last = 1'b1;
      push_element.crc_ok = 1'b0;
      push_element.end_code = END_TRUNC;
      arrival_open_next = 1'b0;
      cut_pending_next = 1'b0;
    end else if (marker) begin
      drop = 1'b1;
    end else if (entry.valid && entry.first) begin
      reserve_req = !queue_full;
      if (reserve_grant) begin
        push = 1'b1;
        push_element.first = 1'b1;
        push_element.close_prev = arrival_open || cut_pending;
        arrival_open_next = !entry.last;
        cut_pending_next = 1'b0;
      end else begin
        // Refused: the open frame, if any, still ends here
        drop = 1'b1;
        push = arrival_open || cut_pending;
        push_element.nodata = 1'b1;
        push_element.last = 1'b1;
        push_element.crc_ok = 1'b0;
        push_element.end_code = END_TRUNC;
        arrival_open_next = 1'b0;
        cut_pending_next = 1'b0;
      end
    end else if (entry.valid && arrival_open) begin
      push = 1'b1;
      if (entry.last) begin
        arrival_open_next = 1'b0;
      end
    end else if (cut_pending) begin
      push = 1'b1;
      push_element.nodata = 1'b1;
      push_element.last = 1'b1;
      push_element.crc_ok = 1'b0;
      push_element.end_code = END_TRUNC;
      cut_pending_next = 1'b0;
    end

    // An element that finds the queue full is not stored. The open frame then ends truncated with
    // what it has written, its later entries are discarded, and its end waits for room. A first
    // entry is refused on the count alone, which keeps the pop out of the reservation path.
    if (push && queue_full && !pop) begin
      push = 1'b0;
      arrival_open_next = 1'b0;
      cut_pending_next = 1'b1;
    end
  end

  // Write side state
  logic        frame_active;
  logic [8:0]  frame_first;
  logic [8:0]  frame_second;
  logic [8:0]  frame_prev;
  logic [8:0]  frame_page;
  logic [2:0]  frame_word;
  logic [2:0]  frame_held;
  logic [4:0]  frame_taken;
  logic [11:0] frame_bytes;
  logic [31:0] frame_stamp;
  logic [2:0]  frame_sof;

  element_t head;
  logic     have;
  logic     head_skip;
  logic     partial;
  logic     aligned;

  assign head = queue[queue_head];
  assign have = queue_count != 3'd0;

  // A last entry of no words, or of an EOF frame that holds only the CRC, adds no record bytes and
  // is not written
  assign head_skip = !head.first && !head.nodata && head.last &&
                     (head.words == 3'd0 || (head.end_code != END_TRUNC && head.words == 3'd1));

  // An open entry of fewer than four words holds the chain word, and the next entry of its frame
  // writes the same word again. frame_held counts the words that the chain word holds meanwhile.
  assign partial = !head.last && head.words != 3'd4;

  assign aligned = (frame_word[1:0] + frame_page[2:1]) == (slot + 2'(LANE));

  // Step of the head element
  logic       step_close;
  logic       step_end;
  logic       step_start;
  logic       step_cross;
  logic       step_inside;
  logic       unused;
  logic       finish;
  logic       multi;
  logic       need_chain;
  logic       blocked;
  logic       take_first;
  logic       take_cross;
  logic       write;
  logic [4:0] taken_after;
  logic [8:0] take_page;

  always_comb begin
    step_close = have && head.close_prev && frame_active;
    step_end = have && !step_close && (head.nodata || head_skip);
    step_start = have && !step_close && !head.nodata && head.first;
    step_cross = have && !step_close && !head.nodata && !head.first && !head_skip && frame_word == 3'd0 && frame_held == 3'd0;
    step_inside = have && !step_close && !head.nodata && !head.first && !head_skip && (frame_word != 3'd0 || frame_held != 3'd0);

    // The current page was taken for unfinished words, and the frame ends with only the CRC among them
    unused = step_end && frame_active && head_skip && head.words == 3'd1 && frame_word == 3'd0 && frame_held != 3'd0;

    finish = step_close || (step_end && frame_active) || ((step_start || step_cross || step_inside) && head.last);
    taken_after = step_start ? 5'd1 : frame_taken + 5'(step_cross) - 5'(unused);
    multi = taken_after >= 5'd2;
    need_chain = step_cross && frame_page != frame_first;

    // The frame end needs room in the queue and, for several pages, the first-page row register. The
    // chain row into a page given back must be written first, because the lane queue later writes the
    // record's last row, the one before it, with the link to the next frame.
    blocked = (finish && ((done_valid && !done_ready) || (multi && first_valid) || (unused && chain_valid))) ||
              (need_chain && chain_valid);

    take_first = step_start && !blocked && first_ok;
    take_cross = step_cross && !blocked && cross_ok;
    write = take_first || take_cross || (step_inside && aligned && !blocked);
    pop = write || (step_end && !blocked);
    if (!write && !step_close && !step_end) begin
      finish = 1'b0;
    end
    if (blocked) begin
      finish = 1'b0;
    end
  end

  // Bank write
  logic [8:0] write_page;
  logic [2:0] write_word;
  logic [3:0] write_bank;

  always_comb begin
    take_page = step_start ? first_offer : cross_offer;
    write_page = (step_start || step_cross) ? take_page : frame_page;
    write_word = step_start ? 3'd1 : frame_word;
    write_bank = 4'({write_page[0], write_word} + {1'b0, write_page[4:1]});
  end

  // Empty in the next cycle for certain, so the allocator may lend our group
  assign idle_next = !have && !entry.valid && !lane_reset && !cut_pending;

  // The write goes to the bank in the next cycle, from registers, with its group one-hot. Only the
  // group depends on the decision, so the row and data registers load every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_group <= '0;
      took_first <= 1'b0;
      took_cross <= 1'b0;
    end else begin
      wr_group <= {4{write}} & (4'd1 << write_bank[1:0]);
      took_first <= take_first;
      took_cross <= take_cross;
    end
  end

  always_ff @(posedge clk) begin
    wr_quad <= write_bank[3:2];
    wr_row <= write_page[8:1];
    wr_data <= head.data;
  end

  // Frame end
  logic [11:0] bytes_before;
  logic [2:0]  bytes_words;
  logic [11:0] bytes_total;
  logic [8:0]  end_page;
  logic [8:0]  end_last;
  logic [31:0] end_stamp;
  logic [2:0]  end_sof;
  logic [2:0]  end_code;
  logic        end_crc_ok;
  logic [11:0] end_length;

  always_comb begin
    bytes_before = step_start ? 12'd0 : frame_bytes;
    bytes_words = (write || (head_skip && head.words != 3'd0)) ? head.words : frame_held;
    bytes_total = bytes_before + {7'd0, bytes_words, 2'd0};

    end_page = step_start ? take_page : frame_first;
    end_last = write ? write_page : unused ? frame_prev : frame_page;
    end_stamp = step_start ? head.stamp : frame_stamp;
    end_sof = step_start ? head.sof_code : frame_sof;
    end_code = step_close ? END_TRUNC : head.end_code;
    end_crc_ok = !step_close && head.crc_ok;
    end_length = (end_code == END_TRUNC) ? bytes_total : bytes_total - 12'd4;
  end

  // The unused reservation goes back to the count a cycle after the frame end. An unused page counts
  // as taken here and goes back through the allocator's own queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      unused_valid <= 1'b0;
    end else begin
      return_valid <= finish;
      unused_valid <= finish && unused;
    end
  end

  always_ff @(posedge clk) begin
    unused_page <= frame_page;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      return_count <= 5'(FRAME_PAGES) - taken_after - 5'(unused);
    end
  end

  // The ended frame waits a cycle in registers on its way to the lane queue, and counts as open
  // until the queue has it
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else if (finish) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_page <= end_page;
      done_last <= end_last;
      done_stamp <= end_stamp;
      done_sof <= end_sof;
      done_end <= end_code;
      done_crc_ok <= end_crc_ok;
      done_length <= end_length;
    end
  end

  // Oldest frame not yet in the lane queue, worked out for the next cycle
  logic        done_valid_next;
  logic        frame_active_next;
  logic        have_next;
  logic        next_first;
  logic [31:0] next_stamp;

  always_comb begin
    logic [1:0] head_index;
    logic [2:0] count_next;

    done_valid_next = finish || (done_valid && !done_ready);
    frame_active_next = !finish && (frame_active || (step_start && write));
    count_next = queue_count + 3'(push) - 3'(pop);
    have_next = count_next != 3'd0;
    head_index = queue_head + 2'(pop);
    if (queue_count == 3'(pop)) begin
      next_first = push_element.first;
      next_stamp = push_element.stamp;
    end else begin
      next_first = queue[head_index].first;
      next_stamp = queue[head_index].stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= done_valid_next || frame_active_next || (have_next && next_first);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      open_stamp <= end_stamp;
    end else if (done_valid_next) begin
      open_stamp <= done_stamp;
    end else if (step_start && write) begin
      open_stamp <= head.stamp;
    end else if (frame_active_next) begin
      open_stamp <= frame_stamp;
    end else begin
      open_stamp <= next_stamp;
    end
  end

  // Queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      arrival_open <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(pop);
      queue_tail <= queue_tail + 2'(push);
      queue_count <= queue_count + 3'(push) - 3'(pop);
      arrival_open <= arrival_open_next;
      cut_pending <= cut_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_element;
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_held <= 3'd0;
    end else if (write) begin
      frame_held <= partial ? head.words : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (finish) begin
      frame_active <= 1'b0;
    end else if (step_start && write) begin
      frame_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      frame_page <= write_page;
      frame_word <= partial ? write_word : write_word + 3'd1;
      frame_taken <= taken_after;
      frame_bytes <= partial ? bytes_before : bytes_total;
    end
    if (step_start && write) begin
      frame_first <= take_page;
      frame_stamp <= head.stamp;
      frame_sof <= head.sof_code;
    end
    if (step_cross && write) begin
      frame_prev <= frame_page;
    end
    if (step_cross && write && frame_page == frame_first) begin
      frame_second <= take_page;
    end
  end

  // Descriptor row registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      if (need_chain && write) begin
        chain_valid <= 1'b1;
      end else if (chain_grant) begin
        chain_valid <= 1'b0;
      end
      if (finish && multi) begin
        first_valid <= 1'b1;
      end else if (first_grant) begin
        first_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (need_chain && write) begin
      chain_page <= frame_page;
      chain_next <= take_page;
    end
    if (finish && multi) begin
      first_page <= frame_first;
      first_next <= (step_cross && frame_page == frame_first) ? take_page : frame_second;
      first_last <= end_last;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop <= 1'b0;
      ev_frame <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_truncated <= 1'b0;
    end else begin
      ev_drop <= drop;
      ev_frame <= finish;
      ev_crc_error <= finish && end_code != END_TRUNC && !end_crc_ok;
      ev_truncated <= finish && end_code == END_TRUNC;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cut_pending_next && !cut_pending))
        else $error("lane %0d entry queue overflow", LANE);
      assert (!(write && (step_inside || step_cross) && write_bank[1:0] != slot + 2'(LANE)))
        else $error("lane %0d write outside its bank group", LANE);
      assert (!(take_cross && frame_taken == 5'(FRAME_PAGES)))
        else $error("lane %0d frame above %0d pages", LANE, FRAME_PAGES);
      assert (!(step_end && frame_active && head_skip && head.words == 3'd0 && frame_held != 3'd0))
        else $error("lane %0d empty last entry behind unfinished words", LANE);
    end
  end
`endif

endmodule
