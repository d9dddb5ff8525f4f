// Unit testbench of the result splitter and the banked response buffer.
`timescale 1ns/1ps
module tb_splitter;
  import kt_pkg::*;
  import tcam_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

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

  // DUT
  logic                   cmp_valid = 1'b0;
  completion_t            cmp_data = '0;
  logic [1:0]             cmp_pairs = 2'b00;
  logic                   cmp_parity = 1'b0;
  int                     parity_drops [2] = '{0, 0};   // bad completions that may leave one grant on an empty queue
  logic                   cmp_ready;
  immediate_t [1:0]       imm_rdata;
  logic [1:0]             imm_empty;
  logic [1:0]             imm_rerr = '0;
  logic [1:0]             imm_re;
  logic [1:0][2:0]        epoch = '0;
  logic [1:0]             tx_down = '0;
  logic                   rb_re;
  logic [12:0]            rb_raddr;
  resp_word_t [3:0]       rb_rdata;
  logic [3:0]             rb_runcorr;
  logic [1:0]             ret_we;
  logic [11:0]            ret_wdata;
  logic [1:0]             ret_full;
  logic [1:0]             res_we;
  logic [1:0][41:0]       res_wdata;
  logic [1:0]             res_wcommit;
  logic [1:0][11:0]       res_wlevel;
  logic [1:0]             res_full = '0;
  logic [1:0][15:0]       drop_count;
  logic [15:0]            input_error_count;

  logic                   rb_we = 1'b0;
  rb_write_t              rb_wdata = '0;

  tcam_splitter dut (
    .clk(clk), .rst(rst),
    .cmp_valid(cmp_valid), .cmp_data(cmp_data), .cmp_pairs(cmp_pairs), .cmp_parity(cmp_parity), .cmp_ready(cmp_ready),
    .imm_rdata(imm_rdata), .imm_empty(imm_empty), .imm_rerr(imm_rerr), .imm_re(imm_re),
    .epoch(epoch), .tx_down(tx_down),
    .rb_re(rb_re), .rb_raddr(rb_raddr), .rb_rdata(rb_rdata), .rb_runcorr(rb_runcorr),
    .ret_we(ret_we), .ret_wdata(ret_wdata), .ret_full(ret_full),
    .res_we(res_we), .res_wdata(res_wdata), .res_wcommit(res_wcommit), .res_wlevel(res_wlevel),
    .res_full(res_full), .drop_count(drop_count), .input_error_count(input_error_count)
  );

  tcam_resp_buffer u_rb (
    .clk(clk), .rst(rst), .scrub_interval(24'd0),
    .we(rb_we), .wdata(rb_wdata), .wparity(^{1'b1, rb_wdata}), .write_bad(),
    .re(rb_re), .raddr(rb_raddr), .rdata(rb_rdata), .rvalid(), .rcorr(), .runcorr(rb_runcorr),
    .corr_count(), .uncorr_count()
  );

  // RETIRE FIFOS
  // The FIFO and its full flag are built as in req_core, and the core side reads them on a clock of its own
  // that a case can stop.
  logic       core_clk = 1'b0;
  logic [1:0] ret_stall = '0;
  int         ret_read [2];

  always #6.667 core_clk = !core_clk;

  for (genvar l = 0; l < 2; l++) begin : g_ret
    logic        we_q;
    logic        fifo_full;
    logic [4:0]  wlevel;
    logic        empty;
    logic [11:0] rdata;
    logic        re;

    logic        level_high_q;

    always_ff @(posedge clk) begin
      if (rst) we_q <= 1'b0;
      else     we_q <= ret_we[l] && !ret_full[l];
      level_high_q <= wlevel >= 5'd14;
    end

    // Planted fault 2 leaves out the word on its way, and the retire gate check must catch it
    assign ret_full[l] = fifo_full || (plant != 2 && we_q && level_high_q);

    async_fifo #(.DW(12), .AW(4), .STRICT_DECODE(1'b1)) u_fifo (
      .wclk(clk), .wrst_dev(rst), .w_frozen(1'b0), .we(we_q), .wdata(12'd0), .wcommit(we_q),
      .full(fifo_full), .wlevel(wlevel), .w_flush(1'b0),
      .rclk(core_clk), .rrst_dev(rst), .r_frozen(1'b0), .re(re), .rdata(rdata), .empty(empty), .rerr(),
      .r_flush(1'b0)
    );

    assign re = !empty && !ret_stall[l];
    always @(posedge core_clk) if (re) ret_read[l]++;
  end

  // IMMEDIATE RESULT SOURCES
  immediate_t  imm_q [32];
  int         imm_head [2];
  int         imm_tail [2];

  for (genvar l = 0; l < 2; l++) begin : g_imm
    assign imm_empty[l] = imm_head[l] == imm_tail[l];
    immediate_t head_word;
    always @* head_word = imm_q[16 * l + imm_head[l] % 16];
    assign imm_rdata[l] = head_word;
    always @(posedge clk) if (imm_re[l] && !imm_empty[l]) imm_head[l] <= imm_head[l] + 1;
  end

  // RESULT FIFO STAND-IN
  int extra_level [2];
  int level [2];
  assign res_wlevel[0] = 12'(extra_level[0]);
  assign res_wlevel[1] = 12'(extra_level[1]);

  // CRC-16/CCITT-FALSE, BIT BY BIT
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

  // EXPECTED PACKETS
  logic [159:0] exp_bits  [2][64];
  int           exp_words [2][64];
  logic         exp_is_cmp [2][64];
  int           exp_head  [2];
  int           exp_tail  [2];
  int           retire_seen [2];
  int           retire_expected [2];
  logic [11:0]  retire_ctx [2][64];

  task automatic expect_packet(input int l, input logic [19:0] header, input logic [111:0] f, input int nf);
    logic [159:0] v;
    int nbits;
    int words;
    v = '0;
    v[159 -: 20] = header;
    for (int i = 0; i < nf; i++) v[139 - 28*i -: 28] = f[111 - 28*i -: 28];
    nbits = 20 + 28 * nf;
    v[159 - nbits -: 16] = crc16(v, nbits);
    words = (nbits + 16 + 19) / 20;
    exp_bits[l][exp_tail[l] % 64]  = v;
    exp_is_cmp[l][exp_tail[l] % 64] = nf != 0;
    exp_words[l][exp_tail[l] % 64] = words;
    exp_tail[l]++;
  endtask

  // PACKET MONITOR
  logic [159:0] got_bits  [2];
  int           got_words [2];
  int           packets   [2];
  int           first_word_cycle [2];
  int           cycle = 0;
  int           cmp_started [2];
  int           imm_flushed_grants = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Full guards of the small FIFOs, never met by a write
  for (genvar l = 0; l < 2; l++) begin : g_guard
    always @(negedge clk) begin
      if (!rst && dut.g_cq[l].u_cq.we && dut.g_cq[l].u_cq.full)
        check(0, $sformatf("link %0d completion queue refused a write", l));
      if (!rst && dut.g_emit[l].u_stage.we && dut.g_emit[l].u_stage.full)
        check(0, $sformatf("link %0d staging entry refused a packet", l));
    end
  end

  // Sampled on the rising edge, after a flush on the falling edge has emptied the FIFO
  always @(posedge clk) if (!rst && dut.grant_imm[0] && imm_empty[0]) imm_flushed_grants++;

  always @(negedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        if (ret_we[l]) begin
          check(!ret_full[l], $sformatf("link %0d retire %0d refused by the full retire FIFO", l, retire_seen[l]));
          check(ret_wdata == retire_ctx[l][retire_seen[l] % 64],
                $sformatf("link %0d retire %0d context %0d", l, retire_seen[l], ret_wdata));
          retire_seen[l]++;
        end

        // Registered grants
        // A completion with bad parity is dropped inside the queue after the grant may have counted it
        if (dut.grant_cq[l] && dut.cq_empty[l]) begin
          if (parity_drops[l] > 0) parity_drops[l]--;
          else check(0, $sformatf("link %0d completion granted from an empty queue", l));
        end
        if ((dut.grant_cq[l] || dut.grant_imm[l]) && (dut.phase != 1'(l) || dut.inflight[l] >= 3'd5))
          check(0, $sformatf("link %0d granted outside its slot or with five packets in flight", l));
        if (res_we[l]) begin
          logic [41:0] wd;
          wd = res_wdata[l];
          if (wd[41]) begin
            check(got_words[l] == 0, $sformatf("link %0d first flag inside a packet", l));
            got_words[l] = 0;
            got_bits[l] = '0;
            if (exp_is_cmp[l][exp_head[l] % 64]) begin
              cmp_started[l]++;
              check(retire_seen[l] >= cmp_started[l], $sformatf("link %0d retire ahead of the result", l));
            end
          end
          got_bits[l][159 - 20*got_words[l] -: 20] = wd[39:20];
          got_words[l]++;
          if (wd[40]) begin
            got_bits[l][159 - 20*got_words[l] -: 20] = wd[19:0];
            got_words[l]++;
          end
          if (res_wcommit[l]) begin
            logic [159:0] want;
            want = exp_bits[l][exp_head[l] % 64];
            if (plant == 1 && packets[l] == 2) want[150] = !want[150];
            check(exp_head[l] != exp_tail[l], $sformatf("link %0d unexpected packet", l));
            check(got_words[l] == exp_words[l][exp_head[l] % 64] &&
                  got_bits[l] == want, $sformatf("link %0d packet %0d", l, packets[l]));
            if (got_bits[l] != want)
              $display("  got  %h (%0d words)\n  want %h (%0d words)", got_bits[l], got_words[l],
                       want, exp_words[l][exp_head[l] % 64]);
            exp_head[l]++;
            packets[l]++;
            got_words[l] = 0;
          end
        end
      end
    end
  end

  // DRIVERS
  task automatic rb_write(input int l, input int ctx, input int bank, input resp_word_t w);
    @(posedge clk);
    rb_we <= 1'b1;
    rb_wdata.link       <= 1'(l);
    rb_wdata.context_id <= 12'(ctx);
    rb_wdata.bank       <= 2'(bank);
    rb_wdata.word       <= w;
    @(posedge clk);
    rb_we <= 1'b0;
    // The word passes the buffer's stage register and the bank's own write register, and an injected error
    // must follow that write
    repeat (2) @(posedge clk);
    #1;
  endtask

  logic [1:0] req_pairs = 2'b00;   // 160-bit keys of the next run_request

  task automatic complete(input completion_t c, input bit bad_parity);
    while (!cmp_ready) @(posedge clk);
    @(posedge clk);
    cmp_valid <= 1'b1;
    cmp_data <= c;
    cmp_pairs <= req_pairs;
    cmp_parity <= ^{1'b1, c, req_pairs} ^ bad_parity;
    if (bad_parity) parity_drops[c.link]++;
    @(posedge clk);
    cmp_valid <= 1'b0;
  endtask

  // One search or write: rows written, completion sent, packet expected
  task automatic run_request(input int l, input int ctx, input int nseg_minus1, input bit is_write,
                             input bit gen, input int skip_bank, input int ecc_bank, input bit stale,
                             input bit expect_drop);
    completion_t c;
    logic [111:0] f;
    logic any;
    int nf;
    nf = is_write ? 1 : nseg_minus1 + 1;
    any = 1'b0;
    f = '0;
    begin
      logic [3:0][2:0] ls;
      logic [3:0]      fresh;
      resp_word_t [3:0] wbs;
      for (int b = 0; b < 4; b++) begin
        logic [2:0] st;
        resp_word_t wb;
        wb.gen = gen;
        st = ($urandom_range(0, 5) == 0) ? LS_TCAM_ERROR : LS_OK;
        if ($urandom_range(0, 7) == 0) st = LS_TIMEOUT;
        wb.lane_status = st;
        wb.hit = is_write ? 1'b0 : 1'($urandom_range(0, 1));
        wb.index = 24'($urandom);
        wbs[b] = wb;
        if (b < nf) begin
          if (b == skip_bank) begin
            resp_word_t old;
            old = wb;
            old.gen = !gen;
            rb_write(l, ctx, b, old);
          end else begin
            rb_write(l, ctx, b, wb);
          end
        end
        if (b == ecc_bank) begin
          if (b == 0) u_rb.g_bank[0].u_bank.mem[l * 4096 + ctx] ^= 36'h11;
          if (b == 1) u_rb.g_bank[1].u_bank.mem[l * 4096 + ctx] ^= 36'h11;
          if (b == 2) u_rb.g_bank[2].u_bank.mem[l * 4096 + ctx] ^= 36'h11;
          if (b == 3) u_rb.g_bank[3].u_bank.mem[l * 4096 + ctx] ^= 36'h11;
        end
        fresh[b] = !stale && b != skip_bank && b != ecc_bank;
        if (stale) ls[b] = LS_FLUSH;
        else if (b == ecc_bank) ls[b] = LS_ECC_ERROR;
        else if (!fresh[b]) ls[b] = LS_TIMEOUT;
        else ls[b] = wb.lane_status;
      end
      // Both halves of a 160-bit key report the failed half's status
      for (int p = 0; p < 2; p++) begin
        if (!is_write && req_pairs[p]) begin
          if (ls[2*p] == LS_OK && ls[2*p+1] != LS_OK) begin
            ls[2*p] = ls[2*p+1];
            fresh[2*p] = 1'b0;
          end else if (ls[2*p+1] == LS_OK && ls[2*p] != LS_OK) begin
            ls[2*p+1] = ls[2*p];
            fresh[2*p+1] = 1'b0;
          end
        end
      end
      for (int b = 0; b < nf; b++) begin
        f[111 - 28*b -: 28] = {ls[b], fresh[b] ? wbs[b].hit : 1'b0, fresh[b] ? wbs[b].index : 24'd0};
        if (ls[b] != LS_OK) any = 1'b1;
      end
    end
    c.link = 1'(l);
    c.context_id = 12'(ctx);
    c.nseg_minus1 = 2'(nseg_minus1);
    c.gen = gen;
    c.epoch = stale ? epoch[l] + 3'd1 : epoch[l];
    c.is_write = is_write;
    retire_ctx[l][retire_expected[l] % 64] = 12'(ctx);
    retire_expected[l]++;
    if (!expect_drop)
      expect_packet(l, {is_write ? RES_WRITE : RES_SEARCH, 12'(ctx), any ? ST_LANE_ERROR : ST_OK,
                        is_write ? 2'd0 : 2'(nseg_minus1)}, f, nf);
    complete(c, 1'b0);
  endtask

  // One-segment completions of one link, one per cycle while the splitter is ready
  task automatic burst(input int l, input int first_ctx, input int n);
    for (int i = 0; i < n; i++) begin
      resp_word_t wb;
      wb = '0;
      wb.gen = 1'b1;
      wb.index = 24'(first_ctx + i);
      rb_write(l, first_ctx + i, 0, wb);
    end
    for (int i = 0; i < n; i++) begin
      completion_t c;
      logic [111:0] f;
      c = '0;
      c.link = 1'(l);
      c.context_id = 12'(first_ctx + i);
      c.gen = 1'b1;
      c.epoch = epoch[l];
      f = '0;
      f[111 -: 28] = {LS_OK, 1'b0, 24'(first_ctx + i)};
      retire_ctx[l][retire_expected[l] % 64] = 12'(first_ctx + i);
      retire_expected[l]++;
      expect_packet(l, {RES_SEARCH, 12'(first_ctx + i), ST_OK, 2'd0}, f, 1);
      // Inputs change on the falling edge, away from the sampling edge
      @(negedge clk);
      cmp_valid = 1'b0;
      while (!cmp_ready) @(negedge clk);
      cmp_valid = 1'b1;
      cmp_data = c;
      cmp_pairs = 2'b00;
      cmp_parity = ^{1'b1, c, 2'b00};
    end
    @(negedge clk);
    cmp_valid = 1'b0;
  endtask

  task automatic immediate(input int l, input int ctx, input logic [3:0] status, input int nseg_minus1,
                           input bit is_write);
    immediate_t im;
    logic [111:0] f;
    f = '0;
    im.context_id = 12'(ctx);
    im.status = status;
    im.nseg_minus1 = 2'(nseg_minus1);
    im.is_write = is_write;
    expect_packet(l, {is_write ? RES_WRITE : RES_SEARCH, 12'(ctx), status, 2'(nseg_minus1)}, f, 0);
    imm_q[16 * l + imm_tail[l] % 16] = im;
    imm_tail[l]++;
  endtask

  task automatic drain();
    repeat (200) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    for (int l = 0; l < 2; l++) begin
      imm_head[l] = 0; imm_tail[l] = 0; exp_head[l] = 0; exp_tail[l] = 0;
      retire_seen[l] = 0; retire_expected[l] = 0; got_words[l] = 0; packets[l] = 0; cmp_started[l] = 0;
      extra_level[l] = 0; ret_read[l] = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // EVERY SEGMENT COUNT ON BOTH LINKS, AND A WRITE ACK
    for (int l = 0; l < 2; l++)
      for (int n = 0; n < 4; n++)
        run_request(l, 100 + 8 * n + l, n, 1'b0, 1'($urandom_range(0, 1)), -1, -1, 1'b0, 1'b0);
    run_request(0, 7, 0, 1'b1, 1'b1, -1, -1, 1'b0, 1'b0);
    run_request(1, 4095, 0, 1'b1, 1'b0, -1, -1, 1'b0, 1'b0);
    drain();

    // STALE ROW, UNCORRECTABLE ROW, STALE EPOCH
    run_request(0, 9, 1, 1'b0, 1'b1, 0, -1, 1'b0, 1'b0);
    run_request(1, 9, 3, 1'b0, 1'b0, 2, -1, 1'b0, 1'b0);
    run_request(0, 10, 2, 1'b0, 1'b1, -1, 1, 1'b0, 1'b0);
    run_request(1, 11, 3, 1'b0, 1'b1, -1, -1, 1'b1, 1'b0);
    drain();

    // 160-BIT KEYS WITH ONE HALF STALE, UNCORRECTABLE OR STALE IN THE OTHER PAIR
    for (int i = 0; i < 8; i++) begin
      req_pairs = (i < 4) ? 2'b01 : 2'b11;
      run_request(i % 2, 20 + i, (i < 4) ? 1 + i % 3 : 3, 1'b0, 1'(i % 2), i % 4, -1, 1'b0, 1'b0);
      run_request(i % 2, 40 + i, 3, 1'b0, 1'(i % 2), -1, 3 - i % 4, 1'b0, 1'b0);
    end
    req_pairs = 2'b11;
    for (int i = 0; i < 12; i++)
      run_request(i % 2, 60 + i, 3, 1'b0, 1'($urandom_range(0, 1)), -1, -1, 1'b0, 1'b0);
    req_pairs = 2'b00;
    drain();

    // IMMEDIATE RESULTS BESIDE COMPLETIONS
    immediate(0, 300, ST_BUSY, 1, 1'b0);
    immediate(1, 301, ST_DUPLICATE, 0, 1'b0);
    immediate(1, 302, ST_BAD, 3, 1'b0);
    immediate(0, 303, ST_FLUSH, 2, 1'b0);
    immediate(0, 305, ST_BUSY, 1, 1'b1);
    immediate(1, 306, ST_FLUSH, 3, 1'b1);
    run_request(0, 304, 3, 1'b0, 1'b0, -1, -1, 1'b0, 1'b0);
    drain();

    // LINK 0 TRANSMITTER DOWN: DROPPED AND COUNTED, LINK 1 UNTOUCHED, RETIRES STILL SENT
    tx_down[0] <= 1'b1;
    for (int i = 0; i < 6; i++) begin
      run_request(0, 400 + i, i % 4, 1'b0, 1'b1, -1, -1, 1'b0, 1'b1);
      run_request(1, 400 + i, i % 4, 1'b0, 1'b1, -1, -1, 1'b0, 1'b0);
    end
    drain();
    check(drop_count[0] == 16'd6, $sformatf("link 0 drops %0d, want 6", drop_count[0]));
    check(drop_count[1] == 16'd0, "link 1 no drops");
    tx_down[0] <= 1'b0;

    // RESULT FIFO WITHOUT ROOM FOR THE PACKET
    extra_level[1] = 1024 - 7;
    run_request(1, 500, 3, 1'b0, 1'b0, -1, -1, 1'b0, 1'b1);
    run_request(1, 501, 0, 1'b0, 1'b0, -1, -1, 1'b0, 1'b1);
    drain();
    extra_level[1] = 1024 - 8;
    run_request(1, 502, 0, 1'b0, 1'b0, -1, -1, 1'b0, 1'b0);
    drain();
    extra_level[1] = 0;
    check(drop_count[1] == 16'd2, $sformatf("link 1 drops %0d, want 2", drop_count[1]));

    // IMMEDIATE FIFO FLUSHED IN THE SLOT OF ITS GRANT
    for (int n = 0; n < 4; n++) begin
      int picked;
      int base;
      base = exp_tail[0];
      for (int i = 0; i < 8; i++) immediate(0, 700 + 8 * n + i, ST_FLUSH, i % 4, 1'b0);
      picked = 0;
      @(negedge clk);
      while (!(dut.grant_imm[0] && picked >= n)) begin
        if (dut.grant_imm[0]) picked++;
        @(negedge clk);
      end
      // Flushed here, the granted word never reaches imm_re, and the rest are never seen
      exp_tail[0] = base + picked;
      imm_head[0] = imm_tail[0];
      drain();
    end
    check(imm_flushed_grants == 4, $sformatf("%0d grants met a flushed immediate FIFO, want 4", imm_flushed_grants));

    // BAD COMPLETION PARITY
    begin
      completion_t c;
      c = '0;
      complete(c, 1'b1);
    end
    drain();
    check(input_error_count == 16'd1, "completion parity error counted");
    parity_drops = '{0, 0};

    // BOTH LINKS STREAMING
    for (int i = 0; i < 60; i++)
      run_request(i % 2, 1000 + i, $urandom_range(0, 3), 1'($urandom_range(0, 1) && i % 7 == 0),
                  1'($urandom_range(0, 1)), -1, -1, 1'b0, 1'b0);
    drain();

    // ONE LINK AT FULL RATE: ONE-SEGMENT RESULTS BACK TO BACK, FOUR WORDS EACH IN TWO CYCLES
    begin
      int first;
      int n0;
      n0 = packets[0];
      first = -1;
      fork
        burst(0, 2000, 32);
        begin
          while (!res_we[0]) @(posedge clk);
          first = cycle;
          while (packets[0] < n0 + 32) @(posedge clk);
        end
      join
      check(cycle - first <= 32 * 2 + 4, $sformatf("32 results on one link took %0d cycles", cycle - first));
    end
    drain();

    // RETIRE FIFOS STOPPED UNDER BURSTS ON BOTH LINKS: PICKS WAIT FOR ROOM, NO RETIRE IS REFUSED
    ret_stall = 2'b11;
    burst(0, 2100, 24);
    burst(1, 2200, 24);
    repeat (100) @(posedge clk);
    check(retire_seen[0] < retire_expected[0] && retire_seen[1] < retire_expected[1],
          $sformatf("stopped retire FIFOs took all retires (%0d and %0d left)", retire_expected[0] - retire_seen[0],
                    retire_expected[1] - retire_seen[1]));
    ret_stall = 2'b00;
    drain();

    for (int l = 0; l < 2; l++) begin
      check(exp_head[l] == exp_tail[l], $sformatf("link %0d all packets seen (%0d of %0d)", l, exp_head[l], exp_tail[l]));
      check(retire_seen[l] == retire_expected[l], $sformatf("link %0d retires %0d, want %0d", l, retire_seen[l], retire_expected[l]));
      check(ret_read[l] == retire_expected[l], $sformatf("link %0d retire FIFO read %0d, want %0d", l, ret_read[l], retire_expected[l]));
    end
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
