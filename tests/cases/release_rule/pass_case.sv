// Small registered design that meets its clock, for the release rule self-test.
module pass_case (
  input  logic clk,
  input  logic enable,
  output logic q
);
  logic [3:0] count = '0;

  always_ff @(posedge clk)
    if (enable) count <= count + 4'd1;

  assign q = count[3];
endmodule
