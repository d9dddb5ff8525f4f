// Request descriptors of one link by slot, read by the command builder and, for a flush, by the allocator.
module desc_ram
  import kt_pkg::*;
  import core_pkg::*;
#(
  parameter int READ_LATENCY = 2     // command builder port only
) (
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    we,
  input  logic [SLOT_BITS-1:0]    waddr,
  input  desc_t                   wdata,

  // command builder
  input  logic                    tcam_clk,
  input  logic                    re,
  input  logic [SLOT_BITS-1:0]    raddr,
  output desc_t                   rdata,
  output logic                    rvalid,
  output logic                    rcorr,
  output logic                    runcorr,       // the lane fields are lost, rdata names the request
  output logic                    rlost,         // the request cannot be named either

  // flush view on core_clk: context, segment count and request type
  input  logic                    flush_re,
  input  logic [SLOT_BITS-1:0]    flush_raddr,
  output logic [CONTEXT_BITS-1:0] flush_ctx,
  output logic [1:0]              flush_nseg_minus1,
  output logic                    flush_is_write,
  output logic                    flush_unc,

  input  logic [23:0]             scrub_interval,
  output logic [15:0]             corr_count,
  output logic [15:0]             uncorr_count,
  output logic [15:0]             flush_corr_count,
  output logic [15:0]             flush_uncorr_count
);

  localparam int NAME_W = CONTEXT_BITS + EPOCH_BITS + 6;

  /* verilator lint_off UNUSEDSIGNAL */
  logic flush_rvalid;     // fixed latency, errors counted inside the RAM
  logic flush_rcorr;
  logic name_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // NAMING FIELDS IN A SECOND CODEWORD
  // The fields that name the request are kept twice, once in the full word and once in a codeword of their
  // own, so an uncorrectable word still lets the builder end the request with an error status.
  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_id;
    logic                    gen;
    logic [EPOCH_BITS-1:0]   epoch;
    logic [1:0]              nseg_minus1;
    logic                    pair01;
    logic                    pair23;
    logic                    is_write;
  } name_t;

  name_t       name_wdata;
  name_t       name_rdata;
  desc_t       full_rdata;
  logic        full_rcorr;
  logic        full_runcorr;
  logic        name_rcorr;
  logic        name_runcorr;
  logic [15:0] full_corr_count;
  logic [15:0] full_uncorr_count;
  logic [15:0] name_corr_count;
  logic [15:0] name_uncorr_count;

  assign name_wdata = {wdata.context_id, wdata.gen, wdata.epoch, wdata.nseg_minus1, wdata.pair01, wdata.pair23,
                      wdata.is_write};

  // Read and scrubbed on tcam_clk, so no write-back, as in the key store.
  ecc_ram #(.DW($bits(desc_t)), .AW(SLOT_BITS), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(READ_LATENCY)) u_ram (
    .clk_a(core_clk), .rst_a(core_rst), .we_a(we), .addr_a(waddr), .wdata_a(wdata),
    .clk_b(tcam_clk), .re_b(re), .addr_b(raddr),
    .rdata_b(full_rdata), .rvalid_b(rvalid), .rcorr_b(full_rcorr), .runcorr_b(full_runcorr),
    .scrub_interval(scrub_interval), .corr_count(full_corr_count), .uncorr_count(full_uncorr_count)
  );

  ecc_ram #(.DW(NAME_W), .AW(SLOT_BITS), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(READ_LATENCY)) u_name (
    .clk_a(core_clk), .rst_a(core_rst), .we_a(we), .addr_a(waddr), .wdata_a(name_wdata),
    .clk_b(tcam_clk), .re_b(re), .addr_b(raddr),
    .rdata_b(name_rdata), .rvalid_b(name_rvalid), .rcorr_b(name_rcorr), .runcorr_b(name_runcorr),
    .scrub_interval(scrub_interval), .corr_count(name_corr_count), .uncorr_count(name_uncorr_count)
  );

  always_comb begin
    rdata = full_rdata;
    if (full_runcorr) begin
      rdata             = '0;
      rdata.context_id  = name_rdata.context_id;
      rdata.gen         = name_rdata.gen;
      rdata.epoch       = name_rdata.epoch;
      rdata.nseg_minus1 = name_rdata.nseg_minus1;
      rdata.pair01      = name_rdata.pair01;
      rdata.pair23      = name_rdata.pair23;
      rdata.is_write    = name_rdata.is_write;
    end
  end

  assign rcorr   = full_rcorr || name_rcorr;
  assign runcorr = full_runcorr;
  assign rlost   = full_runcorr && name_runcorr;

  // Both codewords count as one RAM on the register port
  function automatic logic [15:0] sat_sum(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign corr_count   = sat_sum(full_corr_count, name_corr_count);
  assign uncorr_count = sat_sum(full_uncorr_count, name_uncorr_count);

  // A narrow second copy gives the core side its own read port, one EBR instead of two.
  ecc_ram #(.DW(CONTEXT_BITS + 3), .AW(SLOT_BITS), .SCRUB_WRITEBACK(1'b1), .READ_LATENCY(FV_LATENCY)) u_flush_view (
    .clk_a(core_clk), .rst_a(core_rst), .we_a(we), .addr_a(waddr),
    .wdata_a({wdata.context_id, wdata.nseg_minus1, wdata.is_write}),
    .clk_b(core_clk), .re_b(flush_re), .addr_b(flush_raddr),
    .rdata_b({flush_ctx, flush_nseg_minus1, flush_is_write}), .rvalid_b(flush_rvalid), .rcorr_b(flush_rcorr),
    .runcorr_b(flush_unc),
    .scrub_interval(scrub_interval), .corr_count(flush_corr_count), .uncorr_count(flush_uncorr_count)
  );

endmodule
