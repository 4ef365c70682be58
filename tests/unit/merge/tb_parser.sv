// Parser unit testbench with directed FCP and FC-NVMe headers and random headers against a model
module tb_parser;
  import xru_pkg::*;

  logic        clk;
  logic        rst;
  logic [2:0]  filter;
  merged_hdr_t merged;
  parsed_hdr_t parsed;

  xru_parser dut (
    .clk   (clk),
    .rst   (rst),
    .filter(filter),
    .merged(merged),
    .parsed(parsed)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors;
  int checks;
  longint cycle;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Header and payload bytes of a test frame
  typedef logic [7:0] frame_bytes_t [64];

  function automatic logic [511:0] pack(input frame_bytes_t bytes);
    logic [511:0] words;
    for (int k = 0; k < 64; k++) begin
      words[8*k +: 8] = bytes[k];
    end
    return words;
  endfunction

  function automatic frame_bytes_t random_bytes();
    frame_bytes_t bytes;
    for (int k = 0; k < 64; k++) begin
      bytes[k] = 8'($urandom());
    end
    return bytes;
  endfunction

  function automatic merged_hdr_t frame(input frame_bytes_t bytes, input int length, input logic [2:0] end_code, input logic crc_ok);
    merged_hdr_t m;
    m = '0;
    m.valid = 1'b1;
    m.lane = 2'($urandom());
    m.stamp = $urandom();
    m.page = 9'($urandom());
    m.length = 12'(length);
    m.crc_ok = crc_ok;
    m.end_code = end_code;
    m.sof_code = 3'($urandom());
    m.epoch = 4'($urandom());
    m.bank = 3'($urandom());
    m.row = 8'($urandom());
    m.tag = 21'($urandom());
    m.words = pack(bytes);
    return m;
  endfunction

  // Field model
  function automatic logic [7:0] byte_at(input merged_hdr_t m, input int k);
    return (k < int'(m.length)) ? m.words[8*k +: 8] : 8'h00;
  endfunction

  function automatic parsed_hdr_t model(input merged_hdr_t m, input logic [2:0] filter_value);
    parsed_hdr_t p;
    int          length;
    int          payload;
    logic [7:0]  f_ctl_high;
    logic [7:0]  f_ctl_low;
    logic [7:0]  flags;
    length = int'(m.length);
    p = '0;
    p.valid = m.valid;
    p.scrub = m.scrub;
    p.lane = m.lane;
    p.stamp = m.stamp;
    p.page = m.page;
    p.length = m.length;
    p.end_code = m.end_code;
    p.sof_code = m.sof_code;
    p.epoch = m.epoch;
    p.bank = m.bank;
    p.row = m.row;
    p.tag = m.tag;
    p.crc_error = (m.end_code <= 3'd3) && !m.crc_ok;
    case (byte_at(m, 8))
      8'h08: p.proto = 2'd0;
      8'h28: p.proto = 2'd1;
      default: p.proto = 2'd2;
    endcase
    p.iu = 3'd0;
    if (length >= 24 && p.proto != 2'd2) begin
      case (byte_at(m, 0))
        8'h06: p.iu = 3'd1;
        8'h05: p.iu = 3'd2;
        8'h01: p.iu = 3'd3;
        8'h07: p.iu = 3'd4;
        default: p.iu = 3'd0;
      endcase
    end
    p.keep = m.valid && !m.scrub && filter_value[p.proto];
    p.good = p.keep && m.crc_ok && (m.end_code == 3'd0 || m.end_code == 3'd1) && length >= 24;
    p.seq_id = byte_at(m, 12);
    p.seq_cnt = {byte_at(m, 14), byte_at(m, 15)};
    f_ctl_high = byte_at(m, 9);
    f_ctl_low = byte_at(m, 11);
    p.end_seq = f_ctl_high[3];
    p.exchange_context = f_ctl_high[7];
    p.rel_offset = {byte_at(m, 20), byte_at(m, 21), byte_at(m, 22), byte_at(m, 23)};
    payload = length - 24 - int'(f_ctl_low[1:0]);
    p.payload_bytes = (payload < 0) ? 12'd0 : 12'(payload);
    if (p.proto == 2'd1) begin
      flags = byte_at(m, 24 + 7);
      p.cmd_tag = {byte_at(m, 24 + 27), byte_at(m, 24 + 26)};
    end else begin
      flags = byte_at(m, 24 + 11);
      p.cmd_tag = {byte_at(m, 24 + 12), byte_at(m, 24 + 8)};
    end
    p.direction = flags[1:0];
    return p;
  endfunction

  // Inputs of the last two cycles
  merged_hdr_t sent [3];
  logic [2:0]  filter_sent [3];

  // parsed shows the header of two cycles ago, filtered by the filter of one cycle ago
  task automatic step();
    #3;
    if (cycle >= 2) begin
      parsed_hdr_t expected;
      expected = model(sent[2], filter_sent[1]);
      if (!sent[2].valid) begin
        if (parsed.valid !== 1'b0 || parsed.keep !== 1'b0 || parsed.good !== 1'b0) begin
          fail("parsed is valid without a header");
        end
      end else if (parsed !== expected) begin
        fail($sformatf("parsed %h, expected %h", parsed, expected));
      end
      checks++;
    end
    @(posedge clk);
    #1;
    cycle++;
    sent[2] = sent[1];
    sent[1] = sent[0];
    filter_sent[2] = filter_sent[1];
    filter_sent[1] = filter_sent[0];
  endtask

  task automatic send(input merged_hdr_t m);
    merged = m;
    sent[0] = m;
    filter_sent[0] = filter;
    step();
  endtask

  task automatic idle();
    merged_hdr_t m;
    m = frame(random_bytes(), $urandom_range(2136), 3'($urandom_range(4)), 1'($urandom()));
    m.valid = 1'b0;
    m.scrub = 1'b0;
    send(m);
  endtask

  // Directed header, checked against literal values when it reaches parsed two cycles later
  task automatic directed(input merged_hdr_t m, input logic [1:0] proto, input logic [2:0] iu, input logic keep, input logic good, input logic crc_error, input logic [11:0] payload_bytes, input logic [15:0] cmd_tag, input logic [1:0] direction);
    send(m);
    idle();
    if (parsed.proto !== proto || parsed.iu !== iu || parsed.keep !== keep || parsed.good !== good || parsed.crc_error !== crc_error) begin
      fail($sformatf("proto %0d iu %0d keep %b good %b crc_error %b, expected %0d %0d %b %b %b", parsed.proto, parsed.iu, parsed.keep, parsed.good, parsed.crc_error, proto, iu, keep, good, crc_error));
    end
    if (parsed.payload_bytes !== payload_bytes) begin
      fail($sformatf("payload_bytes %0d, expected %0d", parsed.payload_bytes, payload_bytes));
    end
    if (iu == IU_COMMAND && (parsed.cmd_tag !== cmd_tag || parsed.direction !== direction)) begin
      fail($sformatf("cmd_tag %h direction %b, expected %h %b", parsed.cmd_tag, parsed.direction, cmd_tag, direction));
    end
    idle();
  endtask

  task automatic sequence_bits(input merged_hdr_t m, input logic exchange_context, input logic end_seq);
    send(m);
    idle();
    if (parsed.exchange_context !== exchange_context || parsed.end_seq !== end_seq) begin
      fail($sformatf("exchange_context %b end_seq %b, expected %b %b", parsed.exchange_context, parsed.end_seq, exchange_context, end_seq));
    end
    idle();
  endtask

  // FC-NVMe CMND flags: WRDATA and RDDATA are bits 0 and 1 of payload byte 7. The reserved
  // bytes 4 and 5 and the category in byte 6 carry no direction.
  task automatic nvme_direction();
    frame_bytes_t bytes;
    logic [7:0]   flags [6] = '{8'h01, 8'h02, 8'h00, 8'h00, 8'hFD, 8'h00};
    logic [7:0]   reserved [6] = '{8'h00, 8'h00, 8'h01, 8'h03, 8'h00, 8'h00};
    logic [7:0]   category [6] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03};
    logic [1:0]   direction [6] = '{2'b01, 2'b10, 2'b00, 2'b00, 2'b01, 2'b00};
    for (int n = 0; n < 6; n++) begin
      bytes = header(8'h06, 8'h28, 24'h290000);
      bytes[24 + 4] = reserved[n];
      bytes[24 + 5] = 8'h00;
      bytes[24 + 6] = category[n];
      bytes[24 + 7] = flags[n];
      bytes[24 + 26] = 8'(8'h30 + n);
      bytes[24 + 27] = 8'h9C;
      directed(frame(bytes, 64, END_EOFT, 1'b1), PROTO_NVME, IU_COMMAND, 1'b1, 1'b1, 1'b0, 12'd40,
               {8'h9C, 8'(8'h30 + n)}, direction[n]);
    end
  endtask

  function automatic frame_bytes_t header(input logic [7:0] r_ctl, input logic [7:0] data_type, input logic [23:0] f_ctl);
    frame_bytes_t bytes;
    bytes = random_bytes();
    bytes[0] = r_ctl;
    bytes[1] = 8'h01;
    bytes[2] = 8'h02;
    bytes[3] = 8'h03;
    bytes[5] = 8'h0A;
    bytes[6] = 8'h0B;
    bytes[7] = 8'h0C;
    bytes[8] = data_type;
    bytes[9] = f_ctl[23:16];
    bytes[10] = f_ctl[15:8];
    bytes[11] = f_ctl[7:0];
    bytes[12] = 8'h44;
    bytes[14] = 8'h12;
    bytes[15] = 8'h34;
    bytes[16] = 8'hAB;
    bytes[17] = 8'hCD;
    bytes[20] = 8'h00;
    bytes[21] = 8'h00;
    bytes[22] = 8'h08;
    bytes[23] = 8'h00;
    return bytes;
  endfunction

  initial begin
    frame_bytes_t bytes;
    merged_hdr_t  m;
    errors = 0;
    checks = 0;
    cycle = 0;
    rst = 1'b1;
    filter = 3'h7;
    merged = '0;
    for (int i = 0; i < 3; i++) begin
      sent[i] = '0;
      filter_sent[i] = 3'h7;
    end
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // FCP_CMND: CRN 0x5A at payload 8, WRDATA at payload 11, CDB byte 0 0x2A at payload 12
    bytes = header(8'h06, 8'h08, 24'h290000);
    bytes[24 + 8] = 8'h5A;
    bytes[24 + 11] = 8'h01;
    bytes[24 + 12] = 8'h2A;
    directed(frame(bytes, 24 + 32, END_EOFT, 1'b1), PROTO_FCP, IU_COMMAND, 1'b1, 1'b1, 1'b0, 12'd32, 16'h2A5A, 2'b01);

    // FCP_XFER_RDY, FCP_DATA with two fill bytes, FCP_RSP ending the sequence
    bytes = header(8'h05, 8'h08, 24'h890000);
    directed(frame(bytes, 24 + 12, END_EOFT, 1'b1), PROTO_FCP, IU_XFER_RDY, 1'b1, 1'b1, 1'b0, 12'd12, 16'h0, 2'b0);
    bytes = header(8'h01, 8'h08, 24'h080002);
    directed(frame(bytes, 24 + 40, END_EOFN, 1'b1), PROTO_FCP, IU_DATA, 1'b1, 1'b1, 1'b0, 12'd38, 16'h0, 2'b0);
    bytes = header(8'h07, 8'h08, 24'h990000);
    directed(frame(bytes, 24 + 24, END_EOFT, 1'b1), PROTO_FCP, IU_RESPONSE, 1'b1, 1'b1, 1'b0, 12'd24, 16'h0, 2'b0);

    // FC-NVMe CMND: RDDATA at payload 7, command identifier little-endian at payload 26 and 27
    bytes = header(8'h06, 8'h28, 24'h290000);
    bytes[24 + 4] = 8'h00;
    bytes[24 + 7] = 8'h02;
    bytes[24 + 26] = 8'h11;
    bytes[24 + 27] = 8'h22;
    directed(frame(bytes, 24 + 40, END_EOFT, 1'b1), PROTO_NVME, IU_COMMAND, 1'b1, 1'b1, 1'b0, 12'd40, 16'h2211, 2'b10);

    nvme_direction();

    // FC-NVMe XFER_RDY, DATA, ERSP
    bytes = header(8'h05, 8'h28, 24'h890000);
    directed(frame(bytes, 24 + 12, END_EOFT, 1'b1), PROTO_NVME, IU_XFER_RDY, 1'b1, 1'b1, 1'b0, 12'd12, 16'h0, 2'b0);
    bytes = header(8'h01, 8'h28, 24'h080001);
    directed(frame(bytes, 24 + 40, END_EOFT, 1'b1), PROTO_NVME, IU_DATA, 1'b1, 1'b1, 1'b0, 12'd39, 16'h0, 2'b0);
    bytes = header(8'h07, 8'h28, 24'h990000);
    directed(frame(bytes, 24 + 32, END_EOFT, 1'b1), PROTO_NVME, IU_RESPONSE, 1'b1, 1'b1, 1'b0, 12'd32, 16'h0, 2'b0);

    // Another TYPE is kind 0 and filtered by bit 2
    bytes = header(8'h06, 8'h01, 24'h290000);
    directed(frame(bytes, 24 + 32, END_EOFT, 1'b1), PROTO_OTHER, IU_OTHER, 1'b1, 1'b1, 1'b0, 12'd32, 16'h0, 2'b0);
    filter = 3'b011;
    directed(frame(bytes, 24 + 32, END_EOFT, 1'b1), PROTO_OTHER, IU_OTHER, 1'b0, 1'b0, 1'b0, 12'd32, 16'h0, 2'b0);
    filter = 3'b110;
    bytes = header(8'h01, 8'h08, 24'h080000);
    directed(frame(bytes, 24 + 8, END_EOFT, 1'b1), PROTO_FCP, IU_DATA, 1'b0, 1'b0, 1'b0, 12'd8, 16'h0, 2'b0);
    filter = 3'b101;
    bytes = header(8'h01, 8'h28, 24'h080000);
    directed(frame(bytes, 24 + 8, END_EOFT, 1'b1), PROTO_NVME, IU_DATA, 1'b0, 1'b0, 1'b0, 12'd8, 16'h0, 2'b0);
    filter = 3'h7;

    // Unknown information category, and routing bits other than device data
    bytes = header(8'h02, 8'h08, 24'h000000);
    directed(frame(bytes, 24 + 8, END_EOFT, 1'b1), PROTO_FCP, IU_OTHER, 1'b1, 1'b1, 1'b0, 12'd8, 16'h0, 2'b0);
    bytes = header(8'h31, 8'h08, 24'h000000);
    directed(frame(bytes, 24 + 8, END_EOFT, 1'b1), PROTO_FCP, IU_OTHER, 1'b1, 1'b1, 1'b0, 12'd8, 16'h0, 2'b0);

    // Errors: bad CRC, EOFa, EOFni, truncated
    bytes = header(8'h01, 8'h08, 24'h000000);
    directed(frame(bytes, 24 + 8, END_EOFN, 1'b0), PROTO_FCP, IU_DATA, 1'b1, 1'b0, 1'b1, 12'd8, 16'h0, 2'b0);
    directed(frame(bytes, 24 + 8, END_EOFA, 1'b1), PROTO_FCP, IU_DATA, 1'b1, 1'b0, 1'b0, 12'd8, 16'h0, 2'b0);
    directed(frame(bytes, 24 + 8, END_EOFNI, 1'b0), PROTO_FCP, IU_DATA, 1'b1, 1'b0, 1'b1, 12'd8, 16'h0, 2'b0);
    directed(frame(bytes, 24 + 8, END_TRUNC, 1'b0), PROTO_FCP, IU_DATA, 1'b1, 1'b0, 1'b0, 12'd8, 16'h0, 2'b0);

    // Fill bytes past the payload clamp at zero
    bytes = header(8'h01, 8'h08, 24'h000003);
    directed(frame(bytes, 24 + 1, END_EOFT, 1'b1), PROTO_FCP, IU_DATA, 1'b1, 1'b1, 1'b0, 12'd0, 16'h0, 2'b0);
    directed(frame(bytes, 24, END_EOFT, 1'b1), PROTO_FCP, IU_DATA, 1'b1, 1'b1, 1'b0, 12'd0, 16'h0, 2'b0);

    // Short frames: kind 0, never good, bytes past the end read as zero
    bytes = header(8'h06, 8'h08, 24'h000000);
    directed(frame(bytes, 23, END_EOFT, 1'b1), PROTO_FCP, IU_OTHER, 1'b1, 1'b0, 1'b0, 12'd0, 16'h0, 2'b0);
    directed(frame(bytes, 9, END_EOFT, 1'b1), PROTO_FCP, IU_OTHER, 1'b1, 1'b0, 1'b0, 12'd0, 16'h0, 2'b0);
    directed(frame(bytes, 8, END_TRUNC, 1'b0), PROTO_OTHER, IU_OTHER, 1'b1, 1'b0, 1'b0, 12'd0, 16'h0, 2'b0);
    directed(frame(bytes, 0, END_TRUNC, 1'b0), PROTO_OTHER, IU_OTHER, 1'b1, 1'b0, 1'b0, 12'd0, 16'h0, 2'b0);

    // A command whose payload ends before the tag reads the missing bytes as zero
    bytes = header(8'h06, 8'h08, 24'h290000);
    bytes[24 + 8] = 8'h5A;
    bytes[24 + 11] = 8'h03;
    bytes[24 + 12] = 8'h2A;
    directed(frame(bytes, 24 + 12, END_EOFT, 1'b1), PROTO_FCP, IU_COMMAND, 1'b1, 1'b1, 1'b0, 12'd12, 16'h005A, 2'b11);

    // Exchange Context and End_Sequence bits of F_CTL, with byte 9 inside and just outside the frame
    bytes = header(8'h07, 8'h08, 24'h990000);
    sequence_bits(frame(bytes, 24 + 24, END_EOFT, 1'b1), 1'b1, 1'b1);
    bytes = header(8'h06, 8'h08, 24'h290000);
    sequence_bits(frame(bytes, 24 + 32, END_EOFT, 1'b1), 1'b0, 1'b1);
    bytes = header(8'h01, 8'h28, 24'h800000);
    sequence_bits(frame(bytes, 10, END_TRUNC, 1'b0), 1'b1, 1'b0);
    sequence_bits(frame(bytes, 9, END_TRUNC, 1'b0), 1'b0, 1'b0);
    bytes = header(8'h01, 8'h08, 24'h000000);
    sequence_bits(frame(bytes, 24 + 8, END_EOFN, 1'b0), 1'b0, 1'b0);

    // A scrub pseudo-header is neither kept nor good
    m = frame(header(8'h01, 8'h08, 24'h0), 64, END_EOFT, 1'b1);
    m.scrub = 1'b1;
    directed(m, PROTO_FCP, IU_DATA, 1'b0, 1'b0, 1'b0, 12'd40, 16'h0, 2'b0);

    // Random headers, back to back and with gaps, the filter moving
    for (int n = 0; n < 4000; n++) begin
      int length;
      int pick;
      bytes = random_bytes();
      pick = $urandom_range(9);
      bytes[8] = (pick < 4) ? 8'h08 : (pick < 8) ? 8'h28 : bytes[8];
      bytes[0] = ($urandom_range(3) == 0) ? bytes[0] : {4'h0, 4'($urandom_range(8))};
      length = ($urandom_range(4) == 0) ? $urandom_range(30) : $urandom_range(2136);
      m = frame(bytes, length, 3'($urandom_range(4)), 1'($urandom()));
      m.scrub = ($urandom_range(15) == 0);
      if ($urandom_range(7) == 0) begin
        filter = 3'($urandom());
      end
      if ($urandom_range(3) == 0) begin
        idle();
      end
      send(m);
    end
    repeat (3) idle();

    $display("parser: %0d cycles checked", checks);
    if (errors == 0) begin
      $display("tb_parser: 1 passed, 0 failed");
    end else begin
      $display("tb_parser: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
