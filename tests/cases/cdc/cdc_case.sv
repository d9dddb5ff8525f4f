// Two-clock design with one of each crossing structure, for the crossing check.
module cdc_case #(
  parameter bit RAW_CROSSING = 1'b0,
  parameter bit ASET_CROSSING = 1'b0     // the kept count takes the reset as it is asserted
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_n,
  output logic        observe,
  output logic        kept_a
);

  logic [7:0]  dout;
  logic        empty;
  logic [15:0] status;
  logic [7:0]  config_b;
  logic [35:0] ram_q;
  logic        raw_q;
  logic        arst;
  logic        rst_a;
  logic        rst_b;

  assign arst = !rst_n;

  // STIMULUS
  // Both sides run from local shift registers, so every input pin other than the reset is a clock.
  logic [15:0] lfsr_a = 16'hACE1;
  logic [15:0] lfsr_b = 16'h1D0F;
  logic [7:0]  din;
  logic        push;
  logic        pop;

  always_ff @(posedge clk_a) lfsr_a <= {lfsr_a[14:0], lfsr_a[15] ^ lfsr_a[13] ^ lfsr_a[12] ^ lfsr_a[10]};
  always_ff @(posedge clk_b) lfsr_b <= {lfsr_b[14:0], lfsr_b[15] ^ lfsr_b[13] ^ lfsr_b[12] ^ lfsr_b[10]};

  assign din  = lfsr_a[7:0];
  assign push = lfsr_a[9];
  assign pop  = lfsr_b[4];

  reset_sync u_rst_a (.clk(clk_a), .arst(arst), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(arst), .rst(rst_b));

  // GRAY FIFO
  logic full_unused;
  logic [2:0] level_unused;
  logic rerr_unused;

  async_fifo #(.DW(8), .AW(2)) u_fifo (
    .wclk(clk_a), .wrst_dev(rst_a), .w_frozen(1'b0), .we(push), .wdata(din), .wcommit(push), .full(full_unused),
    .wlevel(level_unused), .w_flush(1'b0),
    .rclk(clk_b), .rrst_dev(rst_b), .r_frozen(1'b0), .re(pop), .rdata(dout), .empty(empty), .rerr(rerr_unused),
    .r_flush(1'b0)
  );

  // STATUS SNAPSHOT AND STATIC CONFIGURATION
  logic [15:0] count_a;
  logic [7:0]  config_a;

  always_ff @(posedge clk_a) begin
    if (rst_a) count_a <= '0;
    else if (push) count_a <= count_a + 1'b1;
  end

  always_ff @(posedge clk_a) if (push) config_a <= din;

  cdc_snapshot #(.W(16)) u_status (.src_clk(clk_a), .src_bus(count_a), .dst_clk(clk_b), .dst_bus(status));
  cdc_static #(.W(8)) u_config (.dst_clk(clk_b), .src_bus(config_a), .dst_bus(config_b));

  // DUAL-CLOCK BLOCK RAM
  logic [8:0]  waddr;
  logic [8:0]  raddr;
  logic [15:0] corr_unused;
  logic [15:0] uncorr_unused;
  logic        rvalid_unused;
  logic        rcorr_unused;
  logic        runcorr_unused;

  always_ff @(posedge clk_a) if (push) waddr <= waddr + 1'b1;
  always_ff @(posedge clk_b) raddr <= raddr + 1'b1;

  ecc_ram #(.DW(36), .AW(9), .SCRUB_WRITEBACK(1'b0)) u_ram (
    .clk_a(clk_a), .rst_a(rst_a), .we_a(push), .addr_a(waddr), .wdata_a({din, din, din, din, din[3:0]}),
    .clk_b(clk_b), .re_b(1'b1), .addr_b(raddr), .rdata_b(ram_q), .rvalid_b(rvalid_unused), .rcorr_b(rcorr_unused),
    .runcorr_b(runcorr_unused), .scrub_interval(24'd0), .corr_count(corr_unused), .uncorr_count(uncorr_unused)
  );

  // LEVEL SYNCHRONIZER
  logic level_a;
  logic level_b;

  always_ff @(posedge clk_a) level_a <= din[0] ^ din[1];

  sync_2ff u_level (.clk(clk_b), .d(level_a), .q(level_b));

  // UNSYNCHRONIZED PATH
  logic raw_b;

  always_ff @(posedge clk_b) raw_b <= RAW_CROSSING ? count_a[3] : level_b;

  assign raw_q = raw_b;

  // FREEZE OF A KEPT COUNT
  // Side A alone is reset on a request from side B. The count keeps its value over that reset, so it takes the
  // reset from a synchronizer on its own clock.
  logic       request_b;
  logic       rst_side_a;
  logic       freeze_a;
  logic [3:0] kept;

  always_ff @(posedge clk_b) request_b <= lfsr_b[11] && lfsr_b[3];

  reset_sync u_rst_side_a (.clk(clk_a), .arst(arst || request_b), .rst(rst_side_a));
  sync_2ff u_freeze (.clk(clk_a), .d(rst_side_a), .q(freeze_a));

  always_ff @(posedge clk_a) if (!(ASET_CROSSING ? rst_side_a : freeze_a) && push) kept <= kept + 1'b1;

  // OUTPUT
  always_ff @(posedge clk_b) observe <= ^{dout, empty, status, config_b, ram_q, raw_q};
  always_ff @(posedge clk_a) kept_a <= ^kept;

endmodule
