`timescale 1ns/1ps
module link_receiver #(
  parameter int PAIRS = 5
) (
  input logic             clk_p,
  input logic             frm_p,
  input logic [PAIRS-1:0] d_p
);
  import tb_pkg::*;
`include "tb_time.svh"

  localparam int WB = 4 * PAIRS;

  // Sampling a quarter clock period after each edge puts the strobe in the middle of an edge-aligned bit.
  real sample_delay_ns = 1.0;
  real eye_margin_ns = 0.25;

  logic [WB+3:0] wq[$];                  // {symbol, data} of every word once aligned
  longint        tq[$];                  // arrival time of each word in ps
  event          got_word;

  bit     aligned = 0;
  bit     seen_edge = 0;
  int     good_run = 0;
  int     pos = 0;
  logic   prev_f = 1'b1;
  logic [3:0] sh_f;
  logic [WB-1:0] sh_d;
  int     bad_window [0:15];
  int     bad_index = 0;

  longint words = 0;
  longint last_word_ps = 0;
  longint illegal_symbols = 0;
  longint realigns = 0;
  longint losses = 0;
  longint eye_violations = 0;
  longint unknown_bits = 0;
  real    last_clk_ns = 0.0;
  real    last_change_ns = -100.0;
  real    last_sample_ns = -100.0;

  initial for (int i = 0; i < 16; i++) bad_window[i] = 0;

  // EYE CHECK
  always @(d_p or frm_p) begin
    if (aligned && now_ns() - last_sample_ns < eye_margin_ns) eye_violations++;
    last_change_ns = now_ns();
  end

  // SAMPLING
  always @(clk_p) begin
    last_clk_ns = now_ns();
    #(sample_delay_ns);
    sample();
  end

  function automatic bit legal(input logic [3:0] s);
    return s == SYM_IDLE || s == SYM_FIRST || s == SYM_NEXT;
  endfunction

  // Framing follows the device rule: 64 legal symbols to lock, 4 illegal within 16 words to lose it.
  task automatic frame_event(input bit ok);
    int bad_sum;
    bad_window[bad_index] = ok ? 0 : 1;
    bad_index = (bad_index + 1) % 16;
    bad_sum = 0;
    for (int i = 0; i < 16; i++) bad_sum += bad_window[i];
    if (ok) begin
      if (good_run < 64) good_run++;
      if (good_run == 64) aligned = 1;
    end else begin
      good_run = 0;
      if (aligned) illegal_symbols++;
    end
    if (aligned && bad_sum >= 4) begin
      aligned = 0;
      losses++;
    end
  endtask

  task automatic sample();
    logic f;
    longint t_ps;
    f = frm_p;
    if (aligned && now_ns() - last_change_ns < eye_margin_ns) eye_violations++;
    last_sample_ns = now_ns();
    if ((^{frm_p, d_p}) === 1'bx) unknown_bits++;   // not $isunknown, see tb_top

    // A frame edge inside a word counts as an illegal symbol and restarts the word there.
    if (prev_f === 1'b0 && f === 1'b1) begin
      if (seen_edge && pos != 0) begin
        realigns++;
        frame_event(1'b0);
      end
      pos = 0;
      seen_edge = 1;
    end
    prev_f = f;
    if (!seen_edge) return;

    sh_f[3 - pos] = f;
    for (int l = 0; l < PAIRS; l++) sh_d[4 * l + 3 - pos] = d_p[l];
    if (pos < 3) begin
      pos++;
      return;
    end
    pos = 0;
    words++;

    frame_event(legal(sh_f));

    t_ps = longint'(now_ps());
    last_word_ps = t_ps;
    if (aligned) begin
      wq.push_back({sh_f, sh_d});
      tq.push_back(t_ps);
      -> got_word;
    end
  endtask

endmodule
