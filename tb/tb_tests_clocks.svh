// CLOCK STOPS AND THE GEARBOX START-UP SEQUENCE
// A stopped edge clock leaves its divider and gearboxes out of phase, and the behavioural models then deliver
// random data until the start-up sequence has run again.

// Requests of a link admitted and not yet answered when the link went down, with the first result each gets
bit                  down_open [0:1][0:4095];
int                  down_results [0:1][0:4095];
bit                  down_seen [0:1][0:4095];
logic [RES_BITS-1:0] down_first [0:1][0:4095];
longint              down_first_ps [0:1][0:4095];
int                  down_admitted [0:1];
longint              down_ps [0:1];
int                  down_list [$];      // link * 4096 + context of every request still unanswered

task automatic snapshot_open(input int l);
  down_admitted[l] = 0;
  down_ps[l] = longint'(now_ps());
  for (int k = 0; k < 4096; k++) begin
    down_open[l][k] = l == 0 ? u_proc_a.ctx_open[k] : u_proc_b.ctx_open[k];
    down_results[l][k] = results_on(l, k);
    down_seen[l][k] = 1'b0;
    if (down_open[l][k]) begin
      down_admitted[l]++;
      down_list.push_back(4096 * l + k);
    end
  end
endtask

// A context can be reused soon after its result, so the first result is caught as it arrives.
initial begin : first_results
  int l;
  int k;
  forever begin
    #10;
    for (int i = down_list.size() - 1; i >= 0; i--) begin
      l = down_list[i] / 4096;
      k = down_list[i] % 4096;
      if (results_on(l, k) != down_results[l][k]) begin
        down_seen[l][k] = 1'b1;
        down_first[l][k] = result_of(l, k);
        down_first_ps[l][k] = result_time_ps(l, k);
        down_list.delete(i);
      end
    end
  end
end

// Every request admitted before the loss is answered: with FLUSH, with FLUSH on every lane, or with its own
// result if that was already on its way and left within 3 us of the loss.
task automatic check_lost_requests(input int l, input string what);
  logic [RES_BITS-1:0] r;
  int missing;
  int flushed;
  int late;
  int other;
  int nseg;
  bit all_flush;
  logic [27:0] field;
  missing = 0;
  flushed = 0;
  late = 0;
  other = 0;
  for (int k = 0; k < 4096; k++) begin
    if (!down_open[l][k]) continue;
    if (!down_seen[l][k]) begin
      missing++;
      continue;
    end
    r = down_first[l][k];
    nseg = result_segments(r[19:0]);
    all_flush = nseg > 0;
    for (int s = 0; s < nseg; s++) begin
      field = result_field(r, s);
      if (field[27:25] != 3'(LS_FLUSH)) all_flush = 0;
    end
    if (r[5:2] == 4'(ST_FLUSH) || (r[5:2] == 4'(ST_LANE) && all_flush)) flushed++;
    else if (r[5:2] != 4'(ST_OK) && r[5:2] != 4'(ST_LANE)) other++;
    else if (down_first_ps[l][k] > down_ps[l] + 64'd3000000) late++;
  end
  report(missing == 0 && late == 0 && other == 0,
         $sformatf("%s: %0d requests of link %0d admitted before the loss, %0d flushed, %0d unanswered, %0d answered later than 3 us, %0d with another status",
                   what, down_admitted[l], l, flushed, missing, late, other));
endtask

// Results for requests sent from now on, over 10 us after 3 us of settling. Arrivals are random, so the link
// is judged by the share answered.
task automatic check_link_resumed(input int l, input string what);
  longint r0;
  longint q0;
  longint answered;
  longint asked;
  run_ns(3000.0);
  r0 = proc_count(l, PC_RESULTS);
  q0 = l == 0 ? u_proc_a.requests : u_proc_b.requests;
  run_ns(10000.0);
  answered = proc_count(l, PC_RESULTS) - r0;
  asked = (l == 0 ? u_proc_a.requests : u_proc_b.requests) - q0;
  report(asked >= 60 && real'(answered) >= 0.9 * real'(asked),
         $sformatf("%s: link %0d resumed, %0d results for %0d requests in 10 us", what, l, answered, asked));
endtask

// A search on a spare context, answered once and in full. It waits for a credit, because the processor may
// have spent all of them while the link was down.
function automatic int credits_in_use(input int l);
  return l == 0 ? (u_proc_a.sent_requests - u_proc_a.freed_seen) & 4095
                : (u_proc_b.sent_requests - u_proc_b.freed_seen) & 4095;
endfunction

task automatic check_fresh_search(input int l, input string what);
  logic [319:0] key;
  logic [RES_BITS-1:0] answer;
  int c;
  int p;
  int r0;
  real t0;
  c = spare_ctx(l);
  p = profile_with(l, 1);
  check(p >= 0, $sformatf("%s: link %0d has a profile of one segment", what, l));
  t0 = now_ns();
  while (credits_in_use(l) >= 512 && now_ns() - t0 < 20000.0) #20;
  check(credits_in_use(l) < 512, $sformatf("%s: link %0d has a credit again within 20 us (%0d in use)", what, l,
                                           credits_in_use(l)));
  r0 = results_on(l, c);
  key = {rnd(), rnd(), rnd(), 224'd0};
  push_on(l, build_search(c, p < 0 ? 0 : p, 1, key), 5);
  #4000;
  answer = result_of(l, c);
  check(results_on(l, c) == r0 + 1 && answer[5:2] == 4'(ST_OK),
        $sformatf("%s: link %0d answers a new search on context %0d once with OK (%0d results, header %h)", what, l,
                  c, results_on(l, c) - r0, answer[19:0]));
endtask

task automatic wait_rx_reset(input int l, input real limit_ns, input string what);
  real t0;
  t0 = now_ns();
`ifdef TB_HAS_PROBES
  while (`P_RX_IN_RESET(l) !== 1'b1 && now_ns() - t0 < limit_ns) #20;
  check(`P_RX_IN_RESET(l) === 1'b1, $sformatf("%s: link %0d receiver put in reset within %.0f ns", what, l, limit_ns));
`endif
endtask

task automatic wait_core_reset(input bit level, input real limit_ns, input string what);
  real t0;
  t0 = now_ns();
`ifdef TB_HAS_PROBES
  while (`P_CORE_RST !== level && now_ns() - t0 < limit_ns) #20;
  check(`P_CORE_RST === level, $sformatf("%s: core domain reset %s within %.0f ns", what,
                                         level ? "asserted" : "released", limit_ns));
`endif
endtask

// RECEIVE CLOCK
// Processor A stops its link clock for 5 us while it keeps sending, then processor B. The clock-alive check
// declares the link lost after 1 us. Once the clock is back the link must retrain with its gearboxes in phase.
task automatic test_rx_clock_restart();
  logic [31:0] s0;
  logic [31:0] s1;
  real t_stop;
  real stop_ns;
  need_probes("receive clock restart");
  need_model("receive clock restart");
  stop_ns = run_us > 0.0 ? run_us * 1000.0 : 5000.0;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int l = 0; l < 2; l++) begin
    reg_read(r_link(l, L_STATUS), s0);
    open_window(1 - l);
    watched_link = 1 - l;
    watch_other = 1;
    other_down_samples = 0;
    t_stop = now_ns();
    clock_stop(l, 1);
    wait_rx_reset(l, 2000.0, "receive clock stop");
    snapshot_open(l);
    while (now_ns() - t_stop < stop_ns) #20;
    clock_stop(l, 0);
    link_back(l);
    $display("[%0t] receive clock stop: link %0d relocked %.1f us after its clock returned", $realtime, l,
             (now_ns() - t_stop - stop_ns) / 1000.0);
    check_fresh_search(l, "receive clock stop");
    check_link_resumed(l, "receive clock stop");
    reg_read(r_link(l, L_STATUS), s1);
    check(s1[6:4] == s0[6:4] + 3'd1 && s1[1] == 1'b1,
          $sformatf("receive clock stop: link %0d up again with its epoch advanced by one (%0d to %0d)", l, s0[6:4],
                    s1[6:4]));
    watch_other = 0;
    check(other_down_samples == 0, $sformatf("receive clock stop: link %0d stayed up (%0d samples down)", 1 - l,
                                             other_down_samples));
    check_window(1 - l, "receive clock stop");
  end
`endif
`endif
  wind_down();
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  check_lost_requests(0, "receive clock stop");
  check_lost_requests(1, "receive clock stop");
  check_rx_frozen(0, "receive clock stop");
  check_rx_frozen(1, "receive clock stop");
`endif
`endif
  final_checks();
endtask

// TRANSMIT PLL
// Each link's transmit PLL in turn loses lock for 5 us under traffic, which stops its edge clock. The
// transmitter must come back with its gearboxes in phase, and the other link keeps its bounds.
task automatic test_tx_clock_restart();
  real stop_ns;
  need_probes("transmit clock restart");
  need_model("transmit clock restart");
  stop_ns = run_us > 0.0 ? run_us * 1000.0 : 5000.0;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int l = 0; l < 2; l++) begin
    open_window(1 - l);
    watched_link = 1 - l;
    watch_other = 1;
    other_down_samples = 0;
    pll_drop(l, stop_ns);
    check_fresh_search(l, "transmit clock stop");
    check_link_resumed(l, "transmit clock stop");
    watch_other = 0;
    check(other_down_samples == 0, $sformatf("transmit clock stop: link %0d stayed up (%0d samples down)", 1 - l,
                                             other_down_samples));
    check_window(1 - l, "transmit clock stop");
  end
`endif
`endif
  wind_down();
  final_checks();
endtask

// TRANSMIT EDGE CLOCK
// Each link's transmit edge clock in turn is held low for 2 us under traffic while its PLL stays locked. The
// link manager must see the divided clock stop, hold the transmitter in reset and run the gearbox sequence once
// the clock is back, and the other link keeps its bounds.
task automatic test_tx_edge_clock_stop();
  real stop_ns;
  real t_stop;
  real t_back;
  need_probes("transmit edge clock stop");
  need_model("transmit edge clock stop");
  stop_ns = run_us > 0.0 ? run_us * 1000.0 : 2000.0;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int l = 0; l < 2; l++) begin
    open_window(1 - l);
    watched_link = 1 - l;
    watch_other = 1;
    other_down_samples = 0;
    kt_link_event(h, l, KT_EV_TX_DOWN);
    if (l == 0) u_proc_a.tx_disturbed = 1;
    else        u_proc_b.tx_disturbed = 1;
    $display("[%0t] link %0d: transmit edge clock held low for %.1f us", $realtime, l, stop_ns / 1000.0);
    t_stop = now_ns();
    if (l == 0) force `F_TX_ECLK(0) = 1'b0;
    else        force `F_TX_ECLK(1) = 1'b0;
    while (`P_TX_IN_RESET(l) !== 1'b1 && now_ns() - t_stop < stop_ns) #5;
    report(`P_TX_IN_RESET(l) === 1'b1 && now_ns() - t_stop <= 400.0,
          $sformatf("transmit edge clock stop: link %0d transmitter in reset %.0f ns after the stop (bound 400 ns)", l,
                    now_ns() - t_stop));
    while (now_ns() - t_stop < stop_ns) #20;
    if (l == 0) release `F_TX_ECLK(0);
    else        release `F_TX_ECLK(1);
    t_back = now_ns();
    while (`P_TX_IN_RESET(l) !== 1'b0 && now_ns() - t_back < 2000.0) #5;
    report(`P_TX_IN_RESET(l) === 1'b0 && now_ns() - t_back <= 1000.0,
          $sformatf("transmit edge clock stop: link %0d transmitter out of reset %.0f ns after the clock returned (bound 1000 ns)",
                    l, now_ns() - t_back));
    #3000;
    kt_link_event(h, l, KT_EV_TX_UP);
    u_proc_a.tx_disturbed = 0;
    u_proc_b.tx_disturbed = 0;
    check_fresh_search(l, "transmit edge clock stop");
    check_link_resumed(l, "transmit edge clock stop");
    watch_other = 0;
    check(other_down_samples == 0, $sformatf("transmit edge clock stop: link %0d stayed up (%0d samples down)", 1 - l,
                                             other_down_samples));
    check_window(1 - l, "transmit edge clock stop");
  end
`endif
`endif
  wind_down();
  final_checks();
endtask

// BOARD REFERENCE
// The 25 MHz reference stops for 5 us under traffic. Every PLL loses lock, PLL_C's loss resets the device,
// and every gearbox pair must be started again in phase once the PLLs relock.
task automatic test_ref_clock_stop();
  real stop_ns;
  need_probes("reference clock stop");
  stop_ns = run_us > 0.0 ? run_us * 1000.0 : 5000.0;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
`ifdef TB_HAS_PROBES
  traffic(0);
  u_proc_a.tx_disturbed = 1;
  u_proc_b.tx_disturbed = 1;
`ifdef TB_DPI
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS);
`endif
  $display("[%0t] board reference stopped for %.1f us", $realtime, stop_ns / 1000.0);
  ref_running = 0;
  wait_core_reset(1'b1, 2000.0, "reference stop");
  #200;
`ifdef TB_DPI
  kt_reset(h);
`endif
  u_proc_a.device_reset();
  u_proc_b.device_reset();
  #(stop_ns - 200.0);
  ref_running = 1;
  $display("[%0t] board reference running", $realtime);
  wait_core_reset(1'b0, 400000.0, "reference stop");
`ifdef TB_DPI
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS) - tcam_cmd_errors_excused;
  if (tcam_cmd_errors_excused > 1) tcam_cmd_errors_excused = 1;
`endif
  wait_id();
  program_profiles();
  wait_links_up(400.0);
  #2000;
  u_proc_a.tx_disturbed = 0;
  u_proc_b.tx_disturbed = 0;
  mark_rates();
  traffic(1);
  check_fresh_search(0, "reference stop");
  check_fresh_search(1, "reference stop");
  check_link_resumed(0, "reference stop");
  check_link_resumed(1, "reference stop");
`endif
  wind_down();
  check_device_time(3000);
  final_checks();
endtask

`TB_TEST("rx_clock_restart", test_rx_clock_restart())
`TB_TEST("tx_clock_restart", test_tx_clock_restart())
`TB_TEST("tx_edge_clock_stop", test_tx_edge_clock_stop())
`TB_TEST("ref_clock_stop", test_ref_clock_stop())
