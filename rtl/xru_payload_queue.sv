// Lane frame queue: complete frames of one lane, oldest first, with the head's first header words loaded
//
// The two oldest frames sit in registers (head and next); any later ones are linked through the
// descriptor of each frame's last page, which holds the following frame's first page, stamp and
// frame information. The head shows as valid once the payload buffer has loaded its words 1 to 4 and
// the next frame's stamp is in the registers, so after a pop the merge always sees the new oldest
// stamp at once. Descriptor grants come a cycle after the request and read data three cycles after.
module xru_payload_queue
  import xru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Frame ends from the page writer
  input  logic                 done_valid,
  output logic                 done_ready,
  input  logic [8:0]           done_page,
  input  logic [8:0]           done_last,
  input  logic [31:0]          done_stamp,
  input  logic [11:0]          done_length,
  input  logic                 done_crc_ok,
  input  logic [2:0]           done_end,
  input  logic [2:0]           done_sof,

  // Merge
  output lane_head_t           head,
  input  logic                 head_pop,
  output logic                 busy,
  output logic [31:0]          busy_stamp,

  // Header loads: a new head asks for the words its length covers in the cycle it is chosen (port 0
  // carries words 1 and 3, port 1 words 2 and 4), and each word arrives with its capture strobe
  output logic                 load_start,
  output logic [8:0]           load_page,
  output logic [3:0]           load_mask,
  input  logic [3:0]           load_capture,
  input  logic [255:0]         load_data,
  input  logic                 load_done,

  // Descriptors
  output logic [1:0]           link_queued,
  output logic [1:0][8:0]      link_row,
  output logic [1:0][63:0]     link_row_data,
  input  logic                 link_grant,
  output logic                 dread_valid,
  output logic [8:0]           dread_page,
  input  logic                 dread_grant,
  input  logic                 dread_done,
  input  logic [1:0][63:0]     desc_rdata
);

  typedef struct packed {
    logic [8:0]  page;
    logic [8:0]  last;
    logic        last_known;
    logic [31:0] stamp;
    logic [11:0] length;
    logic        crc_ok;
    logic [2:0]  end_code;
    logic [2:0]  sof_code;
  } frame_t;

  // A frame of up to 112 bytes fits in its first page beside the metadata word
  function automatic logic single_page(input logic [11:0] length);
    return length <= 12'd112;
  endfunction

  // Words 1 to 4 that hold frame bytes
  function automatic logic [3:0] word_mask(input logic [11:0] length);
    logic [8:0] words;
    words = 9'((length + 12'd15) >> 4);
    return {words >= 9'd4, words >= 9'd3, words >= 9'd2, words >= 9'd1};
  endfunction

  logic              head_busy;
  frame_t            head_frame;
  logic [3:0][127:0] head_words;
  logic              head_loaded;
  logic              head_valid;
  logic              next_valid;
  frame_t            next_frame;
  logic              linked;
  logic [8:0]        tail_page;
  logic [8:0]        tail_last;
  logic              read_wait;
  logic              read_link;
  logic              read_bank;
  logic              request_link;
  logic              request_bank;

  frame_t done_frame;
  logic   done_take;

  always_comb begin
    done_frame.page = done_page;
    done_frame.last = done_last;
    done_frame.last_known = 1'b1;
    done_frame.stamp = done_stamp;
    done_frame.length = done_length;
    done_frame.crc_ok = done_crc_ok;
    done_frame.end_code = done_end;
    done_frame.sof_code = done_sof;
  end

  // Head
  logic pop;

  assign pop = head_pop && head_valid;

  always_comb begin
    head.valid = head_valid;
    head.page = head_frame.page;
    head.stamp = head_frame.stamp;
    head.length = head_frame.length;
    head.crc_ok = head_frame.crc_ok;
    head.end_code = head_frame.end_code;
    head.sof_code = head_frame.sof_code;
    head.words = head_words;
  end

  assign busy = head_busy;
  assign busy_stamp = head_frame.stamp;


  // Descriptor reads: the head's last page from its first-page row, then the next frame from the
  // head's link row, once no queued link write is aimed at that row.
  logic read_last;
  logic read_next;
  logic link_hazard;

  assign link_hazard = (link_queued[0] && link_row[0] == head_frame.last) ||
                       (link_queued[1] && link_row[1] == head_frame.last);

  always_comb begin
    read_last = head_busy && linked && !next_valid && !head_frame.last_known && !read_wait;
    read_next = head_busy && linked && !next_valid && head_frame.last_known && !read_wait && !link_hazard;
    dread_valid = read_last || read_next;
    dread_page = read_last ? head_frame.page : head_frame.last;
  end

  logic [57:0] read_row;
  frame_t      read_frame;

  always_comb begin
    read_row = desc_rdata[read_bank][57:0];
    read_frame.page = read_row[8:0];
    read_frame.stamp = read_row[40:9];
    read_frame.length = {read_row[50:41], 2'b00};
    read_frame.end_code = read_row[53:51];
    read_frame.crc_ok = read_row[54];
    read_frame.sof_code = read_row[57:55];
    read_frame.last = read_row[8:0];
    read_frame.last_known = single_page(read_frame.length);
  end

  // Queue update: pop, then a returning link read, then the frame end. A pop never meets a
  // returning read, because a read is only made while the head waits for its next frame.
  logic   head_busy_next;
  frame_t head_frame_next;
  logic   head_load;
  logic   next_valid_next;
  frame_t next_frame_next;
  logic   linked_next;
  logic   link_post;

  // A granted link leaves the queue in this cycle, so a frame end can take its place
  assign done_ready = !link_queued[1] || link_grant;
  assign done_take = done_valid && done_ready;

  always_comb begin
    head_busy_next = head_busy;
    head_frame_next = head_frame;
    head_load = 1'b0;
    next_valid_next = next_valid;
    next_frame_next = next_frame;
    linked_next = linked;
    link_post = 1'b0;

    if (pop) begin
      head_busy_next = next_valid;
      head_frame_next = next_frame;
      head_load = next_valid;
      next_valid_next = 1'b0;
    end

    if (dread_done && read_link) begin
      next_valid_next = 1'b1;
      next_frame_next = read_frame;
      linked_next = read_frame.page != tail_page;
    end

    if (dread_done && !read_link) begin
      head_frame_next.last = read_row[17:9];
      head_frame_next.last_known = 1'b1;
    end

    if (done_take) begin
      if (!head_busy_next) begin
        head_busy_next = 1'b1;
        head_frame_next = done_frame;
        head_load = 1'b1;
      end else if (!next_valid_next && !linked_next) begin
        next_valid_next = 1'b1;
        next_frame_next = done_frame;
      end else begin
        link_post = 1'b1;
        linked_next = 1'b1;
      end
    end
  end

  // A new head asks for its words in the cycle it is chosen
  assign load_start = head_load;
  assign load_page = head_frame_next.page;
  assign load_mask = word_mask(head_frame_next.length);

  // Head valid of the next cycle, without a pop; a popped head is replaced by one still to load
  logic head_ready_next;

  always_comb begin
    logic held_busy;
    logic held_next;
    logic held_linked;
    logic held_loaded;

    held_next = next_valid || (dread_done && read_link);
    held_linked = (dread_done && read_link) ? read_frame.page != tail_page : linked;
    held_busy = head_busy || done_take;
    held_loaded = head_busy ? (head_loaded || load_done) : word_mask(done_length) == 4'd0;
    if (done_take && head_busy && (held_next || held_linked)) begin
      held_linked = 1'b1;
    end else if (done_take && head_busy) begin
      held_next = 1'b1;
    end
    head_ready_next = held_busy && held_loaded && (held_next || !held_linked);
  end

  // Link queue: a granted head leaves, a new link joins behind what stays
  logic [1:0]       link_queued_next;
  logic [1:0][8:0]  link_row_next;
  logic [1:0][63:0] link_row_data_next;

  always_comb begin
    logic [1:0] kept;

    link_row_next = link_row;
    link_row_data_next = link_row_data;
    kept = link_queued;
    if (link_grant) begin
      kept = {1'b0, link_queued[1]};
      link_row_next[0] = link_row[1];
      link_row_data_next[0] = link_row_data[1];
    end
    link_queued_next = kept;
    if (link_post) begin
      if (!kept[0]) begin
        link_queued_next[0] = 1'b1;
        link_row_next[0] = tail_last;
        link_row_data_next[0] = {6'd0, done_sof, done_crc_ok, done_end, done_length[11:2], done_stamp, done_page};
      end else begin
        link_queued_next[1] = 1'b1;
        link_row_next[1] = tail_last;
        link_row_data_next[1] = {6'd0, done_sof, done_crc_ok, done_end, done_length[11:2], done_stamp, done_page};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_busy <= 1'b0;
      head_loaded <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      linked <= 1'b0;
      read_wait <= 1'b0;
      link_queued <= '0;
    end else begin
      head_busy <= head_busy_next;
      if (head_load) begin
        head_loaded <= word_mask(head_frame_next.length) == 4'd0;
      end else if (load_done) begin
        head_loaded <= 1'b1;
      end
      head_valid <= !pop && head_ready_next;
      next_valid <= next_valid_next;
      linked <= linked_next;
      if (dread_grant) begin
        read_wait <= 1'b1;
      end else if (dread_done) begin
        read_wait <= 1'b0;
      end
      link_queued <= link_queued_next;
    end
  end

  always_ff @(posedge clk) begin
    head_frame <= head_frame_next;
    next_frame <= next_frame_next;
    request_link <= read_next;
    request_bank <= dread_page[0];
    if (dread_grant) begin
      read_link <= request_link;
      read_bank <= request_bank;
    end
    if (done_take) begin
      tail_page <= done_page;
      tail_last <= done_last;
    end
    link_row <= link_row_next;
    link_row_data <= link_row_data_next;
    for (int word = 0; word < 4; word++) begin
      if (load_capture[word]) begin
        head_words[word] <= load_data[128*(word % 2) +: 128];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(head_pop && !head_valid))
        else $error("pop of a head that is not valid");
      assert (!(link_post && link_queued[1] && !link_grant))
        else $error("link write lost");
      assert (!(pop && dread_done))
        else $error("pop while a descriptor read returns");
      assert (!(head_load && load_capture != '0))
        else $error("new head while header words still arrive");
    end
  end
`endif

endmodule
