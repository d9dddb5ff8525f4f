// Response buffer testbench: power-up with the scrubber running, then a write and its read.
`timescale 1ns/1ps
module tb_resp_buffer;
  import kt_pkg::*;
  import tcam_pkg::*;

  int passed = 0;
  int failed = 0;
  int plant  = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // DUT
  logic              clk = 0;
  logic              rst = 1;
  logic              we = 0;
  rb_write_t         wdata = '0;
  logic              wparity = 0;
  logic              write_bad;
  logic              re = 0;
  logic [12:0]       raddr = '0;
  resp_word_t [3:0]  rdata;
  logic              rvalid;
  logic [3:0]        rcorr;
  logic [3:0]        runcorr;
  logic [3:0][15:0]  corr_count;
  logic [3:0][15:0]  uncorr_count;

  always #5 clk = !clk;

  tcam_resp_buffer #(.READ_LATENCY(3)) u_dut (
    .clk, .rst, .scrub_interval(24'd1), .we, .wdata, .wparity, .write_bad, .re, .raddr, .rdata, .rvalid,
    .rcorr, .runcorr, .corr_count, .uncorr_count
  );

  // OUTPUT WATCH
  // From the reset on, no output may be unknown, and nothing may be read, corrected or dropped unasked
  int  unknown_cycles = 0;
  int  unasked = 0;
  bit  reading = 0;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      if ((^{write_bad, rvalid, rcorr, runcorr, corr_count, uncorr_count}) === 1'bx) unknown_cycles++;
      else if (write_bad || (!reading && (rvalid || rcorr != '0 || runcorr != '0))) unasked++;
    end
  end

  // POWER-UP
  // Run with +verilator+rand+reset+2, every register starts from an arbitrary value unless the RTL gives it one.
  // The reset lasts two cycles, and the scrubber then reads every word of every bank at interval 1. Nothing was
  // written, so nothing may be counted. The planted fault puts a single-bit error into a word of bank 0.
  initial begin
    if ($value$plusargs("plant=%d", plant)) ;
    repeat (2) @(posedge clk);
    #1 rst = 0;
    if (plant == 1) u_dut.g_bank[0].u_bank.mem[100] = 1;
    repeat (20000) @(posedge clk);
    #1;
    for (int b = 0; b < 4; b++)
      check(corr_count[b] === 16'd0 && uncorr_count[b] === 16'd0,
            $sformatf("bank %0d counts no error after a full scrub pass of words never written (%0d, %0d)",
                      b, corr_count[b], uncorr_count[b]));
    check(unknown_cycles == 0 && unasked == 0,
          $sformatf("no unknown output and no unasked event after the reset (%0d unknown, %0d unasked)",
                    unknown_cycles, unasked));

    // WRITE AND READ BACK
    @(negedge clk);
    we              = 1;
    wdata.link      = 1'b1;
    wdata.context_id = 12'd77;
    wdata.bank      = 2'd2;
    wdata.word      = resp_word_t'(29'h0ABC_DEF);
    wparity         = ^{1'b1, wdata};
    @(negedge clk);
    we = 0;
    repeat (3) @(negedge clk);
    reading = 1;
    re      = 1;
    raddr   = {1'b1, 12'd77};
    @(negedge clk);
    re = 0;
    begin
      int lag;
      lag = 0;
      while (!rvalid && lag < 8) begin
        @(negedge clk);
        lag++;
      end
      check(rvalid && rdata[2] == resp_word_t'(29'h0ABC_DEF) && rcorr == '0 && runcorr == '0,
            $sformatf("written word read back from bank 2 (%h, valid %b, after %0d cycles)", rdata[2], rvalid, lag));
    end
    @(negedge clk);
    reading = 0;
    check(!write_bad, "a write with good parity is taken");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
