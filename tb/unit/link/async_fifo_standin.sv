// Register-only stand-in for async_fifo, used to time the link logic apart from the FIFO.
module async_fifo #(
  parameter int DW = 32,
  parameter int AW = 4,
  parameter bit STRICT_DECODE = 1'b0,
  parameter bit WRITE_OWN_NEXT = 1'b0
) (
  input  logic          wclk,
  input  logic          wrst_dev,
  input  logic          w_frozen,
  input  logic          w_hold = 1'b0,
  input  logic          w_discard = 1'b0,
  input  logic          we,
  input  logic [DW-1:0] wdata,
  input  logic          wcommit,
  output logic          full,
  output logic [AW:0]   wlevel,
  input  logic          w_flush,

  input  logic          rclk,
  input  logic          rrst_dev,
  input  logic          r_frozen,
  input  logic          re,
  output logic [DW-1:0] rdata,
  output logic          empty,
  output logic [AW:0]   rlevel,
  output logic          rerr,
  output logic          rcorr_event,
  output logic          runcorr_event,
  input  logic          r_flush
);

  // Every input ends in a flop and every output starts at one, so no path runs through
  logic [DW+6:0] write_side;
  logic [3:0]    read_side;

  always_ff @(posedge wclk) begin
    write_side <= {write_side[DW+5:0] ^ {wdata, we, wcommit, w_frozen, w_hold, w_discard, w_flush, wrst_dev}, 1'b0};
    full       <= write_side[0] ^ write_side[3];
    wlevel     <= write_side[AW:0];
  end

  always_ff @(posedge rclk) begin
    read_side <= {read_side[2:0] ^ {re, r_frozen, r_flush}, rrst_dev};
    rdata     <= {rdata[DW-2:0], read_side[3]};
    empty     <= read_side[1];
    rlevel    <= {rlevel[AW-1:0], read_side[2]};
    rerr      <= read_side[2];
    rcorr_event   <= read_side[0];
    runcorr_event <= read_side[3];
  end

endmodule
