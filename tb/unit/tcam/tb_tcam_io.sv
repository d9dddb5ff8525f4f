// Unit testbench of the TCAM pin registers: the reset pin with tcam_clk stopped, and its release.
`timescale 1ns / 1ps
module tb_tcam_io;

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

  // CLOCKS
  logic tcam_clk = 1'b0;
  logic running  = 1'b1;

  always begin
    #5;
    if (running) tcam_clk = !tcam_clk;
  end

  // DUT
  logic        tcam_arst = 1'b1;
  logic [71:0] cmd = '0;
  logic        first = 1'b0;
  logic        valid = 1'b0;
  logic [2:0]  par = '0;
  logic        reset_n = 1'b0;
  logic [39:0] response;
  logic [71:0] pad_cmd;
  logic        pad_first;
  logic        pad_valid;
  logic [2:0]  pad_par;
  logic        pad_rst_n;
  logic        pad_clk;

  tcam_io dut (
    .tcam_clk(tcam_clk), .tcam_fwd_clk(tcam_clk), .tcam_cap_clk(tcam_clk), .tcam_arst(tcam_arst),
    .cmd(cmd), .first(first), .valid(valid), .par(par), .reset_n(reset_n), .response(response),
    .pad_cmd(pad_cmd), .pad_first(pad_first), .pad_valid(pad_valid), .pad_par(pad_par),
    .pad_rst_n(pad_rst_n), .pad_clk(pad_clk), .pad_rsp(40'd0)
  );

  // PIN MONITOR
  // Every change of the reset pin is counted, and a rise must come with a rising edge of tcam_clk
  int    pin_changes = 0;
  int    rises_off_edge = 0;
  time   last_clk_rise = 0;

  always @(posedge tcam_clk) last_clk_rise = $time;

  always @(pad_rst_n) begin
    pin_changes++;
    if (pad_rst_n === 1'b1 && $time - last_clk_rise > 1) rises_off_edge++;
  end

  // SEQUENCE
  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);

    // Out of reset, the pin follows the unit's reset_n on tcam_clk
    repeat (3) @(posedge tcam_clk);
    #1 tcam_arst = 1'b0;
    repeat (3) @(posedge tcam_clk);
    #1 reset_n = 1'b1;
    repeat (3) @(posedge tcam_clk);
    check(pad_rst_n === 1'b1, "reset pin released");

    // A command beat still passes the I/O registers
    #1;
    cmd = 72'h12_3456_789A_BCDE_F012;
    first = 1'b1;
    valid = 1'b1;
    par = 3'b101;
    @(posedge tcam_clk);
    #1;
    valid = 1'b0;
    first = 1'b0;
    check(pad_cmd == 72'h12_3456_789A_BCDE_F012 && pad_valid && pad_first && pad_par == 3'b101, "command beat at the pins");

    // PLL_C loses lock: tcam_clk stops, then the domain reset asserts without a clock edge
    for (int level = 0; level < 2; level++) begin
      int changes_before;
      @(posedge tcam_clk);
      #(2 + 5 * level);
      running = 1'b0;
      #20;
      changes_before = pin_changes;
      if (plant != 1) tcam_arst = 1'b1;
      #2;
      check(pad_rst_n === 1'b0, $sformatf("reset pin low within 2 ns with tcam_clk stopped %s",
                                          level ? "low" : "high"));
      #200;
      check(pad_rst_n === 1'b0, "reset pin stays low while tcam_clk is stopped");
      check(pin_changes - changes_before == 1, $sformatf("reset pin changed %0d times, want 1",
                                                         pin_changes - changes_before));

      // Relock: the clock runs again, the device reset ends, and the unit raises reset_n some cycles later
      reset_n = 1'b0;
      running = 1'b1;
      repeat (3) @(posedge tcam_clk);
      #1 tcam_arst = 1'b0;
      check(pad_rst_n === 1'b0, "reset pin low in the first cycle after the device reset");
      repeat (2) @(posedge tcam_clk);
      #1 reset_n = 1'b1;
      repeat (2) @(posedge tcam_clk);
      #1;
      check(pad_rst_n === 1'b1, "reset pin released after relock");
    end

    check(rises_off_edge == 0, $sformatf("%0d reset pin releases away from a tcam_clk edge", rises_off_edge));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
