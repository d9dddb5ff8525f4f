// Triplicated parser control and context allocator of one link, with the voters of its outputs.
module ctx_alloc
  import kt_pkg::*;
  import core_pkg::*;
#(
  parameter bit LINK           = 1'b0,
  parameter bit PRIORITY_CLASS = 1'b0
) (
  input  logic                    clk,
  input  logic                    arst,

  output alloc_state_t            state,          // voted state, for the pipeline's RAM ports
  output alloc_out_t              out,            // voted registered outputs, for the datapath
  output alloc_out_t              out_copy [3],   // each copy's registered outputs, for other triplicated units
  output alloc_comb_t             comb,           // strobes decoded from the voted state
  output logic [15:0]             mismatch_count [3],

  // slot and context numbers from the shared store, corrected
  output logic [CONTEXT_BITS-1:0] head_ctx,       // admission head of the previous cycle
  output logic [SLOT_BITS-1:0]    head_slot,
  output logic [SLOT_BITS-1:0]    key_slot,       // slot of the packet whose keys are written
  output logic                    store_unc,      // uncorrectable word used

  input  logic [1:0]              rx_count,
  input  logic [32:0]             rx_first,
  input  logic [32:0]             rx_second,
  input  logic                    prof_ready,
  input  link_status_t            link_status_copy [3],
  input  profile_t                prof,
  input  logic                    prof_unc,
  input  ctx_word_t               ctx_rdata,
  input  logic                    ctx_unc,
  input  logic [SLOT_BITS-1:0]    fl_rdata,
  input  logic                    fl_unc,
  input  slot_word_t              ss_rdata,
  input  logic                    ss_unc,
  input  logic [CONTEXT_BITS-1:0] fv_ctx,
  input  logic [1:0]              fv_nseg_minus1,
  input  logic                    fv_is_write,
  input  logic                    fv_unc,
  input  logic [1:0]              ret_count,
  input  logic [CONTEXT_BITS:0]   ret_first,
  input  logic [CONTEXT_BITS:0]   ret_second,
  input  logic [1:0]              rel_count,
  input  logic [SLOT_BITS:0]      rel_first,
  input  logic [SLOT_BITS:0]      rel_second,
  input  logic                    adm_ack_copy [3],
  input  logic                    adm_grant_copy [3],
  input  logic                    adm_ack_par_copy [3],
  input  logic                    flush_valid_copy [3],
  input  logic [SLOT_BITS-1:0]    flush_slot_copy [3],
  input  logic                    flush_par_copy [3],
  input  logic                    imm_room,
  input  logic [23:0]             scrub_interval_copy [3]
);

  alloc_state_t state_q [3];
  alloc_out_t   out_q   [3];
  logic [2:0]   rst_own;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         state_mismatch;   // each copy counts its own mismatches
  logic         out_mismatch;
  /* verilator lint_on UNUSEDSIGNAL */

  // COPIES

  (* keep_hierarchy *)
  alloc_copy #(.LINK(LINK), .PRIORITY_CLASS(PRIORITY_CLASS)) u_copy0 (
    .clk, .arst, .rst_own(rst_own[0]), .rst_all(rst_own),
    .state_a(state_q[0]), .state_b(state_q[1]), .state_c(state_q[2]),
    .state_q(state_q[0]), .out_q(out_q[0]), .mismatch_count(mismatch_count[0]),
    .rx_count, .rx_first, .rx_second, .prof_ready, .link_status_copy, .prof, .prof_unc, .ctx_rdata, .ctx_unc, .fl_rdata, .fl_unc, .ss_rdata, .ss_unc,
    .fv_ctx, .fv_nseg_minus1, .fv_is_write, .fv_unc, .ret_count, .ret_first, .ret_second,
    .rel_count, .rel_first, .rel_second,
    .adm_ack_copy, .adm_grant_copy, .adm_ack_par_copy, .flush_valid_copy, .flush_slot_copy, .flush_par_copy,
    .head_ctx, .head_slot, .imm_room, .scrub_interval_copy
  );

  (* keep_hierarchy *)
  alloc_copy #(.LINK(LINK), .PRIORITY_CLASS(PRIORITY_CLASS)) u_copy1 (
    .clk, .arst, .rst_own(rst_own[1]), .rst_all(rst_own),
    .state_a(state_q[0]), .state_b(state_q[1]), .state_c(state_q[2]),
    .state_q(state_q[1]), .out_q(out_q[1]), .mismatch_count(mismatch_count[1]),
    .rx_count, .rx_first, .rx_second, .prof_ready, .link_status_copy, .prof, .prof_unc, .ctx_rdata, .ctx_unc, .fl_rdata, .fl_unc, .ss_rdata, .ss_unc,
    .fv_ctx, .fv_nseg_minus1, .fv_is_write, .fv_unc, .ret_count, .ret_first, .ret_second,
    .rel_count, .rel_first, .rel_second,
    .adm_ack_copy, .adm_grant_copy, .adm_ack_par_copy, .flush_valid_copy, .flush_slot_copy, .flush_par_copy,
    .head_ctx, .head_slot, .imm_room, .scrub_interval_copy
  );

  (* keep_hierarchy *)
  alloc_copy #(.LINK(LINK), .PRIORITY_CLASS(PRIORITY_CLASS)) u_copy2 (
    .clk, .arst, .rst_own(rst_own[2]), .rst_all(rst_own),
    .state_a(state_q[0]), .state_b(state_q[1]), .state_c(state_q[2]),
    .state_q(state_q[2]), .out_q(out_q[2]), .mismatch_count(mismatch_count[2]),
    .rx_count, .rx_first, .rx_second, .prof_ready, .link_status_copy, .prof, .prof_unc, .ctx_rdata, .ctx_unc, .fl_rdata, .fl_unc, .ss_rdata, .ss_unc,
    .fv_ctx, .fv_nseg_minus1, .fv_is_write, .fv_unc, .ret_count, .ret_first, .ret_second,
    .rel_count, .rel_first, .rel_second,
    .adm_ack_copy, .adm_grant_copy, .adm_ack_par_copy, .flush_valid_copy, .flush_slot_copy, .flush_par_copy,
    .head_ctx, .head_slot, .imm_room, .scrub_interval_copy
  );

  // OUTPUT VOTES
  // Only the fields used downstream survive synthesis.

  tmr_vote #(.W($bits(alloc_state_t))) u_state_vote (
    .a(state_q[0]), .b(state_q[1]), .c(state_q[2]), .y(state), .mismatch(state_mismatch)
  );

  assign out_copy = out_q;

  tmr_vote #(.W($bits(alloc_out_t))) u_out_vote (
    .a(out_q[0]), .b(out_q[1]), .c(out_q[2]), .y(out), .mismatch(out_mismatch)
  );

  // SHARED STORE OF SLOT AND CONTEXT NUMBERS
  // The copies hold the control of each request and this store its slot and context numbers, once, as SECDED
  // codewords. A slot is encoded from the voted ready ring as it enters RD and a context from the voted DEC
  // stage as it enters the admission queue. The codewords move unchanged along the pipeline and the queue
  // and are decoded only where they are used, so an upset is corrected there and never encoded again. The
  // ready ring stays voted, because a slot can wait there for as long as the link is idle.
  localparam int SLOT_CW = secded_cw(SLOT_BITS);
  localparam int CTX_CW  = secded_cw(CONTEXT_BITS);

  logic [SLOT_BITS-1:0] ready_slot;
  logic [SLOT_CW-1:0]   ready_code;
  logic [CTX_CW-1:0]    push_ctx_code;
  logic [SLOT_CW-1:0]   op_slot [4];               // RD, RAM, COR, DEC
  logic [SLOT_CW-1:0]   entry_slot [ADM_DEPTH];
  logic [CTX_CW-1:0]    entry_ctx [ADM_DEPTH];
  logic [SLOT_CW-1:0]   head_slot_q;
  logic [CTX_CW-1:0]    head_ctx_q;
  logic [SLOT_CW-1:0]   key_slot_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]           store_corr_unused;         // a corrected word needs no action
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]           word_unc;

  assign ready_slot = (state.ready_rd == 2'd2) ? state.ready2 : state.ready_rd[0] ? state.ready1 : state.ready0;

  secded_enc #(.DW(SLOT_BITS))    u_slot_enc (.data(ready_slot), .code(ready_code));
  secded_enc #(.DW(CONTEXT_BITS)) u_ctx_enc  (.data(state.dec.context_id), .code(push_ctx_code));

  // Start values for simulation only: every word is written before it is used.
  initial begin
    for (int i = 0; i < 4; i++) op_slot[i] = '0;
    for (int i = 0; i < ADM_DEPTH; i++) begin
      entry_slot[i] = '0;
      entry_ctx[i]  = '0;
    end
    head_slot_q = '0;
    head_ctx_q  = '0;
    key_slot_q  = '0;
  end

  // With the priority class the queue places keep their data entries as a permutation, and the entry behind
  // the head is read when it leaves first
  logic [1:0] push_entry;
  logic [1:0] head_entry;

  assign push_entry = adm_home(state.adm_home_x, state.adm_wr, PRIORITY_CLASS);
  assign head_entry = adm_home(state.adm_home_x, (PRIORITY_CLASS && state.adm_jump) ? state.adm_rd + 2'd1 : state.adm_rd,
                               PRIORITY_CLASS);

  always_ff @(posedge clk) begin
    op_slot[0] <= ready_code;
    for (int i = 1; i < 4; i++) op_slot[i] <= op_slot[i-1];
    if (comb.adm_push) begin
      entry_slot[push_entry] <= op_slot[3];
      entry_ctx[push_entry]  <= push_ctx_code;
    end
    head_slot_q <= entry_slot[head_entry];
    head_ctx_q  <= entry_ctx[head_entry];
    // The slot of a header stays until the next header is taken, which is after its last key write.
    if (out.rx_header) key_slot_q <= op_slot[0];
  end

  secded_dec #(.DW(SLOT_BITS)) u_head_slot_dec (
    .code(head_slot_q), .data(head_slot), .corrected(store_corr_unused[0]), .uncorrectable(word_unc[0])
  );
  secded_dec #(.DW(CONTEXT_BITS)) u_head_ctx_dec (
    .code(head_ctx_q), .data(head_ctx), .corrected(store_corr_unused[1]), .uncorrectable(word_unc[1])
  );
  secded_dec #(.DW(SLOT_BITS)) u_key_slot_dec (
    .code(key_slot_q), .data(key_slot), .corrected(store_corr_unused[2]), .uncorrectable(word_unc[2])
  );

  // Counted only when the word is used: by an admission head that leaves, or by a key store write.
  assign store_unc = ((word_unc[0] || word_unc[1]) && (out.dw_we || (out.imm_we && out.imm_head)))
                     || (word_unc[2] && out.ks_we);

  // STROBES FROM THE VOTED STATE
  // Each is the copies' own decode of their voted state, repeated here so that it leaves from the vote
  // next to the datapath and does not run through a copy's zone and back. The state of a copy in reset
  // is its reset value, from which every strobe is low.

  assign comb.lookup_re   = state.rd.valid && !state.rd.release_op;
  assign comb.adm_push    = state.dec.valid && !state.dec.release_op;

endmodule
