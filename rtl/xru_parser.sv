// Header parser, context stages 2 and 3. Stage 2 takes the header fields, the protocol, the
// information unit and the command fields out of the merged words. Stage 3 applies the filter
// and decides keep and good. Bytes at or past the frame's length read as zero.
module xru_parser
  import xru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  filter,
  input  merged_hdr_t merged,
  output parsed_hdr_t parsed
);

  localparam int HEADER_BYTES = 24;

  function automatic logic [7:0] frame_byte(input logic [511:0] words, input logic [11:0] length, input int k);
    return (length > 12'(k)) ? words[8*k +: 8] : 8'h00;
  endfunction

  logic [511:0] words;
  logic [11:0]  length;

  assign words = merged.words;
  assign length = merged.length;

  // Header fields
  logic [7:0]  r_ctl;
  logic [7:0]  data_type;
  logic        end_sequence;
  logic        exchange_context;
  logic [1:0]  fill;
  logic [7:0]  seq_id;
  logic [15:0] seq_cnt;
  logic [31:0] rel_offset;

  assign r_ctl = frame_byte(words, length, 0);
  assign data_type = frame_byte(words, length, 8);
  assign end_sequence = length > 12'd9 && words[8*9+3];
  assign exchange_context = length > 12'd9 && words[8*9+7];
  assign fill = 2'(frame_byte(words, length, 11));
  assign seq_id = frame_byte(words, length, 12);
  assign seq_cnt = {frame_byte(words, length, 14), frame_byte(words, length, 15)};
  assign rel_offset = {
    frame_byte(words, length, 20),
    frame_byte(words, length, 21),
    frame_byte(words, length, 22),
    frame_byte(words, length, 23)
  };

  // Command fields, payload byte k being frame byte 24 + k
  logic [15:0] fcp_tag;
  logic [1:0]  fcp_direction;
  logic [15:0] nvme_tag;
  logic [1:0]  nvme_direction;

  assign fcp_tag = {frame_byte(words, length, HEADER_BYTES + 12), frame_byte(words, length, HEADER_BYTES + 8)};
  assign fcp_direction = 2'(frame_byte(words, length, HEADER_BYTES + 11));
  assign nvme_tag = {frame_byte(words, length, HEADER_BYTES + 27), frame_byte(words, length, HEADER_BYTES + 26)};
  assign nvme_direction = 2'(frame_byte(words, length, HEADER_BYTES + 7));

  // Protocol and information unit
  logic [1:0] proto;
  logic [2:0] iu;
  logic       full_header;

  assign full_header = length >= 12'(HEADER_BYTES);

  always_comb begin
    case (data_type)
      8'h08: proto = PROTO_FCP;
      8'h28: proto = PROTO_NVME;
      default: proto = PROTO_OTHER;
    endcase
  end

  // R_CTL compared whole, so routing bits other than device data give kind other
  always_comb begin
    iu = IU_OTHER;
    if (full_header && proto != PROTO_OTHER) begin
      case (r_ctl)
        8'h06: iu = IU_COMMAND;
        8'h05: iu = IU_XFER_RDY;
        8'h01: iu = IU_DATA;
        8'h07: iu = IU_RESPONSE;
        default: iu = IU_OTHER;
      endcase
    end
  end

  // Stage 2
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
    logic         intact;
    logic [1:0]   proto;
    logic [2:0]   iu;
    logic [7:0]   seq_id;
    logic [15:0]  seq_cnt;
    logic         end_seq;
    logic         exchange_context;
    logic [31:0]  rel_offset;
    logic [1:0]   fill;
    logic [15:0]  cmd_tag;
    logic [1:0]   direction;
  } stage2_t;

  stage2_t stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2.valid <= 1'b0;
      stage2.scrub <= 1'b0;
    end else begin
      stage2.valid <= merged.valid;
      stage2.scrub <= merged.scrub;
    end
  end

  always_ff @(posedge clk) begin
    stage2.lane <= merged.lane;
    stage2.stamp <= merged.stamp;
    stage2.page <= merged.page;
    stage2.length <= merged.length;
    stage2.end_code <= merged.end_code;
    stage2.sof_code <= merged.sof_code;
    stage2.epoch <= merged.epoch;
    stage2.bank <= merged.bank;
    stage2.row <= merged.row;
    stage2.tag <= merged.tag;
    stage2.crc_error <= merged.end_code < END_TRUNC && !merged.crc_ok;
    stage2.proto <= proto;
    stage2.iu <= iu;
    stage2.seq_id <= seq_id;
    stage2.seq_cnt <= seq_cnt;
    stage2.end_seq <= end_sequence;
    stage2.exchange_context <= exchange_context;
    stage2.rel_offset <= rel_offset;
    if (proto == PROTO_NVME) begin
      stage2.cmd_tag <= nvme_tag;
      stage2.direction <= nvme_direction;
    end else begin
      stage2.cmd_tag <= fcp_tag;
      stage2.direction <= fcp_direction;
    end
    stage2.intact <= merged.crc_ok && (merged.end_code == END_EOFN || merged.end_code == END_EOFT) && full_header;
    stage2.fill <= fill;
  end

  // Payload length, zero when the fill bytes would make it negative
  logic [12:0] payload_signed;

  assign payload_signed = {1'b0, stage2.length} - 13'(HEADER_BYTES) - 13'(stage2.fill);

  // Stage 3
  logic keep;

  assign keep = stage2.valid && !stage2.scrub && filter[stage2.proto];

  always_ff @(posedge clk) begin
    if (rst) begin
      parsed.valid <= 1'b0;
      parsed.scrub <= 1'b0;
      parsed.keep <= 1'b0;
      parsed.good <= 1'b0;
    end else begin
      parsed.valid <= stage2.valid;
      parsed.scrub <= stage2.scrub;
      parsed.keep <= keep;
      parsed.good <= keep && stage2.intact;
    end
  end

  always_ff @(posedge clk) begin
    parsed.lane <= stage2.lane;
    parsed.stamp <= stage2.stamp;
    parsed.page <= stage2.page;
    parsed.length <= stage2.length;
    parsed.end_code <= stage2.end_code;
    parsed.sof_code <= stage2.sof_code;
    parsed.epoch <= stage2.epoch;
    parsed.bank <= stage2.bank;
    parsed.row <= stage2.row;
    parsed.tag <= stage2.tag;
    parsed.crc_error <= stage2.crc_error;
    parsed.proto <= stage2.proto;
    parsed.iu <= stage2.iu;
    parsed.seq_id <= stage2.seq_id;
    parsed.seq_cnt <= stage2.seq_cnt;
    parsed.end_seq <= stage2.end_seq;
    parsed.exchange_context <= stage2.exchange_context;
    parsed.rel_offset <= stage2.rel_offset;
    parsed.payload_bytes <= payload_signed[12] ? 12'd0 : payload_signed[11:0];
    parsed.cmd_tag <= stage2.cmd_tag;
    parsed.direction <= stage2.direction;
  end

endmodule
