// Record builder: streams each written-back record, metadata word first, as 32-byte beats
//
// Records wait in a 16-entry queue in release order. An allocator walks the head record's page chain,
// reserving a beat slot for each pair of page words and fetching every next page from the
// descriptors while the current page is read. Each cycle the oldest slot still missing its even word
// and the oldest missing its odd word ask the payload buffer for them from registers, so a word that
// loses its bank holds up neither the other word nor later beats; its request is answered a cycle
// later and its data three cycles after that. A record without keep walks its chain only to give
// the pages back. A waiting configuration response goes out between records.
module xru_record
  import xru_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // Write-back
  input  record_t         record,
  output logic [4:0]      rec_free,

  // Word reads (port 0 the even word of a pair, port 1 the odd word), from registers
  output logic [1:0]      rd_req,
  output logic [1:0][8:0] rd_page,
  output logic            rd_first,
  output logic [1:0][3:0] rd_bank,
  input  logic [1:0]      rd_grant,
  input  logic [255:0]    rd_data,

  // Next page of the chain
  output logic            next_req,
  output logic [8:0]      next_page_in,
  input  logic            next_grant,
  input  logic            next_valid,
  input  logic [8:0]      next_page_out,

  // Pages back (port 0 after a page's last beat leaves, port 1 for records without keep)
  output logic [1:0]      free_valid,
  output logic [1:0][8:0] free_page,
  output logic [5:0]      free_count,

  // Configuration responses
  input  logic            rsp_valid,
  output logic            rsp_ready,
  input  logic [63:0]     rsp_data,

  // Output stream
  output logic [255:0]    out_tdata,
  output logic [31:0]     out_tkeep,
  output logic [3:0]      out_tuser,
  output logic            out_tlast,
  output logic            out_tvalid,
  input  logic            out_tready
);

  localparam int RECORDS = 16;
  localparam int SLOTS = 8;

  // Record queue
  typedef struct packed {
    logic        keep;
    logic [1:0]  lane;
    logic        error;
    logic [11:0] length;
    logic [8:0]  page;
  } entry_t;

  entry_t [RECORDS-1:0] records;
  logic [3:0]           record_head;
  logic [3:0]           record_tail;
  logic [4:0]           record_count;
  entry_t               record_in;
  entry_t               record_out;
  logic                 record_pull;
  logic                 record_take;

  always_comb begin
    record_in.keep = record.keep;
    record_in.lane = record.meta[45:44];
    record_in.error = record.meta[48:46] >= END_EOFNI || record.meta[57];
    record_in.length = record.length;
    record_in.page = record.page;
  end

  assign record_out = records[record_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      record_head <= record_head + 4'(record_pull);
      record_tail <= record_tail + 4'(record.valid);
      record_count <= record_count + 5'(record.valid) - 5'(record_pull);
    end
  end

  always_ff @(posedge clk) begin
    if (record.valid) begin
      records[record_tail] <= record_in;
    end
  end

  // Next record, with its sizes worked out a cycle ahead of the allocator
  logic        next_ready;
  logic        next_keep;
  logic [1:0]  next_lane;
  logic        next_error;
  logic [8:0]  next_page;
  logic        next_even;
  logic [6:0]  next_beats;
  logic [4:0]  next_pages;
  logic [2:0]  next_keep_bytes;
  logic [12:0] pull_bytes;

  assign record_pull = record_count != 5'd0 && (!next_ready || record_take);
  assign pull_bytes = 13'd16 + 13'(record_out.length);

  // The queue and the staged record together hold no more than RECORDS
  assign rec_free = 5'(RECORDS) - record_count - 5'(next_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready <= 1'b0;
    end else if (record_pull) begin
      next_ready <= 1'b1;
    end else if (record_take) begin
      next_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pull) begin
      next_keep <= record_out.keep;
      next_lane <= record_out.lane;
      next_error <= record_out.error;
      next_page <= record_out.page;
      next_even <= pull_bytes[4:0] == 5'd0 || pull_bytes[4:0] > 5'd16;
      next_beats <= 7'((pull_bytes + 13'd31) >> 5);
      next_pages <= 5'((pull_bytes + 13'd127) >> 7);
      next_keep_bytes <= (pull_bytes[4:0] == 5'd0) ? 3'd7 : pull_bytes[4:2] - 3'd1;
    end
  end

  // Allocator state
  logic       walk_active;
  logic       walk_keep;
  logic [1:0] walk_lane;
  logic       walk_error;
  logic       walk_even;
  logic [4:0] walk_pages;
  logic [2:0] walk_keep_bytes;
  logic [1:0] walk_pair;
  logic       walk_first;
  logic [6:0] walk_beats_left;
  logic [4:0] walk_pages_left;
  logic       walk_last;
  logic       walk_more;
  logic [8:0] walk_page;
  logic [8:0] walk_next;
  logic       walk_next_need;
  logic       walk_next_known;

  // Beat slots; need marks a word not yet asked for, got a word in the slot
  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0][8:0]        slot_page;
  logic [SLOTS-1:0]             slot_first;
  logic [SLOTS-1:0][1:0][3:0]   slot_bank;
  logic [SLOTS-1:0][1:0]        slot_need;
  logic [SLOTS-1:0][1:0]        slot_got;
  logic [SLOTS-1:0]             slot_last;
  logic [SLOTS-1:0]             slot_end;
  logic [SLOTS-1:0][2:0]        slot_keep_bytes;
  logic [SLOTS-1:0][1:0]        slot_lane;
  logic [SLOTS-1:0]             slot_error;
  logic [SLOTS-1:0][4:0]        slot_pages;
  logic [SLOTS-1:0][1:0][127:0] slot_word;
  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0]             slot_tail;
  logic [3:0]                   slot_count;

  // Slot pointers are one-hot, so every slot read is an AND-OR
  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] hot);
    return {hot[SLOTS-2:0], hot[SLOTS-1]};
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Oldest slot
  logic              head_valid;
  logic [8:0]        head_page;
  logic [1:0]        head_got;
  logic              head_last;
  logic              head_end;
  logic [2:0]        head_keep_bytes;
  logic [1:0]        head_lane;
  logic              head_error;
  logic [4:0]        head_pages;
  logic [1:0][127:0] head_word;

  always_comb begin
    head_valid = 1'b0;
    head_page = '0;
    head_got = '0;
    head_last = 1'b0;
    head_end = 1'b0;
    head_keep_bytes = '0;
    head_lane = '0;
    head_error = 1'b0;
    head_pages = '0;
    head_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_valid = head_valid | (slot_head[i] & slot_valid[i]);
      head_page = head_page | ({9{slot_head[i]}} & slot_page[i]);
      head_got = head_got | ({2{slot_head[i]}} & slot_got[i]);
      head_last = head_last | (slot_head[i] & slot_last[i]);
      head_end = head_end | (slot_head[i] & slot_end[i]);
      head_keep_bytes = head_keep_bytes | ({3{slot_head[i]}} & slot_keep_bytes[i]);
      head_lane = head_lane | ({2{slot_head[i]}} & slot_lane[i]);
      head_error = head_error | (slot_head[i] & slot_error[i]);
      head_pages = head_pages | ({5{slot_head[i]}} & slot_pages[i]);
      head_word = head_word | ({256{slot_head[i]}} & slot_word[i]);
    end
  end

  // Allocator step
  logic [1:0] beat_pair;
  logic       beat_last;
  logic       page_has_next;
  logic       allocate;
  logic       walk_free;
  logic       walk_done;
  logic       step_page;

  always_comb begin
    beat_pair = walk_pair;
    beat_last = walk_last;
    page_has_next = walk_more;

    allocate = walk_active && walk_keep && slot_count != 4'(SLOTS) &&
               (beat_pair != 2'd3 || !page_has_next || walk_next_known);
    walk_free = walk_active && !walk_keep && (!page_has_next || walk_next_known);
    walk_done = (allocate && beat_last) || (walk_free && !page_has_next);
    step_page = (allocate && beat_pair == 2'd3 && !beat_last) || (walk_free && page_has_next);
    record_take = next_ready && (!walk_active || walk_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_next_need <= 1'b0;
      walk_next_known <= 1'b0;
    end else begin
      if (record_take) begin
        walk_active <= 1'b1;
        walk_next_need <= next_pages > 5'd1;
        walk_next_known <= 1'b0;
      end else if (walk_done) begin
        walk_active <= 1'b0;
        walk_next_need <= 1'b0;
        walk_next_known <= 1'b0;
      end else if (step_page) begin
        walk_next_need <= walk_pages_left > 5'd2;
        walk_next_known <= 1'b0;
      end else begin
        if (next_grant) begin
          walk_next_need <= 1'b0;
        end
        if (next_valid) begin
          walk_next_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      walk_keep <= next_keep;
      walk_lane <= next_lane;
      walk_error <= next_error;
      walk_even <= next_even;
      walk_pages <= next_pages;
      walk_keep_bytes <= next_keep_bytes;
      walk_pair <= '0;
      walk_first <= 1'b1;
      walk_beats_left <= next_beats;
      walk_pages_left <= next_pages;
      walk_last <= next_beats == 7'd1;
      walk_more <= next_pages != 5'd1;
    end else begin
      if (allocate) begin
        walk_pair <= walk_pair + 2'd1;
        walk_first <= 1'b0;
        walk_beats_left <= walk_beats_left - 7'd1;
        walk_last <= walk_beats_left == 7'd2;
      end
      if (step_page) begin
        walk_pages_left <= walk_pages_left - 5'd1;
        walk_more <= walk_pages_left != 5'd2;
      end
    end
    if (next_valid) begin
      walk_next <= next_page_out;
    end
  end

  // The walked page is reset because it leaves the block as next_page_in
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_page <= '0;
    end else if (record_take) begin
      walk_page <= next_page;
    end else if (step_page) begin
      walk_page <= walk_next;
    end
  end

  assign next_req = walk_active && walk_next_need;
  assign next_page_in = walk_page;

  // Word requests: the oldest slot missing each word, registered for the payload buffer. The word is
  // taken off need when asked for and put back if the grant does not come.
  logic [1:0][SLOTS-1:0] request_hot;
  logic [1:0][SLOTS-1:0] asked_hot;
  logic [1:0][SLOTS-1:0] answer_hot;
  logic [1:0][SLOTS-1:0] flight_hot;
  logic [1:0][SLOTS-1:0] arrive_hot;

  always_comb begin
    logic [SLOTS-1:0] from_head;
    logic             seen;

    seen = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      seen = seen | slot_head[i];
      from_head[i] = seen;
    end

    for (int port = 0; port < 2; port++) begin
      logic [SLOTS-1:0] wanting;
      logic [SLOTS-1:0] later;

      for (int i = 0; i < SLOTS; i++) begin
        wanting[i] = slot_valid[i] && slot_need[i][port];
      end
      later = wanting & from_head;
      request_hot[port] = (later != '0) ? lowest(later) : lowest(wanting);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= '0;
      asked_hot <= '0;
      answer_hot <= '0;
      flight_hot <= '0;
      arrive_hot <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        rd_req[port] <= request_hot[port] != '0;
        answer_hot[port] <= asked_hot[port];
        flight_hot[port] <= rd_grant[port] ? answer_hot[port] : '0;
      end
      asked_hot <= request_hot;
      arrive_hot <= flight_hot;
    end
  end

  logic [1:0][8:0] request_page;
  logic [1:0][3:0] request_bank;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      request_page[port] = '0;
      request_bank[port] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        request_page[port] = request_page[port] | ({9{request_hot[port][i]}} & slot_page[i]);
        request_bank[port] = request_bank[port] | ({4{request_hot[port][i]}} & slot_bank[i][port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_first <= (request_hot[0] & slot_first) != '0;
    rd_page <= request_page;
    rd_bank <= request_bank;
  end

  // Output stage
  // Two beat registers take turns, and out_tready moves only the read pointer, the two valid bits
  // and the page count. A beat is written into the register that the pointer does not show, so the
  // wide registers load on registered conditions alone, and the shown beat holds still until taken.
  logic              rsp_held;
  logic [63:0]       rsp_word;
  logic              in_record;
  logic              head_complete;
  logic              pick_response;
  logic              pick_beat;
  logic              push;
  logic              send_beat;
  logic [1:0]        beat_valid;
  logic              beat_write;
  logic              beat_read;
  logic [1:0][255:0] beat_data;
  logic [1:0][31:0]  beat_keep;
  logic [1:0][3:0]   beat_user;
  logic [1:0]        beat_last_flag;
  logic [1:0]        beat_response;
  logic [1:0][4:0]   beat_pages;
  logic              take;

  assign head_complete = head_valid && head_got == 2'b11;
  assign pick_response = !in_record && rsp_held;
  assign pick_beat = !pick_response && head_complete;
  assign push = !beat_valid[beat_write] && (pick_response || pick_beat);
  assign send_beat = push && pick_beat;
  assign rsp_ready = !rsp_held;
  assign take = beat_valid[beat_read] && out_tready;

  logic [SLOTS-1:0] valid_next;
  logic [3:0]       count_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      valid_next[i] = (slot_valid[i] || (allocate && slot_tail[i])) && !(send_beat && slot_head[i]);
    end
    count_next = slot_count + 4'(allocate) - 4'(send_beat);
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_head <= SLOTS'(1);
      slot_tail <= SLOTS'(1);
      slot_count <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_head <= send_beat ? rotate(slot_head) : slot_head;
      slot_tail <= allocate ? rotate(slot_tail) : slot_tail;
      slot_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int port = 0; port < 2; port++) begin
        if (request_hot[port][i]) begin
          slot_need[i][port] <= 1'b0;
        end else if (answer_hot[port][i] && !rd_grant[port]) begin
          slot_need[i][port] <= 1'b1;
        end
        if (arrive_hot[port][i]) begin
          slot_word[i][port] <= rd_data[128*port +: 128];
          slot_got[i][port] <= 1'b1;
        end
      end
      if (allocate && slot_tail[i]) begin
        slot_page[i] <= walk_page;
        slot_first[i] <= walk_first;
        slot_bank[i][0] <= 4'({walk_page[0], beat_pair, 1'b0} + {1'b0, walk_page[4:1]});
        slot_bank[i][1] <= 4'({walk_page[0], beat_pair, 1'b1} + {1'b0, walk_page[4:1]});
        slot_need[i] <= {!beat_last || walk_even, 1'b1};
        slot_got[i] <= {beat_last && !walk_even, 1'b0};
        slot_last[i] <= beat_last;
        slot_end[i] <= beat_pair == 2'd3 || beat_last;
        slot_keep_bytes[i] <= walk_keep_bytes;
        slot_lane[i] <= walk_lane;
        slot_error[i] <= walk_error;
        slot_pages[i] <= walk_pages;
      end
    end
  end

  // Beat registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
      beat_write <= 1'b0;
      beat_read <= 1'b0;
      in_record <= 1'b0;
      rsp_held <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (push && beat_write == 1'(index)) begin
          beat_valid[index] <= 1'b1;
        end else if (take && beat_read == 1'(index)) begin
          beat_valid[index] <= 1'b0;
        end
      end
      beat_write <= beat_write ^ push;
      beat_read <= beat_read ^ take;
      if (push) begin
        in_record <= pick_beat ? !head_last : in_record;
      end
      rsp_held <= (rsp_held && !(push && pick_response)) || (rsp_valid && rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      rsp_word <= rsp_data;
    end
    for (int index = 0; index < 2; index++) begin
      if (push && beat_write == 1'(index)) begin
        if (pick_response) begin
          beat_data[index] <= {192'd0, rsp_word};
          beat_keep[index] <= 32'h0000_00FF;
          beat_user[index] <= 4'b0001;
          beat_last_flag[index] <= 1'b1;
        end else begin
          beat_data[index] <= {head_word[1], head_word[0]};
          for (int group = 0; group < 8; group++) begin
            beat_keep[index][4*group +: 4] <= {4{!head_last || 3'(group) <= head_keep_bytes}};
          end
          beat_user[index] <= {head_lane, head_error, 1'b0};
          beat_last_flag[index] <= head_last;
        end
        beat_response[index] <= pick_response;
        beat_pages[index] <= head_pages;
      end
    end
  end

  // The valid bits go into the beat selects, so the stream shows zeros between beats and the
  // unreset beat registers never reach the outputs.
  logic [1:0] beat_shown;

  assign beat_shown[0] = beat_valid[0] && !beat_read;
  assign beat_shown[1] = beat_valid[1] && beat_read;

  assign out_tdata = ({256{beat_shown[0]}} & beat_data[0]) | ({256{beat_shown[1]}} & beat_data[1]);
  assign out_tkeep = ({32{beat_shown[0]}} & beat_keep[0]) | ({32{beat_shown[1]}} & beat_keep[1]);
  assign out_tuser = ({4{beat_shown[0]}} & beat_user[0]) | ({4{beat_shown[1]}} & beat_user[1]);
  assign out_tlast = (beat_shown[0] && beat_last_flag[0]) || (beat_shown[1] && beat_last_flag[1]);

  // During reset the stream shows no beat, whatever the beat registers hold
  assign out_tvalid = |beat_shown && !rst;

  // Page returns: a record's count once its last beat is taken, a record without keep at its end.
  // Both sums are ready before out_tready, which only chooses between them.
  logic [5:0] count_walked;
  logic [5:0] count_taken;

  always_comb begin
    count_walked = (walk_free && !page_has_next) ? 6'(walk_pages) : 6'd0;
    count_taken = count_walked;
    if (beat_valid[beat_read] && beat_last_flag[beat_read] && !beat_response[beat_read]) begin
      count_taken = count_walked + 6'(beat_pages[beat_read]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= '0;
      free_count <= '0;
    end else begin
      free_valid <= {walk_free, send_beat && head_end};
      free_count <= out_tready ? count_taken : count_walked;
    end
  end

  // Pages read zero between returns, so none is unknown after reset
  always_ff @(posedge clk) begin
    free_page[0] <= (send_beat && head_end) ? head_page : '0;
    free_page[1] <= walk_free ? walk_page : '0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(record.valid && record_count == 5'(RECORDS) && !record_pull))
        else $error("record queue overflow");
      for (int port = 0; port < 2; port++) begin
        assert ((arrive_hot[port] & ~slot_valid) == '0)
          else $error("port %0d word for a free slot", port);
      end
    end
  end
`endif

endmodule
