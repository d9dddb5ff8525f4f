// Unit testbench of the command builder with its descriptor FIFO, descriptor RAMs and key stores.
`timescale 1ns/1ps
module tb_cmd_builder #(
  parameter int KS_LATENCY = 2,
  parameter int DR_LATENCY = 2
);
  import kt_pkg::*;
  import tcam_pkg::*;

  // CLOCKS AND RESET
  logic tcam_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst      = 1'b1;
  logic core_rst = 1'b1;

  always #5    tcam_clk = !tcam_clk;
  always #6.667 core_clk = !core_clk;

  int passed = 0;
  int failed = 0;
  int plant  = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // DESCRIPTOR FIFO
  logic        dq_we = 1'b0;
  logic [83:0] dq_wdata = '0;
  logic        dq_full;
  logic [2:0]  dq_wlevel;
  logic [83:0] dq_rdata;
  logic        dq_empty;
  logic        dq_rerr;
  logic        dq_re;

  async_fifo #(.DW(84), .AW(2)) u_dq (
    .wclk(core_clk), .wrst_dev(core_rst), .w_frozen(1'b0), .we(dq_we), .wdata(dq_wdata),
    .wcommit(dq_we), .full(dq_full), .wlevel(dq_wlevel), .w_flush(1'b0),
    .rclk(tcam_clk), .rrst_dev(rst), .r_frozen(1'b0), .re(dq_re), .rdata(dq_rdata),
    .empty(dq_empty), .rerr(dq_rerr), .r_flush(1'b0)
  );

  // DESCRIPTOR RAMS AND KEY STORES
  logic [1:0]       dram_we = '0;
  logic [8:0]       dram_waddr = '0;
  desc_t            dram_wdata = '0;
  logic [1:0]       ks_we = '0;
  logic [10:0]      ks_waddr = '0;
  logic [79:0]      ks_wdata = '0;

  logic [1:0]       dram_re;
  logic [1:0][8:0]  dram_addr;
  desc_t [1:0]      dram_rdata;
  logic [1:0]       dram_runcorr;
  logic [1:0]       dram_rlost;
  logic [1:0]       ks_re;
  logic [1:0][10:0] ks_addr;
  logic [1:0][79:0] ks_rdata;
  logic [1:0]       ks_runcorr;

  // The descriptor RAM as built: the full word and the naming fields in a codeword of their own
  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [$bits(desc_t)-1:0] dq;
    logic [20:0]              nq;
    logic                     name_unc;
    ecc_ram #(.DW($bits(desc_t)), .AW(9), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(DR_LATENCY)) u_dram (
      .clk_a(core_clk), .rst_a(core_rst), .we_a(dram_we[l]), .addr_a(dram_waddr), .wdata_a(dram_wdata),
      .clk_b(tcam_clk), .re_b(dram_re[l]), .addr_b(dram_addr[l]), .rdata_b(dq), .rvalid_b(),
      .rcorr_b(), .runcorr_b(dram_runcorr[l]), .scrub_interval(24'd3), .corr_count(), .uncorr_count()
    );
    ecc_ram #(.DW(21), .AW(9), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(DR_LATENCY)) u_dname (
      .clk_a(core_clk), .rst_a(core_rst), .we_a(dram_we[l]), .addr_a(dram_waddr),
      .wdata_a({dram_wdata.context_id, dram_wdata.gen, dram_wdata.epoch, dram_wdata.nseg_minus1,
                dram_wdata.pair01, dram_wdata.pair23, dram_wdata.is_write}),
      .clk_b(tcam_clk), .re_b(dram_re[l]), .addr_b(dram_addr[l]), .rdata_b(nq), .rvalid_b(),
      .rcorr_b(), .runcorr_b(name_unc), .scrub_interval(24'd3), .corr_count(), .uncorr_count()
    );
    always_comb begin
      dram_rdata[l] = desc_t'(dq);
      if (dram_runcorr[l]) begin
        dram_rdata[l]             = '0;
        dram_rdata[l].context_id  = nq[20:9];
        dram_rdata[l].gen         = nq[8];
        dram_rdata[l].epoch       = nq[7:5];
        dram_rdata[l].nseg_minus1 = nq[4:3];
        dram_rdata[l].pair01      = nq[2];
        dram_rdata[l].pair23      = nq[1];
        dram_rdata[l].is_write    = nq[0];
      end
    end
    assign dram_rlost[l] = dram_runcorr[l] && name_unc;

    ecc_ram #(.DW(80), .AW(11), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(KS_LATENCY)) u_ks (
      .clk_a(core_clk), .rst_a(core_rst), .we_a(ks_we[l]), .addr_a(ks_waddr), .wdata_a(ks_wdata),
      .clk_b(tcam_clk), .re_b(ks_re[l]), .addr_b(ks_addr[l]), .rdata_b(ks_rdata[l]), .rvalid_b(),
      .rcorr_b(), .runcorr_b(ks_runcorr[l]), .scrub_interval(24'd3), .corr_count(), .uncorr_count()
    );
  end

  // TRACKER STAND-IN
  logic [TAGMAP_AW-1:0] tm_wp = '0;
  logic [TAG_SEQ_BITS-1:0] next_tag = '0;
  logic [15:0]          now = '0;
  logic                 issue_room;
  logic                 hold = 1'b0;
  logic                 tm_we;
  logic [TAGMAP_AW-1:0] tm_addr;
  tag_entry_t           tm_wdata;
  logic [4:0]           issue_event;
  logic [1:0]           release_we;
  logic [8:0]           release_wdata;
  logic [1:0]           release_room = 2'b11;
  int                   credits = 0;

  logic [71:0] tcam_cmd;
  logic        tcam_first;
  logic        tcam_valid;
  logic [2:0]  tcam_par;
  logic        tcam_rst_n;
  logic [15:0] desc_error_count;
  logic [15:0] lane_drop_count;

  tcam_cmd_builder #(.KS_READ_LATENCY(KS_LATENCY), .DR_READ_LATENCY(DR_LATENCY)) dut (
    .clk(tcam_clk), .rst(rst), .hold(hold),
    .desc_rdata(dq_rdata), .desc_empty(dq_empty), .desc_rerr(dq_rerr), .desc_re(dq_re),
    .dram_re(dram_re), .dram_addr(dram_addr), .dram_rdata(dram_rdata), .dram_runcorr(dram_runcorr),
    .dram_rlost(dram_rlost),
    .ks_re(ks_re), .ks_addr(ks_addr), .ks_rdata(ks_rdata), .ks_runcorr(ks_runcorr),
    .release_we(release_we), .release_wdata(release_wdata), .release_room(release_room),
    .tm_wp(tm_wp), .next_tag(next_tag), .now(now), .issue_room(issue_room),
    .tm_we(tm_we), .tm_addr(tm_addr), .tm_wdata(tm_wdata), .issue_event(issue_event),
    .tcam_cmd(tcam_cmd), .tcam_first(tcam_first), .tcam_valid(tcam_valid), .tcam_par(tcam_par),
    .tcam_rst_n(tcam_rst_n), .desc_error_count(desc_error_count), .lane_drop_count(lane_drop_count)
  );

  // Tag map room that comes and goes, so frames start at every cycle of the frame counter that allows it
  bit room_jitter = 1'b0;

  always_ff @(posedge tcam_clk) begin
    if (room_jitter) issue_room <= $urandom_range(0, 2) != 0;
    else             issue_room <= 1'b1;
  end

  always_ff @(posedge tcam_clk) begin
    now <= now + 1'b1;
    if (tm_we) tm_wp <= tm_wp + 1'b1;
    if (issue_event[2]) next_tag <= next_tag + 1'b1;
    credits <= credits + int'(issue_event[1:0]);
  end

  // SHADOW CONTENTS
  desc_t       desc_shadow [2][512];
  logic [79:0] key_shadow  [2][2048];
  int          slot_next   [2];

  task automatic write_desc(input int l, input int slot, input desc_t d);
    @(posedge core_clk);
    dram_we[l] <= 1'b1; dram_waddr <= 9'(slot); dram_wdata <= d;
    @(posedge core_clk);
    dram_we <= '0;
    #1;
    desc_shadow[l][slot] = d;
  endtask

  task automatic write_key(input int l, input int addr, input logic [79:0] k);
    @(posedge core_clk);
    ks_we[l] <= 1'b1; ks_waddr <= 11'(addr); ks_wdata <= k;
    @(posedge core_clk);
    ks_we <= '0;
    #1;
    key_shadow[l][addr] = k;
  endtask

  function automatic desc_t rand_desc();
    logic [63:0] r;
    r = {$urandom, $urandom};
    return desc_t'(r[$bits(desc_t)-1:0]);
  endfunction

  function automatic logic [79:0] rand80();
    return {$urandom, $urandom, 16'($urandom)};
  endfunction

  // EXPECTED COMMANDS
  localparam int QN = 256;
  logic [431:0] exp_frame  [QN];
  logic [3:0]   exp_ecc    [QN];   // lanes whose key is not compared
  logic         exp_sent   [QN];
  logic         exp_local  [QN];
  tag_entry_t   exp_entry  [QN][4];
  logic [3:0]   exp_lanes  [QN];
  int           exp_releases [QN];
  int           q_head = 0;
  int           q_tail = 0;
  int           sent_tag = 0;
  int           release_expected = 0;
  int           release_seen = 0;
  int           cmds_pushed = 0;
  int           sent_expected = 0;

  bit              batch = 1'b0;
  cmd_desc_t       batch_desc [64];
  logic [3:0][5:0] batch_db [64];
  int              batch_n = 0;
  realtime         push_time = 0;

  task automatic queue_desc(input cmd_desc_t d, input logic [3:0][5:0] db);
    if (batch) begin
      batch_desc[batch_n] = d;
      batch_db[batch_n]   = db;
      batch_n++;
    end else begin
      push_desc(d, db, 1'b0);
    end
  endtask

  task automatic push_desc(input cmd_desc_t d, input logic [3:0][5:0] db, input bit bad_parity);
    logic p;
    p = ^{1'b1, db, d} ^ bad_parity;
    // The FIFO takes the word at the first edge where it is not full
    @(posedge core_clk);
    dq_we <= 1'b1; dq_wdata <= {p, db, d};
    @(posedge core_clk);
    push_time = $realtime;
    while (dq_full) @(posedge core_clk);
    dq_we <= 1'b0;
    cmds_pushed++;
  endtask

  // Builds a command, writes its RAM contents and queues what the pins must show
  task automatic make_search(input logic [3:0] lv, input bit p01, input bit p23,
                             input int key_fault_lane, input int key_fault_bits,
                             input int desc_fault_lane, input bit desc_fault_both = 1'b0);
    cmd_desc_t  d;
    desc_t      ds [4];
    logic [5:0] dbl [4];
    logic [79:0] keys [4];
    logic [3:0] sent;
    logic [3:0] named;
    logic [3:0] desc_ecc;
    logic [3:0][5:0] db_word;
    int slot [4];
    int link [4];
    int seg  [4];
    logic [3:0] last;
    logic [51:0] lanes_v;
    desc_t dd;

    d = '0;
    lanes_v = '0;
    sent = lv;
    named = lv;
    desc_ecc = '0;
    db_word = '0;
    for (int k = 0; k < 4; k++) begin
      keys[k] = '0;
      dbl[k]  = '0;
      if (lv[k]) begin
        lane_t ln;
        logic [29:0] info;
        int dbseg;
        link[k] = $urandom_range(0, 1);
        slot[k] = slot_next[link[k]];
        slot_next[link[k]] = (slot_next[link[k]] + 1) % 512;
        seg[k]  = $urandom_range(0, 3);
        if (p01 && k == 1) seg[k] = seg[0] | 1;
        if (p01 && k == 0) seg[k] = seg[k] & 2;
        if (p23 && k == 3) seg[k] = seg[2] | 1;
        if (p23 && k == 2) seg[k] = seg[k] & 2;
        dd = rand_desc();
        dd.is_write = 1'b0;
        ds[k] = dd;
        write_desc(link[k], slot[k], dd);
        keys[k] = rand80();
        write_key(link[k], slot[k] * 4 + seg[k], keys[k]);
        ln.link = 1'(link[k]);
        ln.slot = 9'(slot[k]);
        ln.seg  = 2'(seg[k]);
        ln.last = 1'($urandom_range(0, 1));
        last[k] = ln.last;
        lanes_v[13*k +: 13] = ln;
        dbseg = ((k < 2 && p01) || (k >= 2 && p23)) ? (seg[k] & 2) : seg[k];
        info = dd.info;
        dbl[k] = info[6*dbseg +: 6];
        db_word[k] = dbl[k];
      end
    end
    d.lane_valid = lv;
    d.pair01 = p01;
    d.pair23 = p23;
    d.lane = lanes_v;

    // FAULTS IN THE RAMS
    exp_ecc[q_tail] = '0;
    if (key_fault_lane >= 0 && lv[key_fault_lane]) begin
      int kl;
      kl = key_fault_lane;
      if (link[kl] == 0) g_link[0].u_ks.mem[slot[kl] * 4 + seg[kl]] ^= (key_fault_bits == 1 ? 88'h1 << 7 : 88'h3 << 20);
      else               g_link[1].u_ks.mem[slot[kl] * 4 + seg[kl]] ^= (key_fault_bits == 1 ? 88'h1 << 7 : 88'h3 << 20);
      if (key_fault_bits == 2) exp_ecc[q_tail][kl] = 1'b1;
    end
    if (desc_fault_lane >= 0 && lv[desc_fault_lane]) begin
      int dl;
      dl = desc_fault_lane;
      if (link[dl] == 0) g_link[0].u_dram.mem[slot[dl]] ^= 58'h5;
      else               g_link[1].u_dram.mem[slot[dl]] ^= 58'h5;
      if (desc_fault_both) begin
        if (link[dl] == 0) g_link[0].u_dname.mem[slot[dl]] ^= 25'h11;
        else               g_link[1].u_dname.mem[slot[dl]] ^= 25'h11;
        named[dl] = 1'b0;
      end
      desc_ecc[dl] = 1'b1;
    end

    exp_frame[q_tail] = {OP_SEARCH, 8'(sent_tag), sent, p01, p23,
                         sent[3] ? dbl[3] : 6'd0, sent[2] ? dbl[2] : 6'd0,
                         sent[1] ? dbl[1] : 6'd0, sent[0] ? dbl[0] : 6'd0, 30'd0,
                         sent[0] ? keys[0] : 80'd0, sent[1] ? keys[1] : 80'd0,
                         sent[2] ? keys[2] : 80'd0, sent[3] ? keys[3] : 80'd0, 40'd0};
    exp_sent[q_tail]  = sent != 0;
    exp_local[q_tail] = 1'b0;
    exp_lanes[q_tail] = named;
    exp_releases[q_tail] = 0;
    for (int k = 0; k < 4; k++) begin
      if (lv[k] && last[k]) exp_releases[q_tail]++;
      if (named[k]) begin
        tag_entry_t te;
        dd = ds[k];
        te = '0;
        te.tag             = TAG_SEQ_BITS'(sent_tag);
        te.lane            = 2'(k);
        te.info.valid      = 1'b1;
        te.info.link       = 1'(link[k]);
        te.info.context_id = dd.context_id;
        te.info.seg        = 2'(seg[k]);
        te.info.gen        = dd.gen;
        te.info.epoch      = dd.epoch;
        te.info.last       = last[k];
        te.nseg_minus1     = dd.nseg_minus1;
        te.pairs           = {dd.pair23, dd.pair01};
        te.ecc_mark        = exp_ecc[q_tail][k] || desc_ecc[k];
        te.write_index     = desc_ecc[k] ? 24'd0 : dd.info[23:0];
        exp_entry[q_tail][k] = te;
      end
    end
    release_expected += exp_releases[q_tail];
    if (sent != 0) begin
      sent_tag = (sent_tag + 1) % (1 << TAG_SEQ_BITS);
      sent_expected++;
    end
    q_tail = (q_tail + 1) % QN;
    queue_desc(d, db_word);
  endtask

  // desc_fault: 1 for an uncorrectable full word, 2 for both codewords
  task automatic make_write(input bit wide, input int key_fault_bits, input int desc_fault = 0);
    cmd_desc_t  d;
    desc_t      ds;
    logic [79:0] keys [4];
    int l;
    int slot;
    lane_t ln;
    tag_entry_t te;

    l = $urandom_range(0, 1);
    slot = slot_next[l];
    slot_next[l] = (slot_next[l] + 1) % 512;
    ds = rand_desc();
    ds.is_write = 1'b1;
    ds.wide = wide;
    ds.nseg_minus1 = wide ? 2'd3 : 2'd1;
    write_desc(l, slot, ds);
    for (int s = 0; s < 4; s++) begin
      keys[s] = (s < 2 || wide) ? rand80() : 80'd0;
      if (s < 2 || wide) write_key(l, slot * 4 + s, keys[s]);
    end
    if (key_fault_bits == 2) begin
      if (l == 0) g_link[0].u_ks.mem[slot * 4 + 1] ^= 88'h3 << 40;
      else        g_link[1].u_ks.mem[slot * 4 + 1] ^= 88'h3 << 40;
    end
    if (desc_fault >= 1) begin
      if (l == 0) g_link[0].u_dram.mem[slot] ^= 58'h30;
      else        g_link[1].u_dram.mem[slot] ^= 58'h30;
    end
    if (desc_fault == 2) begin
      if (l == 0) g_link[0].u_dname.mem[slot] ^= 25'h6;
      else        g_link[1].u_dname.mem[slot] ^= 25'h6;
    end

    ln = '0;
    ln.link = 1'(l);
    ln.slot = 9'(slot);
    ln.last = 1'b1;
    d = '0;
    d.is_write = 1'b1;
    d.lane_valid = 4'b0001;
    d.lane = {39'd0, ln};

    exp_frame[q_tail] = {OP_WRITE, 8'(sent_tag), 4'b0001, wide, 1'b0, ds.info, 24'd0,
                         keys[0], keys[1], keys[2], keys[3], 40'd0};
    exp_ecc[q_tail]   = '0;
    exp_sent[q_tail]  = key_fault_bits != 2 && desc_fault == 0;
    exp_local[q_tail] = (key_fault_bits == 2 && desc_fault == 0) || desc_fault == 1;
    exp_lanes[q_tail] = desc_fault == 2 ? 4'b0000 : 4'b0001;
    exp_releases[q_tail] = 1;
    te = '0;
    te.tag             = TAG_SEQ_BITS'(sent_tag);
    te.info.valid      = 1'b1;
    te.info.link       = 1'(l);
    te.info.context_id = ds.context_id;
    te.info.gen        = ds.gen;
    te.info.epoch      = ds.epoch;
    te.info.last       = 1'b1;
    te.info.is_write   = 1'b1;
    te.ecc_mark        = key_fault_bits == 2 || desc_fault != 0;
    te.no_response     = key_fault_bits == 2 || desc_fault != 0;
    te.write_index     = desc_fault != 0 ? 24'd0 : ds.info[23:0];
    exp_entry[q_tail][0] = te;
    release_expected += 1;
    if (key_fault_bits != 2 && desc_fault == 0) begin
      sent_tag = (sent_tag + 1) % (1 << TAG_SEQ_BITS);
      sent_expected++;
    end
    q_tail = (q_tail + 1) % QN;
    queue_desc(d, '0);
  endtask

  // PIN MONITOR
  logic [431:0] got_frame;
  int           beat_no = -1;
  int           frames_seen = 0;
  int           last_beat0 = -100;
  realtime      beat0_time = 0;
  bit           last_was_write = 1'b0;
  int           write_follow_max = 0;
  int           write_lag_max = 0;
  int           write_write_max = 0;
  int           cycle = 0;
  int           min_spacing = 1000;
  int           entry_cmd = 0;
  int           entry_lane_seen = 0;

  // Index of the queued command whose entries are being written
  int           entry_q = 0;

  always @(posedge tcam_clk) cycle <= cycle + 1;

  always @(negedge tcam_clk) begin
    if (!rst) begin
      check(tcam_par == {^tcam_cmd[71:48], ^tcam_cmd[47:24], ^tcam_cmd[23:0]}, "beat parity");
      if (!tcam_valid) check(tcam_cmd == '0 && !tcam_first, "idle beat not zero");
      if (tcam_valid && tcam_first) begin
        check(beat_no == -1 || beat_no == 5, "beat 0 inside a command");
        beat_no = 0;
        got_frame = '0;
        if (cycle - last_beat0 < min_spacing) min_spacing = cycle - last_beat0;
        if (last_was_write && tcam_cmd[71:68] == OP_SEARCH && cycle - last_beat0 > write_follow_max)
          write_follow_max = cycle - last_beat0;
        if (!last_was_write && tcam_cmd[71:68] == OP_WRITE && cycle - last_beat0 > write_lag_max)
          write_lag_max = cycle - last_beat0;
        if (last_was_write && tcam_cmd[71:68] == OP_WRITE && cycle - last_beat0 > write_write_max)
          write_write_max = cycle - last_beat0;
        last_was_write = tcam_cmd[71:68] == OP_WRITE;
        last_beat0 = cycle;
        beat0_time = $realtime - 5.0;
      end else if (tcam_valid) begin
        check(beat_no >= 0 && beat_no < 5, "valid beat outside a command");
        beat_no++;
      end else if (beat_no >= 0 && beat_no < 5) begin
        check(1'b0, "gap inside a command");
        beat_no = -1;
      end
      if (tcam_valid && beat_no >= 0) got_frame[431 - 72*beat_no -: 72] = tcam_cmd;
      if (tcam_valid && beat_no == 5) compare_frame();
    end
  end

  task automatic compare_frame();
    logic [431:0] want;
    logic [431:0] mask;
    while (!exp_sent[q_head] && q_head != q_tail) begin
      q_head = (q_head + 1) % QN;
    end
    want = exp_frame[q_head];
    mask = '1;
    for (int k = 0; k < 4; k++)
      if (exp_ecc[q_head][k]) mask[359 - 80*k -: 80] = '0;
    if (plant == 1 && frames_seen == 3) want[100] = !want[100];
    check((got_frame & mask) == (want & mask), $sformatf("command %0d frame mismatch", frames_seen));
    if ((got_frame & mask) != (want & mask)) begin
      $display("  got  %h", got_frame);
      $display("  want %h", want);
    end
    frames_seen++;
    q_head = (q_head + 1) % QN;
  endtask

  // TAG MAP ENTRY MONITOR
  always @(negedge tcam_clk) begin
    if (!rst && tm_we) begin
      tag_entry_t want;
      tag_entry_t got;
      while (entry_q != q_tail && !(exp_lanes[entry_q] != 0 &&
             (exp_sent[entry_q] || exp_local[entry_q])))
        entry_q = (entry_q + 1) % QN;
      while (!exp_lanes[entry_q][entry_lane_seen]) entry_lane_seen++;
      want = exp_entry[entry_q][entry_lane_seen];
      got  = tm_wdata;
      got.issue_time = '0;
      check(got == want, $sformatf("tag map entry of command %0d lane %0d", entry_q, entry_lane_seen));
      if (got != want) $display("  got %h want %h", got, want);
      check(tm_addr == tm_wp, "tag map address");
      entry_lane_seen++;
      if (entry_lane_seen > 3 || exp_lanes[entry_q] >> entry_lane_seen == 0) begin
        entry_lane_seen = 0;
        entry_q = (entry_q + 1) % QN;
      end
    end
    if (!rst && release_we != 0) release_seen += $countones(release_we);
  end

  // SEQUENCE
  initial begin
    int placements;
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    slot_next[0] = 0;
    slot_next[1] = 0;
    repeat (5) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge tcam_clk);
    rst <= 1'b0;
    repeat (20) @(posedge tcam_clk);
    check(tcam_rst_n == 1'b1, "TCAM reset released");

    // EVERY LEGAL PLACEMENT OF PAIRS AND SINGLES
    placements = 0;
    for (int lv = 1; lv < 16; lv++)
      for (int p01 = 0; p01 < 2; p01++)
        for (int p23 = 0; p23 < 2; p23++)
          if ((!p01 || lv[1:0] == 2'b11) && (!p23 || lv[3:2] == 2'b11)) begin
            make_search(4'(lv), 1'(p01), 1'(p23), -1, 0, -1);
            placements++;
          end
    $display("placements queued: %0d", placements);

    // TABLE WRITES, 80 AND 160 BITS
    make_write(1'b0, 0);
    make_write(1'b1, 0);

    // CORRECTABLE AND UNCORRECTABLE KEY WORDS, UNCORRECTABLE DESCRIPTOR
    make_search(4'b1111, 1'b0, 1'b0, 2, 1, -1);
    make_search(4'b1111, 1'b0, 1'b0, 1, 2, -1);
    make_search(4'b0110, 1'b0, 1'b0, -1, 0, 2);
    make_search(4'b0001, 1'b0, 1'b0, -1, 0, 0);
    make_write(1'b1, 2);
    make_search(4'b1011, 1'b0, 1'b1, -1, 0, -1);

    // BOTH DESCRIPTOR CODEWORDS UNCORRECTABLE, AND TABLE WRITES WITH A BAD DESCRIPTOR
    make_search(4'b1101, 1'b0, 1'b0, -1, 0, 3, 1'b1);
    make_search(4'b0001, 1'b0, 1'b0, -1, 0, 0, 1'b1);
    make_write(1'b0, 0, 1);
    make_write(1'b1, 0, 2);
    make_search(4'b1111, 1'b1, 1'b1, -1, 0, 1);

    // DESCRIPTOR PUSH TO BEAT 0, PORT IDLE
    repeat (100) @(posedge tcam_clk);
    begin
      realtime beat0_wait;
      int      frames_before;
      frames_before = frames_seen;
      make_search(4'b1111, 1'b0, 1'b0, -1, 0, -1);
      wait (frames_seen == frames_before + 1);
      beat0_wait = beat0_time - push_time;
      $display("descriptor push to beat 0: %0.1f ns (KS_LATENCY %0d, DR_LATENCY %0d)", beat0_wait, KS_LATENCY,
               DR_LATENCY);
      // Beat 0 from the RAM reads, as before, would take five TCAM cycles more than this bound allows
      check(beat0_wait < 100.0, $sformatf("descriptor push to beat 0 %0.1f ns", beat0_wait));
    end

    // FULL RATE: COMMANDS BACK TO BACK
    repeat (200) @(posedge tcam_clk);
    min_spacing = 1000;
    batch = 1'b1;
    for (int i = 0; i < 24; i++) make_search(4'b1111, 1'(i % 2), 1'(i % 3 == 0), -1, 0, -1);
    batch = 1'b0;
    for (int i = 0; i < batch_n; i++) push_desc(batch_desc[i], batch_db[i], 1'b0);
    repeat (400) @(posedge tcam_clk);
    check(min_spacing == 6, $sformatf("beat 0 spacing %0d, want 6", min_spacing));

    // WRITES BETWEEN SEARCHES AT FULL RATE
    // A search queued behind a write must follow the write's last beat without a gap or an overlap.
    batch = 1'b1;
    batch_n = 0;
    for (int i = 0; i < 14; i++) begin
      if (i == 1 || i == 4 || i == 5 || i == 8 || i == 9 || i == 10) make_write(1'(i % 2), 0);
      else                                                            make_search(4'b1111, 1'(i % 2), 1'b0, -1, 0, -1);
    end
    batch = 1'b0;
    write_follow_max = 0;
    write_lag_max = 0;
    write_write_max = 0;
    min_spacing = 1000;
    for (int i = 0; i < batch_n; i++) push_desc(batch_desc[i], batch_db[i], 1'b0);
    repeat (400) @(posedge tcam_clk);
    check(min_spacing == 6, $sformatf("beat 0 spacing with writes %0d, want 6", min_spacing));
    check(write_follow_max == 6, $sformatf("search after a write %0d cycles behind its beat 0, want 6",
                                           write_follow_max));
    // A write leaves two cycles later than a search would, or four with unequal read latencies
    check(write_lag_max == (KS_LATENCY == DR_LATENCY ? 8 : 10),
          $sformatf("write %0d cycles behind the search before it", write_lag_max));
    check(write_write_max == 6, $sformatf("write %0d cycles behind the write before it, want 6", write_write_max));

    // THE SAME WITH TAG MAP ROOM COMING AND GOING
    batch = 1'b1;
    batch_n = 0;
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 1 || i % 7 == 2) make_write(1'(i % 2), 0);
      else                          make_search(4'(i % 15 + 1), 1'b0, 1'b0, -1, 0, -1);
    end
    batch = 1'b0;
    room_jitter = 1'b1;
    for (int i = 0; i < batch_n; i++) push_desc(batch_desc[i], batch_db[i], 1'b0);
    repeat (600) @(posedge tcam_clk);
    room_jitter = 1'b0;

    // HOLD STOPS ISSUE
    hold <= 1'b1;
    repeat (3) @(posedge tcam_clk);
    make_search(4'b0011, 1'b1, 1'b0, -1, 0, -1);
    repeat (50) @(posedge tcam_clk);
    check(!tcam_rst_n, "TCAM reset while held");
    check(frames_seen == sent_expected - 1, $sformatf("no command while held (%0d seen)", frames_seen));
    hold <= 1'b0;
    repeat (50) @(posedge tcam_clk);

    // BAD DESCRIPTOR PARITY
    begin
      cmd_desc_t d;
      d = '0;
      d.lane_valid = 4'b0001;
      push_desc(d, '0, 1'b1);
    end
    repeat (100) @(posedge tcam_clk);
    check(desc_error_count == 16'd1, "descriptor parity error counted");
    check(lane_drop_count == 16'd3, $sformatf("lanes that could not be named %0d, want 3", lane_drop_count));

    check(q_head == q_tail, $sformatf("all commands seen (%0d of %0d)", q_head, q_tail));
    check(release_seen == release_expected, $sformatf("slot releases %0d, want %0d", release_seen, release_expected));
    check(credits == cmds_pushed, $sformatf("credits %0d, want %0d", credits, cmds_pushed));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
