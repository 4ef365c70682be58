// Record builder: streams each written-back record, metadata word first, as 32-byte beats
//
// Records wait in a 16-entry queue in release order. An allocator walks the head record's page chain,
// reserving a beat slot for each pair of page words and fetching every next page from the
// descriptors while the current page is read. Each cycle the oldest slot still missing its even word
// and the oldest missing its odd word ask the payload buffer for them, so a word that loses its bank
// holds up neither the other word nor later beats. A record without keep walks its chain only to give
// the pages back. A waiting configuration response goes out between records.
module xru_record
  import xru_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // Write-back
  input  record_t         record,
  output logic [4:0]      rec_free,

  // Word reads (port 0 the even word of a pair, port 1 the odd word)
  output logic [1:0]      rd_req,
  output logic [1:0][8:0] rd_page,
  output logic            rd_first,
  output logic [1:0][3:0] rd_bank,
  input  logic [1:0]      rd_grant,
  input  logic [1:0]      rd_valid,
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
  localparam int SLOTS = 6;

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

  // Beat slots
  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0][8:0]        slot_page;
  logic [SLOTS-1:0]             slot_first;
  logic [SLOTS-1:0][1:0][3:0]   slot_bank;
  logic [SLOTS-1:0][1:0]        slot_want;
  logic [SLOTS-1:0][1:0]        slot_wait;
  logic [SLOTS-1:0]             slot_last;
  logic [SLOTS-1:0]             slot_end;
  logic [SLOTS-1:0][2:0]        slot_keep_bytes;
  logic [SLOTS-1:0][1:0]        slot_lane;
  logic [SLOTS-1:0]             slot_error;
  logic [SLOTS-1:0][4:0]        slot_pages;
  logic [SLOTS-1:0][1:0][127:0] slot_word;
  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0]             slot_tail;
  logic [2:0]                   slot_count;

  // Slot pointers are one-hot, so every slot read is an AND-OR
  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] hot);
    return {hot[SLOTS-2:0], hot[SLOTS-1]};
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Oldest slot
  logic             head_valid;
  logic [8:0]       head_page;
  logic [1:0]       head_want;
  logic [1:0]       head_wait;
  logic             head_last;
  logic             head_end;
  logic [2:0]       head_keep_bytes;
  logic [1:0]       head_lane;
  logic             head_error;
  logic [4:0]       head_pages;
  logic [1:0][127:0] head_word;

  always_comb begin
    head_valid = 1'b0;
    head_page = '0;
    head_want = '0;
    head_wait = '0;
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
      head_want = head_want | ({2{slot_head[i]}} & slot_want[i]);
      head_wait = head_wait | ({2{slot_head[i]}} & slot_wait[i]);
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

    allocate = walk_active && walk_keep && slot_count != 3'(SLOTS) &&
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
        if (next_req && next_grant) begin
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
      walk_page <= next_page;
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
        walk_page <= walk_next;
      end
    end
    if (next_valid) begin
      walk_next <= next_page_out;
    end
  end

  assign next_req = walk_active && walk_next_need;
  assign next_page_in = walk_page;

  // Word requests: the oldest slot missing each word
  logic [1:0][SLOTS-1:0] request_hot;
  logic [1:0][SLOTS-1:0] wait_hot;

  // The even word of a record's first beat is the metadata word
  always_comb begin
    rd_first = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      rd_first = rd_first | (request_hot[0][i] & slot_first[i]);
    end
  end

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
        wanting[i] = slot_valid[i] && slot_want[i][port];
      end
      later = wanting & from_head;
      request_hot[port] = (later != '0) ? lowest(later) : lowest(wanting);

      rd_req[port] = wanting != '0;
      rd_page[port] = '0;
      rd_bank[port] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        rd_page[port] = rd_page[port] | ({9{request_hot[port][i]}} & slot_page[i]);
        rd_bank[port] = rd_bank[port] | ({4{request_hot[port][i]}} & slot_bank[i][port]);
      end
    end
  end

  // Output stage
  // out_tready comes late in the cycle, so each register it steers has both next values ready and
  // out_tready only chooses between them.
  logic        rsp_held;
  logic [63:0] rsp_word;
  logic        out_valid;
  logic        out_response;
  logic [4:0]  out_record_pages;
  logic        in_record;
  logic        head_complete;
  logic        pick_response;
  logic        pick_beat;
  logic        load;
  logic        send_beat;

  assign head_complete = head_valid && head_want == 2'b00 && head_wait == 2'b00;
  assign pick_response = !in_record && rsp_held;
  assign pick_beat = !pick_response && head_complete;
  assign load = !out_valid || out_tready;
  assign send_beat = load && pick_beat;
  assign rsp_ready = !rsp_held;

  logic [SLOTS-1:0] valid_kept;
  logic [SLOTS-1:0] valid_sent;
  logic [SLOTS-1:0] head_sent;
  logic [2:0]       count_kept;
  logic [2:0]       count_sent;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      valid_kept[i] = slot_valid[i] || (allocate && slot_tail[i]);
      valid_sent[i] = valid_kept[i] && !(pick_beat && slot_head[i]);
    end
    head_sent = pick_beat ? rotate(slot_head) : slot_head;
    count_kept = slot_count + 3'(allocate);
    count_sent = count_kept - 3'(pick_beat);
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_wait <= '0;
      slot_head <= SLOTS'(1);
      slot_tail <= SLOTS'(1);
      slot_count <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int port = 0; port < 2; port++) begin
          if (rd_grant[port] && request_hot[port][i]) begin
            slot_wait[i][port] <= 1'b1;
          end else if (rd_valid[port] && wait_hot[port][i]) begin
            slot_wait[i][port] <= 1'b0;
          end
        end
      end
      slot_valid <= load ? valid_sent : valid_kept;
      slot_head <= load ? head_sent : slot_head;
      slot_tail <= allocate ? rotate(slot_tail) : slot_tail;
      slot_count <= load ? count_sent : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rd_grant[port]) begin
        wait_hot[port] <= request_hot[port];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int port = 0; port < 2; port++) begin
        if (rd_grant[port] && request_hot[port][i]) begin
          slot_want[i][port] <= 1'b0;
        end
        if (rd_valid[port] && wait_hot[port][i]) begin
          slot_word[i][port] <= rd_data[128*port +: 128];
        end
      end
      if (allocate && slot_tail[i]) begin
        slot_page[i] <= walk_page;
        slot_first[i] <= walk_first;
        slot_bank[i][0] <= 4'({walk_page[0], beat_pair, 1'b0} + {1'b0, walk_page[4:1]});
        slot_bank[i][1] <= 4'({walk_page[0], beat_pair, 1'b1} + {1'b0, walk_page[4:1]});
        slot_want[i] <= {!beat_last || walk_even, 1'b1};
        slot_last[i] <= beat_last;
        slot_end[i] <= beat_pair == 2'd3 || beat_last;
        slot_keep_bytes[i] <= walk_keep_bytes;
        slot_lane[i] <= walk_lane;
        slot_error[i] <= walk_error;
        slot_pages[i] <= walk_pages;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_record <= 1'b0;
      rsp_held <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= pick_response || pick_beat;
        in_record <= pick_beat ? !head_last : in_record;
        rsp_held <= !pick_response && (rsp_held || rsp_valid);
      end else begin
        rsp_held <= rsp_held || rsp_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      rsp_word <= rsp_data;
    end
    if (load) begin
      if (pick_response) begin
        out_tdata <= {192'd0, rsp_word};
        out_tkeep <= 32'h0000_00FF;
        out_tuser <= 4'b0001;
        out_tlast <= 1'b1;
      end else begin
        out_tdata <= {head_word[1], head_word[0]};
        for (int group = 0; group < 8; group++) begin
          out_tkeep[4*group +: 4] <= {4{!head_last || 3'(group) <= head_keep_bytes}};
        end
        out_tuser <= {head_lane, head_error, 1'b0};
        out_tlast <= head_last;
      end
      out_response <= pick_response;
      out_record_pages <= head_pages;
    end
  end

  // During reset the stream shows no beat, whatever the output register holds
  assign out_tvalid = out_valid && !rst;

  // Page returns: a record's count once its last beat is taken, a record without keep at its end
  logic [5:0] count_walked;
  logic [5:0] count_taken;
  logic       record_taken;

  always_comb begin
    count_walked = (walk_free && !page_has_next) ? 6'(walk_pages) : 6'd0;
    count_taken = count_walked + 6'(out_record_pages);
    record_taken = out_valid && out_tlast && !out_response;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= '0;
      free_count <= '0;
    end else begin
      free_valid <= {walk_free, send_beat && head_end};
      free_count <= (record_taken && out_tready) ? count_taken : count_walked;
    end
  end

  always_ff @(posedge clk) begin
    free_page[0] <= head_page;
    free_page[1] <= walk_page;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(record.valid && record_count == 5'(RECORDS) && !record_pull))
        else $error("record queue overflow");
    end
  end
`endif

endmodule
