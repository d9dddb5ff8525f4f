// Banked response buffer, one bank per segment index, rows by link and context.
module tcam_resp_buffer
  import kt_pkg::*;
  import tcam_pkg::*;
#(
  parameter int READ_LATENCY = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [23:0]          scrub_interval,

  // TRACKER WRITE
  input  logic                 we,
  input  rb_write_t            wdata,

  // SPLITTER READ, ALL FOUR BANKS AT ONE ROW
  input  logic                 re,
  input  logic [12:0]          raddr,       // {link, context}
  output resp_word_t [3:0]     rdata,
  output logic                 rvalid,
  output logic [3:0]           rcorr,
  output logic [3:0]           runcorr,

  output logic [3:0][15:0]     corr_count,
  output logic [3:0][15:0]     uncorr_count
);

  logic [3:0] bank_rvalid;

  // Every lane of a request writes its row before the splitter reads it, so a word that is used is at most
  // microseconds old and the scrubber only counts. A write-back would put the decoder and a second encoder
  // in one cycle behind the deep RAM's output. The write enable and encoded word are registered in each bank
  // and land a cycle after `we`, which is still a cycle ahead of the splitter's read of the last lane.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [28:0] bank_q;

    ecc_ram #(.DW(29), .AW(13), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(READ_LATENCY), .WRITE_REGISTER(1'b1)) u_bank (
      .clk_a          (clk),
      .rst_a          (rst),
      .we_a           (we && wdata.bank == 2'(b)),
      .addr_a         ({wdata.link, wdata.context_id}),
      .wdata_a        (wdata.word),
      .clk_b          (clk),
      .re_b           (re),
      .addr_b         (raddr),
      .rdata_b        (bank_q),
      .rvalid_b       (bank_rvalid[b]),
      .rcorr_b        (rcorr[b]),
      .runcorr_b      (runcorr[b]),
      .scrub_interval (scrub_interval),
      .corr_count     (corr_count[b]),
      .uncorr_count   (uncorr_count[b])
    );

    assign rdata[b] = resp_word_t'(bank_q);
  end

  assign rvalid = &bank_rvalid;

endmodule
