--- a/rtl/xru_config.sv
+++ b/rtl/xru_config.sv
@@ -35,6 +35,7 @@
   localparam logic [7:0]  OP_READ = 8'h02;
   localparam logic [7:0]  OP_RESPONSE = 8'h82;
   localparam logic [31:0] IDENTITY = 32'h5852_5531;
+  localparam logic [31:0] REVISION = 32'd1;
 
   localparam logic [15:0] ADDR_IDENTITY = 16'h0000;
   localparam logic [15:0] ADDR_SEED = 16'h0001;
@@ -43,6 +44,7 @@
   localparam logic [15:0] ADDR_FREE = 16'h0004;
   localparam logic [15:0] ADDR_EPOCH = 16'h0005;
   localparam logic [15:0] ADDR_IDLE_LIMIT = 16'h0006;
+  localparam logic [15:0] ADDR_REVISION = 16'h0007;
   localparam logic [15:0] ADDR_OFFSET = 16'h0010;
   localparam logic [15:0] ADDR_COUNTER = 16'h0020;
 
@@ -59,6 +61,8 @@
   logic        read_q;
   logic        bad_q;
   logic [15:0] address_q;
+  logic        address_low_seed_q;
+  logic        address_high_seed_q;
   logic [31:0] data_q;
 
   assign accept = cfg_tvalid && cfg_tready;
@@ -80,9 +84,26 @@
 
   always_ff @(posedge clk) begin
     address_q <= cfg_tdata[47:32];
+    address_low_seed_q <= cfg_tdata[39:32] == ADDR_SEED[7:0];
+    address_high_seed_q <= cfg_tdata[47:40] == ADDR_SEED[15:8];
     data_q <= cfg_tdata[31:0];
   end
 
+  // Seed writes
+  // A seed write while status bit 1 reads 1 is refused and counted as a bad command. Each write
+  // starts a new epoch, and a pass must clear the old epochs before the 4-bit epoch can wrap.
+  // The seed's address is compared as the beat is taken, a byte at a time beside address_q, so
+  // that a refusal reaches the bad-command counter early in its cycle.
+  logic scrub_running;
+  logic seed_request;
+  logic seed_accept;
+  logic seed_refused;
+
+  assign scrub_running = scrub_busy || seed_write;
+  assign seed_request = write_q && address_low_seed_q && address_high_seed_q;
+  assign seed_accept = seed_request && !scrub_running;
+  assign seed_refused = seed_request && scrub_running;
+
   // Writable registers
   // A seed write reaches `seed`, `epoch` and the seed_write pulse together, two cycles after
   // its beat is accepted.
@@ -95,8 +116,8 @@
       offset <= '0;
       idle_limit <= 16'h4000;
     end else begin
-      seed_write <= write_q && address_q == ADDR_SEED;
-      if (write_q && address_q == ADDR_SEED) begin
+      seed_write <= seed_accept;
+      if (seed_accept) begin
         seed <= data_q;
         epoch <= epoch + 4'd1;
       end
@@ -120,7 +141,7 @@
 
   assign count_event = {
     events.takeover,
-    bad_q,
+    bad_q || seed_refused,
     events.filtered,
     events.untracked,
     events.collision,
@@ -160,7 +181,7 @@
       read_data = 32'(filter);
     end
     if (address_q == ADDR_STATUS) begin
-      read_data = {24'd0, in_service, 2'd0, scrub_busy || seed_write, ctx_ready};
+      read_data = {24'd0, in_service, 2'd0, scrub_running, ctx_ready};
     end
     if (address_q == ADDR_FREE) begin
       read_data = 32'(free_pages);
@@ -171,6 +192,9 @@
     if (address_q == ADDR_IDLE_LIMIT) begin
       read_data = 32'(idle_limit);
     end
+    if (address_q == ADDR_REVISION) begin
+      read_data = REVISION;
+    end
     for (int n = 0; n < LANES; n++) begin
       if (address_q == ADDR_OFFSET + 16'(n)) begin
         read_data = 32'(offset[n]);
