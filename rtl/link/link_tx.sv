// Transmit link: edge clock, divider and output gearboxes around the transmit fabric.
module link_tx #(
  parameter int CREDIT_GAP = 125
) (
  input  logic         tx_eclk_in,       // 250 MHz from the link PLL, before the edge clock sync
  input  logic         dev_arst,
  input  logic         tx_arst,          // PLL lock loss
  input  logic         eclk_stop = 1'b0,     // gearbox sequence from the link manager, core_clk
  input  logic         div_reset = 1'b0,
  input  logic         gearbox_reset = 1'b0,
  input  logic         tx_hold = 1'b0,       // transmit logic held until the sequence ends
  output logic         tx_clk,           // 125 MHz divided transmit clock
  output logic [2:0]   tx_in_reset,
  output logic         tx_alive,         // clock-alive toggle, to the link manager

  output logic         pad_clk,          // LVDS P sides
  output logic         pad_frm,
  output logic [4:0]   pad_d,

  input  logic         tcam_clk,
  input  logic         tcam_rst,
  input  logic [23:0]  scrub_interval,      // tcam domain
  output logic [15:0]  store_corr_count,    // tcam domain
  output logic [15:0]  store_uncorr_count,
  input  logic         res_we,
  input  logic [41:0]  res_wdata,
  input  logic         res_wcommit,
  input  logic         res_w_flush,
  output logic         res_full,
  output logic [11:0]  res_wlevel,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [11:0]  freed_count,
  input  logic         freed_parity,
  output logic [15:0]  fifo_errors,
  output logic [15:0]  credit_errors,
  output logic [15:0]  cross_corr_count,
  output logic [15:0]  cross_uncorr_count
);

  logic            tx_eclk;
  logic            fabric_arst;
  logic [4:0][3:0] out_data;
  logic [3:0]      out_frame;

  // CLOCKS
  // The link manager runs the edge clock and divider synchronization of the ECP5 and ECP5-5G
  // High-Speed I/O Interface technical note (generic DDR X2 interfaces) after every PLL lock.
  ECLKSYNCB u_eclksync (.ECLKI(tx_eclk_in), .STOP(eclk_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(tx_eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  assign fabric_arst = tx_arst || tx_hold;

  // FABRIC
  link_tx_fabric #(.CREDIT_GAP(CREDIT_GAP)) u_fabric (
    .tx_clk(tx_clk), .dev_arst(dev_arst), .tx_arst(fabric_arst), .tx_in_reset(tx_in_reset),
    .tx_alive(tx_alive),
    .out_data(out_data), .out_frame(out_frame),
    .tcam_clk(tcam_clk), .tcam_rst(tcam_rst), .scrub_interval(scrub_interval),
    .store_corr_count(store_corr_count), .store_uncorr_count(store_uncorr_count), .res_we(res_we), .res_wdata(res_wdata),
    .res_wcommit(res_wcommit), .res_w_flush(res_w_flush), .res_full(res_full), .res_wlevel(res_wlevel),
    .core_clk(core_clk), .core_rst(core_rst), .freed_count(freed_count), .freed_parity(freed_parity),
    .fifo_errors(fifo_errors), .credit_errors(credit_errors),
    .cross_corr_count(cross_corr_count), .cross_uncorr_count(cross_uncorr_count)
  );

  // GEARBOXES
  // The clock pair sends 1010 each word, a 250 MHz clock edge-aligned with the data.
  for (genvar l = 0; l < 5; l++) begin : g_data
    ODDRX2F u_oddr (
      .SCLK(tx_clk), .ECLK(tx_eclk), .RST(gearbox_reset),
      .D0(out_data[l][3]), .D1(out_data[l][2]), .D2(out_data[l][1]), .D3(out_data[l][0]), .Q(pad_d[l])
    );
  end

  ODDRX2F u_oddr_frame (
    .SCLK(tx_clk), .ECLK(tx_eclk), .RST(gearbox_reset),
    .D0(out_frame[3]), .D1(out_frame[2]), .D2(out_frame[1]), .D3(out_frame[0]), .Q(pad_frm)
  );

  ODDRX2F u_oddr_clock (
    .SCLK(tx_clk), .ECLK(tx_eclk), .RST(gearbox_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(pad_clk)
  );

endmodule
