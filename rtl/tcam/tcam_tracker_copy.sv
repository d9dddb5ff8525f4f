// One copy of the tag tracker; its control state is voted with the other two copies every cycle.
module tcam_tracker_copy
  import kt_pkg::*;
  import tcam_pkg::*;
#(
  parameter int OVF_AW   = 9,
  parameter int EXT_BITS = 2 * (OVF_AW + 1) + 5 + BQ_DEPTH + 4,
  parameter int OVF_KEY_CODE_BITS = secded_cw(TAG_BITS + 2)
) (
  input  logic                 clk,
  input  logic                 arst,
  output logic                 rst_sync,        // this copy's synchronized reset
  input  logic [1:0]           rst_other,
  output logic [TRK_BITS-1:0]  state_q,
  input  logic [TRK_BITS-1:0]  state_other0,
  input  logic [TRK_BITS-1:0]  state_other1,
  output logic [EXT_BITS-1:0]  ext_state_q,     // overflow queue and split pop flags, voted like the state
  input  logic [EXT_BITS-1:0]  ext_other0,
  input  logic [EXT_BITS-1:0]  ext_other1,

  input  logic [15:0]          timeout,
  input  logic [4:0]           issue_event,     // {parity, entry, tag, credit[1:0]}
  input  logic [TAG_SEQ_BITS-1:0] tm_tag,       // key and flags of the tag map entry read
  input  logic [1:0]           tm_lane,
  input  logic                 tm_last,
  input  logic                 tm_no_response,
  input  logic [TIME_BITS-1:0] tm_issue_time,
  input  logic                 tm_runcorr,
  input  logic                 tm_name_last,
  input  logic                 tm_name_uncorr,
  input  logic [39:0]          rsp,
  input  logic                 cmp_ready,

  // LANE AND BEAT STORES, CODE WORDS AT THE HEADS
  input  logic [TIME_CODE_BITS-1:0] time_code,
  input  logic [LANE_CODE_BITS-1:0] lane_code,
  input  logic [BEAT_CODE_BITS-1:0] beat_code,
  output logic                 beat_we,         // registered push into the beat store
  output logic [2:0]           beat_slot,
  output logic                 beat_from_ovf,   // the pushed word comes from the overflow queue
  output logic                 ovf_we,          // registered write into the overflow queue
  output logic [OVF_AW-1:0]    ovf_waddr,
  output logic [OVF_AW-1:0]    ovf_raddr,
  input  logic [OVF_KEY_CODE_BITS-1:0] ovf_key_code,   // key word read from the overflow queue
  output logic [ROUND_BITS-1:0] ovf_round,      // round of the beat written, beside the key word
  input  logic [3*ROUND_BITS-1:0] ovf_rounds,   // the copies' rounds of the beat read
  output logic [2:0]           scan_slot,       // lane slot whose issue time is read
  output logic [WIN_DEPTH-1:0] lane_slot_we,    // lane store slot written, one-hot

  // TO THE COMMAND BUILDER
  output logic [TAGMAP_AW-1:0] tm_wp,
  output logic [TAG_SEQ_BITS-1:0] next_tag,
  output logic [TIME_BITS-1:0] now,
  output logic                 issue_room,
  output logic [2:0]           credit_gray,

  // TAG MAP READ
  output logic                 tm_re,
  output logic [TAGMAP_AW-1:0] tm_raddr,

  // RESPONSE BUFFER WRITE AND COMPLETION, REGISTERED
  output logic                 rb_we,
  output rb_write_t            rb_wdata,
  output logic                 rb_parity,
  output logic                 cmp_valid,
  output completion_t          cmp_data,
  output logic [1:0]           cmp_pairs,
  output logic                 cmp_parity,

  output logic [6:0]           events,          // bad parity, late, timeout, unexpected, overflow, event error, stray
  output logic [15:0]          mismatch_count
);

  // RESET
  // Each copy synchronizes the reset itself and then votes the three synchronized resets, so an
  // upset in one synchronizer cannot reset the unit and every copy leaves reset in the same cycle.
  logic rst_voted;
  logic rst;
  logic rst_mismatch;

  // Eight stages keep the tracker in reset until the five response stages, which have no reset, have
  // passed on every beat captured before a PLL_C relock.
  reset_sync #(.STAGES(8)) u_rst (.clk(clk), .arst(arst), .rst(rst_sync));
  tmr_vote #(.W(1)) u_rst_vote (.a(rst_sync), .b(rst_other[0]), .c(rst_other[1]), .y(rst_voted), .mismatch(rst_mismatch));

  // The voted reset is registered once in each copy, so its fan-out over the copy starts at a flip-flop and
  // not at the route from the other zones. An upset there resets this copy alone for a cycle, which the
  // vote restores.
  always_ff @(posedge clk) rst <= rst_voted;

  // VOTED STATE
  // The state is voted in chunks whose disagreement flags are registered before they are combined,
  // so the wide OR of the mismatch detection stays out of the tcam_clk critical paths.
  localparam int CHUNK  = 16;
  localparam int CHUNKS = (TRK_BITS + CHUNK - 1) / CHUNK;

  logic [TRK_BITS-1:0] v_bits;
  logic [CHUNKS-1:0]   chunk_mismatch;
  logic [CHUNKS-1:0]   chunk_mismatch_q;
  trk_state_t          v;
  trk_state_t          n;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_vote
    localparam int LO = c * CHUNK;
    localparam int W  = (TRK_BITS - LO < CHUNK) ? TRK_BITS - LO : CHUNK;
    tmr_vote #(.W(W)) u_vote (
      .a(state_q[LO +: W]), .b(state_other0[LO +: W]), .c(state_other1[LO +: W]),
      .y(v_bits[LO +: W]), .mismatch(chunk_mismatch[c])
    );
  end

  always_ff @(posedge clk) chunk_mismatch_q <= chunk_mismatch;

  assign v = trk_state_t'(v_bits);

  // Values that are derived afresh every cycle and then voted, or outvoted at the outputs, before anything
  // acts on them are taken from this copy's own registers. That keeps the vote and the route from the other
  // zones off those paths, and a wrong value in one copy lasts one cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  trk_state_t own;
  /* verilator lint_on UNUSEDSIGNAL */

  assign own = trk_state_t'(state_q);

  // LOCAL STATE
  // Compares, past pops and the head lane's age are formed afresh every cycle and read only into the next
  // voted state, so they are not voted. An upset in them gives this copy one wrong next state, which the
  // vote masks.
  trk_local_t loc;
  trk_local_t loc_next;

  // BUILDER EVENTS
  // Each copy registers the event word before its parity check, so the builder's logic stays off the
  // pointer updates. The pointers then step a cycle late, and the write pointer and next tag that go back
  // to the builder add the registered event, so it still sees them step in the cycle after its write.
  logic [4:0] event_q;
  logic       ev_ok;
  logic       ev_entry;
  logic       ev_tag;
  logic [1:0] ev_credit;

  always_ff @(posedge clk) event_q <= issue_event;

  assign ev_ok     = (^{1'b1, event_q}) == 1'b0;
  assign ev_entry  = ev_ok && event_q[3];
  assign ev_tag    = ev_ok && event_q[2];
  assign ev_credit = ev_ok ? event_q[1:0] : 2'd0;

  // RESPONSE BEAT INTAKE
  // Each copy registers the beat's key and its parity check itself, so the check stays off the queue
  // logic. The beat's data goes to the beat store in the shared logic.
  beat_t                   beat;
  logic                    beat_take;
  logic                    beat_bad;
  logic                    beat_stray;
  logic                    beat_push;
  beat_ctl_t               beat_key;
  logic [TAG_SEQ_BITS-1:0] issued_q;         // next tag of the cycle before
  logic [ROUND_BITS-1:0]   beat_round;
  logic [TAG_BITS-1:0]     beat_lead;        // beat tag - next tag
  logic [ROUND_BITS-1:0]   key_round;        // round of the registered beat

  assign beat = beat_t'(rsp);

  // A beat takes the round of the last command issued with its tag. The tag steps when a command starts, well
  // ahead of its beat 0, so a beat whose tag equals the next tag belongs to the round before. A beat whose tag is
  // up to 127 ahead of the next tag had no command for longer than any tag can be outstanding, so it is
  // discarded here and counted as unexpected.
  assign beat_round = issued_q[TAG_SEQ_BITS-1 -: ROUND_BITS] - ROUND_BITS'(beat.tag >= issued_q[TAG_BITS-1:0]);
  assign beat_lead  = beat.tag - issued_q[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    issued_q  <= own.next_tag;
    beat_bad   <= beat.valid && (^beat) != 1'b0;
    beat_take  <= beat.valid && (^beat) == 1'b0 && beat_lead[TAG_BITS-1];
    beat_stray <= beat.valid && (^beat) == 1'b0 && !beat_lead[TAG_BITS-1];
    beat_key   <= {beat_round, beat.tag, beat.lane};
    key_round  <= beat_round;
  end

  // TAG MAP READ AHEAD
  // A read is decided here and issued from a register a cycle later, and the tag map registers it once more
  // ahead of its scrub arbitration, so the read enable crosses to the block RAMs from registers. Eight window
  // slots cover the five cycles from the decision to the data, the two cycles before a lane can match and
  // its retiring cycle, so one lane per cycle can be retired.
  lane_ctl_t arrive_key;
  logic      arrive;

  // Occupancy is kept as a thermometer code, so the decision tests single bits
  function automatic logic [7:0] occ_step(input logic [7:0] occ, input logic up, input logic down);
    if (up && !down)      return {occ[6:0], 1'b1};
    else if (down && !up) return {1'b0, occ[7:1]};
    else                  return occ;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) total = total + 4'(bits[i]);
    return total;
  endfunction

  logic [3:0] win_count;

  assign win_count = ones(own.win_occ);

  // The tag map level is taken from the cycle before and corrected by that cycle's read and write. It comes
  // from this copy's own pointers, since a wrong read enable from one copy is outvoted at the RAM and in the
  // pointers of the next cycle.
  logic tm_many_q;     // two entries or more were waiting
  logic tm_one_q;      // exactly one
  logic entry_q;
  logic tm_avail;
  logic win_room;

  always_ff @(posedge clk) begin
    tm_many_q <= own.wp - own.rp >= TAGMAP_AW'(2);
    tm_one_q  <= own.wp - own.rp == TAGMAP_AW'(1);
    entry_q   <= ev_entry;
  end

  assign tm_avail = tm_many_q || (tm_one_q && (!v.rd_pipe[0] || entry_q)) || (!tm_many_q && !tm_one_q && entry_q);

  // A read takes a window slot when it is decided and the slot is freed when its lane retires, so reads go on
  // while any slot is free. The read leaves from rd_pipe[0], and its address from a register of this copy,
  // which the output vote covers.
  logic                 tm_decide;
  logic [TAGMAP_AW-1:0] raddr_q;

  assign win_room  = !v.win_used[WIN_DEPTH-1];
  assign tm_decide = !rst && tm_avail && win_room;
  assign arrive    = v.rd_pipe[TM_LATENCY-1];

  always_ff @(posedge clk) raddr_q <= v.rp;

  assign tm_re    = own.rd_pipe[0];
  assign tm_raddr = raddr_q;

  // A free slot holds zeros unless a lane arrives, so the head flags need no occupancy term. A lane whose
  // entry is uncorrectable completes at once from its name word, and its beat, if one comes, is counted late.
  // With both words bad the lane leaves the same way but writes nothing.
  logic entry_good;
  logic name_only;

  assign entry_good = !tm_runcorr;
  assign name_only  = tm_runcorr && !tm_name_uncorr;
  assign arrive_key = arrive ? {tm_tag, tm_lane, entry_good ? tm_last : name_only && tm_name_last,
                                entry_good && !tm_no_response, !entry_good || tm_no_response,
                                !entry_good && !name_only, !entry_good || tm_no_response} : '0;

  // HEADS
  // Lanes and beats shift towards slot 0, so the head pair is read without a multiplexer
  lane_ctl_t [WIN_DEPTH-1:0] win;
  beat_ctl_t [BQ_DEPTH-1:0]  bq;
  /* verilator lint_off UNUSEDSIGNAL */
  lane_ctl_t e;         // its leave flag reaches the decision a cycle ahead
  /* verilator lint_on UNUSEDSIGNAL */
  logic      have_e;
  logic      have_b;
  logic      h_chk;     // the head lane waits for its beat

  assign win    = v.win;
  assign bq     = v.bq;
  assign e      = win[0];
  assign have_e = v.win_occ[0];
  assign have_b = v.bq_occ[0];
  assign h_chk  = e.check;

  // CLASSIFIER
  // A beat that is not the expected one is classified over two cycles (tag differences and their compares
  // from this copy's own registers, then the class from those compares) and acted on in the third, which
  // keeps the tag arithmetic out of the voted loop. Faults are rare, so the extra cycles cost nothing.
  logic                steady;
  logic                steady_base;
  logic [2:0]          cls_now;
  logic [2:0]          cls_next;
  logic [TAG_SEQ_BITS-1:0] dtag;  // beat tag - head lane tag
  logic [TAG_SEQ_BITS-1:0] span;  // next tag - head lane tag

  assign dtag = own.bq[0].tag - own.win[0].tag;
  assign span = own.next_tag - own.win[0].tag;

  always_comb begin
    if (!loc.cls_stage.have_lane)      cls_now = 3'b010;
    else if (loc.cls_stage.same_tag)   cls_now = loc.cls_stage.lane_ahead ? 3'b001 : 3'b010;
    else if (loc.cls_stage.behind)     cls_now = 3'b010;
    else if (loc.cls_stage.in_span)    cls_now = 3'b001;
    else                               cls_now = 3'b100;
  end

  assign cls_next = loc.cls_stage.valid ? cls_now : 3'b000;

  // EXTENSION STATE
  localparam int OVF_LATENCY = 4;   // overflow queue read decision to beat queue push

  // Voted like the state. The head lane's go and take flags are kept apart by its last flag, so that a pop
  // waits for the splitter's room in one LUT after the vote.
  typedef struct packed {
    logic                   go_free;     // head lane leaves now, it is not the last of its request
    logic                   go_last;     // head lane leaves once the splitter has room
    logic                   take_free;   // the same, taking the head beat
    logic                   take_last;
    logic                   beat_free;   // head beat leaves now, taken by a lane that is not a last or behind the head lane
    logic [OVF_AW:0]        wp;          // overflow queue
    logic [OVF_AW:0]        rp;
    logic [OVF_LATENCY-1:0] rd_pipe;
    logic [BQ_DEPTH-1:0]    bq_used;     // thermometer of beats queued plus overflow reads in flight
  } ext_t;

  ext_t                ex;
  /* verilator lint_off UNUSEDSIGNAL */
  ext_t                ex_own;
  /* verilator lint_on UNUSEDSIGNAL */
  ext_t                ex_next;
  logic [EXT_BITS-1:0] ex_bits;

  // Voted in chunks like the state, so the disagreement flags are registered before they are combined
  localparam int EXT_CHUNKS = (EXT_BITS + CHUNK - 1) / CHUNK;

  logic [EXT_CHUNKS-1:0] ex_mismatch;
  logic [EXT_CHUNKS-1:0] ex_mismatch_q;

  for (genvar c = 0; c < EXT_CHUNKS; c++) begin : g_ext_vote
    localparam int LO = c * CHUNK;
    localparam int W  = (EXT_BITS - LO < CHUNK) ? EXT_BITS - LO : CHUNK;
    tmr_vote #(.W(W)) u_vote (
      .a(ext_state_q[LO +: W]), .b(ext_other0[LO +: W]), .c(ext_other1[LO +: W]),
      .y(ex_bits[LO +: W]), .mismatch(ex_mismatch[c])
    );
  end

  always_ff @(posedge clk) ex_mismatch_q <= ex_mismatch;

  assign ex     = ext_t'(ex_bits);
  assign ex_own = ext_t'(ext_state_q);

  // DECISION
  // One action per cycle on the oldest expected lane: it takes its own beat, or it leaves with TIMEOUT
  // because it is marked missing or a later beat is at the head. Beats behind the expected lane are late or
  // duplicates and leave in the same cycle, whatever the lane does. Which of these the head pair allows was
  // worked out a cycle ahead (the go, take and beat_free flags and drop_ready), so only the splitter's room is
  // left for this cycle.
  logic go_on;
  logic take_beat;
  logic write_lane;

  // Kept, so that synthesis forms each pop in two levels from the voted bits and the next state picks from
  // the four prepared outcomes behind them
  (* keep *) logic pop_entry;
  (* keep *) logic pop_beat;
  logic a_late;
  logic a_unexpected;
  logic a_timeout;
  logic drop_entry;
  logic stray;

  logic [2:1] cls;          // unexpected, late
  logic       ready;

  // A completion needs room in the splitter's queue, otherwise the lane waits. Each copy registers the
  // splitter's ready flag itself, which the splitter's threshold allows for.
  always_ff @(posedge clk) ready <= cmp_ready;

  assign go_on        = !e.last || ready;
  assign pop_entry    = ex.go_free || (ex.go_last && ready);
  assign pop_beat     = ex.beat_free || (ex.take_last && ready) || v.drop_ready;
  assign write_lane   = pop_entry;
  assign take_beat    = ex.take_free || ex.take_last;
  assign drop_entry   = e.bad && write_lane;

  // Events only, registered before they are counted
  assign cls          = v.cls_ok ? v.cls[2:1] : 2'b00;
  assign stray        = (h_chk && !v.match) || (!have_e && !v.pending);
  assign a_late       = (stray && cls[1]) || (ex.beat_free && !ex.take_free);
  assign a_unexpected = stray && cls[2];
  assign a_timeout    = h_chk && !v.match && v.give_up && go_on;

  // BEAT OVERFLOW QUEUE
  // After a response outage the lanes ahead of the first beat leave one per cycle while beats come at up to
  // two in three cycles, so the beats wait in a block RAM queue ahead of the beat queue. A beat goes straight
  // into the beat queue only when the overflow queue is empty and has no read in flight, which keeps the issue
  // order. Reads reserve their beat queue slot when they are decided and land OVF_LATENCY cycles later.
  // The levels are a cycle old, so the busy flag also counts the last cycle's write and reads, and the full
  // flag leaves room for one more write
  logic                ovf_busy_q;
  logic                ovf_many_q;
  logic                ovf_one_q;
  logic                ovf_full_q;
  logic                ovf_avail;
  logic                ovf_read;
  logic                beat_direct;
  logic                beat_stash;
  logic                beat_land;
  beat_ctl_t           land_key;
  beat_ctl_t           push_key;
  logic [OVF_AW:0]     ovf_level;
  logic [OVF_KEY_CODE_BITS-1:0] ovf_key_word;
  logic [TAG_BITS+1:0] ovf_key_data;
  logic [3*ROUND_BITS-1:0] ovf_round_word;
  logic [ROUND_BITS-1:0] ovf_round_data;

  assign ovf_level   = ex_own.wp - ex_own.rp;
  assign beat_land   = ex.rd_pipe[OVF_LATENCY-1];
  assign beat_direct = beat_take && !ovf_busy_q && !ex.bq_used[BQ_DEPTH-1];
  assign beat_stash  = beat_take && !beat_direct && !ovf_full_q;
  assign beat_push   = beat_direct || beat_land;
  assign ovf_avail   = ovf_many_q || (ovf_one_q && !ex.rd_pipe[0]);
  assign ovf_read    = !rst && ovf_avail && !ex.bq_used[BQ_DEPTH-1];
  assign push_key    = beat_land ? land_key : beat_key;

  always_ff @(posedge clk) begin
    ovf_busy_q <= ovf_level != '0 || beat_stash || ovf_read || ex_own.rd_pipe[OVF_LATENCY-2:0] != '0;
    ovf_many_q <= ovf_level >= (OVF_AW+1)'(2);
    ovf_one_q  <= ovf_level == (OVF_AW+1)'(1);
    ovf_full_q <= ovf_level >= (OVF_AW+1)'(2**OVF_AW - 2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_state_q <= '0;
      ovf_we      <= 1'b0;
    end else begin
      ext_state_q <= ex_next;
      ovf_we      <= beat_stash;
    end
    ovf_waddr     <= ex.wp[OVF_AW-1:0];
    ovf_round     <= key_round;
    ovf_raddr     <= ex.rp[OVF_AW-1:0];
    beat_from_ovf <= beat_land;
  end

  // The key word read from the queue is corrected into a register a cycle before its beat lands. The round is
  // kept beside it as each copy's own value and voted here.
  secded_dec #(.DW(TAG_BITS + 2)) u_ovf_dec (.code(ovf_key_word), .data(ovf_key_data), .corrected(),
                                             .uncorrectable());
  tmr_vote #(.W(ROUND_BITS)) u_round_vote (.a(ovf_round_word[0 +: ROUND_BITS]),
                                           .b(ovf_round_word[ROUND_BITS +: ROUND_BITS]),
                                           .c(ovf_round_word[2*ROUND_BITS +: ROUND_BITS]),
                                           .y(ovf_round_data), .mismatch());

  always_ff @(posedge clk) begin
    ovf_key_word   <= ovf_key_code;
    ovf_round_word <= ovf_rounds;
    land_key       <= {ovf_round_data, ovf_key_data};
  end

  // NEXT HEAD PAIR
  // The keys of the first three lane and beat slots are compared pairwise into registers. The head pair
  // of the next cycle was in slots (pops of the cycle before + pops now) then, so its match is picked
  // from those registers. A lane or beat becomes matchable two cycles after it entered its queue, which
  // is no later than the classifier could act on it.
  // The beat is behind the lane, so late or a duplicate, when its key orders before the lane's. The order is
  // taken without the rounds, which is right for a beat within 128 commands of the lane. An older beat is not
  // seen behind here and leaves through the classifier, which orders by tag and round.
  logic [2:0][2:0] eq_now;
  logic [2:0][2:0] behind_now;
  (* keep *) logic [1:0][1:0] match_after;    // by lane pop, then beat pop
  (* keep *) logic [1:0][1:0] behind_after;

  for (genvar i = 0; i < 3; i++) begin : g_eq_lane
    for (genvar j = 0; j < 3; j++) begin : g_eq_beat
      logic [TAG_BITS+1:0] order;
      assign order            = {own.bq[j].tag[TAG_BITS-1:0], own.bq[j].lane} - {own.win[i].tag[TAG_BITS-1:0], own.win[i].lane};
      assign eq_now[i][j]     = {own.win[i].tag, own.win[i].lane} == {own.bq[j].tag, own.bq[j].lane};
      assign behind_now[i][j] = order[TAG_BITS+1];
    end
  end

  logic [2:0][2:0] held;         // both slots were occupied and held one key
  logic [2:0][2:0] held_behind;  // both slots were occupied and the beat was behind

  for (genvar i = 0; i < 3; i++) begin : g_held_lane
    for (genvar j = 0; j < 3; j++) begin : g_held_beat
      assign held[i][j]        = loc.win_occ_q[i] && loc.bq_occ_q[j] && loc.pair_eq[i][j];
      assign held_behind[i][j] = loc.win_occ_q[i] && loc.bq_occ_q[j] && loc.pair_behind[i][j];
    end
  end

  for (genvar pe = 0; pe < 2; pe++) begin : g_after_lane
    for (genvar pb = 0; pb < 2; pb++) begin : g_after_beat
      assign match_after[pe][pb]  = loc.pop_lane_q ? (loc.pop_beat_q ? held[pe+1][pb+1] : held[pe+1][pb])
                                                   : (loc.pop_beat_q ? held[pe][pb+1] : held[pe][pb]);
      assign behind_after[pe][pb] = loc.pop_lane_q ? (loc.pop_beat_q ? held_behind[pe+1][pb+1] : held_behind[pe+1][pb])
                                                   : (loc.pop_beat_q ? held_behind[pe][pb+1] : held_behind[pe][pb]);
    end
  end

  // MISSING LANES
  // A lane may leave without a beat when the timeout scan below finds its command expired, or when the
  // classifier finds the head beat ahead of the head lane, which passes every lane in front of the beat's own.
  // The lane slots to mark are registered and moved on by that cycle's lane pop, and the marks enter the next
  // state only, so the marking stays two LUTs from registers and a marked lane retires two cycles later.
  logic [WIN_DEPTH-1:0]      skip_mark;
  logic [WIN_DEPTH-1:0]      scan_mark;
  logic [WIN_DEPTH-1:0]      mark_q;                 // lane slots to mark, a cycle ago
  logic [WIN_DEPTH-1:0]      mark_shift;             // the same after a lane pop
  logic [WIN_DEPTH-1:0]      mark;
  lane_ctl_t [WIN_DEPTH-1:0] win_marked;
  logic                      scan_expired;           // the scanned command expired, a cycle ago
  logic [WIN_DEPTH-1:0]      scan_hit;               // lane slots of its tag, a cycle ago
  logic [WIN_DEPTH-1:0]      scan_hit_shift;

  assign mark_shift     = {1'b0, mark_q[WIN_DEPTH-1:1]};
  assign scan_hit_shift = {1'b0, scan_hit[WIN_DEPTH-1:1]};

  for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_mark
    assign skip_mark[i]  = cls_next[0] && loc.past_beat[i:0] == '0;
    assign scan_mark[i]  = scan_expired && (loc.pop_lane_q ? scan_hit_shift[i] : scan_hit[i]);
    assign mark[i]       = own.win_occ[i] && (loc.pop_lane_q ? mark_shift[i] : mark_q[i]);
    always_comb begin
      win_marked[i]         = win[i];
      win_marked[i].leave   = win[i].leave || mark[i];
    end
  end

  // Free slots take the arriving lane or beat, and only the first free one is then counted
  lane_ctl_t [WIN_DEPTH-1:0] win_next;
  beat_ctl_t [BQ_DEPTH-1:0]  bq_next;
  lane_ctl_t [1:0]           head_after;   // slot 0 of the next cycle, by lane pop
  logic                      occ_stay;     // slot 0 holds a lane in the next cycle if nothing pops

  assign head_after[0] = v.win_occ[0] ? win[0] : arrive_key;
  assign head_after[1] = v.win_occ[1] ? win[1] : arrive_key;
  assign occ_stay      = v.win_occ[0] || arrive;

  for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_shift_lane
    if (i < WIN_DEPTH - 1) begin : g_inner
      assign win_next[i] = pop_entry ? (v.win_occ[i+1] ? win_marked[i+1] : arrive_key)
                                     : (v.win_occ[i] ? win_marked[i] : arrive_key);
    end else begin : g_last
      assign win_next[i] = (!pop_entry && v.win_occ[i]) ? win_marked[i] : arrive_key;
    end
  end

  for (genvar i = 0; i < BQ_DEPTH; i++) begin : g_shift_beat
    if (i < BQ_DEPTH - 1) begin : g_inner
      assign bq_next[i] = pop_beat ? (v.bq_occ[i+1] ? bq[i+1] : push_key)
                                   : (v.bq_occ[i] ? bq[i] : push_key);
    end else begin : g_last
      assign bq_next[i] = (!pop_beat && v.bq_occ[i]) ? bq[i] : push_key;
    end
  end

  // DECISION A CYCLE AHEAD
  // The flags of the next cycle are formed for each of the four pop outcomes from this cycle's state and
  // picked by the pops, so they follow the pops by one multiplexer and not by the whole decision.
  logic            pending_next;
  (* keep *) logic [1:0][1:0] give_up_after;
  (* keep *) logic [1:0][1:0] go_after;
  (* keep *) logic [1:0][1:0] take_after;
  (* keep *) logic            drop_after;   // with no pop, the only case in which the pair stays put

  // The tag map level comes from the registers of the read decision. A level that a read emptied in the
  // cycle before still counts through rd_pipe[0], and a read is decided only from a level or an entry counted
  // here, so the flag is the same as from the voted pointers. A beat without a lane is dropped only when
  // neither the flag of the cycle before nor an entry word now says a lane may come, which covers the flag
  // itself and keeps the read decision off the drop.
  logic pending_soon;

  assign pending_next = v.rd_pipe[TM_LATENCY-2:0] != '0 || ev_entry || tm_many_q || tm_one_q || entry_q;
  assign pending_soon = v.pending || event_q[3];
  assign steady_base  = have_b && !(arrive && !have_e);

  for (genvar pe = 0; pe < 2; pe++) begin : g_flag_lane
    for (genvar pb = 0; pb < 2; pb++) begin : g_flag_beat
      // A lane that waits for no beat has its leave flag set on arrival, so a marked lane goes the same way
      if (pe == 0 && pb == 0) begin : g_stay
        assign give_up_after[pe][pb] = head_after[pe].leave || (steady_base && cls_next[0]);
        assign go_after[pe][pb]      = head_after[pe].leave ||
                                       (head_after[pe].check && (match_after[pe][pb] || (steady_base && cls_next[0])));
      end else begin : g_pop
        assign give_up_after[pe][pb] = head_after[pe].leave;
        assign go_after[pe][pb]      = head_after[pe].leave || (head_after[pe].check && match_after[pe][pb]);
      end
      assign take_after[pe][pb] = head_after[pe].check && match_after[pe][pb];
    end
  end

  assign drop_after = ((head_after[0].check && !match_after[0][0]) || (!occ_stay && !pending_soon)) &&
                      steady_base && (cls_next[1] || cls_next[2]);

  // HEAD CODE WORDS
  // The words at the store heads are registered here in the cycle of the decision, so the corrections run
  // from this copy's own registers. The time word is that of the lane being scanned.
  logic [TIME_CODE_BITS-1:0] time_word;
  logic [LANE_CODE_BITS-1:0] lane_word;
  logic [BEAT_CODE_BITS-1:0] beat_word;

  always_ff @(posedge clk) begin
    time_word <= time_code;
    lane_word <= lane_code;
    beat_word <= beat_code;
  end

  // TIMEOUT SCAN
  // The oldest lane that waits for its beat and is not yet marked is looked up in the time store every
  // cycle. Every lane of a command carries the time its beat 0 reached the pins, so once that lane has
  // expired the whole command is marked by its tag, and the next command is scanned. A lane that left or was
  // replaced meanwhile can only bring a later issue time, which never marks too early.
  logic                 scan_found;
  logic [3:1]           scan_valid;
  logic [TAG_BITS-1:0]  scan_tag [1:3];
  logic [TIME_BITS-1:0] time_data;
  logic [TIME_BITS-1:0] head_time;          // issue time of the scanned lane
  logic [TIME_BITS-1:0] threshold;          // latest issue time that has expired
  logic                 expired_now;

  logic [WIN_DEPTH-1:0] scan_candidate;
  logic [TAG_BITS-1:0]  slot_tag [WIN_DEPTH];
  logic [WIN_DEPTH-1:0] arrive_slot;                // first free lane slot
  logic [WIN_DEPTH-1:0] arrive_mark;
  logic [TIME_BITS-1:0] arrive_threshold;
  logic [TIME_BITS-1:0] arrive_margin;
  logic                 arrive_expired;
  logic [WIN_DEPTH-1:0] tag_hit;
  logic [WIN_DEPTH-1:0] past_beat_now;
  logic [TAG_BITS+1:0]  tag_ahead [WIN_DEPTH];    // lane - head beat, as {tag, lane}

  // A lane that arrives after its command has expired is marked like a scanned one, because the window fills
  // only as lanes leave it and the scan would otherwise fall behind a run of expired commands. Its threshold
  // is the scan's, moved so that both mark a lane in the same cycle.
  always_ff @(posedge clk) arrive_threshold <= v.now - timeout - TIME_BITS'(TIMEOUT_SLACK + 1);

  assign arrive_margin  = arrive_threshold - tm_issue_time;
  assign arrive_expired = arrive && entry_good && !tm_no_response && !arrive_margin[TIME_BITS-1];

  // While the head beat stays ahead of the head lane, every lane that arrives in front of it is marked as
  // well, so a long run of missing lanes leaves one per cycle and not one window at a time. The order is
  // registered with the lane's slot and the mark follows a cycle later, which keeps the compare off the marks.
  logic [TAG_BITS+1:0]  arrive_ahead;       // arriving lane - head beat, as {tag, lane}
  logic                 arrive_before;
  logic                 skip_on;            // the head beat was found ahead of the head lane
  logic                 before_q;           // the lane that arrived in the cycle before came before the head beat
  logic [WIN_DEPTH-1:0] before_slot_q;
  logic [WIN_DEPTH-1:0] arrive_skip_mark;

  // Tags in flight span less than half the tag range, and the marks count only while the head beat is between
  // the head lane and the next tag, so the sign of the difference without the rounds orders the lanes
  assign arrive_ahead     = {tm_tag[TAG_BITS-1:0], tm_lane} - {own.bq[0].tag[TAG_BITS-1:0], own.bq[0].lane};
  assign arrive_before    = arrive && arrive_ahead[TAG_BITS+1];
  assign arrive_mark      = arrive_expired ? arrive_slot : '0;
  assign arrive_skip_mark = before_q && skip_on ?
                            (loc.pop_lane_q ? {1'b0, before_slot_q[WIN_DEPTH-1:1]} : before_slot_q) : '0;

  always_ff @(posedge clk) begin
    before_q      <= arrive_before;
    before_slot_q <= arrive_slot;
  end

  for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_slot
    if (i == 0) begin : g_first
      assign arrive_slot[i] = !own.win_occ[i];
    end else begin : g_next
      assign arrive_slot[i] = !own.win_occ[i] && own.win_occ[i-1];
    end
    assign scan_candidate[i] = own.win_occ[i] && own.win[i].check && !own.win[i].leave;
    assign slot_tag[i]       = own.win[i].tag[TAG_BITS-1:0];
    assign tag_hit[i]        = own.win_occ[i] && slot_tag[i] == scan_tag[3];
    assign tag_ahead[i]      = {slot_tag[i], own.win[i].lane} - {own.bq[0].tag[TAG_BITS-1:0], own.bq[0].lane};
    assign past_beat_now[i]  = own.win_occ[i] ? !tag_ahead[i][TAG_BITS+1] : !(arrive_slot[i] && arrive_before);
  end

  // The oldest candidate is picked by a tree of two-way selects, the lower slot first, so its slot and tag pass
  // three select levels after the candidate flags. With no candidate they are don't-care.
  logic [3:0]                pick_any;
  logic [3:0][2:0]           pick_slot;
  logic [3:0][TAG_BITS-1:0]  pick_tag;
  logic [1:0]                pair_any;
  logic [1:0][2:0]           pair_slot;
  logic [1:0][TAG_BITS-1:0]  pair_tag;
  logic [2:0]                first_slot;
  logic [TAG_BITS-1:0]       first_tag;

  for (genvar p = 0; p < 4; p++) begin : g_pick
    assign pick_any[p]  = scan_candidate[2*p] || scan_candidate[2*p+1];
    assign pick_slot[p] = scan_candidate[2*p] ? own.win_head + 3'(2*p) : own.win_head + 3'(2*p+1);
    assign pick_tag[p]  = scan_candidate[2*p] ? slot_tag[2*p] : slot_tag[2*p+1];
  end

  for (genvar q = 0; q < 2; q++) begin : g_pair
    assign pair_any[q]  = pick_any[2*q] || pick_any[2*q+1];
    assign pair_slot[q] = pick_any[2*q] ? pick_slot[2*q] : pick_slot[2*q+1];
    assign pair_tag[q]  = pick_any[2*q] ? pick_tag[2*q] : pick_tag[2*q+1];
  end

  assign first_slot = pair_any[0] ? pair_slot[0] : pair_slot[1];
  assign first_tag  = pair_any[0] ? pair_tag[0] : pair_tag[1];
  assign scan_found = pair_any[0] || pair_any[1];

  secded_dec #(.DW(TIME_BITS)) u_time_dec (.code(time_word), .data(time_data), .corrected(), .uncorrectable());

  // The threshold runs TIMEOUT_SLACK cycles behind, because the lanes of a command are marked together and
  // the beat of lane 3 reaches the tracker three cycles after that of lane 0
  always_ff @(posedge clk) begin
    scan_slot    <= first_slot;
    scan_tag[1]  <= first_tag;
    scan_tag[2]  <= scan_tag[1];
    scan_tag[3]  <= scan_tag[2];
    head_time    <= time_data;
    threshold    <= v.now - timeout - TIME_BITS'(TIMEOUT_SLACK);
  end

  logic [TIME_BITS-1:0] margin;

  assign margin      = threshold - head_time;
  assign expired_now = scan_valid[3] && !margin[TIME_BITS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid   <= '0;
      scan_expired <= 1'b0;
      mark_q       <= '0;
      skip_on      <= 1'b0;
    end else begin
      scan_valid   <= {scan_valid[2:1], scan_found};
      scan_expired <= expired_now;
      mark_q       <= skip_mark | scan_mark | arrive_mark | arrive_skip_mark;
      skip_on      <= (skip_on || cls_next[0]) && !pop_beat;
    end
    scan_hit <= tag_hit;
  end

  // NEXT STATE
  function automatic logic [2:0] gray_step(input logic [2:0] g);
    logic [2:0] bin;
    bin = {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]} + 1'b1;
    return bin ^ (bin >> 1);
  endfunction

  always_comb begin
    n          = v;
    n.now      = v.now + 1'b1;
    n.wp       = v.wp + TAGMAP_AW'(ev_entry);
    n.rp       = v.rp + TAGMAP_AW'(tm_decide);
    n.next_tag = v.next_tag + TAG_SEQ_BITS'(ev_tag);
    n.rd_pipe  = {v.rd_pipe[TM_LATENCY-2:0], tm_decide};
    n.pending  = pending_next;

    // The credit count is kept in Gray code and steps once per cycle at most, so the packer can
    // synchronize the register outputs directly
    n.credit_owed = v.credit_owed + ev_credit;
    if (v.credit_owed != 2'd0 || ev_credit != 2'd0) begin
      n.credit      = gray_step(v.credit);
      n.credit_owed = v.credit_owed + ev_credit - 1'b1;
    end

    n.win        = win_next;
    n.bq         = bq_next;
    n.win_head   = v.win_head + 3'(pop_entry);
    n.win_tail   = v.win_tail + 3'(arrive);
    n.bq_tail    = v.bq_tail + 3'(beat_push);
    n.win_occ    = occ_step(v.win_occ, arrive, pop_entry);
    n.win_used   = occ_step(v.win_used, tm_decide, pop_entry);
    n.bq_head    = v.bq_head + 3'(pop_beat);
    n.bq_occ     = occ_step(v.bq_occ, beat_push, pop_beat);
    n.match      = pop_entry ? (pop_beat ? match_after[1][1] : match_after[1][0])
                           : (pop_beat ? match_after[0][1] : match_after[0][0]);
    n.go_ready   = 1'b0;      // kept in the extension state
    n.take_ready = 1'b0;
    n.drop_ready = !pop_entry && !pop_beat && drop_after;

    // The heads stay put when nothing pops and no lane arrives into an empty window
    steady   = steady_base && !pop_beat && !pop_entry;
    n.cls    = cls_next;
    n.cls_ok = steady;

    n.give_up = pop_entry ? (pop_beat ? give_up_after[1][1] : give_up_after[1][0])
                        : (pop_beat ? give_up_after[0][1] : give_up_after[0][0]);
  end

  // The go and take flags of the next head lane, split by its last flag
  logic [1:0][1:0] go_free_after;
  logic [1:0][1:0] go_last_after;
  logic [1:0][1:0] take_free_after;
  logic [1:0][1:0] take_last_after;
  logic [1:0][1:0] beat_free_after;

  for (genvar pe = 0; pe < 2; pe++) begin : g_split_lane
    for (genvar pb = 0; pb < 2; pb++) begin : g_split_beat
      assign go_free_after[pe][pb]   = go_after[pe][pb] && !head_after[pe].last;
      assign go_last_after[pe][pb]   = go_after[pe][pb] && head_after[pe].last;
      assign take_free_after[pe][pb] = take_after[pe][pb] && !head_after[pe].last;
      assign take_last_after[pe][pb] = take_after[pe][pb] && head_after[pe].last;
      assign beat_free_after[pe][pb] = take_free_after[pe][pb] || behind_after[pe][pb];
    end
  end

  always_comb begin
    ex_next           = ex;
    ex_next.go_free   = pop_entry ? (pop_beat ? go_free_after[1][1] : go_free_after[1][0])
                                 : (pop_beat ? go_free_after[0][1] : go_free_after[0][0]);
    ex_next.go_last   = pop_entry ? (pop_beat ? go_last_after[1][1] : go_last_after[1][0])
                                 : (pop_beat ? go_last_after[0][1] : go_last_after[0][0]);
    ex_next.take_free = pop_entry ? (pop_beat ? take_free_after[1][1] : take_free_after[1][0])
                                 : (pop_beat ? take_free_after[0][1] : take_free_after[0][0]);
    ex_next.take_last = pop_entry ? (pop_beat ? take_last_after[1][1] : take_last_after[1][0])
                                 : (pop_beat ? take_last_after[0][1] : take_last_after[0][0]);
    ex_next.beat_free = pop_entry ? (pop_beat ? beat_free_after[1][1] : beat_free_after[1][0])
                                 : (pop_beat ? beat_free_after[0][1] : beat_free_after[0][0]);
    ex_next.wp        = ex.wp + (OVF_AW+1)'(beat_stash);
    ex_next.rp        = ex.rp + (OVF_AW+1)'(ovf_read);
    ex_next.rd_pipe   = {ex.rd_pipe[OVF_LATENCY-2:0], ovf_read};
    ex_next.bq_used   = occ_step(ex.bq_used, beat_direct || ovf_read, pop_beat);
  end

  always_comb begin
    loc_next.pair_eq    = eq_now;
    loc_next.pair_behind = behind_now;
    loc_next.pop_lane_q = pop_entry;
    loc_next.pop_beat_q = pop_beat;
    loc_next.win_occ_q  = v.win_occ[2:0];
    loc_next.bq_occ_q   = v.bq_occ[2:0];
    loc_next.cls_stage  = {steady, have_e, bq[0].lane > e.lane, dtag == '0, dtag[TAG_SEQ_BITS-1], dtag < span};
    loc_next.past_beat  = past_beat_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '0;
      loc     <= '0;
    end else begin
      state_q <= n;
      loc     <= loc_next;
    end
  end

  // LANE STORE WRITE
  // The slot of the lane that arrives in the next cycle is registered one-hot, so the store's enables are a
  // vote from registers
  always_ff @(posedge clk) begin
    if (rst) lane_slot_we <= '0;
    else     lane_slot_we <= v.rd_pipe[TM_LATENCY-2] ? WIN_DEPTH'(1) << (v.win_tail + 3'(arrive)) : '0;
  end

  // BEAT STORE WRITE
  // A beat is written into its store slot a cycle after its push and read no earlier than two cycles after it
  always_ff @(posedge clk) begin
    if (rst) beat_we <= 1'b0;
    else     beat_we <= beat_push;
    beat_slot <= v.bq_tail;
  end

  // RESPONSE WORD
  // The decision is registered with the head words, the words are corrected into registers a cycle later,
  // and the response word and its parity are formed in the third cycle. The unit takes the voted output
  // registers without a stage of its own, so the write and the completion leave as many cycles after the
  // decision as before the words were held once.
  logic       dec_write;
  logic       dec_last;
  logic       dec_take_beat;
  logic       dec_no_response;
  logic       out_write;
  logic       out_last;
  logic       out_take_beat;
  logic       out_no_response;
  resp_word_t word;
  lane_data_t lane_now;
  beat_data_t beat_now;
  logic       lane_uncorr_now;
  logic       beat_uncorr_now;
  lane_data_t d;
  beat_data_t bd;
  logic       lane_uncorr;
  logic       beat_uncorr;

  secded_dec #(.DW($bits(lane_data_t))) u_lane_dec (.code(lane_word), .data(lane_now), .corrected(),
                                                    .uncorrectable(lane_uncorr_now));
  secded_dec #(.DW($bits(beat_data_t))) u_beat_dec (.code(beat_word), .data(beat_now), .corrected(),
                                                    .uncorrectable(beat_uncorr_now));

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_write <= 1'b0;
      dec_last  <= 1'b0;
      out_write <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      dec_write <= write_lane && !e.bad;
      dec_last  <= write_lane && e.last;
      out_write <= dec_write;
      out_last  <= dec_last;
    end
    dec_take_beat   <= take_beat;
    dec_no_response <= e.local_done;
    out_take_beat   <= dec_take_beat;
    out_no_response <= dec_no_response;
    d               <= lane_now;
    bd              <= beat_now;
    lane_uncorr     <= lane_uncorr_now;
    beat_uncorr     <= beat_uncorr_now;
  end

  // A store word with two bits in error is outside the single-upset model. Its lane still ends, with
  // ECC_ERROR status for lane data and TCAM_ERROR status for beat data.
  logic lane_bad;
  logic beat_bad_data;
  logic answer;         // a search lane with status OK
  logic written;        // a write lane with status OK or TCAM_ERROR

  assign lane_bad      = d.ecc_mark || lane_uncorr || out_no_response;
  assign beat_bad_data = bd.error || beat_uncorr || bd.write != d.is_write;
  assign answer        = !lane_bad && out_take_beat && !beat_bad_data && !d.is_write;
  assign written       = !lane_bad && out_take_beat && d.is_write;

  always_comb begin
    word.gen   = d.gen;
    word.hit   = answer && bd.hit;
    word.index = answer ? bd.index : written ? d.write_index : '0;
    if (lane_bad)            word.lane_status = LS_ECC_ERROR;
    else if (!out_take_beat) word.lane_status = LS_TIMEOUT;
    else if (beat_bad_data)  word.lane_status = LS_TCAM_ERROR;
    else                     word.lane_status = LS_OK;
  end

  // OUTPUTS
  assign tm_wp       = v.wp + TAGMAP_AW'(ev_entry);
  assign next_tag    = v.next_tag + TAG_SEQ_BITS'(ev_tag);
  assign now         = v.now;
  assign credit_gray = state_q[2:0];

  // Lanes and tags in flight stay below what the tag map and the tag distance compare can hold. The
  // room is four registers late and judged when a frame starts, up to three commands before their lanes
  // are counted, which the margins of sixteen lanes and of the tag window absorb. The room is worked out from
  // this copy's own registers, because the output vote masks a wrong answer from one copy.
  logic [TAGMAP_AW-1:0] wp_q;
  logic [TAGMAP_AW-1:0] rp_q;
  logic [3:0]           window_q;     // lanes read from the tag map and not yet retired
  logic                 have_e_q;
  logic [TAG_BITS-1:0]  next_tag_q;
  logic [TAG_BITS-1:0]  head_tag_q;
  logic [TAGMAP_AW-1:0] outstanding_q;
  logic [TAG_BITS-1:0]  tags_out_q;

  always_ff @(posedge clk) begin
    wp_q          <= own.wp;
    rp_q          <= own.rp;
    window_q      <= win_count + ones(8'(own.rd_pipe));
    have_e_q      <= own.win_occ[0];
    next_tag_q    <= own.next_tag[TAG_BITS-1:0];
    head_tag_q    <= e.tag[TAG_BITS-1:0];
    outstanding_q <= wp_q - rp_q + TAGMAP_AW'(window_q);
    tags_out_q    <= have_e_q ? next_tag_q - head_tag_q : TAG_BITS'(wp_q - rp_q + TAGMAP_AW'(window_q));
    issue_room    <= !rst && outstanding_q < TAGMAP_AW'(2**TAGMAP_AW - 16) && tags_out_q < TAG_BITS'(LATE_WINDOW);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_we     <= 1'b0;
      cmp_valid <= 1'b0;
      events    <= '0;
    end else begin
      rb_we     <= out_write;
      cmp_valid <= out_last;
      events    <= {beat_stray, !ev_ok, beat_take && !beat_direct && !beat_stash, a_unexpected || drop_entry, a_timeout, a_late,
                    beat_bad};
    end
    rb_wdata.link        <= d.link;
    rb_wdata.context_id  <= d.context_id;
    rb_wdata.bank        <= d.seg;
    rb_wdata.word        <= word;
    rb_parity            <= ^{1'b1, d.link, d.context_id, d.seg, word};
    cmp_data.link        <= d.link;
    cmp_data.context_id  <= d.context_id;
    cmp_data.nseg_minus1 <= d.nseg_minus1;
    cmp_data.gen         <= d.gen;
    cmp_data.epoch       <= d.epoch;
    cmp_data.is_write    <= d.is_write;
    cmp_pairs            <= d.pairs;
    cmp_parity           <= ^{1'b1, d.link, d.context_id, d.nseg_minus1, d.gen, d.epoch, d.is_write, d.pairs};
  end

  // The parity bits are formed with the words and registered beside them, because the unit passes the voted
  // registers straight to the response buffer's and the splitter's checks.

  // VOTER MISMATCHES OF THIS COPY
  // The reset mismatch and the OR of the chunk flags are registered on their own, so the reset vote, which
  // reads the other copies' synchronizers, and the wide OR stay off the counter's enable.
  logic rst_mismatch_q;
  logic mismatch_seen;

  always_ff @(posedge clk) begin
    rst_mismatch_q <= rst_mismatch;
    mismatch_seen  <= chunk_mismatch_q != '0 || rst_mismatch_q || ex_mismatch_q != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) mismatch_count <= '0;
    else if (mismatch_seen && mismatch_count != 16'hFFFF)
      mismatch_count <= mismatch_count + 1'b1;
  end

  // Zero as after configuration
  initial begin
    before_q      = '0;
    loc           = '0;
    state_q       = '0;
    before_slot_q = '0;
    beat_from_ovf = '0;
    beat_slot     = '0;
    land_key      = '0;
    ex_mismatch_q = '0;
    ovf_busy_q    = '0;
    ovf_full_q    = '0;
    ovf_key_word  = '0;
    ovf_round_word = '0;
    ovf_round     = '0;
    beat_stray    = '0;
    issued_q      = '0;
    key_round     = '0;
    ovf_many_q    = '0;
    ovf_one_q     = '0;
    ovf_raddr     = '0;
    ovf_waddr     = '0;
    raddr_q       = '0;
    rst           = '0;
    scan_slot     = '0;
    scan_tag[1]   = '0;
    scan_tag[2]   = '0;
    scan_tag[3]   = '0;
    issue_room = '0;
    rb_wdata = '0;
    rb_parity = '0;
    cmp_data = '0;
    cmp_pairs = '0;
    cmp_parity = '0;
    arrive_threshold = '0;
    bd               = '0;
    beat_bad         = '0;
    beat_key         = '0;
    beat_take        = '0;
    beat_uncorr      = '0;
    beat_word        = '0;
    chunk_mismatch_q = '0;
    d                = '0;
    dec_no_response  = '0;
    dec_take_beat    = '0;
    entry_q          = '0;
    event_q          = '0;
    have_e_q         = '0;
    head_tag_q       = '0;
    head_time        = '0;
    lane_uncorr      = '0;
    lane_word        = '0;
    mismatch_seen    = '0;
    next_tag_q       = '0;
    out_no_response  = '0;
    out_take_beat    = '0;
    outstanding_q    = '0;
    ready            = '0;
    rp_q             = '0;
    rst_mismatch_q   = '0;
    scan_hit         = '0;
    tags_out_q       = '0;
    threshold        = '0;
    time_word        = '0;
    tm_many_q        = '0;
    tm_one_q         = '0;
    window_q         = '0;
    wp_q             = '0;
  end

endmodule
