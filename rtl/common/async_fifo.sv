// Dual-clock FIFO with Gray pointers, SECDED storage and a show-ahead output.
module async_fifo #(
  parameter int DW = 32,
  parameter int AW = 4,
  parameter bit STRICT_DECODE = 1'b0,  // an uncorrectable word is passed on as read
  parameter bit WRITE_OWN_NEXT = 1'b0,  // each write state cell forms its own next value, for a fast write clock
  parameter bit STAGED = AW > 4,        // registered encoder output and decoder input
  parameter bit COMPARE_STAGE = 1'b0,  // registered pointer compare for a fast read clock, a fetch a cycle later
  parameter bit WRITE_FREEZE = 1'b1    // 0 where w_frozen and w_hold are tied low, so a staged FIFO drops its
                                       // delayed freeze flags from the write loop
) (
  input  logic          wclk,
  input  logic          wrst_dev,
  input  logic          w_frozen,        // writer frozen, registered on wclk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          w_hold = 1'b0,   // asynchronous, stops the sent pointer at once (staged FIFO)
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          w_discard = 1'b0,  // drops the unpublished writes, registered on wclk
  input  logic          we,
  input  logic [DW-1:0] wdata,
  input  logic          wcommit,
  output logic          full,
  output logic [AW:0]   wlevel,
  input  logic          w_flush,

  input  logic          rclk,
  input  logic          rrst_dev,
  input  logic          r_frozen,        // reader frozen, registered on rclk
  input  logic          re,
  output logic [DW-1:0] rdata,
  output logic          empty,
  output logic [AW:0]   rlevel,          // words published and not yet taken, the show-ahead word included
  output logic          rerr,
  output logic          rcorr_event,     // a word with one corrected bit entered the output register
  output logic          runcorr_event,   // an uncorrectable word entered the output register
  input  logic          r_flush
);

  localparam int CW    = kt_pkg::secded_cw(DW);
  localparam int DEPTH = 2**AW;
  localparam int SETTLE = 4;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] to_bin(input logic [AW:0] g);
    logic [AW:0] b;
    // Each bit is its own XOR of the bits above it, so the conversion is two LUTs deep instead of a chain
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Control state of each side, held in voted registers
  typedef struct packed {
    logic [AW:0] wptr;
    logic [AW:0] pub;
    logic [AW:0] pub_less;      // pub - 1
    logic [AW:0] pub_gray;
    logic [AW:0] sent;          // staged FIFO: follows pub one entry a cycle
    logic [AW:0] sent_gray;
    logic        behind;        // sent steps in the next cycle
    logic        fresh;         // words pushed since the last commit
    logic [AW:0] rptr;          // synchronized read pointer, converted and registered
    logic [AW:0] rptr_less;     // rptr - 1, so the level after a push needs no adder of its own
    logic [AW:0] level;
    logic        full;
    logic [2:0]  settle;
    logic        settling;
  } write_state_t;

  typedef struct packed {
    logic          mem_we;
    logic [AW-1:0] mem_waddr;
    logic [AW:0]   rptr_bin;
    logic [AW:0]   sent_part;   // sent_gray in binary, XOR within groups of four bits
    logic [AW:0]   sent_bin;    // and across the groups, two cycles after sent_gray
    logic          frozen_late; // w_frozen a cycle late
    logic          frozen_back; // and two cycles late, where the write state returns to sent_bin
    logic [AW:0]   sent_gray;   // published after the word it exposes, in the low bits for the crossing check
  } write_stage_t;

  typedef struct packed {
    logic [AW:0] rptr;
    logic [AW:0] rptr_gray;
    logic        ram_valid;
    logic        code_valid;
    logic        out_valid;
    logic [2:0]  settle;
    logic        ahead;         // with COMPARE_STAGE: the write pointer of the cycle before was ahead of rptr
  } read_state_t;

  localparam int WS_BITS = $bits(write_state_t);
  localparam int WG_BITS = $bits(write_stage_t);
  localparam int RS_BITS = $bits(read_state_t);

  logic [CW-1:0] mem [DEPTH];
  logic [CW-1:0] wcode;
  logic [CW-1:0] mem_wcode;
  logic [AW-1:0] mem_waddr;
  logic          mem_we;
  logic [2:0][AW:0] sent_gray_cell;
  logic [CW-1:0] ram_code;
  logic [CW-1:0] dec_code;

  localparam int WRITE_NEXTS = WRITE_OWN_NEXT ? 3 : 1;

  /* verilator lint_off UNUSEDSIGNAL */
  write_state_t          ws;           // only the outputs are read here, the next value is formed apart
  logic [AW:0]           wptr_pub;     // write pointer published to the reader, voted, for the testbench
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WRITE_NEXTS-1:0][WS_BITS-1:0] ws_next;
  logic [2:0][WS_BITS-1:0] ws_cells;
  logic [AW:0]           rptr_far;     // voted read pointer, converted to binary for this cycle's load
  logic [AW:0]           sent_far;     // pointer sent to the reader, where a frozen writer returns
  logic                  w_return;     // the write state returns to it
  logic [2:0][AW:0]      rptr_gray_sync;
  logic [AW:0]           rptr_gray_w;
  logic                  w_push;

  read_state_t           rs;
  read_state_t           rs_next;
  logic [2:0][RS_BITS-1:0] rs_cells;
  logic [2:0][AW:0]      wptr_gray_sync;
  logic [AW:0]           wptr_gray_r;
  logic [AW:0]           wptr_r;
  logic                  r_block;
  logic                  fetch;
  logic                  stage_free;   // a read stage is empty without the pop
  logic [AW:0]           rptr_step;
  logic [AW:0]           rptr_step_gray;
  logic                  advance;
  logic                  pop;
  logic                  load_code;
  logic [DW-1:0]         ram_data;
  logic                  ram_corr;
  logic                  ram_uncorr;
  logic                  out_corr;     // the output word had one corrected bit
  logic                  out_loaded;   // the output register took a word in the last cycle

  // WRITE SIDE
  // The synchronized read pointer is converted and registered first, and full and the level are registered,
  // so the read pointer looks one cycle older than it is (two in a staged FIFO). That only makes full
  // conservative.
  secded_enc #(.DW(DW)) u_enc (.data(wdata), .code(wcode));

  // The next value is formed from a vote of the cells. With WRITE_OWN_NEXT it is formed once for each cell,
  // from a vote of its own, so that each cell's flip-flops can sit with the logic that loads them and the loop
  // crosses the route between the cells only once.
  for (genvar k = 0; k < WRITE_NEXTS; k++) begin : g_write_next
    async_fifo_write_next #(.AW(AW), .SETTLE(SETTLE), .STEPPED(STAGED)) u_next (
      .cells(ws_cells), .wrst_dev, .w_flush, .w_frozen(w_return), .w_discard, .we, .wcommit, .rptr_far, .sent_far,
      .d(ws_next[k])
    );
  end

  tmr_reg #(.W(WS_BITS), .OWN_NEXT(WRITE_OWN_NEXT)) u_write_state (
    .clk(wclk), .rst(1'b0), .d(ws_next), .q(ws), .cells(ws_cells)
  );

  assign full     = ws.full || w_return || ws.settling;
  assign wlevel   = ws.level;
  assign w_push   = we && !full;

  // A staged FIFO registers the encoded word, its address and the sent pointer once more, so the encoder is
  // not in series with the block RAM's input setup. The pointer goes out a cycle after the word, so the
  // reader never sees an entry before it is written. It also converts the synchronized read pointer in a
  // stage of its own, because the Gray conversion is a chain of XORs and would otherwise feed the decrement
  // in the same cycle.
  // The sent pointer follows the published one an entry a cycle, so it changes in one bit per edge. The
  // asynchronous hold can therefore stop it on any edge without splitting it, which stops a packet that was
  // committed at the last edge before the write clock stopped from being sent when the clock returns. The
  // freeze holds it too, and the write state returns to it two cycles after the freeze, once the stage has
  // converted the held pointer to binary in two steps of one LUT each, so the sent pointer never steps back.
  if (STAGED) begin : g_write_stage
    /* verilator lint_off UNUSEDSIGNAL */
    write_stage_t            stage;      // the sent pointer leaves from each cell, not from the vote
    /* verilator lint_on UNUSEDSIGNAL */
    write_stage_t            stage_next;
    logic [2:0][WG_BITS-1:0] stage_cells;

    assign stage_next.mem_we    = w_push;
    assign stage_next.mem_waddr = ws.wptr[AW-1:0];
    assign stage_next.rptr_bin  = to_bin(rptr_gray_w);
    assign stage_next.frozen_late = WRITE_FREEZE && w_frozen;
    assign stage_next.frozen_back = WRITE_FREEZE && stage.frozen_late;
    assign stage_next.sent_gray   = WRITE_FREEZE && (w_hold || w_frozen || stage.frozen_late || stage.frozen_back)
                                    ? stage.sent_gray : ws.sent_gray;
    for (genvar i = 0; i <= AW; i++) begin : g_sent_bin
      localparam int TOP = (i / 4) * 4 + 3 < AW ? (i / 4) * 4 + 3 : AW;
      assign stage_next.sent_part[i] = ^stage.sent_gray[TOP:i];
      if (TOP < AW) begin : g_above
        logic [AW:0] block_bits;
        for (genvar j = 0; j <= AW; j++) begin : g_pick
          assign block_bits[j] = j > TOP && j % 4 == 0 ? stage.sent_part[j] : 1'b0;
        end
        assign stage_next.sent_bin[i] = stage.sent_part[i] ^ (^block_bits);
      end else begin : g_top
        assign stage_next.sent_bin[i] = stage.sent_part[i];
      end
    end

    tmr_reg #(.W(WG_BITS)) u_write_stage (.clk(wclk), .rst(1'b0), .d(stage_next), .q(stage), .cells(stage_cells));

    always_ff @(posedge wclk) mem_wcode <= wcode;

    initial mem_wcode = '0;

    assign mem_we    = stage.mem_we;
    assign mem_waddr = stage.mem_waddr;
    assign rptr_far  = stage.rptr_bin;
    assign sent_far  = stage.sent_bin;
    assign w_return  = WRITE_FREEZE && stage.frozen_back;
    assign wptr_pub  = to_bin(stage.sent_gray);
    for (genvar k = 0; k < 3; k++) begin : g_sent
      /* verilator lint_off UNUSEDSIGNAL */
      write_stage_t own;
      /* verilator lint_on UNUSEDSIGNAL */
      assign own               = stage_cells[k];
      assign sent_gray_cell[k] = own.sent_gray;
    end

  end else begin : g_write_direct
    assign mem_we    = w_push;
    assign mem_waddr = ws.wptr[AW-1:0];
    assign mem_wcode = wcode;
    assign rptr_far  = to_bin(rptr_gray_w);
    assign sent_far  = ws.pub;
    assign w_return  = w_frozen;
    assign wptr_pub  = ws.pub;
    for (genvar k = 0; k < 3; k++) begin : g_sent
      /* verilator lint_off UNUSEDSIGNAL */
      write_state_t own;
      /* verilator lint_on UNUSEDSIGNAL */
      assign own               = ws_cells[k];
      assign sent_gray_cell[k] = own.pub_gray;
    end
  end

  always_ff @(posedge wclk) begin
    if (mem_we) mem[mem_waddr] <= mem_wcode;
  end

  // POINTER CROSSINGS
  // Each cell's Gray pointer crosses through a synchronizer of its own, and the far side votes the three
  // before it uses them. The cells change on the same edge, so the three samples differ in at most the one
  // bit that is changing, and the vote is the old or the new pointer.
  for (genvar k = 0; k < 3; k++) begin : g_sync
    /* verilator lint_off UNUSEDSIGNAL */
    read_state_t own;
    /* verilator lint_on UNUSEDSIGNAL */
    assign own = rs_cells[k];
    sync_2ff #(.W(AW + 1)) u_rptr_sync (.clk(wclk), .d(own.rptr_gray), .q(rptr_gray_sync[k]));
    sync_2ff #(.W(AW + 1)) u_wptr_sync (.clk(rclk), .d(sent_gray_cell[k]), .q(wptr_gray_sync[k]));
  end

  tmr_vote #(.W(AW + 1)) u_rptr_vote (.a(rptr_gray_sync[0]), .b(rptr_gray_sync[1]), .c(rptr_gray_sync[2]),
                                      .y(rptr_gray_w), .mismatch());
  tmr_vote #(.W(AW + 1)) u_wptr_vote (.a(wptr_gray_sync[0]), .b(wptr_gray_sync[1]), .c(wptr_gray_sync[2]),
                                      .y(wptr_gray_r), .mismatch());

  // READ SIDE
  // The RAM output register feeds the decoder, and the corrected word is registered again as the show-ahead
  // output. A staged FIFO takes the block RAM output into a plain register first, because the block RAM's
  // clock-to-output time alone is about 5 ns. Every stage moves when the one after it is free or moving.
  tmr_reg #(.W(RS_BITS)) u_read_state (.clk(rclk), .rst(1'b0), .d(rs_next), .q(rs), .cells(rs_cells));

  // The fetch is formed from the stage flags and the pop directly, so the reader's pop crosses one LUT on its
  // way to the pointer step. With COMPARE_STAGE the pointer compare is registered in the read state, against
  // the write pointer of the cycle before, and leaves the read loop. The write pointer only moves on, so the
  // older pointer delays a fetch by one cycle at most and never lets one pass the writer.
  assign wptr_r    = to_bin(wptr_gray_r);
  assign r_block   = r_frozen || rs.settle != 0;
  assign pop       = re && rs.out_valid && !r_frozen;
  assign advance   = (STAGED ? rs.code_valid : rs.ram_valid) && (!rs.out_valid || pop);
  assign load_code = STAGED ? rs.ram_valid && (!rs.code_valid || advance) : advance;
  assign stage_free     = !rs.ram_valid || !rs.out_valid || (STAGED && !rs.code_valid);
  assign fetch          = !r_block && (COMPARE_STAGE ? rs.ahead : rs.rptr_gray != wptr_gray_r) && (stage_free || pop);
  assign rptr_step      = rs.rptr + 1'b1;
  assign rptr_step_gray = to_gray(rptr_step);
  assign empty     = !rs.out_valid;
  assign rlevel    = wptr_r - rs.rptr + (AW + 1)'(rs.ram_valid) + (AW + 1)'(STAGED && rs.code_valid)
                     + (AW + 1)'(rs.out_valid);

  always_ff @(posedge rclk) begin
    if (fetch) ram_code <= mem[rs.rptr[AW-1:0]];
  end

  initial begin
    ram_code = '0;
    for (int i = 0; i < DEPTH; i++) mem[i] = '0;
  end

  if (STAGED) begin : g_read_stage
    always_ff @(posedge rclk) begin
      if (load_code) dec_code <= ram_code;
    end

    initial dec_code = '0;
  end else begin : g_read_direct
    assign dec_code = ram_code;
  end

  secded_dec #(.DW(DW), .STRICT(STRICT_DECODE)) u_dec (.code(dec_code), .data(ram_data), .corrected(ram_corr), .uncorrectable(ram_uncorr));

  always_ff @(posedge rclk) begin
    if (advance) begin
      rdata    <= ram_data;
      rerr     <= ram_uncorr;
      out_corr <= ram_corr;
    end
  end

  initial begin
    rdata    = '0;
    rerr     = 1'b0;
    out_corr = 1'b0;
  end

  always_comb begin
    rs_next = rs;
    if (rrst_dev) begin
      rs_next = '0;
    end else if (r_flush) begin
      rs_next.rptr       = wptr_r;
      rs_next.rptr_gray  = wptr_gray_r;
      rs_next.ram_valid  = 1'b0;
      rs_next.code_valid = 1'b0;
      rs_next.out_valid  = 1'b0;
      rs_next.settle     = 3'(SETTLE);
      rs_next.ahead      = 1'b0;
    end else begin
      rs_next.ahead = COMPARE_STAGE && (fetch ? wptr_gray_r != rptr_step_gray : wptr_gray_r != rs.rptr_gray);
      if (r_frozen) rs_next.settle = 3'(SETTLE);
      else if (rs.settle != 0) rs_next.settle = rs.settle - 1'b1;
      if (fetch) begin
        rs_next.rptr      = rptr_step;
        rs_next.rptr_gray = rptr_step_gray;
      end
      if (fetch) rs_next.ram_valid = 1'b1;
      else if (load_code) rs_next.ram_valid = 1'b0;
      if (STAGED && load_code) rs_next.code_valid = 1'b1;
      else if (advance) rs_next.code_valid = 1'b0;
      if (advance) rs_next.out_valid = 1'b1;
      else if (pop) rs_next.out_valid = 1'b0;
    end
  end

  // ERROR EVENTS
  // The events are taken from the output register a cycle after its load, so the decoder and the read
  // enable end at that register and not also at the event flops, which sit by the error counters.
  always_ff @(posedge rclk) begin
    if (rrst_dev || r_flush) begin
      out_loaded    <= 1'b0;
      rcorr_event   <= 1'b0;
      runcorr_event <= 1'b0;
    end else begin
      out_loaded    <= advance;
      rcorr_event   <= out_loaded && out_corr;
      runcorr_event <= out_loaded && rerr;
    end
  end

  initial begin
    out_loaded    = 1'b0;
    rcorr_event   = 1'b0;
    runcorr_event = 1'b0;
  end

endmodule
