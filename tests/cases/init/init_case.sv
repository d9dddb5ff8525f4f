// Registers and a RAM of every kind the start value check meets, one register without reset or start value.
module init_case (
  input  logic       clk,
  input  logic       arst,
  input  logic       rst,
  input  logic       we,
  input  logic [3:0] addr,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic [7:0] held;      // asynchronous reset
  logic [7:0] count;     // synchronous reset
  logic [7:0] stage;     // start value
  logic [7:0] tally;     // neither
  logic [7:0] mem [16];
  logic [7:0] word;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) held <= '0;
    else      held <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else     count <= count + held;
  end

  initial stage = '0;

  always_ff @(posedge clk) stage <= count;

  always_ff @(posedge clk) tally <= tally ^ stage;

  // RAM
  initial for (int i = 0; i < 16; i++) mem[i] = '0;

  always_ff @(posedge clk) begin
    if (we) mem[addr] <= d;
  end

  initial word = '0;

  always_ff @(posedge clk) word <= mem[addr];

  assign q = tally ^ word;

endmodule
