// Triplicated receive link state machine: align, lock, locked and lost.
module link_rx_fsm (
  input  logic       clk,
  input  logic       rst_status,           // receiver reset, synchronized, asserts without a clock
  input  logic       dev_arst,
  input  logic       link_arst_copy [3],   // receiver reset request of each link manager copy
  input  logic       align_done,
  input  logic       align_fail,
  input  logic       illegal,
  output logic       align_start,
  output logic       locked,
  output logic       lost,
  output logic [2:0] state,
  output logic [2:0][15:0] mismatches
);

  logic [2:0]        rst_copy;
  logic [2:0][33:0]  state_copy;
  logic [3:0]        flags;
  logic              mismatch_unused;

  (* keep_hierarchy *) link_rx_fsm_copy u_copy0 (
    .clk(clk), .link_arst_copy(link_arst_copy), .dev_arst(dev_arst),
    .rst_own(rst_copy[0]), .rst_b(rst_copy[1]), .rst_c(rst_copy[2]),
    .state_own(state_copy[0]), .state_b(state_copy[1]), .state_c(state_copy[2]),
    .align_done(align_done), .align_fail(align_fail), .illegal(illegal), .mismatches(mismatches[0])
  );

  (* keep_hierarchy *) link_rx_fsm_copy u_copy1 (
    .clk(clk), .link_arst_copy(link_arst_copy), .dev_arst(dev_arst),
    .rst_own(rst_copy[1]), .rst_b(rst_copy[2]), .rst_c(rst_copy[0]),
    .state_own(state_copy[1]), .state_b(state_copy[2]), .state_c(state_copy[0]),
    .align_done(align_done), .align_fail(align_fail), .illegal(illegal), .mismatches(mismatches[1])
  );

  (* keep_hierarchy *) link_rx_fsm_copy u_copy2 (
    .clk(clk), .link_arst_copy(link_arst_copy), .dev_arst(dev_arst),
    .rst_own(rst_copy[2]), .rst_b(rst_copy[0]), .rst_c(rst_copy[1]),
    .state_own(state_copy[2]), .state_b(state_copy[0]), .state_c(state_copy[1]),
    .align_done(align_done), .align_fail(align_fail), .illegal(illegal), .mismatches(mismatches[2])
  );

  // OUTPUT VOTE
  // The copies keep one flag per state (align, retry, locking, locked, lost), coded here as 0 to 4. Align
  // is the code left when no other flag is set, so its flag is not voted here.
  tmr_vote #(.W(4)) u_vote (
    .a(state_copy[0][32:29]), .b(state_copy[1][32:29]), .c(state_copy[2][32:29]), .y(flags),
    .mismatch(mismatch_unused)
  );

  // The code is registered because it leaves for the core clock through a synchronizer, which must see a
  // flip-flop and no logic. It is reloaded every cycle, so an upset in it lasts one cycle. The receiver reset
  // sets it to retry, the state the copies take on reset, also while the receive clock is stopped.
  always_ff @(posedge clk or posedge rst_status) begin
    if (rst_status)    state <= 3'd1;
    else if (flags[0]) state <= 3'd4;
    else if (flags[1]) state <= 3'd3;
    else if (flags[2]) state <= 3'd2;
    else if (flags[3]) state <= 3'd1;
    else               state <= 3'd0;
  end

  initial state = 3'd1;

  assign align_start = !flags[3];   // the aligner holds its result until a retry
  assign locked      = flags[1];
  assign lost        = flags[0];

endmodule
