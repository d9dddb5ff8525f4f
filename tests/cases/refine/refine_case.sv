// Triplicated voted shift register with a shared output stage, for the domain refinement self-test.
module refine_case_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0][63:0] state_all,
  output logic [63:0]      state_own
);

  logic [63:0] voted;
  logic        mismatch_unused;

  tmr_vote #(.W(64)) u_vote (.a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted),
                             .mismatch(mismatch_unused));

  always_ff @(posedge clk) begin
    if (rst) state_own <= 64'h1;
    else     state_own <= {voted[62:0], voted[63] ^ voted[62] ^ voted[60] ^ voted[59]};
  end

endmodule

module refine_case (
  input  logic clk,
  input  logic rst_n,
  output logic observe
);

  logic             rst;
  logic [2:0][63:0] state;
  logic [63:0]      folded;

  reset_sync u_rst (.clk(clk), .arst(!rst_n), .rst(rst));

  // TRIPLICATED UNIT
  (* keep_hierarchy *) refine_case_copy u_copy0 (.clk(clk), .rst(rst), .state_all(state), .state_own(state[0]));
  (* keep_hierarchy *) refine_case_copy u_copy1 (.clk(clk), .rst(rst), .state_all(state), .state_own(state[1]));
  (* keep_hierarchy *) refine_case_copy u_copy2 (.clk(clk), .rst(rst), .state_all(state), .state_own(state[2]));

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    folded  <= state[0] ^ {state[1][31:0], state[1][63:32]} ^ {state[2][15:0], state[2][63:16]};
    observe <= ^folded;
  end

endmodule
