// Self-checking top-level testbench of xru, driven by the cases in tests/cases/
`timescale 1ns / 1ps

module xru_tb;

  localparam int LANES = 4;
  localparam int MAX_LINES = 65536;
  localparam int MAX_WORDS = 262144;
  localparam int MAX_EXPECT = 40960;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_READS = 4096;
  localparam int MAX_GROUPS = 256;
  localparam int RECORD_BYTES = 2304;

  // A stamp minus the cycle of its SOF beat moves by the phase of the beat in its core cycle and
  // by the synchroniser, two cycles at most, and we allow one more. Frames entering together are
  // stamped within 4 cycles. A read may be on its way to the response queue for a few cycles
  // before it counts as waiting.
  localparam int STAMP_SPREAD = 3;
  // A frame marked for the fixed latency has nothing but the beat's phase to move its stamp, so
  // all such frames of a run lie within one cycle of each other.
  localparam int FIXED_SPREAD = 1;
  // A frame close behind one cut by an SOF, or one without data words, may be stamped up to two
  // lane cycles (5.2 core cycles) later than the others.
  localparam int BEHIND_CUT_LATE = 6;
  localparam int ALIGN_SPREAD = 4;
  localparam int READ_SLACK = 4;
  localparam real LANE_NS = 2.352;

  // Payload buffer
  localparam int PAGES = 512;
  localparam int FRAME_PAGES = 17;
  localparam int PAGE_BYTES = 128;
  localparam int PAGE_MARGIN = 32;

  // Event codes, as tests/gen_cases.py writes them
  localparam logic [7:0] EV_CFG = 8'h01;
  localparam logic [7:0] EV_CORE_RESET = 8'h02;
  localparam logic [7:0] EV_LANE_RESET = 8'h03;
  localparam logic [7:0] EV_CLOCK_STOP = 8'h04;
  localparam logic [7:0] EV_CLOCK_START = 8'h05;
  localparam logic [7:0] EV_TREADY = 8'h06;
  localparam logic [7:0] EV_LANE_RESET_LEVEL = 8'h07;
  localparam logic [7:0] EV_DRAIN = 8'h08;
  localparam logic [7:0] EV_FINISH = 8'h09;
  localparam logic [7:0] EV_SCRUB_PROBE = 8'h0A;
  localparam logic [7:0] EV_STATUS_POLL = 8'h0B;
  localparam logic [7:0] EV_PPM = 8'h10;
  localparam logic [7:0] EV_WATCHDOG = 8'h11;
  localparam logic [7:0] EV_DEADLINE = 8'h12;
  localparam logic [7:0] EV_PHASE = 8'h13;
  localparam logic [7:0] EV_MIN_DROPS = 8'h14;
  localparam logic [7:0] OP_COUNT = 8'hFF;

  localparam int KIND_REQUIRED = 0;
  localparam int KIND_DROP = 1;
  localparam int KIND_SERVICE = 2;
  localparam int KIND_RESET = 3;

  // Where a seed write is placed against the running scrub pass
  localparam int AIM_NONE = 0;
  localparam int AIM_SEED_WRITE_CYCLE = 1;
  localparam int AIM_PASS_LAST = 2;
  localparam int AIM_PASS_AFTER = 3;
  localparam int AIM_DURING_PASS = 4;

  // Status reads of the bench's own, outside reads.hex: logged, or checked for status bit 1
  localparam int PROBE_NONE = -2;
  localparam int PROBE_LOG = -1;
  localparam int PROBE_POLL = -3;

  // No frames arrive while a pass is measured, so it takes one row every second cycle and ends
  // within the limit that the interface gives.
  localparam int PASS_LEAST = 4096;
  localparam int PASS_MOST = 4200;

  // Run options
  string test_name;
  string case_root;
  string case_dir;
  real   core_period;
  real   clock_start;
  int    seed;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [127:0] rx_data [LANES];
  logic [3:0]   rx_ctrl [LANES];
  logic [3:0]   rx_valid;
  logic [63:0]  cfg_tdata;
  logic [7:0]   cfg_tkeep;
  logic         cfg_tlast;
  logic         cfg_tvalid;
  logic         cfg_tready;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic [3:0]   out_tuser;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready;
  logic [15:0]  scan_out;

  xru dut (
    .rx_clk0   (rx_clk[0]),
    .rx_rst_n0 (rx_rst_n[0]),
    .rx0_data  (rx_data[0]),
    .rx0_ctrl  (rx_ctrl[0]),
    .rx0_valid (rx_valid[0]),
    .rx_clk1   (rx_clk[1]),
    .rx_rst_n1 (rx_rst_n[1]),
    .rx1_data  (rx_data[1]),
    .rx1_ctrl  (rx_ctrl[1]),
    .rx1_valid (rx_valid[1]),
    .rx_clk2   (rx_clk[2]),
    .rx_rst_n2 (rx_rst_n[2]),
    .rx2_data  (rx_data[2]),
    .rx2_ctrl  (rx_ctrl[2]),
    .rx2_valid (rx_valid[2]),
    .rx_clk3   (rx_clk[3]),
    .rx_rst_n3 (rx_rst_n[3]),
    .rx3_data  (rx_data[3]),
    .rx3_ctrl  (rx_ctrl[3]),
    .rx3_valid (rx_valid[3]),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .cfg_tdata (cfg_tdata),
    .cfg_tkeep (cfg_tkeep),
    .cfg_tlast (cfg_tlast),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .out_tdata (out_tdata),
    .out_tkeep (out_tkeep),
    .out_tuser (out_tuser),
    .out_tlast (out_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Case files
  logic [143:0] lane_file [LANES * MAX_LINES];
  logic [127:0] expect_file [LANES * MAX_EXPECT];
  logic [127:0] event_file [MAX_EVENTS];
  logic [127:0] read_file [MAX_READS];
  int           line_count [LANES];
  int           expect_count [LANES];
  int           event_count;
  int           read_count;
  logic [31:0]  lane_words [LANES * MAX_WORDS];
  int           word_count [LANES];

  // Run state. The flags that gate every process start from their values here, because a
  // netlist run fills the bench's uninitialised variables at random.
  int    errors = 0;
  int    core_cycle = 0;
  int    epoch = 0;
  int    releases = 0;
  bit    loaded = 1'b0;
  int    watchdog;
  int    deadline;
  int    min_drops;
  int    phase_window_ps;
  int    ppm [LANES];
  real   lane_period [LANES];
  real   lane_phase [LANES];
  bit    clock_stopped [LANES];
  int    tready_mode;
  int    tready_percent;
  int    line_cycle [LANES * MAX_LINES];
  real   line_time [LANES * MAX_LINES];
  int    lane_line [LANES];
  bit    first_sample [LANES];
  int    run_left [LANES];
  bit    lane_done [LANES];
  int    last_lane_cycle;
  int    core_reset_cycle = 0;
  bit    in_core_reset = 1'b1;

  function automatic void fail(string message);
    errors++;
    $error("%s (cycle %0d)", message, core_cycle);
  endfunction

  // Loading
  task automatic load_case();
    string path;
    for (int n = 0; n < LANES; n++) begin
      lane_file[n * MAX_LINES] = '0;
      expect_file[n * MAX_EXPECT] = '0;
      path = $sformatf("%s/lane%0d.hex", case_dir, n);
      $readmemh(path, lane_file, n * MAX_LINES);
      path = $sformatf("%s/expect%0d.hex", case_dir, n);
      $readmemh(path, expect_file, n * MAX_EXPECT);
    end
    event_file[0] = '0;
    read_file[0] = '0;
    $readmemh({case_dir, "/events.hex"}, event_file);
    $readmemh({case_dir, "/reads.hex"}, read_file);
    for (int n = 0; n < LANES; n++) begin
      if (lane_file[n * MAX_LINES][143:136] !== OP_COUNT || expect_file[n * MAX_EXPECT][127:120] !== OP_COUNT) begin
        $fatal(1, "case files of test %s are missing or unreadable in %s", test_name, case_dir);
      end
      line_count[n] = int'(lane_file[n * MAX_LINES][31:0]);
      expect_count[n] = int'(expect_file[n * MAX_EXPECT][31:0]) / 5;
      if (line_count[n] >= MAX_LINES || expect_count[n] * 5 >= MAX_EXPECT) begin
        $fatal(1, "case files of test %s exceed the bench's arrays", test_name);
      end
    end
    if (event_file[0][127:120] !== OP_COUNT || read_file[0][127:120] !== OP_COUNT) begin
      $fatal(1, "case files of test %s are missing or unreadable in %s", test_name, case_dir);
    end
    event_count = int'(event_file[0][31:0]);
    read_count = int'(read_file[0][31:0]) / 2;

    // Data words of each lane in order, to compare with the record bytes
    for (int n = 0; n < LANES; n++) begin
      word_count[n] = 0;
      for (int line = 1; line <= line_count[n]; line++) begin
        logic [143:0] entry;
        entry = lane_file[n * MAX_LINES + line];
        if (entry[143:136] == 8'h00 && entry[132]) begin
          for (int i = 0; i < 4; i++) begin
            if (!entry[128 + i]) begin
              lane_words[n * MAX_WORDS + word_count[n]] = entry[32 * i +: 32];
              word_count[n]++;
            end
          end
        end
      end
      if (word_count[n] > MAX_WORDS) begin
        $fatal(1, "case files of test %s exceed the bench's arrays", test_name);
      end
    end

    // Parameters
    watchdog = 200000;
    deadline = 600;
    min_drops = 0;
    phase_window_ps = 0;
    for (int n = 0; n < LANES; n++) begin
      ppm[n] = 0;
    end
    for (int e = 1; e <= event_count; e++) begin
      case (event_file[e][127:120])
        EV_PPM: ppm[event_file[e][33:32]] = int'(signed'(event_file[e][31:0]));
        EV_WATCHDOG: watchdog = int'(event_file[e][31:0]);
        EV_DEADLINE: deadline = int'(event_file[e][31:0]);
        EV_PHASE: phase_window_ps = int'(event_file[e][31:0]);
        EV_MIN_DROPS: min_drops = int'(event_file[e][31:0]);
        default: ;
      endcase
    end
  endtask

  // Clocks
  // Every clock stays low until clock_start (+clock_start_ns, default 0). A netlist run needs the
  // time for scan_en, the resets and out_tready to settle through their buffer trees, as on a
  // tester, before the first edge loads the reset synchronisers.
  initial begin
    longint edges;
    core_clk = 1'b0;
    wait (loaded);
    #(clock_start - $realtime);
    edges = 0;
    forever begin
      #(clock_start + (edges + 0.5) * core_period - $realtime);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(clock_start + (edges + 1.0) * core_period - $realtime);
      core_clk = 1'b0;
      edges++;
    end
  end

  // Each lane edge is placed at its exact time and rounded to the time precision, so the
  // +/-100 ppm survives the picosecond grid.
  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    initial begin
      real start;
      real next_rise;
      longint edges;
      rx_clk[n] = 1'b0;
      wait (loaded);
      start = clock_start + lane_phase[n];
      edges = 0;
      forever begin
        next_rise = start + edges * lane_period[n];
        #(next_rise - $realtime);
        if (clock_stopped[n]) begin
          wait (!clock_stopped[n]);
          start = $realtime + lane_period[n] / 2.0;
          edges = 0;
        end else begin
          rx_clk[n] = 1'b1;
          #(next_rise + lane_period[n] / 2.0 - $realtime);
          rx_clk[n] = 1'b0;
          edges++;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Lane drivers: one file line a beat, or a run of idle beats. A line's first beat is
  // sampled on the edge after it is driven, and that cycle is kept for the stamp checks.
  for (genvar n = 0; n < LANES; n++) begin : g_lane_driver
    always @(posedge rx_clk[n]) begin
      logic [143:0] entry;
      if (loaded) begin
        if (first_sample[n] && lane_line[n] >= 1 && lane_line[n] <= line_count[n]) begin
          line_cycle[n * MAX_LINES + lane_line[n]] = core_cycle;
          line_time[n * MAX_LINES + lane_line[n]] = $realtime;
          first_sample[n] = 1'b0;
        end
        if (run_left[n] > 0) begin
          run_left[n]--;
        end else begin
          lane_line[n]++;
          first_sample[n] = 1'b1;
          if (lane_line[n] <= line_count[n]) begin
            entry = lane_file[n * MAX_LINES + lane_line[n]];
            run_left[n] = entry[143:136] == 8'h01 ? int'(entry[31:0]) - 1 : 0;
            rx_valid[n] <= entry[132];
            rx_ctrl[n] <= entry[131:128];
            rx_data[n] <= entry[143:136] == 8'h01 ? {4{entry[127:96]}} : entry[127:0];
          end else begin
            if (!lane_done[n]) begin
              lane_done[n] = 1'b1;
              last_lane_cycle = core_cycle;
            end
            lane_line[n] = line_count[n] + 1;
            rx_valid[n] <= 1'b1;
            rx_ctrl[n] <= 4'hF;
            rx_data[n] <= {4{32'hB5B595BC}};
          end
        end
      end
    end
  end

  // Output stream ready
  always @(posedge core_clk) begin
    case (tready_mode)
      0: out_tready <= 1'b1;
      1: out_tready <= 1'b0;
      default: out_tready <= ($urandom_range(99) < tready_percent);
    endcase
  end

  // Configuration driver
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    bit          after_reset;
    int          release_target;
    int          aim;
    int          exact;
    int          probe;
  } cfg_beat_t;

  cfg_beat_t cfg_queue [$];
  int        cfg_accept_cycle [$];
  int        reads_accepted;
  int        reads_answered;
  int        max_outstanding;
  logic [63:0] expected_response [$];
  logic [63:0] expected_mask [$];
  int        expected_adjust [$];
  int        response_accept [$];
  int        expected_probe [$];
  int        cfg_seed_accept;
  logic [5:0] lane_offset [LANES];

  // Scrub pass as the status reads show it: the accept cycle of the seed write that started the
  // pass, and the cycles from there to the last read of status bit 1 as 1
  int        pass_base;
  int        pass_length;
  int        window_low;
  int        window_high;
  int        probe_cycle [$];
  bit        probe_bit [$];
  bit        probe_zero_seen;

  // Seed writes are checked against their aim as they are accepted. The outcome shows in the
  // reads that follow.
  task automatic seed_accepted(int aim);
    case (aim)
      AIM_SEED_WRITE_CYCLE: if (core_cycle != cfg_seed_accept + 1) begin
        fail($sformatf("seed write aimed at the seed_write cycle accepted in cycle %0d, %0d after the one before",
                       core_cycle, core_cycle - cfg_seed_accept));
      end
      AIM_DURING_PASS: if (core_cycle < pass_base + 2 || core_cycle > pass_base + PASS_LEAST - 96) begin
        fail($sformatf("seed write aimed into a pass accepted in cycle %0d, %0d after the pass's own", core_cycle,
                       core_cycle - pass_base));
      end
      AIM_PASS_LAST: ;
      default: pass_base = core_cycle;
    endcase
    cfg_seed_accept = core_cycle;
  endtask

  task automatic cfg_accepted(cfg_beat_t beat);
    logic [15:0] address;
    address = beat.data[47:32];
    if (beat.keep != 8'hFF) begin
      return;
    end
    if (beat.exact >= 0 && core_cycle != beat.exact) begin
      fail($sformatf("command %h accepted in cycle %0d, aimed at cycle %0d", beat.data, core_cycle, beat.exact));
    end
    if (beat.probe != PROBE_NONE) begin
      expected_response.push_back({8'h82, 8'h00, 16'h0003, 32'h0000_0001});
      // A poll may run through the context initialisation, where bit 0 reads 0
      expected_mask.push_back(beat.probe == PROBE_POLL ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF_0000_0001);
      expected_adjust.push_back(0);
      expected_probe.push_back(beat.probe);
      response_accept.push_back(core_cycle);
      return;
    end
    if (beat.data[63:56] == 8'h02) begin
      if (reads_accepted >= read_count) begin
        fail($sformatf("read of %h has no expectation in reads.hex", address));
      end else begin
        expected_response.push_back(read_file[1 + 2 * reads_accepted][63:0]);
        expected_mask.push_back(read_file[1 + 2 * reads_accepted][127:64]);
        expected_adjust.push_back(int'(read_file[2 + 2 * reads_accepted][15:0]));
        expected_probe.push_back(PROBE_NONE);
      end
      // Four responses may wait, and a few more reads may be on their way to the queue.
      if (response_accept.size() >= 4 + READ_SLACK) begin
        fail($sformatf("read of %h accepted while %0d reads are unanswered", address, response_accept.size()));
      end
      if (response_accept.size() + 1 > max_outstanding) begin
        max_outstanding = response_accept.size() + 1;
      end
      response_accept.push_back(core_cycle);
      reads_accepted++;
    end else if (beat.data[63:56] == 8'h01) begin
      if (address >= 16'h0010 && address < 16'h0014) begin
        lane_offset[address - 16'h0010] = beat.data[5:0];
      end
      if (address == 16'h0001) begin
        seed_accepted(beat.aim);
      end
    end
  endtask

  // The driver is a clocked block, not a waiting process, so that it samples cfg_tready
  // before the edge's updates. It also wakes on the core reset's release to present a beat
  // held for the first cycle after the reset.
  cfg_beat_t cfg_current;
  bit        cfg_presenting;
  realtime   core_edge_time;

  initial begin
    cfg_tvalid = 1'b0;
    cfg_tdata = '0;
    cfg_tkeep = '0;
    cfg_tlast = 1'b0;
    cfg_presenting = 1'b0;
  end

  task automatic cfg_present();
    if (cfg_queue.size() > 0) begin
      if (cfg_queue[0].after_reset && releases < cfg_queue[0].release_target) begin
        return;
      end
      if (cfg_queue[0].exact >= 0 && core_cycle < cfg_queue[0].exact - 1) begin
        return;
      end
      cfg_current = cfg_queue.pop_front();
      cfg_tdata <= cfg_current.data;
      cfg_tkeep <= cfg_current.keep;
      cfg_tlast <= cfg_current.last;
      cfg_tvalid <= 1'b1;
      cfg_presenting = 1'b1;
    end
  endtask

  always @(posedge core_clk or posedge core_rst_n) begin
    if (loaded) begin
      if ($realtime == core_edge_time) begin
        if (cfg_presenting && cfg_tready === 1'b1 && core_rst_n === 1'b1) begin
          cfg_accepted(cfg_current);
          cfg_presenting = 1'b0;
          cfg_tvalid <= 1'b0;
        end
        if (!cfg_presenting) begin
          cfg_present();
        end
      end else if (!cfg_presenting && cfg_queue.size() > 0 && cfg_queue[0].after_reset) begin
        cfg_present();
      end
    end
  end

  // Record expectations, one lane at a time in arrival order
  int   expect_next [LANES];
  int   missing_drop [LANES];
  int   missing_service [LANES];
  int   records_seen;
  int   rate_sent;
  int   rate_in_time;
  bit   seed_switched;
  bit   have_previous;
  longint previous_offset_stamp;
  int   previous_lane;
  int   delta_min;
  int   delta_max;
  bit   delta_seen;
  int   fixed_min;
  int   fixed_max;
  bit   fixed_seen;
  int   behind_lane [$];
  int   behind_line [$];
  int   behind_stamp [$];
  int   behind_delta [$];
  int   behind_count;
  int   behind_min;
  int   behind_max;
  int   group_stamp_min [MAX_GROUPS];
  int   group_stamp_max [MAX_GROUPS];
  real  group_time_min [MAX_GROUPS];
  real  group_time_max [MAX_GROUPS];
  int   group_members [MAX_GROUPS];

  function automatic logic [127:0] exp_word(int lane, int index, int word);
    return expect_file[lane * MAX_EXPECT + 1 + 5 * index + word];
  endfunction

  function automatic int exp_kind(int lane, int index);
    return int'(exp_word(lane, index, 3)[123:121]);
  endfunction

  function automatic int exp_epoch(int lane, int index);
    return int'(exp_word(lane, index, 3)[127:124]);
  endfunction

  // A record is taken for an expectation when its first bytes are the frame's first bytes. A
  // record without frame bytes has none to compare, so it is only taken for a frame that may have
  // none, and only such a frame takes it.
  function automatic bit header_matches(int lane, int index, ref logic [7:0] bytes [RECORD_BYTES], int length);
    logic [127:0] control;
    int first_word;
    int count;
    control = exp_word(lane, index, 3);
    if ((length == 0) != (int'(control[119:108]) == 0)) begin
      return 1'b0;
    end
    first_word = int'(control[63:32]);
    count = length < 24 ? length : 24;
    if (int'(control[107:96]) < count) begin
      count = int'(control[107:96]);
    end
    for (int i = 0; i < count; i++) begin
      if (first_word + i / 4 >= word_count[lane]) begin
        return 1'b0;
      end
      if (bytes[16 + i] !== lane_words[lane * MAX_WORDS + first_word + i / 4][8 * (i % 4) +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Cycle in which each expected record's last beat was taken, -1 while it has not been seen
  int record_taken [LANES * MAX_EXPECT];
  int dropped_lane [$];
  int dropped_index [$];

  task automatic skip_expectation(int lane, string reason);
    int index;
    index = expect_next[lane];
    case (exp_kind(lane, index))
      KIND_REQUIRED: fail($sformatf("lane %0d record %0d (line %0d) missing: %s", lane, index,
                                    int'(exp_word(lane, index, 3)[31:0]), reason));
      KIND_DROP: if (exp_epoch(lane, index) == epoch) begin
        missing_drop[lane]++;
        dropped_lane.push_back(lane);
        dropped_index.push_back(index);
      end
      KIND_SERVICE: if (exp_epoch(lane, index) == epoch) missing_service[lane]++;
      default: ;
    endcase
    if (exp_word(lane, index, 4)[16]) begin
      rate_sent++;
    end
    expect_next[lane]++;
  endtask

  task automatic check_record(ref logic [7:0] bytes [RECORD_BYTES], input int length, input int first_beat_cycle,
                              input int pending_accept);
    logic [127:0] meta;
    logic [127:0] expected;
    logic [127:0] mask;
    logic [127:0] alternate;
    logic [127:0] control;
    logic [127:0] extra;
    int lane;
    int index;
    int found;
    int sof_line;
    int first_word;
    int delta;
    int group;
    int latency;
    bit content_ok;
    longint offset_stamp;

    for (int i = 0; i < 16; i++) begin
      meta[8 * i +: 8] = bytes[i];
    end
    lane = int'(meta[45:44]);
    records_seen++;

    // Find the expectation, passing over frames that may be missing
    found = -1;
    while (expect_next[lane] < expect_count[lane]) begin
      index = expect_next[lane];
      if (exp_epoch(lane, index) < epoch) begin
        skip_expectation(lane, "cut by a core reset");
        continue;
      end
      if (header_matches(lane, index, bytes, length)) begin
        found = index;
        break;
      end
      if (exp_kind(lane, index) == KIND_REQUIRED) begin
        break;
      end
      skip_expectation(lane, "");
    end
    if (found < 0) begin
      for (int ahead = expect_next[lane]; ahead < expect_count[lane] && ahead < expect_next[lane] + 16; ahead++) begin
        if (header_matches(lane, ahead, bytes, length)) begin
          found = ahead;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("lane %0d record of %0d bytes matches no expected frame (next expected %0d of %0d, stamp %0d)",
                       lane, length, expect_next[lane], expect_count[lane], meta[31:0]));
        return;
      end
      while (expect_next[lane] < found) begin
        skip_expectation(lane, "a later frame came first");
      end
    end

    index = found;
    expected = exp_word(lane, index, 0);
    mask = exp_word(lane, index, 1);
    alternate = exp_word(lane, index, 2);
    control = exp_word(lane, index, 3);
    extra = exp_word(lane, index, 4);
    sof_line = int'(control[31:0]);
    first_word = int'(control[63:32]);
    expect_next[lane]++;
    record_taken[lane * MAX_EXPECT + index] = core_cycle;
    content_ok = 1'b1;

    // Metadata
    if (((meta ^ expected) & mask) != '0) begin
      if (control[120] && ((meta ^ alternate) & mask) == '0) begin
        if (seed_switched) begin
          fail($sformatf("lane %0d line %0d took the old seed after a frame took the new one", lane, sof_line));
          content_ok = 1'b0;
        end
      end else begin
        fail($sformatf("lane %0d line %0d metadata %h, expected %h under mask %h (differs in %h)",
                       lane, sof_line, meta, expected, mask, (meta ^ expected) & mask));
        content_ok = 1'b0;
      end
    end else if (control[120]) begin
      seed_switched = 1'b1;
    end
    if (length < int'(control[107:96]) || length > int'(control[119:108])) begin
      fail($sformatf("lane %0d line %0d length %0d outside %0d to %0d", lane, sof_line, length,
                     control[107:96], control[119:108]));
      content_ok = 1'b0;
    end

    // Frame bytes
    for (int i = 0; i < length; i++) begin
      if (first_word + i / 4 >= word_count[lane]
          || bytes[16 + i] !== lane_words[lane * MAX_WORDS + first_word + i / 4][8 * (i % 4) +: 8]) begin
        fail($sformatf("lane %0d line %0d byte %0d is %h", lane, sof_line, i, bytes[16 + i]));
        content_ok = 1'b0;
        break;
      end
    end

    // Stamp against the cycle in which the SOF beat was sampled. The latency is fixed only for a
    // frame with at least four data words, so a shorter one is left out. A frame close behind a
    // cut is kept aside and judged against the others when the epoch ends.
    delta = int'(meta[31:0]) - line_cycle[lane * MAX_LINES + sof_line];
    if (extra[20]) begin
      behind_lane.push_back(lane);
      behind_line.push_back(sof_line);
      behind_stamp.push_back(int'(meta[31:0]));
      behind_delta.push_back(delta);
      if (behind_count == 0 || delta < behind_min) behind_min = delta;
      if (behind_count == 0 || delta > behind_max) behind_max = delta;
      behind_count++;
    end else if (!extra[18]) begin
      if (!delta_seen) begin
        delta_min = delta;
        delta_max = delta;
        delta_seen = 1'b1;
      end else begin
        if (delta < delta_min) delta_min = delta;
        if (delta > delta_max) delta_max = delta;
        if (delta_max - delta_min > STAMP_SPREAD) begin
          fail($sformatf("lane %0d line %0d stamp %0d is %0d cycles after its SOF beat, others %0d to %0d",
                         lane, sof_line, meta[31:0], delta, delta_min, delta_max));
          delta_min = delta;
          delta_max = delta;
        end
      end
    end
    if (extra[19]) begin
      if (!fixed_seen) begin
        fixed_min = delta;
        fixed_max = delta;
        fixed_seen = 1'b1;
      end else if (delta - fixed_min > FIXED_SPREAD || fixed_max - delta > FIXED_SPREAD) begin
        fail($sformatf("lane %0d line %0d stamp %0d is %0d cycles after its SOF beat, fixed latency %0d to %0d",
                       lane, sof_line, meta[31:0], delta, fixed_min, fixed_max));
      end else begin
        if (delta < fixed_min) fixed_min = delta;
        if (delta > fixed_max) fixed_max = delta;
      end
    end
    group = int'(extra[15:0]);
    if (group > 0 && group < MAX_GROUPS) begin
      if (group_members[group] == 0) begin
        group_stamp_min[group] = int'(meta[31:0]);
        group_stamp_max[group] = int'(meta[31:0]);
        group_time_min[group] = line_time[lane * MAX_LINES + sof_line];
        group_time_max[group] = line_time[lane * MAX_LINES + sof_line];
      end
      if (int'(meta[31:0]) < group_stamp_min[group]) group_stamp_min[group] = int'(meta[31:0]);
      if (int'(meta[31:0]) > group_stamp_max[group]) group_stamp_max[group] = int'(meta[31:0]);
      if (line_time[lane * MAX_LINES + sof_line] < group_time_min[group]) group_time_min[group] = line_time[lane * MAX_LINES + sof_line];
      if (line_time[lane * MAX_LINES + sof_line] > group_time_max[group]) group_time_max[group] = line_time[lane * MAX_LINES + sof_line];
      group_members[group]++;
    end

    // Release order
    offset_stamp = longint'(meta[31:0]) + longint'(lane_offset[lane]);
    if (have_previous) begin
      if (offset_stamp < previous_offset_stamp) begin
        fail($sformatf("lane %0d line %0d offset stamp %0d after offset stamp %0d of lane %0d", lane, sof_line,
                       offset_stamp, previous_offset_stamp, previous_lane));
      end else if (offset_stamp == previous_offset_stamp && lane < previous_lane) begin
        fail($sformatf("lane %0d line %0d left after lane %0d at equal offset stamp %0d", lane, sof_line,
                       previous_lane, offset_stamp));
      end
    end
    have_previous = 1'b1;
    previous_offset_stamp = offset_stamp;
    previous_lane = lane;

    // A response waiting long before this frame arrived must have gone out first.
    if (pending_accept >= 0 && pending_accept + 64 < line_cycle[lane * MAX_LINES + sof_line]) begin
      fail($sformatf("lane %0d line %0d record went out ahead of a response accepted in cycle %0d", lane, sof_line,
                     pending_accept));
    end

    // Latency from the frame's last beat
    latency = core_cycle - line_cycle[lane * MAX_LINES + int'(control[95:64])];
    if (extra[16]) begin
      rate_sent++;
      if (content_ok && latency <= deadline) begin
        rate_in_time++;
      end
    end
    if (extra[17] && latency > deadline) begin
      fail($sformatf("lane %0d line %0d record left %0d cycles after its frame ended", lane, sof_line, latency));
    end
  endtask

  // Frames close behind a cut
  task automatic judge_behind_cut();
    if (behind_delta.size() > 0 && !delta_seen) begin
      fail($sformatf("%0d frames close behind a cut and no other frame of four data words to compare with",
                     behind_delta.size()));
    end else begin
      foreach (behind_delta[i]) begin
        if (behind_delta[i] < delta_min || behind_delta[i] > delta_max + BEHIND_CUT_LATE) begin
          fail($sformatf("lane %0d line %0d stamp %0d is %0d cycles after its SOF beat, close behind a cut %0d to %0d",
                         behind_lane[i], behind_line[i], behind_stamp[i], behind_delta[i], delta_min,
                         delta_max + BEHIND_CUT_LATE));
        end
      end
    end
    behind_lane.delete();
    behind_line.delete();
    behind_stamp.delete();
    behind_delta.delete();
  endtask

  // Output monitor
  logic [7:0] record_bytes [RECORD_BYTES];
  int         record_beats;
  logic [3:0] record_user;
  int         record_first_cycle;
  int         record_pending_accept;
  bit         hold_check;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic [3:0]   held_user;
  logic         held_last;
  int           held_epoch;

  task automatic finish_record(int tail);
    logic [127:0] meta;
    int length;
    int beats;
    for (int i = 0; i < 16; i++) begin
      meta[8 * i +: 8] = record_bytes[i];
    end
    length = int'(meta[43:32]);
    beats = (16 + length + 31) / 32;
    if (record_beats != beats) begin
      fail($sformatf("record of %0d bytes took %0d beats", length, record_beats));
    end else if (16 + length - 32 * (beats - 1) != tail) begin
      fail($sformatf("last beat keeps %0d bytes of a %0d-byte record", tail, 16 + length));
    end
    if (record_user[0] !== 1'b0 || record_user[3:2] !== meta[45:44]) begin
      fail($sformatf("record tuser %b for lane %0d", record_user, meta[45:44]));
    end
    if (record_user[1] !== (meta[48:46] >= 3'd2 || meta[57])) begin
      fail($sformatf("record tuser %b with end code %0d and CRC error %b", record_user, meta[48:46], meta[57]));
    end
    if (record_beats == beats) begin
      check_record(record_bytes, length, record_first_cycle, record_pending_accept);
    end
  endtask

  always @(posedge core_clk) begin
    int tail;
    logic [63:0] expected;
    logic [63:0] mask;
    int adjust;
    int lane;
    int probe;
    int accepted_at;
    if (loaded && !in_core_reset) begin
      if ($isunknown(out_tvalid) || $isunknown(cfg_tready)) begin
        fail("out_tvalid or cfg_tready unknown");
      end

      // Stream rule: once valid, held with its data until taken
      if (hold_check && held_epoch == epoch) begin
        if (out_tvalid !== 1'b1 || out_tdata !== held_data || out_tkeep !== held_keep || out_tuser !== held_user
            || out_tlast !== held_last) begin
          fail("output beat changed or withdrawn before it was taken");
        end
      end
      hold_check = out_tvalid === 1'b1 && out_tready !== 1'b1;
      held_data = out_tdata;
      held_keep = out_tkeep;
      held_user = out_tuser;
      held_last = out_tlast;
      held_epoch = epoch;

      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if (out_tuser[0]) begin
          // Read response
          if (record_beats != 0) begin
            fail("read response inside a record");
          end
          if (out_tuser !== 4'b0001 || out_tlast !== 1'b1 || out_tkeep !== 32'h000000FF) begin
            fail($sformatf("read response with tuser %b, tlast %b, tkeep %h", out_tuser, out_tlast, out_tkeep));
          end
          if (expected_response.size() == 0) begin
            fail($sformatf("read response %h with no read waiting", out_tdata[63:0]));
          end else begin
            expected = expected_response.pop_front();
            mask = expected_mask.pop_front();
            adjust = expected_adjust.pop_front();
            probe = expected_probe.pop_front();
            accepted_at = response_accept.pop_front();
            lane = (adjust >> 8) & 3;
            case (adjust & 8'hFF)
              1: expected[31:0] = expected[31:0] - missing_drop[lane] - missing_service[lane];
              2: expected[31:0] = expected[31:0] + missing_drop[lane];
              default: ;
            endcase
            if (((out_tdata[63:0] ^ expected) & mask) != '0) begin
              fail($sformatf("read response %h, expected %h under mask %h", out_tdata[63:0], expected & mask, mask));
            end
            if (probe == PROBE_LOG || probe == PROBE_POLL) begin
              probe_cycle.push_back(accepted_at);
              probe_bit.push_back(out_tdata[1]);
              if (out_tdata[1] === 1'b0) begin
                probe_zero_seen = 1'b1;
              end
            end else if (probe != PROBE_NONE && out_tdata[1] !== 1'(probe)) begin
              fail($sformatf("status bit 1 read %b by the read accepted in cycle %0d, beside an aimed seed write, expected %0d",
                             out_tdata[1], accepted_at, probe));
            end
            if (probe == PROBE_NONE) begin
              reads_answered++;
            end
          end
        end else begin
          // Record beat
          if (record_beats == 0) begin
            record_user = out_tuser;
            record_first_cycle = core_cycle;
            record_pending_accept = -1;
            if (response_accept.size() > 0) begin
              record_pending_accept = response_accept[0];
            end
          end else if (out_tuser !== record_user) begin
            fail("tuser changed inside a record");
          end
          if (record_beats * 32 + 32 <= RECORD_BYTES) begin
            for (int i = 0; i < 32; i++) begin
              record_bytes[record_beats * 32 + i] = out_tdata[8 * i +: 8];
            end
          end
          record_beats++;
          if (out_tlast) begin
            tail = 0;
            for (int i = 0; i < 32; i++) begin
              if (out_tkeep[i]) tail = i + 1;
            end
            if (tail == 0 || out_tkeep !== (32'hFFFFFFFF >> (32 - tail))) begin
              fail($sformatf("last beat tkeep %h", out_tkeep));
            end
            finish_record(tail);
            record_beats = 0;
          end else if (out_tkeep !== 32'hFFFFFFFF) begin
            fail($sformatf("beat %0d of a record has tkeep %h", record_beats - 1, out_tkeep));
          end
        end
      end
    end
  end

  // Reset behaviour at the ports
  int release_cycle;
  bit ready_seen;
  always @(posedge core_clk) begin
    if (loaded) begin
      // The reset passes a two-flop synchroniser and a register before it reaches the ports.
      if (in_core_reset && core_cycle - core_reset_cycle >= 4) begin
        if (out_tvalid !== 1'b0) fail("out_tvalid high during core reset");
        if (cfg_tready !== 1'b0) fail("cfg_tready high during core reset");
      end
      if (!in_core_reset && !ready_seen && releases > 0) begin
        if (cfg_tready === 1'b1) begin
          ready_seen = 1'b1;
        end else if (core_cycle - release_cycle > 4) begin
          fail("cfg_tready not high within 4 cycles of the core reset's release");
          ready_seen = 1'b1;
        end
      end
    end
  end

  task automatic core_reset_pulse(int length_ps, int fine_ps);
    #(fine_ps * 1ps);
    if (expected_response.size() > 0) begin
      fail($sformatf("%0d read responses still waiting at a core reset", expected_response.size()));
      expected_response.delete();
      expected_mask.delete();
      expected_adjust.delete();
      expected_probe.delete();
      response_accept.delete();
    end
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = core_cycle;
    epoch++;
    record_beats = 0;
    have_previous = 1'b0;
    judge_behind_cut();
    delta_seen = 1'b0;
    fixed_seen = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      lane_offset[n] = '0;
      missing_drop[n] = 0;
      missing_service[n] = 0;
    end
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    releases++;
    release_cycle = core_cycle;
    ready_seen = 1'b0;
  endtask

  task automatic lane_reset_pulse(int lane, int length_ps, int fine_ps);
    #(fine_ps * 1ps);
    rx_rst_n[lane] = 1'b0;
    #(length_ps * 1ps);
    rx_rst_n[lane] = 1'b1;
  endtask

  // Page rule
  // A frame may be dropped only while fewer than FRAME_PAGES pages can be free at its first entry.
  // The pages in use there are bounded from above by every recorded frame of the epoch that
  // started by PAGE_MARGIN cycles after the dropped frame's SOF beat and whose last beat was
  // taken no earlier than PAGE_MARGIN cycles before it. Such a frame counts its whole reservation
  // while it may still be open, and ceil((L + 20) / 128) pages after that, which covers both the
  // metadata word and the CRC. The margin also covers the entry latency, which the bound takes
  // as zero.
  task automatic check_drop_pages();
    for (int d = 0; d < dropped_lane.size(); d++) begin
      int lane;
      int index;
      int at;
      int in_use;
      lane = dropped_lane[d];
      index = dropped_index[d];
      at = line_cycle[lane * MAX_LINES + int'(exp_word(lane, index, 3)[31:0])];
      in_use = 0;
      for (int n = 0; n < LANES; n++) begin
        for (int g = 0; g < expect_count[n]; g++) begin
          logic [127:0] control;
          int taken;
          int start;
          int finish;
          taken = record_taken[n * MAX_EXPECT + g];
          if (taken < 0 || exp_epoch(n, g) != exp_epoch(lane, index)) begin
            continue;
          end
          control = exp_word(n, g, 3);
          start = line_cycle[n * MAX_LINES + int'(control[31:0])];
          finish = line_cycle[n * MAX_LINES + int'(control[95:64])];
          if (start <= at + PAGE_MARGIN && taken + PAGE_MARGIN >= at) begin
            if (finish + PAGE_MARGIN >= at) begin
              in_use += FRAME_PAGES;
            end else begin
              in_use += (int'(control[119:108]) + 20 + PAGE_BYTES - 1) / PAGE_BYTES;
            end
          end
        end
      end
      if (PAGES - in_use >= FRAME_PAGES) begin
        fail($sformatf("lane %0d line %0d (SOF beat in cycle %0d) dropped with at least %0d pages free", lane,
                       int'(exp_word(lane, index, 3)[31:0]), at, PAGES - in_use));
      end
    end
  endtask

  // End of the stimulus: every record out, every expectation settled
  task automatic drain(int limit);
    int quiet;
    int start;
    start = core_cycle;
    tready_mode = 0;
    quiet = 0;
    while (!(lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]) || quiet < 1000
           || core_cycle - last_lane_cycle < 1000) begin
      @(posedge core_clk);
      quiet = (out_tvalid === 1'b1) ? 0 : quiet + 1;
      if (core_cycle - start > limit) begin
        fail("output did not drain");
        break;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      while (expect_next[n] < expect_count[n]) begin
        skip_expectation(n, "not seen by the end of the run");
      end
    end
    check_drop_pages();
  endtask

  task automatic finish_run(int limit);
    int start;
    start = core_cycle;
    while (expected_response.size() > 0 || cfg_queue.size() > 0 || cfg_presenting) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d read responses never came", expected_response.size()));
        break;
      end
    end
    if (reads_accepted != read_count) begin
      fail($sformatf("%0d reads issued, %0d expected", reads_accepted, read_count));
    end
    for (int g = 1; g < MAX_GROUPS; g++) begin
      if (group_members[g] > 1 && group_time_max[g] - group_time_min[g] <= lane_period[0]) begin
        if (group_stamp_max[g] - group_stamp_min[g] > ALIGN_SPREAD) begin
          fail($sformatf("frames entering together (group %0d) stamped %0d cycles apart", g,
                         group_stamp_max[g] - group_stamp_min[g]));
        end
      end
    end
    if (missing_drop[0] + missing_drop[1] + missing_drop[2] + missing_drop[3] < min_drops) begin
      fail($sformatf("only %0d frames dropped, the run needs at least %0d", missing_drop[0] + missing_drop[1]
                     + missing_drop[2] + missing_drop[3], min_drops));
    end
    judge_behind_cut();
  endtask

  // Scrub pass end
  function automatic cfg_beat_t status_probe(int probe, int exact);
    cfg_beat_t beat;
    beat.data = {8'h02, 8'h00, 16'h0003, 32'h0};
    beat.keep = 8'hFF;
    beat.last = 1'b1;
    beat.after_reset = 1'b0;
    beat.release_target = 0;
    beat.aim = AIM_NONE;
    beat.exact = exact;
    beat.probe = probe;
    return beat;
  endfunction

  // The first probe reads status as fast as the block answers, until bit 1 reads 0. The record
  // builder takes a response only every second cycle, so these reads leave a window of a few
  // cycles around the end. Later probes place one read in every cycle of that window, which the
  // response queue can take in a burst. The last read of 1 and the first of 0 must come in
  // successive cycles, and every pass must end as many cycles after its seed write as the first.
  task automatic scrub_probe(int limit);
    int start;
    int first;
    int last;
    int last_one;
    probe_cycle.delete();
    probe_bit.delete();
    probe_zero_seen = 1'b0;
    start = core_cycle;
    if (window_low < 0) begin
      while (!probe_zero_seen && core_cycle - start <= limit) begin
        if (cfg_queue.size() < 2) begin
          cfg_queue.push_back(status_probe(PROBE_LOG, -1));
        end
        @(posedge core_clk);
      end
    end else begin
      first = pass_length >= 0 ? pass_length - 1 : window_low;
      last = pass_length >= 0 ? pass_length + 2 : window_high;
      if (pass_base + first - 2 <= core_cycle || cfg_queue.size() > 0 || cfg_presenting) begin
        fail($sformatf("status reads aimed at cycle %0d cannot be placed in cycle %0d", pass_base + first, core_cycle));
      end
      for (int offset = first; offset <= last; offset++) begin
        cfg_queue.push_back(status_probe(PROBE_LOG, pass_base + offset));
      end
    end
    while ((cfg_queue.size() > 0 || cfg_presenting || expected_response.size() > 0) && core_cycle - start <= limit + 100) begin
      @(posedge core_clk);
    end
    if (!probe_zero_seen) begin
      fail($sformatf("status bit 1 still 1 in every read up to %0d cycles after the pass's seed write",
                     probe_cycle.size() > 0 ? probe_cycle[$] - pass_base : 0));
      return;
    end

    last_one = -1;
    foreach (probe_bit[i]) begin
      if (probe_bit[i] === 1'b0) begin
        if (i == 0) begin
          fail($sformatf("status bit 1 read 0 at the first read, %0d cycles after the pass's seed write",
                         probe_cycle[0] - pass_base));
        end else begin
          last_one = probe_cycle[i - 1];
          if (window_low < 0) begin
            window_low = probe_cycle[i - 1] - pass_base;
            window_high = probe_cycle[i] - pass_base;
          end
        end
        for (int j = i + 1; j < probe_bit.size(); j++) begin
          if (probe_bit[j] !== 1'b0) begin
            fail($sformatf("status bit 1 read 1 again in cycle %0d after the pass ended", probe_cycle[j]));
          end
        end
        break;
      end
    end
    if (last_one < 0) begin
      return;
    end
    if (last_one - pass_base < PASS_LEAST || last_one - pass_base > PASS_MOST) begin
      fail($sformatf("scrub pass ended %0d cycles after its seed write, outside %0d to %0d", last_one - pass_base,
                     PASS_LEAST, PASS_MOST));
    end else if (last_one - pass_base < window_low || last_one - pass_base >= window_high) begin
      fail($sformatf("scrub pass ended %0d cycles after its seed write, outside the window %0d to %0d of the first",
                     last_one - pass_base, window_low, window_high));
    end
    for (int i = 1; i < probe_bit.size(); i++) begin
      if (probe_bit[i - 1] === 1'b1 && probe_bit[i] === 1'b0) begin
        if (probe_cycle[i] != probe_cycle[i - 1] + 1) begin
          $display("scrub pass: status bit 1 fell between reads in cycles %0d and %0d, %0d and %0d cycles after its seed write",
                   probe_cycle[i - 1], probe_cycle[i], probe_cycle[i - 1] - pass_base, probe_cycle[i] - pass_base);
        end else begin
          $display("scrub pass: status bit 1 last read 1 in cycle %0d, %0d cycles after its seed write",
                   last_one, last_one - pass_base);
          if (pass_length >= 0 && last_one - pass_base != pass_length) begin
            fail($sformatf("scrub pass ended %0d cycles after its seed write, the first one measured %0d",
                           last_one - pass_base, pass_length));
          end else begin
            pass_length = last_one - pass_base;
          end
        end
      end
    end
  endtask

  // A seed write at the last cycle of the pass, or at the first cycle after it, between status
  // reads in the cycles before and after. The pass must be as long as the measured one.
  task automatic aim_seed_write(cfg_beat_t beat);
    int target;
    if (pass_length < 0) begin
      fail("seed write aimed at the end of a pass before any pass was measured");
      cfg_queue.push_back(beat);
      return;
    end
    target = pass_base + pass_length + (beat.aim == AIM_PASS_AFTER ? 1 : 0);
    if (target - 2 <= core_cycle || cfg_queue.size() > 0 || cfg_presenting) begin
      fail($sformatf("seed write aimed at cycle %0d cannot be placed in cycle %0d", target, core_cycle));
    end
    beat.exact = target;
    cfg_queue.push_back(status_probe(1, target - 1));
    cfg_queue.push_back(beat);
    cfg_queue.push_back(status_probe(beat.aim == AIM_PASS_LAST ? 0 : 1, target + 1));
    if (beat.aim == AIM_PASS_LAST) begin
      $display("seed write aimed at cycle %0d, the last cycle of the pass", target);
    end else begin
      $display("seed write aimed at cycle %0d, the first cycle after the pass", target);
    end
  endtask

  // Status poll
  // Runs beside the event sequencer, so that seed writes can land while status is polled. The
  // first read must come right behind the seed write, and no two reads may lie more than
  // POLL_GAP cycles apart, so that a short drop of bit 1 can't hide between them. Polling goes
  // on for POLL_AFTER cycles past the deadline even once bit 1 has read 0, to catch a rise again.
  localparam int POLL_GAP = 16;
  localparam int POLL_AFTER = 64;

  bit poll_active;

  task automatic status_poll(int deadline);
    int start;
    int pushed;
    int fell;
    poll_active = 1'b1;
    probe_cycle.delete();
    probe_bit.delete();
    probe_zero_seen = 1'b0;
    start = core_cycle;
    pushed = 0;
    while (core_cycle - start <= deadline + POLL_AFTER) begin
      if (cfg_queue.size() < 2) begin
        cfg_queue.push_back(status_probe(PROBE_POLL, -1));
        pushed++;
      end
      @(posedge core_clk);
    end
    while (probe_cycle.size() < pushed && core_cycle - start <= deadline + 400) begin
      @(posedge core_clk);
    end

    fell = -1;
    if (probe_cycle.size() < pushed) begin
      fail($sformatf("status poll: %0d of %0d reads answered", probe_cycle.size(), pushed));
    end else if (probe_bit[0] !== 1'b1) begin
      fail($sformatf("status poll: bit 1 read 0 by the first read, in cycle %0d", probe_cycle[0]));
    end else if (probe_cycle[0] > pass_base + 2) begin
      fail($sformatf("status poll: first read in cycle %0d, %0d after the seed write", probe_cycle[0],
                     probe_cycle[0] - pass_base));
    end
    for (int i = 1; i < probe_bit.size(); i++) begin
      if (probe_cycle[i] - probe_cycle[i - 1] > POLL_GAP) begin
        fail($sformatf("status poll: reads in cycles %0d and %0d, %0d apart", probe_cycle[i - 1], probe_cycle[i],
                       probe_cycle[i] - probe_cycle[i - 1]));
      end
      if (fell < 0 && probe_bit[i] === 1'b0) begin
        fell = i;
      end else if (fell >= 0 && probe_bit[i] !== 1'b0) begin
        fail($sformatf("status poll: bit 1 read 1 in cycle %0d after it read 0 in cycle %0d", probe_cycle[i],
                       probe_cycle[fell]));
        break;
      end
    end
    if (fell < 0) begin
      fail($sformatf("status poll: bit 1 still 1 in every read up to cycle %0d, %0d after the seed write",
                     probe_cycle.size() > 0 ? probe_cycle[$] : core_cycle,
                     (probe_cycle.size() > 0 ? probe_cycle[$] : core_cycle) - pass_base));
    end else if (probe_cycle[fell - 1] - pass_base > deadline || probe_cycle[fell] - pass_base < PASS_LEAST) begin
      fail($sformatf("status poll: bit 1 fell between cycles %0d and %0d, %0d and %0d after the seed write, outside %0d to %0d",
                     probe_cycle[fell - 1], probe_cycle[fell], probe_cycle[fell - 1] - pass_base,
                     probe_cycle[fell] - pass_base, PASS_LEAST, deadline));
    end else begin
      $display("status poll: %0d reads, bit 1 fell between cycles %0d and %0d, %0d and %0d after the seed write",
               probe_bit.size(), probe_cycle[fell - 1], probe_cycle[fell], probe_cycle[fell - 1] - pass_base,
               probe_cycle[fell] - pass_base);
    end
    poll_active = 1'b0;
  endtask

  // Event sequencer
  initial begin
    logic [127:0] entry;
    logic [7:0] code;
    int cycle;
    int base;
    cfg_beat_t beat;

    // Every variable that a check reads starts from a known value.
    errors = 0;
    core_cycle = 0;
    epoch = 0;
    releases = 0;
    loaded = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = 0;
    release_cycle = 0;
    ready_seen = 1'b1;
    tready_mode = 0;
    tready_percent = 100;
    reads_accepted = 0;
    reads_answered = 0;
    cfg_seed_accept = -1;
    pass_base = 0;
    pass_length = -1;
    window_low = -1;
    window_high = -1;
    probe_zero_seen = 1'b0;
    poll_active = 1'b0;
    max_outstanding = 0;
    records_seen = 0;
    rate_sent = 0;
    rate_in_time = 0;
    seed_switched = 1'b0;
    have_previous = 1'b0;
    delta_seen = 1'b0;
    delta_min = 0;
    delta_max = 0;
    fixed_seen = 1'b0;
    behind_lane.delete();
    behind_line.delete();
    behind_stamp.delete();
    behind_delta.delete();
    behind_count = 0;
    behind_min = 0;
    behind_max = 0;
    record_beats = 0;
    hold_check = 1'b0;
    last_lane_cycle = 0;
    for (int n = 0; n < LANES; n++) begin
      rx_rst_n[n] = 1'b0;
      rx_valid[n] = 1'b0;
      rx_ctrl[n] = '0;
      rx_data[n] = '0;
      clock_stopped[n] = 1'b0;
      lane_line[n] = 0;
      first_sample[n] = 1'b0;
      run_left[n] = 0;
      lane_done[n] = 1'b0;
      expect_next[n] = 0;
      missing_drop[n] = 0;
      missing_service[n] = 0;
      lane_offset[n] = '0;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_members[g] = 0;
    end
    for (int r = 0; r < LANES * MAX_EXPECT; r++) begin
      record_taken[r] = -1;
    end
    core_rst_n = 1'b0;
    out_tready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    if (!$value$plusargs("clock_start_ns=%f", clock_start)) begin
      clock_start = 0.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case_root=%s", case_root)) begin
      case_root = "tests/cases";
    end
    case_dir = {case_root, "/", test_name};
    load_case();
    begin
      int unused;
      real common;
      unused = $urandom(seed);
      common = $urandom_range(999999) / 1000000.0 * LANE_NS;
      for (int n = 0; n < LANES; n++) begin
        lane_period[n] = LANE_NS * (1.0 - ppm[n] * 1.0e-6);
        if (phase_window_ps > 0) begin
          lane_phase[n] = common + $urandom_range(phase_window_ps) / 1000.0;
        end else begin
          lane_phase[n] = $urandom_range(999999) / 1000000.0 * lane_period[n];
        end
      end
    end
    $display("test %s: %0d events, %0d reads, lanes at %0d/%0d/%0d/%0d ppm", test_name, event_count, read_count,
             ppm[0], ppm[1], ppm[2], ppm[3]);
    loaded = 1'b1;

    // Power-on reset: long enough for every clock, released together
    repeat (32) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      rx_rst_n[n] = 1'b1;
    end
    releases = 1;
    release_cycle = core_cycle;
    ready_seen = 1'b0;

    base = 0;
    for (int e = 1; e <= event_count; e++) begin
      entry = event_file[e];
      code = entry[127:120];
      cycle = int'(entry[119:88]);
      if (code >= EV_PPM) begin
        continue;
      end
      while (core_cycle < base + cycle) begin
        @(posedge core_clk);
      end
      if (poll_active && (code == EV_CORE_RESET || code == EV_SCRUB_PROBE || code == EV_STATUS_POLL)) begin
        fail($sformatf("event %h in cycle %0d while a status poll runs", code, core_cycle));
      end
      if (code == EV_DRAIN || code == EV_FINISH) begin
        wait (!poll_active);
      end
      case (code)
        EV_CFG: begin
          beat.data = entry[63:0];
          beat.keep = entry[71:64];
          beat.last = entry[72];
          beat.after_reset = entry[73];
          beat.release_target = releases + 1;
          beat.aim = int'(entry[77:74]);
          beat.exact = -1;
          beat.probe = PROBE_NONE;
          if (beat.aim == AIM_PASS_LAST || beat.aim == AIM_PASS_AFTER) begin
            aim_seed_write(beat);
          end else begin
            cfg_queue.push_back(beat);
          end
        end
        EV_SCRUB_PROBE: scrub_probe(int'(entry[31:0]));
        EV_STATUS_POLL: begin
          automatic int deadline = int'(entry[31:0]);
          fork
            status_poll(deadline);
          join_none
        end
        EV_CORE_RESET: begin
          automatic int length = int'(entry[31:0]);
          automatic int fine = int'(entry[87:72]);
          fork
            core_reset_pulse(length, fine);
          join_none
        end
        EV_LANE_RESET: begin
          automatic int lane = int'(entry[33:32]);
          automatic int length = int'(entry[31:0]);
          automatic int fine = int'(entry[87:72]);
          fork
            lane_reset_pulse(lane, length, fine);
          join_none
        end
        EV_LANE_RESET_LEVEL: rx_rst_n[entry[33:32]] = entry[0];
        EV_CLOCK_STOP: clock_stopped[entry[33:32]] = 1'b1;
        EV_CLOCK_START: clock_stopped[entry[33:32]] = 1'b0;
        EV_TREADY: begin
          tready_mode = int'(entry[7:0]);
          tready_percent = int'(entry[15:8]);
        end
        EV_DRAIN: begin
          drain(int'(entry[31:0]));
          base = core_cycle;
        end
        EV_FINISH: begin
          finish_run(int'(entry[31:0]));
          break;
        end
        default: fail($sformatf("unknown event %h", code));
      endcase
    end

    $display("test %s: %0d records, %0d reads (at most %0d unanswered), stamp minus SOF cycle %0d to %0d",
             test_name, records_seen, reads_answered, max_outstanding, delta_min, delta_max);
    $display("test %s: %0d frames close behind a cut, stamp minus SOF cycle %0d to %0d", test_name, behind_count,
             behind_min, behind_max);
    // A case without records checks nothing, so it must not pass.
    if (expect_count[0] + expect_count[1] + expect_count[2] + expect_count[3] == 0 || records_seen == 0) begin
      fail("the case expects no record or none was seen");
    end
    if (rate_sent > 0) begin
      // Records that left within the deadline after their frame's last beat, over frames sent
      $display("FIGURE lane_rate_pct %0d", (100 * rate_in_time) / rate_sent);
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

`ifdef XRU_INTERNAL_CHECKS
  // Internal checks
  // These name signals inside dut, so they are built only on the RTL (tb/run_bench.sh defines
  // XRU_INTERNAL_CHECKS). Each one guards a rule whose breach the ports show late or not at all.
  // The sign-off mutant check builds the bench without them, on a netlist without these names.
  bit         scrub_busy_q;
  bit         scrub_last_q;
  logic [3:0] word0_bank;

  always @(posedge core_clk) begin
    if (loaded && !in_core_reset && core_cycle - release_cycle > 4) begin
      // Descriptor reads
      // A read of either descriptor bank is granted to exactly one requester, the builder's
      // next-page read or one lane's read. A read without its grant is asked for again, which
      // only costs time at the ports.
      for (int d = 0; d < 2; d++) begin
        int grants;
        grants = int'(dut.u_payload.next_grant_now && dut.u_payload.next_page_in[0] == 1'(d));
        for (int n = 0; n < LANES; n++) begin
          grants += int'(dut.u_payload.dread_grant_now[n] && dut.u_payload.dread_page[n][0] == 1'(d));
        end
        if (grants != int'(dut.u_payload.desc_ce[d] && !dut.u_payload.desc_we[d])) begin
          fail($sformatf("descriptor bank %0d: read %b with %0d read grants", d,
                         dut.u_payload.desc_ce[d] && !dut.u_payload.desc_we[d], grants));
        end
      end

      // Bank rule
      // No context read may fall in the cycle in which a write-back to the same bank and another
      // row takes the port. The lost read leaves the header or scrub with stale data, which
      // reaches a record only when a live row is rewritten from it.
      if (dut.u_context.s5_read && dut.u_context.s9_write
          && dut.u_context.s5_carried.bank == dut.u_context.s9_carried.bank
          && dut.u_context.s5_carried.row != dut.u_context.s9_carried.row) begin
        fail($sformatf("context bank %0d read for row %0d while row %0d writes back%s",
                       dut.u_context.s5_carried.bank, dut.u_context.s5_carried.row,
                       dut.u_context.s9_carried.row, dut.u_context.s5_carried.scrub ? " (scrub)" : ""));
      end

      // Metadata before word 0
      // Word 0 of a first page holds the metadata, so the builder may read it only once the
      // metadata write has left its slot. Word w of page p sits in bank ({p[0], w} + p[4:1]) mod 16.
      word0_bank = {dut.u_payload.rd_page[0][0], 3'd0} + dut.u_payload.rd_page[0][4:1];
      if (dut.u_payload.read_ok[0] && dut.u_payload.rd_bank[0] == word0_bank) begin
        for (int i = 0; i < $bits(dut.u_payload.meta_valid); i++) begin
          if (dut.u_payload.meta_valid[i] && dut.u_payload.meta_page[i] == dut.u_payload.rd_page[0]) begin
            fail($sformatf("word 0 of page %0d read while its metadata waits in slot %0d",
                           dut.u_payload.rd_page[0], i));
          end
        end
      end

      // Scrub end
      // Status bit 1 falls only after the pass's own pseudo-header for bank 7, row 255 has
      // written back, never after a frame header of that row.
      if (scrub_busy_q && !dut.u_context.scrub_busy && !scrub_last_q) begin
        fail("scrub pass ended without its last pseudo-header at write-back");
      end
    end
    scrub_busy_q = dut.u_context.scrub_busy;
    scrub_last_q = dut.u_context.s9_valid && dut.u_context.s9_carried.scrub
                   && dut.u_context.s9_carried.bank == 3'd7 && dut.u_context.s9_carried.row == 8'd255;
  end
`endif

  // Watchdog
  initial begin
    wait (loaded);
    wait (core_cycle >= watchdog);
    fail("watchdog: the run did not finish");
    $display("%0d errors", errors);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
