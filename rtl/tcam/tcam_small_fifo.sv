// Single-clock show-ahead FIFO in LUT RAM, with SECDED entries and voted pointers.
module tcam_small_fifo #(
  parameter int DW              = 20,
  parameter int AW              = 3,
  parameter bit OUTPUT_REGISTER = 1'b1,  // head from registers, two more cycles from write to read
  parameter bit ECC             = 1'b1,  // 0 where a check further on covers the data, pointers still voted
  parameter bit PARITY          = 1'b0   // entries carry even parity over {1, data}, checked on the way out
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          we,
  input  logic [DW-1:0] wdata,
  input  logic          re,
  output logic [DW-1:0] rdata,
  output logic          empty,
  output logic          ahead,           // the head is valid next cycle, unless it is read or dropped
  output logic [AW:0]   level,
  output logic          corr_event,      // an entry left the RAM with one bit corrected
  output logic          uncorr_event     // an uncorrectable entry was dropped
);

  localparam int          CW   = ECC ? kt_pkg::secded_cw(DW) : DW;
  localparam int          CHECK_BITS = kt_pkg::secded_p(DW);

  // Syndromes at which the decoder flips a data bit
  function automatic logic [2**CHECK_BITS-1:0] data_syndromes();
    logic [2**CHECK_BITS-1:0] table_bits;
    table_bits = '0;
    for (int b = 0; b < DW; b++) table_bits[kt_pkg::secded_pos(b)] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [2**CHECK_BITS-1:0] DATA_SYNDROME = data_syndromes();

  // The read is asynchronous, and a block RAM would put its 5 ns output ahead of the reader's logic
  (* ram_style = "distributed" *)
  logic [CW-1:0] mem [2**AW];
  logic [CW-1:0] wcode;
  logic [CW-1:0] head_code;
  logic [CW-1:0] dec_code;
  logic [DW-1:0] dec_data;
  logic          dec_corr;
  logic          dec_uncorr;
  logic [AW:0]   wptr;
  logic [AW:0]   rptr;
  logic [AW:0]   wptr_next;
  logic [AW:0]   rptr_next;
  logic [AW:0]   wptr_step;
  logic [AW:0]   rptr_step;
  logic [AW:0]   stored;
  logic          ram_empty;
  logic          full;
  logic          push;
  logic          load;
  logic          out_valid;
  logic          code_valid;
  logic          corr_now;
  logic          uncorr_now;

  // Configuration clears the LUT RAM, and the all-zero word is a valid codeword
  initial begin
    for (int address = 0; address < 2**AW; address++) mem[address] = '0;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) mem[wptr[AW-1:0]] <= wcode;
  end

  assign head_code = mem[rptr[AW-1:0]];

  if (ECC) begin : g_ecc
    secded_enc #(.DW(DW)) u_enc (.data(wdata), .code(wcode));
    secded_dec #(.DW(DW)) u_dec (.code(dec_code), .data(dec_data), .corrected(dec_corr), .uncorrectable(dec_uncorr));
  end else begin : g_plain
    assign wcode      = wdata;
    assign dec_data   = dec_code;
    assign dec_corr   = 1'b0;
    assign dec_uncorr = 1'b0;
  end

  // POINTERS
  // Each pointer is kept three times and every copy is loaded from the vote, so an upset in one copy is
  // outvoted at once and gone after the next edge.
  logic [2:0][AW:0] wptr_copy;
  logic [2:0][AW:0] rptr_copy;

  for (genvar k = 0; k < 3; k++) begin : g_pointer
    tmr_cell #(.W(AW + 1)) u_wptr (.clk, .rst, .d(wptr_next), .q(wptr_copy[k]));
    tmr_cell #(.W(AW + 1)) u_rptr (.clk, .rst, .d(rptr_next), .q(rptr_copy[k]));
  end

  tmr_vote #(.W(AW + 1)) u_wptr_vote (.a(wptr_copy[0]), .b(wptr_copy[1]), .c(wptr_copy[2]), .y(wptr), .mismatch());
  tmr_vote #(.W(AW + 1)) u_rptr_vote (.a(rptr_copy[0]), .b(rptr_copy[1]), .c(rptr_copy[2]), .y(rptr), .mismatch());

  assign wptr_step = wptr + 1'b1;
  assign rptr_step = rptr + 1'b1;
  assign wptr_next = push ? wptr_step : wptr;
  assign rptr_next = load ? rptr_step : rptr;

  assign stored    = wptr - rptr;
  assign level     = stored + (AW + 1)'(code_valid) + (AW + 1)'(out_valid);
  assign ram_empty = wptr == rptr;

  // FULL
  // Full is registered from the level and the push, without the read of the same cycle, so it may stay set
  // a cycle after a read. Every writer keeps to its own level limit, which ends below the depth, so the flag
  // only guards against an overflow and never refuses a write. It is held three times like the pointers.
  logic [2:0] full_copy;
  logic       full_next;

  // The level never exceeds the depth, and push only selects between the two compares
  assign full_next = level[AW] || (level == (AW + 1)'(2**AW - 1) && push);

  for (genvar k = 0; k < 3; k++) begin : g_full
    tmr_cell #(.W(1)) u_full (.clk, .rst, .d(full_next), .q(full_copy[k]));
  end

  tmr_vote #(.W(1)) u_full_vote (.a(full_copy[0]), .b(full_copy[1]), .c(full_copy[2]), .y(full), .mismatch());

  assign push = we && !full;

  // HEAD STRAIGHT FROM THE RAM
  // An uncorrectable head is taken out of the RAM in the cycle it shows, and empty stays asserted meanwhile,
  // so the reader never sees it.
  if (!OUTPUT_REGISTER) begin : g_direct
    assign code_valid = 1'b0;
    assign out_valid  = 1'b0;
    assign dec_code   = head_code;
    assign empty      = ram_empty || dec_uncorr;
    assign ahead      = !ram_empty;
    assign rdata      = dec_data;
    assign load       = !ram_empty && (re || dec_uncorr);
    assign corr_now   = re && !empty && dec_corr;
    assign uncorr_now = !ram_empty && dec_uncorr;

  // HEAD FROM REGISTERS
  // The RAM word is first taken into a codeword register, which its own code protects, and decoded from there
  // into the voted output register, so the read and the decoder take a cycle each. The voted copies are
  // refreshed from the vote in every cycle in which they take nothing new. An uncorrectable word is dropped
  // on its way into the output register.
  end else begin : g_registered
    logic [CW-1:0]      code;
    logic               advance;
    logic [2:0][DW+1:0] out_copy;                // {output valid, codeword valid, data}
    logic [DW+1:0]      out_voted;
    logic [DW+1:0]      out_next;

    for (genvar k = 0; k < 3; k++) begin : g_out
      tmr_cell #(.W(DW + 2)) u_head (.clk, .rst, .d(out_next), .q(out_copy[k]));
    end

    tmr_vote #(.W(DW + 2)) u_out_vote (.a(out_copy[0]), .b(out_copy[1]), .c(out_copy[2]), .y(out_voted),
                                       .mismatch());

    assign {out_valid, code_valid, rdata} = out_voted;
    assign empty    = !out_valid;
    assign ahead    = out_valid || code_valid;
    assign advance  = code_valid && (!out_valid || re);
    assign load     = !ram_empty && (!code_valid || advance);
    assign dec_code = code;

    always_ff @(posedge clk) begin
      if (load) code <= head_code;
    end

    initial code = '0;

    // A word that fails its parity is dropped like an uncorrectable one. The writer counts it, because the
    // check is kept off the write so that the pointers do not wait for it. The parity is taken over the stored
    // data bits beside the decoder and turned by the syndrome where the decoder flips a data bit, so its tree
    // does not follow the correction.
    logic parity_ok;
    logic data_flip;

    if (ECC && PARITY) begin : g_parity_syndrome
      localparam int P = CHECK_BITS;

      /* verilator lint_off UNUSEDSIGNAL */
      logic [CW-1:0] recoded;                 // the check bits are read
      /* verilator lint_on UNUSEDSIGNAL */
      logic [P-1:0]  syndrome;

      secded_enc #(.DW(DW), .OVERALL(1'b0)) u_recode (.data(code[DW-1:0]), .code(recoded));

      assign syndrome  = code[DW+P-1:DW] ^ recoded[DW+P-1:DW];
      assign data_flip = DATA_SYNDROME[syndrome];
    end else begin : g_parity_plain
      assign data_flip = 1'b0;
    end

    assign parity_ok = !PARITY || (^{1'b1, code[DW-1:0]} ^ data_flip) == 1'b0;

    always_comb begin
      out_next = out_voted;
      if (advance) begin
        out_next[DW+1]   = !dec_uncorr && parity_ok;
        out_next[DW-1:0] = dec_data;
      end else if (re) begin
        out_next[DW+1] = 1'b0;
      end
      if (load)         out_next[DW] = 1'b1;
      else if (advance) out_next[DW] = 1'b0;
    end

    assign corr_now   = advance && dec_corr;
    assign uncorr_now = advance && dec_uncorr;
  end

  // ERROR EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_event   <= 1'b0;
      uncorr_event <= 1'b0;
    end else begin
      corr_event   <= corr_now;
      uncorr_event <= uncorr_now;
    end
  end

endmodule
