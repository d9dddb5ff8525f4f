// Self-checking testbench of the common library.
`timescale 1ns/1ps
module tb_common;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // SECDED ON 80 DATA BITS
  localparam int DW = 80;
  localparam int CW = kt_pkg::secded_cw(DW);
  logic [DW-1:0] enc_data;
  logic [CW-1:0] enc_code;
  logic [CW-1:0] dec_code;
  logic [DW-1:0] dec_data;
  logic          dec_corr;
  logic          dec_uncorr;

  secded_enc #(.DW(DW)) u_enc (.data(enc_data), .code(enc_code));
  secded_dec #(.DW(DW)) u_dec (.code(dec_code), .data(dec_data), .corrected(dec_corr), .uncorrectable(dec_uncorr));

  // Encoder written out bit by bit, as the reference for the tree-structured one
  function automatic logic [CW-1:0] reference_code(input logic [DW-1:0] data);
    logic [CW-DW-2:0] parity;
    parity = '0;
    for (int i = 0; i < DW; i++)
      for (int j = 0; j < CW - DW - 1; j++)
        if (((kt_pkg::secded_pos(i) >> j) & 1) == 1) parity[j] = parity[j] ^ data[i];
    return {^{parity, data}, parity, data};
  endfunction

  task automatic secded_tests();
    int single_ok;
    int double_ok;
    int double_total;
    int encoder_bad;
    single_ok = 0;
    double_ok = 0;
    double_total = 0;
    encoder_bad = 0;

    // The code is linear, so agreement on zero and on every one-hot word covers every word
    for (int b = -1; b < DW; b++) begin
      enc_data = b < 0 ? '0 : DW'(1) << b;
      #1;
      if (enc_code != reference_code(enc_data)) encoder_bad++;
    end
    check(encoder_bad == 0, $sformatf("secded encoder against the reference, %0d words differ", encoder_bad));

    for (int trial = 0; trial < 4; trial++) begin
      enc_data = {$urandom, $urandom, $urandom};
      #1;
      dec_code = enc_code;
      #1;
      check(dec_data == enc_data && !dec_corr && !dec_uncorr, "secded clean word");
      for (int b = 0; b < CW; b++) begin
        dec_code = enc_code ^ (CW'(1) << b);
        #1;
        if (dec_data == enc_data && dec_corr && !dec_uncorr) single_ok++;
        for (int c = b + 1; c < CW; c += (trial == 0 ? 1 : 7)) begin
          dec_code = enc_code ^ (CW'(1) << b) ^ (CW'(1) << c);
          #1;
          double_total++;
          if (dec_uncorr && !dec_corr) double_ok++;
          else $display("double miss b=%0d c=%0d", b, c);
        end
      end
    end
    check(single_ok == 4 * CW, $sformatf("secded single errors corrected %0d of %0d", single_ok, 4 * CW));
    check(double_ok == double_total, $sformatf("secded double errors detected %0d of %0d", double_ok, double_total));
  endtask

  // CRC CHECK VALUES
  logic [31:0] crc32_in;
  logic [31:0] crc32_data;
  logic [31:0] crc32_out;
  logic [15:0] crc16_in;
  logic [7:0]  crc16_data;
  logic [15:0] crc16_out;

  crc32_word u_crc32 (.crc_in(crc32_in), .data(crc32_data), .crc_out(crc32_out));
  crc16_bits #(.W(8)) u_crc16 (.crc_in(crc16_in), .data(crc16_data), .crc_out(crc16_out));

  task automatic crc_tests();
    byte message [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    logic [31:0] crc;
    logic [15:0] crc16;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 2; w++) begin
      crc32_in   = crc;
      crc32_data = {message[4*w], message[4*w+1], message[4*w+2], message[4*w+3]};
      #1;
      crc = crc32_out;
    end
    // CRC-32/MPEG-2 leaves a zero residue once its own value is appended
    crc32_in   = crc;
    crc32_data = crc;
    #1;
    check(crc32_out == 32'h0, "crc32 residue");
    crc16 = 16'hFFFF;
    for (int i = 0; i < 9; i++) begin
      crc16_in   = crc16;
      crc16_data = message[i];
      #1;
      crc16 = crc16_out;
    end
    check(crc16 == 16'h29B1, $sformatf("crc16 check value %h", crc16));
  endtask

  // ASYNC FIFO ACROSS DRIFTING CLOCKS
  logic wclk = 0;
  logic rclk = 0;
  logic wrst = 1;
  logic rrst = 1;
  logic we = 0;
  logic re = 0;
  logic [31:0] wdata = 0;
  logic [31:0] rdata;
  logic full;
  logic empty;
  logic rerr;
  logic [4:0] wlevel;

  int sent = 0;
  int received = 0;
  int order_errors = 0;

  always #4.0  wclk = ~wclk;
  always #6.67 rclk = ~rclk;

  async_fifo #(.DW(32), .AW(4)) u_fifo (
    .wclk(wclk), .wrst_dev(wrst), .w_frozen(1'b0), .we(we && sent < 500), .wdata(wdata), .wcommit(we), .full(full),
    .wlevel(wlevel), .w_flush(1'b0),
    .rclk(rclk), .rrst_dev(rrst), .r_frozen(1'b0), .re(re), .rdata(rdata), .empty(empty), .rerr(rerr),
    .rcorr_event(), .runcorr_event(), .r_flush(1'b0)
  );

  always @(posedge wclk) begin
    if (!wrst && sent < 500) begin
      if (we && !full) begin
        sent  <= sent + 1;
        wdata <= wdata + 1;
      end
      we <= ($urandom % 3) != 0;
    end else begin
      we <= 1'b0;
    end
  end

  always @(posedge rclk) begin
    if (!rrst) begin
      if (re && !empty) begin
        if (rdata != received) order_errors++;
        received <= received + 1;
      end
      re <= ($urandom % 4) != 0;
    end
  end

  // FIFO ERROR COUNTS
  logic [2:0]  count_corr = '0;
  logic [2:0]  count_uncorr = '0;
  logic [15:0] corr_total;
  logic [15:0] uncorr_total;

  error_count #(.N(3)) u_error_count (
    .clk(wclk), .rst(wrst), .corr(count_corr), .uncorr(count_uncorr), .corr_count(corr_total),
    .uncorr_count(uncorr_total)
  );

  task automatic error_count_tests();
    int corr_sent;
    int uncorr_sent;
    corr_sent   = 0;
    uncorr_sent = 0;
    for (int i = 0; i < 200; i++) begin
      @(negedge wclk);
      count_corr   = 3'($urandom);
      count_uncorr = 3'($urandom);
      corr_sent   += $countones(count_corr);
      uncorr_sent += $countones(count_uncorr);
    end
    @(negedge wclk);
    count_corr   = '0;
    count_uncorr = '0;
    @(negedge wclk);
    check(int'(corr_total) == corr_sent && int'(uncorr_total) == uncorr_sent,
          $sformatf("error counts take up to three events a cycle (%0d of %0d, %0d of %0d)", corr_total, corr_sent,
                    uncorr_total, uncorr_sent));
  endtask

  // UPSETS IN THE VOTED STATE
  // While the stream runs, one bit of cell 0 of a voted register or of synchronizer copy 0 is flipped every
  // few cycles. The stream must still arrive whole and in order.
  int upsets = 0;

  initial begin
    @(negedge wrst);
    repeat (4) @(posedge wclk);
    while (sent < 480) begin
      repeat (5 + $urandom % 9) @(posedge wclk);
      #1;
      case ($urandom % 4)
        0: u_fifo.u_write_state.g_cell[0].u_cell.q ^= 1 << ($urandom % $bits(u_fifo.u_write_state.d));
        1: u_fifo.u_read_state.g_cell[0].u_cell.q ^= 1 << ($urandom % $bits(u_fifo.u_read_state.d));
        2: u_fifo.g_sync[0].u_rptr_sync.stage[1] ^= 1 << ($urandom % 5);
        default: u_fifo.g_sync[0].u_wptr_sync.stage[1] ^= 1 << ($urandom % 5);
      endcase
      upsets++;
    end
  end

  // DEEP FIFO WITH FREEZE AND FLUSH
  // The block RAM build with its registered encoder and decoder stages.
  logic        f9_we = 0;
  logic [63:0] f9_wdata = 0;
  logic        f9_commit = 0;
  logic        f9_wfrozen = 0;
  logic        f9_hold = 0;
  logic        f9_discard = 0;
  logic        f9_wclk_run = 1;
  logic        f9_wclk;
  logic        f9_re = 0;
  logic        f9_rfrozen = 0;
  logic        f9_rflush = 0;
  logic [63:0] f9_rdata;
  logic        f9_full;
  logic        f9_empty;
  logic        f9_rerr;
  logic [9:0]  f9_wlevel;
  logic        f9_corr_event;
  logic        f9_uncorr_event;
  int          f9_corr_seen = 0;
  int          f9_uncorr_seen = 0;

  always @(posedge rclk) begin
    if (f9_corr_event) f9_corr_seen++;
    if (f9_uncorr_event) f9_uncorr_seen++;
  end

  // The write clock is stopped only while wclk is low, so no short pulse reaches the FIFO
  assign f9_wclk = wclk && f9_wclk_run;

  async_fifo #(.DW(64), .AW(9)) u_f9 (
    .wclk(f9_wclk), .wrst_dev(wrst), .w_frozen(f9_wfrozen), .w_hold(f9_hold), .w_discard(f9_discard),
    .we(f9_we), .wdata(f9_wdata), .wcommit(f9_commit),
    .full(f9_full), .wlevel(f9_wlevel), .w_flush(1'b0),
    .rclk(rclk), .rrst_dev(rrst), .r_frozen(f9_rfrozen), .re(f9_re), .rdata(f9_rdata), .empty(f9_empty),
    .rerr(f9_rerr), .rcorr_event(f9_corr_event), .runcorr_event(f9_uncorr_event), .r_flush(f9_rflush)
  );

  // The sent pointer of each cell changes in one bit an edge at most, outside the device reset
  int f9_sent_jumps = 0;

  logic [29:0] f9_sent_before;
  logic [29:0] f9_sent_change;

  always @(posedge f9_wclk) begin
    f9_sent_before = u_f9.sent_gray_cell;
    #1;
    f9_sent_change = f9_sent_before ^ u_f9.sent_gray_cell;
    if (!wrst && ($countones(f9_sent_change[9:0]) > 1 || $countones(f9_sent_change[19:10]) > 1 ||
                  $countones(f9_sent_change[29:20]) > 1))
      f9_sent_jumps++;
  end

  function automatic logic [63:0] f9_word(input int n);
    return {32'(n), ~32'(n * 3)};
  endfunction

  task automatic f9_write(input int n, input bit commit);
    @(posedge wclk);
    #1;
    while (f9_full) begin
      @(posedge wclk);
      #1;
    end
    f9_we     = 1'b1;
    f9_wdata  = f9_word(n);
    f9_commit = commit;
    @(posedge wclk);
    #1;
    f9_we     = 1'b0;
    f9_commit = 1'b0;
  endtask

  // Waits for a word and takes it, returning it with its error flag
  task automatic f9_read(output logic [63:0] word, output logic err, output bit got);
    got = 1'b0;
    for (int i = 0; i < 40 && !got; i++) begin
      @(posedge rclk);
      #1;
      if (!f9_empty) begin
        word = f9_rdata;
        err  = f9_rerr;
        got  = 1'b1;
        f9_re = 1'b1;
        @(posedge rclk);
        #1;
        f9_re = 1'b0;
      end
    end
  endtask

  task automatic fifo9_tests();
    int          next_write;
    int          next_read;
    int          bad;
    int          peak;
    bit          full_seen;
    logic [63:0] word;
    logic        err;
    bit          got;
    int          addr;

    // Stream with a stalled reader, so the FIFO fills and must hold full
    next_write = 0;
    next_read  = 0;
    bad        = 0;
    peak       = 0;
    full_seen  = 0;
    fork
      // Inputs change 1 ns after an edge, and full and empty are registered, so a request made while the flag
      // is clear is taken at the next edge.
      while (next_write < 1500) begin
        @(posedge wclk);
        #1;
        if (f9_we) next_write++;
        if (f9_full) full_seen = 1'b1;
        if (int'(f9_wlevel) > peak) peak = int'(f9_wlevel);
        f9_we     = next_write < 1500 && ($urandom % 4) != 0 && !f9_full;
        f9_wdata  = f9_word(next_write);
        f9_commit = 1'b1;
      end
      begin
        repeat (700) @(posedge rclk);
        while (next_read < 1500) begin
          @(posedge rclk);
          #1;
          f9_re = ($urandom % 3) != 0 && !f9_empty;
          if (f9_re) begin
            if (f9_rdata != f9_word(next_read) || f9_rerr) bad++;
            next_read++;
          end
        end
        @(posedge rclk);
        #1;
        f9_re = 1'b0;
      end
    join
    f9_we     = 1'b0;
    f9_commit = 1'b0;
    check(bad == 0, $sformatf("deep fifo order and data, %0d bad of %0d", bad, next_read));
    check(full_seen && peak == 512, $sformatf("deep fifo fills to 512 and holds (peak %0d)", peak));
    repeat (20) @(posedge rclk);
    check(f9_empty, "deep fifo empty after the stream");

    // Show-ahead: the head word is on rdata before it is taken
    f9_write(2000, 1'b1);
    f9_write(2001, 1'b1);
    repeat (12) @(posedge rclk);
    #1;
    check(!f9_empty && f9_rdata == f9_word(2000), "deep fifo shows the head before it is read");
    f9_read(word, err, got);
    f9_read(word, err, got);
    check(got && word == f9_word(2001) && !err, "deep fifo second word after the first is taken");

    // One and two flipped bits in stored words, written while the reader is frozen
    f9_rfrozen = 1'b1;
    addr = int'(u_f9.ws.wptr[8:0]);
    f9_write(3000, 1'b1);
    f9_write(3001, 1'b1);
    repeat (3) @(posedge wclk);
    u_f9.mem[addr]           = u_f9.mem[addr] ^ 72'h0_0000_0100_0000_0000;
    u_f9.mem[(addr + 1) % 512] = u_f9.mem[(addr + 1) % 512] ^ 72'h0_0000_0000_0000_0005;
    @(posedge rclk);
    #1;
    f9_rfrozen = 1'b0;
    f9_read(word, err, got);
    check(got && word == f9_word(3000) && !err, "deep fifo corrects a single flipped bit");
    f9_read(word, err, got);
    check(got && err, "deep fifo flags a double flipped bit");
    check(f9_corr_seen == 1 && f9_uncorr_seen == 1,
          $sformatf("deep fifo counts one corrected and one uncorrectable word (%0d, %0d)", f9_corr_seen,
                    f9_uncorr_seen));

    // A freeze of the writer drops its unpublished words and reports full while it settles
    f9_write(4000, 1'b1);
    f9_write(4001, 1'b0);
    f9_write(4002, 1'b0);
    @(posedge wclk);
    #1;
    f9_wfrozen = 1'b1;
    @(posedge wclk);
    #1;
    f9_wfrozen = 1'b0;
    @(posedge wclk);
    #1;
    check(f9_full, "deep fifo reports full while the writer settles");
    f9_write(4003, 1'b1);
    f9_read(word, err, got);
    check(got && word == f9_word(4000), "deep fifo keeps the published word over a freeze");
    f9_read(word, err, got);
    check(got && word == f9_word(4003), "deep fifo drops the unpublished words of a frozen writer");

    // A reader flush discards every published word, including those already in its read stages
    for (int n = 5000; n < 5004; n++) f9_write(n, 1'b1);
    repeat (12) @(posedge rclk);
    #1;
    check(!f9_empty && u_f9.rs.ram_valid && u_f9.rs.code_valid, "deep fifo read stages full before the flush");
    f9_rflush = 1'b1;
    @(posedge rclk);
    #1;
    f9_rflush = 1'b0;
    repeat (8) @(posedge rclk);
    check(f9_empty, "deep fifo empty after a reader flush");
    f9_write(5004, 1'b1);
    f9_read(word, err, got);
    check(got && word == f9_word(5004), "deep fifo delivers the first word after a reader flush");

    // A discard returns the writer to its published pointer at once and reports no full after it
    f9_write(6000, 1'b1);
    f9_write(6001, 1'b0);
    f9_write(6002, 1'b0);
    @(posedge wclk);
    #1;
    f9_discard = 1'b1;
    @(posedge wclk);
    #1;
    f9_discard = 1'b0;
    full_seen = 1'b0;
    repeat (6) begin
      if (f9_full) full_seen = 1'b1;
      @(posedge wclk);
      #1;
    end
    check(!full_seen, "deep fifo reports no full after a discard");
    f9_write(6003, 1'b1);
    f9_read(word, err, got);
    check(got && word == f9_word(6000), "deep fifo keeps the published word over a discard");
    f9_read(word, err, got);
    check(got && word == f9_word(6003), "deep fifo drops the discarded words");

    // The write clock stops at the edge that commits two words. The hold asserts without a clock and the
    // reader flushes. When the clock returns, the freeze follows two edges later as from a synchronizer, and
    // the reader must see neither word.
    @(posedge wclk);
    #1;
    f9_we     = 1'b1;
    f9_wdata  = f9_word(7000);
    f9_commit = 1'b0;
    @(posedge wclk);
    #1;
    f9_wdata  = f9_word(7001);
    f9_commit = 1'b1;
    @(posedge wclk);
    #1;
    f9_wclk_run = 1'b0;
    f9_we       = 1'b0;
    f9_commit   = 1'b0;
    #20;
    f9_hold = 1'b1;
    repeat (4) @(posedge rclk);
    #1;
    f9_rflush = 1'b1;
    @(posedge rclk);
    #1;
    f9_rflush = 1'b0;
    @(negedge wclk);
    f9_wclk_run = 1'b1;
    repeat (2) @(posedge f9_wclk);
    #1;
    f9_wfrozen = 1'b1;
    repeat (6) @(posedge f9_wclk);
    #1;
    f9_hold = 1'b0;
    repeat (2) @(posedge f9_wclk);
    #1;
    f9_wfrozen = 1'b0;
    got = 1'b0;
    repeat (30) begin
      @(posedge rclk);
      #1;
      if (!f9_empty) got = 1'b1;
    end
    check(!got, "deep fifo sends nothing committed at the last edge before its clock stopped");
    f9_write(7002, 1'b1);
    f9_read(word, err, got);
    check(got && word == f9_word(7002), "deep fifo delivers the first word after the freeze");
    check(f9_sent_jumps == 0, $sformatf("deep fifo sent pointer changes in one bit an edge (%0d jumps)",
                                        f9_sent_jumps));
  endtask

  // ECC RAM WITH SCRUBBER
  logic          ram_we = 0;
  logic [5:0]    ram_waddr = 0;
  logic [28:0]   ram_wdata = 0;
  logic          ram_re = 0;
  logic          ram3_re = 0;
  logic [5:0]    ram_raddr3 = 0;
  logic [5:0]    ram_raddr = 0;
  logic [28:0]   ram_rdata;
  logic          ram_rvalid;
  logic          ram_rcorr;
  logic          ram_runcorr;
  logic [15:0]   ram_corr_count;
  logic [15:0]   ram_uncorr_count;

  ecc_ram #(.DW(29), .AW(6)) u_ram (
    .clk_a(wclk), .rst_a(wrst), .we_a(ram_we), .addr_a(ram_waddr), .wdata_a(ram_wdata),
    .clk_b(rclk), .re_b(ram_re), .addr_b(ram_raddr), .rdata_b(ram_rdata), .rvalid_b(ram_rvalid),
    .rcorr_b(ram_rcorr), .runcorr_b(ram_runcorr), .scrub_interval(24'd4),
    .corr_count(ram_corr_count), .uncorr_count(ram_uncorr_count)
  );

  logic [28:0]   ram3_rdata;
  logic          ram3_rvalid;
  logic          ram3_rcorr;
  logic          ram3_runcorr;
  logic [15:0]   ram3_corr_count;
  logic [15:0]   ram3_uncorr_count;

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(3)) u_ram3 (
    .clk_a(wclk), .rst_a(wrst), .we_a(ram_we), .addr_a(ram_waddr), .wdata_a(ram_wdata),
    .clk_b(wclk), .re_b(ram3_re), .addr_b(ram_raddr3), .rdata_b(ram3_rdata), .rvalid_b(ram3_rvalid),
    .rcorr_b(ram3_rcorr), .runcorr_b(ram3_runcorr), .scrub_interval(24'd4),
    .corr_count(ram3_corr_count), .uncorr_count(ram3_uncorr_count)
  );

  logic [28:0]   ram2_rdata;
  logic          ram2_rvalid;
  logic          ram2_rcorr;
  logic          ram2_runcorr;

  ecc_ram #(.DW(29), .AW(6)) u_ram2 (
    .clk_a(wclk), .rst_a(wrst), .we_a(ram_we), .addr_a(ram_waddr), .wdata_a(ram_wdata),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(ram2_rdata), .rvalid_b(ram2_rvalid),
    .rcorr_b(ram2_rcorr), .runcorr_b(ram2_runcorr), .scrub_interval(24'd4),
    .corr_count(), .uncorr_count()
  );

  logic          ram4_re = 0;
  logic [28:0]   ram4_rdata;
  logic          ram4_rvalid;
  logic          ram4_rcorr;
  logic          ram4_runcorr;
  logic [15:0]   ram4_corr_count;
  logic [15:0]   ram4_uncorr_count;

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(4)) u_ram4 (
    .clk_a(wclk), .rst_a(wrst), .we_a(ram_we), .addr_a(ram_waddr), .wdata_a(ram_wdata),
    .clk_b(wclk), .re_b(ram4_re), .addr_b(ram_raddr3), .rdata_b(ram4_rdata), .rvalid_b(ram4_rvalid),
    .rcorr_b(ram4_rcorr), .runcorr_b(ram4_runcorr), .scrub_interval(24'd4),
    .corr_count(ram4_corr_count), .uncorr_count(ram4_uncorr_count)
  );

  // Four-cycle RAM with the user read registered ahead of the scrub arbitration
  logic [28:0]   ram4r_rdata;
  logic          ram4r_rvalid;
  logic          ram4r_rcorr;
  logic          ram4r_runcorr;
  logic [15:0]   ram4r_corr_count;
  logic [15:0]   ram4r_uncorr_count;

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(4), .READ_REQUEST_REGISTER(1'b1)) u_ram4r (
    .clk_a(wclk), .rst_a(wrst), .we_a(ram_we), .addr_a(ram_waddr), .wdata_a(ram_wdata),
    .clk_b(wclk), .re_b(ram4_re), .addr_b(ram_raddr3), .rdata_b(ram4r_rdata), .rvalid_b(ram4r_rvalid),
    .rcorr_b(ram4r_rcorr), .runcorr_b(ram4r_runcorr), .scrub_interval(24'd4),
    .corr_count(ram4r_corr_count), .uncorr_count(ram4r_uncorr_count)
  );

  // Registered write port, read on the same clock
  logic          ramw_we = 0;
  logic [5:0]    ramw_waddr = 0;
  logic [28:0]   ramw_wdata = 0;
  logic          ramw_re = 0;
  logic [5:0]    ramw_raddr = 0;
  logic [28:0]   ramw_rdata;
  logic          ramw_rvalid;
  logic          ramw_rcorr;
  logic          ramw_runcorr;

  ecc_ram #(.DW(29), .AW(6), .SCRUB_WRITEBACK(1'b0), .WRITE_REGISTER(1'b1)) u_ramw (
    .clk_a(wclk), .rst_a(wrst), .we_a(ramw_we), .addr_a(ramw_waddr), .wdata_a(ramw_wdata),
    .clk_b(wclk), .re_b(ramw_re), .addr_b(ramw_raddr), .rdata_b(ramw_rdata), .rvalid_b(ramw_rvalid),
    .rcorr_b(ramw_rcorr), .runcorr_b(ramw_runcorr), .scrub_interval(24'd4),
    .corr_count(), .uncorr_count()
  );

  // POWER-UP
  // RAMs of every build that are never written, scrubbed at interval 1 from a reset of two cycles. Run with
  // +powerup and +verilator+rand+reset+2, every register starts from an arbitrary value unless the RTL gives it
  // one. No count, no read result and no unknown output may appear after the reset.
  localparam int POWERUP_RAMS = 5;

  logic                         powerup_rst = 1;
  logic [POWERUP_RAMS-1:0]      powerup_rvalid;
  logic [POWERUP_RAMS-1:0]      powerup_rcorr;
  logic [POWERUP_RAMS-1:0]      powerup_runcorr;
  logic [POWERUP_RAMS-1:0][15:0] powerup_corr_count;
  logic [POWERUP_RAMS-1:0][15:0] powerup_uncorr_count;
  int                           powerup_events = 0;
  int                           powerup_unknown = 0;

  initial begin
    repeat (2) @(posedge wclk);
    #1 powerup_rst = 0;
  end

  ecc_ram #(.DW(29), .AW(6)) u_powerup2 (
    .clk_a(wclk), .rst_a(powerup_rst), .we_a(1'b0), .addr_a(6'd0), .wdata_a(29'd0),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(), .rvalid_b(powerup_rvalid[0]),
    .rcorr_b(powerup_rcorr[0]), .runcorr_b(powerup_runcorr[0]), .scrub_interval(24'd1),
    .corr_count(powerup_corr_count[0]), .uncorr_count(powerup_uncorr_count[0])
  );

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(3)) u_powerup3 (
    .clk_a(wclk), .rst_a(powerup_rst), .we_a(1'b0), .addr_a(6'd0), .wdata_a(29'd0),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(), .rvalid_b(powerup_rvalid[1]),
    .rcorr_b(powerup_rcorr[1]), .runcorr_b(powerup_runcorr[1]), .scrub_interval(24'd1),
    .corr_count(powerup_corr_count[1]), .uncorr_count(powerup_uncorr_count[1])
  );

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(4)) u_powerup4 (
    .clk_a(wclk), .rst_a(powerup_rst), .we_a(1'b0), .addr_a(6'd0), .wdata_a(29'd0),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(), .rvalid_b(powerup_rvalid[2]),
    .rcorr_b(powerup_rcorr[2]), .runcorr_b(powerup_runcorr[2]), .scrub_interval(24'd1),
    .corr_count(powerup_corr_count[2]), .uncorr_count(powerup_uncorr_count[2])
  );

  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(4), .READ_REQUEST_REGISTER(1'b1)) u_powerup4r (
    .clk_a(wclk), .rst_a(powerup_rst), .we_a(1'b0), .addr_a(6'd0), .wdata_a(29'd0),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(), .rvalid_b(powerup_rvalid[3]),
    .rcorr_b(powerup_rcorr[3]), .runcorr_b(powerup_runcorr[3]), .scrub_interval(24'd1),
    .corr_count(powerup_corr_count[3]), .uncorr_count(powerup_uncorr_count[3])
  );

  // The response buffer's build: registered write of a finished codeword, no write-back
  ecc_ram #(.DW(29), .AW(6), .READ_LATENCY(3), .SCRUB_WRITEBACK(1'b0), .WRITE_REGISTER(1'b1),
            .ENCODED_WRITE(1'b1)) u_powerupw (
    .clk_a(wclk), .rst_a(powerup_rst), .we_a(1'b0), .addr_a(6'd0), .wdata_a('0),
    .clk_b(wclk), .re_b(1'b0), .addr_b(6'd0), .rdata_b(), .rvalid_b(powerup_rvalid[4]),
    .rcorr_b(powerup_rcorr[4]), .runcorr_b(powerup_runcorr[4]), .scrub_interval(24'd1),
    .corr_count(powerup_corr_count[4]), .uncorr_count(powerup_uncorr_count[4])
  );

  always @(posedge wclk) begin
    if (powerup_rst === 1'b0) begin
      if ((^{powerup_rvalid, powerup_rcorr, powerup_runcorr, powerup_corr_count, powerup_uncorr_count}) === 1'bx)
        powerup_unknown++;
      else if (powerup_rvalid != '0 || powerup_rcorr != '0 || powerup_runcorr != '0)
        powerup_events++;
    end
  end

  task automatic powerup_tests();
    wait (powerup_rst === 1'b0);
    repeat (2000) @(posedge wclk);
    #1;
    for (int k = 0; k < POWERUP_RAMS; k++)
      check(powerup_corr_count[k] === 16'd0 && powerup_uncorr_count[k] === 16'd0,
            $sformatf("power-up RAM %0d counts no error in words never written (%0d corrected, %0d uncorrectable)",
                      k, powerup_corr_count[k], powerup_uncorr_count[k]));
    check(powerup_events == 0 && powerup_unknown == 0,
          $sformatf("power-up RAMs give no read result and no unknown output (%0d results, %0d unknown cycles)",
                    powerup_events, powerup_unknown));
  endtask

  // A write lands a cycle after the edge that takes its enable. Inputs change 1 ns after an edge.
  task automatic write_register_tests();
    logic [28:0] old_word;
    logic [28:0] new_word;
    int lag;
    @(posedge wclk);
    #1;
    ramw_we    = 1'b1;
    ramw_waddr = 6'd17;
    ramw_wdata = 29'd111;
    @(posedge wclk);
    #1;
    ramw_we = 1'b0;
    repeat (3) @(posedge wclk);
    #1;
    ramw_we    = 1'b1;
    ramw_wdata = 29'd222;
    @(posedge wclk);
    #1;
    ramw_we = 1'b0;
    old_word = u_ramw.mem[17][28:0];
    @(posedge wclk);
    #1;
    new_word = u_ramw.mem[17][28:0];
    check(old_word == 29'd111 && new_word == 29'd222,
          $sformatf("registered write port: the word lands one cycle late (%0d, then %0d)", old_word, new_word));
    ramw_re    = 1'b1;
    ramw_raddr = 6'd17;
    @(posedge wclk);
    #1;
    ramw_re = 1'b0;
    lag = 0;
    while (!ramw_rvalid && lag < 5) begin
      @(posedge wclk);
      #1;
      lag++;
    end
    check(ramw_rvalid && !ramw_rcorr && ramw_rdata == 29'd222 && lag == 1,
          $sformatf("registered write port: the new word is read back (%0d after %0d)", ramw_rdata, lag));
  endtask

  // A user write to a word that the scrubber has just read with a flipped bit, in the read cycle or up to
  // five cycles after it. The write-back of the corrected old word must never overwrite the new data.
  task automatic cancel_tests();
    int kept2;
    int kept3;
    int kept4;
    kept2 = 0;
    kept3 = 0;
    kept4 = 0;
    for (int d = 0; d < 6; d++) begin
      for (int unit = 2; unit <= 4; unit++) begin
        int word;
        word = 40 + d;
        @(posedge wclk);
        #1;
        if (unit == 2)      u_ram2.mem[word] = u_ram2.mem[word] ^ 36'h0_0000_0400;
        else if (unit == 3) u_ram3.mem[word] = u_ram3.mem[word] ^ 36'h0_0000_0400;
        else                u_ram4.mem[word] = u_ram4.mem[word] ^ 36'h0_0000_0400;
        // The latency 4 RAM reads the word a cycle after its scrub decision
        while (!(unit == 2 ? u_ram2.scrub_rd && u_ram2.scrub_addr == 6'(word)
                 : unit == 3 ? u_ram3.scrub_rd && u_ram3.scrub_addr == 6'(word)
                 : u_ram4.scrub_rd_q && u_ram4.scrub_addr_q == 6'(word))) begin
          @(posedge wclk);
          #1;
        end
        repeat (d) @(posedge wclk);
        #0.5;
        ram_we    = 1'b1;
        ram_waddr = 6'(word);
        ram_wdata = 29'(1000 + 10 * d + unit);
        @(posedge wclk);
        #1;
        ram_we = 1'b0;
        repeat (12) @(posedge wclk);
        #1;
        if (unit == 2 && u_ram2.mem[word][28:0] == 29'(1000 + 10 * d + unit)) kept2++;
        if (unit == 3 && u_ram3.mem[word][28:0] == 29'(1000 + 10 * d + unit)) kept3++;
        if (unit == 4 && u_ram4.mem[word][28:0] == 29'(1000 + 10 * d + unit)) kept4++;
      end
    end
    check(kept2 == 6 && kept3 == 6 && kept4 == 6,
          $sformatf("user write after a scrub read survives the write-back (%0d, %0d and %0d of 6)", kept2, kept3, kept4));
  endtask

  // SCRUB WRITE-BACK GUARD
  // One bit of a register between the scrub read and the RAM write is flipped while a write-back passes
  // through it. No other word may change, the scrubbed word must still decode to its data, and the
  // write-back must be reported as dropped.
  int dropped2 = 0;
  int dropped3 = 0;

  always @(posedge wclk) begin
    if (u_ram2.wb_dropped) dropped2++;
    if (u_ram3.wb_dropped) dropped3++;
  end

  localparam int GUARD_CW = kt_pkg::secded_cw(29);

  task automatic guard_case(input int unit, input int target, input int b, output bit ok);
    logic [GUARD_CW-1:0] snapshot [64];
    logic [GUARD_CW-1:0] original;
    int                  word;
    int                  dropped_before;
    int                  waited;
    bit                  reached;

    word = 16 + (target * 7 + b) % 40;
    @(posedge wclk);
    #1;
    original = unit == 2 ? u_ram2.mem[word] : u_ram3.mem[word];
    if (unit == 2) u_ram2.mem[word][4] = !u_ram2.mem[word][4];
    else           u_ram3.mem[word][4] = !u_ram3.mem[word][4];
    for (int a = 0; a < 64; a++) snapshot[a] = unit == 2 ? u_ram2.mem[a] : u_ram3.mem[a];
    dropped_before = unit == 2 ? dropped2 : dropped3;

    // Wait for the write-back of this word to reach the stage under test
    reached = 1'b0;
    waited  = 0;
    while (!reached && waited < 1000) begin
      @(posedge wclk);
      #1;
      waited++;
      if (unit == 2) begin
        case (target)
          0: reached = u_ram2.wb_pending && u_ram2.wb_addr == 6'(word);
          1, 2: reached = u_ram2.fix_valid && u_ram2.fix_addr == 6'(word);
          default: reached = u_ram2.scrub_pipe && u_ram2.scrub_addr_d1 == 6'(word);
        endcase
      end else begin
        case (target)
          0: reached = u_ram3.wb_pending && u_ram3.wb_addr == 6'(word);
          1, 2: reached = u_ram3.fix_valid && u_ram3.fix_addr == 6'(word);
          3: reached = u_ram3.scrub_pipe && u_ram3.scrub_addr_d1 == 6'(word);
          default: reached = u_ram3.scrub_late && u_ram3.scrub_addr_late == 6'(word);
        endcase
      end
    end

    if (unit == 2) begin
      case (target)
        0: u_ram2.wb_addr[b] = !u_ram2.wb_addr[b];
        1: u_ram2.fix_addr[b] = !u_ram2.fix_addr[b];
        2: u_ram2.fix_data[b] = !u_ram2.fix_data[b];
        default: u_ram2.scrub_addr_d1[b] = !u_ram2.scrub_addr_d1[b];
      endcase
    end else begin
      case (target)
        0: u_ram3.wb_addr[b] = !u_ram3.wb_addr[b];
        1: u_ram3.fix_addr[b] = !u_ram3.fix_addr[b];
        2: u_ram3.fix_data[b] = !u_ram3.fix_data[b];
        3: u_ram3.scrub_addr_d1[b] = !u_ram3.scrub_addr_d1[b];
        default: u_ram3.scrub_addr_late[b] = !u_ram3.scrub_addr_late[b];
      endcase
    end

    repeat (12) @(posedge wclk);
    #1;
    ok = reached && (unit == 2 ? dropped2 : dropped3) == dropped_before + 1;
    for (int a = 0; a < 64; a++) begin
      logic [GUARD_CW-1:0] now;
      now = unit == 2 ? u_ram2.mem[a] : u_ram3.mem[a];
      if (a != word && now != snapshot[a]) ok = 1'b0;
      if (a == word && now != original && now != snapshot[a]) ok = 1'b0;
    end
    if (unit == 2) u_ram2.mem[word] = original;
    else           u_ram3.mem[word] = original;
  endtask

  task automatic guard_tests();
    int cases;
    int good;
    int spurious_good;
    int race_good;
    bit ok;
    cases = 0;
    good  = 0;
    for (int unit = 2; unit <= 3; unit++) begin
      for (int target = 0; target < (unit == 2 ? 4 : 5); target++) begin
        for (int b = 0; b < (target == 2 ? 29 : 6); b++) begin
          guard_case(unit, target, b, ok);
          cases++;
          if (ok) good++;
          else    $display("guard miss: unit %0d register %0d bit %0d", unit, target, b);
        end
      end
    end
    check(good == cases, $sformatf("write-back guard, %0d of %0d flipped register bits dropped safely", good,
                                   cases));

    // A write-back pending bit set by an upset, after a user write to the word of the last write-back
    spurious_good = 0;
    for (int unit = 2; unit <= 3; unit++) begin
      int word;
      int dropped_before;
      word = unit == 2 ? int'(u_ram2.wb_addr) : int'(u_ram3.wb_addr);
      @(posedge wclk);
      #0.5;
      ram_we    = 1'b1;
      ram_waddr = 6'(word);
      ram_wdata = 29'(2000 + unit);
      @(posedge wclk);
      #0.5;
      ram_we = 1'b0;
      @(posedge wclk);
      #1;
      dropped_before = unit == 2 ? dropped2 : dropped3;
      if (unit == 2) u_ram2.wb_pending = 1'b1;
      else           u_ram3.wb_pending = 1'b1;
      repeat (4) @(posedge wclk);
      #1;
      if ((unit == 2 ? u_ram2.mem[word][28:0] : u_ram3.mem[word][28:0]) == 29'(2000 + unit)
          && (unit == 2 ? dropped2 : dropped3) == dropped_before + 1) spurious_good++;
    end
    check(spurious_good == 2, $sformatf("spurious write-back pending bit dropped (%0d of 2)", spurious_good));

    // The user write that must cancel a write-back, with one bit of its history flipped
    race_good = 0;
    for (int unit = 2; unit <= 3; unit++) begin
      for (int b = 0; b < 6; b++) begin
        int word;
        word = 20 + b;
        @(posedge wclk);
        #1;
        if (unit == 2) u_ram2.mem[word] = u_ram2.mem[word] ^ 36'h0_0000_0400;
        else           u_ram3.mem[word] = u_ram3.mem[word] ^ 36'h0_0000_0400;
        while (!(unit == 2 ? u_ram2.scrub_rd && u_ram2.scrub_addr == 6'(word)
                           : u_ram3.scrub_rd && u_ram3.scrub_addr == 6'(word))) begin
          @(posedge wclk);
          #1;
        end
        #0.5;
        ram_we    = 1'b1;
        ram_waddr = 6'(word);
        ram_wdata = 29'(3000 + 10 * b + unit);
        @(posedge wclk);
        #1;
        ram_we = 1'b0;
        if (unit == 2) u_ram2.g_fix.last_waddr[b] = !u_ram2.g_fix.last_waddr[b];
        else           u_ram3.g_fix.last_waddr[b] = !u_ram3.g_fix.last_waddr[b];
        repeat (12) @(posedge wclk);
        #1;
        if ((unit == 2 ? u_ram2.mem[word][28:0] : u_ram3.mem[word][28:0]) == 29'(3000 + 10 * b + unit))
          race_good++;
      end
    end
    check(race_good == 12, $sformatf("user write cancels the write-back with its history flipped (%0d of 12)",
                                     race_good));
  endtask

  task automatic ram_tests();
    logic [28:0] got;
    for (int a = 0; a < 64; a++) begin
      @(posedge wclk);
      ram_we    <= 1'b1;
      ram_waddr <= 6'(a);
      ram_wdata <= 29'(a * 7919);
    end
    @(posedge wclk);
    ram_we <= 1'b0;
    // one flipped bit in word 5 and two in word 9
    u_ram.mem[5] = u_ram.mem[5] ^ 36'h1_0000_0000;
    u_ram.mem[9] = u_ram.mem[9] ^ 36'h0_0000_0011;
    u_ram3.mem[5] = u_ram3.mem[5] ^ 36'h0_0100_0000;
    u_ram3.mem[9] = u_ram3.mem[9] ^ 36'h0_0000_0011;
    u_ram4.mem[5] = u_ram4.mem[5] ^ 36'h0_0100_0000;
    u_ram4.mem[9] = u_ram4.mem[9] ^ 36'h0_0000_0011;
    u_ram4r.mem[5] = u_ram4r.mem[5] ^ 36'h0_0100_0000;
    u_ram4r.mem[9] = u_ram4r.mem[9] ^ 36'h0_0000_0011;
    @(posedge wclk);
    ram3_re    <= 1'b1;
    ram4_re    <= 1'b1;
    ram_raddr3 <= 6'd5;
    @(posedge wclk);
    ram3_re <= 1'b0;
    ram4_re <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 5 && !ram3_rvalid; wait_cycles++) @(negedge wclk);
    check(ram3_rvalid && ram3_rcorr && ram3_rdata == 29'(5 * 7919), "three-cycle ecc ram corrects on read");
    check(!ram4_rvalid, "four-cycle ecc ram holds its word a cycle longer");
    @(negedge wclk);
    check(ram4_rvalid && ram4_rcorr && ram4_rdata == 29'(5 * 7919), "four-cycle ecc ram corrects on read");
    check(ram4r_rvalid && ram4r_rcorr && ram4r_rdata == 29'(5 * 7919),
          "four-cycle ecc ram with a registered request corrects on read in the same cycle");
    @(posedge rclk);
    ram_re    <= 1'b1;
    ram_raddr <= 6'd5;
    @(posedge rclk);
    ram_re <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 4 && !ram_rvalid; wait_cycles++) @(negedge rclk);
    check(ram_rvalid && ram_rcorr && ram_rdata == 29'(5 * 7919), "ecc ram corrects on read");
    repeat (600) @(posedge wclk);
    check(u_ram.mem[5][28:0] == 29'(5 * 7919) && ram_corr_count >= 2, $sformatf("scrubber wrote back, corrected count %0d", ram_corr_count));
    check(ram_uncorr_count >= 1, $sformatf("scrubber counts uncorrectable %0d", ram_uncorr_count));
    check(u_ram3.mem[5][28:0] == 29'(5 * 7919) && u_ram3.mem[5] == u_ram.mem[5] && ram3_corr_count >= 2
          && ram3_uncorr_count >= 1, "three-cycle scrubber writes back and counts");
    check(u_ram4.mem[5][28:0] == 29'(5 * 7919) && u_ram4.mem[5] == u_ram.mem[5] && ram4_corr_count >= 2
          && ram4_uncorr_count >= 1, "four-cycle scrubber writes back and counts");
    check(u_ram4r.mem[5][28:0] == 29'(5 * 7919) && u_ram4r.mem[5] == u_ram.mem[5] && ram4r_corr_count >= 2
          && ram4r_uncorr_count >= 1, "request-registered scrubber writes back and counts");
  endtask

  // A scrub read never takes the read port in a cycle of a user read
  int port_clashes = 0;

  always @(posedge wclk) begin
    if ((u_ram3.user_rd && u_ram3.scrub_rd_q) || (u_ram4.user_rd && u_ram4.scrub_rd_q)
        || (u_ram4r.user_rd && u_ram4r.scrub_rd_q))
      port_clashes++;
  end

  // Back-to-back reads of every word, with the scrubber running, return each word after exactly four cycles
  // in both four-cycle variants. A scrub read may only take a cycle with no user read.
  task automatic stream_tests();
    int ok4;
    int okr;
    ok4 = 0;
    okr = 0;
    @(posedge wclk);
    #1;
    for (int cycle = 0; cycle < 64 + 4; cycle++) begin
      if (cycle < 64) begin
        ram4_re    = 1'b1;
        ram_raddr3 = 6'(cycle);
      end else begin
        ram4_re = 1'b0;
      end
      @(posedge wclk);
      #1;
      if (cycle >= 3) begin
        // word 9 carries a double error
        if (ram4_rvalid && (cycle - 3 == 9 ? ram4_runcorr : ram4_rdata == 29'((cycle - 3) * 7919))) ok4++;
        if (ram4r_rvalid && (cycle - 3 == 9 ? ram4r_runcorr : ram4r_rdata == 29'((cycle - 3) * 7919))) okr++;
      end
    end
    check(ok4 == 64, $sformatf("four-cycle ecc ram streams 64 reads, %0d right", ok4));
    check(okr == 64, $sformatf("request-registered ecc ram streams 64 reads, %0d right", okr));
    check(!ram4r_rvalid, "request-registered ecc ram: no read valid after the stream");
    check(port_clashes == 0, $sformatf("no scrub read shares a cycle with a user read (%0d did)", port_clashes));
  endtask

  // STATIC CROSSING
  logic [11:0] static_src = '0;
  logic [11:0] static_dst;
  logic        static_mixed = 1'b0;
  logic [11:0] static_last = '0;

  cdc_static #(.W(12)) u_static (.dst_clk(rclk), .src_bus(static_src), .dst_bus(static_dst));

  // The output only ever holds a value that the source held, never a mix of two
  always @(posedge rclk) begin
    static_last <= static_dst;
    if (static_dst != static_last && static_dst != 12'h5A5 && static_dst != 12'h0F0 && static_dst != 12'h000)
      static_mixed <= 1'b1;
  end

  task automatic static_tests();
    int lag;
    logic changed_early;
    @(posedge rclk);
    #1;
    static_src = 12'h5A5;
    lag = 0;
    while (static_dst != 12'h5A5 && lag < 10) begin
      @(posedge rclk);
      #1;
      lag++;
    end
    check(static_dst == 12'h5A5 && lag >= 4 && lag <= 5,
          $sformatf("static crossing takes a new value after %0d read clock cycles", lag));

    // A source that changes every read cycle is never taken
    changed_early = 1'b0;
    for (int i = 0; i < 20; i++) begin
      static_src = (i % 2 == 0) ? 12'h0F0 : 12'hF0F;
      @(posedge rclk);
      #1;
      if (static_dst != 12'h5A5) changed_early = 1'b1;
    end
    check(!changed_early, "static crossing holds its value while the source toggles every cycle");
    static_src = 12'h0F0;
    repeat (8) @(posedge rclk);
    #1;
    check(static_dst == 12'h0F0 && !static_mixed, "static crossing settles on the last source value, never a mix");
  endtask

  initial begin
    if ($test$plusargs("powerup")) begin
      powerup_tests();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "power-up tests failed");
      $finish;
    end
    secded_tests();
    crc_tests();
    #50;
    wrst = 0;
    rrst = 0;
    ram_tests();
    stream_tests();
    static_tests();
    cancel_tests();
    write_register_tests();
    guard_tests();
    fifo9_tests();
    error_count_tests();
    powerup_tests();
    #20000;
    // With the FIFO empty, a flipped bit in one copy of the synchronized write pointer must expose no word
    for (int b = 0; b < 5; b++) begin
      @(posedge rclk);
      #1;
      u_fifo.g_sync[0].u_wptr_sync.stage[1] ^= 5'(1 << b);
      repeat (8) @(posedge rclk);
    end
    #1000;
    check(sent == 500 && received == 500, $sformatf("fifo moved %0d of %0d", received, sent));
    check(order_errors == 0, "fifo order");
    check(upsets > 20, $sformatf("fifo stream took %0d upsets in voted cells and synchronizers", upsets));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "common library tests failed");
    $finish;
  end

endmodule
