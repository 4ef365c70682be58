// Two-flop synchroniser, one per bit
module xru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] sync_q1;
  logic [WIDTH-1:0] sync_q2;

  always_ff @(posedge clk) begin
    sync_q1 <= din;
    sync_q2 <= sync_q1;
  end

  assign dout = sync_q2;

endmodule
