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

  // TRACKER WRITE, CHECKED HERE
  input  logic                 we,
  input  rb_write_t            wdata,
  input  logic                 wparity,     // even parity over {1, wdata, wparity}
  output logic                 write_bad,   // a write was dropped by its parity check, a cycle later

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

  localparam int CW = secded_cw($bits(resp_word_t));

  logic [3:0] bank_rvalid;

  // WRITE STAGE
  // The tracker word is encoded once and registered with its row, a bank select and three partial sums of its
  // parity check. Each bank's write enable then needs one LUT ahead of its write register, so the check and the
  // encoder stay on this side of the routes across the die. A write lands two cycles after `we`, still two
  // cycles ahead of the splitter's earliest read of the row. An upset in the staged codeword is corrected on
  // the read like one in the RAM.
  logic [45:0]   checked;
  logic [3:0]    stage_sel;
  logic [2:0]    stage_sum;
  logic          stage_ok;
  logic [12:0]   stage_addr;
  logic [CW-1:0] stage_code;
  logic [CW-1:0] wcode;

  assign checked = {1'b1, wdata, wparity};

  secded_enc #(.DW($bits(resp_word_t))) u_enc (.data(wdata.word), .code(wcode));

  always_ff @(posedge clk) begin
    if (rst) stage_sel <= '0;
    else     for (int b = 0; b < 4; b++) stage_sel[b] <= we && wdata.bank == 2'(b);
    stage_sum  <= {^checked[45:32], ^checked[31:16], ^checked[15:0]};
    stage_addr <= {wdata.link, wdata.context_id};
    stage_code <= wcode;
  end

  // The bank writes come from these registers, so their start value keeps the first cycles, ahead of the
  // reset, from writing the RAMs
  initial begin
    stage_sel  = '0;
    stage_sum  = '0;
    stage_addr = '0;
    stage_code = '0;
  end

  assign stage_ok  = ^stage_sum == 1'b0;
  assign write_bad = stage_sel != 4'b0000 && !stage_ok;

  // BANKS
  // Every lane of a request writes its row before the splitter reads it, so a word that is used is at most
  // microseconds old and the scrubber only counts. A write-back would put the decoder and a second encoder
  // in one cycle behind the deep RAM's output.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [28:0] bank_q;

    ecc_ram #(.DW(29), .AW(13), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(READ_LATENCY), .WRITE_REGISTER(1'b1),
              .ENCODED_WRITE(1'b1)) u_bank (
      .clk_a          (clk),
      .rst_a          (rst),
      .we_a           (stage_sel[b] && stage_ok),
      .addr_a         (stage_addr),
      .wdata_a        (stage_code),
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
