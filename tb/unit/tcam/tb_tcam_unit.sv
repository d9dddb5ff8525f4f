// Unit testbench of the TCAM clock domain against a behavioural TCAM.
`timescale 1ns/1ps
module tb_tcam_unit #(
  parameter int KS_LATENCY = 2,
  parameter int DR_LATENCY = 2
);
  import kt_pkg::*;
  import tcam_pkg::*;

  // CLOCKS AND RESET
  logic tcam_clk = 1'b0;
  logic core_clk = 1'b0;
  logic arst     = 1'b1;
  logic tcam_rst = 1'b1;
  logic core_rst = 1'b1;

  always #5     tcam_clk = !tcam_clk;
  always #6.667 core_clk = !core_clk;

  int passed = 0;
  int failed = 0;
  int plant  = 0;
  int cycle  = 0;
  bit first_fail = 1'b0;  // +first_fail ends the run at the first failure, for the planted-fault runs

  initial first_fail = $test$plusargs("first_fail");

  always @(posedge tcam_clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
      if (first_fail) begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
      end
    end
  endtask

  // DUT
  logic        tcam_hold = 1'b0;
  logic [15:0] tcam_timeout = 16'd256;
  logic        cmd_we = 1'b0;
  logic [83:0] cmd_wdata = '0;
  logic        cmd_full;
  logic [2:0]  credit_gray_copy [3];
  logic [1:0][2:0] epoch_core = '0;

  logic [1:0]        ks_re;
  logic [1:0][10:0]  ks_raddr;
  logic [1:0][79:0]  ks_rdata;
  logic [1:0]        ks_runcorr;
  logic [1:0]        dr_re;
  logic [1:0][8:0]   dr_raddr;
  desc_t [1:0]       dr_rdata;
  logic [1:0]        dr_runcorr;

  logic [1:0]        imm_re;
  immediate_t [1:0]  imm_rdata;
  logic [1:0]        imm_empty;
  logic [1:0]        ret_we;
  logic [11:0]       ret_ctx;
  logic [1:0]        rel_we;
  logic [1:0][8:0]   rel_slot;
  logic [1:0]        rel_full = '0;

  logic [1:0]        tx_in_reset = '0;
  logic [1:0]        res_we;
  logic [1:0][41:0]  res_wdata;
  logic [1:0]        res_wcommit;
  logic [1:0]        res_w_flush;

  logic [71:0] tcam_cmd;
  logic        tcam_first;
  logic        tcam_valid;
  logic [2:0]  tcam_par;
  logic        tcam_rst_n;
  logic [39:0] tcam_rsp;

  logic [15:0] bad_parity_count;
  logic [15:0] late_count;
  logic [15:0] timeout_count;
  logic [15:0] unexpected_count;
  logic [15:0] overflow_count;
  logic [1:0][15:0] drop_count;
  logic [15:0] input_error_count;
  logic [2:0][15:0] mismatch_count;
  logic [4:0][15:0] ram_corr_count;
  logic [4:0][15:0] ram_uncorr_count;

  tcam_unit #(.KS_READ_LATENCY(KS_LATENCY), .DR_READ_LATENCY(DR_LATENCY)) dut (
    .tcam_clk(tcam_clk), .tcam_arst(arst), .tcam_rst(tcam_rst), .core_clk(core_clk), .core_rst(core_rst),
    .tcam_hold(tcam_hold), .tcam_timeout(tcam_timeout), .scrub_interval(24'd64),
    .cmd_we(cmd_we), .cmd_wdata(cmd_wdata), .cmd_full(cmd_full), .credit_gray_copy(credit_gray_copy),
    .epoch_core(epoch_core),
    .ks_re(ks_re), .ks_raddr(ks_raddr), .ks_rdata(ks_rdata), .ks_runcorr(ks_runcorr),
    .dr_re(dr_re), .dr_raddr(dr_raddr), .dr_rdata(dr_rdata), .dr_runcorr(dr_runcorr), .dr_rlost(dr_runcorr),
    .imm_re(imm_re), .imm_rdata(imm_rdata), .imm_empty(imm_empty), .imm_rerr(2'b00),
    .ret_we(ret_we), .ret_ctx(ret_ctx), .ret_full(2'b00),
    .rel_we(rel_we), .rel_slot(rel_slot), .rel_full(rel_full),
    .tx_in_reset(tx_in_reset), .res_we(res_we), .res_wdata(res_wdata), .res_wcommit(res_wcommit),
    .res_wlevel('0), .res_full(2'b00), .res_w_flush(res_w_flush),
    .tcam_cmd(tcam_cmd), .tcam_first(tcam_first), .tcam_valid(tcam_valid), .tcam_par(tcam_par),
    .tcam_rst_n(tcam_rst_n), .tcam_rsp_cap(tcam_rsp),
    .bad_parity_count(bad_parity_count), .late_count(late_count), .timeout_count(timeout_count),
    .unexpected_count(unexpected_count), .overflow_count(overflow_count), .drop_count(drop_count),
    .input_error_count(input_error_count), .mismatch_count(mismatch_count),
    .ram_corr_count(ram_corr_count), .ram_uncorr_count(ram_uncorr_count)
  );

  tcam_responder u_tcam (
    .clk(tcam_clk), .rst_n(tcam_rst_n), .cmd(tcam_cmd), .first(tcam_first), .valid(tcam_valid),
    .par(tcam_par), .rsp(tcam_rsp)
  );

  // KEY STORES AND DESCRIPTOR RAMS
  logic [1:0]  dram_we = '0;
  logic [8:0]  dram_waddr = '0;
  desc_t       dram_wdata = '0;
  logic [1:0]  ks_we = '0;
  logic [10:0] ks_waddr = '0;
  logic [79:0] ks_wdata = '0;

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [$bits(desc_t)-1:0] dq;
    ecc_ram #(.DW($bits(desc_t)), .AW(9), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(DR_LATENCY)) u_dram (
      .clk_a(core_clk), .rst_a(core_rst), .we_a(dram_we[l]), .addr_a(dram_waddr), .wdata_a(dram_wdata),
      .clk_b(tcam_clk), .re_b(dr_re[l]), .addr_b(dr_raddr[l]), .rdata_b(dq), .rvalid_b(),
      .rcorr_b(), .runcorr_b(dr_runcorr[l]), .scrub_interval(24'd3), .corr_count(), .uncorr_count()
    );
    assign dr_rdata[l] = desc_t'(dq);

    ecc_ram #(.DW(80), .AW(11), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(KS_LATENCY)) u_ks (
      .clk_a(core_clk), .rst_a(core_rst), .we_a(ks_we[l]), .addr_a(ks_waddr), .wdata_a(ks_wdata),
      .clk_b(tcam_clk), .re_b(ks_re[l]), .addr_b(ks_raddr[l]), .rdata_b(ks_rdata[l]), .rvalid_b(),
      .rcorr_b(), .runcorr_b(ks_runcorr[l]), .scrub_interval(24'd3), .corr_count(), .uncorr_count()
    );
  end

  task automatic write_desc(input int l, input int slot, input desc_t d);
    @(posedge core_clk);
    dram_we[l] <= 1'b1; dram_waddr <= 9'(slot); dram_wdata <= d;
    @(posedge core_clk);
    dram_we <= '0;
    #1;
  endtask

  task automatic write_key(input int l, input int addr, input logic [79:0] k);
    @(posedge core_clk);
    ks_we[l] <= 1'b1; ks_waddr <= 11'(addr); ks_wdata <= k;
    @(posedge core_clk);
    ks_we <= '0;
    #1;
  endtask

  // IMMEDIATE RESULTS
  immediate_t  imm_q [32];
  int          imm_head [2];
  int          imm_tail [2];

  for (genvar l = 0; l < 2; l++) begin : g_imm
    immediate_t head_word;
    always @* head_word = imm_q[16 * l + imm_head[l] % 16];
    assign imm_rdata[l] = head_word;
    assign imm_empty[l] = imm_head[l] == imm_tail[l];
    always @(posedge tcam_clk) if (imm_re[l] && !imm_empty[l]) imm_head[l] <= imm_head[l] + 1;
  end

  // REQUESTS
  localparam int RN = 2048;
  int          r_link   [RN];
  int          r_ctx    [RN];
  logic        r_gen    [RN];
  logic [2:0]  r_epoch  [RN];
  int          r_nseg   [RN];
  logic        r_pair01 [RN];
  logic        r_pair23 [RN];
  logic        r_write  [RN];
  logic        r_wide   [RN];
  int          r_slot   [RN];
  logic [23:0] r_index  [RN];
  logic [79:0] r_key    [RN][4];
  logic [5:0]  r_db     [RN][4];
  int          r_cmd    [RN][4];
  int          r_lane   [RN][4];
  int          r_issued [RN];
  logic        r_done   [RN];
  logic        r_wait   [RN];
  logic        r_lost   [RN];      // its link was lost after its admission
  int          r_count = 0;
  logic        ctx_gen  [2][4096];
  int          ctx_owner [2][4096];
  int          slot_next [2];
  int          cmd_count = 0;
  int          release_seen = 0;
  int          release_expected = 0;
  int          retire_seen = 0;

  function automatic logic [79:0] rand80();
    return {$urandom, $urandom, 16'($urandom)};
  endfunction

  // Stores a request's descriptor and keys as the allocator would, and returns its number
  task automatic new_request(input int l, input int ctx, input int nseg, input bit p01, input bit p23,
                             input bit is_write, input bit wide, output int r);
    desc_t d;
    logic [29:0] info;
    r = r_count;
    r_count++;
    r_link[r] = l;
    r_ctx[r] = ctx;
    ctx_gen[l][ctx] = !ctx_gen[l][ctx];
    r_gen[r] = ctx_gen[l][ctx];
    r_epoch[r] = epoch_core[l];
    r_nseg[r] = is_write ? (wide ? 4 : 2) : nseg;
    r_pair01[r] = p01;
    r_pair23[r] = p23;
    r_write[r] = is_write;
    r_wide[r] = wide;
    r_slot[r] = slot_next[l];
    slot_next[l] = (slot_next[l] + 1) % 512;
    r_issued[r] = 0;
    r_done[r] = 1'b0;
    r_wait[r] = 1'b1;
    r_lost[r] = 1'b0;
    r_index[r] = 24'($urandom);
    ctx_owner[l][ctx] = r;
    for (int s = 0; s < 4; s++) begin
      r_db[r][s] = 6'($urandom);
      r_key[r][s] = rand80();
      r_cmd[r][s] = -1;
      r_lane[r][s] = -1;
    end
    info = is_write ? {r_db[r][0], r_index[r]} : {r_db[r][3], r_db[r][2], r_db[r][1], r_db[r][0]};
    d = '0;
    d.context_id = 12'(ctx);
    d.gen = r_gen[r];
    d.epoch = r_epoch[r];
    d.nseg_minus1 = 2'(r_nseg[r] - 1);
    d.pair01 = p01;
    d.pair23 = p23;
    d.is_write = is_write;
    d.wide = wide;
    d.info = info;
    write_desc(l, r_slot[r], d);
    for (int s = 0; s < r_nseg[r]; s++) write_key(l, r_slot[r] * 4 + s, r_key[r][s]);
  endtask

  // COMMANDS
  // Lane k carries segment seg[k] of request req[k] (-1 for an empty lane); faults go to the TCAM model
  int rq [4];
  int sg [4];
  int fl [4];

  task automatic send_search();
    cmd_desc_t d;
    logic [51:0] lanes_v;
    logic [3:0]  lv;
    logic        p01;
    logic        p23;
    logic [3:0][5:0] db;
    lv = '0;
    lanes_v = '0;
    for (int k = 0; k < 4; k++) begin
      if (rq[k] >= 0) begin
        lv[k] = 1'b1;
        r_cmd[rq[k]][sg[k]] = cmd_count;
        r_lane[rq[k]][sg[k]] = k;
        r_issued[rq[k]]++;
      end
      u_tcam.fault[cmd_count % 4096][k] = fl[k];
    end
    p01 = rq[0] >= 0 && rq[0] == rq[1] && r_pair01[rq[0]] && sg[0] == 0 && sg[1] == 1 ||
          rq[0] >= 0 && rq[0] == rq[1] && r_pair23[rq[0]] && sg[0] == 2 && sg[1] == 3;
    p23 = rq[2] >= 0 && rq[2] == rq[3] && r_pair01[rq[2]] && sg[2] == 0 && sg[3] == 1 ||
          rq[2] >= 0 && rq[2] == rq[3] && r_pair23[rq[2]] && sg[2] == 2 && sg[3] == 3;
    for (int k = 0; k < 4; k++) begin
      if (rq[k] >= 0) begin
        lane_t ln;
        bit    highest;
        highest = 1'b1;
        for (int j = k + 1; j < 4; j++) if (rq[j] == rq[k]) highest = 1'b0;
        ln.link = 1'(r_link[rq[k]]);
        ln.slot = 9'(r_slot[rq[k]]);
        ln.seg  = 2'(sg[k]);
        ln.last = highest && r_issued[rq[k]] == r_nseg[rq[k]];
        if (ln.last) release_expected++;
        lanes_v[13*k +: 13] = ln;
      end
    end
    for (int k = 0; k < 4; k++) begin
      db[k] = '0;
      if (rq[k] >= 0) db[k] = r_db[rq[k]][((k < 2 && p01) || (k >= 2 && p23)) ? (sg[k] & 2) : sg[k]];
    end
    d = '0;
    d.lane_valid = lv;
    d.pair01 = p01;
    d.pair23 = p23;
    d.lane = lanes_v;
    push_desc(d, db);
  endtask

  task automatic send_write(input int r, input int flt);
    cmd_desc_t d;
    lane_t ln;
    ln = '0;
    ln.link = 1'(r_link[r]);
    ln.slot = 9'(r_slot[r]);
    ln.last = 1'b1;
    for (int s = 0; s < 4; s++) begin
      r_cmd[r][s] = cmd_count;
      r_lane[r][s] = 0;
    end
    u_tcam.fault[cmd_count % 4096][0] = flt;
    d = '0;
    d.is_write = 1'b1;
    d.lane_valid = 4'b0001;
    d.lane = {39'd0, ln};
    release_expected++;
    push_desc(d, '0);
  endtask

  task automatic push_desc(input cmd_desc_t d, input logic [3:0][5:0] db);
    @(posedge core_clk);
    cmd_we <= 1'b1;
    cmd_wdata <= {^{1'b1, db, d}, db, d};
    @(posedge core_clk);
    while (cmd_full) @(posedge core_clk);
    cmd_we <= 1'b0;
    cmd_count++;
  endtask

  // EXPECTED RESULT
  function automatic logic [15:0] crc16(input logic [159:0] bits, input int n);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 159; i > 159 - n; i--) begin
      logic fb;
      fb = c[15] ^ bits[i];
      c = {c[14:0], 1'b0};
      if (fb) c = c ^ 16'h1021;
    end
    return c;
  endfunction

  task automatic expected_packet(input int r, output logic [159:0] v, output int words);
    logic [27:0] f [4];
    logic        any;
    int          nf;
    int          nbits;
    logic        stale;
    nf = r_write[r] ? 1 : r_nseg[r];
    any = 1'b0;
    stale = r_lost[r] || r_epoch[r] != epoch_core[r_link[r]];
    for (int s = 0; s < nf; s++) begin
      int          flt;
      logic [2:0]  ls;
      logic [24:0] hx;
      flt = u_tcam.fault[r_cmd[r][s] % 4096][r_lane[r][s]];
      if (r_write[r]) begin
        hx = {1'b0, r_index[r]};
      end else if ((s < 2 && r_pair01[r]) || (s >= 2 && r_pair23[r])) begin
        int even;
        even = s & 2;
        hx = u_tcam.lookup(r_db[r][even], {r_key[r][even], r_key[r][even + 1]});
      end else begin
        hx = u_tcam.lookup(r_db[r][s], {r_key[r][s], 80'd0});
      end
      if (stale)                       ls = LS_FLUSH;
      else if (flt == 1 || flt == 2 || flt == 4) ls = LS_TIMEOUT;
      else if (flt == 5)               ls = LS_TCAM_ERROR;
      else if (flt == 6)               ls = LS_ECC_ERROR;
      else                             ls = LS_OK;
      // A search lane carries hit and index only when OK, a write acknowledgement its index when OK or TCAM_ERROR
      if (stale || (!r_write[r] && ls != LS_OK) || (r_write[r] && ls != LS_OK && ls != LS_TCAM_ERROR)) hx = '0;
      f[s] = {ls, hx};
    end
    // Both halves of a 160-bit key carry the failed half's status and no hit
    for (int p = 0; p < 2; p++) begin
      if (!r_write[r] && (p == 0 ? r_pair01[r] : r_pair23[r])) begin
        if (f[2*p][27:25] == LS_OK && f[2*p+1][27:25] != LS_OK) f[2*p] = {f[2*p+1][27:25], 25'd0};
        else if (f[2*p+1][27:25] == LS_OK && f[2*p][27:25] != LS_OK) f[2*p+1] = {f[2*p][27:25], 25'd0};
      end
    end
    for (int s = 0; s < nf; s++) if (f[s][27:25] != LS_OK) any = 1'b1;
    v = '0;
    v[159 -: 20] = {r_write[r] ? RES_WRITE : RES_SEARCH, 12'(r_ctx[r]), any ? ST_LANE_ERROR : ST_OK,
                    r_write[r] ? 2'd0 : 2'(r_nseg[r] - 1)};
    for (int s = 0; s < nf; s++) v[139 - 28*s -: 28] = f[s];
    nbits = 20 + 28 * nf;
    v[159 - nbits -: 16] = crc16(v, nbits);
    words = (nbits + 16 + 19) / 20;
  endtask

  // RESULT MONITOR
  logic [159:0] got_bits  [2];
  int           got_words [2];
  int           results = 0;
  int           result_cycle [RN];
  logic [27:0]  r_field [RN][4];

  // Four-state check: no control output may be unknown once the domain is out of reset
  int unknown_cycles = 0;

  always @(negedge tcam_clk) begin
    if (!tcam_rst && (^{tcam_cmd, tcam_first, tcam_valid, tcam_par, tcam_rst_n, res_we, res_wcommit,
                         ret_we, rel_we, imm_re, ks_re, dr_re, credit_gray_copy[0], credit_gray_copy[1],
                         credit_gray_copy[2], res_w_flush}) === 1'bx) begin
      if (unknown_cycles < 3)
        $display("  unknown at %0t: cmd %h first %b valid %b par %b rst_n %b res %b %b ret %b rel %b imm %b ks %b dr %b credit %b %b %b flush %b",
                 $time, tcam_cmd, tcam_first, tcam_valid, tcam_par, tcam_rst_n, res_we, res_wcommit, ret_we, rel_we,
                 imm_re, ks_re, dr_re, credit_gray_copy[0], credit_gray_copy[1], credit_gray_copy[2], res_w_flush);
      unknown_cycles++;
    end
  end

  // ROW WRITTEN AHEAD OF ITS READ
  // A response buffer read must find no write to its row anywhere between the tracker and the block RAMs,
  // because the RAM gives no defined word when a row is written and read at the same edge.
  int row_races = 0;

  function automatic bit row_hit(input logic we, input logic [12:0] waddr);
    return we && waddr == dut.u_resp_buffer.raddr;
  endfunction

  always @(negedge tcam_clk) begin
    if (!tcam_rst && dut.u_resp_buffer.re
        && (row_hit(dut.u_tracker.u_copy0.dec_write, {dut.u_tracker.u_copy0.d.link, dut.u_tracker.u_copy0.d.context_id})
            || row_hit(dut.rb_we, {dut.rb_wdata.link, dut.rb_wdata.context_id})
            || row_hit(dut.u_resp_buffer.stage_sel != 4'b0000, dut.u_resp_buffer.stage_addr)
            || row_hit(dut.u_resp_buffer.g_bank[0].u_bank.mem_we, dut.u_resp_buffer.g_bank[0].u_bank.mem_addr)
            || row_hit(dut.u_resp_buffer.g_bank[1].u_bank.mem_we, dut.u_resp_buffer.g_bank[1].u_bank.mem_addr)
            || row_hit(dut.u_resp_buffer.g_bank[2].u_bank.mem_we, dut.u_resp_buffer.g_bank[2].u_bank.mem_addr)
            || row_hit(dut.u_resp_buffer.g_bank[3].u_bank.mem_we, dut.u_resp_buffer.g_bank[3].u_bank.mem_addr))) begin
      if (row_races < 3) $display("  row %h read with a write in flight at %0t", dut.u_resp_buffer.raddr, $time);
      row_races++;
    end
  end

  always @(negedge tcam_clk) begin
    if (!tcam_rst) begin
      if (ret_we != 0) retire_seen++;
      if (rel_we != 0) release_seen += $countones(rel_we);
      for (int l = 0; l < 2; l++) begin
        if (res_we[l]) begin
          logic [41:0] wd;
          wd = res_wdata[l];
          if (wd[41]) begin
            got_words[l] = 0;
            got_bits[l] = '0;
          end
          got_bits[l][159 - 20*got_words[l] -: 20] = wd[39:20];
          got_words[l]++;
          if (wd[40]) begin
            got_bits[l][159 - 20*got_words[l] -: 20] = wd[19:0];
            got_words[l]++;
          end
          if (res_wcommit[l]) begin
            logic [159:0] want;
            int           words;
            int           r;
            r = ctx_owner[l][got_bits[l][157:146]];
            if (r < 0 || !r_wait[r]) begin
              check(1'b0, $sformatf("link %0d result for idle context %0d", l, got_bits[l][157:146]));
            end else begin
              expected_packet(r, want, words);
              if (plant == 1 && results == 5) want[140] = !want[140];
              check(got_words[l] == words && got_bits[l] == want,
                    $sformatf("request %0d link %0d context %0d result", r, l, r_ctx[r]));
              if (got_bits[l] != want)
                $display("  got  %h (%0d words)\n  want %h (%0d words)", got_bits[l], got_words[l], want, words);
              r_wait[r] = 1'b0;
              r_done[r] = 1'b1;
              result_cycle[r] = cycle;
              for (int s = 0; s < 4; s++) r_field[r][s] = got_bits[l][139 - 28*s -: 28];
              ctx_owner[l][r_ctx[r]] = -1;
            end
            results++;
          end
        end
      end
    end
  end

  // A loss of link l: its epoch steps and every request of the link still waiting has lost it
  task automatic lose_link(input int l);
    @(posedge core_clk);
    epoch_core[l] <= epoch_core[l] + 3'd1;
    for (int r = 0; r < r_count; r++) if (r_link[r] == l && r_wait[r]) r_lost[r] = 1'b1;
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_done(input int r, input int limit);
    int t;
    t = 0;
    while (!r_done[r] && t < limit) begin
      @(posedge tcam_clk);
      t++;
    end
    check(r_done[r], $sformatf("request %0d completed", r));
  endtask

  task automatic wait_all(input int limit);
    int t;
    bit busy;
    t = 0;
    busy = 1'b1;
    while (busy && t < limit) begin
      @(posedge tcam_clk);
      t++;
      busy = 1'b0;
      for (int r = 0; r < r_count; r++) if (r_wait[r]) busy = 1'b1;
    end
    check(!busy, "every request completed");
    for (int r = 0; r < r_count; r++) if (r_wait[r]) $display("  request %0d context %0d waiting", r, r_ctx[r]);
  endtask

  // TAG MAP UPSETS
  // Two bits are flipped in the tag map entry (mode 1), the name word (2) or both (3) of a listed lane, in the
  // cycle after the builder writes it and before the tracker can read it
  int          tm_upset [2][4096][4];
  int          upset_mode = 0;
  logic [8:0]  upset_addr;
  int          lost_count = 0;

  always @(negedge tcam_clk) begin
    if (upset_mode[0]) dut.u_tag_map.mem[upset_addr] = dut.u_tag_map.mem[upset_addr] ^ 84'h100_0000_0000_0000_0008;
    if (upset_mode[1]) dut.u_tag_name.mem[upset_addr] = dut.u_tag_name.mem[upset_addr] ^ 30'h0010_0004;
    upset_mode = 0;
    if (dut.tm_we) begin
      tag_entry_t e;
      e = dut.tm_wdata;
      upset_mode = tm_upset[e.info.link][e.info.context_id][e.info.seg];
      upset_addr = dut.tm_waddr;
      tm_upset[e.info.link][e.info.context_id][e.info.seg] = 0;
    end
  end

  // Cycles in which the splitter held the tracker back
  int not_ready_cycles = 0;

  always @(posedge tcam_clk) if (!tcam_rst && !dut.u_splitter.cmp_ready) not_ready_cycles++;

  // COMMAND SPACING
  int min_spacing = 1000;
  int last_first = -1000;

  always @(posedge tcam_clk) begin
    if (tcam_valid && tcam_first) begin
      if (cycle - last_first < min_spacing) min_spacing = cycle - last_first;
      last_first = cycle;
    end
  end

  // BEAT 0 OF EVERY COMMAND AND EVERY TIMEOUT WRITE
  int beat0_at [4096];
  int beat0_seen = 0;
  int timeout_at [$];

  always @(posedge tcam_clk) begin
    if (tcam_valid && tcam_first) begin
      beat0_at[beat0_seen % 4096] = cycle;
      beat0_seen++;
    end
    if (!tcam_rst && dut.rb_we && dut.rb_wdata.word.lane_status == LS_TIMEOUT) timeout_at.push_back(cycle);
  end

  // ISSUE TIMES
  // Every lane sent to the TCAM, a write's as well as a search's, carries the tracker's time of the cycle in
  // which its command's beat 0 leaves the unit. A write's entry may be written a cycle before that, and a tag
  // comes back into use only 256 commands later, so the record of the tag half the range away is cleared.
  int         beat0_now [256];
  bit         beat0_known [256];
  logic [7:0] entry_tag [$];
  int         entry_time [$];
  int         stamp_errors = 0;
  int         stamps_checked = 0;

  initial for (int t = 0; t < 256; t++) beat0_known[t] = 1'b0;

  always @(posedge tcam_clk) begin
    if (!tcam_rst) begin
      if (tcam_valid && tcam_first) begin
        beat0_now[tcam_cmd[67:60]] = int'(dut.now);
        beat0_known[tcam_cmd[67:60]] = 1'b1;
        beat0_known[8'(tcam_cmd[67:60] + 8'd128)] = 1'b0;
      end
      if (dut.tm_we && !dut.tm_wdata.no_response) begin
        entry_tag.push_back(dut.tm_wdata.tag[7:0]);
        entry_time.push_back(int'(dut.tm_wdata.issue_time));
      end
      while (entry_tag.size() != 0 && beat0_known[entry_tag[0]]) begin
        if (entry_time[0] != beat0_now[entry_tag[0]]) begin
          if (stamp_errors < 3)
            $display("  tag %h issue time %0d, beat 0 left at %0d", entry_tag[0], entry_time[0], beat0_now[entry_tag[0]]);
          stamp_errors++;
        end
        stamps_checked++;
        void'(entry_tag.pop_front());
        void'(entry_time.pop_front());
      end
    end
  end

  // FIRST BEAT 0 AFTER EVERY RISE OF THE RESET PIN
  // The pin and the command outputs each pass one more register on their way to the pins, so the distance
  // measured here is the distance at the pins.
  int   release_gaps [$];
  int   rise_cycle = 0;
  bit   rise_open = 1'b0;
  logic rst_n_before = 1'b0;

  always @(posedge tcam_clk) begin
    if (tcam_rst_n && !rst_n_before) begin
      rise_cycle = cycle;
      rise_open = 1'b1;
    end
    if (rise_open && tcam_valid && tcam_first) begin
      release_gaps.push_back(cycle - rise_cycle);
      rise_open = 1'b0;
    end
    rst_n_before = tcam_rst_n;
  end

  // TCAM RESET PIN
  // No beat may leave while the pin is asserted, and every command leaves as six beats in a row
  int beats_in_reset = 0;
  int cut_commands = 0;
  int beat_number = 6;

  always @(posedge tcam_clk) begin
    if (!tcam_rst) begin
      if (tcam_valid && !tcam_rst_n) beats_in_reset++;
      if (tcam_valid && tcam_first) begin
        if (beat_number != 6) cut_commands++;
        beat_number = 1;
      end else if (tcam_valid) begin
        if (beat_number >= 6) cut_commands++;
        beat_number++;
      end else if (beat_number != 6) begin
        cut_commands++;
        beat_number = 6;
      end
    end
  end

  // SEQUENCE
  int a;
  int b;
  int c;
  int next_ctx = 16;

  task automatic lanes(input int r0, s0, r1, s1, r2, s2, r3, s3);
    rq[0] = r0; sg[0] = s0;
    rq[1] = r1; sg[1] = s1;
    rq[2] = r2; sg[2] = s2;
    rq[3] = r3; sg[3] = s3;
    fl[0] = 0; fl[1] = 0; fl[2] = 0; fl[3] = 0;
  endtask

  initial begin
    int c0;
    int t0;
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    // Planted fault 2 makes a control output unknown for one cycle (seen only by a four-state simulator)
    if (plant == 2) begin
      fork
        begin
          #20us;
          force tcam_par = 3'bxxx;
          #10ns;
          release tcam_par;
        end
      join_none
    end
    // Planted fault 3 reads a row while a write to it waits in the response buffer's stage register
    if (plant == 3) begin
      fork
        begin
          logic [12:0] row;
          #20us;
          do @(negedge tcam_clk); while (!dut.rb_we);
          row = {dut.rb_wdata.link, dut.rb_wdata.context_id};
          #1ns;
          force dut.u_resp_buffer.re = 1'b1;
          force dut.u_resp_buffer.raddr = row;
          @(negedge tcam_clk) #1ns;
          release dut.u_resp_buffer.re;
          release dut.u_resp_buffer.raddr;
        end
      join_none
    end
    for (int l = 0; l < 2; l++) begin
      imm_head[l] = 0; imm_tail[l] = 0; slot_next[l] = 0; got_words[l] = 0;
      for (int x = 0; x < 4096; x++) begin
        ctx_gen[l][x] = 1'b0;
        ctx_owner[l][x] = -1;
      end
    end
    repeat (4) @(posedge core_clk);
    arst <= 1'b0;
    core_rst <= 1'b0;
    repeat (2) @(posedge tcam_clk);
    tcam_rst <= 1'b0;
    repeat (20) @(posedge tcam_clk);

    // NORMAL RESPONSES, EVERY LEGAL PLACEMENT, BOTH LINKS
    for (int lv = 1; lv < 16; lv++)
      for (int pp = 0; pp < 4; pp++) begin
        bit p01;
        bit p23;
        int rr [4];
        p01 = pp[0];
        p23 = pp[1];
        if ((p01 && lv[1:0] != 2'b11) || (p23 && lv[3:2] != 2'b11)) continue;
        for (int k = 0; k < 4; k++) rr[k] = -1;
        if (p01) begin
          new_request($urandom_range(0, 1), next_ctx++, 2, 1'b1, 1'b0, 1'b0, 1'b0, rr[0]);
          rr[1] = rr[0];
        end
        if (p23) begin
          new_request($urandom_range(0, 1), next_ctx++, 4, 1'b1, 1'b1, 1'b0, 1'b0, rr[2]);
          rr[3] = rr[2];
        end
        for (int k = 0; k < 4; k++)
          if (lv[k] && rr[k] < 0) new_request($urandom_range(0, 1), next_ctx++, 1, 1'b0, 1'b0, 1'b0, 1'b0, rr[k]);
        lanes(rr[0], p01 ? 0 : 0, rr[1], p01 ? 1 : 0, rr[2], p23 ? 2 : 0, rr[3], p23 ? 3 : 0);
        send_search();
        // The four-segment request of a pair23 placement still needs segments 0 and 1
        if (p23) begin
          lanes(rr[2], 0, rr[2], 1, -1, 0, -1, 0);
          send_search();
        end
      end
    wait_all(5000);

    // CASE 1: LANE LOST INSIDE A TAG, CONTEXT HOLDS AN OLD HIT OF THE SAME GENERATION
    // a (gen g) fills banks 0 and 1, b (gen !g) only bank 0, c (gen g) loses its lane 0 beat,
    // which carries segment 1. Only the in-order tracker can report bank 1 as TIMEOUT.
    new_request(0, 9, 2, 1'b0, 1'b0, 1'b0, 1'b0, a);
    lanes(a, 0, a, 1, -1, 0, -1, 0);
    send_search();
    wait_done(a, 2000);
    new_request(0, 9, 1, 1'b0, 1'b0, 1'b0, 1'b0, b);
    lanes(b, 0, -1, 0, -1, 0, -1, 0);
    send_search();
    wait_done(b, 2000);
    new_request(0, 9, 2, 1'b0, 1'b0, 1'b0, 1'b0, c);
    check(r_gen[c] == r_gen[a], "case 1 generations line up");
    lanes(c, 1, c, 0, -1, 0, -1, 0);
    fl[0] = 1;
    send_search();
    wait_done(c, 2000);

    // The same with the lost lane in bank 0, as the review states it
    new_request(1, 9, 2, 1'b0, 1'b0, 1'b0, 1'b0, a);
    lanes(a, 0, a, 1, -1, 0, -1, 0);
    fl[0] = 1;
    send_search();
    wait_done(a, 2000);

    // WHOLE TAG LOST, NEXT TAG ARRIVES
    new_request(0, 40, 2, 1'b0, 1'b0, 1'b0, 1'b0, a);
    new_request(1, 41, 2, 1'b1, 1'b0, 1'b0, 1'b0, b);
    new_request(0, 42, 1, 1'b0, 1'b0, 1'b0, 1'b0, c);
    lanes(b, 0, b, 1, a, 0, a, 1);
    fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
    send_search();
    lanes(c, 0, -1, 0, -1, 0, -1, 0);
    send_search();
    wait_all(2000);

    // LATE AND DUPLICATE BEATS, BAD PARITY, ERROR BIT
    new_request(0, 50, 3, 1'b0, 1'b0, 1'b0, 1'b0, a);
    new_request(1, 51, 2, 1'b0, 1'b0, 1'b0, 1'b0, b);
    new_request(1, 52, 4, 1'b1, 1'b1, 1'b0, 1'b0, c);
    lanes(a, 0, a, 1, a, 2, b, 0);
    fl[1] = 4; fl[2] = 3;
    send_search();
    lanes(b, 1, -1, 0, c, 2, c, 3);
    fl[0] = 2; fl[3] = 5;
    send_search();
    lanes(c, 0, c, 1, -1, 0, -1, 0);
    send_search();
    wait_all(2000);
    repeat (100) @(posedge tcam_clk);
    check(late_count == 16'd2, $sformatf("late and duplicate beats %0d, want 2", late_count));
    check(bad_parity_count == 16'd1, $sformatf("bad parity beats %0d, want 1", bad_parity_count));

    // TABLE WRITES, 80 AND 160 BITS, ONE WITH THE ERROR BIT, ONE LOST
    new_request(0, 60, 0, 1'b0, 1'b0, 1'b1, 1'b0, a);
    send_write(a, 0);
    new_request(1, 61, 0, 1'b0, 1'b0, 1'b1, 1'b1, b);
    send_write(b, 5);
    new_request(1, 62, 0, 1'b0, 1'b0, 1'b1, 1'b1, c);
    send_write(c, 1);
    new_request(0, 63, 1, 1'b0, 1'b0, 1'b0, 1'b0, a);
    lanes(a, 0, -1, 0, -1, 0, -1, 0);
    send_search();
    wait_all(2000);

    // TIMER: THE LAST BEAT OF THE LAST COMMAND NEVER COMES
    tcam_timeout <= 16'd100;
    repeat (400) @(posedge tcam_clk);
    new_request(0, 70, 2, 1'b0, 1'b0, 1'b0, 1'b0, a);
    lanes(a, 0, a, 1, -1, 0, -1, 0);
    fl[1] = 1;
    c0 = cycle;
    send_search();
    wait_done(a, 2000);
    t0 = result_cycle[a] - c0;
    check(t0 > 100 && t0 < 160, $sformatf("timeout result after %0d cycles", t0));
    tcam_timeout <= 16'd256;

    // BEAT FOR A TAG NEVER ISSUED
    @(posedge tcam_clk);
    u_tcam.sched[(u_tcam.cycle + 5) % 4096] = u_tcam.make_beat(8'(dut.next_tag + 8'd40), 0, 1'b1, 24'd5, 1'b0, 1'b0);
    u_tcam.sched_valid[(u_tcam.cycle + 5) % 4096] = 1'b1;
    repeat (20) @(posedge tcam_clk);
    check(unexpected_count == 16'd1, $sformatf("unexpected beats %0d, want 1", unexpected_count));

    // STALE EPOCH: LINK 0 LOST WHILE ITS REQUEST IS IN FLIGHT
    new_request(0, 80, 2, 1'b0, 1'b0, 1'b0, 1'b0, a);
    new_request(1, 81, 2, 1'b0, 1'b0, 1'b0, 1'b0, b);
    lanes(a, 0, a, 1, b, 0, b, 1);
    send_search();
    epoch_core[0] <= epoch_core[0] + 3'd1;
    wait_all(2000);

    // FAULTY BEATS IN EVERY LANE OF FULL COMMANDS, BACK TO BACK
    // The tracker skips, discards or times out lanes while the following beats keep coming
    for (int k = 0; k < 4; k++) begin
      int q [12];
      for (int i = 0; i < 12; i++) new_request(i % 2, 500 + 12 * k + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      for (int c = 0; c < 3; c++) begin
        lanes(q[4*c], 0, q[4*c+1], 0, q[4*c+2], 0, q[4*c+3], 0);
        if (c == 0) fl[k] = 1;
        if (c == 1) fl[(k + 1) % 4] = 2;
        if (c == 2) fl[(k + 2) % 4] = 3;
        send_search();
      end
      wait_all(3000);
    end

    // FULL RATE, FOUR LANES PER COMMAND, BOTH LINKS
    // Every request is stored first, so the descriptors then arrive faster than commands can leave
    begin
      int x [40];
      int y [40];
      int timeouts_before;
      int late_before;
      for (int i = 0; i < 40; i++) begin
        new_request(i % 2, 200 + i, 2, 1'b0, 1'b0, 1'b0, 1'b0, x[i]);
        new_request((i + 1) % 2, 300 + i, 2, 1'b1, 1'b0, 1'b0, 1'b0, y[i]);
      end
      timeouts_before = timeout_count;
      late_before = late_count;
      min_spacing = 1000;
      for (int i = 0; i < 40; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        send_search();
      end
      wait_all(5000);
      check(min_spacing == 6, $sformatf("beat 0 spacing %0d, want 6", min_spacing));
      check(timeout_count == 16'(timeouts_before) && late_count == 16'(late_before),
            "no timeout or late beat at full rate");
    end

    // 160-BIT KEYS WITH ONE HALF LOST, WITH BAD PARITY, LATE, WITH THE ERROR BIT OR UNCORRECTABLE IN THE TAG MAP
    for (int h = 0; h < 2; h++)
      for (int f = 0; f < 5; f++) begin
        new_request(h, 600 + 8 * h + f, 2, 1'b1, 1'b0, 1'b0, 1'b0, a);
        new_request(1 - h, 620 + 8 * h + f, 1, 1'b0, 1'b0, 1'b0, 1'b0, b);
        lanes(a, 0, a, 1, b, 0, -1, 0);
        case (f)
          0: fl[h] = 1;
          1: fl[h] = 2;
          2: fl[h] = 4;
          3: fl[h] = 5;
          default: begin
            fl[h] = 6;
            tm_upset[h][600 + 8 * h + f][h] = 1;
          end
        endcase
        send_search();
      end
    wait_all(5000);
    repeat (600) @(posedge tcam_clk);

    // UNCORRECTABLE TAG MAP WORDS
    // An entry with a double error ends its lane with ECC_ERROR from the name word, and the beat that still
    // comes is counted late. A name word alone with a double error changes nothing.
    begin
      int q [8];
      int late_before;
      int unexpected_before;
      int uncorr_before;
      late_before = late_count;
      unexpected_before = unexpected_count;
      uncorr_before = ram_uncorr_count[4];
      for (int i = 0; i < 8; i++) new_request(i % 2, 700 + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      tm_upset[r_link[q[1]]][r_ctx[q[1]]][0] = 1;
      tm_upset[r_link[q[2]]][r_ctx[q[2]]][0] = 2;
      lanes(q[0], 0, q[1], 0, q[2], 0, q[3], 0);
      fl[1] = 6;
      send_search();
      tm_upset[r_link[q[4]]][r_ctx[q[4]]][0] = 1;
      lanes(q[4], 0, -1, 0, -1, 0, -1, 0);
      fl[0] = 6;
      send_search();
      lanes(q[5], 0, q[6], 0, q[7], 0, -1, 0);
      send_search();
      wait_all(3000);
      repeat (100) @(posedge tcam_clk);
      check(late_count == 16'(late_before + 2), $sformatf("late beats after tag map errors %0d, want %0d",
                                                           late_count, late_before + 2));
      check(unexpected_count == 16'(unexpected_before), "no lane dropped for a single bad tag map word");
      check(ram_uncorr_count[4] >= 16'(uncorr_before + 3), "tag map uncorrectable words counted");

      // Both words of one lane bad: the request cannot be named, so its lane is dropped and counted
      new_request(0, 710, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[0]);
      new_request(1, 711, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[1]);
      tm_upset[0][710][0] = 3;
      lanes(q[0], 0, q[1], 0, -1, 0, -1, 0);
      send_search();
      wait_done(q[1], 2000);
      repeat (200) @(posedge tcam_clk);
      check(!r_done[q[0]], "request with both tag map words bad gets no result");
      check(unexpected_count == 16'(unexpected_before + 1), "lane with both tag map words bad counted");
      r_wait[q[0]] = 1'b0;
      ctx_owner[0][710] = -1;
      lost_count++;
    end

    // RESPONSES THAT NEVER COME, BAD PARITY AND A BEAT PAST THE TIMEOUT, EACH IN THE LAST COMMAND
    // Only the timer can end these lanes, and the traffic after them must come back untouched
    tcam_timeout <= 16'd100;
    repeat (300) @(posedge tcam_clk);
    for (int k = 0; k < 3; k++) begin
      int q [8];
      int late_before;
      late_before = late_count;
      for (int i = 0; i < 8; i++) new_request(i % 2, 720 + 8 * k + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      lanes(q[0], 0, q[1], 0, q[2], 0, q[3], 0);
      if (k == 0) begin
        fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
      end else if (k == 1) begin
        fl[2] = 2;
      end else begin
        fl[1] = 4;
        u_tcam.late_delay = 300;
      end
      send_search();
      for (int i = 0; i < 4; i++) wait_done(q[i], 2000);
      repeat (400) @(posedge tcam_clk);
      u_tcam.late_delay = 40;
      if (k == 2) check(late_count == 16'(late_before + 1), "beat past the timeout counted late");
      lanes(q[4], 0, q[5], 0, q[6], 0, q[7], 0);
      send_search();
      wait_all(2000);
    end
    tcam_timeout <= 16'd256;

    // ONE-SEGMENT BURST AT THE ADMISSION LIMIT ON ONE LINK
    // Thirteen full commands of link 0 complete faster than its emitter writes them, and the completion
    // queue must take them all without holding the tracker back, so link 1's result is not delayed
    begin
      int q [52];
      int other;
      int c1;
      for (int i = 0; i < 52; i++) new_request(0, 800 + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      new_request(1, 900, 1, 1'b0, 1'b0, 1'b0, 1'b0, other);
      not_ready_cycles = 0;
      for (int c = 0; c < 13; c++) begin
        lanes(q[4*c], 0, q[4*c+1], 0, q[4*c+2], 0, q[4*c+3], 0);
        send_search();
      end
      lanes(other, 0, -1, 0, -1, 0, -1, 0);
      send_search();
      while (u_tcam.commands != cmd_count) @(posedge tcam_clk);
      c1 = cycle;
      wait_all(5000);
      check(not_ready_cycles == 0, $sformatf("tracker held back for %0d cycles by a one-link burst",
                                             not_ready_cycles));
      check(result_cycle[other] - c1 < 50, $sformatf("link 1 result %0d cycles after its command reached the TCAM",
                                                     result_cycle[other] - c1));
    end

    // ONE-SEGMENT SEARCHES AT LINE RATE ON ONE LINK WITH A BURST AT THE ADMISSION LIMIT
    // Four results every 16 cycles are 100 M words/s. The burst of 13 full commands leaves a backlog in
    // link 0's completion queue, which must drain while the line-rate traffic goes on.
    begin
      int q [228];
      int peak;
      int late_low;
      for (int i = 0; i < 228; i++) new_request(0, 1100 + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      not_ready_cycles = 0;
      peak = 0;
      late_low = 64;
      for (int c = 0; c < 57; c++) begin
        int start;
        start = cycle;
        if (c == 10) begin
          for (int b = 0; b < 13; b++) begin
            lanes(q[4 * (44 + b)], 0, q[4 * (44 + b) + 1], 0, q[4 * (44 + b) + 2], 0, q[4 * (44 + b) + 3], 0);
            send_search();
          end
        end
        lanes(q[4 * c], 0, q[4 * c + 1], 0, q[4 * c + 2], 0, q[4 * c + 3], 0);
        if (c < 44) send_search();
        while (cycle - start < 16) begin
          @(posedge tcam_clk);
          if (int'(dut.u_splitter.cq_level[0]) > peak) peak = int'(dut.u_splitter.cq_level[0]);
          if (c >= 34 && c < 44 && int'(dut.u_splitter.cq_level[0]) < late_low)
            late_low = int'(dut.u_splitter.cq_level[0]);
        end
      end
      wait_all(5000);
      $display("line rate with a burst: completion queue peak %0d, lowest level in the last 10 commands %0d",
               peak, late_low);
      check(not_ready_cycles == 0, $sformatf("tracker held back for %0d cycles at line rate", not_ready_cycles));
      check(late_low <= 2, $sformatf("completion queue still holds %0d entries 24 commands after the burst",
                                     late_low));
    end

    // CONTROL.tcam_reset SET AT EVERY POINT OF A COMMAND
    // The command in progress leaves whole before the pin is asserted, and the next one waits for the release
    for (int offset = 0; offset < 24; offset++) begin
      int q [4];
      int low_cycles;
      for (int i = 0; i < 4; i++) new_request(i % 2, 950 + 4 * (offset % 8) + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      lanes(q[0], 0, q[1], 0, -1, 0, -1, 0);
      send_search();
      lanes(q[2], 0, q[3], 0, -1, 0, -1, 0);
      send_search();
      repeat (offset) @(posedge tcam_clk);
      tcam_hold <= 1'b1;
      low_cycles = 0;
      repeat (60) begin
        @(posedge tcam_clk);
        if (!tcam_rst_n) low_cycles++;
      end
      check(low_cycles > 20, $sformatf("reset pin asserted for %0d of 60 cycles of CONTROL.tcam_reset", low_cycles));
      tcam_hold <= 1'b0;
      wait_all(3000);
    end
    // EIGHT LOSSES OF LINK 0 WHILE ITS REQUESTS WAIT FOR THE PINS
    // The epoch comes round to its value at admission, so only the marks keep those requests stale: the rest of
    // a request whose first part left before the hold, a command waiting in the FIFO, and the rest of a request
    // split over that command and the next. Link 0 requests admitted after the losses and link 1's requests
    // complete normally.
    for (int w = 0; w < 2; w++) begin
      int p;
      int q;
      int s;
      int v;
      if (w == 0) begin
        new_request(0, 1400, 2, 1'b0, 1'b0, 1'b0, 1'b0, s);
        new_request(1, 1401, 1, 1'b0, 1'b0, 1'b0, 1'b0, q);
        lanes(s, 0, q, 0, -1, 0, -1, 0);
        send_search();
        repeat (200) @(posedge tcam_clk);
        tcam_hold <= 1'b1;
        repeat (40) @(posedge tcam_clk);
        p = s;
      end else begin
        tcam_hold <= 1'b1;
        repeat (40) @(posedge tcam_clk);
        new_request(0, 1402, 2, 1'b0, 1'b0, 1'b0, 1'b0, p);
        new_request(0, 1403, 2, 1'b0, 1'b0, 1'b0, 1'b0, s);
        new_request(1, 1404, 1, 1'b0, 1'b0, 1'b0, 1'b0, q);
        lanes(p, 0, p, 1, q, 0, s, 0);
        send_search();
      end
      for (int i = 0; i < 8; i++) lose_link(0);
      check(epoch_core[0] == r_epoch[p], "epoch back at its value on admission");
      new_request(0, 1405 + w, 1, 1'b0, 1'b0, 1'b0, 1'b0, v);
      lanes(s, 1, v, 0, -1, 0, -1, 0);
      send_search();
      repeat (40) @(posedge tcam_clk);
      tcam_hold <= 1'b0;
      wait_all(4000);
    end

    // RELEASES HELD BACK BY THE ALLOCATOR
    // With link 0's release FIFO full, every release waits in the skid queue, and frames must stop while a start
    // could still overflow it. The six descriptors fit the descriptor FIFO, and a release lost to an overflow
    // shows in the release count below.
    begin
      int q [24];
      int base;
      int held;
      base = cmd_count;
      for (int i = 0; i < 24; i++) new_request(0, 1500 + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      // Driven between the edges, so the release monitor and the skid queue see the same level
      @(posedge tcam_clk) #1ns rel_full = 2'b01;
      for (int c = 0; c < 6; c++) begin
        lanes(q[4*c], 0, q[4*c+1], 0, q[4*c+2], 0, q[4*c+3], 0);
        send_search();
      end
      repeat (200) @(posedge tcam_clk);
      held = u_tcam.commands - base;
      check(held >= 2 && held <= 4, $sformatf("%0d of 6 commands left while releases were held, want 2 to 4", held));
      @(posedge tcam_clk) #1ns rel_full = 2'b00;
      wait_all(3000);
    end

    // LANE FIELDS OF FAILED LANES
    // A search lane whose beat has the error bit reports no hit and index 0, even when the beat carries a hit,
    // and a write acknowledgement keeps its index only with status OK or TCAM_ERROR
    begin
      int q;
      int w [2];
      new_request(0, 1600, 1, 1'b0, 1'b0, 1'b0, 1'b0, q);
      r_key[q][0][3:0] = 4'h0;
      write_key(0, r_slot[q] * 4, r_key[q][0]);
      lanes(q, 0, -1, 0, -1, 0, -1, 0);
      fl[0] = 5;
      send_search();
      wait_done(q, 2000);
      check(u_tcam.lookup(r_db[q][0], {r_key[q][0], 80'd0}) >> 24 == 25'd1, "error beat carries a hit");
      check(r_field[q][0] == {LS_TCAM_ERROR, 25'd0}, $sformatf("search lane with the error bit: field %h", r_field[q][0]));

      tcam_timeout <= 16'd40;
      repeat (300) @(posedge tcam_clk);
      new_request(1, 1601, 0, 1'b0, 1'b0, 1'b1, 1'b0, w[0]);
      send_write(w[0], 1);
      new_request(0, 1602, 0, 1'b0, 1'b0, 1'b1, 1'b1, w[1]);
      send_write(w[1], 5);
      wait_all(2000);
      check(r_field[w[0]][0] == {LS_TIMEOUT, 25'd0}, $sformatf("lost write: field %h", r_field[w[0]][0]));
      check(r_field[w[1]][0] == {LS_TCAM_ERROR, 1'b0, r_index[w[1]]},
            $sformatf("write with the error bit: field %h", r_field[w[1]][0]));
    end

    // TCAM_TIMEOUT AT ITS LOWEST, TCAM_LATENCY + 8
    // A write ages from its beat 0 like a search, so a four-lane search and a write answered after the latency
    // both complete OK. The unit sees a beat four cycles sooner than the device pins would, so the second
    // round, with 37 cycles, stands for a latency of 32 at the pins with a cycle to spare.
    for (int round = 0; round < 2; round++) begin
      int q [5];
      u_tcam.latency = round == 0 ? 32 : 37;
      for (int i = 0; i < 4; i++) new_request(i % 2, 1610 + 8 * round + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      new_request(1, 1614 + 8 * round, 0, 1'b0, 1'b0, 1'b1, 1'b0, q[4]);
      lanes(q[0], 0, q[1], 0, q[2], 0, q[3], 0);
      send_search();
      send_write(q[4], 0);
      wait_all(2000);
      for (int i = 0; i < 5; i++)
        check(r_field[q[i]][0][27:25] == LS_OK, $sformatf("latency %0d, TCAM_TIMEOUT 40: request %0d lane status %0d",
                                                          u_tcam.latency, i, r_field[q[i]][0][27:25]));
    end
    u_tcam.latency = 16;

    // TIMEOUT RULE
    // A lone lane and a four-lane command without beats, TCAM_TIMEOUT 40. The tracker's write of TIMEOUT for the
    // first lane leaves it 50 cycles after beat 0 left the unit, and each further lane of the command one cycle
    // later.
    begin
      int q [5];
      int first_write;
      for (int c = 0; c < 2; c++) begin
        int base;
        for (int i = c; i < (c == 0 ? 1 : 5); i++) new_request(i % 2, 1630 + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
        if (c == 0) lanes(q[0], 0, -1, 0, -1, 0, -1, 0);
        else        lanes(q[1], 0, q[2], 0, q[3], 0, q[4], 0);
        fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
        timeout_at.delete();
        base = beat0_seen;
        send_search();
        wait_all(2000);
        check(timeout_at.size() == (c == 0 ? 1 : 4), $sformatf("%0d timeout writes", timeout_at.size()));
        for (int k = 0; k < timeout_at.size(); k++) begin
          $display("timeout rule: lane %0d of %0d written %0d cycles after beat 0", k, c == 0 ? 1 : 4,
                   timeout_at[k] - beat0_at[base % 4096]);
          check(timeout_at[k] - beat0_at[base % 4096] == 50 + k,
                $sformatf("TIMEOUT of lane %0d %0d cycles after beat 0, want %0d", k,
                          timeout_at[k] - beat0_at[base % 4096], 50 + k));
        end
      end
    end
    tcam_timeout <= 16'd256;
    repeat (300) @(posedge tcam_clk);

    // FIRST COMMAND AFTER CONTROL.tcam_reset IS CLEARED
    // Three searches wait through the hold, and the bit is cleared at every phase of the frame logic
    for (int offset = 0; offset < 8; offset++) begin
      int q [3];
      int gaps_before;
      tcam_hold <= 1'b1;
      for (int i = 0; i < 3; i++) new_request(i % 2, 1640 + 4 * offset + i, 1, 1'b0, 1'b0, 1'b0, 1'b0, q[i]);
      repeat (40) @(posedge tcam_clk);
      for (int i = 0; i < 3; i++) begin
        lanes(q[i], 0, -1, 0, -1, 0, -1, 0);
        send_search();
      end
      repeat (10 + offset) @(posedge tcam_clk);
      check(!tcam_rst_n, "reset pin asserted under the hold");
      gaps_before = release_gaps.size();
      tcam_hold <= 1'b0;
      wait_all(3000);
      check(release_gaps.size() == gaps_before + 1 && release_gaps[gaps_before] >= 7,
            $sformatf("first beat 0 %0d cycles after the reset pin rose, want 7 or more",
                      release_gaps.size() > gaps_before ? release_gaps[gaps_before] : -1));
    end

    // COMMANDS LOST AT FULL RATE
    // Two of sixty four-lane commands lose all their beats, as when the TCAM drops a command with bad command
    // parity. Only their lanes time out, and no beat that came in time is discarded.
    begin
      int x [60];
      int y [60];
      int timeouts_before;
      int overflow_before;
      for (int i = 0; i < 60; i++) begin
        new_request(i % 2, 2000 + i, 2, 1'b0, 1'b0, 1'b0, 1'b0, x[i]);
        new_request((i + 1) % 2, 2100 + i, 2, 1'b1, 1'b0, 1'b0, 1'b0, y[i]);
      end
      timeouts_before = timeout_count;
      overflow_before = overflow_count;
      for (int i = 0; i < 60; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        if (i == 10 || i == 30) begin
          fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
        end
        send_search();
      end
      wait_all(8000);
      check(overflow_count == 16'(overflow_before), $sformatf("%0d beats discarded from the full beat queue",
                                                             overflow_count - overflow_before));
      check(timeout_count == 16'(timeouts_before + 8), $sformatf("%0d lanes timed out, want 8",
                                                                timeout_count - timeouts_before));
    end

    // DUPLICATE BEATS AT FULL RATE
    // Every other four-lane command brings one duplicate beat, one extra beat per twelve cycles
    begin
      int x [60];
      int y [60];
      int late_before;
      int overflow_before;
      for (int i = 0; i < 60; i++) begin
        new_request(i % 2, 2400 + i, 2, 1'b0, 1'b0, 1'b0, 1'b0, x[i]);
        new_request((i + 1) % 2, 2500 + i, 2, 1'b1, 1'b0, 1'b0, 1'b0, y[i]);
      end
      late_before = late_count;
      overflow_before = overflow_count;
      for (int i = 0; i < 60; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        if (i % 2 == 0) fl[(i / 2) % 4] = 3;
        send_search();
      end
      wait_all(8000);
      repeat (100) @(posedge tcam_clk);
      check(overflow_count == 16'(overflow_before), $sformatf("%0d beats discarded from the full beat queue",
                                                             overflow_count - overflow_before));
      check(late_count == 16'(late_before + 30), $sformatf("%0d duplicates counted, want 30", late_count - late_before));
    end

    // EVERY BEAT LOST FOR 3.6 us AT FULL RATE
    // The lanes must time out as fast as their commands were issued, so every result leaves soon after
    // TCAM_TIMEOUT
    tcam_timeout <= 16'd100;
    repeat (300) @(posedge tcam_clk);
    begin
      int x [60];
      int y [60];
      int base;
      int worst;
      for (int i = 0; i < 60; i++) begin
        new_request(i % 2, 2200 + i, 2, 1'b0, 1'b0, 1'b0, 1'b0, x[i]);
        new_request((i + 1) % 2, 2300 + i, 2, 1'b1, 1'b0, 1'b0, 1'b0, y[i]);
      end
      timeout_at.delete();
      base = beat0_seen;
      for (int i = 0; i < 60; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
        send_search();
      end
      wait_all(8000);
      // Each lane's TIMEOUT leaves the tracker within eight cycles of the rule above, however many commands
      // came before
      worst = 0;
      for (int k = 0; k < timeout_at.size(); k++)
        if (timeout_at[k] - beat0_at[(base + k / 4) % 4096] - (k % 4) > worst)
          worst = timeout_at[k] - beat0_at[(base + k / 4) % 4096] - (k % 4);
      $display("every beat lost: latest TIMEOUT write %0d cycles after its beat 0 less its lane number", worst);
      check(timeout_at.size() == 240 && worst >= 110 && worst <= 118,
            $sformatf("%0d TIMEOUT writes, the latest %0d cycles after beat 0 less the lane, want 240 and 110 to 118",
                      timeout_at.size(), worst));
      worst = 0;
      for (int i = 0; i < 60; i++) begin
        int issued;
        issued = beat0_at[r_cmd[x[i]][0] % 4096];
        if (result_cycle[x[i]] - issued > worst) worst = result_cycle[x[i]] - issued;
        if (result_cycle[y[i]] - issued > worst) worst = result_cycle[y[i]] - issued;
      end
      $display("every beat lost: latest result %0d cycles after its beat 0, TCAM_TIMEOUT 100", worst);
      check(worst <= 140, $sformatf("result %0d cycles after its beat 0 with TCAM_TIMEOUT 100", worst));
    end

    // HOLD ENDING AS THE LANES IT LEFT TIME OUT
    // Latency 64, TCAM_TIMEOUT 720. Thirty commands get no beats, as the TCAM held in reset loses them, and the
    // first beats after the hold come as the last of their lanes time out. Every later lane is answered.
    u_tcam.latency = 64;
    tcam_timeout <= 16'd720;
    repeat (300) @(posedge tcam_clk);
    begin
      int x [70];
      int y [70];
      int last;
      int timeouts_before;
      int overflow_before;
      for (int i = 0; i < 70; i++) begin
        new_request(i % 2, 2600 + i, 2, 1'b0, 1'b0, 1'b0, 1'b0, x[i]);
        new_request((i + 1) % 2, 2700 + i, 2, 1'b1, 1'b0, 1'b0, 1'b0, y[i]);
      end
      timeouts_before = timeout_count;
      overflow_before = overflow_count;
      for (int i = 0; i < 30; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        fl[0] = 1; fl[1] = 1; fl[2] = 1; fl[3] = 1;
        send_search();
      end
      while (beat0_seen != cmd_count) @(posedge tcam_clk);
      last = beat0_at[(cmd_count - 1) % 4096];
      tcam_hold <= 1'b1;
      while (cycle < last + 720 - 64 - 8) @(posedge tcam_clk);
      tcam_hold <= 1'b0;
      for (int i = 30; i < 70; i++) begin
        lanes(y[i], 0, y[i], 1, x[i], 0, x[i], 1);
        send_search();
      end
      wait_all(8000);
      check(overflow_count == 16'(overflow_before), $sformatf("%0d beats discarded from the full beat queue",
                                                             overflow_count - overflow_before));
      check(timeout_count == 16'(timeouts_before + 120), $sformatf("%0d lanes timed out, want 120",
                                                                  timeout_count - timeouts_before));
    end
    u_tcam.latency = 16;
    tcam_timeout <= 16'd256;
    repeat (300) @(posedge tcam_clk);

    check(stamp_errors == 0 && stamps_checked > 1000,
          $sformatf("%0d of %0d lanes carry an issue time other than their beat 0", stamp_errors, stamps_checked));
    foreach (release_gaps[i])
      check(release_gaps[i] >= 7, $sformatf("first beat 0 %0d cycles after a rise of the reset pin", release_gaps[i]));

    check(beats_in_reset == 0, $sformatf("%0d command beats left with the reset pin asserted", beats_in_reset));
    check(cut_commands == 0, $sformatf("%0d commands left cut short", cut_commands));

    repeat (50) @(posedge tcam_clk);
    check(u_tcam.cmd_errors == 0, "TCAM saw no command error");
    check(u_tcam.commands == cmd_count, $sformatf("TCAM commands %0d, want %0d", u_tcam.commands, cmd_count));
    // Each tracker copy keeps a three-bit Gray count, which is the Gray code of the count modulo eight
    for (int k = 0; k < 3; k++)
      check(credit_gray_copy[k] == (3'(cmd_count) ^ (3'(cmd_count) >> 1)), $sformatf("credit count of copy %0d", k));
    check(release_seen == release_expected, $sformatf("slot releases %0d, want %0d", release_seen, release_expected));
    check(retire_seen == r_count - lost_count, $sformatf("retires %0d, want %0d", retire_seen, r_count - lost_count));
    check(overflow_count == 16'd0, "no beat queue overflow");
    check(mismatch_count == '0, "no voter mismatch");
    check(unknown_cycles == 0, $sformatf("%0d cycles with an unknown control output", unknown_cycles));
    check(row_races == 0, $sformatf("%0d response buffer reads with a write to their row in flight", row_races));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
