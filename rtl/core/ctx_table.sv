// Context table of one link: {busy, gen} for 4096 contexts, read and written by the allocator pipeline.
module ctx_table
  import kt_pkg::*;
  import core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    we,
  input  logic [CONTEXT_BITS-1:0] waddr,
  input  ctx_word_t               wdata,
  input  logic                    re,
  input  logic [CONTEXT_BITS-1:0] raddr,
  output ctx_word_t               rdata,
  output logic                    runc,
  input  logic [23:0]             scrub_interval,
  output logic [15:0]             corr_count,
  output logic [15:0]             uncorr_count
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic rvalid;     // fixed latency, errors counted inside the RAM
  logic rcorr;
  /* verilator lint_on UNUSEDSIGNAL */

  ecc_ram #(.DW($bits(ctx_word_t)), .AW(CONTEXT_BITS), .SCRUB_WRITEBACK(1'b1), .READ_LATENCY(CTX_LATENCY)) u_ram (
    .clk_a(clk), .rst_a(rst), .we_a(we), .addr_a(waddr), .wdata_a(wdata),
    .clk_b(clk), .re_b(re), .addr_b(raddr),
    .rdata_b(rdata), .rvalid_b(rvalid), .rcorr_b(rcorr), .runcorr_b(runc),
    .scrub_interval(scrub_interval), .corr_count(corr_count), .uncorr_count(uncorr_count)
  );

endmodule
