// TAG TRACKER, ADMISSION, TCAM HOLD AND LINK EPOCH CASES

localparam logic [15:0] R_RSP_DISCARDS = 16'h000B;

// PORT COUNTS
int  port_late0;
int  port_timeouts0;
int  port_discards0;
longint model_timeouts0;
longint model_failed0;

task automatic mark_port_counts();
  read_reg_field(R_RSP_LATE, port_late0);
  read_reg_field(R_TIMEOUTS, port_timeouts0);
  read_reg_field(R_RSP_DISCARDS, port_discards0);
`ifdef TB_DPI
  model_timeouts0 = kt_count(h, -1, KT_CNT_TIMEOUT_LANES);
  model_failed0 = kt_count(h, -1, KT_CNT_FAILED);
`endif
endtask

// Only lanes whose beat the TCAM model never sent may time out: the device's LANE_TIMEOUTS must equal the TIMEOUT
// lanes that the model accepted against its own lost beats, and no beat may be discarded as late or for a full
// beat queue.
task automatic check_only_lost_lanes(input string what);
  int late;
  int timeouts;
  int discards;
  longint model_timeouts;
  longint model_failed;
  read_reg_field(R_RSP_LATE, late);
  read_reg_field(R_TIMEOUTS, timeouts);
  read_reg_field(R_RSP_DISCARDS, discards);
`ifdef TB_DPI
  model_timeouts = kt_count(h, -1, KT_CNT_TIMEOUT_LANES) - model_timeouts0;
  model_failed = kt_count(h, -1, KT_CNT_FAILED) - model_failed0;
  report(model_timeouts > 0 && timeouts - port_timeouts0 == int'(model_timeouts),
         $sformatf("%s: LANE_TIMEOUTS rose by %0d, the lanes whose beats were lost number %0d", what,
                   timeouts - port_timeouts0, model_timeouts));
  report(model_failed == 0, $sformatf("%s: %0d results failed the reference model", what, model_failed));
`endif
  report((discards & 32'hFFFF) == (port_discards0 & 32'hFFFF) && late == port_late0,
         $sformatf("%s: no beat that came in time was discarded (RSP_DISCARDS 15:0 rose by %0d, RSP_LATE by %0d)",
                   what, (discards & 32'hFFFF) - (port_discards0 & 32'hFFFF), late - port_late0));
endtask

// The window of each link holds results of requests that ended at the pins after it opened. A lane that times out
// spends TCAM_TIMEOUT cycles outside the device's control, so its result may leave that much later than 3 us after
// the request's end.
longint window_worst [0:1] = '{0, 0};
longint window_count [0:1] = '{0, 0};

task automatic open_windows();
  open_window(0);
  open_window(1);
endtask

task automatic take_windows();
  for (int l = 0; l < 2; l++) begin
    if (proc_count(l, PC_WMAX) > window_worst[l]) window_worst[l] = proc_count(l, PC_WMAX);
    window_count[l] += proc_count(l, PC_WCOUNT);
  end
endtask

task automatic check_timeout_bound(input string what, input int timeout_cycles);
  longint bound;
  longint tcam;
  tcam = 10 * longint'(tcam_latency);
  bound = 3000 + 10 * longint'(timeout_cycles);
  for (int l = 0; l < 2; l++)
    report(window_count[l] > 0 && window_worst[l] + tcam <= bound,
           $sformatf("%s: link %0d results at most %0d ns after the request's end over %0d requests (bound 3 us plus TCAM_TIMEOUT, %0d ns)",
                     what, l, window_worst[l] + tcam, window_count[l], bound));
endtask

// Stops the generated traffic and waits until every request has its result.
task automatic pause_traffic(input real limit_us);
  traffic(0);
  while (u_proc_a.u_send.wq.size() != 0 || u_proc_b.u_send.wq.size() != 0) #100;
  wait_quiet(limit_us);
endtask

// LOST BEATS AT LINE RATE
// Four-segment searches at line rate on both links. The four beats that follow are lost twice, as when the TCAM
// drops a command for bad command parity.
task automatic test_lost_beats_at_rate();
  need_model("lost beats at line rate");
  default_lines();
  bring_up(3);
`ifdef TB_DPI
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  mark_port_counts();
  open_windows();
  for (int round = 0; round < 2; round++) begin
    for (int b = 0; b < 4; b++) kt_tcam_fault_next(h, KT_FAULT_DROP, b);
    run_ns(8000.0);
  end
  pause_traffic(20.0);
  take_windows();
  check_only_lost_lanes("lost beats at line rate");
  check_timeout_bound("lost beats at line rate", 256);
`endif
  wind_down();
  final_checks();
endtask

// HOLD RELEASED AS ITS LOST LANES TIME OUT
// Latency 64 and TCAM_TIMEOUT 720 under four-segment searches at line rate. Lanes issued just before the pin
// falls lose their beats in the TCAM reset and time out 7.2 us after their beat 0. The hold is released at three
// offsets around that time, so that the backlog's beats arrive while the tracker times those lanes out.
task automatic test_timeout_hold_release();
  real t_fall;
  real write_ns;
  real t0;
  real offsets [0:2] = '{6300.0, 6700.0, 7100.0};
  need_model("hold released as its lanes time out");
  tcam_latency = 64;
  default_lines();
  bring_up(3);
`ifdef TB_DPI
  reg_write(R_TIMEOUT, 32'd720);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  mark_port_counts();
  for (int round = 0; round < 3; round++) begin
    #(rnd_range(0.0, 60.0));
    t0 = now_ns();
    reg_write(R_CONTROL, 32'h7);
    write_ns = now_ns() - t0;
    wait (tcam_rst_n === 1'b0);
    t_fall = now_ns();
    // The release lands at the end of its register frame, one frame after the call.
    #(t_fall + offsets[round] - write_ns - now_ns());
    reg_write(R_CONTROL, 32'h6);
    wait (tcam_rst_n === 1'b1);
    $display("[%0t] hold round %0d: pin released %.0f ns after it fell", $realtime, round, now_ns() - t_fall);
    open_windows();
    run_ns(9000.0);
    pause_traffic(20.0);
    take_windows();
    traffic(1);
    run_ns(2000.0);
  end
  pause_traffic(20.0);
  check_only_lost_lanes("hold released as its lanes time out");
  check_timeout_bound("requests sent after each release", 720);
`endif
  wind_down();
  final_checks();
endtask

// EVERY BEAT LOST FOR MICROSECONDS
// Four-segment searches at line rate on both links, and every response beat lost for 3 us and then for 9 us. The
// timeouts must keep up with the command rate.
task automatic test_lost_beats_long();
  real lost_us [0:1] = '{3.0, 9.0};
  need_model("every beat lost for microseconds");
  default_lines();
  bring_up(3);
`ifdef TB_DPI
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  mark_port_counts();
  open_windows();
  for (int round = 0; round < 2; round++) begin
    $display("[%0t] every beat lost for %.0f us", $realtime, lost_us[round]);
    kt_tcam_fault_rate(h, KT_FAULT_DROP, 1000000);
    run_ns(lost_us[round] * 1000.0);
    kt_tcam_fault_rate(h, KT_FAULT_DROP, 0);
    run_ns(8000.0);
  end
  pause_traffic(40.0);
  take_windows();
  check_only_lost_lanes("every beat lost for microseconds");
  check_timeout_bound("every beat lost for microseconds", 256);
`endif
  wind_down();
  final_checks();
endtask

// ONE-SEGMENT SEARCHES AT LINE RATE UNDER EACH ADMISSION LIMIT
// 20 us of one-segment searches at line rate on both links per limit, the traffic drained between them. Every
// result, BUSY included, must leave within 3 us of its request's end, TCAM latency excluded.
task automatic one_lane_limit_round(input int limit, input string what);
  if (limit > 0) reg_write(R_ADMIT_LIMIT, 32'(limit));
  open_windows();
  traffic(1);
  run_ns(20000.0);
  pause_traffic(20.0);
  for (int l = 0; l < 2; l++)
    report(proc_count(l, PC_WCOUNT) > 0 && proc_count(l, PC_WMAX) <= 3000,
           $sformatf("%s: link %0d results in-device at most %0d ns over %0d requests (bound 3000 ns), %0d BUSY so far",
                     what, l, proc_count(l, PC_WMAX), proc_count(l, PC_WCOUNT), proc_count(l, PC_BUSY)));
endtask

task automatic test_one_lane_small_limit();
  need_model("one-segment searches under small admission limits");
  default_lines();
  bring_up(1);
`ifdef TB_DPI
  kt_set_rate(h, 1, -1.0);
  mark_rates();
  for (int limit = 1; limit <= 3; limit++) one_lane_limit_round(limit, $sformatf("ADMIT_LIMIT %0d", limit));
  reg_write(R_ADMIT_LIMIT, 32'd13);
`endif
  wind_down();
  final_checks();
endtask

// The lines of both links take new frequencies before each round, as a new seed would give them, since the bound
// is missed only in some runs.
task automatic test_one_lane_default_limit();
  real a;
  real b;
  need_model("one-segment searches at the default admission limit");
  default_lines();
  bring_up(1);
`ifdef TB_DPI
  kt_set_rate(h, 1, -1.0);
  mark_rates();
  for (int round = 0; round < 3; round++) begin
    if (round > 0) begin
      a = rnd_range(100.0, 200.0) * ((rnd() % 2 == 1) ? -1.0 : 1.0);
      b = rnd_range(100.0, 200.0) * ((rnd() % 2 == 1) ? -1.0 : 1.0);
      u_proc_a.u_send.ppm = a;
      u_proc_b.u_send.ppm = b;
      $display("[%0t] round %0d: link A %.0f ppm, link B %.0f ppm", $realtime, round, a, b);
    end
    one_lane_limit_round(0, $sformatf("default limits, round %0d", round));
  end
`endif
  wind_down();
  final_checks();
endtask

// FIRST COMMAND AFTER THE TCAM HOLD
// Counted at the TCAM's own sampling edges: from the first edge that sees tcam_rst_n high after a low one to the
// edge that sees beat 0 of the next command.
int release_gaps[$];
bit watch_release = 0;

initial begin : release_gap_monitor
  longint edges;
  longint rise_edge;
  bit     held;
  bit     waiting;
  edges = 0;
  rise_edge = 0;
  held = 0;
  waiting = 0;
  wait (watch_release);
  forever begin
    @(posedge tcam_clk);
    edges++;
    if (tcam_rst_n === 1'b0) begin
      held = 1;
      waiting = 0;
    end else if (tcam_rst_n === 1'b1 && held) begin
      held = 0;
      waiting = 1;
      rise_edge = edges;
    end
    if (waiting && tcam_valid === 1'b1 && tcam_first === 1'b1) begin
      release_gaps.push_back(int'(edges - rise_edge));
      waiting = 0;
    end
  end
end

task automatic test_tcam_release_gap();
  int ctx [0:2];
  logic [RES_BITS-1:0] held;
  int n0;
  int worst;
  int short_gaps;
  bit answered;
  real t0;
  int p1;
  need_model("first command after the TCAM hold");
  default_lines();
  bring_up(6);
`ifdef TB_DPI
  p1 = profile_with(0, 1);
  check(p1 >= 0, "TCAM release: link A has a profile of one segment");
  watch_release = 1;
  worst = 1000;
  short_gaps = 0;
  for (int round = 0; round < 6; round++) begin
    reg_write(R_CONTROL, 32'h7);
    wait (tcam_rst_n === 1'b0);
    for (int i = 0; i < 3; i++) begin
      ctx[i] = new_ctx(0);
      push_on(0, build_search(ctx[i], p1 < 0 ? 0 : p1, 1, {rnd(), rnd(), rnd(), 224'd0}), search_words(1));
    end
    wait_sender_empty(0);
    #(1000.0 + rnd_range(0.0, 60.0));
    n0 = release_gaps.size();
    reg_write(R_CONTROL, 32'h6);
    t0 = now_ns();
    while (release_gaps.size() == n0 && now_ns() - t0 < 3000.0) #10;
    check(release_gaps.size() > n0, $sformatf("release round %0d: a command followed the release", round));
    if (release_gaps.size() > n0) begin
      $display("[%0t] release round %0d: beat 0 sampled %0d tcam_clk cycles after tcam_rst_n", $realtime, round,
               release_gaps[n0]);
      if (release_gaps[n0] < worst) worst = release_gaps[n0];
      if (release_gaps[n0] < 7) short_gaps++;
    end
    wait_quiet(10.0);
    answered = 1;
    for (int i = 0; i < 3; i++) begin
      held = result_of(0, ctx[i]);
      if (results_on(0, ctx[i]) == 0 || held[5:2] != 4'(ST_OK)) answered = 0;
    end
    check(answered, $sformatf("release round %0d: the three searches held over the release are answered OK", round));
  end
  report(short_gaps == 0, $sformatf("TCAM release: beat 0 of the first command at least 7 cycles after tcam_rst_n rises in %0d of 6 releases (fewest %0d)",
                                    6 - short_gaps, worst));
`endif
  wind_down();
  final_checks();
endtask

// RESPONSE FIELDS OF ERROR LANES AND TABLE WRITES
function automatic logic [27:0] first_field(input int l, input int c);
  return result_field(result_of(l, c), 0);
endfunction

task automatic test_response_fields();
  logic [PKT_BITS-1:0] w;
  logic [RES_BITS-1:0] r;
  logic [159:0] d;
  logic [79:0] key;
  int c;
  int s;
  need_model("response fields");
  fault_setup();
`ifdef TB_DPI
  // Error bit on a beat that also carries a hit and an index
  key = entry_data[0][3][79:0];
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_ERROR, 0);
  push_on(0, build_search(c, 0, 1, {key, 240'd0}), search_words(1));
  wait_quiet(10.0);
  r = result_of(0, c);
  report(results_on(0, c) == 1 && r[5:2] == 4'(ST_LANE) && first_field(0, c) == 28'h4000000,
         $sformatf("TCAM_ERROR lane of a hit: field %h, expected 4000000 (header %h)", first_field(0, c), r[19:0]));

  // Lost beat of a table write
  reg_write(R_TIMEOUT, 32'd40);
  d = '0;
  d[79:0] = {rnd(), rnd(), rnd()};
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_DROP, 0);
  w = build_write(c, 0, 1'b0, DB_N1, 24'h001234, d, {160{1'b1}});
  push_on(0, w, request_len(w[31:0]));
  wait_quiet(10.0);
  r = result_of(0, c);
  report(results_on(0, c) == 1 && r[19:18] == 2'(RES_WACK) && r[5:2] == 4'(ST_LANE) && first_field(0, c) == 28'h2000000,
         $sformatf("TIMEOUT write acknowledgement: field %h, expected 2000000 (header %h)", first_field(0, c),
                   r[19:0]));

  // A table write behind a four-lane search, latency 32 and TCAM_TIMEOUT 40
  tcam_latency = 32;
  kt_tcam_set_latency(h, 32);
  u_tcam.latency = 32;
  u_proc_a.tcam_ns = 320;
  u_proc_b.tcam_ns = 320;
  reg_write(R_LATENCY, 32'd32);
  #1000;
  for (int i = 0; i < 4; i++) begin
    s = new_ctx(0);
    push_on(0, build_search(s, 5, 4, distinct_keys(5)), search_words(4));
    d = '0;
    d[79:0] = {rnd(), rnd(), rnd()};
    c = new_ctx(0);
    w = build_write(c, 0, 1'b0, DB_N1, 24'h002000 + i, d, {160{1'b1}});
    push_on(0, w, request_len(w[31:0]));
    wait_quiet(10.0);
    r = result_of(0, s);
    report(results_on(0, s) == 1 && r[5:2] == 4'(ST_OK),
           $sformatf("search ahead of a write, case %0d: status %0d, lanes %s", i, r[5:2], lanes_text(r, 4)));
    r = result_of(0, c);
    report(results_on(0, c) == 1 && r[5:2] == 4'(ST_OK) && first_field(0, c) == {4'd0, 24'h002000 + 24'(i)},
           $sformatf("write behind a search, case %0d: status %0d, field %h, expected OK with %h", i, r[5:2],
                     first_field(0, c), {4'd0, 24'h002000 + 24'(i)}));
  end
`endif
  wind_down();
  final_checks();
endtask

// REQUESTS HELD THROUGH LINK LOSSES
// HOLD_LIMIT 124 and the TCAM held while 34 requests arrive on link A, so that commands wait for the pins and
// requests wait in the packer. Link A is then lost and relocked by its enable, each loss from the up state, and
// the TCAM let go. Every admitted request must end FLUSH, without fields or on every lane. A relock takes about
// 150 us, so eight losses make the longest run of the short suite.
task automatic wait_link_state(input int l, input bit up, input real limit_us);
  logic [31:0] s;
  real t0;
  t0 = now_ns();
  reg_read(r_link(l, L_STATUS), s);
  while (((s[14:12] == 3'd4 && s[1]) != up) && now_ns() - t0 < limit_us * 1000.0) reg_read(r_link(l, L_STATUS), s);
  check((s[14:12] == 3'd4 && s[1]) == up, $sformatf("link %0d %s within %.0f us (status %h)", l,
                                                     up ? "up" : "left the up state", limit_us, s));
endtask

task automatic epoch_round(input int losses, input int p1, input int p2);
  int ctx [0:33];
  int nseg;
  int flushed;
  int with_lanes;
  int busy;
  int wrong;
  bit all_flush;
  logic [RES_BITS-1:0] r;
  logic [31:0] s0;
  logic [31:0] s1;
  reg_write(R_CONTROL, 32'h7);
  wait (tcam_rst_n === 1'b0);
  for (int i = 0; i < 34; i++) begin
    ctx[i] = new_ctx(0);
    nseg = (i % 3 == 2) ? 2 : 1;
    push_on(0, build_search(ctx[i], nseg == 2 ? p2 : p1, nseg, {rnd(), rnd(), rnd(), rnd(), rnd(), 160'd0}),
            search_words(nseg));
  end
  wait_sender_empty(0);
  #3000;
  reg_read(r_link(0, L_STATUS), s0);
  for (int k = 0; k < losses; k++) begin
    wait_link_state(0, 1'b1, 300.0);
    reg_write(R_CONTROL, 32'h5);
`ifdef TB_DPI
    kt_link_event(h, 0, KT_EV_RX_DOWN);
`endif
    wait_link_state(0, 1'b0, 20.0);
    reg_write(R_CONTROL, 32'h7);
    wait_link_state(0, 1'b1, 300.0);
`ifdef TB_DPI
    kt_link_event(h, 0, KT_EV_RX_UP);
`endif
    $display("[%0t] link A lost and relocked, %0d of %0d", $realtime, k + 1, losses);
  end
  reg_read(r_link(0, L_STATUS), s1);
  $display("[%0t] link A epoch %0d before the losses, %0d after", $realtime, s0[6:4], s1[6:4]);
  reg_write(R_CONTROL, 32'h6);
  wait_quiet(20.0);

  flushed = 0;
  with_lanes = 0;
  busy = 0;
  wrong = 0;
  for (int i = 0; i < 34; i++) begin
    r = result_of(0, ctx[i]);
    all_flush = 1;
    for (int g = 0; g < result_segments(r[19:0]); g++) if (lane_status_of(r, g) != LS_FLUSH) all_flush = 0;
    if (results_on(0, ctx[i]) == 0) wrong++;
    else if (r[5:2] == 4'(ST_BUSY)) busy++;
    else if (r[5:2] == 4'(ST_FLUSH)) flushed++;
    else if (r[5:2] == 4'(ST_LANE) && all_flush) with_lanes++;
    else begin
      wrong++;
      if (wrong <= 5)
        $display("[%0t] %0d losses: context %0d status %0d lanes %s", $realtime, losses, ctx[i], r[5:2],
                 lanes_text(r, result_segments(r[19:0])));
    end
  end
  report(wrong == 0 && with_lanes > 0,
         $sformatf("%0d loss%s of link A: %0d requests ended FLUSH without fields, %0d FLUSH on every lane, %0d BUSY, %0d otherwise",
                   losses, losses > 1 ? "es" : "", flushed, with_lanes, busy, wrong));
  push_control(0);
  #2000;
endtask

task automatic test_epoch_losses(input int losses);
  int p1;
  int p2;
  need_model("requests held through link losses");
  default_lines();
  bring_up(6);
`ifdef TB_DPI
  p1 = profile_with(0, 1);
  p2 = profile_with(0, 2);
  check(p1 >= 0 && p2 >= 0, "link losses: link A has profiles of one and two segments");
  reg_write(R_HOLD_LIMIT, 32'd124);
  epoch_round(losses, p1 < 0 ? 0 : p1, p2 < 0 ? 0 : p2);
  reg_write(R_HOLD_LIMIT, 32'd20);
`endif
  wind_down();
  final_checks();
endtask

// EXTRA BEATS PAST THE LIMIT
// Four-segment searches at line rate on both links, without table writes, fill four of every six response
// cycles. The TCAM then sends the beats of 32 commands twice, each copy in a free response cycle, which leaves the
// tracker more extra beats than it can take without losing beats answered in time. Until the queues have emptied
// a lane may time out, but never come back OK with another command's hit and index. After that every lane must be
// OK with its own answer, through 100 us of the same load and 20 us more once the device has been idle.

// Recovery bound of the interfaces note, TCAM port section: both beat queues (520 beats) discarded at three
// cycles each, then one TCAM_TIMEOUT, 1,560 + 256 cycles at 100 MHz.
localparam real EXTRA_RECOVERY_NS = 18200.0;

function automatic string extra_phase_name(input int p);
  case (p)
    0: return "steady load";
    1: return "copies and recovery window";
    2: return "after recovery";
    default: return "after idle";
  endcase
endfunction

`ifdef TB_DPI
task automatic set_extra_phase(input int p, input real from_ns);
  u_proc_a.phase_from_ps[p] = longint'(from_ns * 1000.0);
  u_proc_b.phase_from_ps[p] = longint'(from_ns * 1000.0);
endtask
`endif

task automatic test_extra_beats_past_limit();
  int  copies;
  real t_armed;
  real t_copied;
  real t_restart;
  int  parity0, late0, timeouts0, discards0;
  int  parity1, late1, timeouts1, discards1;
  int  full;
  int  ahead;
  longint right;
  longint wrong;
  longint timeout;
  longint other;
  longint last_bad;
  longint discarded;
  need_model("extra beats past the limit");
  if (!$value$plusargs("copies=%d", copies)) copies = 128;
  profiles_used = 16'h0020;   // profile 5 alone: four 80-bit keys, one lane each
  default_lines();
  bring_up(3);
`ifdef TB_DPI
  kt_set_write_rate(h, 0, 0.0);
  kt_set_write_rate(h, 1, 0.0);
  u_proc_a.judge_lanes = 1;
  u_proc_b.judge_lanes = 1;
  mark_rates();
  traffic(1);
  run_ns(6000.0);

  // Copies of the beats of 32 commands
  count_registers(parity0, late0, timeouts0);
  read_reg_field(R_RSP_DISCARDS, discards0);
  t_armed = now_ns();
  // A request that ended 4 us before the copies start has its result by then (3 us bound plus the TCAM's time).
  set_extra_phase(1, t_armed - 4000.0);
  u_tcam.copy_beats = copies;
  while (u_tcam.copies_sent < copies && now_ns() - t_armed < 20000.0) #100;
  t_copied = u_tcam.copies_sent > 0 ? u_tcam.last_copy_ns : now_ns();
  report(u_tcam.copies_sent == copies,
         $sformatf("extra beats: %0d of %0d copies sent, the last %.0f ns after the first copied beat", u_tcam.copies_sent,
                   copies, t_copied - t_armed));
  set_extra_phase(2, t_copied + EXTRA_RECOVERY_NS);

  // The same load for 100 us after the last copy, then again from idle
  run_ns(t_copied + 100000.0 - now_ns());
  pause_traffic(40.0);
  t_restart = now_ns();
  set_extra_phase(3, t_restart);
  traffic(1);
  run_ns(20000.0);
  pause_traffic(40.0);
  // Beats of lanes that have already timed out can still wait in the queues, and a counter read may be 1 us old
  run_ns(EXTRA_RECOVERY_NS + 1000.0);
  count_registers(parity1, late1, timeouts1);
  read_reg_field(R_RSP_DISCARDS, discards1);

  // Lanes by phase
  for (int p = 0; p < 4; p++) begin
    right = u_proc_a.lanes_right[p] + u_proc_b.lanes_right[p];
    wrong = u_proc_a.lanes_wrong[p] + u_proc_b.lanes_wrong[p];
    timeout = u_proc_a.lanes_timeout[p] + u_proc_b.lanes_timeout[p];
    other = u_proc_a.lanes_other[p] + u_proc_b.lanes_other[p];
    if (p == 1)
      report(wrong == 0 && other == 0,
             $sformatf("extra beats, %s: %0d lanes OK with their own answer, %0d OK with another answer, %0d TIMEOUT, %0d otherwise",
                       extra_phase_name(p), right, wrong, timeout, other));
    else
      report(right > 0 && wrong == 0 && timeout == 0 && other == 0,
             $sformatf("extra beats, %s: %0d lanes OK with their own answer, %0d OK with another answer, %0d TIMEOUT, %0d otherwise",
                       extra_phase_name(p), right, wrong, timeout, other));
  end
  last_bad = u_proc_a.last_bad_end_ps > u_proc_b.last_bad_end_ps ? u_proc_a.last_bad_end_ps : u_proc_b.last_bad_end_ps;
  if (last_bad >= 0)
    $display("extra beats: the last lane not OK with its own answer came from a request that ended %.1f us after the last copy (recovery bound %.1f us)",
             (real'(last_bad) / 1000.0 - t_copied) / 1000.0, EXTRA_RECOVERY_NS / 1000.0);
  $display("extra beats: %0d results whose lanes the reference model also rejected", u_proc_a.judge_excused + u_proc_b.judge_excused);

  // Every beat that no lane takes is discarded and counted once, so the discards must equal the copies plus the
  // lanes that timed out. RSP_LATE alone equals the copies only when no beat answered in time comes late.
  full = (discards1 & 32'hFFFF) - (discards0 & 32'hFFFF);
  ahead = (discards1 >> 16) - (discards0 >> 16);
  discarded = longint'(parity1 - parity0) + longint'(late1 - late0) + longint'(full) + longint'(ahead);
  report(discarded == longint'(u_tcam.copies_sent) + longint'(timeouts1 - timeouts0),
         $sformatf("extra beats: RSP_LATE rose by %0d, RSP_DISCARDS by %0d (queue full) and %0d (ahead), RSP_PARITY_ERRORS by %0d, against %0d copies plus %0d lane timeouts",
                   late1 - late0, full, ahead, parity1 - parity0, u_tcam.copies_sent, timeouts1 - timeouts0));
  u_proc_a.judge_lanes = 0;
  u_proc_b.judge_lanes = 0;
`endif
  wind_down();
  final_checks();
endtask

// LATE BEATS AFTER TAG REUSE
// The same load as above. The TCAM sends each beat of 32 commands, every other command, once more about one tag
// cycle late, after the next command with the same tag has left the pins and before that command's own first beat
// comes back. A late copy must never complete a lane of the newer command, so every lane stays OK with its own
// answer in every phase, and every copy is discarded and counted as late.
task automatic test_late_beats_after_tag_reuse();
  int     commands;
  int     delay;
  longint cycles0;
  longint commands0;
  real    spacing;
  real    t_armed;
  real    t_copied;
  real    t_restart;
  int     parity0, late0, timeouts0, discards0;
  int     parity1, late1, timeouts1, discards1;
  longint right;
  longint wrong;
  longint timeout;
  longint other;
  need_model("late beats after tag reuse");
  if (!$value$plusargs("late_commands=%d", commands)) commands = 32;
  profiles_used = 16'h0020;   // profile 5 alone: four 80-bit keys, one lane each
  default_lines();
  bring_up(3);
`ifdef TB_DPI
  kt_set_write_rate(h, 0, 0.0);
  kt_set_write_rate(h, 1, 0.0);
  u_proc_a.judge_lanes = 1;
  u_proc_b.judge_lanes = 1;
  mark_rates();
  traffic(1);
  run_ns(6000.0);

  // Command spacing under load
  cycles0 = u_tcam.cycles;
  commands0 = u_tcam.commands;
  run_ns(4000.0);
  spacing = real'(u_tcam.cycles - cycles0) / real'(u_tcam.commands - commands0);
  // Without a fixed delay each copy follows the next command with its tag
  if (!$value$plusargs("late_delay=%d", delay)) delay = 0;
  $display("late beats: %.2f cycles per command (a tag cycle of %.0f), copies %s", spacing, 256.0 * spacing,
           delay > 0 ? $sformatf("%0d cycles after their original", delay) : "after the next command with their tag");

  // Late copies of the beats of every other command
  count_registers(parity0, late0, timeouts0);
  read_reg_field(R_RSP_DISCARDS, discards0);
  t_armed = now_ns();
  set_extra_phase(1, t_armed - 4000.0);
  u_tcam.late_delay = delay;
  u_tcam.late_stride = 2;
  u_tcam.late_commands = commands;
  while (u_tcam.late_sent < 4 * commands && now_ns() - t_armed < 40000.0) #100;
  t_copied = u_tcam.late_sent > 0 ? u_tcam.last_late_ns : now_ns();
  report(u_tcam.late_sent == 4 * commands && u_tcam.late_in_window == u_tcam.late_sent,
         $sformatf("late beats: %0d of %0d copies sent, %0d after the next command with their tag and before its first beat, %0d before that command, %0d after its first beat",
                   u_tcam.late_sent, 4 * commands, u_tcam.late_in_window, u_tcam.late_before_reuse,
                   u_tcam.late_after_answer));
  $display("late beats: copies %0d to %0d cycles after their original, %0d to %0d cycles after the newer beat 0 (TCAM_LATENCY %0d)",
           u_tcam.late_delay_min, u_tcam.late_delay_max, u_tcam.late_margin_min, u_tcam.late_margin_max,
           tcam_latency);
  set_extra_phase(2, t_copied + 4000.0);

  // The same load for 40 us after the last copy, then again from idle
  run_ns(t_copied + 40000.0 - now_ns());
  pause_traffic(40.0);
  t_restart = now_ns();
  set_extra_phase(3, t_restart);
  traffic(1);
  run_ns(20000.0);
  pause_traffic(40.0);
  run_ns(1000.0);
  count_registers(parity1, late1, timeouts1);
  read_reg_field(R_RSP_DISCARDS, discards1);

  // Lanes by phase
  for (int p = 0; p < 4; p++) begin
    right = u_proc_a.lanes_right[p] + u_proc_b.lanes_right[p];
    wrong = u_proc_a.lanes_wrong[p] + u_proc_b.lanes_wrong[p];
    timeout = u_proc_a.lanes_timeout[p] + u_proc_b.lanes_timeout[p];
    other = u_proc_a.lanes_other[p] + u_proc_b.lanes_other[p];
    report(right > 0 && wrong == 0 && timeout == 0 && other == 0,
           $sformatf("late beats, %s: %0d lanes OK with their own answer, %0d OK with another answer, %0d TIMEOUT, %0d otherwise",
                     p == 1 ? "original beats and late copies" : extra_phase_name(p), right, wrong, timeout, other));
  end
  $display("late beats: %0d results whose lanes the reference model also rejected", u_proc_a.judge_excused + u_proc_b.judge_excused);

  // Port counts
  report(late1 - late0 == int'(u_tcam.late_sent) && timeouts1 == timeouts0 && parity1 == parity0 && discards1 == discards0,
         $sformatf("late beats: RSP_LATE rose by %0d against %0d copies, LANE_TIMEOUTS by %0d, RSP_DISCARDS by %0d (queue full) and %0d (ahead), RSP_PARITY_ERRORS by %0d",
                   late1 - late0, u_tcam.late_sent, timeouts1 - timeouts0, (discards1 & 32'hFFFF) - (discards0 & 32'hFFFF),
                   (discards1 >> 16) - (discards0 >> 16), parity1 - parity0));
  u_proc_a.judge_lanes = 0;
  u_proc_b.judge_lanes = 0;
`endif
  wind_down();
  final_checks();
endtask

// TESTS
`TB_TEST("lost_beats_at_rate", test_lost_beats_at_rate())
`TB_TEST("timeout_hold_release", test_timeout_hold_release())
`TB_TEST("lost_beats_long", test_lost_beats_long())
`TB_TEST("one_lane_small_limit", test_one_lane_small_limit())
`TB_TEST("one_lane_default_limit", test_one_lane_default_limit())
`TB_TEST("tcam_release_gap", test_tcam_release_gap())
`TB_TEST("response_fields", test_response_fields())
`TB_TEST("epoch_one_loss", test_epoch_losses(1))
`TB_TEST("epoch_many_losses", test_epoch_losses(8))
`TB_TEST("extra_beats_past_limit", test_extra_beats_past_limit())
`TB_TEST("late_beats_after_tag_reuse", test_late_beats_after_tag_reuse())
