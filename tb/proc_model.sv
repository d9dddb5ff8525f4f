`timescale 1ns/1ps
module proc_model #(
  parameter int LINK = 0
) (
  output logic       rx_clk,
  output logic       rx_frm,
  output logic [7:0] rx_d,
  input  logic       tx_clk,
  input  logic       tx_frm,
  input  logic [4:0] tx_d
);
  import tb_pkg::*;
`ifdef TB_DPI
  import tb_model_pkg::*;
`endif
`include "tb_time.svh"

  link_sender   #(.PAIRS(8)) u_send (.clk_p(rx_clk), .frm_p(rx_frm), .d_p(rx_d));
  link_receiver #(.PAIRS(5)) u_recv (.clk_p(tx_clk), .frm_p(tx_frm), .d_p(tx_d));

  // CONTROL
  bit gen_on = 0;                        // packets from the reference model's generator
  bit tx_disturbed = 0;                  // transmitter reset expected: cut packets are not errors
  bit rx_disturbed = 0;                  // wire down: words are consumed but never arrive
  bit verbose = 0;
  bit fault_result_bit = 0;              // self-test: corrupt every result before it is checked
  bit lose_credit_words = 0;             // credit words are dropped as if lost on the line
  bit watch_first = 0;                   // record the next good packet's type, then clear
  longint watch_from_ps = 0;             // only a packet whose first word came after this counts

  // CREDIT ACCOUNTING
  int sent_requests = 0;                 // search, write and reserved-type packets since the last reset
  int freed_seen = 0;
  int max_outstanding = 0;
  longint credit_overruns = 0;
  longint credit_backwards = 0;
  longint credit_words = 0;
  longint credit_words_lost = 0;
  real    first_credit_ns = -1.0;
  int     first_kind = -1;
  int     first_freed = -1;
  real    first_ns = -1.0;

  // RESULT STATISTICS
  longint results = 0;
  longint result_words = 0;
  longint status_count [0:15];
  longint bad_results = 0;
  longint cut_results = 0;
  longint stray_words = 0;
  longint bad_idle_words = 0;
  longint unknown_words = 0;
  longint model_failures = 0;
  longint requests = 0;
  longint controls = 0;

  // PRIORITY SEARCHES
  // The class of the last request sent on each context, so that its result is booked to the right class
  bit     ctx_prio [0:4095];
  longint prio_sent = 0;
  longint prio_status_count [0:15];
  longint prio_max_device_ns = 0;

  // last result per context, for the directed cases
  logic [RES_BITS-1:0] last_result [0:4095];
  int                  ctx_results [0:4095];
  int                  ctx_dups [0:4095];

  // RELEASED results come from the device's sweep and are kept from the reference model, which has no
  // outcome for them. A directed test can also keep one context's results from the model.
  longint released = 0;
  int     ctx_released [0:4095];
  longint ctx_released_ps [0:4095];
  bit     model_skip [0:4095];

  // timing per context: end of the request's CRC word at the pins
  longint req_end_ps [0:4095];
  longint last_end_ps = 0;
  longint max_device_ns = 0;
  longint sum_device_ns = 0;
  longint timed_results = 0;
  longint tcam_ns = 160;                 // time owned by the TCAM, subtracted from the turnaround

  // a second maximum over requests that ended at the pins after window_from_ps
  longint window_from_ps = -1;
  longint window_max_ns = 0;
  longint window_results = 0;

  // admitted and not yet answered, with the time of each context's last result
  bit     ctx_open [0:4095];
  longint ctx_result_ps [0:4095];

  // keys by packet tag, committed when the packet has left
  logic [319:0] tag_keys [0:65535];
  logic [2:0]   tag_nkeys [0:65535];
  logic [11:0]  tag_ctx [0:65535];
  int           tag_kind [0:65535];
  longint       tag_end_ps [0:65535];
  logic [15:0]  ctx_tag [0:4095];
  logic [3:0]   tag_profile [0:65535];
  logic [15:0]  next_tag = 0;
  bit           tag_prio [0:65535];
`ifdef TB_DPI
  // one entry per lane in flight, oldest first, because a key value can repeat
  longint key_end_ps [logic [79:0]][$];
  longint key_adm_ps [logic [79:0]][$];
  int     key_prio [logic [79:0]][$];    // 0 for a normal search, the packet tag plus one for a priority one
`endif
  logic [15:0] adm_q[$];                 // searches and writes on the wire, in order, awaiting admission
  logic [23:0] tag_windex [0:65535];     // entry index of a table write
`ifdef TB_DPI
  longint      write_adm_ps [int];       // admission time of the latest write to each entry index
`endif

  initial begin
    for (int i = 0; i < 16; i++) status_count[i] = 0;
    for (int i = 0; i < 16; i++) prio_status_count[i] = 0;
    for (int i = 0; i < 4096; i++) begin
      req_end_ps[i] = -1;
      ctx_results[i] = 0;
      ctx_dups[i] = 0;
      ctx_released[i] = 0;
      ctx_released_ps[i] = -1;
      model_skip[i] = 0;
      ctx_prio[i] = 0;
      last_result[i] = '0;
      ctx_open[i] = 1'b0;
      ctx_result_ps[i] = -1;
    end
  end

  // RESET OF THE PROCESSOR SIDE
  // Called with the device reset: counts restart at 0 on both sides.
  task automatic device_reset();
    sent_requests = 0;
    freed_seen = 0;
    u_send.wq.delete();
  endtask

  longint adm_unmatched = 0;

  // A request answered without lanes is never admitted. BUSY and FLUSH go to the oldest request waiting on the
  // context, DUPLICATE and BAD to the newest, since an older one may still be waiting for admission.
  task automatic drop_unadmitted(input logic [11:0] ctx, input bit newest);
    int k;
    k = -1;
    foreach (adm_q[i]) if (tag_ctx[adm_q[i]] == ctx && (k < 0 || newest)) k = i;
    if (k >= 0) adm_q.delete(k);
  endtask

  // The admission monitor calls this for each admitted request of this link, with its context. A search can
  // overtake one that waits for admission, so the oldest request on that context is taken.
  task automatic admitted(input longint t_ps, input logic [11:0] ctx);
    logic [15:0] tag;
    int          k;
    k = -1;
    foreach (adm_q[i]) if (k < 0 && tag_ctx[adm_q[i]] == ctx) k = i;
    if (k < 0) begin
      adm_unmatched++;
      return;
    end
    tag = adm_q[k];
    adm_q.delete(k);
    if (tag_kind[tag] == RQ_SEARCH || tag_kind[tag] == RQ_WRITE) ctx_open[tag_ctx[tag]] = 1'b1;
`ifdef TB_DPI
    if (tag_kind[tag] == RQ_WRITE) write_adm_ps[int'(tag_windex[tag])] = t_ps;
    for (int s = 0; s < int'(tag_nkeys[tag]); s++) key_adm_ps[tag_keys[tag][319 - 80 * s -: 80]].push_back(t_ps);
`endif
  endtask

  // SENDING
  task automatic send_packet(input logic [PKT_BITS-1:0] w, input int len, input int tag_in);
    int kind;
    int outstanding;
    int nseg;
    logic [15:0] tag;
    kind = int'(w[31:30]);
    tag = tag_in[15:0];
    if (kind != RQ_LINK) begin
      outstanding = (sent_requests - freed_seen) & 4095;
      if (outstanding >= 512) begin
        credit_overruns++;
        check(0, $sformatf("link %0d: packet sent with %0d credits in use", LINK, outstanding));
      end
      sent_requests = (sent_requests + 1) & 4095;
      outstanding = (sent_requests - freed_seen) & 4095;
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      requests++;
    end else begin
      controls++;
    end

    // keys of a search, for the packer wait check
    nseg = int'(w[28:27]) + 1;
    tag_ctx[tag] = w[26:15];
    tag_kind[tag] = kind;
    tag_end_ps[tag] = -1;
    tag_prio[tag] = kind == RQ_SEARCH && w[29];
    if (tag_prio[tag]) prio_sent++;
    if (kind != RQ_LINK) begin
      ctx_tag[w[26:15]] = tag;
      ctx_prio[w[26:15]] = tag_prio[tag];
    end
    if (kind == RQ_WRITE) tag_windex[tag] = w[55:32];
    tag_profile[tag] = w[14:11];
    tag_nkeys[tag] = 0;
    if (kind == RQ_SEARCH && len == search_words(nseg)) begin
      for (int j = 0; j < 10; j++) tag_keys[tag][319 - 32 * j -: 32] = w[32 * (j + 1) +: 32];
      tag_nkeys[tag] = 3'(nseg);
    end
    u_send.push_packet(w, len, int'(tag));
  endtask

  // Packets leave in order, so the end record of each packet can be matched by tag.
  initial begin : packet_ends
    logic [63:0] e;
    logic [15:0] tag;
    longint t;
    forever begin
      while (u_send.end_q.size() == 0) @(u_send.word_done);
      e = u_send.end_q.pop_front();
      tag = e[63:48];
      t = longint'(e[47:0]);
      req_end_ps[tag_ctx[tag]] = t;
      tag_end_ps[tag] = t;
      last_end_ps = t;
      if (tag_kind[tag] == RQ_SEARCH || tag_kind[tag] == RQ_WRITE) adm_q.push_back(tag);
`ifdef TB_DPI
      for (int s = 0; s < int'(tag_nkeys[tag]); s++) begin
        key_end_ps[tag_keys[tag][319 - 80 * s -: 80]].push_back(t);
        key_prio[tag_keys[tag][319 - 80 * s -: 80]].push_back(tag_prio[tag] ? int'(tag) + 1 : 0);
      end
`endif
    end
  end

`ifdef TB_DPI
  // GENERATED TRAFFIC
  // The line is topped up one packet at a time so that packets leave when the model made them.
  initial begin : generator
    logic [PKT_BITS-1:0] w;
    int n;
    int seq;
    forever begin
      @(u_send.word_done);
      if (gen_on && h != null && u_send.wq.size() <= 1) begin
        n = kt_next_request(h, LINK, longint'(now_ps()), w, seq);
        if (n > 0) send_packet(w, n, seq);
      end
    end
  end

  // Directed packets go through the model first so that it expects their result.
  task automatic push(input logic [PKT_BITS-1:0] w, input int len);
    int seq;
    seq = kt_push_request(h, LINK, w, len, longint'(now_ps()));
    send_packet(w, len, seq);
  endtask
`else
  task automatic push(input logic [PKT_BITS-1:0] w, input int len);
    next_tag++;
    send_packet(w, len, int'(next_tag));
  endtask
`endif

  // Symbols, idle words and eye violations seen while the transmitter is expected to be in reset are excused.
  longint excused_illegal = 0;
  longint excused_eye = 0;
  longint excused_idle = 0;

  initial begin : disturbed_windows
    longint ill0;
    longint eye0;
    forever begin
      @(posedge tx_disturbed);
      ill0 = u_recv.illegal_symbols;
      eye0 = u_recv.eye_violations;
      @(negedge tx_disturbed);
      excused_illegal += u_recv.illegal_symbols - ill0;
      excused_eye += u_recv.eye_violations - eye0;
    end
  end

  // A request answered without segments never reaches the TCAM, so its keys leave the wait records.
  task automatic forget_keys(input logic [15:0] tag);
`ifdef TB_DPI
    logic [79:0] k;
    for (int s = 0; s < int'(tag_nkeys[tag]); s++) begin
      k = tag_keys[tag][319 - 80 * s -: 80];
      if (key_end_ps.exists(k))
        for (int i = 0; i < key_end_ps[k].size(); i++)
          if (key_end_ps[k][i] == tag_end_ps[tag]) begin
            key_end_ps[k].delete(i);
            if (key_prio.exists(k) && i < key_prio[k].size()) key_prio[k].delete(i);
            if (key_adm_ps.exists(k) && i < key_adm_ps[k].size()) key_adm_ps[k].delete(i);
            break;
          end
    end
`endif
  endtask

`ifdef TB_DPI
  // LANE JUDGE
  // With judge_lanes set, each lane of a search result is compared with the TCAM table's answer to that lane's own
  // key, and counted in the phase in which its request ended at the pins. Phase i starts at phase_from_ps[i]. The
  // answer is looked up when the result comes in, so a test that judges lanes must send no table writes.
  bit     judge_lanes = 0;
  longint phase_from_ps [0:3] = '{0, -1, -1, -1};
  longint lanes_right [0:3] = '{0, 0, 0, 0};
  longint lanes_wrong [0:3] = '{0, 0, 0, 0};       // OK, but not with the lane's own hit and index
  longint lanes_timeout [0:3] = '{0, 0, 0, 0};
  longint lanes_other [0:3] = '{0, 0, 0, 0};
  longint last_bad_end_ps = -1;                    // latest request end of a lane not counted right
  longint judge_excused = 0;                       // model failures on lanes that the judge already counts
  int     wrong_shown = 0;

  function automatic int judge_phase(input longint end_ps);
    int p;
    p = 0;
    for (int i = 1; i < 4; i++) if (phase_from_ps[i] >= 0 && end_ps >= phase_from_ps[i]) p = i;
    return p;
  endfunction

  // Returns a mask of the segments not OK with their own answer
  function automatic logic [3:0] judge_result(input logic [RES_BITS-1:0] pw);
    logic [11:0]  ctx;
    logic [15:0]  tag;
    logic [28:0]  entry;
    logic [159:0] key;
    logic [27:0]  got;
    logic [27:0]  want;
    bit           paired;
    bit           any_error;
    int           nseg;
    int           even;
    int           found;
    int           index;
    int           p;
    logic [3:0]   bad;
    ctx = pw[17:6];
    tag = ctx_tag[ctx];
    nseg = result_segments(pw[19:0]);
    entry = 29'(kt_profile_entry(h, LINK, int'(tag_profile[tag])));
    p = judge_phase(req_end_ps[ctx]);
    bad = '0;
    any_error = 0;
    if (nseg != int'(tag_nkeys[tag]))
      check(0, $sformatf("link %0d: context %0d result has %0d segment fields, its request %0d keys", LINK, ctx, nseg,
                         tag_nkeys[tag]));
    for (int s = 0; s < nseg && s < int'(tag_nkeys[tag]); s++) begin
      paired = (s < 2 && entry[25]) || (s >= 2 && entry[24]);
      even = paired ? (s & ~1) : s;
      key = paired ? {tag_keys[tag][319 - 80 * even -: 80], tag_keys[tag][239 - 80 * even -: 80]}
                   : {80'd0, tag_keys[tag][319 - 80 * s -: 80]};
      found = kt_tcam_search(h, int'(entry[6 * even +: 6]), int'(paired), key, index);
      if (found < 0)      want = {3'(LS_TCAM), 25'd0};
      else if (found > 0) want = {3'(LS_OK), 1'b1, index[23:0]};
      else                want = {3'(LS_OK), 25'd0};
      got = result_field(pw, s);
      any_error |= got[27:25] != 3'(LS_OK);
      if (got == want) begin
        lanes_right[p]++;
        continue;
      end
      bad[s] = 1'b1;
      if (got == {3'(LS_TIMEOUT), 25'd0}) lanes_timeout[p]++;
      else if (got[27:25] == 3'(LS_OK) && want[27:25] == 3'(LS_OK)) begin
        lanes_wrong[p]++;
        if (wrong_shown++ < 8)
          $display("[%0t] link %0d context %0d segment %0d: OK hit %0d index %h, its own answer hit %0d index %h (phase %0d)",
                   $realtime, LINK, ctx, s, got[24], got[23:0], want[24], want[23:0], p);
      end else lanes_other[p]++;
    end
    if (any_error != (pw[5:2] == 4'(ST_LANE)))
      check(0, $sformatf("link %0d: context %0d header status %0d does not agree with its lane statuses", LINK, ctx,
                         pw[5:2]));
    if (bad != 0 && req_end_ps[ctx] > last_bad_end_ps) last_bad_end_ps = req_end_ps[ctx];
    return bad;
  endfunction

  // The reference model names the lane it rejects as "segment N:", and -1 stands for a reason of another kind
  function automatic int reason_segment(input string reason);
    byte digit;
    for (int i = 0; i + 10 <= reason.len(); i++) begin
      digit = reason.getc(i + 8);
      if (reason.substr(i, i + 7) == "segment " && digit >= 8'h30 && digit <= 8'h33 && reason.getc(i + 9) == 8'h3A)
        return int'(digit) - 8'h30;
    end
    return -1;
  endfunction
`endif

  // RESULT FRAMING
  task automatic finish_result(input logic [RES_BITS-1:0] pw, input int plen, input longint t_first);
    int st;
    int len;
    int kind;
    int delta;
    int outstanding;
    logic [11:0] ctx;
    longint dev_ns;
    logic [3:0] judged_bad;
    int failed_segment;
    if (fault_result_bit && plen > 1) pw[32 + 7] = ~pw[32 + 7];
    st = result_crc_status(pw, plen);
    len = result_len(pw[19:0]);
    kind = int'(pw[19:18]);
    result_words += plen;
    if (st != 0 || plen != len || kind == 3) begin
      if (tx_disturbed) cut_results++;
      else begin
        bad_results++;
        check(0, $sformatf("link %0d: result packet %h of %0d words fails CRC or length (%0d, %0d)",
                           LINK, pw, plen, st, len));
      end
      return;
    end

    if (kind == RES_CREDIT && lose_credit_words) begin
      credit_words_lost++;
      return;
    end
    // A packet cut by a stopped transmit clock finishes from the I/O pipeline when the clock returns, so
    // only packets that began after the watch was armed are taken.
    if (watch_first && t_first >= watch_from_ps) begin
      watch_first = 0;
      first_kind = kind;
      first_freed = kind == RES_CREDIT ? int'(pw[17:6]) : -1;
      first_ns = now_ns();
    end

    if (kind == RES_CREDIT) begin
      credit_words++;
      if (first_credit_ns < 0.0) first_credit_ns = now_ns();
      delta = (int'(pw[17:6]) - freed_seen) & 4095;
      outstanding = (sent_requests - freed_seen) & 4095;
      if (delta > outstanding) begin
        credit_backwards++;
        check(0, $sformatf("link %0d: credit word frees %0d with %0d outstanding (freed %0d, sent %0d)",
                           LINK, delta, outstanding, int'(pw[17:6]), sent_requests));
      end else begin
        freed_seen = int'(pw[17:6]);
      end
    end else begin
      results++;
      status_count[pw[5:2]]++;
      ctx = pw[17:6];
      if (ctx_prio[ctx] && kind == RES_SEARCH) prio_status_count[pw[5:2]]++;
      last_result[ctx] = pw;
      if (!result_has_segments(int'(pw[5:2]))) forget_keys(ctx_tag[ctx]);
      if (!result_has_segments(int'(pw[5:2]))) drop_unadmitted(ctx, pw[5:2] == 4'(ST_DUP) || pw[5:2] == 4'(ST_BAD));
      ctx_results[ctx]++;
      if (pw[5:2] != 4'(ST_DUP)) ctx_open[ctx] = 1'b0;
      ctx_result_ps[ctx] = longint'(now_ps());
      if (pw[5:2] == 4'(ST_DUP)) ctx_dups[ctx]++;
      if (pw[5:2] == 4'(ST_RELEASED)) begin
        released++;
        ctx_released[ctx]++;
        ctx_released_ps[ctx] = t_first;
      end
      if (req_end_ps[ctx] >= 0 && pw[5:2] != 4'(ST_RELEASED)) begin
        dev_ns = (t_first - req_end_ps[ctx]) / 1000 - tcam_ns;
        if (dev_ns > max_device_ns) max_device_ns = dev_ns;
        if (ctx_prio[ctx] && dev_ns > prio_max_device_ns) prio_max_device_ns = dev_ns;
        sum_device_ns += dev_ns;
        timed_results++;
        if (window_from_ps >= 0 && req_end_ps[ctx] >= window_from_ps) begin
          if (dev_ns > window_max_ns) window_max_ns = dev_ns;
          window_results++;
        end
      end
    end

`ifdef TB_DPI
    if (kind != RES_CREDIT && (pw[5:2] == 4'(ST_RELEASED) || model_skip[pw[17:6]])) return;
    judged_bad = '0;
    if (judge_lanes && h != null && kind == RES_SEARCH && result_has_segments(int'(pw[5:2])))
      judged_bad = judge_result(pw);
    if (h != null && kt_check_result(h, LINK, pw, plen, longint'(now_ps())) != 0) begin
      model_failures++;
      // A lane that the judge counts as wrong or TIMEOUT is left to the test's checks of those counts
      failed_segment = reason_segment(kt_last_reason(h));
      if (failed_segment >= 0 && judged_bad[failed_segment]) judge_excused++;
      else check(0, $sformatf("link %0d: %s (packet %h, %0d words)", LINK, kt_last_reason(h), pw[159:0], plen));
    end
`endif
  endtask

  initial begin : result_decode
    logic [23:0] wd;
    logic [RES_BITS-1:0] pw;
    int plen;
    longint t;
    longint t_first;
    plen = 0;
    pw = '0;
    t_first = 0;
    forever begin
      while (u_recv.wq.size() == 0) @(u_recv.got_word);
      wd = u_recv.wq.pop_front();
      t = u_recv.tq.pop_front();
      if ($isunknown(wd)) begin
        unknown_words++;
        continue;
      end
      // A transmitter that restarts may put its word boundary elsewhere, which cuts the words around it.
      if (wd[23:20] == SYM_IDLE && wd[19:0] != 20'hAAAAA) begin
        if (tx_disturbed) excused_idle++;
        else bad_idle_words++;
      end
      if (wd[23:20] == SYM_FIRST || wd[23:20] == SYM_IDLE) begin
        if (plen > 0) finish_result(pw, plen, t_first);
        plen = 0;
        pw = '0;
        t_first = t;
      end
      if (wd[23:20] == SYM_FIRST || (wd[23:20] == SYM_NEXT && plen > 0)) begin
        if (plen < 8) pw[32 * plen +: 20] = wd[19:0];
        plen++;
        // A packet is judged as soon as its header's length is in, so a reset that stops the line
        // right after it cannot delay it; a longer packet shows up as a stray word.
        if (plen == result_len(pw[19:0])) begin
          finish_result(pw, plen, t_first);
          plen = 0;
          pw = '0;
        end
      end else if (wd[23:20] == SYM_NEXT) begin
        if (tx_disturbed) cut_results++;
        else begin
          stray_words++;
          check(0, $sformatf("link %0d: result word %h outside a packet or beyond its header's length", LINK, wd));
        end
      end
    end
  end

endmodule
