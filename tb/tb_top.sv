`timescale 1ns/1ps
module tb_top;
  import tb_pkg::*;
`ifdef TB_DPI
  import tb_model_pkg::*;
`endif
`include "tb_time.svh"

  // PINS
  logic        ref_clk;
  logic        rst_n;
  logic        lka_rx_clk;
  logic        lka_rx_frm;
  logic [7:0]  lka_rx_d;
  logic        lka_tx_clk;
  logic        lka_tx_frm;
  logic [4:0]  lka_tx_d;
  logic        lkb_rx_clk;
  logic        lkb_rx_frm;
  logic [7:0]  lkb_rx_d;
  logic        lkb_tx_clk;
  logic        lkb_tx_frm;
  logic [4:0]  lkb_tx_d;
  logic [71:0] tcam_cmd;
  logic        tcam_first;
  wire         tcam_valid;   // a net, so that Icarus can force it
  logic [2:0]  tcam_par;
  logic        tcam_rst_n;
  logic        tcam_clk;
  logic [39:0] tcam_rsp;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        alarm;

`ifdef TB_PRIORITY
  kaimai_top #(.PRIORITY_CLASS(1'b1)) u_dut (
`else
  kaimai_top u_dut (
`endif
    .ref_clk(ref_clk), .rst_n(rst_n),
    .lka_rx_clk(lka_rx_clk), .lka_rx_frm(lka_rx_frm), .lka_rx_d(lka_rx_d),
    .lka_tx_clk(lka_tx_clk), .lka_tx_frm(lka_tx_frm), .lka_tx_d(lka_tx_d),
    .lkb_rx_clk(lkb_rx_clk), .lkb_rx_frm(lkb_rx_frm), .lkb_rx_d(lkb_rx_d),
    .lkb_tx_clk(lkb_tx_clk), .lkb_tx_frm(lkb_tx_frm), .lkb_tx_d(lkb_tx_d),
    .tcam_cmd(tcam_cmd), .tcam_first(tcam_first), .tcam_valid(tcam_valid), .tcam_par(tcam_par),
    .tcam_rst_n(tcam_rst_n), .tcam_clk(tcam_clk), .tcam_rsp(tcam_rsp),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .alarm(alarm)
  );

  proc_model #(.LINK(0)) u_proc_a (
    .rx_clk(lka_rx_clk), .rx_frm(lka_rx_frm), .rx_d(lka_rx_d),
    .tx_clk(lka_tx_clk), .tx_frm(lka_tx_frm), .tx_d(lka_tx_d)
  );

  proc_model #(.LINK(1)) u_proc_b (
    .rx_clk(lkb_rx_clk), .rx_frm(lkb_rx_frm), .rx_d(lkb_rx_d),
    .tx_clk(lkb_tx_clk), .tx_frm(lkb_tx_frm), .tx_d(lkb_tx_d)
  );

  tcam_model u_tcam (
    .tcam_clk(tcam_clk), .tcam_cmd(tcam_cmd), .tcam_first(tcam_first), .tcam_valid(tcam_valid),
    .tcam_par(tcam_par), .tcam_rst_n(tcam_rst_n), .tcam_rsp(tcam_rsp)
  );

  spi_master u_spi (.spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  // REGISTER ADDRESSES
  localparam logic [15:0] R_ID          = 16'h0000;
  localparam logic [15:0] R_CONTROL     = 16'h0001;
  localparam logic [15:0] R_HOLD_LIMIT  = 16'h0002;
  localparam logic [15:0] R_ADMIT_LIMIT = 16'h0003;
  localparam logic [15:0] R_LATENCY     = 16'h0004;
  localparam logic [15:0] R_TIMEOUT     = 16'h0005;
  localparam logic [15:0] R_SCRUB       = 16'h0006;
  localparam logic [15:0] R_ALARM       = 16'h0007;
  localparam logic [15:0] R_RSP_PARITY  = 16'h0008;
  localparam logic [15:0] R_RSP_LATE    = 16'h0009;
  localparam logic [15:0] R_TIMEOUTS    = 16'h000A;
  localparam logic [15:0] R_COMMANDS    = 16'h000C;
  localparam logic [15:0] R_LANES       = 16'h000D;
  localparam logic [15:0] R_CONFIG_CHECK = 16'h000E;

  function automatic logic [15:0] r_link(input int link, input int k);
    return 16'h0010 + 16'(8 * link + k);
  endfunction

  localparam int L_STATUS = 0;
  localparam int L_CRC    = 1;
  localparam int L_BUSY   = 2;
  localparam int L_DROPS  = 3;
  localparam int L_REJECT = 4;
  localparam int L_CTRL   = 5;
  localparam int L_FRAME  = 6;

  // REFERENCE CLOCK
  real ref_ppm = 0.0;
  bit  ref_running = 1;

  initial begin : reference_clock
    real t;
    ref_clk = 1'b0;
    t = 0.0;
    forever begin
      t = t + 20000.0 / (1.0 + ref_ppm * 1.0e-6);
      #((t - now_ps()) / 1000.0);
      if (ref_running) ref_clk = ~ref_clk;
    end
  end

  // TEST SETTINGS
  string       test_name;
  int          seed;
  logic [63:0] rng;
  int          tcam_latency;
  real         run_us;
  bit          done = 0;

  function automatic logic [31:0] rnd();
    rng = rng_step(rng);
    return rng_out(rng);
  endfunction

  function automatic real rnd_range(input real lo, input real hi);
    return lo + (hi - lo) * real'(rnd() % 100001) / 100000.0;
  endfunction

  // FOUR-STATE CHECK OF THE CONTROL OUTPUTS
  bit     xcheck_armed = 0;
  longint xcheck_samples = 0;
  longint xcheck_unknown = 0;

  initial begin : unknown_outputs
    forever begin
      #2.5;
      if (xcheck_armed) begin
        xcheck_samples++;
        // Icarus 13 can report a known expression narrower than 32 bits as unknown, so the reduction is tested
        if ((^{tcam_first, tcam_valid, tcam_rst_n, tcam_par, lka_tx_frm, lkb_tx_frm, spi_miso, alarm}) === 1'bx) begin
          if (xcheck_unknown < 5)
            $display("[%0t] unknown control output: first %b valid %b rst_n %b par %b frm %b %b miso %b alarm %b",
                     $realtime, tcam_first, tcam_valid, tcam_rst_n, tcam_par, lka_tx_frm, lkb_tx_frm,
                     spi_miso, alarm);
          xcheck_unknown++;
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    u_spi.write_reg(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    u_spi.read_reg(addr, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] d;
    reg_read(addr, d);
    check((d & mask) === (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h",
                                                  what, addr, d, value, mask));
  endtask

`include "tb_probes.svh"

`ifdef TB_HAS_PROBES
  // WRITE GUARDS
  // The splitter's grant is decided a cycle ahead, so the retire FIFO's full gate in req_core must never
  // meet a retire word, and no small FIFO of the TCAM unit may refuse a write at its full flag.
  for (genvar l = 0; l < 2; l++) begin : g_write_guard
    always @(posedge u_dut.tcam_core_clk) begin
      if (!u_dut.tcam_rst) begin
        if (u_dut.ret_we[l] && u_dut.ret_full[l])
          check(0, $sformatf("link %0d retire word refused by the full retire FIFO", l));
        if (u_dut.u_tcam_unit.g_release[l].u_skid.we && u_dut.u_tcam_unit.g_release[l].u_skid.full)
          check(0, $sformatf("link %0d release skid FIFO refused a write", l));
        if (u_dut.u_tcam_unit.u_splitter.g_cq[l].u_cq.we && u_dut.u_tcam_unit.u_splitter.g_cq[l].u_cq.full)
          check(0, $sformatf("link %0d completion queue refused a write", l));
        if (u_dut.u_tcam_unit.u_splitter.g_emit[l].u_stage.we && u_dut.u_tcam_unit.u_splitter.g_emit[l].u_stage.full)
          check(0, $sformatf("link %0d staging entry refused a packet", l));
      end
    end
  end
`endif

  // PLANTED FAULTS
  // Each check of the testbench is shown to fail once by one of these, run by the self-test list.
  string fault_name;
  bit    fault_skip_profiles = 0;
  bit    fault_phantom_send = 0;

  // TEST DISPATCH
  // Every test runs from its own initial block, which Verilator writes as its own coroutine. One dispatch task
  // calling every test became a single C++ function that gcc took about an hour to compile.
  bit test_started = 0;
  bit test_found = 0;

`define TB_TEST(NAME, BODY) \
  initial begin \
    wait (test_started); \
    if (test_name == NAME) begin \
      if (test_found) check(0, {"a second test is named ", NAME}); \
      test_found = 1; \
      BODY; \
      finish_test(); \
    end \
  end

`include "tb_tests.svh"

  task automatic plant_fault(input string name);
    $display("planted fault: %s", name);
    if (name == "result_bit") begin
      u_proc_a.fault_result_bit = 1;
    end else if (name == "rsp_index") begin
      u_tcam.fault_index = 1;
    end else if (name == "tcam_setup") begin
      u_tcam.setup_ns = 6.0;
    end else if (name == "edge_strobe") begin
      u_proc_b.u_recv.sample_delay_ns = 0.05;
    end else if (name == "skip_profiles") begin
      fault_skip_profiles = 1;
    end else if (name == "phantom_send") begin
      fault_phantom_send = 1;
    end else if (name == "wait_bound") begin
      key_wait_bound_ns = 20.0;
    end else if (name == "unknown_output") begin
      fork
        begin
          wait (xcheck_armed);
          #1000;
          force tcam_valid = 1'bx;
          #20;
          release tcam_valid;
        end
      join_none
    end else begin
      check(0, $sformatf("unknown planted fault %s", name));
    end
  endtask

  // MAIN
  initial begin : main
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("latency=%d", tcam_latency)) tcam_latency = 16;
    if (!$value$plusargs("run_us=%f", run_us)) run_us = 0.0;
    if ($test$plusargs("verbose")) quiet_pass = 0;
    rng = {32'hC0FFEE00, seed};
    $display("test %s seed %0d", test_name, seed);
    if ($value$plusargs("fault=%s", fault_name)) plant_fault(fault_name);
    if ($value$plusargs("plant=%s", plant)) $display("planted fault: %s", plant);

    rst_n = 1'b0;
    test_started = 1;
    #1;
    if (!test_found) begin
      check(0, $sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  // A hung test still ends with its counts.
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 2000.0;
    #(limit_us * 1000.0);
    check(0, $sformatf("watchdog: test did not finish within %.0f us", limit_us));
    finish_test();
  end

`ifdef TB_COVERAGE
  import "DPI-C" function void tb_coverage_write();
`endif

  task automatic finish_test();
    if (done) return;
    done = 1;
`ifdef TB_COVERAGE
    tb_coverage_write();
`endif
    $display("test %s seed %0d: %0d checks passed, %0d failed", test_name, seed, n_pass, n_fail);
    $display("%0d passed, %0d failed", n_fail == 0 ? 1 : 0, n_fail == 0 ? 0 : 1);
    if (n_fail != 0) $fatal(1, "test %s failed", test_name);
    $finish;
  endtask

endmodule
