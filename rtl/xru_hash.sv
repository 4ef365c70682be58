// Exchange hash: CRC-32 (0x04C11DB7) of the 64-bit key, MSB first, preset to the seed
module xru_hash (
  input  logic [31:0] seed,
  input  logic [63:0] key,
  output logic [31:0] hash
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Taps of every hash bit over {key, seed}
  // We run the shift register once on bit masks at elaboration, so each hash bit becomes one
  // balanced XOR tree. Written out as 64 shifts, the loop left synthesis with long XOR chains.
  function automatic logic [31:0][95:0] hash_taps();
    logic [31:0][95:0] state;
    logic [95:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = 96'(1) << j;
    end
    for (int i = 63; i >= 0; i--) begin
      feedback = state[31] ^ (96'(1) << (32 + i));
      for (int j = 31; j > 0; j--) begin
        state[j] = state[j-1] ^ (POLY[j] ? feedback : '0);
      end
      state[0] = POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][95:0] TAPS = hash_taps();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign hash[j] = ^({key, seed} & TAPS[j]);
  end

endmodule
