// LINK RECEIVER, LINK LOSS AND POWER-UP STATE

`ifdef TB_HAS_PROBES
`define D_LINK_ENABLE  u_dut.link_enable
`define D_LATENCY_REG  u_dut.tcam_latency_unused
`endif

// Profiles 0, 1 and 5 of the reference traffic: one, two and four segments, no pairs
localparam int LD_ONE  = 0;
localparam int LD_TWO  = 1;
localparam int LD_FOUR = 5;

// Only the profiles these tests send are written
task automatic lean_bring_up();
  profiles_used = 16'h0023;
  default_lines();
  bring_up(0);
endtask

function automatic logic [319:0] link_random_keys();
  return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
endfunction

task automatic link_push_search(input int l, input int c, input int profile, input int nseg);
  push_on(l, build_search(c, profile, nseg, link_random_keys()), search_words(nseg));
endtask

function automatic longint end_of(input int l, input int c);
  return l == 0 ? u_proc_a.req_end_ps[c] : u_proc_b.req_end_ps[c];
endfunction

function automatic int status_total(input int l, input int st);
  return l == 0 ? int'(u_proc_a.status_count[st]) : int'(u_proc_b.status_count[st]);
endfunction

// BAD CRC RUN
// Runs of 20, 100 and 300 one-segment searches with a wrong CRC word go back to back on an idle link A, then three
// good ones. Every bad packet must be counted as a CRC error and nothing else, and every good one answered.
task automatic test_bad_crc_run();
  logic [PKT_BITS-1:0] w;
  logic [31:0] crc0;
  logic [31:0] crc1;
  logic [31:0] frame0;
  logic [31:0] frame1;
  int runs [3] = '{20, 100, 300};
  int good [3];
  int answered;
  string outcome;
  logic [RES_BITS-1:0] result;
  need_model("bad CRC run");
  lean_bring_up();
  foreach (runs[r]) begin
    reg_read(r_link(0, L_CRC), crc0);
    reg_read(r_link(0, L_FRAME), frame0);
    for (int i = 0; i < runs[r]; i++) begin
      w = build_search(spare_ctx(0), LD_ONE, 1, link_random_keys());
      w[32 * (search_words(1) - 1) +: 32] ^= 32'h0000_0001;
      push_on(0, w, search_words(1));
    end
    foreach (good[g]) begin
      good[g] = spare_ctx(0);
      link_push_search(0, good[g], LD_ONE, 1);
    end
    wait_sender_empty(0);
    #4000;
    answered = 0;
    outcome = "";
    foreach (good[g]) begin
      result = result_of(0, good[g]);
      if (results_on(0, good[g]) == 1 && result[5:2] == 4'(ST_OK)) answered++;
      outcome = {outcome, $sformatf(" %0d", results_on(0, good[g]))};
    end
    reg_read(r_link(0, L_CRC), crc1);
    reg_read(r_link(0, L_FRAME), frame1);
    report(answered == 3, $sformatf("bad CRC run: after %0d bad packets, %0d of 3 good searches answered OK (results%s)",
                                   runs[r], answered, outcome));
    report(frame1[31:16] == frame0[31:16],
           $sformatf("bad CRC run: after %0d bad packets, no packet dropped for a full packet FIFO (%0d)", runs[r],
                     frame1[31:16] - frame0[31:16]));
    report(crc1[15:0] - crc0[15:0] == 16'(runs[r]),
           $sformatf("bad CRC run: %0d CRC errors counted for %0d bad packets", crc1[15:0] - crc0[15:0], runs[r]));
  end
  wind_down();
  final_checks();
endtask

// SEARCHES CUT BY THE ENABLE WRITE
// Both links send two- and four-segment searches back to back, and one write clears both enables. The write is
// placed so that it takes effect a chosen time after the end of a two-segment search with a valid profile, cut_ns on
// link A (plusarg, 40 ns by default) and whatever the nearest word end gives on link B. Such a search is answered
// FLUSH or not at all, and no search gets BAD_REQUEST. With +overload, link A alone sends one-segment searches at
// line rate for 6 us, and its enable alone is cleared cut_ns after the end of one of them.
// A write takes effect a fixed number of core cycles after the core edge that follows its last SPI clock rise, so
// the rise is put half a core cycle ahead of a chosen edge and the count is measured once with TCAM_LATENCY, which
// only software reads.
real ld_edge_ns;
real ld_period_ns;
int  ld_landing_cycles;

task automatic core_grid();
`ifdef TB_HAS_PROBES
  real t0;
  @(posedge `P_CORE_CLK);
  t0 = now_ns();
  repeat (300) @(posedge `P_CORE_CLK);
  ld_edge_ns = now_ns();
  ld_period_ns = (ld_edge_ns - t0) / 300.0;
`endif
endtask

function automatic real spi_last_rise_ns();
  return 111.0 * u_spi.half_ns;
endfunction

function automatic real write_start_ns(input longint n);
  return ld_edge_ns + (real'(n) - 0.5) * ld_period_ns - spi_last_rise_ns();
endfunction

function automatic real landing_ns(input longint n);
  return ld_edge_ns + real'(n + longint'(ld_landing_cycles)) * ld_period_ns;
endfunction

task automatic write_from(input real start_ns, input logic [15:0] addr, input logic [31:0] data);
  #(start_ns - now_ns());
  reg_write(addr, data);
endtask

task automatic calibrate_landing();
`ifdef TB_HAS_PROBES
  logic [6:0] old_value;
  longint n;
  real t;
  real off;
  core_grid();
  n = longint'((now_ns() + 100.0 + spi_last_rise_ns() - ld_edge_ns) / ld_period_ns) + 1;
  old_value = `D_LATENCY_REG;
  fork
    write_from(write_start_ns(n), R_LATENCY, 32'(old_value ^ 7'h01));
  join_none
  while (`D_LATENCY_REG === old_value) @(`D_LATENCY_REG);
  t = now_ns();
  off = (t - ld_edge_ns) / ld_period_ns - real'(n);
  ld_landing_cycles = int'(off);
  report(off - real'(ld_landing_cycles) < 0.05 && real'(ld_landing_cycles) - off < 0.05,
         $sformatf("cut by loss: a write takes effect %.3f core cycles after the edge behind its last SPI clock rise",
                   off));
  while (u_spi.busy) #100;
`endif
endtask

// The searches before the target fill exactly the words up to its planned end, so that it ends on that word. With
// one set, every search has one segment and the first leaves lead_ns ahead of the target's end, otherwise two- and
// four-segment searches take turns for about 1.7 us.
task automatic push_to_end(input int l, input real end_ns, input int target, input int trailing, input bit one,
                           input real lead_ns);
  real w;
  real tw;
  int m;
  int lead;
  int two;
  int four;
  bit turn;
  tw = 8.0 / (1.0 + (l == 0 ? u_proc_a.u_send.ppm : u_proc_b.u_send.ppm) * 1.0e-6);
  while (now_ns() < end_ns - lead_ns) #20;
  // A word pushed now leaves after the next one, and each word is timed from its last bit
  forever begin
    if (l == 0) @(u_proc_a.u_send.word_done);
    else        @(u_proc_b.u_send.word_done);
    w = now_ns();
    m = int'((end_ns - w) / tw);
    if (!one || (m - 1) % search_words(1) == 0) break;
  end
  #(tw / 2.0);
  if (one) begin
    for (int i = 0; i < (m - 1) / search_words(1) - 1; i++) link_push_search(l, spare_ctx(l), LD_ONE, 1);
    link_push_search(l, target, LD_ONE, 1);
    for (int i = 0; i < trailing; i++) link_push_search(l, spare_ctx(l), LD_ONE, 1);
  end else begin
    lead = m - 1 - search_words(2);
    four = 0;
    while (four < 7 && (lead - 12 * four) % 7 != 0) four++;
    two = (lead - 12 * four) / 7;
    turn = 0;
    while (two + four > 0) begin
      if (four > 0 && (turn || two == 0)) begin
        link_push_search(l, spare_ctx(l), LD_FOUR, 4);
        four--;
      end else begin
        link_push_search(l, spare_ctx(l), LD_TWO, 2);
        two--;
      end
      turn = !turn;
    end
    link_push_search(l, target, LD_TWO, 2);
    for (int i = 0; i < trailing; i++)
      link_push_search(l, spare_ctx(l), i % 2 == 0 ? LD_FOUR : LD_TWO, i % 2 == 0 ? 4 : 2);
  end
endtask

task automatic check_cut_search(input int l, input int c, input real cut_ns, input real land_ns, input int bad0);
  logic [RES_BITS-1:0] r;
  real after_ns;
  real gap_ns;
  int n;
  n = results_on(l, c);
  r = result_of(l, c);
  gap_ns = land_ns - real'(end_of(l, c)) / 1000.0;
  after_ns = n == 0 ? -1.0 : real'(result_time_ps(l, c) - end_of(l, c)) / 1000.0;
  check(gap_ns > cut_ns - 1.0 && gap_ns < cut_ns + 1.0,
        $sformatf("cut by loss: link %0d write took effect %.1f ns after the search, aimed at %.1f ns", l,
                  gap_ns, cut_ns));
  report(n == 0 || (n == 1 && r[5:2] == 4'(ST_FLUSH)),
         $sformatf("cut by loss: link %0d search ended %.1f ns before the write took effect, %0d results (status %0d, %.0f ns after its end), FLUSH or none expected",
                   l, gap_ns, n, n == 0 ? -1 : int'(r[5:2]), after_ns));
  report(status_total(l, ST_BAD) == bad0,
         $sformatf("cut by loss: link %0d answered no search with BAD_REQUEST (%0d)", l, status_total(l, ST_BAD) - bad0));
endtask

task automatic test_cut_by_loss();
  real cut_ns;
  real cut [0:1];
  real tw [0:1];
  real wref [0:1];
  real plan_end [0:1];
  real best;
  real cost;
  real res;
  real land;
  longint n0;
  longint nbest;
  int target [0:1];
  int bad0 [0:1];
  bit overload;
  need_probes("cut by loss");
  need_model("cut by loss");
  if (!$value$plusargs("cut_ns=%f", cut_ns)) cut_ns = 40.0;
  overload = $test$plusargs("overload");
  lean_bring_up();
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  calibrate_landing();
  for (int l = 0; l < 2; l++) bad0[l] = status_total(l, ST_BAD);
  core_grid();
  n0 = longint'((now_ns() + 200.0 + spi_last_rise_ns() - ld_edge_ns) / ld_period_ns) + 1;

  cut[0] = cut_ns;
  cut[1] = cut_ns;
  for (int l = 0; l < 2; l++) begin
    if (l == 0) @(u_proc_a.u_send.word_done);
    else        @(u_proc_b.u_send.word_done);
    wref[l] = now_ns();
    tw[l] = 8.0 / (1.0 + (l == 0 ? u_proc_a.u_send.ppm : u_proc_b.u_send.ppm) * 1.0e-6);
  end
  n0 = n0 + longint'((overload ? 6200.0 : 0.0) / ld_period_ns);

  // Link A's word clock drifts against the core clock by 0.05 to 0.25 ns per us, so within 16 us some landing edge
  // puts its planned end within a fraction of a nanosecond of a word end. Link B takes the nearest word end.
  best = 1.0e9;
  nbest = n0;
  for (longint n = n0; n < n0 + 1200 && best > 0.2; n++) begin
    res = landing_ns(n) - cut[0] - wref[0];
    res = res - tw[0] * real'(longint'(res / tw[0]));
    if (res < 0.0) res = -res;
    if (res < best) begin
      best = res;
      nbest = n;
    end
  end
  for (int l = 0; l < 2; l++) begin
    res = landing_ns(nbest) - cut[l] - wref[l];
    plan_end[l] = wref[l] + tw[l] * real'(longint'(res / tw[l]));
    cut[l] = landing_ns(nbest) - plan_end[l];
    target[l] = spare_ctx(l);
  end

  fork
    write_from(write_start_ns(nbest), R_CONTROL, overload ? 32'h4 : 32'h0);
    push_to_end(0, plan_end[0], target[0], 10, overload, overload ? 6000.0 : 1700.0);
  join_none
  if (!overload) begin
    fork
      push_to_end(1, plan_end[1], target[1], 10, 1'b0, 1700.0);
    join_none
  end
  while (`D_LINK_ENABLE[0] !== 1'b0) @(`D_LINK_ENABLE);
  land = now_ns();
  kt_link_event(h, 0, KT_EV_RX_DOWN);
  if (!overload) kt_link_event(h, 1, KT_EV_RX_DOWN);
  if (overload) $display("[%0t] cut by loss: link A enable cleared, %.2f ns from the planned edge", $realtime,
                        land - landing_ns(nbest));
  else          $display("[%0t] cut by loss: both enables cleared, %.2f ns from the planned edge", $realtime,
                        land - landing_ns(nbest));
  wait_sender_empty(0);
  wait_sender_empty(1);
  #5000;
  $display("cut by loss: packet FIFO peak A %0d, B %0d entries", rx_level_peak[0], rx_level_peak[1]);
  for (int l = 0; l < (overload ? 1 : 2); l++) check_cut_search(l, target[l], cut[l], land, bad0[l]);
  if (overload) begin
    for (int c = 0; c < 4096; c++)
      if (u_proc_a.ctx_results[c] > 0 && u_proc_a.last_result[c][5:2] == 4'(ST_BAD))
        $display("cut by loss: context %0d answered BAD_REQUEST, its search ended %.0f ns before the write took effect",
                 c, land - real'(u_proc_a.req_end_ps[c]) / 1000.0);
    check(status_total(0, ST_FLUSH) + status_total(0, ST_BAD) - bad0[0] > 1,
          $sformatf("cut by loss: the loss under overload met more than one search in the device (%0d FLUSH)",
                    status_total(0, ST_FLUSH)));
  end
`endif
`endif
  check(xcheck_unknown == 0, $sformatf("cut by loss: no unknown control output (%0d)", xcheck_unknown));
endtask

// PACKET COMMITTED JUST BEFORE THE RECEIVE CLOCK STOPS
// A one-segment search on each link, and that link's receive clock stops a set time after the search's last word:
// stop_ns on link A and stop_b_ns on link B (plusargs, 84 ns and 8 ns more by default). The clocks stay stopped for
// 20 us. The search is answered within 3 us of its end or not at all.
task automatic stop_after_search(input int l, input int c, input real after_ns);
  link_push_search(l, c, LD_ONE, 1);
  while (end_of(l, c) < 0) begin
    if (l == 0) @(u_proc_a.u_send.word_done);
    else        @(u_proc_b.u_send.word_done);
    #0.001;
  end
  #(real'(end_of(l, c)) / 1000.0 + after_ns - now_ns());
  clock_stop(l, 1);
endtask

task automatic test_commit_before_stop();
  real stop_ns;
  real stop_b_ns;
  real stop_delay [0:1];
  int c [0:1];
  int n;
  logic [RES_BITS-1:0] r;
  logic [31:0] s;
  need_model("commit before stop");
  if (!$value$plusargs("stop_ns=%f", stop_ns)) stop_ns = 84.0;
  if (!$value$plusargs("stop_b_ns=%f", stop_b_ns)) stop_b_ns = stop_ns + 8.0;
  lean_bring_up();
  for (int l = 0; l < 2; l++) begin
    reg_read(r_link(l, L_STATUS), s);
    check(s[1] === 1'b1, $sformatf("commit before stop: link %0d up before the stop (status %h)", l, s));
    c[l] = spare_ctx(l);
    stop_delay[l] = l == 0 ? stop_ns : stop_b_ns;
  end
  fork
    stop_after_search(0, c[0], stop_delay[0]);
    stop_after_search(1, c[1], stop_delay[1]);
  join
  #20000;
  clock_stop(0, 0);
  clock_stop(1, 0);
  #5000;
  for (int l = 0; l < 2; l++) begin
    n = results_on(l, c[l]);
    r = result_of(l, c[l]);
    report(n == 0 || (n == 1 && (r[5:2] == 4'(ST_FLUSH) || r[5:2] == 4'(ST_OK)) &&
                      result_time_ps(l, c[l]) - end_of(l, c[l]) <= 64'd3000000),
           $sformatf("commit before stop: link %0d clock stopped %.0f ns after the search, %0d results (status %0d, %.2f us after its end), none or within 3 us expected",
                     l, stop_delay[l], n, n == 0 ? -1 : int'(r[5:2]),
                     n == 0 ? 0.0 : real'(result_time_ps(l, c[l]) - end_of(l, c[l])) / 1.0e6));
  end
  check(xcheck_unknown == 0, $sformatf("commit before stop: no unknown control output (%0d)", xcheck_unknown));
endtask

// LINK STATUS WITHOUT A RECEIVE CLOCK
// Link B's receive clock stops, then link A's, and each LINK_STATUS read 4 us after its stop shows the receiver
// neither locked nor in the locked state.
task automatic test_status_without_clock();
  logic [31:0] s;
  lean_bring_up();
  for (int i = 0; i < 2; i++) begin
    int l;
    l = 1 - i;
    reg_read(r_link(l, L_STATUS), s);
    check(s[0] === 1'b1 && s[1] === 1'b1, $sformatf("status without clock: link %0d locked and up before the stop (status %h)",
                                                    l, s));
    clock_stop(l, 1);
    #4000;
    reg_read(r_link(l, L_STATUS), s);
    check(s[1] === 1'b0, $sformatf("status without clock: link %0d down 4 us after its clock stopped (status %h)", l, s));
    report(s[0] === 1'b0 && s[10:8] != 3'd3,
           $sformatf("status without clock: link %0d reads %h 4 us after its clock stopped, receiver locked %b, receiver state %0d",
                     l, s, s[0], s[10:8]));
  end
endtask

// SCRUB AFTER POWER-UP
// Run with +verilator+rand+reset+2, which starts every variable without an initial value from a random value, as
// a check that no register the design needs at zero is left without its initial value. With no link traffic and
// SCRUB_INTERVAL 1, every RAM is scrubbed many times over in 200 us and must count no error.
task automatic test_power_up_scrub();
  logic [31:0] v;
  logic [31:0] alarm_reg;
  int counted;
  string counts;
  check($test$plusargs("verilator+rand+reset+2"),
        "power-up scrub: run with +verilator+rand+reset+2, so registers start from random values");
  default_lines();
`ifdef TB_DPI
  h = kt_create(seed, KT_TRAFFIC_IDLE);
  kt_tcam_set_latency(h, tcam_latency);
`endif
  rst_n = 1'b0;
  #500;
  rst_n = 1'b1;
  wait_id();
  xcheck_armed = 1;
  reg_write(R_SCRUB, 32'd1);
  #200000;
  counted = 0;
  counts = "";
  for (int k = 0; k <= 24; k++) begin
    reg_read(16'h0020 + 16'(k), v);
    if (v != 0) begin
      counted++;
      counts = {counts, $sformatf(" %0d:%0d/%0d", k, v[15:0], v[31:16])};
    end
  end
  reg_read(R_ALARM, alarm_reg);
  report(counted == 0, $sformatf("power-up scrub: no RAM_ERRORS count after 200 us (%0d counting%s)", counted, counts));
  report(alarm_reg == 0 && alarm === 1'b0,
         $sformatf("power-up scrub: ALARM reads %h and the alarm pin is %b", alarm_reg, alarm));
  check(xcheck_unknown == 0, $sformatf("power-up scrub: no unknown control output (%0d)", xcheck_unknown));
endtask

`TB_TEST("bad_crc_run", test_bad_crc_run())
`TB_TEST("cut_by_loss", test_cut_by_loss())
`TB_TEST("commit_before_stop", test_commit_before_stop())
`TB_TEST("status_without_clock", test_status_without_clock())
`TB_TEST("power_up_scrub", test_power_up_scrub())
