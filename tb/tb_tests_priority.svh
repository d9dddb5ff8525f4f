// PRIORITY CLASS

// DIRECTED PRIORITY SEARCHES
// Directed priority searches use contexts 3584 to 3839 of each link. The generator is kept below them and the
// spare contexts of the shared tests lie above them.
localparam int PRIO_CTX_FIRST = 3584;
localparam int PRIO_CTX_COUNT = 256;

int prio_ctx_next [0:1] = '{0, 0};
int prio_ctx_sent [0:1][0:PRIO_CTX_COUNT-1];

initial for (int l = 0; l < 2; l++) for (int i = 0; i < PRIO_CTX_COUNT; i++) prio_ctx_sent[l][i] = 0;

task automatic prio_keep_pool();
`ifdef TB_DPI
  kt_set_context_pool(h, 0, 0, PRIO_CTX_FIRST, 1);
  kt_set_context_pool(h, 1, 0, PRIO_CTX_FIRST, 1);
`endif
endtask

// Next context of the range with no request outstanding, -1 if none
function automatic int prio_ctx(input int l);
  int c;
  for (int i = 0; i < PRIO_CTX_COUNT; i++) begin
    c = PRIO_CTX_FIRST + prio_ctx_next[l];
    prio_ctx_next[l] = (prio_ctx_next[l] + 1) % PRIO_CTX_COUNT;
    if (results_on(l, c) >= prio_ctx_sent[l][c - PRIO_CTX_FIRST]) return c;
  end
  return -1;
endfunction

function automatic bit credit_room(input int l);
  int used;
  used = l == 0 ? (u_proc_a.sent_requests - u_proc_a.freed_seen) & 4095
                : (u_proc_b.sent_requests - u_proc_b.freed_seen) & 4095;
  return used < 500;
endfunction

// Random keys, so that no two lanes in flight share a key and the waits match their requests
function automatic logic [319:0] random_keys();
  return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
endfunction

// A search of nseg segments without pairs on a context of its own, normal or priority. Returns its context, or
// -1 when the processor has no credit or context for it.
task automatic push_search(input int l, input int nseg, input bit prio, output int c);
  logic [PKT_BITS-1:0] w;
  int p;
  c = -1;
  p = profile_with(l, nseg);
  if (p < 0 || !credit_room(l)) return;
  if (prio) begin
    c = prio_ctx(l);
    if (c < 0) return;
    prio_ctx_sent[l][c - PRIO_CTX_FIRST]++;
    w = with_priority(build_search(c, p, nseg, random_keys()));
  end else begin
    c = new_ctx(l) % PRIO_CTX_FIRST;
    w = build_search(c, p, nseg, random_keys());
  end
  push_on(l, w, search_words(nseg));
endtask

// Directed normal searches of nseg segments at line rate on one link while line_on[l] is set, contexts counting
// up below the priority range. The generator must be idle on that link.
bit line_on [0:1] = '{0, 0};

task automatic line_pusher(input int l, input int nseg);
  int c;
  fork
    begin
      while (line_on[l]) begin
        if (l == 0) @(u_proc_a.u_send.word_done);
        else        @(u_proc_b.u_send.word_done);
        if ((l == 0 ? u_proc_a.u_send.wq.size() : u_proc_b.u_send.wq.size()) <= 1) push_search(l, nseg, 1'b0, c);
      end
    end
  join_none
endtask

// RESULTS OF THE CLASS
function automatic longint prio_status(input int l, input int status);
  return l == 0 ? u_proc_a.prio_status_count[status] : u_proc_b.prio_status_count[status];
endfunction

function automatic longint prio_results(input int l);
  longint n;
  n = 0;
  for (int s = 0; s < 16; s++) n += prio_status(l, s);
  return n;
endfunction

function automatic longint normal_busy(input int l);
  return proc_count(l, PC_BUSY) - prio_status(l, ST_BUSY);
endfunction

task automatic prio_summary(input string what);
  $display("%s: priority searches sent A %0d, B %0d; answered A %0d (OK %0d, BUSY %0d), B %0d (OK %0d, BUSY %0d); in-device max A %0d ns, B %0d ns",
           what, u_proc_a.prio_sent, u_proc_b.prio_sent, prio_results(0), prio_status(0, ST_OK),
           prio_status(0, ST_BUSY), prio_results(1), prio_status(1, ST_OK), prio_status(1, ST_BUSY),
           u_proc_a.prio_max_device_ns, u_proc_b.prio_max_device_ns);
  $display("%s: normal BUSY A %0d, B %0d; priority keys at beat 0 %0d, wait max %0d ns, mean %0d ns, from the pins max %0d ns",
           what, normal_busy(0), normal_busy(1), prio_wait_count, prio_wait_max_ns,
           prio_wait_count == 0 ? 0 : prio_wait_sum_ns / prio_wait_count, prio_pin_wait_max_ns);
  $display("%s: %0d priority admissions past a waiting normal head, %0d waiting heads BUSY with budget left, %0d of them after a priority admission",
           what, heads_passed, heads_busy_budget_left, heads_made_busy);
endtask

task automatic check_prio_waits(input string what);
  report(prio_wait_count > 0 && prio_wait_over == 0,
         $sformatf("%s: %0d priority keys reached beat 0 within %.0f ns of admission (max %0d ns, mean %0d ns, %0d over; from the pins max %0d ns)",
                   what, prio_wait_count, prio_wait_bound_ns, prio_wait_max_ns,
                   prio_wait_count == 0 ? 0 : prio_wait_sum_ns / prio_wait_count, prio_wait_over,
                   prio_pin_wait_max_ns));
endtask

task automatic check_prio_answered(input string what);
  longint sent;
  longint answered;
  sent = u_proc_a.prio_sent + u_proc_b.prio_sent;
  answered = prio_results(0) + prio_results(1);
  check(sent > 0 && answered == sent, $sformatf("%s: every priority search answered (%0d of %0d)", what, answered,
                                                 sent));
endtask

// Normal rate: results of normal requests against the normal requests sent, over the marked window
longint normal_sent_t0 [0:1];
longint normal_results_t0 [0:1];

task automatic mark_normal();
  normal_sent_t0[0] = u_proc_a.requests - u_proc_a.prio_sent;
  normal_sent_t0[1] = u_proc_b.requests - u_proc_b.prio_sent;
  normal_results_t0[0] = u_proc_a.results - prio_results(0);
  normal_results_t0[1] = u_proc_b.results - prio_results(1);
endtask

task automatic check_normal_rates(input string what, input real us, input real min_rate);
  real sent [0:1];
  real done [0:1];
  sent[0] = real'(u_proc_a.requests - u_proc_a.prio_sent - normal_sent_t0[0]) / us;
  sent[1] = real'(u_proc_b.requests - u_proc_b.prio_sent - normal_sent_t0[1]) / us;
  done[0] = real'(u_proc_a.results - prio_results(0) - normal_results_t0[0]) / us;
  done[1] = real'(u_proc_b.results - prio_results(1) - normal_results_t0[1]) / us;
  report(done[0] >= min_rate && done[1] >= min_rate && done[0] >= 0.98 * sent[0] && done[1] >= 0.98 * sent[1],
         $sformatf("%s: normal requests answered at %.2f and %.2f M/s against %.2f and %.2f M/s sent over %.0f us (bound %.1f M/s and 98%% of sent)",
                   what, done[0], done[1], sent[0], sent[1], us, min_rate));
endtask

// ADMISSION MONITOR OF THE CLASS
// Asks and answers are watched at the allocators' and packer's registers, as the copies see them after their
// votes. A priority search asks as a table write with lanes, and the answers of a link come in the order of its
// asks. A normal request that has asked stays in its link's line until it is granted or gets BUSY, so a request
// refused while it stood behind the head counts as waiting once the head leaves. The monitor keeps its own count
// of the priority searches pending, from their grants to the first beat 0 of their keys at the TCAM pins, and
// judges every priority refusal against it. The packer learns of a beat 0 through the credit count, some core
// cycles after the pins, so a search counts as pending for PRIO_LAG_NS more.
localparam int  PRIO_WINDOW = 75;        // core cycles of a rate token
localparam real PRIO_LAG_NS = 150.0;

longint prio_cycle = 0;
longint prio_grant_cycle[$];             // every priority grant, both links
longint prio_grant_ps[$];
longint prio_grants = 0;
longint prio_refusals = 0;
longint prio_refusals_unexplained = 0;
longint prio_asks = 0;
int     prio_grants_in_window_max = 0;
int     prio_full_seen = 0;
int     uncredited_at_grant_max = 0;
int     uncredited_max = 0;
bit     credits_watch = 0;
bit     charge_watch = 0;
longint charge_at_limit = 0;
int     charge_highest = 0;                // pending charge with a newly admitted normal request, quarter slots
int     entries_highest = 0;               // packer requests with it
bit     head_watch = 1;
longint heads_passed = 0;
longint heads_passed_budget = 0;                // with budget left in the link's last cycle
int     budget_seen [0:1] = '{0, 0};
longint heads_made_busy = 0;
longint heads_busy_budget_left = 0;
bit     head_waiting [0:1] = '{0, 0};             // a refused normal request of the line waits
bit     head_passed [0:1] = '{0, 0};
int     prio_busy_due [0:1] = '{0, 0};
longint head_wait_cycle [0:1] = '{-100, -100};  // last cycle with a normal head waiting
longint budget_spent_elsewhere = 0;             // budget cycles spent with no normal head waiting

`ifdef TB_HAS_PROBES
// Normal requests of a link that asked and were neither granted nor made BUSY, oldest first. A refused one
// asks again only from the head, and only once its previous answer is in. The allocator acts on a refusal from
// its registered answer, so an ask or a BUSY result seen in the cycle of a refusal or in the next was decided
// without it, and a refused head asks again or gets BUSY two cycles after its refusal at the earliest.
typedef struct packed {
  int     id;
  bit     refused;
  bit     asking;                                // an ask of it not answered yet
  longint refused_cycle;
} normal_ask_t;

normal_ask_t normal_line [0:1][$];
int          asks [0:1][$];                      // owner of each ask not answered yet, -1 for a priority search
int          normal_ids = 0;

function automatic void line_changed(input int l);
  bit any;
  any = 0;
  foreach (normal_line[l][i]) any |= normal_line[l][i].refused;
  if (any && !head_waiting[l]) head_passed[l] = 0;
  head_waiting[l] = any;
endfunction

function automatic bit head_refusal_known(input int l);
  return normal_line[l].size() > 0 && normal_line[l][0].refused && prio_cycle - normal_line[l][0].refused_cycle >= 2;
endfunction

function automatic int normal_ask(input int l);
  normal_ask_t entry;
  if (head_refusal_known(l) && !normal_line[l][0].asking) begin
    normal_line[l][0].asking = 1;
    return normal_line[l][0].id;
  end
  entry = '{id: normal_ids, refused: 0, asking: 1, refused_cycle: 0};
  normal_ids++;
  normal_line[l].push_back(entry);
  return entry.id;
endfunction

// Place of the answer's request in the line, -1 when it has left. A head that may not wait can get BUSY after
// the request behind it has asked, and that ask is then taken for the head's own. Its answer belongs to the
// request that is head by then.
function automatic int line_place(input int l, input int id);
  foreach (normal_line[l][i]) if (normal_line[l][i].id == id) return i;
  return -1;
endfunction

function automatic void normal_answer(input int l, input int id, input bit grant);
  int i;
  i = line_place(l, id);
  if (grant) begin
    if (i >= 0) normal_line[l].delete(i);
  end else if (i >= 0) begin
    normal_line[l][i].refused       = 1;
    normal_line[l][i].asking        = 0;
    normal_line[l][i].refused_cycle = prio_cycle;
  end else begin
    normal_ask_t entry;
    entry = '{id: id, refused: 1, asking: 0, refused_cycle: prio_cycle};
    normal_line[l].push_front(entry);
  end
  line_changed(l);
endfunction

function automatic int prio_pending_at(input longint t_ps);
  int at_pins;
  at_pins = 0;
  foreach (prio_at_pins_ps[i]) if (real'(prio_at_pins_ps[i]) <= real'(t_ps) - PRIO_LAG_NS * 1000.0) at_pins++;
  return int'(prio_grants) - at_pins - int'(prio_status(0, ST_FLUSH) + prio_status(1, ST_FLUSH));
endfunction

function automatic int grants_since(input longint first_cycle);
  int n;
  n = 0;
  foreach (prio_grant_cycle[i]) if (prio_grant_cycle[i] >= first_cycle) n++;
  return n;
endfunction

int packer_pending_recent [0:3];

task automatic prio_answer(input int l, input bit good, input bit grant);
  bit is_prio;
  int owner;
  if (asks[l].size() == 0) return;
  owner = asks[l].pop_front();
  is_prio = owner < 0;
  if (!good) return;
  if (is_prio && grant) begin
    prio_grants++;
    prio_grant_cycle.push_back(prio_cycle);
    prio_grant_ps.push_back(longint'(now_ps()));
    if (grants_since(prio_cycle - PRIO_WINDOW + 1) > prio_grants_in_window_max)
      prio_grants_in_window_max = grants_since(prio_cycle - PRIO_WINDOW + 1);
    if (credits_watch && int'(`P_PACKER_UNCREDITED) >= 5) prio_full_seen++;
    if (credits_watch && int'(`P_PACKER_UNCREDITED) > uncredited_at_grant_max)
      uncredited_at_grant_max = int'(`P_PACKER_UNCREDITED);
    if (head_watch && head_waiting[l]) begin
      heads_passed++;
      if (budget_seen[l] > 0) heads_passed_budget++;
      head_passed[l] = 1;
    end
  end else if (is_prio) begin
    bit tokens;
    bit reserve;
    bit full;
    prio_refusals++;
    prio_busy_due[l]++;
    // The window is taken one cycle wider than the rule, in the device's favour
    tokens = grants_since(prio_cycle - PRIO_WINDOW - 1) >= 2;
    reserve = prio_pending_at(longint'(now_ps())) >= 2;
    full = 0;
    for (int i = 0; i < 4; i++) full |= packer_pending_recent[i] >= 16;
    if (!(tokens || reserve || full)) begin
      prio_refusals_unexplained++;
      if (prio_refusals_unexplained <= 5)
        $display("[%0t] link %0d: priority search refused with %0d grants in the last %0d cycles, %0d pending, %0d requests in the packer",
                 $realtime, l, grants_since(prio_cycle - PRIO_WINDOW - 1), PRIO_WINDOW + 1,
                 prio_pending_at(longint'(now_ps())), packer_pending_recent[0]);
    end
  end else if (grant) begin
    normal_answer(l, owner, 1'b1);
    if (int'(`P_PACKER_PENDING) - int'(`P_PACKER_PRIO_PENDING) > entries_highest)
      entries_highest = int'(`P_PACKER_PENDING) - int'(`P_PACKER_PRIO_PENDING);
    if (charge_watch) begin
      int charge;
      charge = int'(`P_PACKER_CHARGE) + 4 * int'(`P_PACKER_UNCREDITED);
      if (charge > charge_highest) charge_highest = charge;
      if (charge >= 40) charge_at_limit++;
    end
  end else begin
    normal_answer(l, owner, 1'b0);
  end
endtask

initial begin : prio_admission_monitor
  logic ack;
  logic grant;
  int   wait_before [0:1];
  forever begin
    @(posedge `P_CORE_CLK);
    prio_cycle++;
    for (int i = 3; i > 0; i--) packer_pending_recent[i] = packer_pending_recent[i - 1];
    packer_pending_recent[0] = int'(`P_PACKER_PENDING);
    if (credits_watch && int'(`P_PACKER_UNCREDITED) > uncredited_max) uncredited_max = int'(`P_PACKER_UNCREDITED);
    if (`P_CORE_RST === 1'b1) begin
      for (int l = 0; l < 2; l++) begin
        asks[l].delete();
        normal_line[l].delete();
      end
      prio_grant_cycle.delete();
      prio_grant_ps.delete();
      prio_at_pins_ps.delete();
      prio_grants = 0;
      head_waiting = '{0, 0};
      prio_busy_due = '{0, 0};
      head_wait_cycle = '{-100, -100};
      continue;
    end
    for (int l = 0; l < 2; l++) begin
      // BUSY given by the allocator: a refused priority search first, then a waiting normal head
      if ((l == 0 ? `P_ALLOC_BUSY(0) : `P_ALLOC_BUSY(1)) === 1'b1) begin
        if (prio_busy_due[l] > 0) prio_busy_due[l]--;
        else if (head_refusal_known(l)) begin
          if (wait_before[l] != 0 || planted("head_budget")) begin
            heads_busy_budget_left++;
            if (head_passed[l]) begin
              heads_made_busy++;
              if (heads_made_busy <= 5)
                $display("[%0t] link %0d: waiting head made BUSY with %0d cycles of budget left after a priority admission behind it",
                         $realtime, l, wait_before[l]);
            end
          end
          void'(normal_line[l].pop_front());
          line_changed(l);
          head_passed[l] = 0;
        end
      end
      if (`MAJORITY(u_dut.adm_req_all[l]) === 1'b1) begin
        bit is_prio;
        is_prio = `MAJORITY(u_dut.adm_write_all[l]) && (`MAJORITY_BIT(u_dut.adm_lanes_all[l], 0) ||
                  `MAJORITY_BIT(u_dut.adm_lanes_all[l], 1) || `MAJORITY_BIT(u_dut.adm_lanes_all[l], 2));
        if (is_prio) begin
          prio_asks++;
          asks[l].push_back(-1);
        end else begin
          asks[l].push_back(normal_ask(l));
        end
      end

      // Asks and BUSY results seen with an answer were decided without it, so the answer is taken last
      ack = `MAJORITY_BIT(u_dut.adm_ack_copy, l);
      grant = `MAJORITY_BIT(u_dut.adm_grant_copy, l);
      if (ack === 1'b1) prio_answer(l, 1'b1, grant);

      // The budget is spent a cycle or two after the refusal is seen here, and for a cycle after the grant. A
      // flush empties it at once, which is no spending.
      if (head_waiting[l]) head_wait_cycle[l] = prio_cycle;
      begin
        int wait_now;
        wait_now = l == 0 ? int'(`P_ALLOC_WAIT_LEFT(0)) : int'(`P_ALLOC_WAIT_LEFT(1));
        if (wait_now == wait_before[l] - 1 && prio_cycle - head_wait_cycle[l] > 3) begin
          budget_spent_elsewhere++;
          if (budget_spent_elsewhere <= 5)
            $display("[%0t] link %0d: admission wait budget spent (%0d to %0d) with no normal head waiting", $realtime,
                     l, wait_before[l], wait_now);
        end
        wait_before[l] = wait_now;
        budget_seen[l] = wait_now;
      end
    end
  end
end
`endif

task automatic check_prio_refusals(input string what);
  report(budget_spent_elsewhere == 0,
         $sformatf("%s: no admission wait budget spent while no normal head waited (%0d cycles were)", what,
                   budget_spent_elsewhere));
  report(prio_refusals_unexplained == 0,
         $sformatf("%s: every priority refusal found two tokens taken, the reserve spent or the packer full (%0d of %0d did not)",
                   what, prio_refusals_unexplained, prio_refusals));
  report(prio_grants_in_window_max <= 2,
         $sformatf("%s: at most two priority admissions in any %0d core cycles (%0d at most, %0d admitted)", what,
                   PRIO_WINDOW, prio_grants_in_window_max, prio_grants));
endtask

// Every priority search sent asked the packer exactly once, so none waited and asked again
task automatic check_prio_asked_once(input string what);
  report(prio_asks == u_proc_a.prio_sent + u_proc_b.prio_sent,
         $sformatf("%s: %0d priority searches asked for admission %0d times", what,
                   u_proc_a.prio_sent + u_proc_b.prio_sent, prio_asks));
endtask

// REFERENCE LOAD
// 1% of the generated searches carry the priority bit on both links. Every result is checked by the model, the
// priority keys against their bound, the normal keys against 1 us, and the normal rates and in-device time as
// without the class.
task automatic test_prio_reference_load(input real default_us, input bit full);
  real us;
  need_probes("priority at the reference load");
  need_model("priority at the reference load");
  us = run_us > 0.0 ? run_us : default_us;
  u_tcam.record_lanes = 1;
  prio_share_ppm = 10000;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(2000.0);
  mark_normal();
  run_ns(us * 1000.0);
  check_normal_rates("priority at the reference load", us, full ? 11.5 : 10.5);
  wind_down();
  prio_summary("priority at the reference load");
`ifdef TB_DPI
  check(kt_count(h, -1, KT_CNT_PRIORITY) > 0 &&
        kt_count(h, -1, KT_CNT_PRIORITY) * 250 >= kt_count(h, -1, KT_CNT_SEARCHES),
        $sformatf("priority at the reference load: %0d of %0d searches had the priority bit",
                  kt_count(h, -1, KT_CNT_PRIORITY), kt_count(h, -1, KT_CNT_SEARCHES)));
`endif
  check_prio_answered("priority at the reference load");
  check_prio_asked_once("priority at the reference load");
  check_prio_refusals("priority at the reference load");
  check_prio_waits("priority at the reference load");
  check_key_waits("priority at the reference load, normal keys");
  check_device_time(3000);
  if (full) begin
    report(normal_busy(0) == 0 && normal_busy(1) == 0,
           $sformatf("priority at the reference load: no BUSY result to a normal request (A %0d, B %0d)",
                     normal_busy(0), normal_busy(1)));
  end
  final_checks();
endtask

// PRIORITY SEARCH AND A TABLE WRITE
// Key K hits an entry at index Y. A write then puts K at X < Y, behind a backlog of normal searches on both links.
// A priority search with K sent right after the write may overtake it and must give X or Y. One sent after the
// write's acknowledgement must give X. The rounds cover the write's own link and the other link, 80-bit and
// 160-bit entries.
task automatic test_prio_after_write_ack();
  logic [PKT_BITS-1:0] w;
  logic [159:0] d;
  logic [319:0] segs;
  logic [27:0] f;
  int lw;
  int ls;
  bit wide;
  int x;
  int y;
  int cw;
  int c1;
  int c2;
  int r0;
  int db;
  int shape;
  int early_old;
  int early_new;
  int early_bad;
  int late_bad;
  need_model("priority after a write acknowledgement");
  fault_setup();
  early_old = 0;
  early_new = 0;
  early_bad = 0;
  late_bad = 0;
  for (int round = 0; round < 16; round++) begin
    lw = round % 2;
    ls = (round / 2) % 2;
    wide = round >= 8;
    db = wide ? DB_W0 : DB_N0;
    shape = wide ? 2 : 0;
    x = 400 + 4 * round;
    y = x + 2;
    d = {rnd(), rnd(), rnd(), rnd(), rnd()};
    if (!wide) d[159:80] = '0;
    segs = '0;
    if (wide) segs[319:160] = d;
    else      segs[319:240] = d[79:0];

    // K at Y, acknowledged before the round starts
    w = build_write(new_ctx(lw), 0, wide, db, y, d, {160{1'b1}});
    push_on(lw, w, request_len(w[31:0]));
    wait_quiet(10.0);

    // backlog, the write of K at X, and a priority search with K at once
    for (int i = 0; i < 6; i++) begin
      push_shape(0, 5);
      push_shape(1, 5);
    end
    cw = new_ctx(lw);
    r0 = results_on(lw, cw);
    w = build_write(cw, 0, wide, db, x, d, {160{1'b1}});
    push_on(lw, w, request_len(w[31:0]));
    c1 = spare_ctx(ls);
    push_on(ls, with_priority(build_search(c1, shape, wide ? 2 : 1, segs)), search_words(wide ? 2 : 1));

    // a priority search with K as soon as the acknowledgement is in
    while (results_on(lw, cw) == r0) #10;
    c2 = spare_ctx(ls);
    push_on(ls, with_priority(build_search(c2, shape, wide ? 2 : 1, segs)), search_words(wide ? 2 : 1));
    wait_quiet(10.0);

    check(result_of(lw, cw)[19:18] == 2'(RES_WACK) && result_of(lw, cw)[5:2] == 4'(ST_OK),
          $sformatf("round %0d: write of link %0d acknowledged OK (%h)", round, lw, result_of(lw, cw)[19:0]));
    f = result_field(result_of(ls, c1), 0);
    if (result_of(ls, c1)[5:2] == 4'(ST_OK) && f == {4'b0001, 24'(y)}) early_old++;
    else if (result_of(ls, c1)[5:2] == 4'(ST_OK) && f == {4'b0001, 24'(x)}) early_new++;
    else begin
      early_bad++;
      $display("[%0t] round %0d: priority search sent before the acknowledgement gave %h", $realtime, round,
               result_of(ls, c1)[19:0]);
    end
    f = result_field(result_of(ls, c2), 0);
    if (!(result_of(ls, c2)[5:2] == 4'(ST_OK) && f == {4'b0001, 24'(x)})) begin
      late_bad++;
      $display("[%0t] round %0d: priority search sent after the acknowledgement gave %h, field %h, expected index %0d",
               $realtime, round, result_of(ls, c2)[19:0], f, x);
    end
  end
  report(early_bad == 0, $sformatf("priority after write: searches sent before the acknowledgement saw the old entry %0d times and the new one %0d times, neither %0d times",
                                   early_old, early_new, early_bad));
  report(late_bad == 0, $sformatf("priority after write: 16 searches sent after the acknowledgement saw the new entry (%0d did not)",
                                  late_bad));
  check_prio_answered("priority after write");
  wind_down();
  final_checks();
endtask

// PRIORITY COMMANDS AT THEIR HIGHEST RATE OVERTAKING NORMAL REQUESTS
// Normal requests keep the charge at the normal limit while priority searches arrive at the highest admitted rate,
// three every microsecond, the third beyond the two tokens. Four-segment searches at line rate on both links come
// first, then one-segment searches at line rate on both links with every priority search on link A, whose result
// queue then holds both classes. Every normal key must reach beat 0 within 1 us of admission and every result must
// leave within 3 us.
task automatic prio_max_rate(input real ns, input int links);
  int c;
  real t0;
  int k;
  t0 = now_ns();
  k = 0;
  while (now_ns() - t0 < ns) begin
    for (int i = 0; i < 3; i++) begin
      push_search(links == 2 ? (k + i) % 2 : links, 4, 1'b1, c);
      if (c < 0) $display("[%0t] no credit or context for a priority search", $realtime);
    end
    k++;
    #1000;
  end
endtask

task automatic test_prio_burst_behind_normal();
  longint busy0;
  need_probes("priority burst behind normal requests");
  need_model("priority burst behind normal requests");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(3);
  prio_keep_pool();
  mark_rates();
  traffic(1);
  run_ns(2000.0);
  charge_watch = 1;
  prio_max_rate(run_us > 0.0 ? run_us * 500.0 : 8000.0, 2);

  // one-segment searches from here on
  set_sending(0, 0.0);
  set_sending(1, 0.0);
  wait_sender_empty(0);
  wait_sender_empty(1);
  line_on[0] = 1;
  line_on[1] = 1;
  line_pusher(0, 1);
  line_pusher(1, 1);
  run_ns(2000.0);
  prio_max_rate(run_us > 0.0 ? run_us * 500.0 : 8000.0, 0);
  line_on[0] = 0;
  line_on[1] = 0;
  charge_watch = 0;
  wind_down();
  prio_summary("priority burst");
  report(charge_at_limit > 0 && charge_highest <= 44,
         $sformatf("priority burst: %0d normal admissions left the charge within a slot of the normal limit of 44 quarter slots and none above it (highest %0d)",
                   charge_at_limit, charge_highest));
  report(entries_highest <= 14, $sformatf("priority burst: normal admissions kept the packer's normal requests within 14 (%0d at most)",
                                          entries_highest));
  report(prio_grants_in_window_max == 2,
         $sformatf("priority burst: two priority searches admitted in some 75 core cycles and never more (%0d at most, %0d admitted)",
                   prio_grants_in_window_max, prio_grants));
  check_prio_answered("priority burst");
  check_prio_refusals("priority burst");
  check_prio_waits("priority burst");
  check_key_waits("priority burst, normal keys");
  check_device_time(3000);
  final_checks();
endtask

// ONE-SEGMENT OVERLOAD
// One-segment searches at line rate on both links fill the packer's normal entries long before the charge, and
// the wait budgets never refill. A priority search every 1.5 to 2.5 us, alternating links, finds its reserve and
// tokens free, so each must be admitted. Then, with the lines quiet and the TCAM held, four-segment searches fill
// the charge on one link, the next one waits at the head of its link with a full budget, and a priority search
// sent right behind it asks past it. That priority search must be admitted, and the waiting head must not get
// BUSY before its own budget is spent. The hold breaks every wait bound, so the waits are judged before it.
task automatic test_prio_one_segment_overload();
  int c;
  int n;
  int sent;
  int passed0;
  int rounds_passed;
  int prio_ok;
  need_probes("priority under one-segment overload");
  need_model("priority under one-segment overload");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(1);
  prio_keep_pool();
`ifdef TB_DPI
  kt_set_rate(h, 1, -1.0);
`endif
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  n = run_us > 0.0 ? int'(run_us / 2.0) : 12;
  sent = 0;
  for (int i = 0; i < n; i++) begin
    push_search(i % 2, 1 + int'(rnd() % 4), 1'b1, c);
    if (c >= 0) sent++;
    #(rnd_range(1500.0, 2500.0));
  end
  run_ns(2000.0);
  set_sending(0, 0.0);
  set_sending(1, 0.0);
  wait_quiet(10.0);
  report(sent == n && prio_status(0, ST_BUSY) + prio_status(1, ST_BUSY) == 0 &&
         prio_status(0, ST_OK) + prio_status(1, ST_OK) == longint'(n),
         $sformatf("one-segment overload: %0d priority searches with their reserve and tokens free all admitted (%0d sent, %0d OK, %0d BUSY)",
                   n, sent, prio_status(0, ST_OK) + prio_status(1, ST_OK), prio_status(0, ST_BUSY) + prio_status(1, ST_BUSY)));
  report(entries_highest == 14, $sformatf("one-segment overload: normal admissions filled the packer's normal requests to 14 and no further (%0d at most)",
                                          entries_highest));
  $display("one-segment overload: normal BUSY A %0d of %0d, B %0d of %0d", normal_busy(0), u_proc_a.results,
           normal_busy(1), u_proc_b.results);
  check_prio_waits("one-segment overload");
  check_key_waits("one-segment overload, normal keys");

  // a priority search behind a waiting head
  rounds_passed = 0;
  prio_ok = 0;
  for (int round = 0; round < 4; round++) begin
    int l;
    int cp;
    l = round % 2;
    #2000;
    reg_write(R_CONTROL, 32'h7);
    #300;
    passed0 = int'(heads_passed_budget);
    // Six commands wait at the held pins (24 quarter slots) and five more requests fill the normal limit of 44,
    // so the twelfth waits at the head with the priority search right behind it.
    for (int i = 0; i < 12; i++) push_search(l, 4, 1'b0, c);
    push_search(l, 1 + int'(rnd() % 4), 1'b1, cp);
    wait_sender_empty(l);
    #1500;
    if (int'(heads_passed_budget) > passed0) rounds_passed++;
    reg_write(R_CONTROL, 32'h6);
    wait_quiet(10.0);
    if (cp >= 0 && result_of(l, cp)[5:2] == 4'(ST_OK)) prio_ok++;
  end
  report(rounds_passed == 4 && prio_ok == 4,
         $sformatf("waiting heads: a priority search asked past a head that waited with budget left, and was admitted, in %0d and %0d of 4 rounds",
                   rounds_passed, prio_ok));
  report(heads_made_busy == 0,
         $sformatf("waiting heads: no waiting normal head got BUSY by a priority admission behind it (%0d did, %0d priority admissions past a waiting head, %0d heads BUSY with budget left)",
                   heads_made_busy, heads_passed, heads_busy_budget_left));
  wind_down();
  prio_summary("one-segment overload");
  check_prio_refusals("one-segment overload");
  check_prio_asked_once("one-segment overload");
  final_checks();
endtask

// RESERVE SPENT
// Bursts of priority searches beyond the two tokens, with normal searches going on at a third of the reference
// load on both links. Only two of each burst are admitted, and every normal search is admitted and meets its
// bound. Then, with the normal traffic stopped, the TCAM is held so that two admitted priority searches stay
// pending, and a third sent once their tokens are free again must get BUSY because the reserve is spent. Every
// priority search asks the packer once, so a refused one gets BUSY without waiting.
task automatic test_prio_reserve_spent();
  int c [0:7];
  int l [0:7];
  int ok;
  int busy;
  int bad_rounds;
  longint normal_busy0;
  logic [RES_BITS-1:0] r;
  need_probes("priority reserve spent");
  need_model("priority reserve spent");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(0);
  prio_keep_pool();
  mark_rates();
  traffic(1);
  // The rate changes only once the generator has started, whose schedule begins at the first request
  run_ns(500.0);
  set_sending(0, 4.0);
  set_sending(1, 4.0);
  run_ns(2000.0);
  normal_busy0 = normal_busy(0) + normal_busy(1);

  // Token bursts: six on link A, or three on each link, back to back or 150 ns apart. Spread over 750 ns, the
  // later ones come after the first two have left the pins, so only the tokens refuse them.
  bad_rounds = 0;
  for (int round = 0; round < 8; round++) begin
    for (int i = 0; i < 6; i++) begin
      l[i] = round % 2 == 0 ? 0 : i % 2;
      push_search(l[i], 1 + int'(rnd() % 4), 1'b1, c[i]);
      if (round >= 4) #150;
    end
    #4000;
    ok = 0;
    busy = 0;
    for (int i = 0; i < 6; i++) begin
      r = result_of(l[i], c[i]);
      if (c[i] >= 0 && results_on(l[i], c[i]) == prio_ctx_sent[l[i]][c[i] - PRIO_CTX_FIRST]) begin
        if (r[5:2] == 4'(ST_OK)) ok++;
        if (r[5:2] == 4'(ST_BUSY)) busy++;
      end
    end
    if (ok != 2 || busy != 4) begin
      bad_rounds++;
      $display("[%0t] burst %0d: %0d admitted and %0d BUSY of six priority searches", $realtime, round, ok, busy);
    end
  end
  report(bad_rounds == 0, $sformatf("reserve spent: exactly two of six priority searches admitted in each of 8 bursts (%0d bursts differ)",
                                    bad_rounds));
  report(normal_busy(0) + normal_busy(1) == normal_busy0,
         $sformatf("reserve spent: no normal request got BUSY during the bursts (%0d)",
                   normal_busy(0) + normal_busy(1) - normal_busy0));
  report(heads_made_busy == 0,
         $sformatf("reserve spent: no waiting normal head got BUSY by a priority admission behind it (%0d did, %0d heads passed)",
                   heads_made_busy, heads_passed));
  check_prio_waits("reserve spent, bursts");
  check_key_waits("reserve spent, bursts, normal keys");

  // The hold keeps every key beyond its bound, so the normal traffic stops and the waits are not judged
  set_sending(0, 0.0);
  set_sending(1, 0.0);
  wait_quiet(10.0);
  // reserve: two pending while the TCAM is held
  for (int round = 0; round < 2; round++) begin
    reg_write(R_CONTROL, 32'h7);
    #300;
    push_search(round, 4, 1'b1, c[0]);
    push_search(1 - round, 2, 1'b1, c[1]);
    #1500;
    push_search(round, 1, 1'b1, c[2]);
    #1500;
    r = result_of(round, c[2]);
    check(results_on(round, c[2]) == prio_ctx_sent[round][c[2] - PRIO_CTX_FIRST] && r[5:2] == 4'(ST_BUSY),
          $sformatf("reserve spent: with two priority searches pending and the tokens free, a third gets BUSY (%0d results, header %h)",
                    results_on(round, c[2]) - prio_ctx_sent[round][c[2] - PRIO_CTX_FIRST] + 1, r[19:0]));
    reg_write(R_CONTROL, 32'h6);
    #3000;
    check(result_of(round, c[0])[5:2] == 4'(ST_OK) && result_of(1 - round, c[1])[5:2] == 4'(ST_OK),
          $sformatf("reserve spent: the two pending priority searches answered OK after the hold (%h, %h)",
                    result_of(round, c[0])[19:0], result_of(1 - round, c[1])[19:0]));
  end
  wind_down();
  prio_summary("reserve spent");
  check_prio_asked_once("reserve spent");
  check_prio_refusals("reserve spent");
  final_checks();
endtask

// PRIORITY WAIT
// Priority searches of one to four segments, one every 1.2 to 2 us on alternating links, behind four-segment
// searches at line rate on both links, which keep five or six commands between the packer and the pins. They are
// timed from admission to beat 0 against the bound without table writes ahead, and then with writes mixed in
// against the bound with writes. Some of them must be admitted with at least five commands ahead at the pins, the
// case in which the bound counts all six credits.
task automatic test_prio_wait_bound();
  int c;
  int n;
  need_probes("priority wait");
  need_model("priority wait");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(6);
  prio_keep_pool();
  mark_rates();
  n = run_us > 0.0 ? int'(run_us / 3.2) : 12;
  for (int phase = 0; phase < 2; phase++) begin
    prio_wait_bound_ns = phase == 0 ? 633.0 : 713.0;
    line_on[0] = 1;
    line_on[1] = 1;
    line_pusher(0, 4);
    line_pusher(1, 4);
    credits_watch = 1;
    run_ns(2000.0);
    for (int i = 0; i < n; i++) begin
      if (phase == 1) push_writes(2);
      push_search(i % 2, 1 + int'(rnd() % 4), 1'b1, c);
      #(rnd_range(1200.0, 2000.0));
    end
    line_on[0] = 0;
    line_on[1] = 0;
    wait_quiet(20.0);
    credits_watch = 0;
    check_prio_waits(phase == 0 ? "priority wait without writes" : "priority wait with writes");
    report(prio_full_seen > 0, $sformatf("priority wait: %0d priority admissions found five or six commands between the packer and the pins (%0d admissions, at most %0d at an admission and %0d at any time)",
                                        prio_full_seen, prio_grants, uncredited_at_grant_max, uncredited_max));
    prio_wait_count = 0;
    prio_wait_over = 0;
    prio_wait_max_ns = 0;
    prio_wait_sum_ns = 0;
    prio_full_seen = 0;
  end
  prio_summary("priority wait");
  check_prio_answered("priority wait");
  check_key_waits("priority wait, normal keys");
  wind_down();
  final_checks();
endtask

// Table writes of 80-bit entries on both links, to indices no search looks for
task automatic push_writes(input int count);
  logic [PKT_BITS-1:0] w;
  logic [159:0] d;
  for (int i = 0; i < count; i++) begin
    d = '0;
    d[79:0] = 80'({rnd(), rnd(), rnd()});
    w = build_write(new_ctx(i % 2) % PRIO_CTX_FIRST, 0, 1'b0, 1, 1000 + int'(rnd() % 1000), d, {160{1'b1}});
    push_on(i % 2, w, request_len(w[31:0]));
  end
endtask

// LINK LOSS
// Normal searches and one priority search of each link wait in the packer while the TCAM is held, and link A loses
// its framing. Its priority search is flushed like its normal ones, link B's is answered OK, and after the relock a
// priority search on link A is answered OK.
task automatic test_prio_link_loss_flush();
  int ca [0:3];
  int cb [0:3];
  int c;
  int flushed;
  int other_ok;
  need_probes("priority link loss");
  need_model("priority link loss");
  fault_setup();
  prio_keep_pool();
  for (int round = 0; round < 2; round++) begin
    reg_write(R_CONTROL, 32'h7);
    #300;
    for (int i = 0; i < 4; i++) begin
      push_search(i % 2, 1 + int'(rnd() % 4), 1'b0, c);
      push_search(0, 1 + int'(rnd() % 4), i == 0, ca[i]);
      push_search(1, 1 + int'(rnd() % 4), i == 1, cb[i]);
      #400;
    end
    wait_sender_empty(0);
    #500;
    framing_loss(0);
`ifdef TB_HAS_PROBES
    wait (`P_RX_IN_RESET(0) === 1'b1);
`endif
    reg_write(R_CONTROL, 32'h6);
    link_back(0);
    wait_quiet(20.0);
    flushed = 0;
    other_ok = 0;
    if (result_of(0, ca[0])[5:2] == 4'(ST_FLUSH) ||
        (result_of(0, ca[0])[5:2] == 4'(ST_LANE) && result_field(result_of(0, ca[0]), 0)[27:25] == 3'(LS_FLUSH)))
      flushed++;
    if (result_of(1, cb[1])[5:2] == 4'(ST_OK)) other_ok++;
    report(flushed == 1 && other_ok == 1,
           $sformatf("priority link loss round %0d: link A's pending priority search flushed (%h), link B's answered OK (%h)",
                     round, result_of(0, ca[0])[19:0], result_of(1, cb[1])[19:0]));
    push_control(0);
    push_search(0, 2, 1'b1, c);
    wait_quiet(10.0);
    check(c >= 0 && result_of(0, c)[5:2] == 4'(ST_OK),
          $sformatf("priority link loss round %0d: priority search on link A after the relock answered OK (%h)", round,
                    c < 0 ? 20'h0 : result_of(0, c)[19:0]));
  end
  check_prio_answered("priority link loss");
  wind_down();
  final_checks();
endtask

// RESETS
// The shared reset tests with every directed search of the priority class and priority searches of their own
// beside the reference load. Those come 1.2 to 2 us apart, alternating links, so they hold one token and one
// reserve slot at most and a directed priority search always finds its own free.
task automatic prio_reset_setup();
  u_tcam.record_lanes = 1;
  directed_prio = 1;
  prio_background = 1;
  fork
    begin
      int c;
      int k;
      k = 0;
      while (prio_background) begin
        #(rnd_range(1200.0, 2000.0));
        if (prio_background && u_proc_a.gen_on) begin
          push_search(k % 2, 1 + int'(rnd() % 4), 1'b1, c);
          k++;
        end
      end
    end
  join_none
endtask


`ifdef TB_HAS_FORCE
// The priority state of a packer copy and of an allocator copy is a register of its own, and the packer's window
// read carries the priority fields in a register beside it, so one bit of them is picked by its place.
localparam int PU_PACKER_STATE = $bits(packer_pkg::prio_state_t);
localparam int PU_PACKER_BITS  = PU_PACKER_STATE + $bits(packer_pkg::prio_read_t);
localparam int PU_ALLOC_BITS   = $bits(core_pkg::alloc_prio_t);

function automatic packer_pkg::prio_state_t packer_state_mask(input int b);
  packer_pkg::prio_state_t m;
  m = '0;
  if (b < PU_PACKER_STATE) m[b] = 1'b1;
  return m;
endfunction

function automatic packer_pkg::prio_read_t packer_read_mask(input int b);
  packer_pkg::prio_read_t m;
  m = '0;
  if (b >= PU_PACKER_STATE) m[b - PU_PACKER_STATE] = 1'b1;
  return m;
endfunction

function automatic core_pkg::alloc_prio_t alloc_state_mask(input int b);
  core_pkg::alloc_prio_t m;
  m = '0;
  m[b] = 1'b1;
  return m;
endfunction

int          pu_go = -1;                 // 3 x unit + copy, units: packer, allocator A, allocator B
int          pu_bit;
event        pu_done;

`define PRIO_UPSET_PACKER(N, Q) \
  always @(negedge Q.clk) \
    if (pu_go == (N)) begin \
      Q.prio_own <= Q.prio_own ^ packer_state_mask(pu_bit); \
      Q.pread_own <= Q.pread_own ^ packer_read_mask(pu_bit); \
      pu_go = -1; \
      ->pu_done; \
    end

`define PRIO_UPSET_ALLOC(N, Q) \
  always @(negedge Q.clk) \
    if (pu_go == (N)) begin \
      Q.prio_q <= Q.prio_q ^ alloc_state_mask(pu_bit); \
      pu_go = -1; \
      ->pu_done; \
    end

`PRIO_UPSET_PACKER(0, u_dut.u_packer.u_copy0)
`PRIO_UPSET_PACKER(1, u_dut.u_packer.u_copy1)
`PRIO_UPSET_PACKER(2, u_dut.u_packer.u_copy2)
`PRIO_UPSET_ALLOC(3, u_dut.g_link[0].u_req_core.u_alloc.u_copy0)
`PRIO_UPSET_ALLOC(4, u_dut.g_link[0].u_req_core.u_alloc.u_copy1)
`PRIO_UPSET_ALLOC(5, u_dut.g_link[0].u_req_core.u_alloc.u_copy2)
`PRIO_UPSET_ALLOC(6, u_dut.g_link[1].u_req_core.u_alloc.u_copy0)
`PRIO_UPSET_ALLOC(7, u_dut.g_link[1].u_req_core.u_alloc.u_copy1)
`PRIO_UPSET_ALLOC(8, u_dut.g_link[1].u_req_core.u_alloc.u_copy2)

function automatic bit packer_copies_agree();
  return u_dut.u_packer.u_copy0.state_own == u_dut.u_packer.u_copy1.state_own &&
         u_dut.u_packer.u_copy1.state_own == u_dut.u_packer.u_copy2.state_own &&
         u_dut.u_packer.u_copy0.read_own == u_dut.u_packer.u_copy1.read_own &&
         u_dut.u_packer.u_copy1.read_own == u_dut.u_packer.u_copy2.read_own &&
         u_dut.u_packer.u_copy0.prio_own == u_dut.u_packer.u_copy1.prio_own &&
         u_dut.u_packer.u_copy1.prio_own == u_dut.u_packer.u_copy2.prio_own &&
         u_dut.u_packer.u_copy0.pread_own == u_dut.u_packer.u_copy1.pread_own &&
         u_dut.u_packer.u_copy1.pread_own == u_dut.u_packer.u_copy2.pread_own;
endfunction

function automatic bit alloc_copies_agree(input int l);
  if (l == 0)
    return u_dut.g_link[0].u_req_core.u_alloc.u_copy0.state_q == u_dut.g_link[0].u_req_core.u_alloc.u_copy1.state_q &&
           u_dut.g_link[0].u_req_core.u_alloc.u_copy1.state_q == u_dut.g_link[0].u_req_core.u_alloc.u_copy2.state_q &&
           u_dut.g_link[0].u_req_core.u_alloc.u_copy0.prio_q == u_dut.g_link[0].u_req_core.u_alloc.u_copy1.prio_q &&
           u_dut.g_link[0].u_req_core.u_alloc.u_copy1.prio_q == u_dut.g_link[0].u_req_core.u_alloc.u_copy2.prio_q;
  return u_dut.g_link[1].u_req_core.u_alloc.u_copy0.state_q == u_dut.g_link[1].u_req_core.u_alloc.u_copy1.state_q &&
         u_dut.g_link[1].u_req_core.u_alloc.u_copy1.state_q == u_dut.g_link[1].u_req_core.u_alloc.u_copy2.state_q &&
         u_dut.g_link[1].u_req_core.u_alloc.u_copy0.prio_q == u_dut.g_link[1].u_req_core.u_alloc.u_copy1.prio_q &&
         u_dut.g_link[1].u_req_core.u_alloc.u_copy1.prio_q == u_dut.g_link[1].u_req_core.u_alloc.u_copy2.prio_q;
endfunction
`endif

task automatic prio_reset_close(input string what);
  prio_summary(what);
  check(u_proc_a.prio_sent > 4 && u_proc_b.prio_sent > 4 && prio_status(0, ST_OK) > 0 && prio_status(1, ST_OK) > 0,
        $sformatf("%s: priority searches sent on both links (%0d, %0d) and answered OK (%0d, %0d)", what,
                  u_proc_a.prio_sent, u_proc_b.prio_sent, prio_status(0, ST_OK), prio_status(1, ST_OK)));
  check_prio_refusals(what);
  check_prio_waits(what);
endtask

// UPSETS OF THE PRIORITY STATE
// One bit of the priority state of one copy of the packer or of an allocator is flipped at a time, at a falling
// edge, under the reference load with 5% priority searches and bursts of priority searches beyond the tokens. The
// flipped copy must differ from the others at once and agree with them again within five edges (two for an
// allocator, one decision round and its apply cycle for the packer), and every result
// must be what the model expects.
task automatic test_prio_upsets(input int count);
  int landed;
  int apart;
  int per_unit [3];
  int c;
  need_force("priority upsets");
  need_model("priority upsets");
  prio_share_ppm = 50000;
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(0);
  prio_keep_pool();
  mark_rates();
  traffic(1);
  run_ns(2000.0);
`ifdef TB_HAS_FORCE
  landed = 0;
  apart = 0;
  per_unit = '{0, 0, 0};
  for (int i = 0; i < count; i++) begin
    int unit;
    int copy;
    bit differs;
    #(rnd_range(100.0, 400.0));
    if (i % 16 == 0)
      for (int k = 0; k < 3; k++) push_search(k % 2, 1 + int'(rnd() % 4), 1'b1, c);
    unit = int'(rnd() % 3);
    copy = int'(rnd() % 3);
    pu_bit = unit == 0 ? int'(rnd() % PU_PACKER_BITS) : int'(rnd() % PU_ALLOC_BITS);
    pu_go = 3 * unit + copy;
    @(pu_done);
    #0.1;
    differs = unit == 0 ? !packer_copies_agree() : !alloc_copies_agree(unit - 1);
    if (differs) landed++;
    per_unit[unit]++;
    if (unit == 0) begin
      repeat (5) @(posedge `P_CORE_CLK);
      #0.1;
      if (!packer_copies_agree()) begin
        apart++;
        if (apart <= 5) $display("[%0t] packer copy %0d: priority bit %0d still apart five edges after its upset",
                                 $realtime, copy, pu_bit);
      end
    end else begin
      repeat (2) @(posedge `P_CORE_CLK);
      #0.1;
      if (!alloc_copies_agree(unit - 1)) begin
        apart++;
        if (apart <= 5) $display("[%0t] allocator %s copy %0d: priority bit %0d still apart two edges after its upset",
                                 $realtime, unit == 1 ? "A" : "B", copy, pu_bit);
      end
    end
  end
  $display("priority upsets: %0d in the packer, %0d in allocator A, %0d in allocator B", per_unit[0], per_unit[1],
           per_unit[2]);
  check(landed == count, $sformatf("priority upsets: %0d of %0d upsets set their copy apart from the others", landed,
                                   count));
  check(apart == 0, $sformatf("priority upsets: every copy agreed with the others again within a decision round (%0d did not)",
                              apart));
`endif
  run_ns(3000.0);
  wind_down();
  prio_summary("priority upsets");
  check_prio_answered("priority upsets");
  check_prio_refusals("priority upsets");
  check_prio_waits("priority upsets");
  check_key_waits("priority upsets, normal keys");
  check_device_time(3000);
  final_checks();
endtask

// TESTS
`TB_TEST("prio_reference_load", test_prio_reference_load(40.0, 1'b0))
`TB_TEST("prio_reference_load_full", test_prio_reference_load(500.0, 1'b1))
`TB_TEST("prio_after_write_ack", test_prio_after_write_ack())
`TB_TEST("prio_burst_behind_normal", test_prio_burst_behind_normal())
`TB_TEST("prio_one_segment_overload", test_prio_one_segment_overload())
`TB_TEST("prio_reserve_spent", test_prio_reserve_spent())
`TB_TEST("prio_wait_bound", test_prio_wait_bound())
`TB_TEST("prio_link_loss_flush", test_prio_link_loss_flush())
`TB_TEST("prio_reset_device", begin prio_reset_setup(); device_reset_common(1'b0); prio_reset_close("priority device reset"); end)
`TB_TEST("prio_reset_rx", begin prio_reset_setup(); test_rx_reset_enable(); prio_reset_close("priority rx reset"); end)
`TB_TEST("prio_reset_tx", begin prio_reset_setup(); test_tx_reset_isolation(); prio_reset_close("priority tx reset"); end)
`TB_TEST("prio_upsets", test_prio_upsets(240))
