// Lane frame queue: complete frames of one lane, oldest first, with the head's first header words loaded
//
// The three oldest frames sit in registers; any later ones are linked through the descriptor of each
// frame's last page, which holds the following frame's first page, stamp and frame information, and
// are read back into the registers ahead of need. The head shows as valid once the payload buffer has
// loaded its words 1 to 4 and the next frame's stamp is in the registers, so after a pop the merge
// always sees the new oldest stamp at once. Descriptor grants come a cycle after the request and read
// data three cycles after.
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

  // Frames in registers, oldest first; slot 0 is the head
  localparam int HELD = 3;

  typedef struct packed {
    logic [HELD-1:0]   valid;
    frame_t [HELD-1:0] frames;
    logic              linked;
    logic              head_load;
    logic              link_post;
  } state_t;

  logic [HELD-1:0]   held_valid;
  frame_t [HELD-1:0] held_frames;
  logic              linked;
  state_t            state;
  state_t            state_next;
  /* verilator lint_off UNUSEDSIGNAL */
  state_t            state_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][127:0] head_words;
  logic              head_loaded;
  logic              head_valid;
  logic [8:0]        tail_page;
  logic [8:0]        tail_last;
  logic              read_wait;
  logic              read_link;
  logic              read_bank;
  logic              request_link;
  logic              request_bank;

  frame_t done_frame;
  logic   done_take;
  logic   head_busy;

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

  always_comb begin
    state.valid = held_valid;
    state.frames = held_frames;
    state.linked = linked;
    state.head_load = 1'b0;
    state.link_post = 1'b0;
  end

  assign head_busy = held_valid[0];

  // Head
  logic pop;

  assign pop = head_pop && head_valid;

  always_comb begin
    head.valid = head_valid;
    head.page = held_frames[0].page;
    head.stamp = held_frames[0].stamp;
    head.length = held_frames[0].length;
    head.crc_ok = held_frames[0].crc_ok;
    head.end_code = held_frames[0].end_code;
    head.sof_code = held_frames[0].sof_code;
    head.words = head_words;
  end

  assign busy = head_busy;
  assign busy_stamp = held_frames[0].stamp;

  // Descriptor reads, for the newest frame in the registers while more are linked behind it and a
  // register is free: its last page from its first-page row if not known, then the following frame
  // from its link row, once no queued link write is aimed at that row. The head is therefore never
  // left waiting for a read once a later frame is in the registers.
  logic       read_last;
  logic       read_next;
  logic       link_hazard;
  logic [8:0] newest_page;
  logic [8:0] newest_last;
  logic       newest_known;

  always_comb begin
    newest_page = held_frames[0].page;
    newest_last = held_frames[0].last;
    newest_known = held_frames[0].last_known;
    for (int i = 1; i < HELD; i++) begin
      if (held_valid[i]) begin
        newest_page = held_frames[i].page;
        newest_last = held_frames[i].last;
        newest_known = held_frames[i].last_known;
      end
    end
  end

  assign link_hazard = (link_queued[0] && link_row[0] == newest_last) ||
                       (link_queued[1] && link_row[1] == newest_last);

  always_comb begin
    logic room;

    room = head_busy && linked && !held_valid[HELD-1] && !read_wait;
    read_last = room && !newest_known;
    read_next = room && newest_known && !link_hazard;
    dread_valid = read_last || read_next;
    dread_page = read_last ? newest_page : newest_last;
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

  // Queue update: pop, then a returning read, then the frame end, which joins the registers while
  // none is linked and one is free, and is linked behind the tail otherwise
  function automatic state_t advance(input state_t current, input logic popped, input logic returned,
                                     input logic returned_link, input frame_t returned_frame,
                                     input logic [8:0] returned_last, input logic [8:0] last_page,
                                     input logic ended, input frame_t ended_frame);
    state_t next;
    int     count;

    next = current;
    next.head_load = 1'b0;
    next.link_post = 1'b0;

    if (popped) begin
      for (int i = 0; i < HELD - 1; i++) begin
        next.frames[i] = current.frames[i + 1];
        next.valid[i] = current.valid[i + 1];
      end
      next.valid[HELD-1] = 1'b0;
      next.head_load = current.valid[1];
    end

    count = 0;
    for (int i = 0; i < HELD; i++) begin
      count = count + int'(next.valid[i]);
    end

    // A read is only made with a register free, and a pop never empties the frame a last-page read
    // is for, so the two bounds below always hold
    if (returned && returned_link && count < HELD) begin
      next.valid[count] = 1'b1;
      next.frames[count] = returned_frame;
      next.linked = returned_frame.page != last_page;
      count = count + 1;
    end

    if (returned && !returned_link && count > 0) begin
      next.frames[count - 1].last = returned_last;
      next.frames[count - 1].last_known = 1'b1;
    end

    if (ended) begin
      if (!next.linked && count < HELD) begin
        next.valid[count] = 1'b1;
        next.frames[count] = ended_frame;
        if (count == 0) begin
          next.head_load = 1'b1;
        end
      end else begin
        next.link_post = 1'b1;
        next.linked = 1'b1;
      end
    end
    return next;
  endfunction

  logic head_load;
  logic link_post;

  // A granted link leaves the queue in this cycle, so a frame end can take its place
  assign done_ready = !link_queued[1] || link_grant;
  assign done_take = done_valid && done_ready;

  always_comb begin
    state_next = advance(state, pop, dread_done, read_link, read_frame, read_row[17:9], tail_page, done_take, done_frame);
    state_held = advance(state, 1'b0, dread_done, read_link, read_frame, read_row[17:9], tail_page, done_take, done_frame);
    head_load = state_next.head_load;
    link_post = state_next.link_post;
  end

  // A new head asks for its words in the cycle it is chosen
  assign load_start = head_load;
  assign load_page = state_next.frames[0].page;
  assign load_mask = word_mask(state_next.frames[0].length);

  // Head valid of the next cycle, worked out without the pop; a popped head is replaced by one
  // still to load
  logic head_ready_next;

  always_comb begin
    logic held_loaded;

    held_loaded = state_held.head_load ? word_mask(state_held.frames[0].length) == 4'd0 : (head_loaded || load_done);
    head_ready_next = state_held.valid[0] && held_loaded && (state_held.valid[1] || !state_held.linked);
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
      held_valid <= '0;
      linked <= 1'b0;
      head_loaded <= 1'b0;
      head_valid <= 1'b0;
      read_wait <= 1'b0;
      link_queued <= '0;
    end else begin
      held_valid <= state_next.valid;
      linked <= state_next.linked;
      if (head_load) begin
        head_loaded <= load_mask == 4'd0;
      end else if (load_done) begin
        head_loaded <= 1'b1;
      end
      head_valid <= !pop && head_ready_next;
      if (dread_grant) begin
        read_wait <= 1'b1;
      end else if (dread_done) begin
        read_wait <= 1'b0;
      end
      link_queued <= link_queued_next;
    end
  end

  always_ff @(posedge clk) begin
    held_frames <= state_next.frames;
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
      assert (!(dread_done && !read_link && state_next.valid == '0))
        else $error("last-page read with no frame to take it");
      assert (!(head_load && load_capture != '0))
        else $error("new head while header words still arrive");
    end
  end
`endif

endmodule
