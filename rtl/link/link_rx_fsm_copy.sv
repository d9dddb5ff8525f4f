// One copy of the triplicated receive link state machine.
(* keep_hierarchy *)
module link_rx_fsm_copy (
  input  logic        clk,
  input  logic        link_arst_copy [3], // reset request of each link manager copy, core_clk flops
  input  logic        dev_arst,           // device reset
  output logic        rst_own,            // this copy's reset synchronizer
  input  logic        rst_b,
  input  logic        rst_c,
  output logic [33:0] state_own,
  input  logic [33:0] state_b,
  input  logic [33:0] state_c,
  input  logic        align_done,
  input  logic        align_fail,
  input  logic        illegal,            // registered framing check of the current word
  output logic [15:0] mismatches
);

  localparam int LOSS_ERRORS  = 4;        // illegal symbols within 16 words, this one included

  logic        link_arst;
  logic        link_arst_mismatch_unused;
  logic        arst;
  logic        rst_voted;
  logic        rst_count;
  logic        rst_mismatch_unused;
  logic [33:0] voted;
  logic        mismatch;
  logic        mismatch_seen;
  logic        in_align;             // one flag per state, so no state is decoded inside the voted loop
  logic        in_retry;
  logic        in_locking;
  logic        in_locked;
  logic        in_lost;
  logic [6:0]  run;
  logic [15:0] history;              // illegal flags of the last 16 words, oldest in bit 15
  logic [4:0]  errors;               // ones in history
  logic        over;                 // errors reached the loss limit, a cycle late
  logic [15:0] history_next;
  logic [4:0]  errors_next;
  logic        count_up;
  logic        count_down;
  logic        limit;
  logic        no_state;
  logic        lock_now;
  logic [33:0] next;
  logic        window;               // the error window advances
  logic        run_step;
  logic        illegal_own;          // inputs registered in this copy's zone
  logic        align_done_own;
  logic        align_fail_own;

  // RESET
  // The link manager copies' requests are voted ahead of this copy's synchronizer, so an upset request in one
  // manager copy reaches no synchronizer, and the vote of the three synchronized resets stays whole for upsets
  // of the synchronizers themselves. The reset net carries the same vote of three core_clk flip-flops that
  // the manager's wrapper formed before.
  tmr_vote #(.W(1)) u_link_arst_vote (
    .a(link_arst_copy[0]), .b(link_arst_copy[1]), .c(link_arst_copy[2]), .y(link_arst),
    .mismatch(link_arst_mismatch_unused)
  );

  assign arst = dev_arst || link_arst;

  reset_sync u_rst (.clk(clk), .arst(arst), .rst(rst_own));
  tmr_vote #(.W(1)) u_rst_vote (.a(rst_own), .b(rst_b), .c(rst_c), .y(rst_voted), .mismatch(rst_mismatch_unused));

  // INPUTS
  // Each copy registers the aligner and framing flags in its own zone, so their long routes from the
  // receiver logic end at a flip-flop and not in the voted loop. The state machine sees them a cycle late.
  always_ff @(posedge clk) begin
    illegal_own    <= illegal;
    align_done_own <= align_done;
    align_fail_own <= align_fail;
  end

  initial begin
    illegal_own    = 1'b0;
    align_done_own = 1'b0;
    align_fail_own = 1'b0;
  end

  // STATE VOTE
  tmr_vote #(.W(34)) u_vote (.a(state_own), .b(state_b), .c(state_c), .y(voted), .mismatch(mismatch));

  assign {in_align, in_retry, in_locking, in_locked, in_lost, run, history, errors, over} = voted;

  // The window count is kept running rather than summed, to keep the loop short. It steps by one at most,
  // so each bit toggles when the bits below it are all ones (up) or all zeros (down). Written this way it
  // maps to LUTs behind the vote instead of a carry chain.
  assign history_next = {history[14:0], illegal_own};
  assign count_up     = illegal_own && !history[15];
  assign count_down   = !illegal_own && history[15];

  always_comb begin
    for (int i = 0; i < 5; i++)
      errors_next[i] = errors[i] ^ ((count_up && &(errors | ~5'((1 << i) - 1)))
                                    || (count_down && ~|(errors & 5'((1 << i) - 1))));
  end

  // The limit is taken from errors before the step, so it does not wait for the count
  always_comb begin
    if (count_up)        limit = errors >= 5'(LOSS_ERRORS - 1);
    else if (count_down) limit = errors >= 5'(LOSS_ERRORS + 1);
    else                 limit = errors >= 5'(LOSS_ERRORS);
  end

  // NEXT STATE
  // Each field has its own short condition, so no field waits for a decision it does not need. The
  // counters and the error window are zero in align and retry, so those states need not hold them.
  // A few cycles in retry let the aligner's registered flags clear before it restarts. Locking needs
  // 64 legal symbols in a row, counted in run until its bit 6 sets. A state vector with no flag set
  // goes to retry.
  assign no_state = !(in_align || in_retry || in_locking || in_locked || in_lost);
  assign lock_now = in_locking && !over && !illegal_own && run[6];
  assign window   = in_locked || (in_locking && !over);
  assign run_step = (in_retry && !run[2]) || (in_locking && !over && !illegal_own && !run[6]);

  always_comb begin
    next = '0;
    next[33] = (in_align && !align_fail_own && !align_done_own) || (in_retry && run[2]);
    next[32] = (in_align && align_fail_own) || (in_retry && !run[2]) || (in_locking && over) || no_state;
    next[31] = (in_align && !align_fail_own && align_done_own) || (in_locking && !over && !lock_now);
    next[30] = lock_now || (in_locked && !over);
    next[29] = (in_locked && over) || in_lost;
    next[28:22] = run_step ? run + 1'b1 : 7'd0;
    if (window) begin
      next[21:6] = history_next;
      next[5:1]  = errors_next;
      next[0]    = limit;
    end else if (in_lost) begin
      next[21:0] = voted[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_voted) state_own <= {5'b01000, 7'd0, 16'd0, 5'd0, 1'b0};
    else           state_own <= next;
  end

  // VOTER MISMATCH COUNT
  // The flag is registered first to keep the wide OR off the counter's enable.
  always_ff @(posedge clk) mismatch_seen <= mismatch;

  initial mismatch_seen = 1'b0;

  // The count survives receiver resets, so it has a device reset of its own.
  reset_sync u_rst_count (.clk(clk), .arst(dev_arst), .rst(rst_count));

  // The count stops at its top value, which a flag of its own marks, so the compare is not in the enable
  logic mismatches_full;

  always_ff @(posedge clk) begin
    if (rst_count) begin
      mismatches      <= '0;
      mismatches_full <= 1'b0;
    end else if (mismatch_seen && !mismatches_full) begin
      mismatches      <= mismatches + 1'b1;
      mismatches_full <= mismatches == 16'hFFFE;
    end
  end

endmodule
