// One copy of the triplicated freed-slot counter of a link.
(* keep_hierarchy *)
module link_credit_copy (
  input  logic        clk,
  input  logic        arst,
  output logic        rst_own,
  input  logic        rst_b,
  input  logic        rst_c,
  output logic [39:0] state_own,
  input  logic [39:0] state_b,
  input  logic [39:0] state_c,
  input  logic [15:0] events_copy [3],  // each allocator copy's {request, reject, release, control, sent_count}
  input  logic        events_parity_copy [3],
  output logic [15:0] mismatches
);

  // The freed count is kept as its difference from the received count, which moves by small steps
  // only, so no adder follows another inside the voted loop. The wrapper adds received back.
  typedef struct packed {
    logic [11:0] margin;          // freed - received, mod 4096
    logic [11:0] received;
    logic [15:0] parity_errors;
  } credit_t;

  logic        rst_voted;
  logic        rst_mismatch_unused;
  credit_t     voted;
  credit_t     next;
  logic        mismatch;
  logic        mismatch_seen;
  logic [15:0] events;
  logic        events_parity;
  logic        events_mismatch_unused;
  logic        request;
  logic        reject;
  logic        release_slot;
  logic        control;
  logic [11:0] sent_count;
  logic        parity_ok;
  logic [11:0] step;

  // RESET
  reset_sync u_rst (.clk(clk), .arst(arst), .rst(rst_own));
  tmr_vote #(.W(1)) u_rst_vote (.a(rst_own), .b(rst_b), .c(rst_c), .y(rst_voted), .mismatch(rst_mismatch_unused));

  // STATE VOTE
  tmr_vote #(.W(40)) u_vote (.a(state_own), .b(state_b), .c(state_c), .y(voted), .mismatch(mismatch));

  // EVENTS
  tmr_vote #(.W(17)) u_events_vote (
    .a({events_copy[0], events_parity_copy[0]}), .b({events_copy[1], events_parity_copy[1]}),
    .c({events_copy[2], events_parity_copy[2]}), .y({events, events_parity}), .mismatch(events_mismatch_unused)
  );

  // A bundle with bad parity is dropped and counted. A request counted in the same cycle
  // as a link control packet is taken as the earlier of the two. A control packet adds the
  // lost requests to freed and sets received to the sent count, which leaves the margin alone.
  assign parity_ok = !(^{events, events_parity});
  assign {request, reject, release_slot, control, sent_count} = events;

  assign step = 12'({1'b0, reject} + {1'b0, release_slot}) - {11'd0, request};

  always_comb begin
    next = voted;
    if (!parity_ok) begin
      if (voted.parity_errors != '1) next.parity_errors = voted.parity_errors + 1'b1;
    end else begin
      next.margin   = voted.margin + step;
      next.received = control ? sent_count : voted.received + {11'd0, request};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_voted) state_own <= '0;
    else           state_own <= next;
  end

  // VOTER MISMATCH COUNT
  // The flag is registered first to keep the wide OR off the counter's enable.
  always_ff @(posedge clk) mismatch_seen <= mismatch;

  initial mismatch_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_voted)                              mismatches <= '0;
    else if (mismatch_seen && mismatches != '1) mismatches <= mismatches + 1'b1;
  end

endmodule
