// Dual-clock FIFO with Gray pointers, SECDED storage and a show-ahead output.
module async_fifo #(
  parameter int DW = 32,
  parameter int AW = 4,
  parameter bit STRICT_DECODE = 1'b0   // an uncorrectable word is passed on as read
) (
  input  logic          wclk,
  input  logic          wrst_dev,
  input  logic          w_frozen,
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
  output logic          rerr,
  input  logic          r_flush
);

  localparam int CW    = kt_pkg::secded_cw(DW);
  localparam int DEPTH = 2**AW;
  localparam int SETTLE = 4;
  localparam bit STAGED = AW > 4;  // deep FIFOs: registered encoder output and decoder input

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] to_bin(input logic [AW:0] g);
    logic [AW:0] b;
    // Each bit is its own XOR of the bits above it, so the conversion is two LUTs deep instead of a chain
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [CW-1:0] mem [DEPTH];
  logic [CW-1:0] wcode;
  logic [CW-1:0] mem_wcode;
  logic [AW-1:0] mem_waddr;
  logic          mem_we;
  logic [AW:0]   wptr_sent_gray;
  logic [CW-1:0] ram_code;
  logic [CW-1:0] dec_code;
  logic          code_valid;
  logic          load_code;

  logic [AW:0] wptr;
  logic [AW:0] wptr_pub;
  logic [AW:0] wptr_pub_gray;
  logic [AW:0] rptr_gray_w;
  logic [AW:0] rptr_w;
  logic [AW:0] rptr_w_less;    // rptr_w - 1, so the level after a push needs no adder of its own
  logic [AW:0] level_now;
  logic [AW:0] level_reg;
  logic        full_reg;
  logic [2:0]  w_settle;
  logic        w_settling;
  logic        w_push;
  logic [AW:0] wptr_inc;
  logic [AW:0] wptr_next;
  logic [AW:0] wgray_next;
  logic [AW:0] level_inc;

  logic [AW:0] rptr;
  logic [AW:0] rptr_gray;
  logic [AW:0] wptr_gray_r;
  logic [AW:0] wptr_r;
  logic [2:0]  r_settle;
  logic        r_block;
  logic        ram_valid;
  logic        out_valid;
  logic        fetch;
  logic        advance;
  logic        pop;
  logic [DW-1:0] ram_data;
  logic          ram_uncorr;
  logic          corrected_unused;

  // Configuration clears every pointer, so a side whose device reset is tied off still starts empty
  initial begin
    wptr          = '0;
    wptr_pub      = '0;
    wptr_pub_gray = '0;
    rptr_w        = '0;
    rptr_w_less   = '1;
    level_reg     = '0;
    full_reg      = 1'b0;
    w_settle      = '0;
    w_settling    = 1'b0;
    rptr          = '0;
    rptr_gray     = '0;
    ram_valid     = 1'b0;
    code_valid    = 1'b0;
    out_valid     = 1'b0;
    r_settle      = '0;
  end

  // WRITE SIDE
  // The synchronized read pointer is converted and registered first, and full and the level are registered,
  // so the read pointer looks one cycle older than it is (two in a deep FIFO). That only makes full
  // conservative.
  secded_enc #(.DW(DW)) u_enc (.data(wdata), .code(wcode));

  sync_2ff #(.W(AW + 1)) u_rptr_sync (.clk(wclk), .d(rptr_gray), .q(rptr_gray_w));

  // The settle count has a flag of its own, and the pointer and its Gray code are formed for both
  // outcomes of the push, so the push only selects between them.
  assign full       = full_reg || w_frozen || w_settling;
  assign wlevel     = level_reg;
  assign w_push     = we && !full;
  assign wptr_inc   = wptr + 1'b1;
  assign wptr_next  = w_push ? wptr_inc : wptr;
  assign wgray_next = w_push ? to_gray(wptr_inc) : to_gray(wptr);
  assign level_now  = wptr - rptr_w;
  assign level_inc  = wptr - rptr_w_less;

  // A deep FIFO registers the encoded word, its address and the published pointer once more, so the
  // encoder is not in series with the block RAM's input setup. The pointer goes out with the word, so the
  // reader never sees an entry before it is written.
  if (STAGED) begin : g_write_stage
    initial begin
      mem_we         = 1'b0;
      wptr_sent_gray = '0;
    end

    always_ff @(posedge wclk) begin
      mem_we         <= w_push;
      mem_waddr      <= wptr[AW-1:0];
      mem_wcode      <= wcode;
      wptr_sent_gray <= wptr_pub_gray;
    end
  end else begin : g_write_direct
    assign mem_we         = w_push;
    assign mem_waddr      = wptr[AW-1:0];
    assign mem_wcode      = wcode;
    assign wptr_sent_gray = wptr_pub_gray;
  end

  always_ff @(posedge wclk) begin
    if (mem_we) mem[mem_waddr] <= mem_wcode;
  end

  // A deep FIFO converts the synchronized read pointer in a register stage of its own, because the Gray
  // conversion is a chain of XORs and would otherwise feed the decrement in the same cycle.
  if (STAGED) begin : g_rptr_stage
    logic [AW:0] rptr_bin;

    initial rptr_bin = '0;

    always_ff @(posedge wclk) begin
      rptr_bin    <= to_bin(rptr_gray_w);
      rptr_w      <= rptr_bin;
      rptr_w_less <= rptr_bin - 1'b1;
    end
  end else begin : g_rptr_direct
    always_ff @(posedge wclk) begin
      rptr_w      <= to_bin(rptr_gray_w);
      rptr_w_less <= to_bin(rptr_gray_w) - 1'b1;
    end
  end

  // The pointers see only the device reset: a reset of this side alone freezes them
  always_ff @(posedge wclk) begin
    if (wrst_dev) begin
      wptr          <= '0;
      wptr_pub      <= '0;
      wptr_pub_gray <= '0;
      level_reg     <= '0;
      full_reg      <= 1'b0;
      w_settle      <= '0;
      w_settling    <= 1'b0;
    end else if (w_flush) begin
      wptr          <= rptr_w;
      wptr_pub      <= rptr_w;
      wptr_pub_gray <= to_gray(rptr_w);
      level_reg     <= '0;
      full_reg      <= 1'b0;
      w_settle      <= 3'(SETTLE);
      w_settling    <= 1'b1;
    end else if (w_frozen) begin
      wptr       <= wptr_pub;
      w_settle   <= 3'(SETTLE);
      w_settling <= 1'b1;
    end else begin
      if (w_settle != 0) w_settle <= w_settle - 1'b1;
      w_settling <= w_settle > 3'd1;
      wptr       <= wptr_next;
      // The level never exceeds the depth, so full compares the pointers for a level of exactly the depth,
      // or one less with a push, and needs no subtractor
      level_reg  <= w_push ? level_inc : level_now;
      full_reg   <= wptr == {~rptr_w[AW], rptr_w[AW-1:0]}
                    || (w_push && wptr == {~rptr_w_less[AW], rptr_w_less[AW-1:0]});
      if (wcommit) begin
        wptr_pub      <= wptr_next;
        wptr_pub_gray <= wgray_next;
      end
    end
  end

  // READ SIDE
  // The RAM output register feeds the decoder, and the corrected word is registered again as the show-ahead
  // output. A deep FIFO takes the block RAM output into a plain register first, because the block RAM's
  // clock-to-output time alone is about 5 ns. Every stage moves when the one after it is free or moving.
  sync_2ff #(.W(AW + 1)) u_wptr_sync (.clk(rclk), .d(wptr_sent_gray), .q(wptr_gray_r));
  assign wptr_r    = to_bin(wptr_gray_r);
  assign r_block   = r_frozen || r_settle != 0;
  assign pop       = re && out_valid && !r_frozen;
  assign advance   = (STAGED ? code_valid : ram_valid) && (!out_valid || pop);
  assign load_code = STAGED ? ram_valid && (!code_valid || advance) : advance;
  assign fetch     = !r_block && (rptr_gray != wptr_gray_r) && (!ram_valid || load_code);
  assign empty     = !out_valid;

  always_ff @(posedge rclk) begin
    if (fetch) ram_code <= mem[rptr[AW-1:0]];
  end

  if (STAGED) begin : g_read_stage
    always_ff @(posedge rclk) begin
      if (load_code) dec_code <= ram_code;
    end
  end else begin : g_read_direct
    assign dec_code = ram_code;
  end

  secded_dec #(.DW(DW), .STRICT(STRICT_DECODE)) u_dec (.code(dec_code), .data(ram_data), .corrected(corrected_unused), .uncorrectable(ram_uncorr));

  always_ff @(posedge rclk) begin
    if (advance) begin
      rdata <= ram_data;
      rerr  <= ram_uncorr;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst_dev) begin
      rptr       <= '0;
      rptr_gray  <= '0;
      ram_valid  <= 1'b0;
      code_valid <= 1'b0;
      out_valid  <= 1'b0;
      r_settle   <= '0;
    end else if (r_flush) begin
      rptr       <= wptr_r;
      rptr_gray  <= wptr_gray_r;
      ram_valid  <= 1'b0;
      code_valid <= 1'b0;
      out_valid  <= 1'b0;
      r_settle   <= 3'(SETTLE);
    end else begin
      if (r_frozen) r_settle <= 3'(SETTLE);
      else if (r_settle != 0) r_settle <= r_settle - 1'b1;
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end
      if (fetch) ram_valid <= 1'b1;
      else if (load_code) ram_valid <= 1'b0;
      if (STAGED && load_code) code_valid <= 1'b1;
      else if (advance) code_valid <= 1'b0;
      if (advance) out_valid <= 1'b1;
      else if (pop) out_valid <= 1'b0;
    end
  end

endmodule
