// One copy of the packer control, loading its voted registers from the vote of the three copies.
module packer_copy
  import kt_pkg::*;
  import packer_pkg::*;
#(
  parameter bit PRIORITY_CLASS = 1'b0
) (
  input  logic                  clk,
  input  logic                  arst,
  output logic                  rst_own,
  input  logic [2:0]            rst_all,
  output status_t               status_own,
  input  status_t [2:0]         status_all,
  output state_t                state_own,
  input  state_t [2:0]          state_all,
  output flags_t                flags_own,
  input  flags_t [2:0]          flags_all,
  output window_read_t          read_own,
  input  window_read_t [2:0]    read_all,
  output prio_state_t           prio_own,       // priority class, zero without it
  input  prio_state_t [2:0]     prio_all,
  output prio_read_t            pread_own,
  input  prio_read_t [2:0]      pread_all,
  output logic [15:0]           mismatch_count,

  // One copy of the source unit each, or the three copies of every source unit, voted here
  input  logic [1:0]            link_down,      // asynchronous, from the link managers
  input  logic [2:0]            sent_gray,      // tcam_clk, Gray count of commands sent
  input  logic [1:0]            pack_valid_copy [3],
  input  pack_req_t [1:0]       pack_req_copy [3],
  input  logic [1:0]            pack_par_copy [3],
  input  logic [1:0]            adm_req_copy [3],
  input  logic [1:0][2:0]       adm_lanes_copy [3],   // lanes plus one per 160-bit pair
  input  logic [1:0]            adm_write_copy [3],
  input  logic [1:0]            adm_par_copy [3],
  input  logic [1:0]            flush_ready_copy [3],
  input  logic [7:0]            hold_limit_copy [3],  // core cycles
  input  logic [7:0]            admit_limit_copy [3], // command slots
  output copy_out_t             out,
  output fetch_t                fetch
);

  localparam int PAYLOAD_W = $bits(payload_t);

  // RESET AND STATUS SYNCHRONIZERS, voted before use
  logic         rst_voted;
  logic         rst;
  status_t      status;
  state_t       v;
  state_t       n;
  flags_t       flags_v;
  flags_t       flags_n;
  window_read_t read_v;
  // The voters' own flags are not used, see the mismatch count below
  /* verilator lint_off UNUSEDSIGNAL */
  logic         rst_mismatch;
  logic         status_mismatch;
  logic         state_mismatch;
  logic         flags_mismatch;
  logic         read_mismatch;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync u_reset (.clk, .arst, .rst(rst_own));

  sync_2ff #(.W($bits(status_t))) u_status_sync (
    .clk, .d({link_down, sent_gray}), .q(status_own)
  );

  tmr_vote #(.W(1)) u_rst_vote (
    .a(rst_all[0]), .b(rst_all[1]), .c(rst_all[2]), .y(rst_voted), .mismatch(rst_mismatch)
  );

  // The voted reset is registered once in each copy, so the wide reset fan-out starts at a flip-flop of this
  // zone. An upset there resets this copy alone for a cycle, and the vote restores it.
  always_ff @(posedge clk) rst <= rst_voted;

  tmr_vote #(.W($bits(status_t))) u_status_vote (
    .a(status_all[0]), .b(status_all[1]), .c(status_all[2]), .y(status), .mismatch(status_mismatch)
  );

  // The voted link status is registered once more, which ends the route from the other zones at a flip-flop.
  // The credit count goes straight to the admission thresholds, which are registered, because every cycle of
  // credit delay costs admissions.
  logic [1:0] link_down_q;

  always_ff @(posedge clk) begin
    if (rst) link_down_q <= '0;
    else     link_down_q <= status.link_down;
  end

  tmr_vote #(.W(STATE_W)) u_state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(v), .mismatch(state_mismatch)
  );

  tmr_vote #(.W($bits(flags_t))) u_flags_vote (
    .a(flags_all[0]), .b(flags_all[1]), .c(flags_all[2]), .y(flags_v), .mismatch(flags_mismatch)
  );

  // The state of the priority class, voted only with it
  prio_state_t pv;
  prio_state_t pn;
  prio_read_t  pread_v;

  if (PRIORITY_CLASS) begin : g_prio_vote
    tmr_vote #(.W($bits(prio_state_t))) u_prio_vote (
      .a(prio_all[0]), .b(prio_all[1]), .c(prio_all[2]), .y(pv), .mismatch()
    );
    tmr_vote #(.W($bits(prio_read_t))) u_prio_read_vote (
      .a(pread_all[0]), .b(pread_all[1]), .c(pread_all[2]), .y(pread_v), .mismatch()
    );
  end else begin : g_no_prio_vote
    assign pv      = '0;
    assign pread_v = '0;
  end

  // The window read is voted where it is used, at the start of a round
  tmr_vote #(.W($bits(window_read_t))) u_read_vote (
    .a(read_all[0]), .b(read_all[1]), .c(read_all[2]), .y(read_v), .mismatch(read_mismatch)
  );

  // SETTINGS
  // The register port's copies are voted here and registered once, which ends their routes at a flip-flop of
  // this copy. The limits are saturated before the register, because the admission threshold reads them.
  logic [7:0] hold_limit;
  logic [7:0] admit_limit;
  logic [4:0] hold_ticks;
  logic [5:0] limit;

  tmr_vote #(.W(8)) u_hold_vote (
    .a(hold_limit_copy[0]), .b(hold_limit_copy[1]), .c(hold_limit_copy[2]), .y(hold_limit), .mismatch()
  );

  tmr_vote #(.W(8)) u_admit_vote (
    .a(admit_limit_copy[0]), .b(admit_limit_copy[1]), .c(admit_limit_copy[2]), .y(admit_limit), .mismatch()
  );

  // Ages are kept in units of 4 cycles, the length of a decision round, modulo 128 cycles with a flag for older
  // entries. The hold limit is rounded up to whole units and saturates at 124 cycles.
  // The priority class keeps two slots of the limit for its own searches
  logic [7:0] normal_limit;

  assign normal_limit = !PRIORITY_CLASS ? admit_limit : (admit_limit > 8'd2) ? admit_limit - 8'd2 : 8'd0;

  always_ff @(posedge clk) begin
    hold_ticks <= (hold_limit > 8'd124) ? 5'd31 : 5'((hold_limit + 8'd3) >> 2);
    limit      <= (normal_limit > 8'd63) ? 6'd63 : normal_limit[5:0];
  end

  // Plain copies of voted and own fields that are indexed by a variable, which Icarus cannot do inside a
  // structure
  logic [1:0]       link_down_v;
  logic [1:0]       kill_pending_v;
  logic [1:0]       adm_pending_v;
  logic [1:0]       adm_queued_v;
  logic [1:0]       adm_qbad_v;
  logic [1:0][3:0]  adm_qneed_v;
  logic [1:0][3:0]  adm_need_v;
  logic [1:0]       adm_pending_own;
  logic [1:0]       adm_prio_own;
  logic [1:0]       adm_qprio_v;
  logic [1:0]       adm_bad_own;
  logic [1:0][3:0]  adm_need_own;
  logic [DEPTH-1:0] flushed_own;
  logic [DEPTH-1:0] old_own;

  assign link_down_v     = link_down_q;
  assign kill_pending_v  = state_own.kill_pending;
  assign adm_pending_v   = v.adm_pending;
  assign adm_queued_v    = v.adm_queued;
  assign adm_qbad_v      = v.adm_qbad;
  assign adm_qneed_v     = v.adm_qneed;
  assign adm_need_v      = v.adm_need;
  // Priority entries as separate words and their flags as plain vectors, and the rate tokens as a plain
  // array, for the same reason
  localparam int ENTRY_W = $bits(prio_entry_t);

  logic [2*ENTRY_W-1:0] prio_own_bits;
  logic [2*ENTRY_W-1:0] prio_v_bits;
  logic [13:0]          token_bits;
  prio_entry_t          own0, own1;
  prio_entry_t          pv0, pv1;
  logic [1:0]           own_valid, own_fly, own_flushed, own_link;
  logic [1:0]           pv_valid, pv_fly;
  logic [6:0]           token_v [2];

  assign prio_own_bits = prio_own.prio;
  assign prio_v_bits   = pv.prio;
  assign token_bits    = pv.token;
  assign own0          = prio_own_bits[ENTRY_W-1:0];
  assign own1          = prio_own_bits[2*ENTRY_W-1:ENTRY_W];
  assign pv0           = prio_v_bits[ENTRY_W-1:0];
  assign pv1           = prio_v_bits[2*ENTRY_W-1:ENTRY_W];
  assign own_valid     = {own1.valid, own0.valid};
  assign own_fly       = {own1.fly, own0.fly};
  assign own_flushed   = {own1.flushed, own0.flushed};
  assign own_link      = {own1.link, own0.link};
  assign pv_valid      = {pv1.valid, pv0.valid};
  assign pv_fly        = {pv1.fly, pv0.fly};
  assign token_v[0]    = token_bits[6:0];
  assign token_v[1]    = token_bits[13:7];

  assign adm_pending_own = state_own.adm_pending;
  assign adm_prio_own    = prio_own.adm_prio;
  assign adm_qprio_v     = pv.adm_qprio;
  assign adm_bad_own     = state_own.adm_bad;
  assign adm_need_own    = state_own.adm_need;
  assign flushed_own    = flags_own.flushed;
  assign old_own        = flags_own.old;

  // OWN STATE
  logic [AW:0] own_scan;
  logic [AW:0] own_tail;

  assign own_scan = state_own.scan;
  assign own_tail = state_own.tail;

  // PAYLOAD STORE
  // Each copy writes its own store at its own tail with the voted time, and no copy reads another's. A store
  // upset stays until the entry is written again, so every field that steers a decision is voted at the window
  // read or through the entry flags, and links reach the pins only through the output vote.
  logic [PAYLOAD_W-1:0] store [DEPTH];
  logic [DEPTH-1:0]     store_link;
  logic [4:0]           store_stamp [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_store_fields
    /* verilator lint_off UNUSEDSIGNAL */
    payload_t p;                      // link and stamp only
    /* verilator lint_on UNUSEDSIGNAL */
    assign p              = store[i];
    assign store_link[i]  = p.link;
    assign store_stamp[i] = p.stamp;
  end

  // PACK REQUEST REGISTER
  // The allocators sit by their links at the die edges, so each copy registers the pack requests of their three
  // copies before any logic and votes them after the register. Admission already counts a granted request as
  // pending, and the buffer has room for it a cycle later.
  typedef struct packed {
    logic [1:0]      valid;
    pack_req_t [1:0] req;
    logic [1:0]      par;
  } pack_in_t;

  pack_in_t        pack_cq [3];
  pack_in_t        pack_v;
  logic [1:0]      pack_valid_q;
  pack_req_t [1:0] pack_req_q;
  logic [1:0]      pack_par_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst) pack_cq[k] <= '0;
      else     pack_cq[k] <= {pack_valid_copy[k], pack_req_copy[k], pack_par_copy[k]};
    end
  end

  tmr_vote #(.W($bits(pack_in_t))) u_pack_vote (
    .a(pack_cq[0]), .b(pack_cq[1]), .c(pack_cq[2]), .y(pack_v), .mismatch()
  );

  assign {pack_valid_q, pack_req_q, pack_par_q} = pack_v;

  // PACK REQUEST FIELDS
  payload_t [1:0] arrival;
  logic [1:0]     pack_parity_ok;
  logic [1:0]     pack_ok;

  for (genvar l = 0; l < 2; l++) begin : g_pack
    assign pack_parity_ok[l]       = !(^{pack_valid_q[l], pack_req_q[l], pack_par_q[l]});
    assign pack_ok[l]              = pack_valid_q[l] && pack_parity_ok[l];
    assign arrival[l] = {pack_req_q[l].link,
                         pack_req_q[l].seg_mask[3] ? 2'd3 : pack_req_q[l].seg_mask[2] ? 2'd2 :
                         pack_req_q[l].seg_mask[1] ? 2'd1 : 2'd0,
                         pack_req_q[l].pair01, pack_req_q[l].pair23, pack_req_q[l].is_write, v.now[6:2]};
  end

  // ARRIVALS
  // Both links can enter in one cycle, link A first. Admission holds at most DEPTH requests, so the buffer has
  // room for every granted request and arrivals are not gated on it, which keeps the head pointer out of the
  // write path. A pack request that finds no room came without a grant and is counted as an error.
  logic [AW:0]      buffered;
  logic [1:0]       accept;
  logic             pack_overflow;
  logic             pack_error;
  logic [DEPTH-1:0] at_tail;
  logic [DEPTH-1:0] write_a;
  logic [DEPTH-1:0] write_b;

  // Priority searches go to the priority store, not to the buffer
  logic [1:0]       arrive_prio;

  assign arrive_prio   = PRIORITY_CLASS ? pack_ok & {pack_req_q[1].prio, pack_req_q[0].prio} : 2'b00;
  assign buffered      = own_tail - state_own.head;
  assign accept        = pack_ok & ~arrive_prio;
  // The room is compared before the requests' parity is known, so the vote and the parity check meet one LUT
  logic buffer_full;
  logic buffer_last;

  assign buffer_full   = buffered >= (AW+1)'(DEPTH);
  assign buffer_last   = buffered == (AW+1)'(DEPTH - 1);
  assign pack_overflow = (buffer_full && accept != 2'b00) || (buffer_last && accept == 2'b11);

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    assign write_a[i] = accept[0] && at_tail[i];
    assign write_b[i] = accept[1] && (accept[0] ? at_tail[(i + DEPTH - 1) % DEPTH] : at_tail[i]);
  end

  // The tail is kept decoded, one bit per entry, a cycle ahead from this copy's own tail and arrivals, which
  // keeps the decoder out of the write enables. It follows the own tail again in the next cycle after an upset.
  always_ff @(posedge clk) begin
    if (rst) at_tail <= DEPTH'(1);
    else begin
      for (int i = 0; i < DEPTH; i++)
        at_tail[i] <= own_tail[AW-1:0] == AW'(i - int'(accept[0]) - int'(accept[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) pack_error <= 1'b0;
    else     pack_error <= !pack_parity_ok[0] || !pack_parity_ok[1] || pack_overflow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) store[i] <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_a[i])      store[i] <= arrival[0];
        else if (write_b[i]) store[i] <= arrival[1];
      end
    end
  end

  // SELECTION FUNCTIONS
  function automatic logic pair_start(input logic pair01, input logic pair23, input int s);
    return (s == 0 && pair01) || (s == 2 && pair23);
  endfunction

  function automatic logic key_start(input logic pair01, input logic pair23, input int s);
    return !((s == 1 && pair01) || (s == 3 && pair23));
  endfunction

  function automatic logic complete(input logic is_write, input logic [1:0] nseg_minus1, input logic [2:0] seg);
    return is_write ? seg[2] : (seg > {1'b0, nseg_minus1});
  endfunction

  // Keys of one search entry taken in segment order while they fit in the free lanes, for the entry that does
  // not fit whole. Returns {segment after, lanes taken}.
  function automatic logic [4:0] partial_take(input logic [2:0] next_seg, input logic [1:0] nseg_minus1,
                                              input logic pair01, input logic pair23, input logic [2:0] free);
    logic [2:0] seg;
    logic [2:0] lanes;
    logic [2:0] width;
    logic       stopped;
    seg     = next_seg;
    lanes   = 3'd0;
    stopped = 1'b0;
    for (int k = 0; k < 3; k++) begin
      width = ((seg == 3'd0 && pair01) || (seg == 3'd2 && pair23)) ? 3'd2 : 3'd1;
      if (!stopped && seg <= {1'b0, nseg_minus1} && lanes + width <= free) begin
        lanes = lanes + width;
        seg   = seg + width;
      end else begin
        stopped = 1'b1;
      end
    end
    return {seg, lanes[1:0]};
  endfunction

  // WINDOW READ, in the apply cycle
  // The four entries from the first one the round after this will see are read from this copy's store and
  // flags. They are consecutive, so each comes from a different bank: each bank is read once at the row the
  // window needs, then the four bank outputs are rotated into window order. Entries that arrive in this cycle
  // wait for the next round. The first entry is registered in the cycle before, from this copy's own
  // decision, which keeps the adder out of the read.
  logic [AW:0]                 read_base;
  logic [3:0][RW-1:0]          bank_row;
  logic [PAYLOAD_W-1:0]        bank_payload [4];
  logic [3:0]                  bank_flushed;
  window_read_t                read_next;
  shape_t [3:0]                read_shape_next;
  logic [4:0]                  read_stamp_next;
  logic [3:0]                  read_link_next;
  logic [3:0]                  read_link;
  logic [AW-1:0]               read_index;       // buffer entry of the first window entry
  logic [AW:0]                 read_count;
  logic                        read_prio;        // this copy's own priority round flag
  logic                        read_excluded;    // priority round without normal entries

  // PRIORITY ROUND
  // The next round is a priority round when a priority entry waits once this apply cycle is done. Its entry
  // takes the first window place and the normal entries follow, unless the first normal entry is part issued,
  // whose keys then wait for a normal round. Entries that arrive in this cycle wait for the next round.
  logic [1:0]                  prio_waiting;
  logic                        prio_next;
  logic                        prio_sel_next;
  logic [2:0]                  first_next_after;
  logic                        normals_next;
  /* verilator lint_off UNUSEDSIGNAL */
  prio_entry_t                 prio_entry_next;  // shape and link only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                  read_shift;
  logic                        apply_cycle;

  assign apply_cycle = (state_own.phase == 2'd3) && state_own.decision.effective;

  always_comb begin
    for (int e = 0; e < 2; e++)
      prio_waiting[e] = own_valid[e] && !own_fly[e] && !own_flushed[e] &&
                        !(apply_cycle && prio_own.dec_prio && state_own.decision.issue &&
                          prio_own.dec_prio_sel == 1'(e));
    prio_next        = PRIORITY_CLASS && prio_waiting != 2'b00;
    prio_sel_next    = (prio_waiting == 2'b11) ? prio_own.prio_older : prio_waiting[1];
    prio_entry_next  = prio_sel_next ? own1 : own0;
    first_next_after = apply_cycle ? state_own.decision.next_seg : state_own.first_next;
    normals_next     = first_next_after == 3'd0;
    read_shift       = 2'(prio_next);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_row[b]     = read_base[AW-1:2] + RW'(b < int'(read_base[1:0]));
    assign bank_payload[b] = store[{bank_row[b], 2'(b)}];
    assign bank_flushed[b] = flushed_own[{bank_row[b], 2'(b)}];
  end

  for (genvar j = 0; j < 4; j++) begin : g_read
    /* verilator lint_off UNUSEDSIGNAL */
    payload_t p;                      // the stamp of the first entry only
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] bank;
    shape_t     normal_shape;
    assign bank = 2'(read_base[1:0] + 2'(j) - read_shift);
    assign p    = bank_payload[bank];
    assign normal_shape = {bank_flushed[bank], p.nseg_minus1, p.pair01, p.pair23, p.is_write};
    if (j == 0) begin : g_first
      assign read_shape_next[j] = prio_next ? {1'b0, prio_entry_next.nseg_minus1, prio_entry_next.pair01,
                                               prio_entry_next.pair23, 1'b0} : normal_shape;
      assign read_link_next[j]  = prio_next ? prio_entry_next.link : p.link;
      assign read_stamp_next    = p.stamp;
    end else begin : g_next
      assign read_shape_next[j] = normal_shape;
      assign read_link_next[j]  = p.link;
    end
  end

  assign read_next = {read_shape_next, read_stamp_next, old_own[read_base[AW-1:0]]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_own      <= '0;
      pread_own     <= '0;
      read_link     <= '0;
      read_index    <= '0;
      read_count    <= '0;
      read_prio     <= 1'b0;
      read_excluded <= 1'b0;
    end else if (state_own.phase == 2'd3) begin
      read_own      <= read_next;
      pread_own     <= {prio_next, prio_next && prio_sel_next};
      read_link     <= read_link_next;
      read_index    <= read_base[AW-1:0] - AW'(prio_next);
      read_count    <= !prio_next ? own_tail - read_base : normals_next ? own_tail - read_base + 1'b1 : (AW+1)'(1);
      read_prio     <= prio_next;
      read_excluded <= prio_next && !normals_next;
    end
  end

  // WINDOW SNAPSHOT, first cycle of the round
  // Remaining lanes of each entry and, for 0 to 3 free lanes, the keys an entry that does not fit whole gives.
  // Only the first window entry can be part issued, because a decision always leaves its split entry first.
  logic [3:0]       wn_valid;
  logic [3:0][2:0]  wn_next;
  logic [3:0][2:0]  wn_rem;
  logic [111:0]     wn_take;            // per entry and free lane count: {segment after, took, lanes in use}
  logic [3:0][2:0]  wn_full;            // segment after the entry when it is taken whole
  logic [3:0][3:0]  wn_flushed_lanes;   // charge a flushed entry gives back
  logic [3:0][1:0]  wn_nseg;
  logic [3:0]       wn_pair01;
  logic [3:0]       wn_pair23;
  logic [3:0]       wn_write;
  logic [3:0]       wn_flushed;

  for (genvar j = 0; j < 4; j++) begin : g_window
    shape_t e;
    assign e             = read_v.shape[j];
    assign wn_nseg[j]    = e.nseg_minus1;
    assign wn_pair01[j]  = e.pair01;
    assign wn_pair23[j]  = e.pair23;
    assign wn_write[j]   = e.is_write;
    assign wn_flushed[j] = e.flushed;
    assign wn_valid[j] = read_count > (AW+1)'(j);
    assign wn_next[j]  = (j == 0 && !read_prio) ? state_own.first_next : 3'd0;
    assign wn_rem[j]   = (!wn_valid[j] || e.flushed) ? 3'd0 : e.is_write ? 3'd4 :
                         {1'b0, e.nseg_minus1} + 3'd1 - wn_next[j];
    assign wn_full[j]    = e.is_write ? 3'd4 : {1'b0, e.nseg_minus1} + 3'd1;
    assign wn_flushed_lanes[j] = !(wn_valid[j] && e.flushed) ? 4'd0 : e.is_write ? WRITE_CHARGE :
                                 {2'd0, e.nseg_minus1} + 4'd1 + 4'(e.pair01) + 4'(e.pair23);
    for (genvar f = 0; f < 4; f++) begin : g_free
      logic [4:0] part;
      assign part = e.is_write ? {wn_next[j], 2'd0} :
                    partial_take(wn_next[j], e.nseg_minus1, e.pair01, e.pair23, 3'(f));
      assign wn_take[28*j + 7*f +: 7] = {part[4:2], part[1:0] != 2'd0, 3'(4 - f) + {1'b0, part[1:0]}};
    end
  end

  // LOCAL PIPELINE
  // These registers are not voted. An upset in one of them changes this copy's next state or outputs for one
  // round only, and the vote of the three copies removes it.
  logic [3:0]                 win_valid;
  logic                       win_more;
  logic [3:0]                 win_link;
  logic [3:0][1:0]            win_nseg;
  logic [3:0]                 win_pair01;
  logic [3:0]                 win_pair23;
  logic [3:0]                 win_write;
  logic [3:0][2:0]            win_next;
  logic [3:0]                 win_flushed;
  logic [4:0]                 win_stamp;        // of the first entry
  logic [3:0][2:0]            win_rem;          // remaining lanes
  logic [2:0]                 win_front_pair;   // lanes of the first two entries, saturated
  logic [2:0]                 win_back_pair;    // lanes of the third and fourth entries, saturated
  logic [111:0]               win_take;
  logic [3:0][2:0]            win_full;
  logic [3:0][3:0]            win_flushed_lanes;
  logic                       win_old;
  logic                       win_prio;
  logic                       win_sel;
  logic                       win_excluded;
  logic [5:0]                 win_correction;   // a priority entry's charge less its lanes and pairs
  logic [2:0]                 mid_lanes;
  logic                       mid_stop;
  logic [3:0][2:0]            mid_after;
  logic [3:0]                 mid_took;
  logic [3:0]                 mid_full;
  logic [2:0]                 mid_next;
  logic [4:0][5:0]            mid_flushed_ahead;
  logic [4:0][5:0]            mid_freed_ahead;  // the same with a priority entry's charge less its lanes and pairs
  logic                       expired;
  logic                       credit_ok;
  cmd_ctrl_t                  desc;
  logic signed [9:0]          threshold [2];    // per link, for its pending request
  logic signed [9:0]          headroom;         // the limit less the uncredited commands
  logic [DEPTH-1:0]           kill_mask;

  // LANE ASSIGNMENT
  // Pairs take lanes 0-1 then 2-3, singles fill the remaining lanes in window order. The last mark goes on the
  // highest lane of each request that finishes here, because responses return in lane order. Each key's lane
  // comes from counts of the keys ahead of it, so no lane waits for the one before.
  cmd_ctrl_t                  desc_next;
  logic [15:0]                key_pair_next;
  logic [15:0]                key_single_next;
  logic [3:0]                 entry_done_next;
  logic                       write_cmd_next;
  logic [1:0]                 write_entry_next;
  logic [15:0]                key_pair;
  logic [15:0]                key_single;
  logic [15:0]                rank_pair;          // pair keys ahead, 0 or 1
  logic [15:0][1:0]           rank_single;        // single keys ahead, 0 to 3
  logic [1:0]                 pairs;
  logic [2:0]                 singles;
  logic [1:0]                 entry_pairs;
  logic [2:0]                 entry_singles;
  logic [15:0][1:0]           key_lane;
  logic [3:0]                 lane_on;
  logic [15:0]                lane_entry;         // one-hot window entry of each lane, 4 bits per lane
  logic [15:0]                key_last;           // key on the highest lane of a finishing request
  logic                       later_single;
  logic                       later_key_pair;
  logic [63:0]                key_hot;            // lanes of each key, 4 bits per key
  logic [63:0]                last_hot;           // lane of each key that takes the last mark
  logic [63:0]                sel_hot;
  logic [15:0]                sel_pair;
  logic [63:0]                sel_last_hot;
  logic [3:0][1:0]            lane_seg;
  logic [3:0]                 lane_link;
  logic [3:0]                 lane_last;
  logic [3:0]                 entry_done;
  logic                       write_cmd;
  logic [1:0]                 write_entry;
  logic [1:0]                 sel_pairs;
  logic                       sel_write;
  logic [1:0]                 sel_write_entry;

  // First cycle, in the second half of the round: the keys that go out if the command issues
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      entry_done_next[j] = mid_took[j] && complete(win_write[j], win_nseg[j], mid_after[j]);
      for (int s = 0; s < 4; s++) begin
        key_pair_next[4*j + s]   = mid_took[j] && !win_write[j] && s >= int'(win_next[j]) && s < int'(mid_after[j]) &&
                                   pair_start(win_pair01[j], win_pair23[j], s);
        key_single_next[4*j + s] = mid_took[j] && !win_write[j] && s >= int'(win_next[j]) && s < int'(mid_after[j]) &&
                                   key_start(win_pair01[j], win_pair23[j], s) &&
                                   !pair_start(win_pair01[j], win_pair23[j], s);
      end
    end
    write_cmd_next   = 1'b0;
    write_entry_next = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (mid_took[j] && win_write[j]) begin
        write_cmd_next   = 1'b1;
        write_entry_next = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_own.phase == 2'd2) begin
      key_pair    <= key_pair_next;
      key_single  <= key_single_next;
      entry_done  <= entry_done_next;
      write_cmd   <= write_cmd_next;
      write_entry <= write_entry_next;
    end
  end

  // Second cycle, in the apply phase: the lanes of each key, and the lane that carries the last mark of each
  // finishing request. Singles sit above every pair, so a request's highest lane is its last single, or the odd
  // lane of its last pair when it has no single here.
  always_comb begin
    // Keys ahead of each key: whole entries first, then within its own entry
    pairs   = 2'd0;
    singles = 3'd0;
    for (int j = 0; j < 4; j++) begin
      entry_pairs   = 2'd0;
      entry_singles = 3'd0;
      for (int s = 0; s < 4; s++) begin
        rank_pair[4*j + s]   = pairs[0] ^ entry_pairs[0];
        rank_single[4*j + s] = singles[1:0] + entry_singles[1:0];
        entry_pairs          = entry_pairs + 2'(key_pair[4*j + s]);
        entry_singles        = entry_singles + 3'(key_single[4*j + s]);
      end
      pairs   = pairs + entry_pairs;
      singles = singles + entry_singles;
    end

    for (int k = 0; k < 16; k++)
      key_lane[k] = key_pair[k] ? {rank_pair[k], 1'b0} : {pairs[0], 1'b0} + rank_single[k];

    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 4; s++) begin
        later_single = 1'b0;
        later_key_pair = 1'b0;
        for (int t = s + 1; t < 4; t++) begin
          later_single = later_single || key_single[4*j + t];
          later_key_pair = later_key_pair || key_pair[4*j + t];
        end
        key_last[4*j + s] = entry_done[j] &&
                            ((key_single[4*j + s] && !later_single) ||
                             (key_pair[4*j + s] && !later_key_pair && key_single[4*j +: 4] == 4'b0000));
      end
    end

    for (int k = 0; k < 16; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        key_hot[4*k + lane]  = (key_single[k] && key_lane[k] == 2'(lane)) ||
                               (key_pair[k] && key_lane[k] == 2'(lane - lane % 2));
        last_hot[4*k + lane] = key_last[k] && key_lane[k] == 2'(key_pair[k] ? lane - 1 : lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_own.phase == 2'd3) begin
      sel_hot         <= key_hot;
      sel_pair        <= key_pair;
      sel_last_hot    <= last_hot;
      sel_pairs       <= pairs;
      sel_write       <= write_cmd;
      sel_write_entry <= write_entry;
    end
  end

  // ENTRY STORE READS
  // The wrapper's entry store gives the slots and databases of the next command. Each lane's window entry and
  // database segment are registered in the apply cycle with the lanes, so the wrapper reads and corrects them in
  // the cycle that gathers the command here. A pair's database is that of its first segment, which is the key's
  // own segment.
  logic [3:0][3:0] pick_entry;
  logic [3:0][1:0] pick_db_seg;
  lane_pick_t      pick_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_entry[lane]  = 4'd0;
      pick_db_seg[lane] = 2'd0;
      for (int k = 0; k < 16; k++) begin
        if (key_hot[4*k + lane]) begin
          pick_entry[lane]  = pick_entry[lane] | 4'(1 << (k / 4));
          pick_db_seg[lane] = pick_db_seg[lane] | 2'(k % 4);
        end
      end
      if (write_cmd) begin
        pick_entry[lane]  = (lane == 0) ? 4'(1 << write_entry) : 4'd0;
        pick_db_seg[lane] = 2'd0;
      end
    end
    pick_next = {pick_entry, pick_db_seg, write_cmd};
  end

  lane_pick_t lane_pick;

  always_ff @(posedge clk) begin
    if (rst)                          lane_pick <= '0;
    else if (state_own.phase == 2'd3) lane_pick <= pick_next;
  end

  assign fetch = {lane_pick, pread_own.prio, pread_own.sel, read_index};

  // Third cycle: gather each lane's key
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_on[lane]   = 1'b0;
      lane_seg[lane]  = 2'd0;
      lane_last[lane] = 1'b0;
      for (int j = 0; j < 4; j++) lane_entry[4*lane + j] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (sel_hot[4*k + lane]) begin
          lane_on[lane]              = 1'b1;
          lane_entry[4*lane + k / 4] = 1'b1;
          lane_seg[lane]             = lane_seg[lane] | 2'(k % 4 + (sel_pair[k] ? lane % 2 : 0));
        end
        if (sel_last_hot[4*k + lane]) lane_last[lane] = 1'b1;
      end
      if (sel_write) begin
        lane_on[lane]  = lane == 0;
        for (int j = 0; j < 4; j++) lane_entry[4*lane + j] = lane == 0 && sel_write_entry == 2'(j);
        lane_seg[lane]  = 2'd0;
        lane_last[lane] = lane == 0;
      end
      lane_link[lane] = 1'b0;
      for (int j = 0; j < 4; j++)
        if (lane_entry[4*lane + j]) lane_link[lane] = lane_link[lane] | win_link[j];
    end

    desc_next = {sel_write, lane_on, sel_pairs != 2'd0 && !sel_write, sel_pairs == 2'd2,
                 lane_link[3], lane_seg[3], lane_last[3],
                 lane_link[2], lane_seg[2], lane_last[2],
                 lane_link[1], lane_seg[1], lane_last[1],
                 lane_link[0], lane_seg[0], lane_last[0]};
  end

  // CREDITS AND ADMISSION THRESHOLDS
  logic [2:0] sent_count;
  logic [2:0] uncredited;

  logic [2:0] issued_after;            // once this cycle's apply is done
  logic [2:0] uncredited_after;

  assign sent_count       = {status.sent_gray[2], ^status.sent_gray[2:1], ^status.sent_gray[2:0]};
  assign uncredited       = state_own.issued - sent_count;
  assign issued_after     = state_own.issued + 3'(state_own.phase == 2'd3 && state_own.decision.effective &&
                                                  state_own.decision.issue);
  assign uncredited_after = issued_after - sent_count;

  // The charge is kept in quarter slots. Keys are taken in order while they fit, so a closed command leaves
  // a lane empty only when the key that did not fit is a pair with three lanes taken. A key therefore costs
  // one lane, and a pair one lane more, of four per command. The limit is four per slot, less four per
  // uncredited command and the pending request's own need. The threshold is registered for the next cycle, so it
  // counts the command that this cycle's apply issues.
  logic signed [9:0] limit_lanes;
  logic [4:0]        uncredited_lanes;

  assign limit_lanes      = $signed(10'({limit, 2'b00}));
  assign uncredited_lanes = {uncredited_after, 2'b00};

  // DECISION ROUND
  // First half: remaining lanes of each window entry and their running sums. Entries whose sum stays within four
  // lanes are taken whole, the first one that does not fit is taken key by key and stops the command.
  logic [4:0][2:0]  running;          // lanes ahead of each entry, 5 for more than four
  logic [3:0]       whole;
  logic [3:0]       first_split;
  logic [6:0]       take_here;
  logic [3:0][2:0]  after_now;
  logic [3:0]       took_first;
  logic [3:0][2:0]  split_lanes;
  logic [2:0]       lanes_first;
  logic [2:0]       next_first;

  // Lane sums saturate at 5, because only sums up to four lanes matter. They are written as tables rather than
  // adders so that synthesis builds them from LUTs in parallel instead of carry chains in series.
  function automatic logic [2:0] sat_add(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum = 3'd5;
    for (int x = 0; x < 5; x++)
      for (int y = 0; y < 5; y++)
        if (a == 3'(x) && b == 3'(y) && x + y < 5) sum = 3'(x + y);
    return sum;
  endfunction

  // Second half
  logic [3:0]       done_if_issue;
  logic [3:0]       done_if_wait;
  logic [2:0]       retire_if_issue;
  logic [2:0]       retire_if_wait;
  logic [2:0]       retire_behind;    // normal entries after the priority entry
  logic [2:0]       retire_behind_wait;
  logic [2:0]       retire_issued;
  logic [2:0]       retire_flushed;
  logic [2:0]       freed_index;      // window entries whose flushed charge is freed
  logic             closed;
  logic             issue_now;
  logic             head_flushed;
  logic [2:0]       retire_now;

  always_comb begin
    running[0] = 3'd0;
    running[1] = win_rem[0];
    running[2] = win_front_pair;
    running[3] = sat_add(win_front_pair, win_rem[2]);
    running[4] = sat_add(win_front_pair, win_back_pair);
    for (int j = 0; j < 4; j++) begin
      whole[j]       = running[j + 1] != 3'd5;
      first_split[j] = !whole[j] && (j == 0 || whole[j - 1]);
      take_here      = 7'd0;
      for (int free = 0; free < 4; free++)
        if (running[j] == 3'(4 - free)) take_here = win_take[(4*j + free)*7 +: 7];
      after_now[j]   = whole[j] ? win_full[j] : first_split[j] ? take_here[6:4] : win_next[j];
      took_first[j]  = win_valid[j] && !win_flushed[j] &&
                       ((whole[j] && win_rem[j] != 3'd0) || (first_split[j] && take_here[3]));
      split_lanes[j] = take_here[2:0];
    end
    lanes_first = whole[3] ? running[4] : 3'd0;
    next_first  = 3'd0;
    for (int j = 0; j < 4; j++) begin
      if (first_split[j]) begin
        lanes_first = split_lanes[j];
        next_first  = after_now[j];
      end
    end
  end

  always_comb begin
    closed       = mid_stop || mid_lanes == 3'd4 || win_more;
    issue_now    = (mid_took != 4'b0000) && (closed || expired) && credit_ok;
    // In a priority round the first normal entry is the second window entry
    head_flushed = (PRIORITY_CLASS && win_prio) ? win_valid[1] && win_flushed[1] : win_valid[0] && win_flushed[0];
    // Both retire counts are formed before the issue is known, then one is chosen
    for (int j = 0; j < 4; j++) begin
      done_if_issue[j] = win_valid[j] && (win_flushed[j] || mid_full[j]);
      done_if_wait[j]  = win_valid[j] && win_flushed[j];
    end
    retire_if_issue = 3'd0;
    retire_if_wait  = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (retire_if_issue == 3'(k) && done_if_issue[k]) retire_if_issue = 3'(k + 1);
      if (retire_if_wait == 3'(k) && done_if_wait[k])   retire_if_wait  = 3'(k + 1);
    end
    // A priority round retires the normal entries behind its priority entry, which is never flushed here
    retire_behind      = 3'd0;
    retire_behind_wait = 3'd0;
    for (int k = 1; k < 4; k++) begin
      if (retire_behind == 3'(k - 1) && done_if_issue[k])     retire_behind      = 3'(k);
      if (retire_behind_wait == 3'(k - 1) && done_if_wait[k]) retire_behind_wait = 3'(k);
    end
    retire_issued = (PRIORITY_CLASS && win_prio) ? retire_behind : retire_if_issue;
    retire_flushed = (PRIORITY_CLASS && win_prio) ? retire_behind_wait : retire_if_wait;
    freed_index    = (PRIORITY_CLASS && win_prio) ? retire_behind_wait + 3'd1 : retire_if_wait;
    retire_now    = issue_now ? retire_issued : head_flushed ? retire_flushed : 3'd0;
  end

  // FREED CHARGE OF THE ROUND
  // The lanes of flushed entries are summed ahead in the first half, so the second half only picks the sum for
  // its retire count. The result is applied from a local register in the apply cycle.
  logic [4:0][5:0] flushed_ahead;    // charge of the flushed entries among the first k window entries
  logic [5:0]      flushed_sum;
  logic [1:0]      pairs_taken;
  logic [7:0]      freed_if_issue;
  logic [7:0]      freed_now;
  logic [7:0]      freed;
  logic [3:0]      issue_term;       // lanes and pairs of the command, or a write's charge
  logic [5:0]      issue_ahead;      // flushed charge freed with the command
  logic signed [8:0] slack_if_issue;
  logic signed [8:0] slack_now;
  logic signed [8:0] slack;          // freed charge less four per issued command, in the apply cycle only

  always_comb begin
    flushed_sum = 6'd0;
    for (int j = 0; j < 4; j++) begin
      flushed_ahead[j] = flushed_sum;
      flushed_sum      = flushed_sum + {2'd0, win_flushed_lanes[j]};
    end
    flushed_ahead[4] = flushed_sum;
  end

  always_comb begin
    // At most two pairs fit in a command
    pairs_taken = 2'd0;
    for (int k = 0; k < 16; k++) pairs_taken = pairs_taken + 2'(key_pair_next[k]);
    // A priority entry frees its whole slot. The sum stays below 64 quarter slots.
    issue_term  = ((mid_took & win_write) != 4'b0000) ? WRITE_CHARGE : {1'b0, mid_lanes} + {2'd0, pairs_taken};
    issue_ahead = PRIORITY_CLASS ? mid_freed_ahead[retire_if_issue] : mid_flushed_ahead[retire_if_issue];
    if (PRIORITY_CLASS)
      freed_if_issue = {2'd0, 6'(issue_ahead + {2'd0, issue_term})};
    else
      freed_if_issue = {2'd0, issue_ahead} + {4'd0, issue_term};
    freed_now      = issue_now ? freed_if_issue : head_flushed ? {2'd0, mid_flushed_ahead[freed_index]} : 8'd0;
    // The same less the issued command's four quarter slots, formed beside it rather than from it
    slack_if_issue = $signed({3'd0, issue_ahead}) + $signed({5'd0, issue_term}) - 9'sd4;
    slack_now      = issue_now ? slack_if_issue : head_flushed ? $signed({3'd0, mid_flushed_ahead[freed_index]}) : 9'sd0;
  end

  // NEXT STATE
  logic            head_retire;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AW:0]     head_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            head_link;
  logic            head_is_flushed;
  logic            head_ready;
  logic            blocked;
  logic            pick;
  logic            admit;
  logic [3:0]      need;
  logic [7:0]      admit_change;      // charge added by an admission, less the freed charge of an apply
  logic [1:0]      adm_parity_ok;
  logic            kill_now;
  logic            kill_own;
  logic            apply_own;
  logic [1:0]      fits;
  logic [1:0]      asking;            // a latched request, or an input request with nothing latched
  logic            direct;            // the picked request is answered from the input register
  logic            pick_bad;
  logic            other_prio;        // the request of the link not picked
  logic            other_bad;
  logic signed [10:0] room;           // quarter slots left under the limit for an input request
  logic [1:0]      need_from_queue;   // the request pending next cycle comes from the second slot
  logic [1:0]      need_from_input;   // or from the input register
  logic [15:0]     room_fits;         // room for a need of each value
  logic            room_low_fits;
  logic signed [9:0] threshold_hold [2];
  logic signed [9:0] threshold_queued [2];
  logic signed [9:0] threshold_input [2];

  logic [DEPTH-1:0] flushed_n;
  logic [DEPTH-1:0] old_n;
  logic [7:0]      now_n;
  logic [1:0]      phase_n;
  logic [AW:0]     head_n, scan_n, tail_n, pending_n;
  logic [2:0]      first_next_n;
  logic [7:0]      charge_n;
  logic [2:0]      issued_n;
  logic [1:0]      kill_pending_n;
  logic [1:0]      adm_pending_n, adm_bad_n, ack_n, grant_n;
  logic [1:0][3:0] adm_need_n;
  logic [1:0]      adm_queued_n, adm_qbad_n, in_valid, in_bad, in_held;
  logic [1:0][3:0] adm_qneed_n, in_need;
  logic            round_robin_n;
  decision_t       decision_n;
  logic            dec_prio_n;
  logic            dec_prio_sel_n;
  logic            pick_prio;
  logic            prio_ok;
  logic            room_ok;
  logic            prio_admit;
  logic            prio_issued;
  logic            prio_drop;
  logic            prio_leave;
  logic [1:0]      landed;
  logic [1:0]      in_prio;
  logic [1:0]      adm_prio_n, adm_qprio_n;
  prio_entry_t     prio_n0, prio_n1;
  prio_entry_t     arrival_entry;
  logic            prio_older_n;
  logic [1:0]      prio_pending_n;
  logic [6:0]      token_n [2];
  logic            arrive_a;
  logic            arrive_b;
  logic            push_n;
  logic            push_wait_n;
  logic [1:0]      ack;
  logic [1:0]      grant;
  logic            push;

  // The head entry is read a cycle ahead from this copy's own registers into a local register tagged with its
  // index, which keeps the 16-way read out of the voted head loop. A retire counts only while the tag matches the
  // voted head, so entries leave at most every other cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_link       <= 1'b0;
      head_is_flushed <= 1'b0;
      head_tag        <= '0;
    end else begin
      head_link       <= store_link[state_own.head[AW-1:0]];
      head_is_flushed <= flushed_own[state_own.head[AW-1:0]];
      head_tag        <= state_own.head;
    end
  end

  // Scan only moves away from head, so head lagging scan a cycle ago still holds unless head moved, and then
  // the tag does not match
  logic head_behind;

  always_ff @(posedge clk) begin
    if (rst) head_behind <= 1'b0;
    else     head_behind <= state_own.head != own_scan;
  end

  assign head_ready = head_behind && (head_tag == state_own.head);

  // The allocators' flush_ready is registered here, which takes the route from their zones out of the head
  // loop. A flushed head retires when its report meets the flush_ready of the cycle before. The allocator
  // registers the report and applies the same rule a cycle later, which relies on a retire never following
  // another directly.
  logic [1:0] flush_ready_cq [3];
  logic [1:0] flush_ready_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst) flush_ready_cq[k] <= 2'b00;
      else     flush_ready_cq[k] <= flush_ready_copy[k];
    end
  end

  tmr_vote #(.W(2)) u_flush_ready_vote (
    .a(flush_ready_cq[0]), .b(flush_ready_cq[1]), .c(flush_ready_cq[2]), .y(flush_ready_q), .mismatch()
  );

  // PRIORITY FLUSH REPORTS
  // A flushed priority entry takes the report ahead of the buffer head, so the wrapper selects its slot from
  // the voted state. Its report is not offered into an apply cycle, and no report follows a taken one directly.
  logic prio_report_any;
  logic prio_report_index;
  logic prio_report_link;
  logic prio_report_next;
  logic prio_offered;
  logic prio_offer_index;
  logic prio_offer_link;
  logic ring_held;

  assign prio_report_any   = PRIORITY_CLASS && (own_valid & own_flushed) != 2'b00;
  assign prio_report_index = !(own_valid[0] && own_flushed[0]);
  assign prio_report_link  = own_link[prio_report_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      prio_offered     <= 1'b0;
      prio_offer_index <= 1'b0;
      prio_offer_link  <= 1'b0;
      ring_held        <= 1'b0;
    end else begin
      prio_offered     <= prio_report_next;
      prio_offer_index <= prio_report_index;
      prio_offer_link  <= prio_report_link;
      ring_held        <= prio_report_any;
    end
  end

  // Entries of the window that a link loss may remove: not yet finished and with no segment issued. The mask is
  // formed in the first cycle of a round and used in the second, while scan and the first entry stand still.
  // Arrivals after it are flushed as they enter.
  always_ff @(posedge clk) begin
    if (rst) kill_mask <= '0;
    else if (state_own.phase == 2'd0) begin
      for (int i = 0; i < DEPTH; i++)
        kill_mask[i] <= (AW+1)'(AW'(AW'(i) - own_scan[AW-1:0])) < own_tail - own_scan &&
                        !(AW'(i) == own_scan[AW-1:0] && state_own.first_next != 3'd0);
    end
  end

  // ADMISSION REQUEST REGISTER
  // Registered on entry like the pack requests, the three allocator copies apart, and voted after the register.
  // The allocator waits for each answer and has at most two requests outstanding, so the added cycle delays
  // answers without changing their order.
  typedef struct packed {
    logic [1:0]      req;
    logic [1:0][2:0] lanes;
    logic [1:0]      write;
    logic [1:0]      par;
  } adm_in_t;

  adm_in_t         adm_cq [3];
  adm_in_t         adm_v;
  logic [1:0]      adm_req_q;
  logic [1:0][2:0] adm_lanes_q;
  logic [1:0]      adm_write_q;
  logic [1:0]      adm_par_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst) adm_cq[k] <= '0;
      else     adm_cq[k] <= {adm_req_copy[k], adm_lanes_copy[k], adm_write_copy[k], adm_par_copy[k]};
    end
  end

  tmr_vote #(.W($bits(adm_in_t))) u_adm_vote (
    .a(adm_cq[0]), .b(adm_cq[1]), .c(adm_cq[2]), .y(adm_v), .mismatch()
  );

  assign {adm_req_q, adm_lanes_q, adm_write_q, adm_par_q} = adm_v;

  // INPUT PARITY
  // Errors reach the statistics through a register, which keeps the output vote off these paths
  logic adm_error;

  for (genvar l = 0; l < 2; l++) begin : g_adm_parity
    assign adm_parity_ok[l] = !(^{adm_req_q[l], adm_lanes_q[l], adm_write_q[l], adm_par_q[l]});
  end

  always_ff @(posedge clk) begin
    if (rst) adm_error <= 1'b0;
    else     adm_error <= !adm_parity_ok[0] || !adm_parity_ok[1];
  end

  assign kill_now  = (v.phase == 2'd1) && (v.kill_pending != 2'b00);
  assign kill_own  = (state_own.phase == 2'd1) && (state_own.kill_pending != 2'b00);
  assign apply_own = (state_own.phase == 2'd3) && state_own.decision.effective;

  always_comb begin

    // INPUT REQUESTS
    for (int l = 0; l < 2; l++) begin
      // A priority search asks as a write with lanes
      in_prio[l]  = PRIORITY_CLASS && adm_write_q[l] && adm_lanes_q[l] != 3'd0;
      in_valid[l] = adm_req_q[l] || !adm_parity_ok[l];
      in_bad[l]   = !adm_parity_ok[l] || (!adm_write_q[l] && (adm_lanes_q[l] == 3'd0 || adm_lanes_q[l] > 3'd6)) ||
                    (in_prio[l] && adm_lanes_q[l] == 3'd7);
      in_need[l]  = in_prio[l] ? PRIO_CHARGE : adm_write_q[l] ? WRITE_CHARGE : {1'b0, adm_lanes_q[l]};
    end

    // ADMISSION
    // One request is answered per cycle, a latched one, or the input of a link with nothing latched. In the
    // apply cycle the request is checked against the charge and the uncredited count that the round leaves,
    // through the round's slack, and is added to the charge with the round's freed charge taken off. The other
    // link's request is refused in the same cycle when it would be refused whatever the first answer, because
    // a refusal changes no count and both links' asks at line rate would otherwise queue for the one answer.
    // A priority search is admitted on its reserve, its rate tokens and the whole buffer, a normal request on
    // the charge and the entries left to it. A priority report that may be taken holds admission for a cycle,
    // because both change the charge. A full buffer refuses in that cycle too.
    // An input request has no threshold of its own, so its need is compared with the room left under the limit.
    // The room is compared with every need it could meet before the input vote picks one, so the vote and
    // the need decode do not wait for the sum.
    room    = $signed({headroom[9], headroom}) - $signed({3'b000, state_own.charge}) + $signed({{2{slack[8]}}, slack});
    for (int value = 0; value < 16; value++) begin
      room_low_fits = 1'b0;
      for (int x = value; x < 16; x++)
        if (room[3:0] == 4'(x)) room_low_fits = 1'b1;
      room_fits[value] = !room[10] && (room[9:4] != 6'd0 || room_low_fits);
    end
    for (int l = 0; l < 2; l++) begin
      asking[l] = adm_pending_own[l] || in_valid[l];
      fits[l]   = adm_pending_own[l] ? $signed({2'b00, state_own.charge}) <= threshold[l] + $signed({slack[8], slack})
                                     : room_fits[in_need[l]];
    end
    blocked = PRIORITY_CLASS && prio_offered;
    pick    = asking[state_own.round_robin] ? state_own.round_robin : !state_own.round_robin;
    direct  = !adm_pending_own[pick];
    need    = direct ? in_need[pick] : adm_need_own[pick];
    pick_prio = PRIORITY_CLASS && (direct ? in_prio[pick] : adm_prio_own[pick]);
    pick_bad  = direct ? in_bad[pick] : adm_bad_own[pick];
    prio_ok   = prio_own.prio_pending < 2'd2 && (prio_own.token[0] == 7'd0 || prio_own.token[1] == 7'd0);
    room_ok   = pick_prio ? (state_own.pending < (AW+1)'(DEPTH)) && prio_ok
                          : (state_own.pending < (AW+1)'(PRIORITY_CLASS ? NORMAL_CAP : DEPTH)) && fits[pick];
    admit   = !blocked && asking[pick] && !pick_bad && room_ok;
    ack_n         = 2'b00;
    grant_n       = 2'b00;
    round_robin_n = v.round_robin;
    if ((!blocked || state_own.pending >= (AW+1)'(pick_prio || !PRIORITY_CLASS ? DEPTH : NORMAL_CAP))
        && asking[pick]) begin
      ack_n[pick]         = 1'b1;
      grant_n[pick]       = admit;
      round_robin_n       = !pick;
    end
    other_prio = PRIORITY_CLASS && (adm_pending_own[!pick] ? adm_prio_own[!pick] : in_prio[!pick]);
    other_bad  = adm_pending_own[!pick] ? adm_bad_own[!pick] : in_bad[!pick];
    if (!blocked && asking[!pick] && (other_bad || (!other_prio && (!fits[!pick]
        || state_own.pending >= (AW+1)'(PRIORITY_CLASS ? NORMAL_CAP : DEPTH))))) begin
      ack_n[!pick] = 1'b1;
    end

    // A link may have two requests outstanding, because one at a time cannot keep up with one-segment
    // searches at line rate. The second waits behind the pending one and moves up when that is answered. An
    // input answered at once is not held.
    adm_pending_n = v.adm_pending;
    adm_bad_n     = v.adm_bad;
    adm_need_n    = adm_need_v;
    adm_queued_n  = v.adm_queued;
    adm_qbad_n    = v.adm_qbad;
    adm_qneed_n   = v.adm_qneed;
    adm_prio_n    = pv.adm_prio;
    adm_qprio_n   = adm_qprio_v;
    for (int l = 0; l < 2; l++) begin
      in_held[l] = in_valid[l] && !(ack_n[l] && !adm_pending_own[l]);
      need_from_queue[l] = 1'b0;
      need_from_input[l] = 1'b0;
      if (ack_n[l]) begin
        need_from_queue[l] = adm_queued_v[l];
        need_from_input[l] = !adm_queued_v[l];
        adm_pending_n[l] = adm_queued_v[l] || in_held[l];
        adm_bad_n[l]     = adm_queued_v[l] ? adm_qbad_v[l] : in_bad[l];
        adm_need_n[l]    = adm_queued_v[l] ? adm_qneed_v[l] : in_need[l];
        adm_prio_n[l]    = adm_queued_v[l] ? adm_qprio_v[l] : in_prio[l];
        adm_queued_n[l]  = adm_queued_v[l] && in_held[l];
        adm_qbad_n[l]    = in_bad[l];
        adm_qneed_n[l]   = in_need[l];
        adm_qprio_n[l]   = in_prio[l];
      end else if (in_held[l] && !adm_pending_v[l]) begin
        need_from_input[l] = 1'b1;
        adm_pending_n[l] = 1'b1;
        adm_bad_n[l]     = in_bad[l];
        adm_need_n[l]    = in_need[l];
        adm_prio_n[l]    = in_prio[l];
      end else if (in_held[l] && !adm_queued_v[l]) begin
        adm_queued_n[l]  = 1'b1;
        adm_qbad_n[l]    = in_bad[l];
        adm_qneed_n[l]   = in_need[l];
        adm_qprio_n[l]   = in_prio[l];
      end
    end

    // ENTRY FLAGS
    // A link loss is applied once, in the second cycle of a round, which then starts again. Arrivals while the
    // link is down enter already flushed.
    flushed_n = flags_v.flushed;
    old_n     = flags_v.old;
    for (int i = 0; i < DEPTH; i++) begin
      if (kill_own && kill_mask[i] && kill_pending_v[store_link[i]]) flushed_n[i] = 1'b1;
      if (store_stamp[i] == state_own.now[6:2] && state_own.now[1:0] == 2'b00) old_n[i] = 1'b1;
      if (write_a[i] || write_b[i]) begin
        flushed_n[i] = link_down_v[write_a[i] ? arrival[0].link : arrival[1].link];
        old_n[i]     = 1'b0;
      end
    end
    tail_n = v.tail + (AW+1)'(accept[0]) + (AW+1)'(accept[1]);

    // LINK LOSS EDGES
    kill_pending_n = (kill_now ? 2'b00 : v.kill_pending) | (link_down_q & ~v.down_seen);

    // ROUND PHASES
    now_n        = v.now + 8'd1;
    decision_n   = v.decision;
    scan_n       = v.scan;
    first_next_n = v.first_next;
    issued_n     = v.issued;
    push_wait_n  = 1'b0;
    push_n       = v.push_wait;
    // A link loss drops the round: the apply cycle reads the window again and applies nothing
    phase_n = kill_now ? 2'd3 : v.phase + 2'd1;

    // The decision is written under this copy's own phase, like the pipeline registers, which keeps the voted
    // phase to a small fan-out
    dec_prio_n     = pv.dec_prio;
    dec_prio_sel_n = pv.dec_prio_sel;
    if (kill_own) begin
      decision_n.effective = 1'b0;
      decision_n.issue     = 1'b0;
    end
    if (state_own.phase == 2'd2) begin
      decision_n.issue     = issue_now;
      decision_n.effective = issue_now || head_flushed;
      decision_n.retire    = retire_now;
      decision_n.next_seg  = (PRIORITY_CLASS && win_prio && (win_excluded || !issue_now)) ? state_own.first_next :
                             issue_now ? mid_next : 3'd0;
      dec_prio_n           = PRIORITY_CLASS && win_prio;
      dec_prio_sel_n       = PRIORITY_CLASS && win_sel;
    end

    // APPLY
    // The apply cycle and the decision are taken from this copy's own registers, and only the counts they
    // step from the vote. An upset control register then misleads this copy for a cycle and is voted out.
    if (apply_own) begin
      scan_n       = v.scan + (AW+1)'(state_own.decision.retire);
      first_next_n = state_own.decision.next_seg;
      issued_n     = v.issued + 3'(state_own.decision.issue);
      push_wait_n  = state_own.decision.issue;
    end
    // Admission and a taken priority report never meet, and neither does the apply cycle and a report
    prio_drop    = PRIORITY_CLASS && prio_offered && flush_ready_q[prio_offer_link];
    admit_change = 8'(need) - (apply_own ? freed : 8'd0);
    charge_n     = admit ? v.charge + admit_change : apply_own ? v.charge - freed :
                   prio_drop ? v.charge - 8'(PRIO_CHARGE) : v.charge;

    // RETIRE BEHIND THE WINDOW
    // Entries between head and scan are finished. A flushed one leaves only when its link takes the report,
    // which it was not offered while a flushed priority entry had the report.
    head_retire = head_ready && (!head_is_flushed || (flush_ready_q[head_link] && !(PRIORITY_CLASS && ring_held)));
    head_n      = head_retire ? v.head + 1'b1 : v.head;
    prio_issued = PRIORITY_CLASS && apply_own && prio_own.dec_prio && state_own.decision.issue;
    prio_leave  = prio_issued || prio_drop;
    pending_n   = v.pending + (AW+1)'(admit) - (AW+1)'(head_retire) - (AW+1)'(prio_leave);

    // PRIORITY ENTRIES
    // An entry is freed when its command has left the pins or when its link took its flush report
    prio_admit     = admit && pick_prio;
    prio_older_n   = pv.prio_older;
    prio_n0 = pv0;
    prio_n1 = pv1;
    landed  = {pv1.valid && pv1.fly && 3'(pv1.seq - sent_count) >= 3'(v.issued - sent_count),
               pv0.valid && pv0.fly && 3'(pv0.seq - sent_count) >= 3'(v.issued - sent_count)};
    if (landed[0]) prio_n0 = '0;
    if (landed[1]) prio_n1 = '0;
    if (kill_own && pv0.valid && !pv0.fly && kill_pending_v[pv0.link]) prio_n0.flushed = 1'b1;
    if (kill_own && pv1.valid && !pv1.fly && kill_pending_v[pv1.link]) prio_n1.flushed = 1'b1;
    if (prio_drop && !prio_offer_index) prio_n0 = '0;
    if (prio_drop && prio_offer_index)  prio_n1 = '0;
    if (prio_issued && !prio_own.dec_prio_sel) begin
      prio_n0.fly = 1'b1;
      prio_n0.seq = v.issued;
    end
    if (prio_issued && prio_own.dec_prio_sel) begin
      prio_n1.fly = 1'b1;
      prio_n1.seq = v.issued;
    end

    // Arrivals take free entries, link A first. The reserve leaves an entry free for every granted search.
    arrive_a = pv_valid[0];
    arrive_b = arrive_prio[0] ? !arrive_a : pv_valid[0];
    for (int l = 0; l < 2; l++) begin
      arrival_entry = {1'b1, 1'b0, link_down_v[arrival[l].link], arrival[l].link, arrival[l].nseg_minus1,
                       arrival[l].pair01, arrival[l].pair23, 3'd0};
      if (arrive_prio[l] && !(l == 0 ? arrive_a : arrive_b)) prio_n0 = arrival_entry;
      if (arrive_prio[l] && (l == 0 ? arrive_a : arrive_b))  prio_n1 = arrival_entry;
    end
    if (arrive_prio == 2'b11) prio_older_n = arrive_a;
    else if (arrive_prio[0])  prio_older_n = (pv_valid[!arrive_a] && !pv_fly[!arrive_a]) ? !arrive_a : arrive_a;
    else if (arrive_prio[1])  prio_older_n = (pv_valid[!arrive_b] && !pv_fly[!arrive_b]) ? !arrive_b : arrive_b;

    prio_pending_n = pv.prio_pending + 2'(prio_admit) - 2'(prio_drop) - 2'(landed[0]) - 2'(landed[1]);

    // Each rate token is taken by an admission and held for RATE_WINDOW cycles
    for (int t = 0; t < 2; t++) token_n[t] = (token_v[t] != 7'd0) ? token_v[t] - 7'd1 : 7'd0;
    if (prio_admit) begin
      if (token_v[0] == 7'd0) token_n[0] = 7'(RATE_WINDOW);
      else                    token_n[1] = 7'(RATE_WINDOW);
    end
  end

  // NEXT THRESHOLDS
  // One for each place the pending request can come from, so the answer only selects among them
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      threshold_hold[l]   = limit_lanes - $signed(10'(uncredited_lanes) + 10'(adm_need_v[l]));
      threshold_queued[l] = limit_lanes - $signed(10'(uncredited_lanes) + 10'(adm_qneed_v[l]));
      threshold_input[l]  = limit_lanes - $signed(10'(uncredited_lanes) + 10'(in_need[l]));
    end
  end

  always_comb begin
    flags_n.flushed = flushed_n;
    flags_n.old     = old_n;
  end

  always_comb begin
    n.head         = head_n;
    n.scan         = scan_n;
    n.tail         = tail_n;
    n.first_next   = first_next_n;
    n.charge       = charge_n;
    n.pending      = pending_n;
    n.issued       = issued_n;
    n.now          = now_n;
    n.phase        = phase_n;
    n.down_seen    = link_down_q;
    n.kill_pending = kill_pending_n;
    n.adm_pending  = adm_pending_n;
    n.adm_bad      = adm_bad_n;
    n.adm_need     = adm_need_n;
    n.adm_queued   = adm_queued_n;
    n.adm_qbad     = adm_qbad_n;
    n.adm_qneed    = adm_qneed_n;
    n.round_robin  = round_robin_n;
    n.decision     = decision_n;
    n.push_wait    = push_wait_n;
  end

  always_comb begin
    pn.dec_prio     = PRIORITY_CLASS && dec_prio_n;
    pn.dec_prio_sel = PRIORITY_CLASS && dec_prio_sel_n;
    pn.adm_prio     = PRIORITY_CLASS ? adm_prio_n : 2'b00;
    pn.adm_qprio    = PRIORITY_CLASS ? adm_qprio_n : 2'b00;
    pn.prio         = PRIORITY_CLASS ? {prio_n1, prio_n0} : '0;
    pn.prio_older   = PRIORITY_CLASS && prio_older_n;
    pn.prio_pending = PRIORITY_CLASS ? prio_pending_n : 2'd0;
    pn.token        = PRIORITY_CLASS ? {token_n[1], token_n[0]} : '0;
  end

  assign prio_report_next = prio_report_any && !prio_drop && !(head_retire && head_is_flushed) &&
                            state_own.phase != 2'd2 && !kill_own;

  // WINDOW READ ADDRESS
  // Formed in the second half of the round from this copy's decision, or in the second cycle when a link loss
  // drops the round
  logic [AW:0] base_next;

  assign base_next = kill_own ? own_scan : own_scan + (AW+1)'(retire_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_base <= '0;
    end else if (state_own.phase == 2'd2 || kill_own) begin
      read_base <= base_next;
    end
  end

  // REGISTERS
  // Acknowledgements and the push are formed again every cycle from voted state, so they are
  // kept as local registers and reach the pins through the output vote.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_own <= '0;
      prio_own  <= '0;
      flags_own <= '0;
      ack       <= '0;
      grant     <= '0;
      push      <= 1'b0;
    end else begin
      state_own <= n;
      prio_own  <= pn;
      flags_own <= flags_n;
      ack       <= ack_n;
      grant     <= grant_n;
      push      <= push_n;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid    <= '0;
      win_more     <= 1'b0;
      win_link     <= '0;
      win_nseg     <= '0;
      win_pair01   <= '0;
      win_pair23   <= '0;
      win_write    <= '0;
      win_next     <= '0;
      win_flushed  <= '0;
      win_rem      <= '0;
      win_front_pair <= '0;
      win_back_pair  <= '0;
      win_take     <= '0;
      win_full     <= '0;
      win_flushed_lanes <= '0;
      win_stamp    <= '0;
      win_old      <= 1'b0;
      win_prio     <= 1'b0;
      win_sel      <= 1'b0;
      win_excluded <= 1'b0;
      win_correction <= '0;
      mid_lanes    <= '0;
      mid_stop     <= 1'b0;
      mid_after    <= '0;
      mid_took     <= '0;
      mid_full     <= '0;
      mid_next     <= '0;
      mid_flushed_ahead <= '0;
      mid_freed_ahead   <= '0;
      freed        <= '0;
      slack        <= '0;
      expired      <= 1'b0;
      credit_ok    <= 1'b0;
      desc         <= '0;
      threshold[0] <= '0;
      threshold[1] <= '0;
      headroom     <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        threshold[l] <= need_from_input[l] ? threshold_input[l] : need_from_queue[l] ? threshold_queued[l] :
                        threshold_hold[l];
      headroom <= limit_lanes - $signed(10'(uncredited_lanes));
      if (state_own.phase == 2'd0) begin
        win_valid <= wn_valid;
        win_more  <= read_count > (AW+1)'(4);
        win_link  <= read_link;
        win_nseg    <= wn_nseg;
        win_pair01  <= wn_pair01;
        win_pair23  <= wn_pair23;
        win_write   <= wn_write;
        win_flushed <= wn_flushed;
        win_next  <= wn_next;
        win_rem   <= wn_rem;
        // The pair sums are taken with the snapshot, which leaves one lane sum in the first half
        win_front_pair <= sat_add(wn_rem[0], wn_rem[1]);
        win_back_pair  <= sat_add(wn_rem[2], wn_rem[3]);
        win_take  <= wn_take;
        win_full  <= wn_full;
        win_flushed_lanes <= wn_flushed_lanes;
        win_stamp <= read_v.stamp;
        win_old   <= read_v.old;
        win_prio  <= PRIORITY_CLASS && pread_v.prio;
        win_sel   <= PRIORITY_CLASS && pread_v.sel;
        win_excluded   <= PRIORITY_CLASS && read_excluded;
        win_correction <= (PRIORITY_CLASS && pread_v.prio) ?
                          6'(PRIO_CHARGE) - 6'({1'b0, read_v.shape[0].nseg_minus1}) - 6'd1
                          - 6'(read_v.shape[0].pair01) - 6'(read_v.shape[0].pair23) : 6'd0;
      end
      if (state_own.phase == 2'd1) begin
        mid_lanes  <= lanes_first;
        mid_stop   <= !whole[3];
        mid_after  <= after_now;
        mid_took   <= took_first;
        mid_full   <= whole;
        mid_next   <= next_first;
        mid_flushed_ahead <= flushed_ahead;
        for (int k = 0; k < 5; k++) mid_freed_ahead[k] <= PRIORITY_CLASS ? flushed_ahead[k] + win_correction : 6'd0;
        expired    <= (win_valid[0] && (win_old || 5'(state_own.now[6:2] - win_stamp) >= hold_ticks)) || win_prio;
        credit_ok  <= uncredited < 3'(CREDITS);
      end
      if (state_own.phase == 2'd2) begin
        freed        <= freed_now;
      end
      slack <= (state_own.phase == 2'd2) ? slack_now : 9'sd0;
      if (state_own.phase == 2'd0) begin
        desc    <= desc_next;
      end
    end
  end

  // VOTER MISMATCH COUNT
  // Saturating count of cycles in which any voted bit differed. The status synchronizers are left out because
  // they can resolve a changing input one cycle apart in normal operation. Disagreements are gathered into
  // registers in groups of 16 bits and counted a cycle later, which keeps the wide OR off the routes from the
  // other zones.
  localparam int VOTED_W = 1 + STATE_W + $bits(flags_t) + $bits(window_read_t) +
                          (PRIORITY_CLASS ? $bits(prio_state_t) + $bits(prio_read_t) : 0);
  localparam int GROUPS  = (VOTED_W + 15) / 16;

  logic [16*GROUPS-1:0] disagree;
  logic [GROUPS-1:0]    disagree_q;

  // The priority class's state is compared with it only
  logic [$bits(prio_state_t)+$bits(prio_read_t)-1:0] prio_disagree;

  assign prio_disagree = {(prio_all[0] ^ prio_all[1]) | (prio_all[0] ^ prio_all[2]),
                          (pread_all[0] ^ pread_all[1]) | (pread_all[0] ^ pread_all[2])};
  assign disagree = (16*GROUPS)'({PRIORITY_CLASS ? prio_disagree : {$bits(prio_disagree){1'b0}},
                                  (rst_all[0] ^ rst_all[1]) | (rst_all[0] ^ rst_all[2]),
                                  (state_all[0] ^ state_all[1]) | (state_all[0] ^ state_all[2]),
                                  (flags_all[0] ^ flags_all[1]) | (flags_all[0] ^ flags_all[2]),
                                  (read_all[0] ^ read_all[1]) | (read_all[0] ^ read_all[2])});

  // ECP5 flip-flops come up at zero after configuration, so simulation starts the count from zero as well. When
  // core_clk starts late in the device reset, the registered reset clears the count only a cycle before the
  // reset ends, and an unknown count would reach the alarm compare after it.
  initial mismatch_count = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      disagree_q     <= '0;
      mismatch_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) disagree_q[g] <= |disagree[16*g +: 16];
      if (disagree_q != '0 && mismatch_count != 16'hFFFF) mismatch_count <= mismatch_count + 16'd1;
    end
  end

  // OUTPUTS
  // The flush report is registered from the head that this copy will have in the next cycle, which gives the
  // allocators a register to vote in each of their copies and the same report in the same cycle as the head
  // read above.
  logic       report_next;
  logic [1:0] flush_valid;

  assign report_next = (state_own.head != own_scan) && (head_n == state_own.head) &&
                       flushed_own[state_own.head[AW-1:0]] && !(PRIORITY_CLASS && prio_report_any);

  always_ff @(posedge clk) begin
    if (rst) flush_valid <= 2'b00;
    else     flush_valid <= {report_next && store_link[state_own.head[AW-1:0]],
                             report_next && !store_link[state_own.head[AW-1:0]]} |
                            {prio_report_next && prio_report_link, prio_report_next && !prio_report_link};
  end

  always_comb begin
    out             = '0;
    out.cmd_we      = push;
    out.cmd_ctrl    = desc;
    out.adm_ack     = ack;
    out.adm_grant   = grant;
    out.flush_valid = flush_valid;
    out.pack_error  = pack_error;
    out.adm_error   = adm_error;
    out.entries     = buffered;
    out.charge      = state_own.charge;
  end

  // Zero as after configuration
  initial begin
    rst             = 1'b0;
    hold_ticks      = '0;
    limit           = '0;
    prio_own        = '0;
    entry_done      = '0;
    key_pair        = '0;
    key_single      = '0;
    write_cmd       = 1'b0;
    write_entry     = '0;
    sel_hot         = '0;
    sel_last_hot    = '0;
    sel_pair        = '0;
    sel_pairs       = '0;
    sel_write       = 1'b0;
    sel_write_entry = '0;
    threshold[0]    = '0;
    threshold[1]    = '0;
    for (int k = 0; k < 3; k++) begin
      pack_cq[k]        = '0;
      adm_cq[k]         = '0;
      flush_ready_cq[k] = '0;
    end
    for (int i = 0; i < DEPTH; i++) store[i] = '0;
  end

endmodule
