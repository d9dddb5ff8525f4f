// Three registers behind a show-ahead FIFO, so the FIFO's decoder is not in the reader's cycle.
module fifo_stage #(
  parameter int W = 8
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

  logic [W-1:0] held [3];
  logic         take;

  // The reader decides on the second entry while its pop of the first is still pending, so the pop arrives
  // from a register and never crosses the reader's logic twice in one cycle. The third entry keeps the
  // stage full at one word per cycle with a fill decision on the count alone.
  // The read is not held off by clear, which arrives late from the link manager. The FIFO is flushed in the
  // same cycle and ignores the read, and the word is dropped here with the rest.
  assign src_re = !src_empty && count != 2'd3 && !rst;
  assign first  = held[0];
  assign second = held[1];
  assign take   = pop && count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else begin
      count <= count + 2'(src_re) - 2'(take);
      if (take) begin
        held[0] <= held[1];
        held[1] <= held[2];
      end
      if (src_re) held[2'(count - 2'(take))] <= src_data;
    end
  end

endmodule
