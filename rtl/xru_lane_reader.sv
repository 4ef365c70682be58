// Lane reader on core_clk: reads each entry as its write pointer arrives and presents it
//
// An entry is read in the first cycle in which the synchronised write pointer is ahead
// of the read pointer, and its data comes out of the register files in the next cycle,
// where we decode its status. The entry is presented from a register one cycle later,
// so a first entry carries the `now` of its read and is shown two cycles after it.
// A frame that gets no entry for 64 cycles is closed with a close entry, and its later
// entries are dropped up to the next first entry. The marker of a frame that the lane
// dropped is shown as an entry with both first and close set.
module xru_lane_reader (
  input  logic         clk,
  input  logic         rst,

  // Buffer read
  input  logic [5:0]   write_ptr,
  output logic         read,
  output logic [5:0]   read_ptr,
  input  logic [137:0] read_entry,

  input  logic [31:0]  now,
  output xru_pkg::lane_entry_t entry
);

  // Status end codes beyond 0 to 4
  localparam logic [2:0] END_OPEN = 3'd7;
  localparam logic [2:0] END_EMPTY = 3'd5;
  localparam logic [2:0] END_BARE = 3'd6;

  // The 64th cycle without an entry closes the frame
  localparam logic [5:0] IDLE_LIMIT = 6'd63;

  // Read
  logic [5:0] read_ptr_q;

  assign read = !rst && (read_ptr_q != write_ptr);
  assign read_ptr = read_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q <= 6'd0;
    end else if (read) begin
      read_ptr_q <= read_ptr_q + 6'd1;
    end
  end

  // Read data stage
  logic        fetched_q;
  logic [31:0] stamp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_q <= 1'b0;
    end else begin
      fetched_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      stamp_q <= now;
    end
  end

  // Status
  logic       status_first;
  logic [2:0] status_sof_code;
  logic [1:0] status_last_word;
  logic [2:0] status_end_code;
  logic       status_crc_ok;
  logic       status_last;
  logic       status_empty;
  logic       status_marker;

  assign status_first = read_entry[128];
  assign status_sof_code = read_entry[131:129];
  assign status_last_word = read_entry[133:132];
  assign status_end_code = read_entry[136:134];
  assign status_crc_ok = read_entry[137];
  assign status_last = status_end_code != END_OPEN;
  assign status_empty = status_end_code == END_EMPTY || status_end_code == END_BARE;
  assign status_marker = status_first && status_end_code == END_BARE;

  // Open frame and idle count
  logic       open_q;
  logic [5:0] idle_q;
  logic       take;
  logic       timeout;

  assign take = fetched_q && !status_marker && (status_first || open_q);
  assign timeout = !fetched_q && open_q && (idle_q == IDLE_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      idle_q <= 6'd0;
    end else begin
      if (take) begin
        open_q <= !status_last;
      end else if (timeout) begin
        open_q <= 1'b0;
      end

      // A marker takes the cycle without counting as the frame's entry, so a close that
      // falls on it waits a cycle
      if (fetched_q && !status_marker) begin
        idle_q <= 6'd0;
      end else if (open_q && !(fetched_q && idle_q == IDLE_LIMIT)) begin
        idle_q <= idle_q + 6'd1;
      end
    end
  end

  // Presented entry
  always_ff @(posedge clk) begin
    if (rst) begin
      entry.valid <= 1'b0;
      entry.first <= 1'b0;
      entry.last <= 1'b0;
      entry.close <= 1'b0;
    end else begin
      entry.valid <= take || timeout || (fetched_q && status_marker);
      entry.first <= fetched_q && status_first;
      entry.last <= take && status_last;
      entry.close <= timeout || (fetched_q && status_marker);
    end
  end

  always_ff @(posedge clk) begin
    entry.data <= read_entry[127:0];
    entry.words <= status_empty ? 3'd0 : {1'b0, status_last_word} + 3'd1;
    entry.crc_ok <= status_crc_ok;
    if (timeout || status_end_code == END_EMPTY) begin
      entry.end_code <= xru_pkg::END_TRUNC;
    end else if (status_end_code == END_BARE) begin
      entry.end_code <= {1'b0, status_last_word};
    end else begin
      entry.end_code <= status_end_code;
    end
    entry.sof_code <= status_sof_code;
    entry.stamp <= stamp_q;
  end

endmodule
