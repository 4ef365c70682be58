// Common sizes, codes and stage bundles
package xru_pkg;

  localparam int LANES = 4;
  localparam int PAGES = 512;
  localparam int PAGE_BITS = 9;
  localparam int STAMP_BITS = 32;
  localparam int FRAME_PAGES = 17;
  localparam int MAX_FRAME_WORDS = 535;

  // End codes
  localparam logic [2:0] END_EOFN = 3'd0;
  localparam logic [2:0] END_EOFT = 3'd1;
  localparam logic [2:0] END_EOFNI = 3'd2;
  localparam logic [2:0] END_EOFA = 3'd3;
  localparam logic [2:0] END_TRUNC = 3'd4;

  // SOF codes that open a sequence (SOFi2, SOFi3, SOFc1, SOFi1)
  localparam logic [2:0] SOF_I2 = 3'd1;
  localparam logic [2:0] SOF_I3 = 3'd3;
  localparam logic [2:0] SOF_C1 = 3'd5;
  localparam logic [2:0] SOF_I1 = 3'd6;

  // Information unit kinds
  localparam logic [2:0] IU_OTHER = 3'd0;
  localparam logic [2:0] IU_COMMAND = 3'd1;
  localparam logic [2:0] IU_XFER_RDY = 3'd2;
  localparam logic [2:0] IU_DATA = 3'd3;
  localparam logic [2:0] IU_RESPONSE = 3'd4;

  // Protocols
  localparam logic [1:0] PROTO_FCP = 2'd0;
  localparam logic [1:0] PROTO_NVME = 2'd1;
  localparam logic [1:0] PROTO_OTHER = 2'd2;

  // Context states
  localparam logic [1:0] CTX_EMPTY = 2'd0;
  localparam logic [1:0] CTX_OPEN = 2'd1;
  localparam logic [1:0] CTX_CLOSED = 2'd2;

  // One lane buffer entry, lane reader to payload buffer
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic         close;
    logic [127:0] data;
    logic [2:0]   words;
    logic         crc_ok;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [31:0]  stamp;
  } lane_entry_t;

  // Oldest complete frame of a lane, payload buffer to merge
  typedef struct packed {
    logic         valid;
    logic [8:0]   page;
    logic [31:0]  stamp;
    logic [11:0]  length;
    logic         crc_ok;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [511:0] words;
  } lane_head_t;

  // Frame still being written, payload buffer to merge
  typedef struct packed {
    logic        valid;
    logic [31:0] stamp;
  } lane_open_t;

  // Stage 1, merge to parser
  typedef struct packed {
    logic         valid;
    logic         scrub;
    logic [1:0]   lane;
    logic [31:0]  stamp;
    logic [8:0]   page;
    logic [11:0]  length;
    logic         crc_ok;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [3:0]   epoch;
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [20:0]  tag;
    logic [511:0] words;
  } merged_hdr_t;

  // Stage 3, parser to context engine and tracker
  typedef struct packed {
    logic         valid;
    logic         scrub;
    logic [1:0]   lane;
    logic [31:0]  stamp;
    logic [8:0]   page;
    logic [11:0]  length;
    logic [2:0]   end_code;
    logic [2:0]   sof_code;
    logic [3:0]   epoch;
    logic [2:0]   bank;
    logic [7:0]   row;
    logic [20:0]  tag;
    logic         crc_error;
    logic         good;
    logic         keep;
    logic [1:0]   proto;
    logic [2:0]   iu;
    logic [7:0]   seq_id;
    logic [15:0]  seq_cnt;
    logic         end_seq;
    logic         exchange_context;
    logic [31:0]  rel_offset;
    logic [11:0]  payload_bytes;
    logic [15:0]  cmd_tag;
    logic [1:0]   direction;
  } parsed_hdr_t;

  // Tracker verdict, valid with the header in context stage 7
  typedef struct packed {
    logic valid;
    logic out_of_order;
    logic retransmit;
    logic untracked;
  } track_result_t;

  // Written-back record, context engine to payload buffer and record builder
  typedef struct packed {
    logic         valid;
    logic         keep;
    logic [8:0]   page;
    logic [11:0]  length;
    logic [127:0] meta;
  } record_t;

  // Event pulses for the counters
  typedef struct packed {
    logic [3:0] frame;
    logic [3:0] drop;
    logic [3:0] crc_error;
    logic [3:0] truncated;
    logic       collision;
    logic       takeover;
    logic       untracked;
    logic       filtered;
  } events_t;

endpackage
