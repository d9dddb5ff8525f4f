// DOMAIN RESETS, LINK AND TCAM FAULTS

`ifdef TB_HAS_PROBES
`define F_RX_WPTR(l)   `P_RX_FIFO(l).wptr_pub
`define F_RX_WCLK(l)   `P_RX_FIFO(l).wclk
`define F_DEVICE_ARST  u_dut.device_arst
`define F_PLL_C_RUN    u_dut.u_clocks.u_pll_c.run
`define F_TX_ECLK(l)   u_dut.g_link[l].u_link_tx.tx_eclk
`endif

// PLANTED FAULTS
// A run with +plant=name feeds one check of this file a bad input, to show that the check can fail.
string plant = "";

function automatic bit planted(input string name);
  return plant == name;
endfunction

// PER-LINK ACCESS
localparam int PC_RESULTS = 0;
localparam int PC_BUSY    = 1;
localparam int PC_SENT    = 2;
localparam int PC_FREED   = 3;
localparam int PC_WMAX    = 4;
localparam int PC_WCOUNT  = 5;
localparam int PC_LOST_CW = 6;

function automatic longint proc_count(input int l, input int what);
  if (l == 0)
    case (what)
      PC_RESULTS: return u_proc_a.results;
      PC_BUSY:    return u_proc_a.status_count[ST_BUSY];
      PC_SENT:    return longint'(u_proc_a.sent_requests);
      PC_FREED:   return longint'(u_proc_a.freed_seen);
      PC_WMAX:    return u_proc_a.window_max_ns;
      PC_WCOUNT:  return u_proc_a.window_results;
      default:    return u_proc_a.credit_words_lost;
    endcase
  case (what)
    PC_RESULTS: return u_proc_b.results;
    PC_BUSY:    return u_proc_b.status_count[ST_BUSY];
    PC_SENT:    return longint'(u_proc_b.sent_requests);
    PC_FREED:   return longint'(u_proc_b.freed_seen);
    PC_WMAX:    return u_proc_b.window_max_ns;
    PC_WCOUNT:  return u_proc_b.window_results;
    default:    return u_proc_b.credit_words_lost;
  endcase
endfunction

task automatic open_window(input int l);
  if (l == 0) begin
    u_proc_a.window_from_ps = longint'(now_ps());
    u_proc_a.window_max_ns = 0;
    u_proc_a.window_results = 0;
  end else begin
    u_proc_b.window_from_ps = longint'(now_ps());
    u_proc_b.window_max_ns = 0;
    u_proc_b.window_results = 0;
  end
endtask

task automatic check_window(input int l, input string what);
  longint bound;
  bound = planted("window_bound") ? 100 : 3000;
  report(proc_count(l, PC_WCOUNT) > 0 && proc_count(l, PC_WMAX) <= bound,
         $sformatf("%s: link %0d results in-device at most %0d ns over %0d requests (bound %0d ns)", what, l,
                   proc_count(l, PC_WMAX), proc_count(l, PC_WCOUNT), bound));
endtask

task automatic arm_first(input int l);
  if (l == 0) begin
    u_proc_a.watch_first = 1;
    u_proc_a.watch_from_ps = longint'(now_ps());
    u_proc_a.first_kind = -1;
  end else begin
    u_proc_b.watch_first = 1;
    u_proc_b.watch_from_ps = longint'(now_ps());
    u_proc_b.first_kind = -1;
  end
endtask

task automatic check_first_credit(input int l, input int freed, input string what);
  int kind;
  int count;
  kind = l == 0 ? u_proc_a.first_kind : u_proc_b.first_kind;
  count = l == 0 ? u_proc_a.first_freed : u_proc_b.first_freed;
  check(kind == RES_CREDIT && (freed < 0 || count == freed),
        $sformatf("%s: link %0d sends a credit word first (packet type %0d, count %0d, expected %0d)", what, l,
                  kind, count, freed));
endtask

task automatic set_sending(input int l, input real rate);
`ifdef TB_DPI
  kt_set_rate(h, l, rate);
`endif
endtask

task automatic wait_sender_empty(input int l);
  if (l == 0) while (u_proc_a.u_send.wq.size() != 0) @(u_proc_a.u_send.word_done);
  else        while (u_proc_b.u_send.wq.size() != 0) @(u_proc_b.u_send.word_done);
endtask

function automatic logic [RES_BITS-1:0] result_of(input int l, input int c);
  return l == 0 ? u_proc_a.last_result[c] : u_proc_b.last_result[c];
endfunction

function automatic int results_on(input int l, input int c);
  return l == 0 ? u_proc_a.ctx_results[c] : u_proc_b.ctx_results[c];
endfunction

function automatic longint result_time_ps(input int l, input int c);
  return l == 0 ? u_proc_a.ctx_result_ps[c] : u_proc_b.ctx_result_ps[c];
endfunction

// Directed contexts count down from the top so that they never meet the generator's, which count up.
int top_ctx [0:1] = '{4095, 4095};

function automatic int spare_ctx(input int l);
  top_ctx[l] = top_ctx[l] - 1;
  return top_ctx[l] + 1;
endfunction

// First profile of a link with this many segments and no pair, -1 if none.
function automatic int profile_with(input int l, input int nseg);
  logic [28:0] v;
  for (int k = 0; k < 16; k++) begin
    v = 29'(profiles[l][k]);
    if (v[28] && int'(v[27:26]) == nseg - 1 && !v[25] && !v[24]) return k;
  end
  return -1;
endfunction

task automatic read_reg_field(input logic [15:0] addr, output int value);
  logic [31:0] d;
  reg_read(addr, d);
  value = int'(d);
endtask

// Link control with the processor's own count, so the device catches up on packets lost on the wire.
task automatic push_control(input int l);
`ifdef TB_DPI
  logic [PKT_BITS-1:0] w;
  int n;
  n = kt_encode_control(int'(kt_count(h, l, KT_CNT_SENT)), w);
  push_on(l, w, n);
`endif
endtask

// RECEIVE FIFO WRITER WHILE ITS RECEIVER IS IN RESET
longint rx_frozen_moves [0:1] = '{0, 0};

`ifdef TB_HAS_PROBES
for (genvar gl = 0; gl < 2; gl++) begin : g_rx_freeze
  initial begin
    logic [9:0] last_ptr;
    bit last_in_reset;
    last_in_reset = 0;
    last_ptr = '0;
    forever begin
      @(posedge `F_RX_WCLK(gl));
      if (last_in_reset && `P_RX_IN_RESET(gl) === 1'b1 && `F_DEVICE_ARST === 1'b0 && `F_RX_WPTR(gl) !== last_ptr)
        rx_frozen_moves[gl]++;
      last_in_reset = `P_RX_IN_RESET(gl) === 1'b1;
      last_ptr = `F_RX_WPTR(gl);
    end
  end
end
`endif

task automatic check_rx_frozen(input int l, input string what);
  check(rx_frozen_moves[l] == 0,
        $sformatf("%s: link %0d packet FIFO published nothing while its receiver was in reset (%0d moves)", what, l,
                  rx_frozen_moves[l]));
endtask

// TCAM RESET PIN OVER A WINDOW
longint tcam_rst_high = 0;
longint tcam_rst_samples = 0;

task automatic sample_tcam_reset(input real ns);
  real t0;
  t0 = now_ns();
  while (now_ns() - t0 < ns) begin
    #10;
    tcam_rst_samples++;
    if (tcam_rst_n !== 1'b0) tcam_rst_high++;
  end
endtask

// OTHER LINK STAYS UP
longint other_down_samples = 0;
bit     watch_other = 0;
int     watched_link = 0;

initial begin : other_link_watch
  forever begin
    #20;
`ifdef TB_HAS_PROBES
    if (watch_other && (`P_LINK_UP(watched_link) !== 1'b1 || `P_RX_IN_RESET(watched_link) !== 1'b0))
      other_down_samples++;
`endif
  end
end

// RECEIVER RESET BY LINK ENABLE
// Each link in turn is disabled in mid-traffic while its processor keeps sending. The other link carries on
// within its bounds, the disabled receiver publishes nothing, and a search sent to arrive as the link comes back
// up is answered.
task automatic test_rx_reset_enable();
  logic [31:0] s0;
  logic [31:0] s1;
  logic [31:0] s2;
  int c;
  int p1;
  longint r0;
  need_probes("rx reset by link enable");
  need_model("rx reset by link enable");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int l = 0; l < 2; l++) begin
    reg_read(r_link(l, L_STATUS), s0);
    open_window(1 - l);
    watched_link = planted("other_link") ? l : 1 - l;
    watch_other = 1;
    other_down_samples = 0;

    // Disable in mid-traffic. The model learns of the loss once the write has taken effect, so every request
    // it holds by then is one the device may flush.
    reg_write(R_CONTROL, l == 0 ? 32'h4 : 32'h2);
    kt_link_event(h, l, KT_EV_RX_DOWN);
    wait (`P_RX_IN_RESET(l) === 1'b1);
    if (planted("rx_publish")) begin
      #1000;
      if (l == 0) begin
        force `F_RX_WPTR(0) = `F_RX_WPTR(0) + 10'd1;
        @(posedge `F_RX_WCLK(0));
        @(posedge `F_RX_WCLK(0));
        release `F_RX_WPTR(0);
      end
    end
    run_ns(3000.0);
    reg_read(r_link(l, L_STATUS), s1);
    check(s1[3] == 1'b0 && s1[1] == 1'b0 && s1[0] == 1'b0,
          $sformatf("rx reset: link %0d reads disabled, down and unlocked while held (status %h)", l, s1));

    // quiet line, then enable again
    set_sending(l, 0.0);
    wait_sender_empty(l);
    reg_write(R_CONTROL, 32'h6);
    wait (`P_RX_IN_RESET(l) === 1'b0);
    wait (`P_LINK_UP(l) === 1'b1);
    kt_link_event(h, l, KT_EV_RX_UP);
    c = spare_ctx(l);
    r0 = longint'(results_on(l, c));
    p1 = profile_with(l, 1);
    check(p1 >= 0, $sformatf("rx reset: link %0d has a profile of one segment", l));
    push_control(l);
    push_on(l, directed_search(c, p1 < 0 ? 0 : p1, 1, {rnd(), rnd(), rnd(), 224'd0}), 5);
    #4000;
    check(results_on(l, c) == r0 + 1 && result_of(l, c)[5:2] == 4'(ST_OK),
          $sformatf("rx reset: search sent as link %0d came up is answered OK (%0d results, header %h)", l,
                    results_on(l, c) - r0, result_of(l, c)[19:0]));
    set_sending(l, 12.0);
    run_ns(4000.0);
    reg_read(r_link(l, L_STATUS), s2);
    check(s2[6:4] == s0[6:4] + 3'd1,
          $sformatf("rx reset: link %0d epoch advanced by one (%0d to %0d)", l, s0[6:4], s2[6:4]));
    watch_other = 0;
    check(other_down_samples == 0,
          $sformatf("rx reset: link %0d stayed up while link %0d was held (%0d samples down)", 1 - l, l,
                    other_down_samples));
    check_window(1 - l, "rx reset");
    check_rx_frozen(l, "rx reset");
  end
`endif
`endif
  wind_down();
  check_device_time(3000);
  final_checks();
endtask

// TRANSMITTER RESET BY PLL LOCK LOSS
// Each link's transmit PLL drops lock in mid-traffic. Its results are dropped and counted, the other link
// carries on within its bounds, the first packet after the reset is a credit word, and a context whose result
// was dropped can be used again at once.
task automatic test_tx_reset_isolation();
  logic [31:0] d0;
  logic [31:0] d1;
  int c;
  int p1;
  int p2;
  int r0;
  need_probes("tx reset isolation");
  need_model("tx reset isolation");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int l = 0; l < 2; l++) begin
    reg_read(r_link(l, L_DROPS), d0);
    open_window(1 - l);
    watched_link = 1 - l;
    watch_other = 1;
    other_down_samples = 0;
    kt_link_event(h, l, KT_EV_TX_DOWN);
    if (l == 0) begin
      u_proc_a.tx_disturbed = 1;
      force `P_PLL_L_RUN = 1'b0;
    end else begin
      u_proc_b.tx_disturbed = 1;
      force `P_PLL_R_RUN = 1'b0;
    end
    wait (`P_TX_IN_RESET(l) === 1'b1);
    run_ns(3000.0);

    // a search whose result falls in the reset
    c = spare_ctx(l);
    p1 = profile_with(l, 1);
    p2 = profile_with(l, 2);
    check(p1 >= 0 && p2 >= 0, $sformatf("tx reset: link %0d has profiles of one and two segments (%0d, %0d)", l,
                                        p1, p2));
    push_on(l, directed_search(c, p1 < 0 ? 0 : p1, 1, {rnd(), rnd(), rnd(), 224'd0}), 5);
    run_ns(3000.0);
    reg_read(r_link(l, L_DROPS), d1);
    check(d1[15:0] > d0[15:0], $sformatf("tx reset: link %0d counts results dropped in reset (%0d to %0d)", l,
                                         d0[15:0], d1[15:0]));

    arm_first(l);
    if (l == 0) release `P_PLL_L_RUN;
    else        release `P_PLL_R_RUN;
    wait (`P_TX_IN_RESET(l) === 1'b0);
    #3000;
    if (planted("first_word")) begin
      arm_first(l);
      #500;
    end
    kt_link_event(h, l, KT_EV_TX_UP);
    u_proc_a.tx_disturbed = 0;
    u_proc_b.tx_disturbed = 0;
    check_first_credit(l, -1, "tx reset");

    // The same context at once. Its earlier result was dropped, and a different segment count keeps the model
    // from taking this result for the earlier request.
    r0 = results_on(l, c);
    push_on(l, directed_search(c, p2 < 0 ? 0 : p2, 2, {rnd(), rnd(), rnd(), rnd(), rnd(), 160'd0}), 7);
    #4000;
    check(results_on(l, c) == r0 + 1 && result_of(l, c)[5:2] == 4'(ST_OK),
          $sformatf("tx reset: context %0d of link %0d, whose result was dropped, is admitted again (header %h)", c, l,
                    result_of(l, c)[19:0]));
    run_ns(3000.0);
    watch_other = 0;
    check(other_down_samples == 0, $sformatf("tx reset: link %0d stayed up (%0d samples down)", 1 - l,
                                             other_down_samples));
    check_window(1 - l, "tx reset");
  end
`endif
`endif
  wind_down();
  final_checks();
endtask

// DEVICE RESET AT THE PORTS
// During the device reset a register write and a read are sent, and neither is served; the TCAM is held in
// reset with no command. The first register access starts in the first core cycle after the reset.
task automatic device_reset_common(input bit by_pll);
  logic [31:0] d;
  logic [31:0] id_in_reset;
  longint valid0;
  need_probes("device reset ports");
  default_lines();
  bring_up(0);
  traffic(1);
  run_ns(4000.0);
  reg_write(R_HOLD_LIMIT, 32'd28);
  reg_expect(R_HOLD_LIMIT, 32'hFF, 32'd28, "device reset: HOLD_LIMIT set before the reset");
  traffic(0);
`ifdef TB_DPI
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS);
`endif
`ifdef TB_HAS_PROBES
  valid0 = u_tcam.valid_after_cut;
  u_proc_a.tx_disturbed = 1;
  u_proc_b.tx_disturbed = 1;
  if (by_pll) begin
    $display("[%0t] PLL_C loses lock", $realtime);
    force `F_PLL_C_RUN = 1'b0;
  end else begin
    rst_n = 1'b0;
  end
  #200;
`ifdef TB_DPI
  kt_reset(h);
`endif
  u_proc_a.device_reset();
  u_proc_b.device_reset();
  tcam_rst_high = 0;
  tcam_rst_samples = 0;
  fork
    begin
      reg_write(R_HOLD_LIMIT, 32'd44);
      reg_read(R_ID, id_in_reset);
    end
    sample_tcam_reset(11000.0);
  join
  check(id_in_reset !== 32'h4B540001,
        $sformatf("device reset: a read during the reset is not served (%h)", id_in_reset));
  check(tcam_rst_high == 0, $sformatf("device reset: tcam_rst_n low throughout the reset (%0d of %0d samples high)",
                                      tcam_rst_high, tcam_rst_samples));

  arm_first(0);
  arm_first(1);
  if (by_pll) release `F_PLL_C_RUN;
  else        rst_n = 1'b1;
  wait (`P_CORE_RST === 1'b1);
  wait (`P_CORE_RST === 1'b0);
  @(posedge `P_CORE_CLK);
  reg_read(R_HOLD_LIMIT, d);
  check(d == 32'd20, $sformatf("device reset: HOLD_LIMIT read in the first core cycle after reset is 20 (%0d)", d));
  reg_write(R_HOLD_LIMIT, 32'd36);
  reg_expect(R_HOLD_LIMIT, 32'hFF, 32'd36, "device reset: HOLD_LIMIT written after the reset");
  reg_write(R_HOLD_LIMIT, 32'd20);
  reg_expect(R_CONTROL, 32'h7, 32'h6, "device reset: CONTROL at its reset value");
  reg_expect(r_link(0, L_STATUS), 32'h0FFF0070, 32'h0, "device reset: link A epoch and freed count cleared");
  reg_expect(r_link(1, L_STATUS), 32'h0FFF0070, 32'h0, "device reset: link B epoch and freed count cleared");
`ifdef TB_DPI
  tcam_cmd_errors_excused = kt_count(h, -1, KT_CNT_TCAM_CMD_ERRORS) - tcam_cmd_errors_excused;
  if (tcam_cmd_errors_excused > 1) tcam_cmd_errors_excused = 1;
`endif
  program_profiles();
  wait_links_up(400.0);
  #2000;
  u_proc_a.tx_disturbed = 0;
  u_proc_b.tx_disturbed = 0;
  check_first_credit(0, 0, "device reset");
  check_first_credit(1, 0, "device reset");
  // With directed_prio the first request of each link after the reset is a priority search
  if (directed_prio) begin
    for (int l = 0; l < 2; l++) begin
      int c;
      c = spare_ctx(l);
      push_on(l, directed_search(c, profile_with(l, 1), 1, {rnd(), rnd(), rnd(), 224'd0}), 5);
    end
    #4000;
  end
  // The device reset pulls tcam_rst_n low at once, while the command pins, registered on tcam_clk, still show
  // the command in flight for up to two edges. Only beats after those are counted.
  check(u_tcam.valid_after_cut == valid0,
        $sformatf("device reset: no valid TCAM beat while tcam_rst_n is low after the command it cut (%0d, %0d in all)",
                  u_tcam.valid_after_cut - valid0, u_tcam.valid_in_reset));
  mark_rates();
  traffic(1);
  run_ns(6000.0);
`endif
  wind_down();
  check_device_time(3000);
  final_checks();
endtask

// TCAM HELD IN RESET BY CONTROL
// No command leaves while the TCAM is held, admission fills and refuses, and after the release every bound holds
// again for requests sent from then on. The hold is set six times at random phases of the command stream, because
// one hold that happens to fall between commands cannot show a command cut by it.
task automatic test_tcam_hold();
  longint busy0;
  longint valid0;
  longint cmds0;
  int busy_rounds;
  int window_rounds;
  need_probes("TCAM hold");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  valid0 = u_tcam.valid_in_reset;
  busy_rounds = 0;
  window_rounds = 0;
  tcam_rst_high = 0;
  tcam_rst_samples = 0;
  for (int round = 0; round < 6; round++) begin
    #(rnd_range(0.0, 60.0));
    busy0 = proc_count(0, PC_BUSY) + proc_count(1, PC_BUSY);
    reg_write(R_CONTROL, 32'h7);
    #300;
    cmds0 = u_tcam.commands;
    sample_tcam_reset(2500.0);
    check(u_tcam.commands == cmds0, $sformatf("TCAM hold: no command while held (%0d)", u_tcam.commands - cmds0));
    if (proc_count(0, PC_BUSY) + proc_count(1, PC_BUSY) > busy0) busy_rounds++;
    reg_write(R_CONTROL, 32'h6);
    open_window(0);
    open_window(1);
    run_ns(5000.0);
    if (proc_count(0, PC_WMAX) <= 3000 && proc_count(1, PC_WMAX) <= 3000 && proc_count(0, PC_WCOUNT) > 0 &&
        proc_count(1, PC_WCOUNT) > 0)
      window_rounds++;
    else
      $display("[%0t] TCAM hold round %0d: in-device at most %0d and %0d ns after the release", $realtime, round,
               proc_count(0, PC_WMAX), proc_count(1, PC_WMAX));
  end
  check(tcam_rst_high == 0, $sformatf("TCAM hold: tcam_rst_n low while held (%0d of %0d samples high)",
                                      tcam_rst_high, tcam_rst_samples));
  check(busy_rounds == 6, $sformatf("TCAM hold: admission refused once the charge was full in %0d of 6 holds",
                                    busy_rounds));
  report(window_rounds == 6, $sformatf("TCAM hold: both links within 3 us after %0d of 6 releases", window_rounds));
  check(tcam_rst_n === 1'b1, "TCAM hold: tcam_rst_n high after the release");
  check(u_tcam.valid_in_reset == valid0, $sformatf("TCAM hold: no valid beat while tcam_rst_n is low (%0d)",
                                                   u_tcam.valid_in_reset - valid0));
  wind_down();
  final_checks();
endtask

// FRAMING LOSS
// Illegal frame symbols on one link in mid-traffic while its processor keeps sending. Every request of that link
// that was admitted before the loss gets a result, and an OK later than 3 us after the loss is an error. The
// other link stays up and within its bounds, and the failed link relocks and answers its requests again with no
// device reset. At 12 M/s a processor spends its 512 credits in about 43 us, less than a relock takes, so the
// relock-while-sending case lowers the failed link's rate to 2 M/s, which the credits carry for 256 us.
task automatic test_framing_loss(input int l, input real loss_rate);
  logic [31:0] s0;
  logic [31:0] s1;
  bit snap [0:4095];
  int snap_results [0:4095];
  int admitted;
  int missing;
  int late_ok;
  int flushed;
  longint t_loss_ps;
  longint sent0;
  longint sent1;
  longint r0;
  longint q0;
  longint answered;
  longint asked;
  logic [RES_BITS-1:0] r;
  need_probes("framing loss");
  need_model("framing loss");
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  if (loss_rate > 0.0) set_sending(l, loss_rate);
  run_ns(4000.0);
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  reg_read(r_link(l, L_STATUS), s0);
  open_window(1 - l);
  watched_link = 1 - l;
  watch_other = 1;
  other_down_samples = 0;
  framing_loss(l);
  wait (`P_RX_IN_RESET(l) === 1'b1);
  t_loss_ps = longint'(now_ps());
  sent0 = proc_count(l, PC_SENT);
  admitted = 0;
  for (int k = 0; k < 4096; k++) begin
    snap[k] = l == 0 ? u_proc_a.ctx_open[k] : u_proc_b.ctx_open[k];
    snap_results[k] = results_on(l, k);
    if (snap[k]) admitted++;
  end
  link_back(l);
  sent1 = proc_count(l, PC_SENT);
  $display("[%0t] framing loss: link %0d relocked %.1f us after the loss, %0d packets sent meanwhile, at most %0d credits in use",
           $realtime, l, real'(longint'(now_ps()) - t_loss_ps) / 1.0e6, (sent1 - sent0) & 4095,
           l == 0 ? u_proc_a.max_outstanding : u_proc_b.max_outstanding);
  if (loss_rate > 0.0) begin
    check((l == 0 ? u_proc_a.max_outstanding : u_proc_b.max_outstanding) < 512 && sent1 != sent0,
          $sformatf("framing loss: link %0d relocked while its processor still had credits and kept sending", l));
    set_sending(l, 12.0);
  end

  // Arrivals are random at 12 M/s, so the link is judged by the share of its requests answered, with at least
  // 6 M/s sent, rather than by a rate that 10 us of Poisson arrivals cannot pin down.
  run_ns(3000.0);
  r0 = proc_count(l, PC_RESULTS);
  q0 = l == 0 ? u_proc_a.requests : u_proc_b.requests;
  run_ns(10000.0);
  answered = proc_count(l, PC_RESULTS) - r0;
  asked = (l == 0 ? u_proc_a.requests : u_proc_b.requests) - q0;
  report(asked >= 60 && real'(answered) >= 0.9 * real'(asked),
         $sformatf("framing loss: link %0d back after relock, %0d results for %0d requests in 10 us", l, answered,
                   asked));
  watch_other = 0;
  check(other_down_samples == 0, $sformatf("framing loss: link %0d stayed up (%0d samples down)", 1 - l,
                                           other_down_samples));
  check_window(1 - l, "framing loss");
  reg_read(r_link(l, L_STATUS), s1);
  check(s1[6:4] == s0[6:4] + 3'd1 && s1[1] == 1'b1,
        $sformatf("framing loss: link %0d up again with its epoch advanced by one (%0d to %0d)", l, s0[6:4], s1[6:4]));
`endif
`endif
  wind_down();
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  missing = 0;
  late_ok = 0;
  flushed = 0;
  for (int k = 0; k < 4096; k++) begin
    if (!snap[k]) continue;
    if (results_on(l, k) == snap_results[k]) begin
      missing++;
      continue;
    end
    r = result_of(l, k);
    if (r[5:2] == 4'(ST_FLUSH)) flushed++;
    else if (r[5:2] == 4'(ST_LANE) && result_field(r, 0)[27:25] == 3'(LS_FLUSH)) flushed++;
    else if (r[5:2] == 4'(ST_OK) && result_time_ps(l, k) > t_loss_ps + 64'd3000000) late_ok++;
  end
  report(admitted > 0 && missing == 0 && late_ok == 0 && flushed > 0,
         $sformatf("framing loss: %0d requests of link %0d admitted before the loss, %0d flushed, %0d unanswered, %0d OK later than 3 us",
                   admitted, l, flushed, missing, late_ok));
  check_rx_frozen(l, "framing loss");
`endif
`endif
  check_device_time(3000);
  final_checks();
endtask

// TCAM FAULTS, DIRECTED
// Link traffic is directed and the lines are otherwise idle, so the beats of the TCAM model are numbered from the
// first command below.
// The model matches a faulted beat to its lane by key, so the keys of one request must differ.
function automatic logic [319:0] distinct_keys(input int k);
  logic [319:0] segs;
  bit same;
  int nseg;
  logic [31:0] profile;
  profile = 32'(shape_profile(k));
  nseg = int'(profile[27:26]) + 1;
  for (int tries = 0; tries < 50; tries++) begin
    segs = shape_keys(k);
    same = 0;
    for (int a = 0; a < nseg; a++)
      for (int b = a + 1; b < nseg; b++)
        if (segs[319 - 80 * a -: 80] == segs[319 - 80 * b -: 80]) same = 1;
    if (!same) break;
  end
  return segs;
endfunction

task automatic fault_setup();
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  #2000;
endtask

function automatic int lane_status_of(input logic [RES_BITS-1:0] r, input int s);
  logic [27:0] f;
  f = result_field(r, s);
  return int'(f[27:25]);
endfunction

// Lane statuses of a result as a string of digits, segment 0 first, for the messages.
function automatic string lanes_text(input logic [RES_BITS-1:0] r, input int nseg);
  string t;
  t = "";
  for (int s = 0; s < nseg; s++) t = {t, $sformatf("%0d", lane_status_of(r, s))};
  return t;
endfunction

// Expected statuses as digits, segment 0 first (0 OK, 1 TIMEOUT).
task automatic expect_lanes(input int l, input int c, input string expected, input string what);
  logic [RES_BITS-1:0] r;
  bit any;
  string got;
  r = result_of(l, c);
  any = 0;
  for (int s = 0; s < expected.len(); s++) if (expected[s] != "0") any = 1;
  got = lanes_text(r, expected.len());
  check(results_on(l, c) > 0 && r[5:2] == 4'(any ? ST_LANE : ST_OK) && got == expected,
        $sformatf("%s: link %0d context %0d lane statuses %s, expected %s (header %h)", what, l, c, got, expected,
                  r[19:0]));
endtask

task automatic count_registers(output int parity, output int late, output int timeouts);
  read_reg_field(R_RSP_PARITY, parity);
  read_reg_field(R_RSP_LATE, late);
  read_reg_field(R_TIMEOUTS, timeouts);
endtask

task automatic test_tcam_no_response();
  int c;
  int x;
  int y;
  int p0, l0, t0;
  int p1, l1, t1;
  longint sent_ps;
  need_model("TCAM no response");
  fault_setup();
`ifdef TB_DPI
  count_registers(p0, l0, t0);

  // every beat of a lone command lost: the timer ends it
  c = new_ctx(0);
  for (int b = 0; b < 4; b++) kt_tcam_fault_next(h, KT_FAULT_DROP, b);
  push_on(0, build_search(c, 5, 4, distinct_keys(5)), 12);
  sent_ps = longint'(now_ps());
  wait_quiet(10.0);
  expect_lanes(0, c, "1111", "no response, lone command");
  check(result_time_ps(0, c) - sent_ps > 64'd2560000 && result_time_ps(0, c) - sent_ps < 64'd2560000 + 64'd3000000,
        $sformatf("no response: result %0d ns after the request, between TCAM_TIMEOUT and 3 us more",
                  (result_time_ps(0, c) - sent_ps) / 1000));

  // every beat of one command lost, the next command answered: its first beat ends the lost one early
  x = new_ctx(0);
  y = new_ctx(1);
  for (int b = 0; b < 4; b++) kt_tcam_fault_next(h, KT_FAULT_DROP, b);
  push_on(0, build_search(x, 5, 4, distinct_keys(5)), 12);
  sent_ps = longint'(now_ps());
  #400;
  push_on(1, build_search(y, 5, 4, distinct_keys(5)), 12);
  wait_quiet(10.0);
  expect_lanes(0, x, "1111", "no response, next command answered");
  expect_lanes(1, y, "0000", "no response, next command answered");
  check(result_time_ps(0, x) - sent_ps < 64'd2000000,
        $sformatf("no response: lost command ended by the next command's beats %0d ns after the request",
                  (result_time_ps(0, x) - sent_ps) / 1000));

  // two requests in one command, one beat of each lost
  x = new_ctx(0);
  y = new_ctx(1);
  kt_tcam_fault_next(h, KT_FAULT_DROP, 1);
  kt_tcam_fault_next(h, KT_FAULT_DROP, 2);
  push_on(0, build_search(x, 1, 2, distinct_keys(1)), 7);
  #30;
  push_on(1, build_search(y, 1, 2, distinct_keys(1)), 7);
  wait_quiet(10.0);
  expect_lanes(0, x, "01", "no response, shared command");
  expect_lanes(1, y, "10", "no response, shared command");

  count_registers(p1, l1, t1);
  check(t1 - t0 == 10 && p1 == p0 && l1 == l0,
        $sformatf("no response: LANE_TIMEOUTS rose by %0d (expected 10), parity %0d, late %0d", t1 - t0, p1 - p0,
                  l1 - l0));

  // later traffic
  for (int i = 0; i < 40; i++) begin
    push_shape(i % 2, int'(rnd() % NSHAPES));
    #(rnd_range(100.0, 300.0));
  end
  wait_quiet(20.0);
`endif
  wind_down();
  final_checks();
endtask

task automatic test_tcam_bad_parity();
  int c;
  int p0, l0, t0;
  int p1, l1, t1;
  longint sent_ps;
  need_model("TCAM bad parity");
  fault_setup();
`ifdef TB_DPI
  count_registers(p0, l0, t0);

  // two inner lanes
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_PARITY, 1);
  kt_tcam_fault_next(h, KT_FAULT_PARITY, 3);
  push_on(0, build_search(c, 5, 4, distinct_keys(5)), 12);
  wait_quiet(10.0);
  expect_lanes(0, c, "0101", "bad parity, lanes 1 and 3");

  // the marked beat itself, nothing after it
  c = new_ctx(1);
  kt_tcam_fault_next(h, KT_FAULT_PARITY, 2);
  push_on(1, build_search(c, 3, 3, distinct_keys(3)), 10);
  sent_ps = longint'(now_ps());
  wait_quiet(10.0);
  expect_lanes(1, c, "001", "bad parity, marked beat");
  check(result_time_ps(1, c) - sent_ps < 64'd2560000 + 64'd3000000,
        $sformatf("bad parity: marked beat lost, result %0d ns after the request", (result_time_ps(1, c) - sent_ps) / 1000));

  count_registers(p1, l1, t1);
  check(p1 - p0 == 3 && l1 == l0 && t1 - t0 == 3,
        $sformatf("bad parity: RSP_PARITY_ERRORS rose by %0d (expected 3), LANE_TIMEOUTS by %0d (expected 3), late %0d",
                  p1 - p0, t1 - t0, l1 - l0));

  for (int i = 0; i < 40; i++) begin
    push_shape(i % 2, int'(rnd() % NSHAPES));
    #(rnd_range(100.0, 300.0));
  end
  wait_quiet(20.0);
`endif
  wind_down();
  final_checks();
endtask

// ONE LANE OF A 160-BIT PAIR LOST
// Both segments of a 160-bit key must report the same lane status, so a pair with one good beat still reports
// TIMEOUT in both segments.
task automatic test_tcam_pair_lane_lost();
  int c;
  need_model("TCAM pair lane lost");
  fault_setup();
`ifdef TB_DPI
  kt_tcam_set_late_delay(h, 400);

  // even lane with bad parity
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_PARITY, 0);
  push_on(0, build_search(c, 2, 2, distinct_keys(2)), 7);
  wait_quiet(10.0);
  expect_lanes(0, c, "11", "pair, even lane bad parity");

  // odd lane, which is the marked beat, lost
  c = new_ctx(1);
  kt_tcam_fault_next(h, KT_FAULT_DROP, 1);
  push_on(1, build_search(c, 2, 2, distinct_keys(2)), 7);
  wait_quiet(10.0);
  expect_lanes(1, c, "11", "pair, odd lane lost");

  // Two singles and a pair: the pair takes lanes 0 and 1, so beat 0 is segment 2.
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_LATE, 0);
  push_on(0, build_search(c, 7, 4, distinct_keys(7)), 12);
  wait_quiet(10.0);
  #3000;
  expect_lanes(0, c, "0011", "pair, even lane late");
`endif
  wind_down();
  final_checks();
endtask

task automatic test_tcam_late_response();
  int c;
  int c2;
  int p0, l0, t0;
  int p1, l1, t1;
  longint sent_ps;
  need_model("TCAM late response");
  fault_setup();
`ifdef TB_DPI
  // 400 cycles is past the 256-cycle TCAM_TIMEOUT
  kt_tcam_set_late_delay(h, 400);
  count_registers(p0, l0, t0);

  // an inner lane comes late while other commands are outstanding
  c = new_ctx(0);
  kt_tcam_fault_next(h, KT_FAULT_LATE, 2);
  push_on(0, build_search(c, 5, 4, distinct_keys(5)), 12);
  for (int i = 0; i < 30; i++) begin
    #200;
    push_shape(i % 2, 0);
  end
  wait_quiet(10.0);
  #2000;
  expect_lanes(0, c, "0010", "late beat, inner lane");

  // the marked beat comes late, and the context is used again before it arrives
  c = new_ctx(1);
  kt_tcam_fault_next(h, KT_FAULT_LATE, 1);
  push_on(1, build_search(c, 1, 2, distinct_keys(1)), 7);
  sent_ps = longint'(now_ps());
  wait_quiet(10.0);
  expect_lanes(1, c, "01", "late beat, marked lane");
  check(result_time_ps(1, c) - sent_ps < 64'd2560000 + 64'd3000000,
        $sformatf("late beat: result %0d ns after the request", (result_time_ps(1, c) - sent_ps) / 1000));
  push_on(1, build_search(c, 1, 2, distinct_keys(1)), 7);
  wait_quiet(10.0);
  #2000;
  expect_lanes(1, c, "00", "late beat, context used again");
  check(results_on(1, c) == 2, $sformatf("late beat: context %0d answered twice, once per request (%0d)", c,
                                         results_on(1, c)));

  count_registers(p1, l1, t1);
  check(l1 - l0 == 2 && p1 == p0 && t1 - t0 == 2,
        $sformatf("late beat: RSP_LATE rose by %0d (expected 2), LANE_TIMEOUTS by %0d (expected 2), parity %0d",
                  l1 - l0, t1 - t0, p1 - p0));

  for (int i = 0; i < 40; i++) begin
    push_shape(i % 2, int'(rnd() % NSHAPES));
    #(rnd_range(100.0, 300.0));
  end
  wait_quiet(20.0);
`endif
  wind_down();
  final_checks();
endtask

// TCAM FAULTS UNDER LOAD
// Lost, corrupted and late beats at 1% each under the reference load. Every lane ends, nothing hangs, and every
// timeout is one the model caused.
task automatic test_tcam_faults_load();
  int p1, l1, t1;
  need_model("TCAM faults under load");
  default_lines();
  bring_up(0);
`ifdef TB_DPI
  kt_tcam_fault_rate(h, KT_FAULT_DROP, 10000);
  kt_tcam_fault_rate(h, KT_FAULT_PARITY, 10000);
  kt_tcam_fault_rate(h, KT_FAULT_LATE, 10000);
`endif
  mark_rates();
  traffic(1);
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 20000.0);
  wind_down();
  count_registers(p1, l1, t1);
`ifdef TB_DPI
  report(kt_count(h, -1, KT_CNT_TCAM_FAULTS) > 0 && p1 > 0 && l1 > 0 && t1 > 0,
         $sformatf("faults under load: %0d beats faulted; device counts %0d bad parity, %0d late, %0d lane timeouts; model %0d timeout lanes",
                   kt_count(h, -1, KT_CNT_TCAM_FAULTS), p1, l1, t1, kt_count(h, -1, KT_CNT_TIMEOUT_LANES)));
`endif
  final_checks();
endtask

// LOST LAST CREDIT WORD
// Credit words are lost while a burst is answered and for 1.5 us after, so the word with the last change is
// gone. With no further traffic the 10 us repeat must bring the count back.
task automatic test_credit_repeat();
  longint lost0;
  real t0;
  real took;
  need_model("credit repeat");
  fault_setup();
  for (int l = 0; l < 2; l++) begin
    lost0 = proc_count(l, PC_LOST_CW);
    if (l == 0) u_proc_a.lose_credit_words = 1;
    else        u_proc_b.lose_credit_words = 1;
    for (int i = 0; i < 40; i++) push_shape(l, 0);
    wait_quiet(10.0);
    #1500;
    check(proc_count(l, PC_LOST_CW) > lost0 && proc_count(l, PC_FREED) != proc_count(l, PC_SENT),
          $sformatf("credit repeat: link %0d lost %0d credit words and sees %0d freed of %0d sent", l,
                    proc_count(l, PC_LOST_CW) - lost0, proc_count(l, PC_FREED), proc_count(l, PC_SENT)));
    t0 = now_ns();
    if (!planted("credit_lost")) begin
      if (l == 0) u_proc_a.lose_credit_words = 0;
      else        u_proc_b.lose_credit_words = 0;
    end
    while (proc_count(l, PC_FREED) != proc_count(l, PC_SENT) && now_ns() - t0 < 12000.0) #50;
    took = now_ns() - t0;
    report(proc_count(l, PC_FREED) == proc_count(l, PC_SENT) && took <= 10100.0,
           $sformatf("credit repeat: link %0d count restored %.0f ns after the losses stopped (bound 10100 ns)", l,
                     took));
  end
  wind_down();
  final_checks();
endtask

// SINGLE KEY FOLLOWED BY PAIRS
// Each round is one 80-bit key on link A and then 160-bit pairs on both links at line rate. Every command but the
// last of a round holds at least three lanes, and every key reaches beat 0 within 1 us of admission.
task automatic test_single_then_pairs();
  int n0;
  int short_commands;
  int bad_rounds;
  int total;
  logic [63:0] e;
  need_model("single key then pairs");
  fault_setup();
  u_tcam.record_lanes = 1;
  u_tcam.record_commands = 1;
  bad_rounds = 0;
  total = 0;
  for (int round = 0; round < 6; round++) begin
    n0 = u_tcam.command_q.size();
    push_shape(0, 0);
    for (int i = 0; i < 24; i++) begin
      push_shape(0, 2);
      if (planted("pair_gaps")) #400;
      else push_shape(1, 2);
    end
    wait_quiet(10.0);
    short_commands = 0;
    for (int i = n0; i < u_tcam.command_q.size(); i++) begin
      e = u_tcam.command_q[i];
      if (!e[3] && e[2:0] < 3'd3) short_commands++;
    end
    total += u_tcam.command_q.size() - n0;
    if (short_commands > 1) begin
      bad_rounds++;
      $display("[%0t] round %0d: %0d commands below three lanes", $realtime, round, short_commands);
    end
  end
  report(bad_rounds == 0, $sformatf("single then pairs: %0d of 6 rounds had more than one command below three lanes (%0d commands)",
                                    bad_rounds, total));
  check_key_waits("single then pairs");
  $display("single then pairs: BUSY A %0d, B %0d", proc_count(0, PC_BUSY), proc_count(1, PC_BUSY));
  wind_down();
  final_checks();
endtask

// SEARCHES AND WRITES ALTERNATING
// One-lane searches and 80-bit table writes alternate on link A at line rate. Every search key must reach beat 0
// within 1 us of its admission; BUSY is allowed.
task automatic test_search_write_alternate();
  logic [PKT_BITS-1:0] w;
  logic [159:0] d;
  longint worst;
  longint wait_ns;
  int over;
  int matched;
  logic [63:0] e;
  need_model("searches and writes alternating");
  fault_setup();
  u_tcam.record_lanes = 1;
  u_tcam.record_commands = 1;
  for (int i = 0; i < 80; i++) begin
    push_shape(0, 0);
    d = '0;
    d[79:0] = 80'({rnd(), rnd(), rnd()});
    w = build_write(new_ctx(0), 0, 1'b0, DB_N1, 100 + i, d, {160{1'b1}});
    push_on(0, w, request_len(w[31:0]));
  end
  wait_quiet(20.0);
  check_key_waits("searches and writes");

`ifdef TB_DPI
  // writes, matched by entry index
  worst = 0;
  over = 0;
  matched = 0;
  for (int i = 0; i < u_tcam.write_q.size(); i++) begin
    e = u_tcam.write_q[i];
    if (int'(e[23:0]) < 100 || !u_proc_a.write_adm_ps.exists(int'(e[23:0]))) continue;
    wait_ns = (longint'(e[63:24]) - u_proc_a.write_adm_ps[int'(e[23:0])]) / 1000;
    matched++;
    if (wait_ns > worst) worst = wait_ns;
    if (wait_ns > 1000) over++;
  end
  report(matched > 0 && over == 0, $sformatf("searches and writes: %0d writes reached beat 0 within 1000 ns of admission (max %0d ns, %0d over)",
                                             matched, worst, over));
`endif
  $display("searches and writes: BUSY A %0d", proc_count(0, PC_BUSY));
  wind_down();
  final_checks();
endtask

// ONE-SEGMENT SEARCHES AT LINE RATE ON BOTH LINKS
task automatic test_one_lane_both();
  real dt;
  real ra;
  real rb;
  longint q0;
  longint q1;
  need_probes("one-lane line rate on both links");
  need_model("one-lane line rate on both links");
  default_lines();
  u_tcam.record_lanes = 1;
  bring_up(1);
`ifdef TB_DPI
  kt_set_rate(h, 1, -1.0);
`endif
  mark_rates();
  traffic(1);
  run_ns(1000.0);
  q0 = u_proc_a.requests;
  q1 = u_proc_b.requests;
  run_ns(run_us > 0.0 ? run_us * 1000.0 : 12000.0);
  dt = run_us > 0.0 ? run_us : 12.0;
  ra = real'(u_proc_a.requests - q0) / dt;
  rb = real'(u_proc_b.requests - q1) / dt;
  report(ra > 23.0 && rb > 23.0, $sformatf("one lane on both links: processors sent %.2f and %.2f M requests/s (bound 23)",
                                           ra, rb));
  wind_down();
  $display("one lane on both links: result FIFO peak A %0d, B %0d; BUSY A %0d of %0d, B %0d of %0d", res_level_peak[0],
           res_level_peak[1], proc_count(0, PC_BUSY), u_proc_a.results, proc_count(1, PC_BUSY), u_proc_b.results);
  check_key_waits("one lane on both links");
  check_device_time(3000);
  final_checks();
endtask

// ONE-SEGMENT BURST AT THE ADMISSION LIMIT
// Link A's burst is admitted while the TCAM is held, so the charge reaches ADMIT_LIMIT, and it drains at up to
// four completions per command once the hold ends. Link B starts sending at the release, and its results must
// stay within 3 us. The second round also stops link A's transmit edge clock for 1 us during the drain, after
// which link A must answer a new search.
task automatic test_burst_at_limit();
  longint busy0;
  int c;
  real t0;
  need_probes("burst at the admission limit");
  need_model("burst at the admission limit");
  fault_setup();
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  for (int round = 0; round < 2; round++) begin
    busy0 = proc_count(0, PC_BUSY);
    reg_write(R_CONTROL, 32'h7);
    for (int i = 0; i < 60; i++) push_shape(0, 0);
    wait_sender_empty(0);
    #1000;
    check(proc_count(0, PC_BUSY) > busy0, $sformatf("burst round %0d: link A's burst reached the admission limit (%0d BUSY)",
                                                    round, proc_count(0, PC_BUSY) - busy0));
    open_window(1);
    reg_write(R_CONTROL, 32'h6);
    if (round == 1) begin
      kt_link_event(h, 0, KT_EV_TX_DOWN);
      u_proc_a.tx_disturbed = 1;
      force `F_TX_ECLK(0) = 1'b0;
    end
    for (int i = 0; i < 24; i++) begin
      c = int'(rnd() % 4);
      push_shape(1, c == 0 ? 0 : c == 1 ? 1 : c == 2 ? 3 : 5);
      #(rnd_range(60.0, 160.0));
      if (round == 1 && i == 8) release `F_TX_ECLK(0);
    end
    if (round == 0) begin
      wait_quiet(20.0);
    end else begin
      // Link A's results that drain during the stop are dropped, so its check is kept apart from link B's
      t0 = now_ns();
      while (kt_count(h, -1, KT_CNT_OUTSTANDING) > 0 && now_ns() - t0 < 20000.0) #100;
      check(kt_count(h, 1, KT_CNT_OUTSTANDING) == 0, "burst round 1: every link B request answered within 20 us");
      check(kt_count(h, 0, KT_CNT_OUTSTANDING) == 0,
            $sformatf("burst round 1: every link A request answered within 20 us (%0d unanswered)",
                      kt_count(h, 0, KT_CNT_OUTSTANDING)));
    end
    if (round == 1) begin
      #3000;
      kt_link_event(h, 0, KT_EV_TX_UP);
      u_proc_a.tx_disturbed = 0;
    end
    check_window(1, $sformatf("burst round %0d", round));
    $display("burst round %0d: result FIFO peak A %0d, B %0d", round, res_level_peak[0], res_level_peak[1]);
    if (round == 1) check_fresh_search(0, "burst round 1");
  end
`endif
`endif
  wind_down();
  final_checks();
endtask

// TESTS
`TB_TEST("rx_reset_enable", test_rx_reset_enable())
`TB_TEST("tx_reset_isolation", test_tx_reset_isolation())
`TB_TEST("device_reset_ports", device_reset_common(1'b0))
`TB_TEST("pll_c_loss", device_reset_common(1'b1))
`TB_TEST("tcam_hold", test_tcam_hold())
`TB_TEST("framing_loss_a", test_framing_loss(0, 0.0))
`TB_TEST("framing_loss_b", test_framing_loss(1, 0.0))
`TB_TEST("relock_while_sending", test_framing_loss(0, 2.0))
`TB_TEST("tcam_no_response", test_tcam_no_response())
`TB_TEST("tcam_bad_parity", test_tcam_bad_parity())
`TB_TEST("tcam_late_response", test_tcam_late_response())
`TB_TEST("tcam_pair_lane_lost", test_tcam_pair_lane_lost())
`TB_TEST("tcam_faults_load", test_tcam_faults_load())
`TB_TEST("credit_repeat", test_credit_repeat())
`TB_TEST("single_then_pairs", test_single_then_pairs())
`TB_TEST("search_write_alternate", test_search_write_alternate())
`TB_TEST("one_lane_both", test_one_lane_both())
// The same load for 40 us, long enough for the packet FIFOs to show whether admission keeps up
`TB_TEST("one_lane_both_long", begin if (run_us == 0.0) run_us = 40.0; test_one_lane_both(); end)
`TB_TEST("burst_at_limit", test_burst_at_limit())

// FLUSH TIMING
// Link B's four-lane searches take every command credit while the TCAM is held, so link A's one-segment searches
// stay in the packer, 16 of them, the whole buffer. Link A loses its framing 1 us after the first of them ended
// at the pins, which is as long as the packer may keep a key, and every FLUSH result must then leave within
// 3 us of its request's end. The TCAM is let go once the loss is seen, and link B keeps sending through the
// flush. Link B's requests sent while the TCAM is still held are checked by the model only, and those sent after
// it is let go are timed.
task automatic test_flush_timing();
  localparam int N = 16;
  int ctx_a [N];
  int ctx_b [6];
  longint t_first_ps;
  longint t_down_ps;
  longint t_last_ps;
  longint t_release_ps;
  longint busy_b;
  longint worst_ns;
  longint bound;
  int worst_index;
  int flushes;
  int held;
  int c;
  logic [RES_BITS-1:0] r;
  need_probes("flush timing");
  need_model("flush timing");
  fault_setup();
`ifdef TB_HAS_PROBES
`ifdef TB_DPI
  bound = planted("flush_bound") ? 100 : 3000;
  reg_write(R_CONTROL, 32'h7);
  for (int i = 0; i < 6; i++) begin
    push_shape(1, 5);
    ctx_b[i] = ctx_next[1];
  end
  wait_sender_empty(1);
  #1000;
  open_window(0);
  for (int i = 0; i < N; i++) begin
    push_shape(0, 0);
    ctx_a[i] = ctx_next[0];
  end
  while (u_proc_a.req_end_ps[ctx_a[0]] < 0 || u_proc_a.req_end_ps[ctx_a[0]] < longint'(u_proc_a.window_from_ps))
    @(u_proc_a.u_send.word_done);
  t_first_ps = u_proc_a.req_end_ps[ctx_a[0]];
  wait_sender_empty(0);
  while (longint'(now_ps()) < t_first_ps + 64'd1000000) #1;
  held = int'(u_dut.u_packer.out.entries);
  check(held == N, $sformatf("flush timing: link A holds %0d packer entries at the loss (%0d expected)", held, N));

  framing_loss(0);
  wait (`P_RX_IN_RESET(0) === 1'b1);
  t_down_ps = longint'(now_ps());
  watched_link = 1;
  watch_other = 1;
  other_down_samples = 0;
  busy_b = proc_count(1, PC_BUSY);
  fork
    begin
      reg_write(R_CONTROL, 32'h6);
      t_release_ps = longint'(now_ps());
    end
    for (int i = 0; i < 24; i++) begin
      c = int'(rnd() % 4);
      push_shape(1, c == 0 ? 0 : c == 1 ? 1 : c == 2 ? 3 : 5);
      #(rnd_range(60.0, 160.0));
    end
  join
  busy_b = proc_count(1, PC_BUSY) - busy_b;
  open_window(1);
  for (int i = 0; i < 24; i++) begin
    c = int'(rnd() % 4);
    push_shape(1, c == 0 ? 0 : c == 1 ? 1 : c == 2 ? 3 : 5);
    #(rnd_range(60.0, 160.0));
  end
  for (int k = 0; k < 40; k++) begin
    flushes = 0;
    for (int i = 0; i < N; i++) if (results_on(0, ctx_a[i]) > 0) flushes++;
    if (flushes == N) break;
    #250;
  end

  // every FLUSH result against the bound, from the request's end at the pins to the result's last word
  flushes = 0;
  worst_ns = 0;
  worst_index = 0;
  t_last_ps = 0;
  for (int i = 0; i < N; i++) begin
    r = result_of(0, ctx_a[i]);
    if (results_on(0, ctx_a[i]) == 1 && int'(r[5:2]) == ST_FLUSH) begin
      flushes++;
      if ((result_time_ps(0, ctx_a[i]) - u_proc_a.req_end_ps[ctx_a[i]]) / 1000 > worst_ns) begin
        worst_ns = (result_time_ps(0, ctx_a[i]) - u_proc_a.req_end_ps[ctx_a[i]]) / 1000;
        worst_index = i;
      end
      if (result_time_ps(0, ctx_a[i]) > t_last_ps) t_last_ps = result_time_ps(0, ctx_a[i]);
    end
  end
  $display("flush timing: link down %.0f ns after the first request's end, last FLUSH result %.0f ns after that, TCAM released %.0f ns after the loss",
           real'(t_down_ps - t_first_ps) / 1000.0, real'(t_last_ps - t_down_ps) / 1000.0,
           real'(t_release_ps - t_down_ps) / 1000.0);
  check(flushes == N, $sformatf("flush timing: %0d of %0d held requests ended with one FLUSH result", flushes, N));
  report(flushes == N && worst_ns <= bound,
         $sformatf("flush timing: every FLUSH result within %0d ns of its request's end at the pins (worst %0d ns, request %0d of %0d)",
                   bound, worst_ns, worst_index + 1, N));
  report(proc_count(0, PC_WCOUNT) >= N && proc_count(0, PC_WMAX) <= bound,
         $sformatf("flush timing: link A in-device time outside the TCAM at most %0d ns over %0d results (bound %0d ns)",
                   proc_count(0, PC_WMAX), proc_count(0, PC_WCOUNT), bound));

  // the other link
  wait_quiet(20.0);
  $display("flush timing: %0d BUSY results on link B among the 24 requests sent during the flush", busy_b);
  for (int i = 0; i < 6; i++)
    check(results_on(1, ctx_b[i]) == 1, $sformatf("flush timing: link B's held request %0d answered once (%0d results)",
                                                   i, results_on(1, ctx_b[i])));
  check_window(1, "flush timing");
  watch_other = 0;
  check(other_down_samples == 0, $sformatf("flush timing: link B stayed up (%0d samples down)", other_down_samples));
  link_back(0);
`endif
`endif
  wind_down();
  final_checks();
endtask

`TB_TEST("flush_timing", test_flush_timing())

// CONFIGURATION CHECK
// A forced error fails one pass of the SED model. ALARM bit 3 must be set within two passes, stay set after the
// next clean pass until it is cleared, and a lasting upset must set it again after every clear.
task automatic test_config_check();
  logic [31:0] d;
  real bound_ns;
  real t0;
  need_probes("configuration check");
`ifdef TB_HAS_PROBES
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  bound_ns = 2.0 * (`P_SED.pass_ns + 200.0) + 500.0;
  reg_expect(R_ALARM, 32'hF, 32'h0, "configuration check: ALARM clear after reset");
  reg_expect(R_CONFIG_CHECK, 32'h1, 32'h0, "configuration check: no error after reset");
  #(`P_SED.pass_ns * 1.5);
  reg_read(R_CONFIG_CHECK, d);
  check(d[31:16] != 16'd0, $sformatf("configuration check: passes are counted (%0d)", d[31:16]));

  t0 = now_ns();
  `P_SED.force_error = 1'b1;
  fork
    wait (alarm === 1'b1);
    #(bound_ns);
  join_any
  disable fork;
  check(alarm === 1'b1, $sformatf("configuration check: alarm within %.0f ns of a forced error (%.0f ns)", bound_ns,
                                  now_ns() - t0));
  reg_expect(R_ALARM, 32'hF, 32'h8, "configuration check: ALARM bit 3 alone");
  reg_expect(R_CONFIG_CHECK, 32'h1, 32'h1, "configuration check: error seen");

  t0 = now_ns();
  d = 32'h1;
  while (d[0] && now_ns() - t0 < bound_ns) reg_read(R_CONFIG_CHECK, d);
  check(d[0] === 1'b0, "configuration check: the next pass is clean");
  reg_expect(R_ALARM, 32'hF, 32'h8, "configuration check: ALARM bit 3 stays set after a clean pass");
  check(alarm === 1'b1, "configuration check: alarm stays high");
  reg_write(R_ALARM, 32'h7);
  reg_expect(R_ALARM, 32'hF, 32'h8, "configuration check: clearing the other bits keeps bit 3");
  reg_write(R_ALARM, 32'h8);
  reg_expect(R_ALARM, 32'hF, 32'h0, "configuration check: ALARM bit 3 cleared");
  check(alarm === 1'b0, "configuration check: alarm low after the clear");

  `P_SED.upset = 1'b1;
  #(bound_ns);
  reg_expect(R_ALARM, 32'hF, 32'h8, "configuration check: a lasting upset sets bit 3");
  reg_write(R_ALARM, 32'h8);
  #(bound_ns / 2.0);
  reg_expect(R_ALARM, 32'hF, 32'h8, "configuration check: a lasting upset sets bit 3 again after the clear");
  `P_SED.upset = 1'b0;
  wind_down();
  final_checks();
`endif
endtask

// DEVICE RESET WITH MISMATCH COUNTS
// Each round upsets one copy of the packer, of link A's allocator and of the tag tracker, so that their mismatch
// counts are not zero, and then pulls rst_n low for a short time, which starts offset_ns after a core_clk edge. The
// compare of the counts must raise no alarm as they clear.
task automatic reset_alarm_round(input string what, input real width_ns, input real offset_ns = 1.0);
  logic [31:0] d;
`ifdef TB_HAS_PROBES
  @(negedge `P_CORE_CLK);
  u_dut.u_packer.u_copy0.state_own[0] <= ~u_dut.u_packer.u_copy0.state_own[0];
  u_dut.g_link[0].u_req_core.u_alloc.u_copy1.state_q[0] <= ~u_dut.g_link[0].u_req_core.u_alloc.u_copy1.state_q[0];
  @(negedge u_dut.tcam_core_clk);
  u_dut.u_tcam_unit.u_tracker.u_copy2.state_q[0] <= ~u_dut.u_tcam_unit.u_tracker.u_copy2.state_q[0];
  #2000;
  reg_read(16'h0040, d);
  check(d != 32'd0, $sformatf("%s: packer copy 0 mismatch count %0d before the %.0f ns reset", what, d, width_ns));
  reg_read(16'h004E, d);
  check(d != 32'd0, $sformatf("%s: tracker copy 2 mismatch count %0d before the %.0f ns reset", what, d, width_ns));
  reg_expect(R_ALARM, 32'h2, 32'h2, $sformatf("%s: ALARM bit 1 set before the %.0f ns reset", what, width_ns));

`ifdef TB_DPI
  kt_reset(h);
`endif
  u_proc_a.tx_disturbed = 1;
  u_proc_b.tx_disturbed = 1;
  @(posedge `P_CORE_CLK);
  #(offset_ns);
  rst_n = 1'b0;
  #(width_ns);
  rst_n = 1'b1;
  u_proc_a.device_reset();
  u_proc_b.device_reset();
  wait (`P_CORE_RST === 1'b0);
  #2000;
  reg_expect(R_ALARM, 32'hF, 32'h0, $sformatf("%s: ALARM clear after a %.0f ns reset", what, width_ns));
  check(alarm === 1'b0, $sformatf("%s: alarm low after a %.0f ns reset", what, width_ns));
`endif
endtask

task automatic reset_alarm_relink();
  program_profiles();
  wait_links_up(400.0);
  #2000;
  u_proc_a.tx_disturbed = 0;
  u_proc_b.tx_disturbed = 0;
endtask

// Traffic, then short device resets with mismatch counts standing, then traffic again. A pulse of 2 ns has no
// clock edge inside it, and six of them start at phases 1.7 ns apart; 15 and 28 ns hold one and two core_clk
// edges.
task automatic reset_alarm_common(input string what, input bit runt);
  need_probes(what);
`ifdef TB_HAS_PROBES
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(3000.0);
  traffic(0);
  #6000;
  if (runt) begin
    for (int k = 0; k < 6; k++) reset_alarm_round(what, 2.0, 1.0 + 1.7 * real'(k));
  end else begin
    reset_alarm_round(what, 15.0);
    reset_alarm_round(what, 28.0);
  end
  reset_alarm_relink();
  mark_rates();
  traffic(1);
  run_ns(4000.0);
  wind_down();
  final_checks();
`endif
endtask
