// Lane unit testbench: four lanes on their own clocks against a word-level model
module tb_xru_lane;

  localparam int LANES = 4;
  localparam int MAX_WORDS = 535;

  // A frame is excused from an exact match when a disturbance window meets its span,
  // taken from its SOF to this long after its end (the lane pipeline and the reader).
  localparam real POST_MARGIN = 40000.0;

  // Word 0 of a generated frame: lane, kind and serial
  localparam int KIND_PLAIN = 0;
  localparam int KIND_ALIGN = 1;
  localparam int KIND_PAUSE = 2;

  // Fill and malformed ordered sets
  localparam bit [31:0] IDLE = 32'hB5B595BC;
  localparam bit [31:0] R_RDY = 32'h4A4A95BC;
  localparam bit [31:0] ARB_FF = 32'hFFFF94BC;
  localparam bit [31:0] NOS = 32'hBFBF55BC;
  localparam bit [31:0] BAD_K = 32'h5858B53C;
  localparam bit [31:0] BAD_PAIR = 32'h5958B5BC;

  localparam bit [7:0] SOF_BYTE [8] = '{8'h58, 8'h55, 8'h35, 8'h56, 8'h36, 8'h17, 8'h57, 8'h37};

  // ------------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------------

  class packet_c;
    bit [32:0] words[$];
    realtime   start_time;
    bit        align;
  endclass

  class frame_c;
    int        sof_code;
    bit [31:0] words[$];
    int        end_code;
    bit        crc_ok;
    bit        cut;
    realtime   t_sof;
    realtime   t_end;
    realtime   t_shown;
    longint    last_cycle;
    longint    stamp;
  endclass

  // ------------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------------

  int passed;
  int failed;
  bit monitor_on = 1'b0;
  bit timed_out [LANES];
  int seen_full;
  int seen_dropped;
  int seen_partial;
  int seen_cut;
  int seen_two;

  function automatic void fail(string message);
    failed++;
    $display("%t FAIL %s", $realtime, message);
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  // ------------------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------------------

  bit          core_osc;
  bit          core_gate = 1'b1;
  bit          core_run = 1'b1;
  wire         core_clk = core_osc & core_gate;
  logic        core_rst = 1'b1;
  logic        start = 1'b0;
  logic [31:0] now = 32'd0;

  // Half periods of lanes 0 and 2 at +100 ppm, lanes 1 and 3 at -100 ppm
  localparam real RX_HALF [LANES] = '{1176.1176, 1175.8824, 1176.1176, 1175.8824};
  bit          rx_run [LANES];
  logic        rx_rst_n [LANES];

  xru_pkg::lane_entry_t entry [LANES];
  logic        lane_reset [LANES];
  logic        in_service [LANES];

  // Probes
  logic        probe_write [LANES];
  logic        probe_write_first [LANES];
  logic [5:0]  probe_wr_gray [LANES];
  logic [5:0]  probe_rd_gray [LANES];
  logic [5:0]  probe_wr_seen [LANES];
  logic        probe_read [LANES];
  logic [5:0]  probe_read_ptr [LANES];

  initial begin
    forever begin
      #454.5;
      core_osc = ~core_osc;
    end
  end

  always @(negedge core_osc) begin
    core_gate <= core_run;
  end

  always @(posedge core_clk) begin
    now <= now + 32'd1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bit           osc;
    bit           gate = 1'b1;
    wire          clk = osc & gate;
    logic [127:0] rx_data = '0;
    logic [3:0]   rx_ctrl = '0;
    logic         rx_valid = 1'b0;

    // Random phase, then the lane's own period
    initial begin
      repeat ($urandom_range(2351)) #1;
      repeat ($urandom_range(999)) #0.001;
      forever begin
        #(RX_HALF[lane]);
        osc = ~osc;
      end
    end

    always @(negedge osc) begin
      gate <= rx_run[lane];
    end

    xru_lane #(
      .LANE(lane)
    ) u_lane (
      .rx_clk    (clk),
      .rx_rst_n  (rx_rst_n[lane]),
      .rx_data   (rx_data),
      .rx_ctrl   (rx_ctrl),
      .rx_valid  (rx_valid),
      .core_clk  (core_clk),
      .core_rst  (core_rst),
      .scan_en   (1'b0),
      .now       (now),
      .start     (start),
      .entry     (entry[lane]),
      .lane_reset(lane_reset[lane]),
      .in_service(in_service[lane])
    );

    assign probe_write[lane] = u_lane.write;
    assign probe_write_first[lane] = u_lane.write_entry[128];
    assign probe_wr_gray[lane] = u_lane.wr_gray_q;
    assign probe_rd_gray[lane] = u_lane.rd_gray_q;
    assign probe_wr_seen[lane] = u_lane.wr_gray_seen;
    assign probe_read[lane] = u_lane.read;
    assign probe_read_ptr[lane] = u_lane.read_ptr;

    // The reader throws an entry away only after it has closed the entry's frame on a
    // timeout. Anything else it drops, but for the marker of a dropped frame, was written
    // for a frame the write side had cut.
    always @(posedge core_clk) begin
      if (monitor_on && !lane_reset[lane] && u_lane.u_reader.fetched_q && !u_lane.u_reader.take
          && !u_lane.u_reader.status_marker && !timed_out[lane]) begin
        fail($sformatf("lane %0d: the reader dropped an entry of a frame it had not closed", lane));
      end
    end

    // Coverage of the rare paths
    always @(posedge clk) begin
      if (!u_lane.rx_reset) begin
        seen_full += int'(u_lane.full && u_lane.u_rx.head_valid);
        seen_dropped += int'(u_lane.u_rx.u_realign.walk.drops);
        seen_partial += int'(u_lane.u_rx.u_realign.flush);
        seen_cut += int'(u_lane.u_rx.u_realign.walk.mark);
        seen_two += int'(u_lane.u_rx.u_realign.walk.count >= 3'd2);
      end
    end

    // Driver, write monitor and Gray check on the lane clock
    logic [5:0] last_wr_gray;

    always @(posedge clk) begin
      bit [127:0] data;
      bit [3:0]   ctrl;
      bit         valid;
      rx_edge(lane, data, ctrl, valid);
      rx_data <= data;
      rx_ctrl <= ctrl;
      rx_valid <= valid;
      if (monitor_on && probe_wr_gray[lane] != last_wr_gray && !lane_reset[lane] && $countones(probe_wr_gray[lane] ^ last_wr_gray) != 1) begin
        fail($sformatf("lane %0d: wr_gray_q moved %b -> %b", lane, last_wr_gray, probe_wr_gray[lane]));
      end
      last_wr_gray <= probe_wr_gray[lane];
    end
  end

  // ------------------------------------------------------------------------------
  // Words and frames
  // ------------------------------------------------------------------------------

  function automatic bit [31:0] sof_word(int code);
    return {SOF_BYTE[code], SOF_BYTE[code], 8'hB5, 8'hBC};
  endfunction

  function automatic bit [31:0] eof_word(int end_code, bit other_disparity);
    bit [7:0] byte1;
    bit [7:0] code_byte;
    case (end_code)
      0: begin
        byte1 = other_disparity ? 8'hB5 : 8'h95;
        code_byte = 8'hD5;
      end
      1: begin
        byte1 = other_disparity ? 8'hB5 : 8'h95;
        code_byte = 8'h75;
      end
      2: begin
        byte1 = other_disparity ? 8'hAA : 8'h8A;
        code_byte = 8'hD5;
      end
      default: begin
        byte1 = other_disparity ? 8'hB5 : 8'h95;
        code_byte = 8'hF5;
      end
    endcase
    return {code_byte, code_byte, byte1, 8'hBC};
  endfunction

  // Bytewise CRC-32 of IEEE 802.3, byte 0 of each word first
  function automatic bit [31:0] crc_bytes(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc_words(bit [31:0] words[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (words[index]) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        crc = crc_bytes(crc, words[index][8*byte_index +: 8]);
      end
    end
    return ~crc;
  endfunction

  function automatic void add_word(packet_c packet, bit ctrl, bit [31:0] value);
    packet.words.push_back({ctrl, value});
  endfunction

  function automatic bit [31:0] frame_id(int lane, int kind, int serial);
    return {2'(lane), 2'(kind), 28'(serial)};
  endfunction

  // SOF, words, optional EOF. The last word is the CRC unless bad_crc flips a bit of it.
  function automatic void add_frame(packet_c packet, int lane, int kind, int serial, int length, int sof_code,
                                    int end_code, bit bad_crc, int fill_at);
    bit [31:0] body[$];
    bit [31:0] crc;
    if (length >= 2) begin
      body.push_back(frame_id(lane, kind, serial));
    end
    while (body.size() + 1 < length) begin
      body.push_back($urandom);
    end
    crc = crc_words(body);
    if (bad_crc) begin
      crc = crc ^ 32'h00010000;
    end
    if (length >= 1) begin
      body.push_back(crc);
    end
    add_word(packet, 1'b1, sof_word(sof_code));
    foreach (body[index]) begin
      if (index == fill_at) begin
        add_word(packet, 1'b1, R_RDY);
      end
      add_word(packet, 1'b0, body[index]);
    end
    if (end_code < 4) begin
      add_word(packet, 1'b1, eof_word(end_code, 1'($urandom_range(1))));
    end
  endfunction

  // Words between frames: fills, malformed ordered sets and stray data words
  function automatic void add_gap(packet_c packet, int count, bit stray);
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(stray ? 6 : 5))
        0: add_word(packet, 1'b1, IDLE);
        1: add_word(packet, 1'b1, R_RDY);
        2: add_word(packet, 1'b1, ARB_FF);
        3: add_word(packet, 1'b1, NOS);
        4: add_word(packet, 1'b1, BAD_K);
        5: add_word(packet, 1'b1, BAD_PAIR);
        default: add_word(packet, 1'b0, $urandom);
      endcase
    end
  endfunction

  function automatic int pick_length();
    case ($urandom_range(9))
      0: return $urandom_range(0, 3);
      1, 2: return $urandom_range(4, 9);
      3, 4, 5: return $urandom_range(7, 20);
      6, 7: return $urandom_range(20, 64);
      8: return $urandom_range(64, 160);
      default: return 4 * $urandom_range(2, 12) + 1;
    endcase
  endfunction

  function automatic int pick_end();
    case ($urandom_range(9))
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      default: return 0;
    endcase
  endfunction

  // ------------------------------------------------------------------------------
  // Lane driver and model
  // ------------------------------------------------------------------------------

  // The driver takes four words a beat from the lane's packets, and a model fed with
  // the same words delimits the frames and predicts the edge of each first write.
  packet_c packets [LANES][$];
  packet_c current [LANES];
  int      current_index [LANES];
  int      gap_permille [LANES];
  longint  edge_count [LANES];

  // Delimited frames, as the core side must show them
  frame_c  model_open [LANES];
  frame_c  expected [LANES][$];

  // Entry write schedule: push step of each entry, and the edge of each first write
  bit      schedule_on [LANES];
  bit      schedule_lost [LANES];
  int      group_fill [LANES];
  longint  group_beat [LANES];
  bit      group_first [LANES];
  longint  sof_beat [LANES];
  int      sof_slot [LANES];
  longint  write_free [LANES];
  longint  last_step [LANES];
  longint  pending_writes [LANES][$];
  longint  first_writes [LANES][$];
  int      first_slots [LANES][$];
  int      first_latency [LANES][$];
  bit      first_backlog [LANES][$];
  bit      first_gapped [LANES][$];
  bit      gapped [LANES];
  int      latency_table [4][8];
  int      overflows;

  function automatic bit [32:0] next_word(int lane, realtime slot_time, int slot);
    bit [32:0] word;
    if (current[lane] == null && packets[lane].size() > 0) begin
      if (packets[lane][0].start_time <= slot_time && (!packets[lane][0].align || slot == 0)) begin
        current[lane] = packets[lane].pop_front();
        current_index[lane] = 0;
      end
    end
    if (current[lane] == null) begin
      return {1'b1, IDLE};
    end
    word = current[lane].words[current_index[lane]];
    current_index[lane]++;
    if (current_index[lane] == current[lane].words.size()) begin
      current[lane] = null;
    end
    return word;
  endfunction

  function automatic void classify(bit [31:0] value, output int kind, output int code);
    bit [7:0] byte1 = value[15:8];
    bit [7:0] byte2 = value[23:16];
    kind = 0;
    code = 0;
    if (value[7:0] != 8'hBC || byte2 != value[31:24]) begin
      return;
    end
    if (byte1 == 8'hB5) begin
      for (int index = 0; index < 8; index++) begin
        if (SOF_BYTE[index] == byte2) begin
          kind = 1;
          code = index;
          return;
        end
      end
    end
    if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'hD5) begin
      kind = 2;
      code = 0;
    end else if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'h75) begin
      kind = 2;
      code = 1;
    end else if ((byte1 == 8'h8A || byte1 == 8'hAA) && byte2 == 8'hD5) begin
      kind = 2;
      code = 2;
    end else if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'hF5) begin
      kind = 2;
      code = 3;
    end
  endfunction

  // One entry leaves the realigner at this step; the queue writes one a cycle, the
  // first three edges after the step. A first entry that does not end its frame needs
  // room for one more entry of its frame in the four-entry queue.
  function automatic void schedule_entry(int lane, longint step, bit final_entry);
    longint write_edge;
    last_step[lane] = step;
    write_edge = step + 3;
    if (write_free[lane] > write_edge) begin
      write_edge = write_free[lane];
    end
    write_free[lane] = write_edge + 1;
    while (pending_writes[lane].size() > 0 && pending_writes[lane][0] < step + 3) begin
      void'(pending_writes[lane].pop_front());
    end
    pending_writes[lane].push_back(write_edge);
    if (pending_writes[lane].size() > ((group_first[lane] && !final_entry) ? 3 : 4) && !schedule_lost[lane]) begin
      schedule_lost[lane] = 1'b1;
      overflows++;
      open_window(lane);
    end
    if (group_first[lane]) begin
      first_writes[lane].push_back(write_edge);
      first_slots[lane].push_back(sof_slot[lane]);
      first_latency[lane].push_back(int'(write_edge - sof_beat[lane]));
      first_backlog[lane].push_back(write_edge != step + 3);
      first_gapped[lane].push_back(gapped[lane]);
      group_first[lane] = 1'b0;
    end
  endfunction

  // A full entry goes in the beat in which it fills. It is the last one when the frame ends
  // in that beat or with the first event of the next, else an entry of no words follows.
  function automatic void schedule_end(int lane, longint beat);
    if (group_fill[lane] == 4) begin
      schedule_entry(lane, group_beat[lane], beat <= group_beat[lane] + 1);
      if (beat > group_beat[lane] + 1) begin
        schedule_entry(lane, beat, 1'b1);
      end
    end else begin
      schedule_entry(lane, beat, 1'b1);
    end
  endfunction

  // Words of an unfinished first entry go in a beat after the SOF beat that makes no entry,
  // once the queue has written all before it
  function automatic void schedule_flush(int lane, longint beat);
    if (schedule_on[lane] && model_open[lane] != null && group_first[lane] && beat > sof_beat[lane]
        && group_fill[lane] > 0 && group_fill[lane] < 4 && last_step[lane] != beat && write_free[lane] <= beat + 3) begin
      schedule_entry(lane, beat, 1'b0);
    end
  endfunction

  function automatic void model_close(int lane, int end_code, realtime t, longint beat);
    frame_c frame = model_open[lane];
    frame.end_code = end_code;
    frame.t_end = t;
    frame.crc_ok = (end_code < 4) && (frame.words.size() > 0) && (crc_words(frame.words) == 32'h2144DF1C);
    expected[lane].push_back(frame);
    model_open[lane] = null;
    if (schedule_on[lane]) begin
      schedule_end(lane, beat);
    end
  endfunction

  function automatic void model_word(int lane, bit [32:0] word, realtime t, longint beat, int slot);
    int kind;
    int code;
    if (!word[32]) begin
      if (model_open[lane] == null) begin
        return;
      end
      if (model_open[lane].words.size() == MAX_WORDS) begin
        model_close(lane, 4, t, beat);
        return;
      end
      model_open[lane].words.push_back(word[31:0]);
      if (schedule_on[lane]) begin
        if (group_fill[lane] == 4) begin
          schedule_entry(lane, group_beat[lane], 1'b0);
          group_fill[lane] = 0;
        end
        group_fill[lane]++;
        if (group_fill[lane] == 4) begin
          group_beat[lane] = beat;
        end
      end
      return;
    end
    classify(word[31:0], kind, code);
    // A fill word before the first entry is settled holds it back by a slot
    if (kind == 0 && model_open[lane] != null && group_first[lane]) begin
      gapped[lane] = 1'b1;
    end
    if (kind == 1) begin
      if (model_open[lane] != null) begin
        model_close(lane, 4, t, beat);
      end
      model_open[lane] = new();
      model_open[lane].sof_code = code;
      model_open[lane].t_sof = t;
      group_fill[lane] = 0;
      group_first[lane] = 1'b1;
      gapped[lane] = 1'b0;
      sof_beat[lane] = beat;
      sof_slot[lane] = slot;
    end else if (kind == 2 && model_open[lane] != null) begin
      model_close(lane, code, t, beat);
    end
  endfunction

  // Called on every edge of a lane clock
  function automatic void rx_edge(int lane, output bit [127:0] data, output bit [3:0] ctrl, output bit valid);
    bit [32:0]  word;

    edge_count[lane]++;

    // First entry written on this edge
    if (probe_write[lane] && probe_write_first[lane] && schedule_on[lane]) begin
      if (first_writes[lane].size() == 0) begin
        fail($sformatf("lane %0d: first entry written with no SOF behind it", lane));
      end else begin
        longint expected_edge = first_writes[lane].pop_front();
        int slot = first_slots[lane].pop_front();
        int latency = first_latency[lane].pop_front();
        bit backlog = first_backlog[lane].pop_front();
        bit late_words = first_gapped[lane].pop_front();
        if (!schedule_lost[lane]) begin
          if (edge_count[lane] != expected_edge) begin
            fail($sformatf("lane %0d: first entry of an SOF in word %0d written at edge %0d, expected %0d",
                           lane, slot, edge_count[lane], expected_edge));
          end else begin
            pass();
            if (!late_words && latency >= 0 && latency < 8) begin
              latency_table[slot][latency]++;
            end
          end
          // Words held back by the lane itself (valid low) delay the entry by as much
          if (!backlog && !late_words && latency != 4 && latency != 3) begin
            fail($sformatf("lane %0d: first entry %0d cycles after its SOF beat in word %0d with the queue empty", lane, latency, slot));
          end
        end
      end
    end

    // Next beat
    valid = $urandom_range(999) >= gap_permille[lane];
    if (!valid && group_first[lane]) begin
      gapped[lane] = 1'b1;
    end
    data = {$urandom, $urandom, $urandom, $urandom};
    ctrl = 4'($urandom);
    if (valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        word = next_word(lane, $realtime + slot * RX_HALF[lane] / 2.0, slot);
        data[32*slot +: 32] = word[31:0];
        ctrl[slot] = word[32];
        model_word(lane, word, $realtime, edge_count[lane] + 1, slot);
      end
    end
    schedule_flush(lane, edge_count[lane] + 1);
  endfunction

  // ------------------------------------------------------------------------------
  // Core side monitor
  // ------------------------------------------------------------------------------

  frame_c  assembling [LANES];
  frame_c  observed [LANES][$];
  realtime window_begin [LANES][$];
  realtime window_end [LANES][$];
  int      timeouts_seen;
  int      markers_seen;
  int      held [LANES];
  int      align_stamp [64][LANES];
  int      align_rounds;
  int      align_worst;
  bit [31:0] forbidden [LANES][$];
  bit      pointer_check = 1'b1;

  function automatic bit [5:0] from_gray(bit [5:0] value);
    bit [5:0] result;
    result[5] = value[5];
    for (int index = 4; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  function automatic void finish_frame(int lane, bit cut);
    assembling[lane].cut = cut;
    assembling[lane].t_shown = $realtime;
    observed[lane].push_back(assembling[lane]);
    assembling[lane] = null;
  endfunction

  function automatic void observe(int lane);
    xru_pkg::lane_entry_t value = entry[lane];

    if (!monitor_on) begin
      return;
    end

    // Control outputs are known from the reset on, and an entry's fields with its valid
    if ($isunknown({value.valid, value.first, value.last, value.close, lane_reset[lane], in_service[lane]})
        || (value.valid && !value.close && $isunknown({value.words, value.end_code, value.crc_ok, value.sof_code}))) begin
      fail($sformatf("lane %0d: unknown value on the entry port", lane));
    end

    if (lane_reset[lane] == in_service[lane]) begin
      fail($sformatf("lane %0d: lane_reset and in_service agree", lane));
    end

    // Entries are ignored while the lane is out of service, and its open frame ends there
    if (lane_reset[lane]) begin
      if (assembling[lane] != null) begin
        finish_frame(lane, 1'b1);
      end
      return;
    end

    // The reader is never more than the newest entry behind the write pointer
    if (pointer_check) begin
      bit [5:0] behind = from_gray(probe_wr_seen[lane]) - probe_read_ptr[lane];
      if (behind > 6'd1 || (behind == 6'd1 && !probe_read[lane])) begin
        fail($sformatf("lane %0d: reader %0d entries behind", lane, behind));
      end
    end

    if (!value.valid) begin
      return;
    end

    // The marker of a frame that the lane dropped whole
    if (value.close && value.first) begin
      markers_seen++;
      return;
    end

    if (value.close) begin
      if (assembling[lane] == null) begin
        fail($sformatf("lane %0d: close entry with no open frame", lane));
        return;
      end
      if (longint'(now) - assembling[lane].last_cycle != 64) begin
        fail($sformatf("lane %0d: close %0d cycles after the frame's last entry", lane,
                       longint'(now) - assembling[lane].last_cycle));
      end else begin
        pass();
      end
      timeouts_seen++;
      timed_out[lane] = 1'b1;
      finish_frame(lane, 1'b1);
      return;
    end

    if (value.first) begin
      timed_out[lane] = 1'b0;
      if (assembling[lane] != null) begin
        fail($sformatf("lane %0d: first entry while a frame is open", lane));
        finish_frame(lane, 1'b1);
      end
      assembling[lane] = new();
      assembling[lane].sof_code = int'(value.sof_code);
      assembling[lane].stamp = longint'(value.stamp);
      // The reader shows an entry exactly two cycles after its read, so the stamp is now - 2
      if (now - value.stamp != 32'd2) begin
        fail($sformatf("lane %0d: first entry shown %0d cycles after the cycle of its stamp", lane, now - value.stamp));
      end else begin
        pass();
      end
      for (int index = 0; index < forbidden[lane].size(); index++) begin
        if (value.words != 3'd0 && value.data[31:0] == forbidden[lane][index]) begin
          fail($sformatf("lane %0d: frame %h shown, which came before a reset or out of service", lane, value.data[31:0]));
        end
      end
      if (value.words != 3'd0 && value.data[29:28] == 2'(KIND_ALIGN) && value.data[31:30] == 2'(lane)) begin
        align_stamp[value.data[5:0]][lane] = int'(value.stamp);
      end
    end else if (assembling[lane] == null) begin
      fail($sformatf("lane %0d: entry outside a frame", lane));
      return;
    end

    if (!value.last && value.words == 3'd0) begin
      fail($sformatf("lane %0d: entry of no words that is not the last", lane));
    end
    if (value.words > 3'd4) begin
      fail($sformatf("lane %0d: entry of %0d words", lane, value.words));
    end

    // An open entry of fewer than four words is shown again, with more, by the next entry
    if (!value.first && int'(value.words) < held[lane]) begin
      fail($sformatf("lane %0d: entry of %0d words after %0d held", lane, value.words, held[lane]));
    end
    if (value.first) begin
      held[lane] = 0;
    end
    repeat (held[lane]) begin
      void'(assembling[lane].words.pop_back());
    end
    held[lane] = (!value.last && value.words != 3'd4) ? int'(value.words) : 0;
    for (int word = 0; word < int'(value.words) && word < 4; word++) begin
      assembling[lane].words.push_back(value.data[32*word +: 32]);
    end
    assembling[lane].last_cycle = longint'(now);
    if (value.last) begin
      assembling[lane].end_code = int'(value.end_code);
      assembling[lane].crc_ok = value.crc_ok;
      finish_frame(lane, 1'b0);
    end
  endfunction

  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      observe(lane);
    end
  end

  // Read pointer moves one bit at a time while the lane is in service
  logic [5:0] last_rd_gray [LANES];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_on && probe_rd_gray[lane] != last_rd_gray[lane] && in_service[lane]
          && $countones(probe_rd_gray[lane] ^ last_rd_gray[lane]) != 1) begin
        fail($sformatf("lane %0d: rd_gray_q moved %b -> %b", lane, last_rd_gray[lane], probe_rd_gray[lane]));
      end
      last_rd_gray[lane] <= probe_rd_gray[lane];
    end
  end

  // ------------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------------

  // Every frame shown at the entry port must be the model's next frame. A frame that
  // overlaps a reset, a stopped clock or an overload may be cut or missing instead.

  function automatic bit excused(int lane, frame_c frame);
    for (int index = 0; index < window_begin[lane].size(); index++) begin
      if (window_begin[lane][index] <= frame.t_end + POST_MARGIN && window_end[lane][index] >= frame.t_sof) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit prefix_of(frame_c shown, frame_c model);
    if (shown.words.size() > model.words.size()) begin
      return 1'b0;
    end
    foreach (shown.words[index]) begin
      if (shown.words[index] != model.words[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit frames_match(int lane, frame_c shown, frame_c model);
    if (shown.sof_code != model.sof_code) begin
      return 1'b0;
    end
    // A frame whose words stop is cut by the time-out, with every word received, before the
    // next SOF reaches the lane
    if (model.words.size() > 0 && model.words[0][29:28] == 2'(KIND_PAUSE)) begin
      return (shown.cut || shown.end_code == 4) && shown.words.size() == model.words.size() && prefix_of(shown, model)
             && shown.t_shown < model.t_end;
    end
    if (!shown.cut && shown.end_code == model.end_code) begin
      if (model.words.size() == 0) begin
        return (model.end_code == 4) ? (shown.words.size() == 0) : (shown.words.size() == 1 && !shown.crc_ok);
      end
      if (shown.words.size() == model.words.size() && prefix_of(shown, model)) begin
        return (model.end_code == 4) || (shown.crc_ok == model.crc_ok);
      end
    end
    // A frame cut by a reset, a stopped clock or an overload keeps a prefix of its words.
    // It keeps at least its first entry, so an empty frame stands only for an empty frame.
    if ((shown.cut || shown.end_code == 4) && excused(lane, model)) begin
      return prefix_of(shown, model) && (shown.words.size() > 0 || model.words.size() == 0);
    end
    return 1'b0;
  endfunction

  function automatic int lost_before(int lane, frame_c shown);
    for (int index = 1; index < expected[lane].size() && index < 4; index++) begin
      if (frames_match(lane, shown, expected[lane][index])) begin
        return index;
      end
    end
    return 0;
  endfunction

  function automatic void match_lane(int lane, bit final_pass);
    while (observed[lane].size() > 0) begin
      frame_c shown = observed[lane][0];
      if (expected[lane].size() == 0) begin
        if (!final_pass) begin
          return;
        end
        fail($sformatf("lane %0d: frame of %0d words shown that the model does not have (word 0 %h)", lane,
                       shown.words.size(), shown.words.size() > 0 ? shown.words[0] : 32'd0));
        void'(observed[lane].pop_front());
        continue;
      end
      if (frames_match(lane, shown, expected[lane][0])) begin
        pass();
        void'(observed[lane].pop_front());
        void'(expected[lane].pop_front());
      end else if (excused(lane, expected[lane][0])) begin
        void'(expected[lane].pop_front());
      end else if (lost_before(lane, shown) > 0) begin
        // Frames the lane lost are listed once, and the frames behind them still compare
        repeat (lost_before(lane, shown)) begin
          frame_c model = expected[lane].pop_front();
          fail($sformatf("lane %0d: frame (sof %0d, %0d words, end %0d, word 0 %h) never shown", lane, model.sof_code,
                         model.words.size(), model.end_code, model.words.size() > 0 ? model.words[0] : 32'd0));
        end
      end else begin
        frame_c model = expected[lane][0];
        fail($sformatf("lane %0d: shown frame (sof %0d, %0d words, end %0d, crc %0d, cut %0d, word 0 %h) is not the model's (sof %0d, %0d words, end %0d, crc %0d, word 0 %h)",
                       lane, shown.sof_code, shown.words.size(), shown.end_code, shown.crc_ok, shown.cut,
                       shown.words.size() > 0 ? shown.words[0] : 32'd0, model.sof_code, model.words.size(),
                       model.end_code, model.crc_ok, model.words.size() > 0 ? model.words[0] : 32'd0));
        void'(observed[lane].pop_front());
        void'(expected[lane].pop_front());
      end
    end
    if (final_pass) begin
      while (expected[lane].size() > 0) begin
        if (!excused(lane, expected[lane][0])) begin
          fail($sformatf("lane %0d: frame of %0d words never shown", lane, expected[lane][0].words.size()));
        end
        void'(expected[lane].pop_front());
      end
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Waits and traffic
  // ------------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge core_osc);
    end
  endtask

  function automatic bit lane_idle(int lane);
    return packets[lane].size() == 0 && current[lane] == null;
  endfunction

  task automatic drain();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int cycle = 0; cycle < 20000 && !lane_idle(lane); cycle++) begin
        wait_core(4);
      end
      if (!lane_idle(lane)) begin
        fail($sformatf("lane %0d: words still waiting to be sent", lane));
      end
    end
    wait_core(120);
    for (int lane = 0; lane < LANES; lane++) begin
      match_lane(lane, 1'b0);
    end
  endtask

  function automatic void open_window(int lane);
    window_begin[lane].push_back($realtime);
    window_end[lane].push_back(1.0e18);
  endfunction

  function automatic void close_window(int lane, realtime extra);
    window_end[lane][window_end[lane].size() - 1] = $realtime + extra;
  endfunction

  function automatic void send(int lane, packet_c packet);
    packets[lane].push_back(packet);
  endfunction

  // Random traffic on one lane
  int serial [LANES];

  function automatic int next_serial(int lane);
    serial[lane]++;
    return serial[lane] - 1;
  endfunction

  function automatic packet_c random_traffic(int lane, int frames, int min_gap, bit inner_fills);
    packet_c packet = new();
    packet.start_time = $realtime;
    for (int index = 0; index < frames; index++) begin
      int length = pick_length();
      int end_code = (index == frames - 1) ? $urandom_range(3) : pick_end();
      int fill_at = (inner_fills && length > 8 && $urandom_range(3) == 0) ? $urandom_range(6, length - 1) : -1;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), length, $urandom_range(7), end_code,
                $urandom_range(9) == 0, fill_at);
      // A frame left open is truncated by the next SOF, which then stands in for its EOF
      add_gap(packet, min_gap + ((end_code == 4 && min_gap > 0) ? 1 : 0) + $urandom_range(3) * $urandom_range(2),
              1'($urandom_range(1)));
    end
    add_gap(packet, 8, 1'b0);
    return packet;
  endfunction

  int service_longest;

  task automatic wait_service(int lane, int limit);
    int cycles = 0;
    while (!in_service[lane] && cycles < limit) begin
      wait_core(1);
      cycles++;
    end
    if (!in_service[lane]) begin
      fail($sformatf("lane %0d: not back in service within %0d cycles", lane, limit));
    end else begin
      pass();
    end
    if (cycles > service_longest) begin
      service_longest = cycles;
    end
  endtask

  task automatic schedule_all(bit on);
    for (int lane = 0; lane < LANES; lane++) begin
      if (schedule_lost[lane]) begin
        close_window(lane, 0.0);
      end
      schedule_on[lane] = on;
      schedule_lost[lane] = 1'b0;
      first_writes[lane].delete();
      first_slots[lane].delete();
      first_latency[lane].delete();
      first_backlog[lane].delete();
      first_gapped[lane].delete();
      pending_writes[lane].delete();
      write_free[lane] = 0;
      group_first[lane] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------------

  // Power-up: random state, both resets together
  task automatic test_power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      open_window(lane);
    end
    core_rst = 1'b1;
    start = 1'b0;
    wait_core(4);
    monitor_on = 1'b1;
    wait_core(8);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    wait_core(3);
    @(negedge core_osc) core_rst = 1'b0;
    wait_core(256);
    @(negedge core_osc) start = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_service(lane, 60);
      close_window(lane, 0.0);
    end
  endtask

  // Every SOF position with short frames, and every pair with the EOF and the next SOF in one beat
  task automatic test_positions();
    schedule_all(1'b1);
    for (int position = 0; position < 4; position++) begin
      for (int length_index = 0; length_index < 16; length_index++) begin
        int lengths [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 16, 17, 20, 21};
        for (int lane = 0; lane < LANES; lane++) begin
          packet_c packet = new();
          packet.start_time = $realtime;
          packet.align = 1'b1;
          add_gap(packet, position, 1'b0);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), lengths[length_index], $urandom_range(7), pick_end(), 1'b0, -1);
          // The next frame follows at once: on lane 0 and 1 its SOF takes the EOF's beat
          if (lane < 2) begin
            add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 9 + 4 * lane, $urandom_range(7), 0, 1'b0, -1);
          end else begin
            add_gap(packet, lane - 1, 1'b0);
            add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 8, $urandom_range(7), 0, 1'b0, -1);
          end
          add_gap(packet, 12, 1'b0);
          send(lane, packet);
        end
        drain();
      end
    end
    schedule_all(1'b0);
  endtask

  // Random frames, SOF and EOF codes, bad CRCs, fills and stray words
  task automatic test_random(int frames, int gap, bit with_gaps);
    schedule_all(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      gap_permille[lane] = with_gaps ? 150 : 0;
      send(lane, random_traffic(lane, frames, gap, 1'b1));
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      gap_permille[lane] = 0;
      if (schedule_lost[lane] && gap > 0) begin
        fail($sformatf("lane %0d: the write queue would have overflowed in ordinary traffic", lane));
      end
    end
    schedule_all(1'b0);
  endtask

  // Frames of 535 words and beyond
  task automatic test_oversize();
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 535, 0, 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 536 + lane, 1, 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 600, 2, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 12, 3, 1, 1'b0, -1);
      add_gap(packet, 8, 1'b0);
      send(lane, packet);
    end
    drain();
  endtask

  // SOF in a frame, empty frames and SOF after SOF
  task automatic test_truncation();
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 30, 4, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 5, 0, 1'b0, -1);
      add_gap(packet, 3, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 6, 4, 1'b0, -1);
      add_gap(packet, 2, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 17, 7, 2, 1'b1, -1);
      add_gap(packet, 4, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 5, 0, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 1, 1, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 24, 2, 3, 1'b0, -1);
      add_gap(packet, 8, 1'b0);
      send(lane, packet);
    end
    drain();
  endtask

  // Frames closer than the queue can write: anything cut must keep a prefix, and
  // the traffic behind them must come through whole
  task automatic test_overload();
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      open_window(lane);
      for (int index = 0; index < 40; index++) begin
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), (index % 3 == 0) ? 1 : 4 * $urandom_range(1, 3) + 1,
                  $urandom_range(7), (index < 39 && $urandom_range(4) == 0) ? 4 : 0, 1'b0, -1);
      end
      add_gap(packet, 8, 1'b0);
      send(lane, packet);
    end
    drain();

    // Four SOFs in one beat end three frames there
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      packet.align = 1'b1;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 7, 0, 4, 1'b0, -1);
      for (int index = 0; index < 3; index++) begin
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, index + 1, 4, 1'b0, -1);
      end
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 10, 4, 0, 1'b0, -1);
      add_gap(packet, 8, 1'b0);
      send(lane, packet);
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      close_window(lane, 0.0);
      send(lane, random_traffic(lane, 6, 6, 1'b0));
    end
    drain();
  endtask

  // Frames cut by an SOF close behind each other, and the frames after them, come whole
  task automatic test_sof_cuts();
    int cut_lengths [6] = '{1, 2, 3, 5, 6, 7};

    // Cut frame, whole frame of 17 words, empty frame cut at once, five words, then another frame
    for (int start = 0; start < 4; start++) begin
      for (int index = 0; index < 6; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          packet_c packet = new();
          packet.start_time = $realtime;
          packet.align = 1'b1;
          add_gap(packet, start, 1'b0);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), cut_lengths[index], 0, 4, 1'b0, -1);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 13 + (index + lane) % 5, 4, 1, 1'b0, -1);
          add_gap(packet, 1, 1'b0);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 0, 4, 1'b0, -1);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 5 + lane, 4, 1, 1'b0, -1);
          add_gap(packet, 3, 1'b0);
          add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 12, 3, 0, 1'b0, -1);
          add_gap(packet, 8, 1'b0);
          send(lane, packet);
        end
      end
      drain();
    end

    // Three frames cut within two beats, then a whole frame of 14 words
    for (int start = 0; start < 4; start++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        packet_c packet = new();
        packet.start_time = $realtime;
        packet.align = 1'b1;
        add_gap(packet, start, 1'b0);
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 2, 6, 4, 1'b0, -1);
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 1, 4, 4, 1'b0, -1);
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 1, 4, 4, 1'b0, -1);
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 14, 4, 1, 1'b0, -1);
        add_gap(packet, 8, 1'b0);
        send(lane, packet);
      end
    end
    drain();

    // An SOF and an EOFa right behind a whole frame, and a beat of data and three SOFs
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      packet.align = 1'b1;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 5, 0, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 12, 4, 1, 1'b0, -1);
      add_gap(packet, 1, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 4, 3, 1'b0, -1);
      add_gap(packet, 1, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 8, 6, 1, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 7, 4, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 4, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 0, 4, 4, 1'b0, -1);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 11, 6, 1, 1'b0, -1);
      add_gap(packet, 8, 1'b0);
      send(lane, packet);
    end
    drain();
  endtask

  // Words that stop at the end of an entry or inside one, with fill words up to the next frame
  task automatic test_pause();
    int counts [6] = '{4, 8, 13, 5, 6, 7};
    for (int index = 0; index < 6; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        packet_c packet = new();
        packet.start_time = $realtime;
        packet.align = 1'b1;
        add_gap(packet, (index + lane) % 4, 1'b0);
        add_frame(packet, lane, KIND_PAUSE, next_serial(lane), counts[index], 4, 4, 1'b0, -1);
        // 120 lane cycles, far past the 64 core cycles of the time-out
        for (int fill = 0; fill < 480; fill++) begin
          add_word(packet, 1'b1, IDLE);
        end
        add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 12, 3, 0, 1'b0, -1);
        add_gap(packet, 8, 1'b0);
        send(lane, packet);
      end
      drain();
    end
  endtask

  // A lane that stops in mid-frame, by its clock or by its valid, is closed after 64 cycles
  task automatic test_timeout();
    int timeouts_before = timeouts_seen;
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packet.start_time = $realtime;
      add_gap(packet, lane, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 300, 0, 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 20, 1, 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      send(lane, packet);
    end
    wait_core(60);
    for (int lane = 0; lane < 3; lane++) begin
      open_window(lane);
    end
    rx_run[0] = 1'b0;
    rx_run[1] = 1'b0;
    gap_permille[2] = 1000;
    wait_core(150);
    rx_run[0] = 1'b1;
    rx_run[1] = 1'b1;
    gap_permille[2] = 0;
    for (int lane = 0; lane < 3; lane++) begin
      close_window(lane, 30000.0);
    end
    drain();
    if (timeouts_seen - timeouts_before != 3) begin
      fail($sformatf("%0d timeouts where three lanes stopped", timeouts_seen - timeouts_before));
    end else begin
      pass();
    end
  endtask

  // The core clock stops while the lanes run on: the buffers fill and frames are cut
  task automatic test_core_stall();
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, random_traffic(lane, 20, 3, 1'b0));
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++) begin
      open_window(lane);
    end
    pointer_check = 1'b0;
    core_run = 1'b0;
    #300000;
    core_run = 1'b1;
    wait_core(80);
    pointer_check = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      close_window(lane, 50000.0);
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, random_traffic(lane, 6, 6, 1'b0));
    end
    drain();
  endtask

  // Lane reset in mid-frame while the other lanes carry traffic, then a frame at once
  task automatic test_lane_reset(int lane);
    packet_c packet = new();
    packet.start_time = $realtime;
    add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 200, 2, 0, 1'b0, -1);
    add_gap(packet, 6, 1'b0);
    send(lane, packet);
    for (int other = 0; other < LANES; other++) begin
      if (other != lane) begin
        send(other, random_traffic(other, 10, 3, 1'b0));
      end
    end
    wait_core(50);
    open_window(lane);
    rx_rst_n[lane] = 1'b0;
    #18916;
    rx_rst_n[lane] = 1'b1;
    service_longest = 0;
    wait_service(lane, 80);
    $display("Lane %0d back in service %0d core cycles after its reset ended", lane, service_longest);
    close_window(lane, 0.0);
    packet = new();
    packet.start_time = $realtime;
    add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 16, 3, 0, 1'b0, -1);
    add_gap(packet, 6, 1'b0);
    send(lane, packet);
    drain();
  endtask

  // Core reset in mid-traffic, with the contexts taking 256 cycles afterwards
  task automatic test_core_reset(int length, int ready_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, random_traffic(lane, 8, 3, 1'b0));
    end
    wait_core($urandom_range(20, 60));
    for (int lane = 0; lane < LANES; lane++) begin
      open_window(lane);
    end
    @(negedge core_osc) begin
      core_rst = 1'b1;
      start = 1'b0;
    end
    wait_core(length);
    @(negedge core_osc) core_rst = 1'b0;
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++) begin
      packet_c packet = new();
      packets[lane].delete();
      current[lane] = null;
      packet.start_time = $realtime;
      forbidden[lane].push_back(frame_id(lane, KIND_PLAIN, serial[lane]));
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 24, 0, 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      send(lane, packet);
    end
    wait_core(ready_cycles - 40);
    @(negedge core_osc) start = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_service(lane, 80);
      close_window(lane, 0.0);
      send(lane, random_traffic(lane, 4, 6, 1'b0));
    end
    drain();
  endtask

  // A reset while the lane clock is stopped: out of service until the clock returns,
  // and nothing from before the reset is shown afterwards
  task automatic test_stopped_reset(int lane, bit core_reset);
    packet_c packet = new();
    bit [31:0] open_id;
    packet.start_time = $realtime;
    open_id = frame_id(lane, KIND_PLAIN, serial[lane]);
    add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 120, 0, 0, 1'b0, -1);
    add_gap(packet, 6, 1'b0);
    send(lane, packet);
    wait_core(40);
    open_window(lane);
    rx_run[lane] = 1'b0;
    wait_core(10);
    if (core_reset) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          open_window(other);
        end
      end
      @(negedge core_osc) core_rst = 1'b1;
      wait_core(8);
      @(negedge core_osc) core_rst = 1'b0;
      wait_core(16);
    end else begin
      rx_rst_n[lane] = 1'b0;
      wait_core(10);
      rx_rst_n[lane] = 1'b1;
    end
    forbidden[lane].push_back(open_id);
    for (int cycle = 0; cycle < 200; cycle++) begin
      wait_core(1);
      if (in_service[lane]) begin
        fail($sformatf("lane %0d: in service while its clock is stopped", lane));
        break;
      end
    end
    if (core_reset) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          wait_service(other, 10);
          close_window(other, 0.0);
        end
      end
    end
    rx_run[lane] = 1'b1;
    wait_service(lane, 80);
    close_window(lane, 0.0);
    for (int other = 0; other < LANES; other++) begin
      send(other, random_traffic(other, 4, 6, 1'b0));
    end
    drain();
  endtask

  // Resets at every phase of a write pointer change and of the read that follows it
  task automatic test_reset_phases();
    localparam int STEPS = 48;
    for (int step = 0; step < 2 * STEPS; step++) begin
      int lane = step % LANES;
      bit core_reset = step >= STEPS;
      logic [5:0] gray;
      packet_c packet = new();
      packet.start_time = $realtime;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 40, $urandom_range(7), 0, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      send(lane, packet);
      gray = probe_wr_gray[lane];
      for (int wait_step = 0; wait_step < 10000 && probe_wr_gray[lane] == gray; wait_step++) begin
        #10;
      end
      if (probe_wr_gray[lane] == gray) begin
        fail($sformatf("lane %0d: no entry written for the reset sweep", lane));
      end
      repeat (step % STEPS) #125;
      for (int other = 0; other < LANES; other++) begin
        if (core_reset || other == lane) begin
          open_window(other);
        end
      end
      if (core_reset) begin
        @(negedge core_osc) begin
          core_rst = 1'b1;
          start = 1'b0;
        end
        wait_core(8);
        @(negedge core_osc) core_rst = 1'b0;
        wait_core(16);
        @(negedge core_osc) start = 1'b1;
      end else begin
        rx_rst_n[lane] = 1'b0;
        #18916;
        rx_rst_n[lane] = 1'b1;
      end
      for (int other = 0; other < LANES; other++) begin
        if (core_reset || other == lane) begin
          wait_service(other, 80);
          close_window(other, 0.0);
        end
      end
      packet = new();
      packet.start_time = $realtime;
      add_frame(packet, lane, KIND_PLAIN, next_serial(lane), 11, $urandom_range(7), 1, 1'b0, -1);
      add_gap(packet, 6, 1'b0);
      send(lane, packet);
      drain();
    end
  endtask

  // Frames entering all lanes together are stamped within 4 cycles
  task automatic test_alignment(int rounds);
    for (int round = 0; round < rounds; round++) begin
      realtime at = $realtime + 20000.0 + $urandom_range(2351) * 1.0;
      for (int lane = 0; lane < LANES; lane++) begin
        packet_c packet = new();
        packet.start_time = at;
        align_stamp[round][lane] = -1;
        add_frame(packet, lane, KIND_ALIGN, round, $urandom_range(7, 40), $urandom_range(7), 0, 1'b0, -1);
        add_gap(packet, 6, 1'b0);
        send(lane, packet);
      end
      drain();
      begin
        int low = align_stamp[round][0];
        int high = align_stamp[round][0];
        for (int lane = 0; lane < LANES; lane++) begin
          if (align_stamp[round][lane] < 0) begin
            fail($sformatf("alignment round %0d: lane %0d shows no stamp", round, lane));
          end
          if (align_stamp[round][lane] < low) begin
            low = align_stamp[round][lane];
          end
          if (align_stamp[round][lane] > high) begin
            high = align_stamp[round][lane];
          end
        end
        if (high - low > 4) begin
          fail($sformatf("alignment round %0d: stamps %0d cycles apart", round, high - low));
        end else begin
          pass();
        end
        if (high - low > align_worst) begin
          align_worst = high - low;
        end
        align_rounds++;
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  // Watchdog
  initial begin
    #200000000;
    fail("the run did not finish in 200 us");
    $display("lane: %0d passed, %0d failed", passed, failed);
    $error("lane unit testbench stopped by its watchdog");
    $finish;
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_run[lane] = 1'b1;
      rx_rst_n[lane] = 1'b0;
      gap_permille[lane] = 0;
      serial[lane] = 1;
    end

    test_power_up();
    $display("%t power-up done", $realtime);
    test_positions();
    $display("%t SOF positions done", $realtime);
    test_random(60, 1, 1'b0);
    test_random(60, 0, 1'b0);
    test_random(40, 1, 1'b1);
    $display("%t random traffic done", $realtime);
    test_oversize();
    test_truncation();
    $display("%t oversize and truncation done", $realtime);
    test_overload();
    $display("%t overload done", $realtime);
    test_sof_cuts();
    $display("%t SOF cuts done", $realtime);
    test_timeout();
    $display("%t timeout done", $realtime);
    test_pause();
    $display("%t pauses done", $realtime);
    test_core_stall();
    $display("%t core clock stall done", $realtime);
    test_lane_reset(2);
    test_core_reset(21, 256);
    test_stopped_reset(3, 1'b0);
    test_stopped_reset(0, 1'b1);
    $display("%t resets done", $realtime);
    test_reset_phases();
    $display("%t reset phases done", $realtime);
    test_alignment(48);
    $display("%t alignment done", $realtime);

    // Whatever the model still holds open ends here
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_open[lane] != null) begin
        model_open[lane].t_end = $realtime;
        model_open[lane].end_code = 4;
        expected[lane].push_back(model_open[lane]);
        model_open[lane] = null;
      end
      match_lane(lane, 1'b1);
    end

    $display("First entry write, lane cycles after the SOF beat, by SOF word:");
    for (int slot = 0; slot < 4; slot++) begin
      $display("  word %0d: latency 3: %0d, 4: %0d, 5: %0d, 6: %0d", slot, latency_table[slot][3],
               latency_table[slot][4], latency_table[slot][5], latency_table[slot][6]);
    end
    $display("Alignment: %0d rounds, widest stamp spread %0d cycles", align_rounds, align_worst);
    $display("Timeouts seen: %0d, write queue overflows in the model: %0d, dropped frames shown: %0d", timeouts_seen, overflows, markers_seen);
    $display("Write side: %0d cycles full, %0d with two entries or more, %0d frames dropped whole, %0d cut frames, %0d partial entries",
             seen_full, seen_two, seen_dropped, seen_cut, seen_partial);
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("lane unit testbench failed");
    end
    $finish;
  end

endmodule
