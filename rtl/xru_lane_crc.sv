// CRC-32 of IEEE 802.3 (reflected) over one to four 32-bit words, word 0 first
module xru_lane_crc (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  input  logic [1:0]   last_word,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Row j lists the register bits that feed bit j after 32 shifts. Because the
  // register is as wide as a word, the word can be added into the register first
  // and the whole step is then one XOR matrix, which keeps each row a flat tree.
  function automatic logic [31:0][31:0] shift_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int step = 0; step < 32; step++) begin
        column = (column >> 1) ^ (POLYNOMIAL & {32{column[0]}});
      end
      for (int target = 0; target < 32; target++) begin
        rows[target][source] = column[target];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] ROWS = shift_rows();

  function automatic logic [31:0] next_crc(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] sum;
    logic [31:0] result;
    sum = crc ^ word;
    for (int target = 0; target < 32; target++) begin
      result[target] = ^(sum & ROWS[target]);
    end
    return result;
  endfunction

  // One step a word, then pick the step of the entry's last word
  logic [3:0][31:0] after_word;
  logic [31:0]      running;

  always_comb begin
    running = crc_in;
    for (int word = 0; word < 4; word++) begin
      running = next_crc(running, data[32*word +: 32]);
      after_word[word] = running;
    end
  end

  assign crc_out = after_word[last_word];

endmodule
