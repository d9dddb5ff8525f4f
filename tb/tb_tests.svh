// LINE SETTINGS
// Each link drifts against the reference by at least 100 ppm, wanders slowly in phase and has its own
// skew per pair.
task automatic setup_lines(input real ppm_a, input real ppm_b, input real ppm_ref);
  ref_ppm = ppm_ref;
  u_proc_a.u_send.ppm = ppm_a;
  u_proc_b.u_send.ppm = ppm_b;
  u_proc_a.u_send.wander_ps = rnd_range(50.0, 150.0);
  u_proc_b.u_send.wander_ps = rnd_range(50.0, 150.0);
  u_proc_a.u_send.wander_period_ns = rnd_range(4000.0, 20000.0);
  u_proc_b.u_send.wander_period_ns = rnd_range(4000.0, 20000.0);
  u_proc_a.u_send.jitter_ps = 10.0;
  u_proc_b.u_send.jitter_ps = 10.0;
  u_proc_a.u_send.rng = rng_step(rng ^ 64'hA);
  u_proc_b.u_send.rng = rng_step(rng ^ 64'hB);
  u_proc_a.u_send.set_skew(rng_step(rng ^ 64'h5A), 400.0);
  u_proc_b.u_send.set_skew(rng_step(rng ^ 64'h5B), 400.0);
  u_proc_a.u_send.enabled = 1;
  u_proc_b.u_send.enabled = 1;
  $display("lines: link A %.0f ppm, link B %.0f ppm, reference %.0f ppm", ppm_a, ppm_b, ppm_ref);
endtask

task automatic default_lines();
  real a;
  real b;
  a = rnd_range(100.0, 200.0);
  b = -rnd_range(100.0, 200.0);
  if (rnd() % 2 == 1) begin
    a = -a;
    b = -b;
  end
  setup_lines(a, b, rnd_range(-50.0, 50.0));
endtask

// BRING-UP
int profiles [0:1][0:15];
int prio_share_ppm = 0;                  // generated searches sent with the priority bit
logic [15:0] profiles_used = '1;         // the model takes every other profile as invalid

task automatic program_profiles();
  int n;
  n = 0;
  for (int l = 0; l < 2; l++)
    for (int k = 0; k < 16; k++) begin
`ifdef TB_DPI
      if (!profiles_used[k]) kt_set_profile_entry(h, l, k, 0);
      profiles[l][k] = kt_profile_entry(h, l, k);
`else
      profiles[l][k] = (k == 0) ? int'(profile_entry(1, 1'b0, 1'b0, 1, 0, 0, 0)) : 0;
`endif
      if (profiles[l][k] != 0 && !fault_skip_profiles) begin
        reg_write(16'h0100 + 16'(16 * l + k), 32'(profiles[l][k]));
        n++;
      end
    end
  $display("[%0t] %0d profiles written", $realtime, n);
endtask

task automatic wait_id();
  logic [31:0] d;
  int tries;
  tries = 0;
  d = '0;
  while (d !== 32'h4B540001 && tries < 10) begin
    #1000;
    reg_read(R_ID, d);
    tries++;
  end
  check(d === 32'h4B540001, $sformatf("register port answers with the ID after reset (%h)", d));
endtask

task automatic wait_links_up(input real limit_us);
  logic [31:0] a;
  logic [31:0] b;
  real t0;
  t0 = now_ns();
  a = '0;
  b = '0;
  while (!(a[0] && b[0]) && now_ns() - t0 < limit_us * 1000.0) begin
    reg_read(r_link(0, L_STATUS), a);
    reg_read(r_link(1, L_STATUS), b);
  end
  check(a[0] === 1'b1 && b[0] === 1'b1,
        $sformatf("both links locked within %.0f us (status %h %h)", limit_us, a, b));
  $display("[%0t] links up after %.1f us", $realtime, (now_ns() - t0) / 1000.0);
endtask

task automatic wait_link_up(input int link, input real limit_us);
  logic [31:0] a;
  real t0;
  t0 = now_ns();
  a = '0;
  while (!a[0] && now_ns() - t0 < limit_us * 1000.0) reg_read(r_link(link, L_STATUS), a);
  check(a[0] === 1'b1, $sformatf("link %0d relocked within %.0f us (status %h)", link, limit_us, a));
endtask

task automatic bring_up(input int traffic);
`ifdef TB_DPI
  h = kt_create(seed, traffic);
  kt_tcam_set_latency(h, tcam_latency);
`ifdef TB_PRIORITY
  kt_set_priority_class(h, 1);
  kt_set_priority_share(h, -1, prio_share_ppm);
`endif
`endif
  u_tcam.latency = tcam_latency;
  u_proc_a.tcam_ns = 10 * tcam_latency;
  u_proc_b.tcam_ns = 10 * tcam_latency;
  rst_n = 1'b0;
  #500;
  rst_n = 1'b1;
  wait_id();
  xcheck_armed = 1;
  program_profiles();
  if (tcam_latency != 16) reg_write(R_LATENCY, 32'(tcam_latency));
  begin
    int v;
    if ($value$plusargs("hold_limit=%d", v)) reg_write(R_HOLD_LIMIT, 32'(v));
    if ($value$plusargs("admit_limit=%d", v)) reg_write(R_ADMIT_LIMIT, 32'(v));
  end
  wait_links_up(400.0);
endtask

// TRAFFIC
task automatic traffic(input bit on);
  u_proc_a.gen_on = on;
  u_proc_b.gen_on = on;
endtask

task automatic run_ns(input real ns);
  #(ns);
endtask

// With directed_prio set, the directed searches of the shared tests carry the priority bit, and with
// prio_background a process of the priority tests sends priority searches of its own while traffic is on.
bit directed_prio = 0;
bit prio_background = 0;

// END OF TEST
// Traffic stops, every result drains, and a final link control packet on each link lets the freed
// count catch up with every packet sent.
task automatic wind_down();
  real t0;
  logic [PKT_BITS-1:0] w;
  int n;
  prio_background = 0;
`ifdef TB_DPI
  kt_set_rate(h, 0, 0.0);
  kt_set_rate(h, 1, 0.0);
  // Requests lost with a link may never be answered, so the wait ends once nothing moved for 4 us.
  t0 = now_ns();
  begin
    longint last;
    real t_change;
    last = kt_count(h, -1, KT_CNT_OUTSTANDING);
    t_change = now_ns();
    while (kt_count(h, -1, KT_CNT_OUTSTANDING) > 0 && now_ns() - t_change < 4000.0 && now_ns() - t0 < 40000.0) begin
      #200;
      if (kt_count(h, -1, KT_CNT_OUTSTANDING) != last) begin
        last = kt_count(h, -1, KT_CNT_OUTSTANDING);
        t_change = now_ns();
      end
    end
  end
  traffic(0);
  while (u_proc_a.u_send.wq.size() != 0 || u_proc_b.u_send.wq.size() != 0) #100;
  // the planted fault counts a packet on link A that never went out
  if (fault_phantom_send) u_proc_a.sent_requests = (u_proc_a.sent_requests + 1) & 4095;
  for (int l = 0; l < 2; l++) begin
    n = kt_encode_control(int'(kt_count(h, l, KT_CNT_SENT)), w);
    if (l == 0) u_proc_a.push(w, n);
    else        u_proc_b.push(w, n);
  end
  #4000;
`else
  t0 = now_ns();
  while ((u_proc_a.sent_requests != u_proc_a.freed_seen || u_proc_b.sent_requests != u_proc_b.freed_seen)
         && now_ns() - t0 < 20000.0) #200;
`endif
endtask

longint tcam_cmd_errors_excused = 0;

task automatic final_checks();
  longint r;
  int f;
  logic [31:0] v [0:3];
`ifdef TB_DPI
  f = kt_final_check(h);
  check(f == 0, $sformatf("reference model final check: %0d failures (%s)", f, f == 0 ? "" : kt_last_reason(h)));
  $display("model: %s", kt_summary(h));
  r = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS) - tcam_cmd_errors_excused;
  check(r == 0, $sformatf("TCAM model saw no command errors outside device resets (%0d, %0d excused)", r,
                          tcam_cmd_errors_excused));
  check(kt_count(h, -1, KT_CNT_RESULTS) > 0, "results were checked");
`endif
  check(u_tcam.frame_errors == 0 && u_tcam.parity_errors == 0 && u_tcam.idle_errors == 0,
        $sformatf("TCAM pins: %0d framing, %0d parity, %0d idle-beat errors",
                  u_tcam.frame_errors, u_tcam.parity_errors, u_tcam.idle_errors));
  check(u_tcam.timing_violations == 0,
        $sformatf("TCAM pins stable around the forwarded clock edge (%0d violations)", u_tcam.timing_violations));
  check(u_tcam.unknown_samples == 0, $sformatf("TCAM pins never unknown when sampled (%0d)", u_tcam.unknown_samples));
  final_link_checks(0);
  final_link_checks(1);
  check(xcheck_unknown == 0, $sformatf("no unknown control output after reset (%0d of %0d samples)",
                                       xcheck_unknown, xcheck_samples));
  check(u_spi.miso_unknown == 0, $sformatf("spi_miso never unknown when sampled (%0d)", u_spi.miso_unknown));
  report_rates();
`ifndef TB_NETLIST
  reg_read(R_RSP_PARITY, v[0]);
  reg_read(R_RSP_LATE, v[1]);
  reg_read(R_TIMEOUTS, v[2]);
  reg_read(16'h000B, v[3]);
  $display("device: %0d bad-parity beats, %0d late or duplicate beats, %0d lane timeouts, %0d TCAM error lanes",
           v[0], v[1], v[2], v[3]);
`endif
endtask

task automatic final_link_checks(input int l);
  longint bad;
  longint cut;
  longint stray;
  longint idle;
  longint unk;
  longint eye;
  longint ill;
  int sent;
  int freed;
  int maxo;
  if (l == 0) begin
    bad = u_proc_a.bad_results; cut = u_proc_a.cut_results; stray = u_proc_a.stray_words;
    idle = u_proc_a.bad_idle_words; unk = u_proc_a.unknown_words + u_proc_a.u_recv.unknown_bits;
    eye = u_proc_a.u_recv.eye_violations - u_proc_a.excused_eye;
    ill = u_proc_a.u_recv.illegal_symbols - u_proc_a.excused_illegal;
    sent = u_proc_a.sent_requests; freed = u_proc_a.freed_seen; maxo = u_proc_a.max_outstanding;
  end else begin
    bad = u_proc_b.bad_results; cut = u_proc_b.cut_results; stray = u_proc_b.stray_words;
    idle = u_proc_b.bad_idle_words; unk = u_proc_b.unknown_words + u_proc_b.u_recv.unknown_bits;
    eye = u_proc_b.u_recv.eye_violations - u_proc_b.excused_eye;
    ill = u_proc_b.u_recv.illegal_symbols - u_proc_b.excused_illegal;
    sent = u_proc_b.sent_requests; freed = u_proc_b.freed_seen; maxo = u_proc_b.max_outstanding;
  end
  check(bad == 0, $sformatf("link %0d: every result packet passes CRC-16 and length (%0d bad, %0d cut by resets)",
                            l, bad, cut));
  check(stray == 0 && idle == 0, $sformatf("link %0d: framing of results (%0d stray, %0d bad idle words)",
                                            l, stray, idle));
  check(unk == 0 && eye == 0, $sformatf("link %0d: transmit pins known and inside the eye (%0d unknown, %0d eye)",
                                        l, unk, eye));
  check(ill == 0, $sformatf("link %0d: no illegal transmit symbols (%0d)", l, ill));
  report(sent == freed, $sformatf("link %0d: freed count %0d equals packets sent %0d, %0d credits at most in use",
                                 l, freed, sent, maxo));
  check(maxo <= 512, $sformatf("link %0d: processor kept within 512 credits (%0d)", l, maxo));
endtask

real traffic_t0;
longint results_t0 [0:1];

task automatic mark_rates();
  traffic_t0 = now_ns();
  results_t0[0] = u_proc_a.results;
  results_t0[1] = u_proc_b.results;
endtask

task automatic report_rates();
  real dt;
  real ra;
  real rb;
  dt = (now_ns() - traffic_t0) / 1000.0;
  ra = real'(u_proc_a.results - results_t0[0]) / dt;
  rb = real'(u_proc_b.results - results_t0[1]) / dt;
  $display("results: A %0d (%.2f M/s), B %0d (%.2f M/s) over %.1f us; in-device max A %0d ns, B %0d ns",
           u_proc_a.results, ra, u_proc_b.results, rb, dt, u_proc_a.max_device_ns, u_proc_b.max_device_ns);
  $display("status A: ok %0d busy %0d dup %0d bad %0d flush %0d lane %0d released %0d; B: ok %0d busy %0d dup %0d bad %0d flush %0d lane %0d released %0d",
           u_proc_a.status_count[0], u_proc_a.status_count[1], u_proc_a.status_count[2], u_proc_a.status_count[3],
           u_proc_a.status_count[4], u_proc_a.status_count[5], u_proc_a.status_count[6],
           u_proc_b.status_count[0], u_proc_b.status_count[1], u_proc_b.status_count[2], u_proc_b.status_count[3],
           u_proc_b.status_count[4], u_proc_b.status_count[5], u_proc_b.status_count[6]);
  $display("TCAM: %0d commands, %0d searches, %0d writes, %0d search lanes, fill %.1f%%",
           u_tcam.commands, u_tcam.search_commands, u_tcam.write_commands, u_tcam.search_lanes,
           u_tcam.search_commands == 0 ? 0.0 : 25.0 * real'(u_tcam.search_lanes) / real'(u_tcam.search_commands));
endtask

// PACKER WAIT
// Beat 0 of every lane is matched to its request by the lane's key. Admission pulses of a link are
// matched to its searches and writes in order, which holds where no request is lost or refused before
// admission (the R3 and reference-load runs). Without the probe, the wait is counted from the end of the
// request at the pins, which is longer.
longint key_wait_max_ns = 0;
longint key_pin_wait_max_ns = 0;
longint key_wait_sum_ns = 0;
longint key_wait_count = 0;
longint key_wait_unmatched = 0;
longint key_wait_over = 0;
real    key_wait_bound_ns = 1000.0;
bit     admission_probe = 0;

// Keys of priority searches are timed apart, against their own bound.
longint prio_wait_max_ns = 0;
longint prio_pin_wait_max_ns = 0;
longint prio_wait_sum_ns = 0;
longint prio_wait_count = 0;
longint prio_wait_over = 0;
real    prio_wait_bound_ns = 713.0;      // the specification's bound, with table writes ahead

// Each priority search is counted once at the pins when its first key leaves, known by its link and the time
// its packet ended at the processor's pins.
// A queue searched in full, because Icarus has no associative array with a longint index
longint prio_at_pins_seen[$];
longint prio_at_pins_ps[$];

function automatic void prio_key_waits(input longint packet, input longint t_ps, input longint w, input longint from_pins);
  bit seen;
  seen = 0;
  foreach (prio_at_pins_seen[i]) if (prio_at_pins_seen[i] == packet) seen = 1;
  if (!seen) begin
    prio_at_pins_seen.push_back(packet);
    prio_at_pins_ps.push_back(t_ps);
  end
  prio_wait_count++;
  prio_wait_sum_ns += w;
  if (w > prio_wait_max_ns) prio_wait_max_ns = w;
  if (from_pins > prio_pin_wait_max_ns) prio_pin_wait_max_ns = from_pins;
  if (real'(w) > prio_wait_bound_ns) begin
    prio_wait_over++;
    if (prio_wait_over <= 5) $display("[%0t] priority key reached beat 0 %0d ns after admission", $realtime, w);
  end
endfunction

`ifdef TB_HAS_PROBES
// A request is timed from the admission request that the packer granted. A refused request asks again while it
// waits, and answers come in the order of the requests, so each answer takes the oldest request time and a grant
// keeps it until its request enters the packer.
// One queue per link and kind, because Icarus takes no method call on an element of an array of queues
longint adm_ask_a_ps[$];
longint adm_ask_b_ps[$];
longint adm_grant_a_ps[$];
longint adm_grant_b_ps[$];

task automatic admission_step(input int l, input logic req, input logic ack, input logic grant, input logic par,
                              input logic push, input logic [11:0] ctx);
  logic   good;
  longint t;
  int     asks;
  int     grants;
  good = ack && !(ack ^ grant ^ par);
  asks = l == 0 ? adm_ask_a_ps.size() : adm_ask_b_ps.size();
  if ((good || (ack ^ grant ^ par)) && asks != 0) begin
    t = l == 0 ? adm_ask_a_ps.pop_front() : adm_ask_b_ps.pop_front();
    if (good && grant) begin
      if (l == 0) adm_grant_a_ps.push_back(t);
      else        adm_grant_b_ps.push_back(t);
    end
  end
  if (push === 1'b1) begin
    grants = l == 0 ? adm_grant_a_ps.size() : adm_grant_b_ps.size();
    if (grants == 0)  t = longint'(now_ps());
    else if (l == 0)  t = adm_grant_a_ps.pop_front();
    else              t = adm_grant_b_ps.pop_front();
    if (l == 0) u_proc_a.admitted(t, ctx);
    else        u_proc_b.admitted(t, ctx);
  end
  if (req === 1'b1) begin
    if (l == 0) adm_ask_a_ps.push_back(longint'(now_ps()));
    else        adm_ask_b_ps.push_back(longint'(now_ps()));
  end
endtask

`define MAJORITY(v)        (((v[0]) & (v[1])) | ((v[0]) & (v[2])) | ((v[1]) & (v[2])))
`define MAJORITY_BIT(v, b) (((v[0][b]) & (v[1][b])) | ((v[0][b]) & (v[2][b])) | ((v[1][b]) & (v[2][b])))

initial begin : admission_monitor
  admission_probe = 1;
  forever begin
    @(posedge `P_CORE_CLK);
    if (`P_CORE_RST === 1'b1) begin
      adm_ask_a_ps.delete();
      adm_ask_b_ps.delete();
      adm_grant_a_ps.delete();
      adm_grant_b_ps.delete();
    end else begin
      // The transfers leave every source copy, so the monitor takes their majority as the sinks do
      admission_step(0, `MAJORITY(u_dut.adm_req_all[0]), `MAJORITY_BIT(u_dut.adm_ack_copy, 0),
                     `MAJORITY_BIT(u_dut.adm_grant_copy, 0),
                     `MAJORITY_BIT(u_dut.adm_ack_copy, 0) ^ `MAJORITY_BIT(u_dut.adm_grant_copy, 0),
                     `MAJORITY(u_dut.pack_valid_all[0]), u_dut.g_link[0].u_req_core.head_ctx);
      admission_step(1, `MAJORITY(u_dut.adm_req_all[1]), `MAJORITY_BIT(u_dut.adm_ack_copy, 1),
                     `MAJORITY_BIT(u_dut.adm_grant_copy, 1),
                     `MAJORITY_BIT(u_dut.adm_ack_copy, 1) ^ `MAJORITY_BIT(u_dut.adm_grant_copy, 1),
                     `MAJORITY(u_dut.pack_valid_all[1]), u_dut.g_link[1].u_req_core.head_ctx);
    end
  end
end
`endif

initial begin : key_waits
  logic [127:0] rec;
  logic [79:0] k;
  longint t;
  longint e;
  longint a;
  longint w;
  int prio_tag;
  int prio_link;
  forever begin
    while (u_tcam.lane_q.size() == 0) @(u_tcam.lane_ev);
    rec = u_tcam.lane_q.pop_front();
    k = rec[79:0];
    t = longint'(rec[127:80]);
    e = -1;
    a = -1;
    prio_tag = 0;
    prio_link = 0;
`ifdef TB_DPI
    // Where both links have the key in flight, the older admission is taken, as the packer issues
    // oldest first.
    begin
      bit in_a;
      bit in_b;
      bit take_b;
      in_a = u_proc_a.key_end_ps.exists(k) && u_proc_a.key_end_ps[k].size() > 0;
      in_b = u_proc_b.key_end_ps.exists(k) && u_proc_b.key_end_ps[k].size() > 0;
      take_b = in_b && (!in_a || u_proc_b.key_end_ps[k][0] < u_proc_a.key_end_ps[k][0]);
      if (in_a && !take_b) begin
        e = u_proc_a.key_end_ps[k].pop_front();
        prio_tag = u_proc_a.key_prio[k].pop_front();
        if (u_proc_a.key_adm_ps.exists(k) && u_proc_a.key_adm_ps[k].size() > 0) a = u_proc_a.key_adm_ps[k].pop_front();
      end else if (take_b) begin
        e = u_proc_b.key_end_ps[k].pop_front();
        prio_tag = u_proc_b.key_prio[k].pop_front();
        prio_link = 1;
        if (u_proc_b.key_adm_ps.exists(k) && u_proc_b.key_adm_ps[k].size() > 0) a = u_proc_b.key_adm_ps[k].pop_front();
      end
    end
`endif
    if (e < 0 || (admission_probe && a < 0)) key_wait_unmatched++;
    else if (prio_tag != 0) begin
      w = (t - (admission_probe ? a : e)) / 1000;
      prio_key_waits(2 * e + prio_link, t, w, (t - e) / 1000);
    end else begin
      w = (t - (admission_probe ? a : e)) / 1000;
      if ((t - e) / 1000 > key_pin_wait_max_ns) key_pin_wait_max_ns = (t - e) / 1000;
      key_wait_count++;
      key_wait_sum_ns += w;
      if (w > key_wait_max_ns) key_wait_max_ns = w;
      if (real'(w) > key_wait_bound_ns) key_wait_over++;
    end
  end
end

task automatic check_key_waits(input string what);
  report(key_wait_count > 0 && key_wait_over == 0,
        $sformatf("%s: %0d keys reached beat 0 within %.0f ns of %s (max %0d ns, mean %0d ns, %0d over; from the pins max %0d ns; %0d unmatched, %0d admissions unmatched)",
                  what, key_wait_count, key_wait_bound_ns, admission_probe ? "admission" : "the request's end at the pins",
                  key_wait_max_ns, key_wait_count == 0 ? 0 : key_wait_sum_ns / key_wait_count, key_wait_over,
                  key_pin_wait_max_ns, key_wait_unmatched, u_proc_a.adm_unmatched + u_proc_b.adm_unmatched));
endtask

// RESULT FIFO PEAK
int res_level_peak [0:1];

`ifdef TB_HAS_PROBES
initial begin : result_fifo_peak
  res_level_peak[0] = 0;
  res_level_peak[1] = 0;
  forever begin
    @(posedge u_dut.tcam_core_clk);
    if (int'(`P_RES_WLEVEL(0)) > res_level_peak[0]) res_level_peak[0] = int'(`P_RES_WLEVEL(0));
    if (int'(`P_RES_WLEVEL(1)) > res_level_peak[1]) res_level_peak[1] = int'(`P_RES_WLEVEL(1));
  end
end
`endif

int rx_level_peak [0:1];

`ifdef TB_HAS_PROBES
initial begin : packet_fifo_peak
  rx_level_peak[0] = 0;
  rx_level_peak[1] = 0;
  forever begin
    @(posedge `P_CORE_CLK);
    if (int'(`P_RX_FIFO(0).wlevel) > rx_level_peak[0]) rx_level_peak[0] = int'(`P_RX_FIFO(0).wlevel);
    if (int'(`P_RX_FIFO(1).wlevel) > rx_level_peak[1]) rx_level_peak[1] = int'(`P_RX_FIFO(1).wlevel);
  end
end
`endif

task automatic check_device_time(input longint bound_ns);
  report(u_proc_a.timed_results + u_proc_b.timed_results > 0 &&
        u_proc_a.max_device_ns <= bound_ns && u_proc_b.max_device_ns <= bound_ns,
        $sformatf("in-device time outside the TCAM at most %0d ns (A %0d ns over %0d, B %0d ns over %0d)",
                  bound_ns, u_proc_a.max_device_ns, u_proc_a.timed_results, u_proc_b.max_device_ns,
                  u_proc_b.timed_results));
endtask

task automatic check_no_busy(input string what);
  report(u_proc_a.status_count[ST_BUSY] == 0 && u_proc_b.status_count[ST_BUSY] == 0,
        $sformatf("%s: no BUSY result (A %0d, B %0d)", what, u_proc_a.status_count[ST_BUSY],
                  u_proc_b.status_count[ST_BUSY]));
endtask

task automatic need_probes(input string what);
`ifndef TB_HAS_PROBES
  check(0, $sformatf("%s needs internal signals, which the netlist does not have", what));
`endif
endtask

task automatic need_force(input string what);
`ifndef TB_HAS_FORCE
  check(0, $sformatf("%s forces internal signals, which this build cannot do", what));
`endif
endtask

task automatic need_model(input string what);
`ifndef TB_DPI
  check(0, $sformatf("%s needs the reference model (DPI-C), which this build does not have", what));
`endif
endtask

// DIRECTED PACKETS
int ctx_next [0:1];


function automatic logic [PKT_BITS-1:0] with_priority(input logic [PKT_BITS-1:0] w);
  logic [PKT_BITS-1:0] r;
  r = w;
  r[29] = 1'b1;
  return add_crc(r, request_len(r[31:0]) - 1);
endfunction

function automatic logic [PKT_BITS-1:0] directed_search(input int ctx, input int profile, input int nseg,
                                                        input logic [319:0] keys);
  logic [PKT_BITS-1:0] w;
  w = build_search(ctx, profile, nseg, keys);
  return directed_prio ? with_priority(w) : w;
endfunction

function automatic int new_ctx(input int l);
  ctx_next[l] = (ctx_next[l] + 1) % 4096;
  return ctx_next[l];
endfunction

task automatic push_on(input int l, input logic [PKT_BITS-1:0] w, input int n);
  if (l == 0) u_proc_a.push(w, n);
  else        u_proc_b.push(w, n);
endtask

task automatic wait_quiet(input real limit_us);
  real t0;
  t0 = now_ns();
`ifdef TB_DPI
  while (kt_count(h, -1, KT_CNT_OUTSTANDING) > 0 && now_ns() - t0 < limit_us * 1000.0) #100;
  check(kt_count(h, -1, KT_CNT_OUTSTANDING) == 0,
        $sformatf("every directed request answered within %.0f us", limit_us));
`else
  #(limit_us * 1000.0);
`endif
endtask

task automatic set_profile(input int l, input int k, input logic [28:0] v);
`ifdef TB_DPI
  kt_set_profile_entry(h, l, k, int'(v));
`endif
  profiles[l][k] = int'(v);
  reg_write(16'h0100 + 16'(16 * l + k), 32'(v));
endtask

// Shapes for the placement cases: S single, P 160-bit pair, in segment order.
localparam int NSHAPES = 9;
localparam int DB_N0 = 1;
localparam int DB_N1 = 2;
localparam int DB_W0 = 32;
localparam int DB_W1 = 33;
logic [159:0] entry_data [0:3][0:7];

function automatic logic [28:0] shape_profile(input int k);
  case (k)
    0: return profile_entry(1, 1'b0, 1'b0, DB_N0, 0, 0, 0);
    1: return profile_entry(2, 1'b0, 1'b0, DB_N0, DB_N1, 0, 0);
    2: return profile_entry(2, 1'b1, 1'b0, DB_W0, DB_W0, 0, 0);
    3: return profile_entry(3, 1'b0, 1'b0, DB_N0, DB_N1, DB_N0, 0);
    4: return profile_entry(3, 1'b1, 1'b0, DB_W0, DB_W0, DB_N1, 0);
    5: return profile_entry(4, 1'b0, 1'b0, DB_N0, DB_N1, DB_N0, DB_N1);
    6: return profile_entry(4, 1'b1, 1'b0, DB_W0, DB_W0, DB_N0, DB_N1);
    7: return profile_entry(4, 1'b0, 1'b1, DB_N0, DB_N1, DB_W1, DB_W1);
    default: return profile_entry(4, 1'b1, 1'b1, DB_W0, DB_W0, DB_W1, DB_W1);
  endcase
endfunction

function automatic int db_slot(input int db);
  return (db == DB_N0) ? 0 : (db == DB_N1) ? 1 : (db == DB_W0) ? 2 : 3;
endfunction

task automatic program_shapes();
  for (int l = 0; l < 2; l++)
    for (int k = 0; k < NSHAPES; k++) set_profile(l, k, shape_profile(k));
endtask

// Eight entries per database at known indices, every bit cared for, written through link A.
task automatic write_entries();
  logic [PKT_BITS-1:0] w;
  logic [159:0] d;
  int db;
  for (int s = 0; s < 4; s++) begin
    db = (s == 0) ? DB_N0 : (s == 1) ? DB_N1 : (s == 2) ? DB_W0 : DB_W1;
    for (int i = 0; i < 8; i++) begin
      d = {rnd(), rnd(), rnd(), rnd(), rnd()};
      if (s < 2) d[159:80] = '0;
      entry_data[s][i] = d;
      w = build_write(new_ctx(0), 0, s >= 2, db, 16 + 8 * s + i, d, {160{1'b1}});
      push_on(0, w, request_len(w[31:0]));
    end
  end
  wait_quiet(20.0);
endtask

// Keys of one request of a shape: three in four lanes hit a written entry, the rest miss.
function automatic logic [319:0] shape_keys(input int k);
  logic [28:0] p;
  logic [319:0] segs;
  logic [159:0] d;
  int nseg;
  int db;
  bit pair;
  p = shape_profile(k);
  nseg = int'(p[27:26]) + 1;
  segs = '0;
  for (int s = 0; s < nseg; s++) begin
    pair = (s < 2 && p[25]) || (s >= 2 && p[24]);
    db = int'(p[6 * s +: 6]);
    d = entry_data[db_slot(db)][rnd() % 8];
    if (rnd() % 4 == 0) d = {rnd(), rnd(), rnd(), rnd(), rnd()};
    if (pair) begin
      segs[319 - 80 * s -: 80] = d[159:80];
      segs[319 - 80 * (s + 1) -: 80] = d[79:0];
      s++;
    end else begin
      segs[319 - 80 * s -: 80] = d[79:0];
    end
  end
  return segs;
endfunction

task automatic push_shape(input int l, input int k);
  logic [PKT_BITS-1:0] w;
  logic [28:0] p;
  int nseg;
  p = shape_profile(k);
  nseg = int'(p[27:26]) + 1;
  w = build_search(new_ctx(l), k, nseg, shape_keys(k));
  push_on(l, w, search_words(nseg));
endtask

// LINK DISTURBANCES
task automatic framing_loss(input int l);
  $display("[%0t] link %0d: illegal frame symbols", $realtime, l);
`ifdef TB_DPI
  kt_link_event(h, l, KT_EV_RX_DOWN);
`endif
  if (l == 0) u_proc_a.u_send.bad_symbols = 8;
  else        u_proc_b.u_send.bad_symbols = 8;
endtask

task automatic clock_stop(input int l, input bit stop);
  $display("[%0t] link %0d: receive clock %s", $realtime, l, stop ? "stopped" : "running");
`ifdef TB_DPI
  if (stop) kt_link_event(h, l, KT_EV_RX_DOWN);
`endif
  if (l == 0) u_proc_a.u_send.running = !stop;
  else        u_proc_b.u_send.running = !stop;
endtask

task automatic link_back(input int l);
  wait_link_up(l, 300.0);
  $display("[%0t] link %0d: locked again", $realtime, l);
`ifdef TB_DPI
  kt_link_event(h, l, KT_EV_RX_UP);
`endif
endtask

task automatic pll_drop(input int l, input real ns);
`ifdef TB_HAS_PROBES
  $display("[%0t] link %0d: transmit PLL loses lock for %.1f us", $realtime, l, ns / 1000.0);
`ifdef TB_DPI
  kt_link_event(h, l, KT_EV_TX_DOWN);
`endif
  if (l == 0) begin
    u_proc_a.tx_disturbed = 1;
    force `P_PLL_L_RUN = 1'b0;
    #(ns);
    release `P_PLL_L_RUN;
    wait (`P_TX_IN_RESET(0) == 1'b0);
  end else begin
    u_proc_b.tx_disturbed = 1;
    force `P_PLL_R_RUN = 1'b0;
    #(ns);
    release `P_PLL_R_RUN;
    wait (`P_TX_IN_RESET(1) == 1'b0);
  end
  $display("[%0t] link %0d: transmitter out of reset", $realtime, l);
  #3000;
`ifdef TB_DPI
  kt_link_event(h, l, KT_EV_TX_UP);
`endif
  u_proc_a.tx_disturbed = 0;
  u_proc_b.tx_disturbed = 0;
`else
  need_probes("PLL lock drop");
`endif
endtask

// TESTS
task automatic test_smoke();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 10000.0);
  wind_down();
  final_checks();
endtask

// Encoders of the testbench against the golden encoders of the reference model, no device involved.
task automatic test_encoders();
`ifdef TB_DPI
  logic [PKT_BITS-1:0] a;
  logic [PKT_BITS-1:0] b;
  logic [RES_BITS-1:0] ra;
  logic [RES_BITS-1:0] rb;
  logic [319:0] segs;
  logic [319:0] golden_segs;
  logic [159:0] d;
  logic [159:0] m;
  logic [111:0] f;
  logic [111:0] golden_f;
  logic [19:0] hdr;
  int n;
  int bad;
  int status;
  int nseg;
  bad = 0;
  for (int i = 0; i < 400; i++) begin
    nseg = 1 + int'(rnd() % 4);
    segs = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
    for (int s = 0; s < 4; s++) golden_segs[80 * s +: 80] = segs[319 - 80 * s -: 80];
    a = build_search(i, i % 16, nseg, segs);
    n = kt_encode_search(i, i % 16, nseg, golden_segs, b);
    if (n != search_words(nseg) || a !== b) bad++;
    d = {rnd(), rnd(), rnd(), rnd(), rnd()};
    m = {rnd(), rnd(), rnd(), rnd(), rnd()};
    if (i % 2 == 0) begin
      d[159:80] = '0;
      m[159:80] = '0;
    end
    a = build_write(i, 0, i % 2 == 1, i % 64, i * 977, d, m);
    n = kt_encode_write(i, i % 64, i * 977, i % 2, d, m, b);
    if (n != request_len(a[31:0]) || a !== b) bad++;
    a = build_link_control(i * 13);
    n = kt_encode_control(i * 13, b);
    if (n != 2 || a !== b) bad++;
    status = (i % 3 == 0) ? ST_OK : (i % 3 == 1) ? ST_LANE : 1 + i % 4;
    f = {rnd(), rnd(), rnd(), rnd()};
    for (int s = 0; s < 4; s++) golden_f[28 * s +: 28] = f[111 - 28 * s -: 28];
    // a write acknowledgement carries nseg_minus1 = 0 and one field
    if (i % 2 == 1) nseg = 1;
    hdr = {2'(i % 2), 12'(i), 4'(status), 2'(nseg - 1)};
    ra = build_result(hdr, f);
    n = kt_encode_result(i % 2, i, status, nseg - 1, golden_f, rb);
    if (n != result_len(hdr) || ra !== rb) begin
      if (bad < 3) $display("result %h: %h against %h", hdr, ra, rb);
      bad++;
    end
    if (kt_credit_word(i * 7) != int'(credit_word(12'(i * 7)))) bad++;
  end
  check(bad == 0, $sformatf("encoders: testbench packets equal the golden encoders in 2000 cases (%0d differ)", bad));
`else
  need_model("encoders");
`endif
endtask

// Minimum-length packets back to back, and frames cut short, which the device must drop.
task automatic test_short_frames();
  logic [PKT_BITS-1:0] w;
  logic [31:0] frame_count0;
  logic [31:0] frame_count1;
  logic [31:0] crc_count0;
  logic [31:0] crc_count1;
  int cut;
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  mark_rates();
  reg_read(r_link(1, L_FRAME), frame_count0);
  reg_read(r_link(1, L_CRC), crc_count0);
  cut = 0;
  for (int i = 0; i < 120; i++) begin
    push_shape(0, 0);
    if (i % 10 == 9) begin
      w = build_search(new_ctx(1), 1, 2, shape_keys(1));
      push_on(1, w, 3 + int'(rnd() % 3));
      cut++;
    end else begin
      push_shape(1, 0);
    end
    if (i % 20 == 19) #200;
  end
  wait_quiet(20.0);
  reg_read(r_link(1, L_FRAME), frame_count1);
  reg_read(r_link(1, L_CRC), crc_count1);
  check(int'(frame_count1[15:0] - frame_count0[15:0]) + int'(crc_count1[15:0] - crc_count0[15:0]) == cut,
        $sformatf("short frames: %0d cut frames dropped and counted (%0d framing, %0d CRC)", cut,
                  frame_count1[15:0] - frame_count0[15:0], crc_count1[15:0] - crc_count0[15:0]));
  wind_down();
  final_checks();
endtask

// Traffic in bursts with gaps of random length on both links.
task automatic test_stalls();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  for (int i = 0; i < 12; i++) begin
`ifdef TB_DPI
    kt_set_rate(h, i % 2, (rnd() % 3 == 0) ? -1.0 : 0.0);
`endif
    #(rnd_range(300.0, 1500.0));
`ifdef TB_DPI
    kt_set_rate(h, i % 2, 12.0);
`endif
    #(rnd_range(100.0, 800.0));
  end
  wind_down();
  final_checks();
endtask

// Broken CRCs at 2%, duplicate contexts and bad requests at 1% each.
task automatic test_crc_errors();
  logic [31:0] ca;
  logic [31:0] cb;
  longint lost;
  default_lines();
  bring_up(0);
`ifdef TB_DPI
  begin
    int dup_ppm;
    int bad_ppm;
    int crc_ppm;
    if (!$value$plusargs("dup_ppm=%d", dup_ppm)) dup_ppm = 10000;
    if (!$value$plusargs("bad_ppm=%d", bad_ppm)) bad_ppm = 10000;
    if (!$value$plusargs("crc_ppm=%d", crc_ppm)) crc_ppm = 20000;
    kt_set_error_rates(h, dup_ppm, bad_ppm, crc_ppm);
  end
`endif
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 12000.0);
  wind_down();
  reg_read(r_link(0, L_CRC), ca);
  reg_read(r_link(1, L_CRC), cb);
`ifdef TB_DPI
  lost = kt_count(h, -1, KT_CNT_LOST);
  check(longint'(ca[15:0]) + longint'(cb[15:0]) == lost && lost > 0,
        $sformatf("CRC error counts %0d + %0d equal the %0d broken packets sent", ca[15:0], cb[15:0], lost));
  check(kt_count(h, -1, KT_CNT_DUPLICATE) > 0 && kt_count(h, -1, KT_CNT_BAD) > 0,
        $sformatf("duplicate (%0d) and bad (%0d) requests were answered",
                  kt_count(h, -1, KT_CNT_DUPLICATE), kt_count(h, -1, KT_CNT_BAD)));
`endif
  final_checks();
endtask

// Device reset in mid-traffic; the register port is used in the first core cycle after the reset ends.
task automatic test_device_reset();
  logic [31:0] d;
  default_lines();
  bring_up(0);
  traffic(1);
  run_ns(5000.0);
  traffic(0);
`ifdef TB_DPI
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS);
`endif
  u_proc_a.tx_disturbed = 1;
  u_proc_b.tx_disturbed = 1;
  rst_n = 1'b0;
  // results already on the wire are still judged against the requests before the reset
  #200;
`ifdef TB_DPI
  kt_reset(h);
`endif
  u_proc_a.device_reset();
  u_proc_b.device_reset();
  u_proc_a.tx_disturbed = 1;
  u_proc_b.tx_disturbed = 1;
  #1000;
  rst_n = 1'b1;
`ifdef TB_HAS_PROBES
  wait (`P_CORE_RST == 1'b1);
  wait (`P_CORE_RST == 1'b0);
  @(posedge `P_CORE_CLK);
  reg_read(R_ID, d);
  check(d == 32'h4B540001, $sformatf("device reset: ID read that starts in the first core cycle after reset (%h)", d));
  reg_expect(R_CONTROL, 32'h7, 32'h6, "device reset: CONTROL back to its reset value");
`else
  wait_id();
`endif
`ifdef TB_DPI
  // a command cut by the reset counts once at most
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS) - tcam_cmd_errors_excused;
  if (tcam_cmd_errors_excused > 1) tcam_cmd_errors_excused = 1;
`endif
  program_profiles();
  wait_links_up(400.0);
  #2000;
  u_proc_a.tx_disturbed = 0;
  u_proc_b.tx_disturbed = 0;
  mark_rates();
  traffic(1);
  run_ns(6000.0);
  wind_down();
  final_checks();
endtask

// Receiver reset alone: framing loss on link A, clock loss on link B, each in mid-traffic. A packet is
// sent so that it arrives in the first receive cycles after the receiver reset ends.
task automatic test_rx_reset();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
  framing_loss(0);
`ifdef TB_HAS_PROBES
  wait (`P_RX_IN_RESET(0) == 1'b1);
  wait (`P_RX_IN_RESET(0) == 1'b0);
`endif
  link_back(0);
  run_ns(4000.0);
  clock_stop(1, 1);
  #2000;
  clock_stop(1, 0);
  link_back(1);
  run_ns(5000.0);
  wind_down();
  final_checks();
endtask

// Transmitter reset alone: PLL_L loses lock in mid-traffic, and link B carries on untouched.
task automatic test_tx_reset();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(4000.0);
  pll_drop(0, 3000.0);
  check(u_proc_a.first_credit_ns > 0.0, "tx reset: credit word sent after the transmitter left reset");
  run_ns(5000.0);
  pll_drop(1, 2000.0);
  run_ns(4000.0);
  wind_down();
  final_checks();
endtask

// Drift at the limits: links at +/-200 ppm against a reference that is itself off, with slow wander.
task automatic test_drift();
  setup_lines(200.0, -200.0, (seed % 2 == 0) ? 50.0 : -50.0);
  u_proc_a.u_send.wander_ps = 200.0;
  u_proc_b.u_send.wander_ps = 200.0;
  u_proc_a.u_send.wander_period_ns = 5000.0;
  u_proc_b.u_send.wander_period_ns = 7000.0;
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 20000.0);
  wind_down();
  final_checks();
endtask

task automatic test_register_port();
  logic [31:0] d;
  default_lines();
  rst_n = 1'b0;
  #500;
  rst_n = 1'b1;
  wait_id();
  xcheck_armed = 1;
  reg_expect(R_CONTROL, 32'hFFFFFFFF, 32'h6, "CONTROL reset value");
  reg_expect(R_HOLD_LIMIT, 32'hFFFFFFFF, 32'd20, "HOLD_LIMIT reset value");
  reg_expect(R_ADMIT_LIMIT, 32'hFFFFFFFF, 32'd13, "ADMIT_LIMIT reset value");
  reg_expect(R_LATENCY, 32'hFFFFFFFF, 32'd16, "TCAM_LATENCY reset value");
  reg_expect(R_TIMEOUT, 32'hFFFFFFFF, 32'd256, "TCAM_TIMEOUT reset value");
  reg_expect(R_SCRUB, 32'hFFFFFFFF, 32'd64, "SCRUB_INTERVAL reset value");
  reg_write(R_HOLD_LIMIT, 32'd33);
  reg_expect(R_HOLD_LIMIT, 32'hFFFFFFFF, 32'd33, "HOLD_LIMIT write and read back");
  reg_write(R_ID, 32'h0);
  reg_expect(R_ID, 32'hFFFFFFFF, 32'h4B540001, "ID ignores writes");
  reg_expect(16'h7FFF, 32'hFFFFFFFF, 32'h0, "unmapped address reads zero");
  reg_write(16'h0100, 32'h1ABCDEF1);
  reg_expect(16'h0100, 32'h1FFFFFFF, 32'h1ABCDEF1, "profile A0 write and read back");
  u_spi.transfer(1'b1, 16'h0002, 32'd99, d);
  reg_expect(R_HOLD_LIMIT, 32'hFFFFFFFF, 32'd99, "second write");
  reg_write(R_HOLD_LIMIT, 32'd20);
  #2000;
endtask

// R1: 15.5/8.5 split, and one-lane searches at line rate on link A.
task automatic test_r1(input int traffic_kind);
  need_probes("R1");
  default_lines();
  bring_up(traffic_kind);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 15000.0);
  wind_down();
`ifdef TB_DPI
  $display("R1: longest request-to-result time in the model %0d ns", kt_count(h, -1, KT_CNT_MAX_TURN_NS));
`endif
  $display("R1: packet FIFO peak A %0d, B %0d entries", rx_level_peak[0], rx_level_peak[1]);
  report(res_level_peak[0] < 200 && res_level_peak[1] < 200,
        $sformatf("R1: result FIFO peak A %0d, B %0d words (bound 200)", res_level_peak[0], res_level_peak[1]));
  check_device_time(3000);
  final_checks();
endtask

// R2: every pair of request shapes back to back on one link, both links at once.
task automatic test_r2();
  need_model("R2");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  mark_rates();
  for (int x = 0; x < NSHAPES; x++)
    for (int y = 0; y < NSHAPES; y++) begin
      push_shape(0, x);
      push_shape(0, y);
      push_shape(1, y);
      push_shape(1, x);
      #(rnd_range(200.0, 500.0));
    end
  wait_quiet(30.0);
  check_no_busy("R2");
  wind_down();
  final_checks();
endtask

// R3: line-rate bursts on both links. Every key that is admitted reaches beat 0 within 1 us.
task automatic test_r3(input int traffic_kind);
  need_model("R3");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(traffic_kind);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 6000.0);
  wind_down();
  check_key_waits("R3");
  final_checks();
endtask

// R4: a 160-bit and an 80-bit entry are written, then searched for.
task automatic test_r4();
  logic [PKT_BITS-1:0] w;
  logic [159:0] d;
  logic [319:0] segs;
  int c;
  need_model("R4");
  default_lines();
  bring_up(6);
  program_shapes();
  for (int i = 0; i < 4; i++) begin
    d = {rnd(), rnd(), rnd(), rnd(), rnd()};
    w = build_write(new_ctx(i % 2), 0, 1'b1, DB_W0, 3 + i, d, {160{1'b1}});
    push_on(i % 2, w, 13);
    wait_quiet(10.0);
    segs = '0;
    segs[319:160] = d;
    c = new_ctx(i % 2);
    push_on(i % 2, build_search(c, 2, 2, segs), 7);
    wait_quiet(10.0);
    if (i % 2 == 0)
      check(u_proc_a.last_result[c][19:18] == 2'd0 && u_proc_a.last_result[c][5:2] == 4'd0 &&
            result_field(u_proc_a.last_result[c], 0) == {4'b0001, 24'(3 + i)},
            $sformatf("R4: 160-bit entry written at %0d is found there (%h)", 3 + i, u_proc_a.last_result[c]));
    else
      check(u_proc_b.last_result[c][19:18] == 2'd0 && u_proc_b.last_result[c][5:2] == 4'd0 &&
            result_field(u_proc_b.last_result[c], 0) == {4'b0001, 24'(3 + i)},
            $sformatf("R4: 160-bit entry written at %0d is found there (%h)", 3 + i, u_proc_b.last_result[c]));
  end
  d = {80'd0, rnd(), rnd(), rnd()};
  push_on(0, build_write(new_ctx(0), 0, 1'b0, DB_N0, 1, d, {160{1'b1}}), 8);
  wait_quiet(10.0);
  segs = '0;
  segs[319:240] = d[79:0];
  c = new_ctx(0);
  push_on(0, build_search(c, 0, 1, segs), 5);
  wait_quiet(10.0);
  check(result_field(u_proc_a.last_result[c], 0) == {4'b0001, 24'd1},
        $sformatf("R4: 80-bit entry written at 1 is found there (%h)", u_proc_a.last_result[c]));
  wind_down();
  final_checks();
endtask

// R5: framing loss with the packet FIFO pointers near 300, then a PLL_L drop with results queued.
task automatic test_r5();
  int p;
  need_probes("R5");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
`ifdef TB_HAS_PROBES
  p = 0;
  while (!(p >= 296 && p <= 304)) begin
    @(posedge u_dut.g_link[0].u_link_rx.rx_clk);
    p = int'(`P_RX_FIFO(0).ws.wptr) % 512;
  end
  $display("[%0t] R5: framing loss with the write pointer at %0d", $realtime, p);
  check(1, "R5: write pointer reached 296..304 before the loss");
  framing_loss(0);
  link_back(0);
  run_ns(4000.0);
  pll_drop(0, 2000.0);
  run_ns(4000.0);
`endif
  wind_down();
  final_checks();
endtask

// R6: PLL_L drops under reference load; link A must come back to its rate.
task automatic test_r6();
  real t0;
  longint r0;
  real rate;
  real drop_ns;
  need_probes("R6");
  drop_ns = run_us > 0.0 ? run_us * 1000.0 : 10000.0;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  pll_drop(0, drop_ns);
  run_ns(2000.0);
  t0 = now_ns();
  r0 = u_proc_a.results;
  run_ns(8000.0);
  rate = real'(u_proc_a.results - r0) / ((now_ns() - t0) / 1000.0);
  report(rate > 11.0, $sformatf("R6: link A back at %.2f M results/s after a %.0f us PLL_L drop", rate, drop_ns / 1000.0));
  wind_down();
  final_checks();
endtask

// R7: one copy's reset or status synchronizer output is upset for one cycle in mid-traffic.
task automatic test_r7();
  logic [4:0] ps;
  logic [3:0] ms;
  need_force("R7");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(2000.0);
`ifdef TB_HAS_FORCE
  for (int round = 0; round < 3; round++) begin
    @(posedge `P_CORE_CLK); force u_dut.u_packer.u_copy0.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.u_packer.u_copy0.u_reset.rst;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.u_packer.u_copy1.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.u_packer.u_copy1.u_reset.rst;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.u_packer.u_copy2.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.u_packer.u_copy2.u_reset.rst;
    #300;
    @(posedge `P_CORE_CLK); ps = u_dut.u_packer.u_copy0.u_status_sync.q; force u_dut.u_packer.u_copy0.u_status_sync.q = ~ps; @(posedge `P_CORE_CLK); #0.1; release u_dut.u_packer.u_copy0.u_status_sync.q;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.g_link[0].u_req_core.u_alloc.u_copy1.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.g_link[0].u_req_core.u_alloc.u_copy1.u_reset.rst;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.g_link[1].u_req_core.u_alloc.u_copy2.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.g_link[1].u_req_core.u_alloc.u_copy2.u_reset.rst;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.g_link[0].u_link_mgr.u_copy0.u_rst.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.g_link[0].u_link_mgr.u_copy0.u_rst.rst;
    #300;
    @(posedge `P_CORE_CLK); ms = u_dut.g_link[1].u_link_mgr.u_copy2.u_sync.q; force u_dut.g_link[1].u_link_mgr.u_copy2.u_sync.q = ~ms; @(posedge `P_CORE_CLK); #0.1; release u_dut.g_link[1].u_link_mgr.u_copy2.u_sync.q;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.g_link[0].u_link_credit.u_copy1.u_rst.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.g_link[0].u_link_credit.u_copy1.u_rst.rst;
    #300;
    @(posedge u_dut.tcam_core_clk); force u_dut.u_tcam_unit.u_tracker.u_copy0.u_rst.rst = 1'b1; @(posedge u_dut.tcam_core_clk); #0.1; release u_dut.u_tcam_unit.u_tracker.u_copy0.u_rst.rst;
    #300;
    @(posedge `P_CORE_CLK); force u_dut.u_regport.u_copy2.u_reset.rst = 1'b1; @(posedge `P_CORE_CLK); #0.1; release u_dut.u_regport.u_copy2.u_reset.rst;
    #300;
  end
`endif
  wind_down();
  final_checks();
endtask

// R8: two requests on one context a few cycles apart, released together by a packet FIFO stall.
task automatic test_r8();
  logic [PKT_BITS-1:0] w;
  int c;
  int dups;
  need_force("R8");
  need_model("R8");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
`ifdef TB_HAS_FORCE
  dups = 0;
  for (int gap = 0; gap < 4; gap++) begin
    int r0;
    int d0;
    c = 17 + gap;
    r0 = u_proc_a.ctx_results[c];
    d0 = u_proc_a.ctx_dups[c];
    force `P_RX_EMPTY(0) = 1'b1;
    push_on(0, build_search(c, 0, 1, shape_keys(0)), 5);
    for (int i = 0; i < gap; i++) push_on(0, build_search(new_ctx(0) + 1000, 0, 1, shape_keys(0)), 5);
    push_on(0, build_search(c, 0, 1, shape_keys(0)), 5);
    while (u_proc_a.u_send.wq.size() != 0) @(u_proc_a.u_send.word_done);
    #300;
    release `P_RX_EMPTY(0);
    wait_quiet(10.0);
    check(u_proc_a.ctx_results[c] - r0 == 2 && u_proc_a.ctx_dups[c] - d0 == 1,
          $sformatf("R8: context %0d with %0d packets between: %0d results, %0d DUPLICATE", c, gap,
                    u_proc_a.ctx_results[c] - r0, u_proc_a.ctx_dups[c] - d0));
  end
`endif
  wind_down();
  final_checks();
endtask

// Case 1: the lane 0 beat of a two-lane request is lost while an old hit sits in bank 0.
task automatic test_sr1();
  logic [319:0] segs;
  logic [RES_BITS-1:0] r;
  need_model("case 1");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
`ifdef TB_DPI
  for (int round = 0; round < 2; round++) begin
    segs = '0;
    segs[319:240] = entry_data[0][2][79:0];
    push_on(0, build_search(9, 0, 1, segs), 5);
    wait_quiet(10.0);
    check(result_field(u_proc_a.last_result[9], 0) == {4'b0001, 24'd18},
          $sformatf("case 1: context 9 holds a hit at index 18 (%h)", u_proc_a.last_result[9]));
    kt_tcam_fault_next(h, round == 0 ? KT_FAULT_DROP : KT_FAULT_PARITY, 0);
    segs[239:160] = entry_data[1][3][79:0];
    push_on(0, build_search(9, 1, 2, segs), 7);
    wait_quiet(10.0);
    r = u_proc_a.last_result[9];
    check(r[5:2] == 4'(ST_LANE) && result_field(r, 0) == {3'(LS_TIMEOUT), 25'd0} &&
          result_field(r, 1) == {4'b0001, 24'd27},
          $sformatf("case 1: %s lane 0 gives TIMEOUT in segment 0, segment 1 hits 27 (%h)",
                    round == 0 ? "dropped" : "bad-parity", r));
  end
`endif
  wind_down();
  final_checks();
endtask

// Case 2: link loss while a four-segment request has only its first two segments issued.
task automatic test_sr2();
  logic [PKT_BITS-1:0] w;
  int c;
  need_model("case 2");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  reg_write(R_HOLD_LIMIT, 32'd120);
  c = 200;
  push_shape(0, 1);
  push_on(0, build_search(c, 5, 4, shape_keys(5)), 12);
  push_shape(1, 5);
  while (u_proc_a.u_send.wq.size() != 0) @(u_proc_a.u_send.word_done);
  #250;
  framing_loss(0);
  link_back(0);
  reg_write(R_HOLD_LIMIT, 32'd20);
  wait_quiet(20.0);
  check(u_proc_a.ctx_results[c] == 1, $sformatf("case 2: the part-issued request completed (%0d results)",
                                                 u_proc_a.ctx_results[c]));
  push_on(0, build_search(c, 0, 1, shape_keys(0)), 5);
  wait_quiet(10.0);
  check(u_proc_a.ctx_results[c] == 2 && u_proc_a.ctx_dups[c] == 0,
        $sformatf("case 2: context %0d is idle again after the loss (%0d results, %0d DUPLICATE)", c,
                  u_proc_a.ctx_results[c], u_proc_a.ctx_dups[c]));
  check_no_busy("case 2");
  wind_down();
  final_checks();
endtask

// Case 3: link A's receive clock fails while the processor keeps sending, then the link relocks.
task automatic test_sr3();
  real t0;
  longint r0;
  real rate;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  clock_stop(0, 1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 50000.0);
  check(u_proc_a.max_outstanding >= 500, $sformatf("case 3: the processor spent its credits on lost packets (%0d)",
                                                    u_proc_a.max_outstanding));
  clock_stop(0, 0);
  link_back(0);
  run_ns(3000.0);
  t0 = now_ns();
  r0 = u_proc_a.results;
  run_ns(6000.0);
  rate = real'(u_proc_a.results - r0) / ((now_ns() - t0) / 1000.0);
  report(rate > 11.0, $sformatf("case 3: link A resumed at %.2f M results/s", rate));
  wind_down();
  final_checks();
endtask

// Case 4: two requests of four 80-bit keys on each link within 192 ns must all be admitted.
task automatic test_sr4();
  need_model("case 4");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  for (int round = 0; round < 8; round++) begin
    push_shape(0, 5);
    push_shape(0, 5);
    push_shape(1, 5);
    push_shape(1, 5);
    wait_quiet(10.0);
  end
  check_no_busy("case 4");
  wind_down();
  final_checks();
endtask

// Case 5: the copies' synchronizers resolve two status changes in different cycles.
task automatic test_sr5();
  logic [3:0] m0;
  logic [3:0] m1;
  logic [4:0] p0;
  logic [4:0] p1;
  int bad;
  need_force("case 5");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(2000.0);
`ifdef TB_HAS_FORCE
  bad = 0;
  for (int round = 0; round < 8; round++) begin
    @(posedge `P_CORE_CLK);
    // {rx_locked, rx_lost, rx_in_reset, rx_alive}: copy 0 sees lock fall, copy 1 sees loss rise
    m0 = u_dut.g_link[0].u_link_mgr.u_copy0.u_sync.q;
    m1 = u_dut.g_link[0].u_link_mgr.u_copy1.u_sync.q;
    force u_dut.g_link[0].u_link_mgr.u_copy0.u_sync.q = m0 & 4'b0111;
    force u_dut.g_link[0].u_link_mgr.u_copy1.u_sync.q = m1 | 4'b0100;
    // {link_down[1:0], sent_gray}: copy 0 sees link A down, copy 1 link B down
    p0 = u_dut.u_packer.u_copy0.u_status_sync.q;
    p1 = u_dut.u_packer.u_copy1.u_status_sync.q;
    force u_dut.u_packer.u_copy0.u_status_sync.q = p0 | 5'b01000;
    force u_dut.u_packer.u_copy1.u_status_sync.q = p1 | 5'b10000;
    @(posedge `P_CORE_CLK);
    #0.1;
    release u_dut.g_link[0].u_link_mgr.u_copy0.u_sync.q;
    release u_dut.g_link[0].u_link_mgr.u_copy1.u_sync.q;
    release u_dut.u_packer.u_copy0.u_status_sync.q;
    release u_dut.u_packer.u_copy1.u_status_sync.q;
    repeat (3) @(posedge `P_CORE_CLK);
    if (u_dut.g_link[0].u_link_mgr.u_copy0.state_own !== u_dut.g_link[0].u_link_mgr.u_copy1.state_own ||
        u_dut.g_link[0].u_link_mgr.u_copy0.state_own !== u_dut.g_link[0].u_link_mgr.u_copy2.state_own ||
        u_dut.g_link[0].u_link_mgr.u_copy0.state_own[37:35] > 3'd4 || `P_LINK_UP(0) !== 1'b1)
      bad++;
    #(rnd_range(200.0, 900.0));
  end
  check(bad == 0, $sformatf("case 5: link manager copies agree on a legal state and the link stays up (%0d bad)", bad));
`endif
  wind_down();
  final_checks();
endtask

// Four-state run: no unknown control output after reset, simple self-check of results, then short device resets
// with mismatch counts standing and more searches after them.
task automatic test_fourstate();
  logic [319:0] segs;
  default_lines();
  bring_up(0);
  for (int i = 0; i < 20; i++) begin
    segs = {rnd(), rnd(), rnd(), 224'd0};
    push_on(i % 2, build_search(100 + i, 0, 1, segs), 5);
    #150;
  end
  #5000;
  check(u_proc_a.status_count[ST_OK] + u_proc_b.status_count[ST_OK] == 20,
        $sformatf("four-state: 20 searches answered OK (%0d, %0d)", u_proc_a.status_count[ST_OK],
                  u_proc_b.status_count[ST_OK]));
  reset_alarm_round("four-state", 15.0);
  reset_alarm_round("four-state", 28.0);
  reset_alarm_relink();
  for (int i = 0; i < 20; i++) begin
    segs = {rnd(), rnd(), rnd(), 224'd0};
    push_on(i % 2, build_search(200 + i, 0, 1, segs), 5);
    #150;
  end
  #5000;
  check(u_proc_a.status_count[ST_OK] + u_proc_b.status_count[ST_OK] == 40,
        $sformatf("four-state: 20 more searches answered OK after the resets (%0d, %0d)",
                  u_proc_a.status_count[ST_OK], u_proc_b.status_count[ST_OK]));
  wind_down();
  final_checks();
endtask

// Netlist smoke test: pins and register port only.
task automatic test_netlist_smoke();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 5000.0);
  wind_down();
  final_checks();
endtask

// Full-length run at the reference load.
task automatic test_full_reference();
  logic [31:0] cmds;
  logic [31:0] lanes;
  u_tcam.record_lanes = 1;
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 500000.0);
  wind_down();
  check_no_busy("reference load");
  check_key_waits("reference load");
  check_device_time(3000);
  final_checks();
endtask

`include "tb_tests_faults.svh"
`include "tb_tests_upsets.svh"
`include "tb_tests_sweep.svh"
`include "tb_tests_clocks.svh"
`include "tb_tests_voted.svh"
`include "tb_tests_tcam_defects.svh"
`include "tb_tests_link_defects.svh"
`ifdef TB_PRIORITY
`include "tb_tests_priority.svh"
`endif

// TESTS
`TB_TEST("encoders", test_encoders())
`TB_TEST("smoke", test_smoke())
`TB_TEST("short_frames", test_short_frames())
`TB_TEST("stalls", test_stalls())
`TB_TEST("crc_errors", test_crc_errors())
`TB_TEST("device_reset", test_device_reset())
`TB_TEST("rx_reset", test_rx_reset())
`TB_TEST("tx_reset", test_tx_reset())
`TB_TEST("drift", test_drift())
`TB_TEST("register_port", test_register_port())
`TB_TEST("r1_split", test_r1(2))
`TB_TEST("r1_one_lane", test_r1(1))
`TB_TEST("r2_placement", test_r2())
`TB_TEST("r3_four_lane", test_r3(3))
`TB_TEST("r3_three_lane", test_r3(4))
`TB_TEST("r3_writes", test_r3(5))
`TB_TEST("r4_wide_write", test_r4())
`TB_TEST("r5_fifo_reset", test_r5())
`TB_TEST("r6_pll_load", test_r6())
`TB_TEST("r7_upsets", test_r7())
`TB_TEST("r8_same_context", test_r8())
`TB_TEST("case1_lane_drop", test_sr1())
`TB_TEST("case2_partial_flush", test_sr2())
`TB_TEST("case3_clock_fail", test_sr3())
`TB_TEST("case4_burst", test_sr4())
`TB_TEST("case5_sync_split", test_sr5())
`TB_TEST("fourstate", test_fourstate())
`TB_TEST("config_check", test_config_check())
`TB_TEST("reset_alarm", reset_alarm_common("reset alarm", 0))
`TB_TEST("reset_runt", reset_alarm_common("reset runt", 1))
`TB_TEST("netlist_smoke", test_netlist_smoke())
`TB_TEST("full_reference", test_full_reference())
