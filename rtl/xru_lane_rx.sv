// Lane receiver on rx_clk: input register, ordered-set decode, realigner and CRC
//
// The decoded input register feeds both the decode register, which gives the realigner
// its current beat, and the realigner's view of the next beat. The CRC runs on the
// queue head as it is written, one entry a cycle, and only the result of the residue
// check is stored in the entry. An open entry of fewer than four words is written again
// when it completes, so its words leave the CRC register as it was.
module xru_lane_rx (
  input  logic         clk,
  input  logic         rst,

  // Lane input
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_ctrl,
  input  logic         rx_valid,

  // Buffer write
  input  logic         full,
  output logic         write,
  output logic [137:0] write_entry
);

  // Status end codes beyond 0 to 4
  localparam logic [2:0] END_EMPTY = 3'd5;
  localparam logic [2:0] END_BARE = 3'd6;
  localparam logic [2:0] END_OPEN = 3'd7;

  // CRC register after the whole frame, the residue 0x2144DF1C before its final inversion
  localparam logic [31:0] CRC_GOOD = 32'hDEBB20E3;

  // Input register
  logic [127:0] in_data_q;
  logic [3:0]   in_ctrl_q;
  logic         in_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= rx_data;
    in_ctrl_q <= rx_ctrl;
  end

  // Ordered-set decode
  logic [3:0]       word_data;
  logic [3:0]       word_sof;
  logic [3:0]       word_eof;
  logic [3:0][2:0]  word_code;
  logic [3:0][31:0] word_value;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0] byte0;
      logic [7:0] byte1;
      logic [7:0] byte2;
      logic [7:0] byte3;
      logic       ordered;
      logic       sof_known;
      logic       eof_known;
      logic [2:0] sof_code;
      logic [2:0] eof_code;

      word_value[slot] = in_data_q[32*slot +: 32];
      byte0 = word_value[slot][7:0];
      byte1 = word_value[slot][15:8];
      byte2 = word_value[slot][23:16];
      byte3 = word_value[slot][31:24];
      ordered = in_valid_q && in_ctrl_q[slot] && (byte0 == 8'hBC) && (byte2 == byte3);

      sof_known = 1'b1;
      case (byte2)
        8'h58: sof_code = 3'd0;
        8'h55: sof_code = 3'd1;
        8'h35: sof_code = 3'd2;
        8'h56: sof_code = 3'd3;
        8'h36: sof_code = 3'd4;
        8'h17: sof_code = 3'd5;
        8'h57: sof_code = 3'd6;
        8'h37: sof_code = 3'd7;
        default: begin
          sof_code = 3'd0;
          sof_known = 1'b0;
        end
      endcase

      eof_known = 1'b1;
      if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'hD5) begin
        eof_code = 3'd0;
      end else if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'h75) begin
        eof_code = 3'd1;
      end else if ((byte1 == 8'h8A || byte1 == 8'hAA) && byte2 == 8'hD5) begin
        eof_code = 3'd2;
      end else if ((byte1 == 8'h95 || byte1 == 8'hB5) && byte2 == 8'hF5) begin
        eof_code = 3'd3;
      end else begin
        eof_code = 3'd0;
        eof_known = 1'b0;
      end

      word_data[slot] = in_valid_q && !in_ctrl_q[slot];
      word_sof[slot] = ordered && (byte1 == 8'hB5) && sof_known;
      word_eof[slot] = ordered && eof_known;
      word_code[slot] = word_sof[slot] ? sof_code : eof_code;
    end
  end

  // Decode register
  logic [3:0]       beat_data_q;
  logic [3:0]       beat_sof_q;
  logic [3:0]       beat_eof_q;
  logic [3:0][2:0]  beat_code_q;
  logic [3:0][31:0] beat_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data_q <= 4'd0;
      beat_sof_q <= 4'd0;
      beat_eof_q <= 4'd0;
    end else begin
      beat_data_q <= word_data;
      beat_sof_q <= word_sof;
      beat_eof_q <= word_eof;
    end
  end

  always_ff @(posedge clk) begin
    beat_code_q <= word_code;
    beat_word_q <= word_value;
  end

  // First event of the beat in the input register
  logic       next_data;
  logic       next_sof;
  logic       next_eof;
  logic [2:0] next_code;

  always_comb begin
    next_data = 1'b0;
    next_sof = 1'b0;
    next_eof = 1'b0;
    next_code = 3'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (word_data[slot] || word_sof[slot] || word_eof[slot]) begin
        next_data = word_data[slot];
        next_sof = word_sof[slot];
        next_eof = word_eof[slot];
        next_code = word_code[slot];
      end
    end
  end

  // Realigner and write queue
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_empty;
  logic [2:0]   head_sof_code;
  logic [1:0]   head_last_word;
  logic [2:0]   head_end_code;

  xru_lane_realign u_realign (
    .clk           (clk),
    .rst           (rst),
    .slot_data     (beat_data_q),
    .slot_sof      (beat_sof_q),
    .slot_eof      (beat_eof_q),
    .slot_code     (beat_code_q),
    .slot_word     (beat_word_q),
    .next_data     (next_data),
    .next_sof      (next_sof),
    .next_eof      (next_eof),
    .next_code     (next_code),
    .pop           (write),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_first    (head_first),
    .head_empty    (head_empty),
    .head_sof_code (head_sof_code),
    .head_last_word(head_last_word),
    .head_end_code (head_end_code)
  );

  assign write = head_valid && !full && !rst;

  // CRC of the frame up to and including the head
  logic        partial;
  logic [31:0] crc_q;
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign partial = head_end_code == END_OPEN && head_last_word != 2'd3;
  assign crc_start = head_first ? 32'hFFFFFFFF : crc_q;

  xru_lane_crc u_crc (
    .crc_in   (crc_start),
    .data     (head_data),
    .last_word(head_last_word),
    .crc_out  (crc_next)
  );

  // The register restarts at every first entry, so it needs no reset.
  always_ff @(posedge clk) begin
    if (write && !head_empty) begin
      crc_q <= partial ? crc_start : crc_next;
    end
  end

  // Entry status in bits 137:128: crc_ok, end code, words - 1, SOF code, first.
  // An entry of no words that ends a frame after its first entry has end code 6 and
  // the EOF code in the words field. A first entry with end code 6 marks a dropped frame.
  logic       crc_ok;
  logic [2:0] end_code;
  logic [1:0] last_word;

  always_comb begin
    end_code = head_end_code;
    last_word = head_last_word;
    if (head_empty && head_end_code == xru_pkg::END_TRUNC) begin
      end_code = END_EMPTY;
    end else if (head_empty && !head_first) begin
      end_code = END_BARE;
      last_word = head_end_code[1:0];
    end
  end

  assign crc_ok = head_empty ? (!head_first && crc_q == CRC_GOOD) : (crc_next == CRC_GOOD);
  assign write_entry = {crc_ok, end_code, last_word, head_sof_code, head_first, head_data};

endmodule
