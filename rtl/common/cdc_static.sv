// Crossing for configuration fields that change only on a register write.
module cdc_static #(
  parameter int W = 16
) (
  input  logic         dst_clk,
  input  logic [W-1:0] src_bus,
  output logic [W-1:0] dst_bus
);

  logic [W-1:0] synced;
  logic [W-1:0] previous;
  logic         same;

  sync_2ff #(.W(W)) u_sync (.clk(dst_clk), .d(src_bus), .q(synced));

  // A value is taken only after two equal samples, so bits that resolve in different cycles never mix. The
  // compare is registered and the held sample loaded a cycle later, because synthesis merges the synchronizers
  // of equal sources and a wide compare would otherwise run from another instance's stages into every enable.
  always_ff @(posedge dst_clk) begin
    previous <= synced;
    same     <= synced == previous;
    if (same) dst_bus <= previous;
  end

  initial begin
    previous = '0;
    same     = 1'b0;
    dst_bus  = '0;
  end

endmodule
