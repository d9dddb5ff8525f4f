// Register pairs whose clocks differ by a chain of LUTs, so the timer sees a known hold violation.
module hold_case #(
    parameter int STAGES = 8
) (
    input  logic clk,
    input  logic d,
    input  logic enable,
    output logic q_late_launch,
    output logic q_late_capture,
    output logic q_count
);

  // DELAYED CLOCK
  (* keep *) logic [STAGES:0] tap;
  assign tap[0] = clk;
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    assign tap[i+1] = tap[i] & enable;
  end
  wire clk_late = tap[STAGES];

  // LATE LAUNCH, EARLY CAPTURE
  logic launch_late, capture_early;
  always_ff @(posedge clk_late) launch_late <= d;
  always_ff @(posedge clk) capture_early <= launch_late;
  assign q_late_launch = capture_early;

  // EARLY LAUNCH, LATE CAPTURE
  logic launch_early, capture_late;
  always_ff @(posedge clk) launch_early <= d;
  always_ff @(posedge clk_late) capture_late <= launch_early;
  assign q_late_capture = capture_late;

  // The counter puts the late clock on a global, which the timer then skews against the fabric clock
  logic [3:0] count;
  always_ff @(posedge clk_late) count <= count + {3'd0, d};
  assign q_count = count[3];

endmodule
