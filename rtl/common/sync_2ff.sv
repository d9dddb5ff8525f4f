// Multi-flop synchronizer for level signals and Gray-coded values.
module sync_2ff #(
  parameter int W      = 1,
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // One packed vector, because the async_reg attribute is lost on an unpacked array in synthesis
  (* async_reg = "true" *) logic [STAGES-1:0][W-1:0] stage;

  // ECP5 flip-flops come up at zero after configuration, and a crossing FIFO that flushes in its first
  // cycles out of reset copies this value, so simulation starts from zero as well
  initial stage = '0;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
