// Single-clock show-ahead FIFO in flip-flops.
module tcam_small_fifo #(
  parameter int DW = 20,
  parameter int AW = 3
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          we,
  input  logic [DW-1:0] wdata,
  input  logic          re,
  output logic [DW-1:0] rdata,
  output logic          empty,
  output logic [AW:0]   level
);

  // The read is asynchronous, and a block RAM would put its 5 ns output ahead of the reader's logic
  (* ram_style = "distributed" *)
  logic [DW-1:0] mem [2**AW];
  logic [AW:0]   wptr;
  logic [AW:0]   rptr;
  logic          push;
  logic          pop;
  logic          empty_q;

  // Empty is kept in a register of its own, so a reader that decides on it sees no pointer compare
  assign level = wptr - rptr;
  assign empty = empty_q;
  assign push  = we && level != (AW+1)'(2**AW);
  assign pop   = re && !empty;
  assign rdata = mem[rptr[AW-1:0]];

  always_ff @(posedge clk) begin
    if (push) mem[wptr[AW-1:0]] <= wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr    <= '0;
      rptr    <= '0;
      empty_q <= 1'b1;
    end else begin
      if (push) wptr <= wptr + 1'b1;
      if (pop)  rptr <= rptr + 1'b1;
      if (push)     empty_q <= 1'b0;
      else if (pop) empty_q <= level == (AW+1)'(1);
    end
  end

endmodule
