// Unit testbench of the descriptor RAM and its naming codeword.
`timescale 1ns/1ps
module tb_desc_ram;
  import kt_pkg::*;
  import core_pkg::*;

  localparam int LATENCY = 3;

  logic core_clk = 1'b0;
  logic tcam_clk = 1'b0;
  logic core_rst = 1'b1;

  always #6.667 core_clk = !core_clk;
  always #5     tcam_clk = !tcam_clk;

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

  // DEVICE
  logic                    we = 1'b0;
  logic [SLOT_BITS-1:0]    waddr = '0;
  desc_t                   wdata = '0;
  logic                    re = 1'b0;
  logic [SLOT_BITS-1:0]    raddr = '0;
  desc_t                   rdata;
  logic                    rvalid;
  logic                    rcorr;
  logic                    runcorr;
  logic                    rlost;
  logic                    flush_re = 1'b0;
  logic [SLOT_BITS-1:0]    flush_raddr = '0;
  logic [CONTEXT_BITS-1:0] flush_ctx;
  logic [1:0]              flush_nseg_minus1;
  logic                    flush_is_write;
  logic                    flush_unc;
  logic [15:0]             corr_count;
  logic [15:0]             uncorr_count;

  desc_ram #(.READ_LATENCY(LATENCY)) dut (
    .core_clk, .core_rst, .we, .waddr, .wdata,
    .tcam_clk, .re, .raddr, .rdata, .rvalid, .rcorr, .runcorr, .rlost,
    .flush_re, .flush_raddr, .flush_ctx, .flush_nseg_minus1, .flush_is_write, .flush_unc,
    .scrub_interval(24'hFFFFFF), .corr_count, .uncorr_count, .flush_corr_count(), .flush_uncorr_count()
  );

  // ACCESS TASKS
  desc_t written [8];

  task automatic write_slot(input int slot, input desc_t d);
    @(posedge core_clk);
    we <= 1'b1; waddr <= SLOT_BITS'(slot); wdata <= d;
    @(posedge core_clk);
    we <= 1'b0;
    written[slot] = d;
  endtask

  task automatic read_slot(input int slot, output desc_t d, output logic corr, output logic unc,
                           output logic lost);
    int waited;
    @(negedge tcam_clk);
    re = 1'b1; raddr = SLOT_BITS'(slot);
    @(negedge tcam_clk);
    re = 1'b0;
    waited = 1;
    while (!rvalid && waited < LATENCY + 2) begin
      @(negedge tcam_clk);
      waited++;
    end
    check(rvalid && waited == LATENCY, $sformatf("read of slot %0d valid after %0d cycles", slot, waited));
    d    = rdata;
    corr = rcorr;
    unc  = runcorr;
    lost = rlost;
  endtask

  function automatic bit same_name(input desc_t a, input desc_t b);
    return a.context_id == b.context_id && a.gen == b.gen && a.epoch == b.epoch &&
           a.nseg_minus1 == b.nseg_minus1 && a.is_write == b.is_write;
  endfunction

  // SEQUENCE
  initial begin
    desc_t       d;
    logic        corr;
    logic        unc;
    logic        lost;
    logic [15:0] unc_before;

    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (40) @(posedge core_clk);

    for (int s = 0; s < 8; s++) begin
      desc_t w;
      w = desc_t'({$urandom, $urandom});
      write_slot(s, w);
    end
    repeat (10) @(posedge tcam_clk);

    // CLEAN READS
    for (int s = 0; s < 8; s++) begin
      read_slot(s, d, corr, unc, lost);
      check(d == written[s] && !corr && !unc && !lost, $sformatf("clean read of slot %0d", s));
    end

    // ONE BIT IN EITHER CODEWORD IS CORRECTED
    dut.u_ram.mem[1][9] = !dut.u_ram.mem[1][9];
    dut.u_name.mem[2][4] = !dut.u_name.mem[2][4];
    read_slot(1, d, corr, unc, lost);
    check(d == written[1] && corr && !unc && !lost, "single error in the full word corrected");
    read_slot(2, d, corr, unc, lost);
    check(d == written[2] && corr && !unc && !lost, "single error in the naming word corrected");

    // FULL WORD UNCORRECTABLE: THE NAMING WORD ANSWERS
    unc_before = uncorr_count;
    dut.u_ram.mem[3] ^= 58'h5;
    if (plant == 1) dut.u_name.mem[3] ^= 25'h5;
    read_slot(3, d, corr, unc, lost);
    check(unc && !lost, "uncorrectable full word flagged, request still named");
    check(same_name(d, written[3]), "naming fields taken from the naming word");
    check(d.info == '0 && !d.wide, "lane fields cleared");

    // NAMING WORD UNCORRECTABLE ALONE: THE FULL WORD IS USED
    dut.u_name.mem[4] ^= 25'h18;
    read_slot(4, d, corr, unc, lost);
    check(d == written[4] && !unc && !lost, "uncorrectable naming word does not touch the full word");

    // BOTH UNCORRECTABLE: THE REQUEST CANNOT BE NAMED
    dut.u_ram.mem[5] ^= 58'h300;
    dut.u_name.mem[5] ^= 25'h3;
    read_slot(5, d, corr, unc, lost);
    check(unc && lost, "both codewords uncorrectable");

    // COUNTS, BOTH CODEWORDS ON ONE COUNTER
    repeat (10) @(posedge core_clk);
    check(uncorr_count - unc_before == 16'd4, $sformatf("uncorrectable count rose by %0d, want 4",
                                                     uncorr_count - unc_before));
    check(corr_count >= 16'd2, $sformatf("corrected count %0d", corr_count));

    // A WRITE REPAIRS BOTH CODEWORDS
    write_slot(5, written[6]);
    read_slot(5, d, corr, unc, lost);
    check(d == written[6] && !unc && !lost, "rewritten slot reads clean");

    // FLUSH VIEW UNTOUCHED
    @(posedge core_clk);
    flush_re <= 1'b1; flush_raddr <= 9'd3;
    @(posedge core_clk);
    flush_re <= 1'b0;
    repeat (FV_LATENCY - 1) @(posedge core_clk);
    #1;
    d = written[3];
    check(flush_ctx == d.context_id && !flush_unc, "flush view of slot 3");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #200us;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
