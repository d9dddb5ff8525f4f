// Three registers behind a show-ahead FIFO, so the FIFO's decoder is not in the reader's cycle.
module fifo_stage #(
  parameter int W             = 8,
  parameter bit VOTED_ENTRIES = 1'b1   // 0 where an entry upset changes only the word it holds
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,        // drop what is held, as the FIFO is flushed
  input  logic         src_empty,
  input  logic [W-1:0] src_data,
  output logic         src_re,
  output logic [1:0]   count,
  output logic [W-1:0] first,
  output logic [W-1:0] second,
  input  logic         pop           // registered: the reader took the first entry in the previous cycle
);

  logic [2:0][W-1:0] held;
  logic [2:0][W-1:0] held_next;
  logic [1:0]        count_next;
  logic              take;

  // The reader decides on the second entry while its pop of the first is still pending, so the pop arrives
  // from a register and never crosses the reader's logic twice in one cycle. The third entry keeps the
  // stage full at one word per cycle with a fill decision on the count alone.
  // The read is not held off by clear, which arrives late from the link manager. The FIFO is flushed in the
  // same cycle and ignores the read, and the word is dropped here with the rest. Nor is it held off by rst,
  // whose route from the core reset register is long: every source FIFO resets its read side with the same
  // rst, which overrides the read.
  assign src_re = !src_empty && count != 2'd3;
  assign first  = held[0];
  assign second = held[1];
  assign take   = pop && count != 2'd0;

  always_comb begin
    count_next = count;
    held_next  = held;
    if (rst || clear) begin
      count_next = '0;
    end else begin
      count_next = count + 2'(src_re) - 2'(take);
      if (take) begin
        held_next[0] = held[1];
        held_next[1] = held[2];
      end
      if (src_re) held_next[2'(count - 2'(take))] = src_data;
    end
  end

  // A count upset would replay or skip an entry, so the count is always voted
  tmr_reg #(.W(2)) u_count (.clk(clk), .rst(1'b0), .d(count_next), .q(count), .cells());

  if (VOTED_ENTRIES) begin : g_voted
    tmr_reg #(.W(3 * W)) u_held (.clk(clk), .rst(1'b0), .d(held_next), .q(held), .cells());
  end else begin : g_single
    always_ff @(posedge clk) held <= held_next;

    initial held = '0;
  end

endmodule
