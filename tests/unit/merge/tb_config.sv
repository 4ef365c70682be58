// Configuration unit testbench against a register model, with the response queue held back
module tb_config;
  import xru_pkg::*;

  localparam int COUNTERS = 21;

  logic                  clk;
  logic                  rst;
  logic [63:0]           cfg_tdata;
  logic [7:0]            cfg_tkeep;
  logic                  cfg_tlast;
  logic                  cfg_tvalid;
  logic                  cfg_tready;
  logic [31:0]           seed;
  logic                  seed_write;
  logic [3:0]            epoch;
  logic [2:0]            filter;
  logic [LANES-1:0][5:0] offset;
  logic [15:0]           idle_limit;
  logic                  ctx_ready;
  logic                  scrub_busy;
  logic [LANES-1:0]      in_service;
  logic [9:0]            free_pages;
  events_t               events;
  logic                  rsp_valid;
  logic                  rsp_ready;
  logic [63:0]           rsp_data;

  xru_config dut (
    .clk       (clk),
    .rst       (rst),
    .cfg_tdata (cfg_tdata),
    .cfg_tkeep (cfg_tkeep),
    .cfg_tlast (cfg_tlast),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .seed      (seed),
    .seed_write(seed_write),
    .epoch     (epoch),
    .filter    (filter),
    .offset    (offset),
    .idle_limit(idle_limit),
    .ctx_ready (ctx_ready),
    .scrub_busy(scrub_busy),
    .in_service(in_service),
    .free_pages(free_pages),
    .events    (events),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int     errors;
  longint cycle;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Register model, as the block shows it in the current cycle
  logic [31:0]           model_seed;
  logic [3:0]            model_epoch;
  logic [2:0]            model_filter;
  logic [LANES-1:0][5:0] model_offset;
  logic [15:0]           model_idle_limit;
  logic                  model_seed_write;
  logic [31:0]           model_counter [COUNTERS];
  logic [47:0]           expected [$];
  int                    waiting;
  int                    responses;
  int                    reads_checked [int];
  int                    cover_full;
  int                    cover_bad;
  int                    cover_reserved;
  int                    cover_idle_write;
  int                    cover_seed_write;
  int                    cover_seed_refused;
  bit                    ready_level;
  bit                    status_seen [$];
  logic [31:0]           response_seen [int];

  // Scrub pass as the context pipeline runs it, busy from the cycle after seed_write and
  // restarted by every seed_write. PASS_CYCLES stands in for the 4,096 or so of the block.
  localparam int PASS_CYCLES = 40;
  int                    pass_left;

  // Command accepted in the cycle before, carried out in this one
  logic        last_valid;
  logic [63:0] last_data;
  logic [7:0]  last_keep;

  // Traffic settings
  int valid_percent;
  int ready_percent;
  int event_percent;
  int bad_percent;

  function automatic logic [31:0] read_value(input logic [15:0] address);
    if (address == 16'h0000) begin
      return 32'h5852_5531;
    end
    if (address == 16'h0001) begin
      return model_seed;
    end
    if (address == 16'h0002) begin
      return 32'(model_filter);
    end
    if (address == 16'h0003) begin
      return {24'd0, in_service, 2'd0, scrub_busy || model_seed_write, ctx_ready};
    end
    if (address == 16'h0004) begin
      return 32'(free_pages);
    end
    if (address == 16'h0005) begin
      return 32'(model_epoch);
    end
    if (address == 16'h0006) begin
      return 32'(model_idle_limit);
    end
    if (address == 16'h0007) begin
      return 32'd1;
    end
    if (address >= 16'h0010 && address <= 16'h0013) begin
      return 32'(model_offset[address - 16'h0010]);
    end
    if (address >= 16'h0020 && address <= 16'h0034) begin
      return model_counter[int'(address) - 32];
    end
    return 32'd0;
  endfunction

  function automatic logic [15:0] random_address();
    int pick;
    pick = $urandom_range(9);
    if (pick < 2) begin
      return 16'($urandom_range(7));
    end
    if (pick < 4) begin
      return 16'h0010 + 16'($urandom_range(4));
    end
    if (pick < 8) begin
      return 16'h0020 + 16'($urandom_range(21));
    end
    return 16'($urandom());
  endfunction

  // Inputs of one cycle
  task automatic drive();
    cfg_tvalid = ($urandom_range(99) < valid_percent);
    cfg_tkeep = ($urandom_range(99) < bad_percent) ? 8'($urandom()) : 8'hFF;
    cfg_tlast = 1'($urandom());
    if ($urandom_range(99) < bad_percent) begin
      cfg_tdata = {8'($urandom()), 8'($urandom()), random_address(), 32'($urandom())};
    end else begin
      cfg_tdata = {($urandom_range(1) == 0) ? 8'h01 : 8'h02, 8'h00, random_address(), 32'($urandom())};
    end

    // Reserved byte set, on any opcode
    if ($urandom_range(99) < bad_percent) begin
      cfg_tdata[55:48] = 8'($urandom_range(255, 1));
    end
    rsp_ready = ($urandom_range(99) < ready_percent);
    events = ($urandom_range(99) < event_percent) ? events_t'($urandom()) : '0;
    ctx_ready = 1'($urandom());
    scrub_busy = 1'($urandom());
    in_service = 4'($urandom());
    free_pages = 10'($urandom_range(512));
  endtask

  // Outputs of this cycle against the model, then the model steps to the next cycle
  task automatic check();
    logic [31:0]           next_seed;
    logic [3:0]            next_epoch;
    logic [2:0]            next_filter;
    logic [LANES-1:0][5:0] next_offset;
    logic [15:0]           next_idle_limit;
    logic                  next_seed_write;
    logic [COUNTERS-1:0]   count;
    logic [7:0]            opcode;
    logic [15:0]           address;

    if (seed !== model_seed || epoch !== model_epoch || filter !== model_filter || offset !== model_offset
        || idle_limit !== model_idle_limit) begin
      fail($sformatf("registers seed %h epoch %0d filter %b offset %h idle limit %h, expected %h %0d %b %h %h", seed, epoch,
                     filter, offset, idle_limit, model_seed, model_epoch, model_filter, model_offset, model_idle_limit));
    end
    if (seed_write !== model_seed_write) begin
      fail($sformatf("seed_write %b, expected %b", seed_write, model_seed_write));
    end
    if (waiting == 4) begin
      cover_full++;
    end
    if (cfg_tready !== (waiting < 4)) begin
      fail($sformatf("cfg_tready %b with %0d responses waiting", cfg_tready, waiting));
    end
    if (rsp_valid !== (expected.size() > 0)) begin
      fail($sformatf("rsp_valid %b with %0d responses queued", rsp_valid, expected.size()));
    end

    // Response leaving
    if (rsp_valid && rsp_ready && expected.size() > 0) begin
      logic [47:0] front;
      front = expected.pop_front();
      if (rsp_data !== {8'h82, 8'h00, front}) begin
        fail($sformatf("rsp_data %h, expected %h", rsp_data, {8'h82, 8'h00, front}));
      end
      waiting--;
      responses++;
      reads_checked[int'(front[47:32])] = 1;
      response_seen[int'(front[47:32])] = rsp_data[31:0];
      if (front[47:32] == 16'h0003) begin
        status_seen.push_back(rsp_data[1]);
      end
    end

    next_seed = model_seed;
    next_epoch = model_epoch;
    next_filter = model_filter;
    next_offset = model_offset;
    next_idle_limit = model_idle_limit;
    next_seed_write = 1'b0;
    count = {events.takeover, 1'b0, events.filtered, events.untracked, events.collision, events.truncated, events.crc_error,
             events.drop, events.frame};

    // Command of the cycle before
    opcode = last_data[63:56];
    address = last_data[47:32];
    if (last_valid) begin
      if (last_keep != 8'hFF || last_data[55:48] != 8'h00 || (opcode != 8'h01 && opcode != 8'h02)) begin
        count[19] = 1'b1;
        cover_bad++;
        if (last_keep == 8'hFF && (opcode == 8'h01 || opcode == 8'h02)) begin
          cover_reserved++;
        end
      end else if (opcode == 8'h02) begin
        expected.push_back({address, read_value(address)});
      end else begin
        // A seed write while status bit 1 reads 1 is refused and counted as a bad command
        if (address == 16'h0001 && (scrub_busy || model_seed_write)) begin
          count[19] = 1'b1;
          cover_seed_refused++;
        end else if (address == 16'h0001) begin
          next_seed = last_data[31:0];
          next_epoch = model_epoch + 4'd1;
          next_seed_write = 1'b1;
          cover_seed_write++;
        end
        if (address == 16'h0002) begin
          next_filter = last_data[2:0];
        end
        if (address == 16'h0006) begin
          next_idle_limit = last_data[15:0];
          cover_idle_write++;
        end
        if (address >= 16'h0010 && address <= 16'h0013) begin
          next_offset[address - 16'h0010] = last_data[5:0];
        end
      end
    end

    for (int i = 0; i < COUNTERS; i++) begin
      if (count[i]) begin
        model_counter[i]++;
      end
    end

    // Command of this cycle
    last_valid = cfg_tvalid && cfg_tready;
    last_data = cfg_tdata;
    last_keep = cfg_tkeep;
    if (last_valid && cfg_tkeep == 8'hFF && cfg_tdata[55:48] == 8'h00 && cfg_tdata[63:56] == 8'h02) begin
      waiting++;
    end

    model_seed = next_seed;
    model_epoch = next_epoch;
    model_filter = next_filter;
    model_offset = next_offset;
    model_idle_limit = next_idle_limit;
    model_seed_write = next_seed_write;
  endtask

  task automatic step_driven();
    #3;
    check();
    cycle++;
    @(posedge clk);
    #1;
  endtask

  task automatic step();
    drive();
    #3;
    check();
    cycle++;
    @(posedge clk);
    #1;
  endtask

  // With seed_first, a seed write is presented in the first cycle in which cfg_tready is high
  task automatic reset_block(input bit seed_first = 1'b0, input logic [31:0] seed_data = '0);
    rst = 1'b1;
    cfg_tvalid = 1'b1;
    rsp_ready = 1'b1;
    events = '0;
    repeat (8) begin
      @(posedge clk);
      #3;
      if (cfg_tready !== 1'b0) begin
        fail("cfg_tready high during reset");
      end
      #1;
    end
    #1;
    rst = 1'b0;
    model_seed = '0;
    model_epoch = '0;
    model_filter = 3'h7;
    model_offset = '0;
    model_idle_limit = 16'h4000;
    model_seed_write = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      model_counter[i] = '0;
    end
    expected.delete();
    waiting = 0;
    last_valid = 1'b0;
    last_data = '0;
    last_keep = '0;

    // Ready rises in the first cycle after reset
    cfg_tvalid = 1'b0;
    #3;
    if (cfg_tready !== 1'b0) begin
      fail("cfg_tready high in the cycle reset falls");
    end
    @(posedge clk);
    #1;
    cycle++;
    if (seed_first) begin
      cfg_tvalid = 1'b1;
      cfg_tkeep = 8'hFF;
      cfg_tdata = {8'h01, 8'h00, 16'h0001, seed_data};
      scrub_busy = 1'b0;
      ctx_ready = 1'b0;
    end
    #3;
    if (cfg_tready !== 1'b1) begin
      fail("cfg_tready still low one cycle after reset");
    end
    if (seed_first) begin
      check();
    end
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // One cycle with at most one command and a given scrub_busy, the stream otherwise idle.
  // ctx_ready follows ready_level.
  task automatic cycle_with(input bit valid, input logic [7:0] opcode, input logic [15:0] address,
                            input logic [31:0] data, input bit busy);
    drive();
    cfg_tvalid = valid;
    cfg_tkeep = 8'hFF;
    cfg_tdata = {opcode, 8'h00, address, data};
    rsp_ready = 1'b1;
    scrub_busy = busy;
    ctx_ready = ready_level;
    step_driven();
  endtask

  task automatic idle_cycles(input int count, input bit busy);
    repeat (count) begin
      cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, busy);
    end
  endtask

  // The block's seed, epoch and bad-command count against the values that a case must leave
  task automatic expect_seed(input string name, input logic [31:0] value, input logic [3:0] count,
                             input logic [31:0] bad);
    if (seed !== value || epoch !== count || model_counter[19] !== bad) begin
      fail($sformatf("%s: seed %h epoch %0d, model bad commands %0d, expected %h %0d %0d", name, seed, epoch,
                     model_counter[19], value, count, bad));
    end
    cycle_with(1'b1, 8'h02, 16'h0033, 32'h0, scrub_busy);
    idle_cycles(8, scrub_busy);
  endtask

  // One command on an idle stream
  task automatic command(input logic [7:0] opcode, input logic [7:0] reserved, input logic [15:0] address,
                         input logic [31:0] data);
    drive();
    cfg_tvalid = 1'b1;
    cfg_tkeep = 8'hFF;
    cfg_tdata = {opcode, reserved, address, data};
    step_driven();
  endtask

  // One beat of any shape, with the scrub pass model driving scrub_busy
  task automatic pass_cycle(input bit valid, input logic [7:0] keep, input logic [7:0] opcode,
                            input logic [7:0] reserved, input logic [15:0] address, input logic [31:0] data);
    bit pulse;
    pulse = seed_write;
    drive();
    cfg_tvalid = valid;
    cfg_tkeep = keep;
    cfg_tdata = {opcode, reserved, address, data};
    rsp_ready = 1'b1;
    scrub_busy = pass_left > 0;
    ctx_ready = ready_level;
    step_driven();
    if (pulse) begin
      pass_left = PASS_CYCLES;
    end else if (pass_left > 0) begin
      pass_left--;
    end
  endtask

  task automatic pass_idle(input int count);
    repeat (count) begin
      pass_cycle(1'b0, 8'hFF, 8'h00, 8'h00, 16'h0000, 32'h0);
    end
  endtask

  // One beat with the given cfg_tkeep and reserved byte, scrub_busy held
  task automatic beat_with(input logic [7:0] keep, input logic [7:0] opcode, input logic [7:0] reserved,
                           input logic [15:0] address, input logic [31:0] data, input bit busy);
    drive();
    cfg_tvalid = 1'b1;
    cfg_tkeep = keep;
    cfg_tdata = {opcode, reserved, address, data};
    rsp_ready = 1'b1;
    scrub_busy = busy;
    ctx_ready = ready_level;
    step_driven();
  endtask

  // Read one register on an idle stream and compare the response with a literal value
  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input bit busy);
    response_seen.delete(int'(address));
    cycle_with(1'b1, 8'h02, address, 32'h0, busy);
    idle_cycles(4, busy);
    if (!response_seen.exists(int'(address))) begin
      fail($sformatf("no response to the read of %h", address));
    end else if (response_seen[int'(address)] !== value) begin
      fail($sformatf("%h read %h, expected %h", address, response_seen[int'(address)], value));
    end
  endtask

  // Read every register once, in order, with the stream idle around it
  task automatic read_all();
    logic [15:0] list [$];
    list = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000F};
    for (int a = 32'h0010; a <= 32'h0014; a++) begin
      list.push_back(16'(a));
    end
    for (int a = 32'h0020; a <= 32'h0034; a++) begin
      list.push_back(16'(a));
    end
    list.push_back(16'hFFFF);
    list.push_back(16'h0120);
    foreach (list[i]) begin
      valid_percent = 0;
      drive();
      cfg_tvalid = 1'b1;
      cfg_tkeep = 8'hFF;
      cfg_tdata = {8'h02, 8'h00, list[i], 32'($urandom())};
      rsp_ready = 1'b1;
      #3;
      if (cfg_tready !== 1'b1) begin
        fail("read not accepted on an idle stream");
      end
      check();
      cycle++;
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    responses = 0;
    cover_full = 0;
    cover_bad = 0;
    cover_reserved = 0;
    cover_idle_write = 0;
    cover_seed_write = 0;
    cover_seed_refused = 0;
    ready_level = 1'b0;
    pass_left = 0;
    valid_percent = 0;
    ready_percent = 100;
    event_percent = 0;
    bad_percent = 0;
    cfg_tdata = '0;
    cfg_tkeep = '0;
    cfg_tlast = 1'b0;
    events = '0;
    ctx_ready = 1'b0;
    scrub_busy = 1'b0;
    in_service = '0;
    free_pages = 10'd512;
    @(posedge clk);
    #1;
    reset_block();

    // Reset values
    read_all();
    repeat (20) step();
    if (responses != 37) begin
      fail($sformatf("%0d responses after the reset reads", responses));
    end

    // Status read right behind a seed write, scrubber not yet busy
    valid_percent = 0;
    event_percent = 0;
    drive();
    cfg_tvalid = 1'b1;
    cfg_tkeep = 8'hFF;
    cfg_tdata = {8'h01, 8'h00, 16'h0001, 32'hC0FF_EE00};
    step_driven();
    for (int i = 0; i < 3; i++) begin
      drive();
      scrub_busy = 1'b0;
      cfg_tvalid = 1'b1;
      cfg_tkeep = 8'hFF;
      cfg_tdata = {8'h02, 8'h00, 16'h0003, 32'h0};
      step_driven();
    end
    repeat (10) step();

    // Idle limit keeps the low half of a write. The reserved byte makes a write or read a bad command.
    command(8'h01, 8'h00, 16'h0006, 32'hABCD_1234);
    command(8'h02, 8'h00, 16'h0006, 32'h0);
    command(8'h01, 8'h5A, 16'h0006, 32'h0000_0000);
    command(8'h02, 8'h80, 16'h0006, 32'h0);
    command(8'h01, 8'h01, 16'h0002, 32'h0000_0000);
    command(8'h02, 8'h00, 16'h0006, 32'h0);
    command(8'h02, 8'h00, 16'h0033, 32'h0);
    command(8'h01, 8'h00, 16'h0006, 32'hFFFF_0000);
    command(8'h02, 8'h00, 16'h0006, 32'h0);
    repeat (10) step();
    if (responses != 37 + 3 + 4 || model_idle_limit != 16'h0000 || model_filter != 3'h7) begin
      fail($sformatf("%0d responses, idle limit %h and filter %b after the directed commands", responses,
                     model_idle_limit, model_filter));
    end

    // Seed writes against the scrub pass, which scrub_busy stands for here
    begin
      logic [31:0] bad;
      logic [3:0]  count;
      valid_percent = 0;
      event_percent = 0;
      bad_percent = 0;
      ready_level = 1'b1;
      idle_cycles(4, 1'b0);
      bad = model_counter[19];
      count = model_epoch;

      // Back to back: the second lands in the seed_write cycle, before scrub_busy rises
      cycle_with(1'b1, 8'h01, 16'h0001, 32'h1111_0001, 1'b0);
      cycle_with(1'b1, 8'h01, 16'h0001, 32'h1111_0002, 1'b0);
      if (seed_write !== 1'b1) begin
        fail("no seed_write for the first of two seed writes back to back");
      end
      cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, 1'b0);
      if (seed_write !== 1'b0) begin
        fail("seed_write high again for the second of two seed writes back to back");
      end
      idle_cycles(4, 1'b1);
      expect_seed("back to back", 32'h1111_0001, count + 4'd1, bad + 32'd1);

      // In mid-pass
      cycle_with(1'b1, 8'h01, 16'h0001, 32'h2222_0001, 1'b1);
      idle_cycles(4, 1'b1);
      expect_seed("during a pass", 32'h1111_0001, count + 4'd1, bad + 32'd2);

      // Last cycle of the pass, between status reads that see 1 and then 0
      status_seen.delete();
      cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b1);
      cycle_with(1'b1, 8'h01, 16'h0001, 32'h3333_0001, 1'b1);
      cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b1);
      cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, 1'b0);
      idle_cycles(8, 1'b0);
      if (status_seen.size() != 2 || status_seen[0] !== 1'b1 || status_seen[1] !== 1'b0) begin
        fail($sformatf("status bit 1 around the last cycle of the pass %p, expected '{1, 0}", status_seen));
      end
      expect_seed("last cycle of a pass", 32'h1111_0001, count + 4'd1, bad + 32'd3);

      // First cycle after the pass, where the seed_write pulse sets status bit 1 again
      status_seen.delete();
      cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b1);
      cycle_with(1'b1, 8'h01, 16'h0001, 32'h4444_0001, 1'b1);
      cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b0);
      cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, 1'b0);
      idle_cycles(8, 1'b1);
      if (status_seen.size() != 2 || status_seen[0] !== 1'b1 || status_seen[1] !== 1'b1) begin
        fail($sformatf("status bit 1 around the first cycle after the pass %p, expected '{1, 1}", status_seen));
      end
      expect_seed("first cycle after a pass", 32'h4444_0001, count + 4'd2, bad + 32'd3);
      idle_cycles(4, 1'b0);

      // Revision: reads 1, and a write there changes nothing and is no bad command
      cycle_with(1'b1, 8'h02, 16'h0007, 32'h0, 1'b0);
      cycle_with(1'b1, 8'h01, 16'h0007, 32'hA5A5_A5A5, 1'b0);
      cycle_with(1'b1, 8'h02, 16'h0007, 32'h0, 1'b0);
      idle_cycles(4, 1'b0);
      read_all();
      idle_cycles(20, 1'b0);
      expect_seed("revision write", 32'h4444_0001, count + 4'd2, bad + 32'd3);
      ready_level = 1'b0;
    end

    // Random commands and events, the response queue drained at several rates
    for (int round = 0; round < 8; round++) begin
      valid_percent = 30 + 10 * round;
      ready_percent = (round % 2 == 0) ? 90 : 10;
      event_percent = 50;
      bad_percent = 10;
      repeat (2000) step();
    end

    // The queue fills and cfg_tready falls, then everything drains
    valid_percent = 100;
    ready_percent = 0;
    bad_percent = 0;
    repeat (200) step();
    ready_percent = 100;
    valid_percent = 0;
    repeat (20) step();
    read_all();
    repeat (20) step();

    // Counters survive only until a core reset
    reset_block();
    read_all();
    repeat (20) step();

    // Seed write in the first cycle after a core reset, and another in the initialisation. The
    // pass of the first waits for the initialisation, with scrub_busy high from the cycle after
    // seed_write.
    valid_percent = 0;
    event_percent = 0;
    bad_percent = 0;
    ready_level = 1'b0;
    reset_block(1'b1, 32'h5555_0001);
    cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, 1'b0);
    if (seed_write !== 1'b1) begin
      fail("no seed_write for a seed write in the first cycle after reset");
    end
    idle_cycles(1, 1'b0);
    idle_cycles(20, 1'b1);
    status_seen.delete();
    cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b1);
    cycle_with(1'b1, 8'h01, 16'h0001, 32'h5555_0002, 1'b1);
    idle_cycles(8, 1'b1);
    if (status_seen.size() != 1 || status_seen[0] !== 1'b1) begin
      fail($sformatf("status bit 1 in the initialisation %p, expected '{1}", status_seen));
    end
    expect_seed("first cycle after reset", 32'h5555_0001, 4'd1, 32'd1);

    // In mid-initialisation, back to back, and once more while that pass waits
    reset_block();
    idle_cycles(40, 1'b0);
    cycle_with(1'b1, 8'h01, 16'h0001, 32'h6666_0001, 1'b0);
    cycle_with(1'b1, 8'h01, 16'h0001, 32'h6666_0002, 1'b0);
    cycle_with(1'b0, 8'h00, 16'h0000, 32'h0, 1'b0);
    idle_cycles(20, 1'b1);
    cycle_with(1'b1, 8'h01, 16'h0001, 32'h6666_0003, 1'b1);
    cycle_with(1'b1, 8'h02, 16'h0003, 32'h0, 1'b1);
    idle_cycles(4, 1'b1);
    expect_seed("during initialisation", 32'h6666_0001, 4'd1, 32'd2);
    ready_level = 1'b1;
    idle_cycles(20, 1'b0);
    read_all();
    repeat (20) step();

    // Second seed write k cycles behind the first, from a fresh block each time. Status is read in
    // every other cycle from A + 1 until the pass has ended. A read accepted at A + n runs in
    // A + n + 1, so the reads up to A + 1 + PASS_CYCLES must show the pass.
    valid_percent = 0;
    event_percent = 0;
    bad_percent = 0;
    for (int k = 1; k <= 8; k++) begin
      int offsets [$];
      offsets.delete();
      reset_block();
      ready_level = 1'b1;
      pass_left = 0;
      pass_idle(4);
      status_seen.delete();
      pass_cycle(1'b1, 8'hFF, 8'h01, 8'h00, 16'h0001, 32'h7100_0000 + k);
      for (int n = 1; n <= PASS_CYCLES + 8; n++) begin
        if (n == k) begin
          pass_cycle(1'b1, 8'hFF, 8'h01, 8'h00, 16'h0001, 32'h7200_0000 + k);
        end else begin
          pass_cycle(1'b1, 8'hFF, 8'h02, 8'h00, 16'h0003, 32'h0);
          offsets.push_back(n);
        end
      end
      pass_idle(8);
      if (status_seen.size() != offsets.size()) begin
        fail($sformatf("second write at A + %0d: %0d status responses for %0d reads", k, status_seen.size(),
                       offsets.size()));
      end else begin
        foreach (offsets[i]) begin
          if (status_seen[i] !== (offsets[i] <= PASS_CYCLES + 1)) begin
            fail($sformatf("second write at A + %0d: status bit 1 read %b at A + %0d, expected %b", k, status_seen[i],
                           offsets[i], offsets[i] <= PASS_CYCLES + 1));
          end
        end
      end
      expect_seed($sformatf("second write at A + %0d", k), 32'h7100_0000 + k, 4'd1, 32'd1);
      expect_read(16'h0033, 32'd1, 1'b0);
    end

    // Malformed beats right behind a refused seed write. The refusal is counted in A + 1 and
    // the malformed beats in A + 2 and A + 3, so every one of them must show in the count.
    reset_block();
    ready_level = 1'b1;
    idle_cycles(4, 1'b1);
    beat_with(8'hFF, 8'h01, 8'h00, 16'h0001, 32'h8100_0001, 1'b1);
    beat_with(8'hFF, 8'h02, 8'h01, 16'h0005, 32'h0, 1'b1);
    beat_with(8'h7F, 8'h01, 8'h00, 16'h0002, 32'h0, 1'b1);
    idle_cycles(4, 1'b1);
    expect_seed("refused seed write and two malformed beats", 32'h0, 4'd0, 32'd3);
    expect_read(16'h0033, 32'd3, 1'b1);

    // Malformed seed writes in a pass, counted once each
    beat_with(8'h7F, 8'h01, 8'h00, 16'h0001, 32'h8200_0001, 1'b1);
    idle_cycles(4, 1'b1);
    expect_seed("seed write with cfg_tkeep 7F in a pass", 32'h0, 4'd0, 32'd4);
    expect_read(16'h0033, 32'd4, 1'b1);
    beat_with(8'hFF, 8'h01, 8'h40, 16'h0001, 32'h8300_0001, 1'b1);
    idle_cycles(4, 1'b1);
    expect_seed("seed write with bits 55:48 set in a pass", 32'h0, 4'd0, 32'd5);
    expect_read(16'h0033, 32'd5, 1'b1);

    // Bad-command count through its wrap. The counter is preset through a force on the whole
    // array, because a force may not take an element of a variable.
    begin
      logic [COUNTERS-1:0][31:0] preset;
      for (int i = 0; i < COUNTERS; i++) begin
        preset[i] = model_counter[i];
      end
      preset[19] = 32'hFFFF_FFFE;
      force dut.counter = preset;
      #1;
      release dut.counter;
      model_counter[19] = 32'hFFFF_FFFE;
    end
    expect_read(16'h0033, 32'hFFFF_FFFE, 1'b1);
    beat_with(8'hFF, 8'h01, 8'h00, 16'h0001, 32'h8400_0001, 1'b1);
    beat_with(8'hFF, 8'h02, 8'h01, 16'h0005, 32'h0, 1'b1);
    beat_with(8'h7F, 8'h01, 8'h00, 16'h0002, 32'h0, 1'b1);
    idle_cycles(4, 1'b1);
    expect_seed("bad commands through the wrap", 32'h0, 4'd0, 32'd1);
    expect_read(16'h0033, 32'd1, 1'b1);
    idle_cycles(4, 1'b0);

    // Revision decode on all 16 address bits, beside lane 3 counters that hold even counts
    reset_block();
    ready_level = 1'b1;
    for (int i = 0; i < 6; i++) begin
      drive();
      cfg_tvalid = 1'b0;
      rsp_ready = 1'b1;
      scrub_busy = 1'b0;
      ctx_ready = ready_level;
      events = '0;
      events.drop[3] = 1'b1;
      events.truncated[3] = (i < 4);
      step_driven();
    end
    idle_cycles(4, 1'b0);
    expect_read(16'h0007, 32'd1, 1'b0);
    expect_read(16'h0017, 32'd0, 1'b0);
    expect_read(16'h0107, 32'd0, 1'b0);
    expect_read(16'h8007, 32'd0, 1'b0);
    expect_read(16'h000F, 32'd0, 1'b0);
    expect_read(16'h0027, 32'd6, 1'b0);
    expect_read(16'h002F, 32'd4, 1'b0);
    cycle_with(1'b1, 8'h01, 16'h0007, 32'h0000_0000, 1'b0);
    idle_cycles(4, 1'b0);
    expect_read(16'h0033, 32'd0, 1'b0);
    expect_read(16'h0007, 32'd1, 1'b0);
    repeat (20) step();

    $display("config: %0d responses checked in %0d cycles, %0d addresses read", responses, cycle, reads_checked.num());
    $display("cover: full %0d bad %0d reserved %0d seed_write %0d seed_refused %0d idle_write %0d", cover_full, cover_bad,
             cover_reserved, cover_seed_write, cover_seed_refused, cover_idle_write);
    if (cover_full == 0 || cover_bad == 0 || cover_reserved == 0 || cover_seed_write == 0 || cover_seed_refused == 0
        || cover_idle_write == 0) begin
      fail("a coverage point was never reached");
    end
    if (errors == 0) begin
      $display("tb_config: 1 passed, 0 failed");
    end else begin
      $display("tb_config: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
