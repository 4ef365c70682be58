// Configuration registers and counters. Each accepted command beat is registered and carried
// out in the next cycle. A write updates its register, and a read captures the register into a
// four-entry response queue for the record builder. cfg_tready is registered and falls while the
// queued and pending responses fill the queue.
module xru_config
  import xru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [63:0]           cfg_tdata,
  // Packet end is not interpreted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  cfg_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            cfg_tkeep,
  input  logic                  cfg_tvalid,
  output logic                  cfg_tready,
  output logic [31:0]           seed,
  output logic                  seed_write,
  output logic [3:0]            epoch,
  output logic [2:0]            filter,
  output logic [LANES-1:0][5:0] offset,
  output logic [15:0]           idle_limit,
  input  logic                  ctx_ready,
  input  logic                  scrub_busy,
  input  logic [LANES-1:0]      in_service,
  input  logic [9:0]            free_pages,
  input  events_t               events,
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [63:0]           rsp_data
);

  localparam logic [7:0]  OP_WRITE = 8'h01;
  localparam logic [7:0]  OP_READ = 8'h02;
  localparam logic [7:0]  OP_RESPONSE = 8'h82;
  localparam logic [31:0] IDENTITY = 32'h5852_5531;
  localparam logic [31:0] REVISION = 32'd1;

  localparam logic [15:0] ADDR_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDR_SEED = 16'h0001;
  localparam logic [15:0] ADDR_FILTER = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_FREE = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH = 16'h0005;
  localparam logic [15:0] ADDR_IDLE_LIMIT = 16'h0006;
  localparam logic [15:0] ADDR_REVISION = 16'h0007;
  localparam logic [15:0] ADDR_OFFSET = 16'h0010;
  localparam logic [15:0] ADDR_COUNTER = 16'h0020;

  // Counters 0x0020 to 0x0034, in address order
  localparam int COUNTERS = 21;
  localparam int QUEUE = 4;

  // Command input
  logic        accept;
  logic        keep_ok;
  logic        command_ok;
  logic [7:0]  opcode;
  logic        write_q;
  logic        read_q;
  logic        bad_q;
  logic [15:0] address_q;
  logic        address_low_seed_q;
  logic        address_high_seed_q;
  logic [31:0] data_q;

  assign accept = cfg_tvalid && cfg_tready;
  assign keep_ok = cfg_tkeep == 8'hFF;
  assign command_ok = keep_ok && cfg_tdata[55:48] == 8'h00;
  assign opcode = cfg_tdata[63:56];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      bad_q <= 1'b0;
    end else begin
      write_q <= accept && command_ok && opcode == OP_WRITE;
      read_q <= accept && command_ok && opcode == OP_READ;
      bad_q <= accept && !(command_ok && (opcode == OP_WRITE || opcode == OP_READ));
    end
  end

  always_ff @(posedge clk) begin
    address_q <= cfg_tdata[47:32];
    address_low_seed_q <= cfg_tdata[39:32] == ADDR_SEED[7:0];
    address_high_seed_q <= cfg_tdata[47:40] == ADDR_SEED[15:8];
    data_q <= cfg_tdata[31:0];
  end

  // Seed writes
  // A seed write while status bit 1 reads 1 is refused and counted as a bad command. Each write
  // starts a new epoch, and a pass must clear the old epochs before the 4-bit epoch can wrap.
  // The seed's address is compared as the beat is taken, a byte at a time beside address_q, so
  // that a refusal reaches the bad-command counter early in its cycle.
  logic scrub_running;
  logic seed_request;
  logic seed_accept;
  logic seed_refused;

  assign scrub_running = scrub_busy || seed_write;
  assign seed_request = write_q && address_low_seed_q && address_high_seed_q;
  assign seed_accept = seed_request && !scrub_running;
  assign seed_refused = seed_request && scrub_running;

  // Writable registers
  // A seed write reaches `seed`, `epoch` and the seed_write pulse together, two cycles after
  // its beat is accepted.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed <= '0;
      seed_write <= 1'b0;
      epoch <= '0;
      filter <= 3'h7;
      offset <= '0;
      idle_limit <= 16'h4000;
    end else begin
      seed_write <= seed_accept;
      if (seed_accept) begin
        seed <= data_q;
        epoch <= epoch + 4'd1;
      end
      if (write_q && address_q == ADDR_FILTER) begin
        filter <= data_q[2:0];
      end
      if (write_q && address_q == ADDR_IDLE_LIMIT) begin
        idle_limit <= data_q[15:0];
      end
      for (int n = 0; n < LANES; n++) begin
        if (write_q && address_q == ADDR_OFFSET + 16'(n)) begin
          offset[n] <= data_q[5:0];
        end
      end
    end
  end

  // Counters
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_event = {
    events.takeover,
    bad_q || seed_refused,
    events.filtered,
    events.untracked,
    events.collision,
    events.truncated,
    events.crc_error,
    events.drop,
    events.frame
  };

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (count_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Read data
  // Status bit 1 also shows the seed_write pulse. A read right behind a seed write then sees the
  // pass running, provided scrub_busy rises in the cycle after the pulse.
  logic [31:0] read_data;
  logic [4:0]  counter_index;

  assign counter_index = 5'(address_q - ADDR_COUNTER);

  always_comb begin
    read_data = '0;
    if (address_q == ADDR_IDENTITY) begin
      read_data = IDENTITY;
    end
    if (address_q == ADDR_SEED) begin
      read_data = seed;
    end
    if (address_q == ADDR_FILTER) begin
      read_data = 32'(filter);
    end
    if (address_q == ADDR_STATUS) begin
      read_data = {24'd0, in_service, 2'd0, scrub_running, ctx_ready};
    end
    if (address_q == ADDR_FREE) begin
      read_data = 32'(free_pages);
    end
    if (address_q == ADDR_EPOCH) begin
      read_data = 32'(epoch);
    end
    if (address_q == ADDR_IDLE_LIMIT) begin
      read_data = 32'(idle_limit);
    end
    if (address_q == ADDR_REVISION) begin
      read_data = REVISION;
    end
    for (int n = 0; n < LANES; n++) begin
      if (address_q == ADDR_OFFSET + 16'(n)) begin
        read_data = 32'(offset[n]);
      end
    end
    if (address_q >= ADDR_COUNTER && address_q < ADDR_COUNTER + 16'(COUNTERS)) begin
      read_data = counter[counter_index];
    end
  end

  // Response queue
  logic [QUEUE-1:0][47:0] queue;
  logic [1:0]             write_index;
  logic [1:0]             read_index;
  logic [2:0]             queued;
  logic                   push;
  logic                   pop;

  assign push = read_q;
  assign pop = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= {address_q, read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      queued <= queued + 3'(push) - 3'(pop);
    end
  end

  assign rsp_valid = queued != 3'd0;
  assign rsp_data = {OP_RESPONSE, 8'h00, queue[read_index]};

  // Ready
  // A read is counted from its acceptance, so the queue never takes a fifth response.
  logic [2:0] occupied_next;

  assign occupied_next = queued + 3'(push) - 3'(pop) + 3'(accept && command_ok && opcode == OP_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_tready <= 1'b0;
    end else begin
      cfg_tready <= occupied_next < 3'(QUEUE);
    end
  end

endmodule
