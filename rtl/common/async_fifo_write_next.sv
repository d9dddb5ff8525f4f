// Next value of the voted write state of an async_fifo, formed from one vote of its three cells.

// The logic of a cell that loads its own next value must not be merged with that of the other cells
(* keep_hierarchy *)
module async_fifo_write_next #(
  parameter int  AW      = 4,
  parameter int  SETTLE  = 4,
  parameter bit  STEPPED = 1'b0,         // the sent pointer follows the published one a step at a time
  localparam int WS_BITS = 9 * (AW + 1) + 7
) (
  input  logic [2:0][WS_BITS-1:0] cells,
  input  logic                    wrst_dev,
  input  logic                    w_flush,
  input  logic                    w_frozen,
  input  logic                    w_discard,
  input  logic                    we,
  input  logic                    wcommit,
  input  logic [AW:0]             rptr_far,
  input  logic [AW:0]             sent_far,  // pointer that the far side was sent, where a frozen writer returns
  output logic [WS_BITS-1:0]      d
);

  function automatic logic [AW:0] gray_of(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // Laid out as the write state in async_fifo
  typedef struct packed {
    logic [AW:0] wptr;
    logic [AW:0] pub;
    logic [AW:0] pub_less;
    logic [AW:0] pub_gray;
    logic [AW:0] sent;
    logic [AW:0] sent_gray;
    logic        behind;
    logic        fresh;
    logic [AW:0] rptr;
    logic [AW:0] rptr_less;
    logic [AW:0] level;
    logic        full;
    logic [2:0]  settle;
    logic        settling;
  } write_state_t;

  write_state_t ws;
  write_state_t ws_next;
  logic         full;
  logic         w_push;
  logic [AW:0]  wptr_inc;
  logic [AW:0]  wptr_next;
  logic [AW:0]  wgray_next;
  logic [AW:0]  level_now;
  logic [AW:0]  level_inc;
  logic [AW:0]  sent_inc;
  logic [AW:0]  wptr_less;

  tmr_vote #(.W($bits(write_state_t))) u_vote (.a(cells[0]), .b(cells[1]), .c(cells[2]), .y(ws), .mismatch());

  // The pointer and its Gray code are formed for both outcomes of the push, so the push only selects
  // between them.
  assign full       = ws.full || w_frozen || ws.settling;
  assign w_push     = we && !full;
  assign wptr_inc   = ws.wptr + 1'b1;
  assign wptr_next  = w_push ? wptr_inc : ws.wptr;
  assign wgray_next = w_push ? gray_of(wptr_inc) : gray_of(ws.wptr);
  assign level_now  = ws.wptr - ws.rptr;
  assign level_inc  = ws.wptr - ws.rptr_less;
  assign sent_inc   = ws.sent + 1'b1;
  assign wptr_less  = ws.wptr - 1'b1;

  // The pointers see only the device reset: a reset of this side alone freezes them. The freeze and the discard
  // come from registers of this clock, so every cell takes the same branch.
  always_comb begin
    ws_next           = ws;
    ws_next.rptr      = rptr_far;
    ws_next.rptr_less = rptr_far - 1'b1;
    if (wrst_dev) begin
      ws_next.wptr      = '0;
      ws_next.pub       = '0;
      ws_next.pub_less  = '1;
      ws_next.pub_gray  = '0;
      ws_next.sent      = '0;
      ws_next.sent_gray = '0;
      ws_next.behind    = 1'b0;
      ws_next.fresh     = 1'b0;
      ws_next.level     = '0;
      ws_next.full      = 1'b0;
      ws_next.settle    = '0;
      ws_next.settling  = 1'b0;
    end else if (w_flush) begin
      ws_next.wptr      = ws.rptr;
      ws_next.pub       = ws.rptr;
      ws_next.pub_gray  = gray_of(ws.rptr);
      ws_next.sent      = ws.rptr;
      ws_next.sent_gray = gray_of(ws.rptr);
      ws_next.behind    = 1'b0;
      ws_next.fresh     = 1'b0;
      ws_next.level     = '0;
      ws_next.full      = 1'b0;
      ws_next.settle    = 3'(SETTLE);
      ws_next.settling  = 1'b1;
    end else if (w_frozen) begin
      // Words committed but not yet sent are dropped with the unpublished ones
      ws_next.wptr      = sent_far;
      ws_next.pub       = sent_far;
      ws_next.pub_gray  = gray_of(sent_far);
      ws_next.sent      = sent_far;
      ws_next.sent_gray = gray_of(sent_far);
      ws_next.behind    = 1'b0;
      ws_next.fresh     = 1'b0;
      ws_next.settle    = 3'(SETTLE);
      ws_next.settling  = 1'b1;
    end else begin
      if (ws.settle != 0) ws_next.settle = ws.settle - 1'b1;
      ws_next.settling = ws.settle > 3'd1;
      // A discard returns to the published pointer at once, since the far side never saw its words
      ws_next.wptr     = w_discard ? ws.pub : wptr_next;
      // The level never exceeds the depth, so full compares the pointers for a level of exactly the depth,
      // or one less with a push, and needs no subtractor
      ws_next.level    = w_push ? level_inc : level_now;
      ws_next.full     = ws.wptr == {~ws.rptr[AW], ws.rptr[AW-1:0]}
                         || (w_push && ws.wptr == {~ws.rptr_less[AW], ws.rptr_less[AW-1:0]});
      ws_next.fresh    = !w_discard && (ws.fresh || w_push);
      if (wcommit && !w_discard) begin
        ws_next.pub      = wptr_next;
        ws_next.pub_less = w_push ? ws.wptr : wptr_less;
        ws_next.pub_gray = wgray_next;
        ws_next.fresh    = 1'b0;
      end

      // The sent pointer steps while it is behind. The flag is formed a cycle ahead, so the step waits on no
      // comparison: a commit of new words sets it, and a step clears it when it reaches the published pointer.
      if (ws.behind) begin
        ws_next.sent      = sent_inc;
        ws_next.sent_gray = gray_of(sent_inc);
      end
      if (wcommit && !w_discard && (ws.fresh || w_push)) ws_next.behind = 1'b1;
      else if (ws.behind)                                ws_next.behind = ws.sent != ws.pub_less;
    end
    // Only the pointer that leaves the write state is kept. The one less than the published pointer is read only
    // while the sent pointer is behind, which a commit starts and which sets it, so a flush or freeze leaves it.
    if (STEPPED) begin
      ws_next.pub_gray  = '0;
    end else begin
      ws_next.pub_less  = '0;
      ws_next.sent      = '0;
      ws_next.sent_gray = '0;
      ws_next.behind    = 1'b0;
      ws_next.fresh     = 1'b0;
    end
  end

  assign d = ws_next;

endmodule
