// Behavioural model of the ECP5 IDDRX1F input gearbox, for simulation only.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise;
  logic fall;

  // Configuration clears the I/O registers through GSR
  initial begin
    rise = 1'b0;
    fall = 1'b0;
    Q0   = 1'b0;
    Q1   = 1'b0;
  end

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) rise <= 1'b0;
    else     rise <= D;
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else     fall <= D;
  end

  // Both halves are presented together on the rising edge after the falling-edge sample
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
