// TCAM pin registers: command outputs, forwarded clock and response capture.
module tcam_io (
  input  logic        tcam_clk,
  input  logic        tcam_fwd_clk,
  input  logic        tcam_cap_clk,
  input  logic        tcam_arst,     // device reset, asynchronous

  input  logic [71:0] cmd,
  input  logic        first,
  input  logic        valid,
  input  logic [2:0]  par,
  input  logic        reset_n,
  output logic [39:0] response,      // tcam_clk domain, two and a half cycles after capture

  output logic [71:0] pad_cmd,
  output logic        pad_first,
  output logic        pad_valid,
  output logic [2:0]  pad_par,
  output logic        pad_rst_n,
  output logic        pad_clk,
  input  logic [39:0] pad_rsp
);

  // COMMAND OUTPUTS
  // Single-rate data through ODDRX1F keeps every one of the 77 outputs in its I/O cell register.
  logic [76:0] out_bits;
  logic [76:0] out_pads;

  assign out_bits = {par, valid, first, cmd};
  assign {pad_par, pad_valid, pad_first, pad_cmd} = out_pads;

  for (genvar i = 0; i < 77; i++) begin : g_out
    ODDRX1F u_oddr (.SCLK(tcam_clk), .RST(1'b0), .D0(out_bits[i]), .D1(out_bits[i]), .Q(out_pads[i]));
  end

  // RESET PIN
  // A fabric flop with an asynchronous clear drives the pin, so the pin goes low as soon as the device
  // reset asserts, also when PLL_C has lost lock and tcam_clk has stopped. An I/O cell register on
  // tcam_clk would hold its last level. The clear comes from a synchronizer of its own, which asserts
  // without a clock and releases on tcam_clk.
  logic pin_rst;
  logic rst_n_pin;

  reset_sync u_pin_rst (.clk(tcam_clk), .arst(tcam_arst), .rst(pin_rst));

  always_ff @(posedge tcam_clk or posedge pin_rst) begin
    if (pin_rst) rst_n_pin <= 1'b0;
    else         rst_n_pin <= reset_n;
  end

  assign pad_rst_n = rst_n_pin;

  // FORWARDED CLOCK
  ODDRX1F u_clk_oddr (.SCLK(tcam_fwd_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad_clk));

  // RESPONSE CAPTURE
  logic [39:0] captured;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] captured_fall;   // falling-edge samples, not used at single rate
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0] cap_stage;
  logic [39:0] response_fall;

  for (genvar i = 0; i < 40; i++) begin : g_in
    IDDRX1F u_iddr (.SCLK(tcam_cap_clk), .RST(1'b0), .D(pad_rsp[i]), .Q0(captured[i]), .Q1(captured_fall[i]));
  end

  // tcam_cap_clk leads tcam_clk by one VCO step, so the beat moves on the falling edge of tcam_clk first.
  // The fixed phases of one PLL give that transfer 6.7 ns, checked on the routed delay.
  always_ff @(posedge tcam_cap_clk) cap_stage     <= captured;
  always_ff @(negedge tcam_clk)     response_fall <= cap_stage;
  always_ff @(posedge tcam_clk)     response      <= response_fall;

  // The tcam domain leaves reset before a first beat has passed these stages. They come up at zero after
  // configuration, so no beat is seen then, and simulation starts them from zero as well.
  initial begin
    cap_stage     = '0;
    response_fall = '0;
    response      = '0;
  end

endmodule
