// Register held in three cells and voted, each cell loaded from the one next value or from its own.
module tmr_reg #(
  parameter int W        = 1,
  parameter bit OWN_NEXT = 1'b0   // one next value per cell, each formed from a vote of its own
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [(OWN_NEXT ? 3 : 1)-1:0][W-1:0] d,
  output logic [W-1:0]                        q,
  output logic [2:0][W-1:0]                   cells        // each cell's own value, for crossings
);

  for (genvar k = 0; k < 3; k++) begin : g_cell
    tmr_cell #(.W(W)) u_cell (.clk, .rst, .d(d[OWN_NEXT ? k : 0]), .q(cells[k]));
  end

  tmr_vote #(.W(W)) u_vote (.a(cells[0]), .b(cells[1]), .c(cells[2]), .y(q), .mismatch());

endmodule
