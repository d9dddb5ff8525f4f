// One copy of the triplicated parser control and context allocator of one link.
module alloc_copy
  import kt_pkg::*;
  import core_pkg::*;
#(
  parameter bit LINK           = 1'b0,
  parameter bit PRIORITY_CLASS = 1'b0
) (
  input  logic                    clk,
  input  logic                    arst,
  output logic                    rst_own,          // this copy's synchronized reset
  input  logic [2:0]              rst_all,          // all three copies' synchronized resets

  input  alloc_state_t            state_a,          // all three copies' state
  input  alloc_state_t            state_b,
  input  alloc_state_t            state_c,
  output alloc_state_t            state_q,
  input  alloc_prio_t             prio_a,           // all three copies' state of the priority class
  input  alloc_prio_t             prio_b,
  input  alloc_prio_t             prio_c,
  output alloc_prio_t             prio_q,           // zero without the priority class
  output alloc_out_t              out_q,
  output logic [15:0]             mismatch_count,

  // packet FIFO stage: count, and {rerr, word 0} of its first two entries
  input  logic [1:0]              rx_count,
  input  logic [32:0]             rx_first,
  input  logic [32:0]             rx_second,
  input  logic                    prof_ready,       // profile table cleared after reset
  input  link_status_t            link_status_copy [3],  // flush acted on in the next cycle

  // RAM read data
  /* verilator lint_off UNUSEDSIGNAL */
  input  profile_t                prof,             // databases go to the datapath
  /* verilator lint_on UNUSEDSIGNAL */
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

  // tcam side return stages: count, and {rerr, value} of their first two entries
  input  logic [1:0]              ret_count,
  input  logic [CONTEXT_BITS:0]   ret_first,
  input  logic [CONTEXT_BITS:0]   ret_second,
  input  logic [1:0]              rel_count,
  input  logic [SLOT_BITS:0]      rel_first,
  input  logic [SLOT_BITS:0]      rel_second,

  // packer copies
  input  logic                    adm_ack_copy [3],
  input  logic                    adm_grant_copy [3],
  input  logic                    adm_ack_par_copy [3],
  input  logic                    flush_valid_copy [3],
  input  logic [SLOT_BITS-1:0]    flush_slot_copy [3],
  input  logic                    flush_par_copy [3],

  // admission head of the previous cycle, from the shared store
  input  logic [CONTEXT_BITS-1:0] head_ctx,
  input  logic [SLOT_BITS-1:0]    head_slot,

  input  logic                    imm_room,         // immediate result FIFO can take two more
  input  logic [23:0]             scrub_interval_copy [3]   // register port copies, also paces the sweep
);

  alloc_state_t v;
  alloc_state_t n;
  alloc_prio_t  pv;
  alloc_prio_t  pn;
  alloc_out_t   o;
  logic         flush_ready;   // as the packer sees it this cycle
  logic         adm_push;      // the wrapper decodes the same strobe from its own vote of the state
  logic         rst;
  logic         rst_mismatch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         state_mismatch_unused;   // compared in registered groups below
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET AND STATE VOTES

  reset_sync u_reset (.clk(clk), .arst(arst), .rst(rst_own));

  tmr_vote #(.W(1)) u_reset_vote (
    .a(rst_all[0]), .b(rst_all[1]), .c(rst_all[2]), .y(rst), .mismatch(rst_mismatch)
  );

  tmr_vote #(.W($bits(alloc_state_t))) u_state_vote (
    .a(state_a), .b(state_b), .c(state_c), .y(v), .mismatch(state_mismatch_unused)
  );

  if (PRIORITY_CLASS) begin : g_prio_vote
    tmr_vote #(.W($bits(alloc_prio_t))) u_prio_vote (.a(prio_a), .b(prio_b), .c(prio_c), .y(pv), .mismatch());
  end else begin : g_no_prio_vote
    assign pv = '0;
  end

  // INPUTS FROM OTHER TRIPLICATED UNITS
  // Each copy takes the three copies of the source and votes them itself. An input that was registered on
  // entry is registered three times and voted after the register, which keeps its latency. The sweep interval
  // is registered before any logic, because the register port sits mid-die.
  logic [7:0]           interval_in [3];
  logic [2:0]           flush_in;
  logic [2:0]           offer_in;
  logic [SLOT_BITS-1:0] offer_slot_in [3];
  logic [2:0]           offer_par_in;
  logic [7:0]           sweep_interval;
  logic                 link_flush_q;      // the link manager's flush, a cycle late
  logic                 offer;             // the packer's flush report, registered
  logic [SLOT_BITS-1:0] offer_slot;
  logic                 offer_par;
  link_status_t         link_status;
  logic                 link_status_bad;   // parity error on the link manager's status
  logic                 adm_ack;
  logic                 adm_grant;
  logic                 adm_ack_par;
  logic                 flush_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]           input_mismatch;    // the state compare counts what these decide
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 3; k++) begin : g_input
    /* verilator lint_off UNUSEDSIGNAL */
    link_status_t status_in;   // the parity check takes the vote
    /* verilator lint_on UNUSEDSIGNAL */

    assign status_in = link_status_copy[k];

    always_ff @(posedge clk)
      interval_in[k] <= (|scrub_interval_copy[k][23:8]) ? 8'hFF : scrub_interval_copy[k][7:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_in[k]     <= 1'b0;
        offer_in[k]     <= 1'b0;
        offer_slot_in[k] <= '0;
        offer_par_in[k] <= 1'b0;
      end else begin
        flush_in[k]     <= status_in.flush;
        offer_in[k]     <= flush_valid_copy[k];
        offer_slot_in[k] <= flush_slot_copy[k];
        offer_par_in[k] <= flush_par_copy[k];
      end
    end
  end

  tmr_vote #(.W(8)) u_interval_vote (
    .a(interval_in[0]), .b(interval_in[1]), .c(interval_in[2]), .y(sweep_interval), .mismatch(input_mismatch[0])
  );

  tmr_vote #(.W(SLOT_BITS + 3)) u_offer_vote (
    .a({flush_in[0], offer_in[0], offer_slot_in[0], offer_par_in[0]}),
    .b({flush_in[1], offer_in[1], offer_slot_in[1], offer_par_in[1]}),
    .c({flush_in[2], offer_in[2], offer_slot_in[2], offer_par_in[2]}),
    .y({link_flush_q, offer, offer_slot, offer_par}), .mismatch(input_mismatch[1])
  );

  tmr_vote #(.W($bits(link_status_t))) u_status_vote (
    .a(link_status_copy[0]), .b(link_status_copy[1]), .c(link_status_copy[2]), .y(link_status),
    .mismatch(input_mismatch[2])
  );

  assign link_status_bad = ^link_status;

  tmr_vote #(.W(3)) u_answer_vote (
    .a({adm_ack_copy[0], adm_grant_copy[0], adm_ack_par_copy[0]}),
    .b({adm_ack_copy[1], adm_grant_copy[1], adm_ack_par_copy[1]}),
    .c({adm_ack_copy[2], adm_grant_copy[2], adm_ack_par_copy[2]}),
    .y({adm_ack, adm_grant, adm_ack_par}), .mismatch(input_mismatch[3])
  );

  tmr_vote #(.W(1)) u_offer_now_vote (
    .a(flush_valid_copy[0]), .b(flush_valid_copy[1]), .c(flush_valid_copy[2]), .y(flush_valid),
    .mismatch(input_mismatch[4])
  );

  // FUNCTIONS

  function automatic logic [2:0] body_entries(input logic [1:0] kind, input logic [1:0] nseg_minus1);
    case (kind)
      REQ_WRITE:   return 3'(nseg_minus1) + 3'd2;
      REQ_CONTROL: return 3'd0;
      default:     return (nseg_minus1 >= 2'd2) ? 3'(nseg_minus1) + 3'd2 : 3'(nseg_minus1) + 3'd1;
    endcase
  endfunction

  function automatic logic [3:0] seg_mask(input logic [1:0] nseg_minus1);
    return 4'((5'd2 << nseg_minus1) - 5'd1);
  endfunction

  // The packet being parsed is the only one whose keys are not done.
  function automatic adm_entry_t mark_entry(input adm_entry_t e, input logic pkt_end, input logic pkt_err,
                                            input logic pkt_cut);
    adm_entry_t r;
    r = e;
    if (pkt_err && !e.keys_done) r.error = 1'b1;
    if (pkt_cut && !e.keys_done) r.cut = 1'b1;
    if (pkt_end || pkt_cut) r.keys_done = 1'b1;
    return r;
  endfunction

  function automatic op_t mark_op(input op_t op, input logic pkt_end, input logic pkt_err, input logic pkt_cut);
    op_t r;
    r = op;
    if (op.valid && !op.release_op) begin
      if (pkt_err && !op.keys_done) r.error = 1'b1;
      if (pkt_cut && !op.keys_done) r.cut = 1'b1;
      if (pkt_end || pkt_cut) r.keys_done = 1'b1;
    end
    return r;
  endfunction

  function automatic logic [1:0] next_index(input logic [1:0] i);
    return (i == 2'(ADM_DEPTH - 1)) ? 2'd0 : i + 2'd1;
  endfunction

  // NEXT STATE

  logic                    rx_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]             rx_word0;        // priority bit and profile go to the datapath
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    rx_rerr;
  logic                    ret_valid;
  logic [CONTEXT_BITS-1:0] ret_ctx;
  logic                    ret_rerr;
  logic                    rel_valid;
  logic [SLOT_BITS-1:0]    rel_slot;
  logic                    rel_rerr;
  logic                    header_accept;
  logic                    body_accept;
  logic                    emit;
  logic                    ret_take;
  logic                    rel_take;
  logic [1:0]              hdr_kind;
  logic [1:0]              hdr_nseg_minus1;
  logic [CONTEXT_BITS-1:0] hdr_ctx;
  logic                    adm_room;
  logic                    header_ok;
  logic                    pkt_end;
  logic                    pkt_err;
  logic                    pkt_cut;
  op_t                     rd_m;
  op_t                     ram_m;
  op_t                     cor_m;
  op_t                     dec_m;
  adm_entry_t [ADM_DEPTH-1:0] adm_m;
  adm_entry_t [ADM_DEPTH-1:0] adm_v;
  adm_entry_t              entry;
  adm_entry_t              head;
  /* verilator lint_off UNUSEDSIGNAL */
  adm_entry_t              second;          // the entry behind the head, only its flags and shape are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    second_valid;
  logic                    second_asks;
  adm_entry_t              push_entry;
  logic                    head_valid;
  logic                    head_done;
  logic                    head_refused;
  logic [2:0]              count_kept;
  logic [2:0]              count_left;
  logic                    adm_credit;
  logic                    flush_take;
  logic                    flush_fl_push;
  logic                    flush_credit;
  logic                    fl_push;
  logic [SLOT_BITS-1:0]    fl_push_slot;
  logic                    ack_good;
  logic                    ack_bad;
  logic                    ent_taken;
  ctx_word_t               word;
  logic                    word_unc;
  logic                    bad;
  logic [1:0]              disp;
  logic [3:0]              head_status;
  logic [2:0]              reqs_in_pipe;
  logic [1:0]              ready_count;
  logic [SLOT_BITS-1:0]    fill_slot;
  logic                    fill_valid;
  logic [FL_LATENCY:0]     reads_age;
  logic [2:0]              reads_in_flight;
  logic                    claim;
  logic [7:0]              sw_interval;
  logic                    sw_busy;
  logic                    sw_start;
  logic                    sw_write;
  logic                    sw_push;
  logic                    sw_window;
  logic                    sw_hit;
  logic                    link_idle;
  logic                    head_in_wait;
  logic                    may_wait;
  logic                    second_waiting;
  logic                    second_granted;
  logic                    second_prio;
  logic                    head_prio;
  // Plain copies of the priority fields, which Icarus can index
  logic [3:0]              op_prio_v;
  logic [3:0]              op_prio_n;
  logic [ADM_DEPTH-1:0]    adm_prio_v;
  logic [ADM_DEPTH-1:0]    adm_prio_n;
  logic [ADM_DEPTH-1:0][1:0] home_x_v;
  logic [ADM_DEPTH-1:0][1:0] home_x_n;
  logic                    jump;
  logic                    jump_left;
  /* verilator lint_off UNUSEDSIGNAL */
  adm_entry_t              served;          // the head, or the priority entry behind it that leaves first
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE HEADS
  // An entry taken in the previous cycle is still first in its stage, so the head is then the second entry.
  assign rx_valid  = prof_ready && rx_count > 2'(v.rx_pending);
  assign {rx_rerr, rx_word0}   = v.rx_pending ? rx_second : rx_first;
  assign ret_valid = ret_count > 2'(v.ret_pending);
  assign {ret_rerr, ret_ctx}   = v.ret_pending ? ret_second : ret_first;
  assign rel_valid = rel_count > 2'(v.rel_pending);
  assign {rel_rerr, rel_slot}  = v.rel_pending ? rel_second : rel_first;

  assign hdr_kind        = rx_word0[31:30];
  assign hdr_nseg_minus1 = rx_word0[28:27];
  assign hdr_ctx         = rx_word0[26:15];

  always_comb begin
    n    = v;
    pn   = pv;

    // outputs are pulses unless set below
    o       = '0;
    n.wb    = '0;
    entry   = '0;

    // write history behind WB
    n.hist1 = v.wb;
    n.hist2 = v.hist1;
    n.hist3 = v.hist2;

    // HEADER AND BODY ACCEPT
    // The accept decision uses state only, never the FIFO word, to keep the pop off the decoder path.
    // The admission room is decided a cycle ahead for both contents of RD and only selected here, because
    // the sum behind it sat on the voted loop. Every request in DEC enters the queue, so the queue and the
    // pipe hold the same requests a cycle later, less the head if it left, plus whatever enters RD.
    reqs_in_pipe = 3'(v.rd.valid && !v.rd.release_op) + 3'(v.ram.valid && !v.ram.release_op)
                 + 3'(v.cor.valid && !v.cor.release_op) + 3'(v.dec.valid && !v.dec.release_op);
    adm_room   = (v.rd.valid && !v.rd.release_op) ? v.room_if_request : v.room_if_idle;

    // ADMISSION QUEUE HEAD
    ack_good = adm_ack && !(adm_ack ^ adm_grant ^ adm_ack_par);
    ack_bad  = (adm_ack ^ adm_grant ^ adm_ack_par);

    pkt_end = 1'b0;
    pkt_err = 1'b0;
    // The flush is taken from each copy's own register, a cycle after the packet FIFO and its stage were
    // cleared, to keep the route from the link manager off this loop. The words taken in that cycle were
    // read before the clear and belong to the old epoch.
    pkt_cut = link_flush_q && v.in_packet;
    if (v.in_packet && rx_valid && !link_flush_q) begin
      pkt_end = (v.left == 3'd1);
      pkt_err = rx_rerr;
    end
    if (link_status_bad) o.events[EV_PARITY] = 1'b1;

    adm_m = v.adm;
    for (int i = 0; i < ADM_DEPTH; i++) adm_m[i] = mark_entry(adm_m[i], pkt_end, pkt_err, pkt_cut);
    // The head decides on last cycle's marks, to keep the packet FIFO off this path.
    head       = '0;
    adm_v      = v.adm;
    for (int i = 0; i < ADM_DEPTH; i++) if (2'(i) == v.adm_rd) head = adm_v[i];
    head_valid = v.adm_count != 3'd0;
    op_prio_v  = pv.op_prio;
    adm_prio_v = pv.adm_prio;
    home_x_v   = pv.adm_home_x;
    op_prio_n  = op_prio_v;
    adm_prio_n = adm_prio_v;
    home_x_n   = home_x_v;
    head_prio  = PRIORITY_CLASS && adm_prio_v[v.adm_rd];
    second     = '0;
    for (int i = 0; i < ADM_DEPTH; i++) if (2'(i) == next_index(v.adm_rd)) second = adm_v[i];
    second_valid = v.adm_count >= 3'd2;
    head_done  = 1'b0;
    adm_credit = 1'b0;
    n.pend_undo  = 1'b0;
    n.pend_push  = 1'b0;
    n.pend_alloc = 1'b0;

    // A refusal is acted on from the registered answer, a cycle after it arrives, so the packer's answer
    // reaches only the grant and the answer flags.
    head_refused = head.acked && !head.granted;

    // ADMISSION WAIT
    // A refused head asks again until the link's wait budget is spent. The budget is refilled only while the
    // link has nothing between its packet FIFO and the packer, so all the waiting of one busy period adds up
    // to at most ADMIT_WAIT cycles and one answer, for every request in it. Every term is registered.
    head_in_wait   = head_valid && head.keys_done && head.disp == DISP_ADMIT && !head.error && !head.cut
                     && (head_refused || head.waited) && !head_prio;
    may_wait       = v.wait_left != '0 && !head.no_wait && !link_flush_q && !head_prio;
    second_waiting = second_valid && second.asked && !second.acked;
    second_granted = second_valid && second.acked && second.granted;
    second_prio    = PRIORITY_CLASS && adm_prio_v[next_index(v.adm_rd)];
    jump           = PRIORITY_CLASS && pv.adm_jump;
    link_idle      = v.adm_count == 3'd0 && reqs_in_pipe == 3'd0 && !v.in_packet && rx_count <= 2'(v.rx_pending);
    if (link_flush_q)                         n.wait_left = '0;
    else if (link_idle)                       n.wait_left = WAIT_BITS'(ADMIT_WAIT);
    else if (head_in_wait && may_wait)        n.wait_left = v.wait_left - 1'b1;

    if (ack_bad) o.events[EV_PARITY] = 1'b1;
    if (head_valid && head.asked && !head.acked && (ack_good || ack_bad)) begin
      head.acked   = 1'b1;
      head.granted = ack_good && adm_grant;
      head.no_wait = ack_bad;
    end else if (second_valid && second.asked && !second.acked && (ack_good || ack_bad)) begin
      second.acked   = 1'b1;
      second.granted = ack_good && adm_grant;
      second.no_wait = ack_bad;
    end

    // The entry behind the head asks as soon as the head has asked, so two requests can be outstanding and
    // one-segment searches at line rate are admitted in time. Answers come in order. Nothing behind a waiting
    // head asks, so its own repeated requests are the only ones of the link.
    // A priority entry behind the head asks past a head that waits, but not in the cycle the head asks again.
    // Behind a refused head that may not wait, and so gets BUSY, the entry asks at once rather than after the
    // head has left, which keeps two refusals of a link within the line rate.
    second_asks = second_valid && head.asked && second.keys_done && !second.asked && second.disp == DISP_ADMIT
                  && !second.error && !second.cut
                  && (head_refused ? !may_wait : (!head.waited || second_prio));

    // Data fields follow the head or the flush sequence whether or not anything leaves, and only the
    // strobes wait for the decision, which keeps the packer's answer off the data registers.
    // A packet cut by a flush gets FLUSH whatever its disposition, because its checks at DEC may have read a
    // profile from the stage that the flush cleared.
    if (head.cut) head_status = ST_FLUSH;
    else if (head.disp == DISP_ADMIT) head_status = head.error ? ST_BAD : ST_BUSY;
    else if (head.disp == DISP_BAD) head_status = ST_BAD;
    else if (head.disp == DISP_DUP) head_status = ST_DUPLICATE;
    else head_status = ST_BUSY;

    if (v.sw_result) begin
      o.imm.context_id  = v.sw_ptr - 1'b1;
      o.imm.status      = ST_RELEASED;
      o.imm.nseg_minus1 = 2'd0;
      o.imm.is_write    = 1'b0;
    end else if (v.fl_state == FL_RESULT) begin
      o.imm.context_id  = v.fl_ctx;
      o.imm.status      = ST_FLUSH;
      o.imm.nseg_minus1 = v.fl_nseg_minus1;
      o.imm.is_write    = v.fl_is_write;
    end else begin
      o.imm_head        = 1'b1;
      o.imm.status      = head_status;
      o.imm.nseg_minus1 = head.nseg_minus1;
      o.imm.is_write    = head.is_write;
    end

    // The charge and its parity were formed when the entry was pushed, so only a select is left here. A
    // priority search asks as a write with its lanes, which a write never has.
    if (second_asks) begin
      o.adm_lanes = second.charge;
      o.adm_write = second.is_write || second_prio;
      o.adm_par   = second.charge_par;
    end else begin
      o.adm_lanes = head.charge;
      o.adm_write = head.is_write || head_prio;
      o.adm_par   = head.charge_par;
    end

    served           = jump ? second : head;
    o.dw_gen         = served.gen;
    o.dw_nseg_minus1 = served.nseg_minus1;
    o.dw_pair01      = served.pair01;
    o.dw_pair23      = served.pair23;
    o.dw_is_write    = served.is_write;
    o.pk.link        = LINK;
    o.pk.seg_mask    = seg_mask(served.nseg_minus1);
    o.pk.pair01      = served.pair01;
    o.pk.pair23      = served.pair23;
    o.pk.is_write    = served.is_write;
    o.pk.prio        = jump ? second_prio : head_prio;
    o.pk_par         = ^{1'b1, o.pk};

    // A refused head gets BUSY once it may not wait, or when the entry behind it, which had asked before the
    // refusal came back, was admitted: requests of a link enter the packer in order. A head waits for the
    // answer of the entry behind before it asks again. An answered priority entry behind a waiting head
    // leaves first instead, to the packer or with BUSY, in a cycle of its own, since the shared store then
    // reads its data.
    jump_left = 1'b0;
    if (jump) begin
      if (second.granted) begin
        jump_left    = 1'b1;
        o.dw_we      = 1'b1;
        o.pk_valid   = 1'b1;
        n.pend_alloc = 1'b1;
      end else if (imm_room && v.fl_state != FL_RESULT && !v.sw_result) begin
        jump_left         = 1'b1;
        o.imm_we          = 1'b1;
        o.imm.status      = ST_BUSY;
        o.imm.nseg_minus1 = second.nseg_minus1;
        o.imm.is_write    = 1'b0;
        n.pend_push       = second.slot_ok;
        n.pend_undo       = 1'b1;
        adm_credit        = 1'b1;
        o.events[EV_BUSY] = 1'b1;
      end
      if (head_refused && !second_waiting && may_wait) begin
        head.acked   = 1'b0;
        head.waited  = 1'b1;
        o.adm_req    = 1'b1;
      end
    end else if (head_valid && head.keys_done) begin
      if (head.disp != DISP_ADMIT || head.error || head.cut
          || (head_refused && (!may_wait || (second_granted && !second_prio)))) begin
        if (imm_room && v.fl_state != FL_RESULT && !v.sw_result) begin
          head_done   = 1'b1;
          o.imm_we    = 1'b1;
          n.pend_push = head.slot_ok;
          n.pend_undo = head.disp == DISP_ADMIT;
          adm_credit  = 1'b1;
          if (head_status == ST_BUSY)      o.events[EV_BUSY] = 1'b1;
          if (head_status == ST_DUPLICATE) o.events[EV_DUP]  = 1'b1;
          if (head_status == ST_BAD)       o.events[EV_BAD]  = 1'b1;
        end
      end else if (head_refused) begin
        if (!second_waiting) begin
          head.acked   = 1'b0;
          head.waited  = 1'b1;
          o.adm_req    = 1'b1;
        end
      end else if (!head.asked) begin
        head.asked = 1'b1;
        o.adm_req  = 1'b1;
      end else if (head.acked && head.granted) begin
        head_done    = 1'b1;
        o.dw_we      = 1'b1;
        o.pk_valid   = 1'b1;
        n.pend_alloc = 1'b1;
      end
    end
    if (second_asks) begin
      second.asked = 1'b1;
      o.adm_req    = 1'b1;
    end
    for (int i = 0; i < ADM_DEPTH; i++) begin
      if (2'(i) == v.adm_rd) begin
        entry         = adm_m[i];
        entry.asked   = head.asked;
        entry.acked   = head.acked;
        entry.granted = head.granted;
        entry.waited  = head.waited;
        entry.no_wait = head.no_wait;
        adm_m[i]      = entry;
      end
      if (2'(i) == next_index(v.adm_rd)) begin
        entry         = adm_m[i];
        entry.asked   = second.asked;
        entry.acked   = second.acked;
        entry.granted = second.granted;
        entry.waited  = second.waited;
        entry.no_wait = second.no_wait;
        adm_m[i]      = entry;
      end
    end

    // The priority entry leaves from the place behind the head: the head takes that place with its data
    // entry, and the place it leaves keeps the priority entry's data entry, now free.
    if (PRIORITY_CLASS) begin
      if (jump_left) begin
        for (int i = 0; i < ADM_DEPTH; i++) begin
          if (2'(i) == next_index(v.adm_rd)) begin
            adm_m[i]        = adm_m[v.adm_rd];
            adm_prio_n[i]   = adm_prio_v[v.adm_rd];
            home_x_n[i]     = adm_home(home_x_v, v.adm_rd, 1'b1) ^ 2'(i);
          end
          if (2'(i) == v.adm_rd) home_x_n[i] = adm_home(home_x_v, next_index(v.adm_rd), 1'b1) ^ 2'(i);
        end
      end
      pn.adm_jump = jump ? !jump_left
                        : !head_done && second_valid && second_prio && second.acked && !(head.acked && head.granted);
    end

    // FLUSH OF UNISSUED REQUESTS
    // Both directions are registered at the receiving end. The packer counts a report when flush_valid meets
    // the flush_ready of the cycle before, and this copy sees that report a cycle later, so it takes it with
    // flush_ready from two cycles back. Ready is low while a report is taken, and the packer never offers a
    // report in the cycle after one it counted, so a taken report always finds the sequence idle.
    flush_take      = offer && v.fl_ready[1];
    flush_ready     = (v.fl_state == FL_IDLE) && !v.init && !flush_take;
    n.fl_ready      = {v.fl_ready[0], flush_ready};
    flush_fl_push   = 1'b0;
    flush_credit    = 1'b0;
    case (v.fl_state)
      FL_IDLE: begin
        if (flush_take) begin
          if (^{offer, offer_slot, offer_par}) begin
            o.events[EV_PARITY] = 1'b1;
          end else begin
            n.fl_state = FL_READ;
            n.fl_slot  = offer_slot;
            n.fl_age   = 2'd0;
            o.fv_re    = 1'b1;
          end
        end
      end
      FL_READ: begin
        n.fl_age = v.fl_age + 2'd1;
        if (v.fl_age == 2'(FV_LATENCY)) begin
          n.fl_ctx         = fv_ctx;
          n.fl_nseg_minus1 = fv_nseg_minus1;
          n.fl_is_write    = fv_is_write;
          // Age 3 in FL_RESULT marks the context as unknown, so neither release nor result is sent.
          if (fv_unc) begin
            o.events[EV_DROP] = 1'b1;
            n.fl_state        = FL_RESULT;
            n.fl_age          = 2'd3;
          end else begin
            n.fl_state = FL_RELEASE;
            n.fl_age   = 2'd0;
          end
        end
      end
      default: ;
    endcase

    // ENTRY ARBITRATION INTO RD
    // Releases go ahead of the parser: the undo of a refused head, then a flush, then a splitter retire.
    // The choice depends on registers only, so the parser's accept stays off the admission logic.
    n.rd      = '0;
    op_prio_n[3] = 1'b0;
    ent_taken = 1'b0;
    ret_take  = 1'b0;
    if (v.pend_undo) begin
      ent_taken       = 1'b1;
      n.rd.valid      = 1'b1;
      n.rd.release_op = 1'b1;
      n.rd.context_id = head_ctx;
    end else if (v.sw_enter) begin
      ent_taken       = 1'b1;
      n.rd.valid      = 1'b1;
      n.rd.release_op = 1'b1;
      n.rd.sweep      = 1'b1;
      n.rd.context_id = v.sw_ptr;
      n.sw_enter      = 1'b0;
      n.sw_ptr        = v.sw_ptr + 1'b1;
    end else if (v.fl_state == FL_RELEASE) begin
      ent_taken       = 1'b1;
      n.rd.valid      = 1'b1;
      n.rd.release_op = 1'b1;
      n.rd.context_id = v.fl_ctx;
      n.fl_state      = FL_RESULT;
    end else if (ret_valid && !v.init) begin
      ent_taken  = 1'b1;
      ret_take    = 1'b1;
      if (ret_rerr) begin
        o.events[EV_DROP] = 1'b1;
      end else begin
        n.rd.valid      = 1'b1;
        n.rd.release_op = 1'b1;
        n.rd.context_id = ret_ctx;
      end
    end

    // flush result after its release entered, when the slot port and the result FIFO are free
    if (v.fl_state == FL_RESULT && !v.pend_push && !v.pend_alloc && v.sw_visit == SV_NONE && !v.sw_result
        && imm_room) begin
      flush_fl_push = 1'b1;
      flush_credit  = 1'b1;
      n.fl_state    = FL_IDLE;
      o.imm_we      = v.fl_age != 2'd3;
    end

    // PARSER
    ready_count = v.ready_count;
    claim       = 1'b0;
    header_ok   = !v.in_packet && rx_valid && !v.init && !ent_taken && adm_room && v.slot_ready && !link_flush_q;
    header_accept = header_ok;
    body_accept   = v.in_packet && rx_valid && !link_flush_q;
    emit          = v.in_packet && (v.fill != 3'd0) && (v.seg <= 3'(v.pkt_nseg_minus1));
    n.rx_pending  = header_accept || body_accept;
    o.rx_header   = header_accept;
    o.rx_body     = body_accept;
    o.rx_emit     = emit;
    o.rx_fill     = v.fill;

    if (header_ok) begin
      if (hdr_kind == REQ_CONTROL) begin
        if (rx_rerr) begin
          o.events[EV_FIFO_ERROR] = 1'b1;
        end else begin
          o.ev_control      = 1'b1;
          o.sent_count      = rx_word0[11:0];
          o.events[EV_LOST] = 1'b1;
        end
      end else begin
        if (rx_rerr) o.events[EV_FIFO_ERROR] = 1'b1;
        o.ev_request = 1'b1;
        claim       = ready_count != 2'd0;
        n.rd.valid         = 1'b1;
        n.rd.release_op    = 1'b0;
        n.rd.context_id    = hdr_ctx;
        n.rd.slot_ok       = claim;
        n.rd.nseg_minus1   = hdr_nseg_minus1;
        n.rd.is_write      = hdr_kind == REQ_WRITE;
        n.rd.reserved_type = hdr_kind == 2'd3;
        op_prio_n[3]       = PRIORITY_CLASS && hdr_kind == REQ_SEARCH && rx_word0[29];
        n.rd.error         = rx_rerr;
        n.rd.keys_done     = 1'b0;
        n.in_packet        = 1'b1;
        n.left             = body_entries(hdr_kind, hdr_nseg_minus1);
        n.fill             = (hdr_kind == REQ_WRITE) ? 3'd0 : 3'd2;
        n.seg              = 3'd0;
        n.pkt_nseg_minus1  = hdr_nseg_minus1;
        n.pkt_keys         = claim;
      end
    end

    // The datapath steps the gearbox a cycle after the decision, so the key is written a cycle later still.
    o.ks_we   = v.key_we;
    o.ks_seg  = v.key_seg;
    n.key_we  = 1'b0;
    if (body_accept) begin
      if (rx_rerr) o.events[EV_FIFO_ERROR] = 1'b1;
      if (emit) begin
        n.key_we   = v.pkt_keys;
        n.key_seg  = v.seg[1:0];
        n.seg     = v.seg + 3'd1;
        n.fill    = v.fill - 3'd1;
      end else if (v.seg <= 3'(v.pkt_nseg_minus1)) begin
        n.fill    = v.fill + 3'd4;
      end
      n.left = v.left - 3'd1;
      if (v.left == 3'd1) n.in_packet = 1'b0;
    end
    if (link_flush_q) n.in_packet = 1'b0;

    // CONTEXT PIPELINE
    rd_m  = mark_op(v.rd, pkt_end, pkt_err, pkt_cut);
    ram_m = mark_op(v.ram, pkt_end, pkt_err, pkt_cut);
    cor_m = mark_op(v.cor, pkt_end, pkt_err, pkt_cut);
    dec_m = mark_op(v.dec, pkt_end, pkt_err, pkt_cut);
    n.ram = rd_m;
    n.cor = ram_m;
    n.dec = cor_m;
    op_prio_n[2:0] = op_prio_v[3:1];
    n.dec.same = v.dec.valid && v.dec.context_id == cor_m.context_id;
    n.dec.hit1 = v.wb.valid && v.wb.context_id == cor_m.context_id;
    n.dec.hit2 = v.hist1.valid && v.hist1.context_id == cor_m.context_id;
    n.dec.hit3 = v.hist2.valid && v.hist2.context_id == cor_m.context_id;

    // Bypass from the write now in WB and the three before it, youngest first, because the read
    // issued in RD can miss all four. Every compare is made a cycle early in COR. The write in WB
    // always comes from the op that was ahead in DEC, because nothing else writes while requests flow.
    if (v.wb.valid && dec_m.same) begin
      word = v.wb.word;     word_unc = 1'b0;
    end else if (dec_m.hit1) begin
      word = v.hist1.word;  word_unc = 1'b0;
    end else if (dec_m.hit2) begin
      word = v.hist2.word;  word_unc = 1'b0;
    end else if (dec_m.hit3) begin
      word = v.hist3.word;  word_unc = 1'b0;
    end else begin
      word = ctx_rdata;     word_unc = ctx_unc;
    end

    bad  = 1'b0;
    disp = DISP_ADMIT;
    push_entry = '0;
    adm_push = 1'b0;
    if (dec_m.valid) begin
      if (dec_m.release_op && dec_m.sweep) begin
        // A bad word is made busy and marked, so the next visit releases it unless a retirement comes first
        n.wb.context_id = dec_m.context_id;
        n.wb.word.gen   = word_unc ? 1'b0 : word.gen;
        if (word_unc) begin
          o.events[EV_CTX_ECC] = 1'b1;
          n.wb.valid      = 1'b1;
          n.wb.word.busy  = 1'b1;
          n.wb.word.age   = 1'b1;
        end else if (word.busy && word.age) begin
          n.wb.valid      = 1'b1;
          n.sw_result     = 1'b1;
        end else if (word.busy) begin
          n.wb.valid      = 1'b1;
          n.wb.word.busy  = 1'b1;
          n.wb.word.age   = 1'b1;
        end
      end else if (dec_m.release_op) begin
        n.wb.valid      = 1'b1;
        n.wb.context_id = dec_m.context_id;
        n.wb.word.busy  = 1'b0;
        n.wb.word.gen   = word_unc ? 1'b0 : word.gen;
        if (word_unc) o.events[EV_CTX_ECC] = 1'b1;
      end else begin
        if (dec_m.is_write) begin
          bad = dec_m.nseg_minus1[0] == 1'b0;
        end else begin
          bad = !prof.valid || prof_unc || prof.nseg_minus1 != dec_m.nseg_minus1
                || (prof.pair01 && dec_m.nseg_minus1 == 2'd0)
                || (prof.pair23 && dec_m.nseg_minus1 != 2'd3);
        end
        bad = bad || dec_m.reserved_type || dec_m.error;
        if (bad)                            disp = DISP_BAD;
        else if (word.busy || word_unc)     disp = DISP_DUP;
        else if (!dec_m.slot_ok)            disp = DISP_NOSLOT;
        if (word_unc && !bad) o.events[EV_CTX_ECC] = 1'b1;

        if (disp == DISP_ADMIT) begin
          n.wb.valid      = 1'b1;
          n.wb.context_id = dec_m.context_id;
          n.wb.word.busy  = 1'b1;
          n.wb.word.gen   = ~word.gen;
        end

        adm_push          = 1'b1;
        push_entry.slot_ok     = dec_m.slot_ok;
        push_entry.nseg_minus1 = dec_m.nseg_minus1;
        push_entry.is_write    = dec_m.is_write;
        push_entry.pair01      = !dec_m.is_write && prof.pair01;
        push_entry.pair23      = !dec_m.is_write && prof.pair23;
        // The packer charges a lane per key and one more per 160-bit pair
        push_entry.charge      = dec_m.is_write ? 3'd0 :
                                 3'(dec_m.nseg_minus1) + 3'd1 + 3'(prof.pair01) + 3'(prof.pair23);
        push_entry.charge_par  = ^{1'b1, push_entry.charge, dec_m.is_write || (PRIORITY_CLASS && op_prio_v[0])};
        push_entry.disp        = disp;
        push_entry.gen         = ~word.gen;
        push_entry.keys_done   = dec_m.keys_done;
        push_entry.error       = dec_m.error;
        push_entry.cut         = dec_m.cut;
      end
    end

    // ADMISSION QUEUE PUSH
    // A ring, so entries stay in place and a push does not wait for the head. Both counts are formed
    // before the head's decision, which then only selects one.
    if (adm_push) begin
      for (int i = 0; i < ADM_DEPTH; i++) begin
        if (2'(i) == v.adm_wr) begin
          adm_m[i]      = push_entry;
          adm_prio_n[i] = PRIORITY_CLASS && op_prio_v[0];
        end
      end
      n.adm_wr = next_index(v.adm_wr);
    end
    if (head_done || jump_left) n.adm_rd = next_index(v.adm_rd);
    n.adm       = adm_m;
    count_kept  = v.adm_count + 3'(adm_push);
    count_left  = v.adm_count - 3'(!adm_push);
    n.adm_count = (head_done || jump_left) ? count_left : count_kept;

    n.room_if_idle    = head_done || jump_left || (4'(v.adm_count) + 4'(reqs_in_pipe)) < 4'(ADM_DEPTH);
    n.room_if_request = (head_done || jump_left) ? (4'(v.adm_count) + 4'(reqs_in_pipe)) < 4'(ADM_DEPTH)
                                                 : (4'(v.adm_count) + 4'(reqs_in_pipe)) < 4'(ADM_DEPTH - 1);

    // CONTEXT TABLE CLEAR
    if (v.init) begin
      n.wb.valid      = 1'b1;
      n.wb.context_id = v.init_addr;
      n.wb.word       = '0;
      n.init_addr     = v.init_addr + 1'b1;
      if (v.init_addr == CONTEXT_BITS'(NUM_CTX - 1)) n.init = 1'b0;
    end

    // FREE LIST PUSH AND SLOT STATE WRITE
    // One slot write per cycle: the admission head's allocation or refusal first (never both), then the
    // sweep, then a flush, then a tcam side release. Every push also writes its slot free.
    fl_push      = 1'b0;
    fl_push_slot = '0;
    rel_take     = 1'b0;
    sw_write     = 1'b0;
    sw_push      = 1'b0;
    o.ss_waddr   = head_slot;
    o.ss_wdata.allocated = 1'b1;
    if (v.init) begin
      o.ss_we    = 1'b1;
      o.ss_waddr = v.init_addr[SLOT_BITS-1:0];
      o.ss_wdata = '0;
    end else if (v.pend_alloc) begin
      o.ss_we    = 1'b1;
    end else if (v.pend_push) begin
      fl_push      = 1'b1;
      fl_push_slot = head_slot;
    end else if (v.sw_visit == SV_RELEASE && !v.pend_hit) begin
      sw_write     = 1'b1;
      sw_push      = 1'b1;
      fl_push      = 1'b1;
      fl_push_slot = v.sw_slot;
    end else if (v.sw_visit == SV_MARK && !v.pend_hit) begin
      sw_write   = 1'b1;
      o.ss_we    = 1'b1;
      o.ss_waddr = v.sw_slot;
      o.ss_wdata.age = 1'b1;
    end else if (flush_fl_push) begin
      fl_push      = 1'b1;
      fl_push_slot = v.fl_slot;
    end else if (rel_valid && !v.init) begin
      rel_take     = 1'b1;
      if (rel_rerr) begin
        o.events[EV_DROP] = 1'b1;
      end else begin
        fl_push      = 1'b1;
        fl_push_slot = rel_slot;
      end
    end
    if (fl_push) begin
      if (v.tail[SLOT_BITS] != v.head[SLOT_BITS] && v.tail[SLOT_BITS-1:0] == v.head[SLOT_BITS-1:0]) begin
        o.events[EV_DROP] = 1'b1;
      end else begin
        o.fl_we    = 1'b1;
        o.fl_waddr = v.tail[SLOT_BITS-1:0];
        o.fl_wdata = fl_push_slot;
        n.tail     = v.tail + 1'b1;
        o.ss_we    = 1'b1;
        o.ss_waddr = fl_push_slot;
        o.ss_wdata = '0;
      end
    end
    o.ev_reject  = adm_credit;
    // A release word lost to errors leaves its slot allocated, so its credit waits for the sweep
    o.ev_release = flush_credit || (rel_take && !rel_rerr) || sw_push;
    n.ret_pending = ret_take;
    n.rel_pending = rel_take;

    // READY SLOTS
    // A three-entry ring: claims read at ready_rd, refills write at ready_wr, so no entry moves.
    // Fresh slots and free list reads never arrive together, because the free list is read only
    // after every fresh slot has been handed out. With two entries the free list's read latency
    // allowed a slot only every third cycle, just the line rate of one-segment searches.
    if (claim) n.ready_rd = (v.ready_rd == 2'd2) ? 2'd0 : v.ready_rd + 2'd1;
    fill_slot  = v.fresh[SLOT_BITS-1:0];
    fill_valid = 1'b0;
    if (v.fl_reads[FL_LATENCY]) begin
      if (fl_unc) begin
        o.events[EV_DROP] = 1'b1;
      end else begin
        fill_slot  = fl_rdata;
        fill_valid = 1'b1;
      end
    end

    // The refill decision counts registers only, the arriving read included, and ignores this
    // cycle's claim. This costs at most a cycle of refill and keeps the claim off the path.
    reads_age       = v.fl_reads;
    reads_in_flight = '0;
    for (int i = 0; i <= FL_LATENCY; i++) reads_in_flight = reads_in_flight + 3'(reads_age[i]);
    n.fl_reads = {v.fl_reads[FL_LATENCY-1:0], 1'b0};
    if (!v.init && (3'(v.ready_count) + reads_in_flight) < 3'd3) begin
      if (!v.fresh[SLOT_BITS]) begin
        fill_valid = 1'b1;
        n.fresh    = v.fresh + 1'b1;
      end else if (v.head != v.tail) begin
        o.fl_re       = 1'b1;
        o.fl_raddr    = v.head[SLOT_BITS-1:0];
        n.head        = v.head + 1'b1;
        n.fl_reads[0] = 1'b1;
      end
    end
    if (fill_valid) begin
      if (v.ready_wr == 2'd2)  n.ready2 = fill_slot;
      else if (v.ready_wr[0]) n.ready1 = fill_slot;
      else                    n.ready0 = fill_slot;
      n.ready_wr = (v.ready_wr == 2'd2) ? 2'd0 : v.ready_wr + 2'd1;
    end
    n.ready_count = v.ready_count - 2'(claim) + 2'(fill_valid);

    // SWEEP
    // A step visits context sw_ptr and, every eighth step, slot sw_ptr / 8. The next step starts when the
    // interval has passed and every part of this one has ended.
    sw_interval = sweep_interval;
    sw_busy     = v.sw_enter || (v.rd.valid && v.rd.sweep) || (v.ram.valid && v.ram.sweep)
                  || (v.cor.valid && v.cor.sweep) || (v.dec.valid && v.dec.sweep) || v.sw_result
                  || v.sw_issue || v.sw_reads != '0 || v.sw_visit != SV_NONE;
    sw_start    = !v.init && sw_interval != 8'd0 && v.sw_timer >= sw_interval && !sw_busy;
    n.sw_timer  = sw_start ? 8'd0 : (v.sw_timer == 8'hFF) ? v.sw_timer : v.sw_timer + 8'd1;
    n.sw_reads  = {v.sw_reads[SS_LATENCY-1:0], 1'b0};
    n.sw_issue  = 1'b0;
    if (sw_start) begin
      n.sw_enter = 1'b1;
      n.sw_slot  = v.sw_ptr[CONTEXT_BITS-1:3];
      n.sw_issue = &v.sw_ptr[2:0];
    end

    // The read is issued a cycle after the start, from registers only, so that every write that it may miss
    // falls inside the window below.
    if (v.sw_issue) begin
      o.ss_re       = 1'b1;
      o.ss_raddr    = v.sw_slot;
      n.sw_reads[0] = 1'b1;
    end
    if (v.sw_result && imm_room) begin
      o.imm_we    = 1'b1;
      n.sw_result = 1'b0;
    end

    // Any other write to the slot from the cycle of its read on means that the slot is in use, so the visit
    // is dropped for this pass. Every writer that waits for the port is compared, not only the one served, to
    // keep the port's choice off this path. The head's slot comes decoded from the shared store, so its compare
    // is registered and counts a cycle late, and it holds back the sweep's own write in that cycle. A write in
    // the cycle before the read is then counted too, which only drops a visit.
    n.pend_hit = (v.pend_alloc || v.pend_push) && head_slot == v.sw_slot;
    sw_window = v.sw_issue || v.sw_reads != '0 || v.sw_visit != SV_NONE;
    sw_hit    = sw_window && (v.pend_hit
                              || (v.fl_state == FL_RESULT && v.fl_slot == v.sw_slot)
                              || (rel_valid && rel_slot == v.sw_slot));
    n.sw_dirty = v.sw_issue ? sw_hit : (v.sw_dirty || sw_hit);
    if (v.sw_reads[SS_LATENCY]) begin
      if (!ss_unc && !v.sw_dirty && !sw_hit && ss_rdata.allocated)
        n.sw_visit = ss_rdata.age ? SV_RELEASE : SV_MARK;
    end
    if (sw_write || sw_hit) n.sw_visit = SV_NONE;

    // no transfer is taken while the copy is in reset

    // Registered a cycle late, so a request can find the pool empty while a slot is coming back.
    // That only happens to a processor beyond its credits.
    n.pool_empty  = v.fresh[SLOT_BITS] && (v.head == v.tail) && (v.ready_count == 2'd0) && (v.fl_reads == '0);

    // Both outcomes of the claim are formed first, so the header accept reads one voted flag and the claim
    // only selects here
    n.slot_ready = claim ? (v.ready_count + 2'(fill_valid) != 2'd1) || n.pool_empty
                         : (v.ready_count != 2'd0) || fill_valid || n.pool_empty;

    // OUTPUTS TO OTHER TRIPLICATED UNITS
    // flush_ready is formed from the next state and registered, so the packer gets the value that the
    // copies will decode next cycle. The fields of a request keep running while its strobe is low, and only
    // the parity takes the strobe, so that the strobe reaches one LUT and no register's reset.
    o.flush_ready = n.fl_state == FL_IDLE && !n.init && !(flush_valid && n.fl_ready[1]);

    // Without the priority class its state bits are held at zero, so synthesis removes them
    pn.op_prio    = PRIORITY_CLASS ? op_prio_n : 4'd0;
    pn.adm_prio   = PRIORITY_CLASS ? adm_prio_n : '0;
    pn.adm_home_x = PRIORITY_CLASS ? home_x_n : '0;
    if (!PRIORITY_CLASS) pn = '0;
    o.adm_par     = o.adm_req ? o.adm_par : ^{o.adm_lanes, o.adm_write};
    o.pk_par      = o.pk_par ^ !o.pk_valid;
    o.ev_par      = ^{o.ev_request, o.ev_reject, o.ev_release, o.ev_control, o.sent_count};
  end

  // RESET STATE

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= '0;
      state_q.init <= 1'b1;
      prio_q       <= '0;
    end else begin
      state_q <= n;
      prio_q  <= pn;
    end
  end

  // The outputs need no reset of their own: in reset the state is held at its reset value, from which
  // every output pulse is low.
  always_ff @(posedge clk) out_q <= o;

  // Zero as after configuration, so no write strobe fires at the first edge before the reset acts
  initial begin
    state_q = '0;
    prio_q  = '0;
    out_q   = '0;
    for (int k = 0; k < 3; k++) begin
      interval_in[k]   = '0;
      offer_slot_in[k] = '0;
    end
  end

  // MISMATCH COUNT
  // Counted per copy with its own reset, so an upset in one copy's counter stays in that copy.

  // The state is compared in groups of 8 bits, each group registered, because one OR over the whole
  // state is too long for the cycle. Groups of 32 bits were built as LUT chains ten deep behind the route
  // from the other copies. A mismatch is counted one or two cycles late.
  // The state of the priority class is compared with it only
  localparam int STATE_BITS = $bits(alloc_state_t) + (PRIORITY_CLASS ? $bits(alloc_prio_t) : 0);
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = (STATE_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic [GROUPS*GROUP_BITS-1:0] diff;
  logic [GROUPS-1:0]    group_seen;
  logic                 reset_seen;
  logic                 mismatch_seen;

  logic [STATE_BITS-1:0] state_diff;

  logic [$bits(alloc_prio_t)-1:0] prio_diff;

  assign prio_diff  = (prio_a ^ prio_b) | (prio_a ^ prio_c);
  assign state_diff = STATE_BITS'({PRIORITY_CLASS ? prio_diff : {$bits(alloc_prio_t){1'b0}},
                                   (state_a ^ state_b) | (state_a ^ state_c)});
  assign diff       = {{(GROUPS*GROUP_BITS - STATE_BITS){1'b0}}, state_diff};

  always_ff @(posedge clk) begin
    if (rst_own) begin
      group_seen     <= '0;
      reset_seen     <= 1'b0;
      mismatch_seen  <= 1'b0;
      mismatch_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) group_seen[g] <= |diff[g*GROUP_BITS +: GROUP_BITS];
      reset_seen    <= rst_mismatch;
      mismatch_seen <= |group_seen || reset_seen;
      if (mismatch_seen && mismatch_count != 16'hFFFF) mismatch_count <= mismatch_count + 1'b1;
    end
  end

endmodule
