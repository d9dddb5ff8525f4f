`timescale 1ns/1ps
module tcam_model (
  input  logic        tcam_clk,
  input  logic [71:0] tcam_cmd,
  input  logic        tcam_first,
  input  logic        tcam_valid,
  input  logic [2:0]  tcam_par,
  input  logic        tcam_rst_n,
  output logic [39:0] tcam_rsp
);
  import tb_pkg::*;
`ifdef TB_DPI
  import tb_model_pkg::*;
`endif
`include "tb_time.svh"

  // The response leaves tco_ns after the forwarded clock edge; the inputs must be stable within the
  // window around the edge that samples them.
  real tco_ns = 2.5;
  real setup_ns = 1.0;
  real hold_ns = 1.0;
  int  latency = 16;
  bit  fault_index = 0;                  // self-test: flip an index bit of every hit, parity kept even

  // EXTRA COPIES
  // From the next lane-0 beat on, each of the next copy_beats beats is sent once more. A copy waits in copy_q for
  // a response cycle that no beat answered in time takes, so the beats in time keep their cycles.
  int          copy_beats = 0;
  bit          copying = 0;
  logic [39:0] copy_q[$];
  longint      copies_sent = 0;
  real         last_copy_ns = -1.0;

  // LATE COPIES
  // From the next lane-0 beat on, the four beats of every late_stride-th command, late_commands commands in all,
  // are sent once more in the first free response cycle after the next command with the same tag has left the
  // pins. Under load a tag cycle varies by about the TCAM latency, so a fixed delay would miss that window.
  // A nonzero late_delay sends each copy that many cycles after its original instead. A copy that leaves after
  // the next command with its tag and before that command's first beat is counted in its window.
  int           late_commands = 0;
  int           late_stride = 2;
  int           late_delay = 0;
  int           late_skip = 0;
  int           late_lanes = 0;                 // beats of the command being copied still to take
  logic [103:0] late_q[$];                      // {due cycle, original cycle, beat}
  longint       tag_beat0_cycle [0:255];        // latest beat 0 at the pins of each tag
  longint       tag_first_rsp_cycle [0:255];    // latest first beat sent in time of each tag
  longint       late_sent = 0;
  longint       late_in_window = 0;
  longint       late_before_reuse = 0;          // no newer command with the tag had left the pins
  longint       late_after_answer = 0;          // the newer command's first beat had already been sent
  longint       late_delay_min = -1;
  longint       late_delay_max = -1;
  longint       late_margin_min = -1;           // cycles from the newer beat 0 to the copy, least and most
  longint       late_margin_max = -1;
  real          last_late_ns = -1.0;

  longint cycles = 0;
  longint commands = 0;
  longint search_commands = 0;
  longint write_commands = 0;
  longint search_lanes = 0;
  longint frame_errors = 0;
  longint parity_errors = 0;
  longint idle_errors = 0;
  longint timing_violations = 0;
  longint unknown_samples = 0;
  longint response_beats = 0;

  // beat-0 records for the packer wait check: {time in ps, lane key}
  logic [127:0] lane_q[$];
  event         lane_ev;
  bit           record_lanes = 0;

  // per command: {beat 0 time in ps, write, valid lane count}
  logic [63:0]  command_q[$];
  logic [63:0]  write_q[$];                  // per write command: {beat 0 time in ps, entry index}
  bit           record_commands = 0;
  longint       valid_in_reset = 0;          // valid beats driven while tcam_rst_n is low
  longint       valid_after_cut = 0;         // the same, after the first two edges of the reset
  int           reset_edges = 0;

  int          beat = 0;
  logic [71:0] beats [0:5];
  real         last_change = -100.0;
  real         last_beat0 = 0.0;
  real         last_edge = -100.0;
  bit          armed = 0;

  initial begin
    tcam_rsp = '0;
    for (int t = 0; t < 256; t++) begin
      tag_beat0_cycle[t] = -1;
      tag_first_rsp_cycle[t] = -1;
    end
  end

  // INPUT TIMING
  always @(tcam_cmd or tcam_valid or tcam_first or tcam_par) begin
    if (armed && now_ns() - last_edge < hold_ns) timing_violations++;
    last_change = now_ns();
  end

  // COMMAND FRAMING AND DECODE
  // A command cut short by the TCAM reset is not a framing error.
  task automatic take_beat();
    if (tcam_rst_n === 1'b0) begin
      reset_edges++;
      if (tcam_valid === 1'b1) begin
        if (valid_in_reset == 0) $display("[%0t] TCAM pins: valid beat while tcam_rst_n is low", $realtime);
        valid_in_reset++;
        if (reset_edges > 2) valid_after_cut++;
      end
      beat = 0;
      return;
    end
    reset_edges = 0;
    if ((^{tcam_valid, tcam_first, tcam_rst_n, tcam_par}) === 1'bx) begin   // not $isunknown, see tb_top
      unknown_samples++;
      return;
    end
    if (!tcam_valid) begin
      if (tcam_first || tcam_cmd != 72'd0) idle_errors++;
      if (beat != 0) frame_errors++;
      beat = 0;
      return;
    end
    if ($isunknown(tcam_cmd)) unknown_samples++;
    if (tcam_par != beat_parity(tcam_cmd)) parity_errors++;
    if (tcam_first != (beat == 0)) begin
      frame_errors++;
      beat = tcam_first ? 0 : beat;
    end
    beats[beat] = tcam_cmd;
    if (beat == 0) begin
      last_beat0 = now_ps();
      tag_beat0_cycle[tcam_cmd[67:60]] = cycles;
    end
    if (beat == 5) begin
      decode();
      beat = 0;
    end else begin
      beat++;
    end
  endtask

  task automatic decode();
    logic [359:0] keys;
    logic [3:0]   lanes;
    logic [79:0]  k;
    longint       t;
    commands++;
    keys = {beats[1], beats[2], beats[3], beats[4], beats[5]};
    lanes = beats[0][59:56];
    t = longint'(last_beat0);
    if (record_commands) command_q.push_back({t[47:0], 12'd0, beats[0][71:68] == 4'h2, 3'($countones(lanes))});
    if (beats[0][71:68] == 4'h2) begin
      write_commands++;
      if (record_commands) write_q.push_back({t[39:0], beats[0][47:24]});
      return;
    end
    search_commands++;
    for (int l = 0; l < 4; l++) begin
      if (lanes[l]) begin
        search_lanes++;
        if (record_lanes) begin
          k = keys[359 - 80 * l -: 80];
          t = longint'(last_beat0);
          lane_q.push_back({t[47:0], k});
          -> lane_ev;
        end
      end
    end
  endtask

`ifndef TB_DPI
  // STAND-IN TCAM
  // Without the C++ model every search lane misses and every write is acknowledged; enough for the
  // four-state run, which checks the pins and the result framing only.
  logic [39:0] schedule [0:255];
  initial for (int i = 0; i < 256; i++) schedule[i] = '0;

  function automatic logic [39:0] make_beat(input logic [7:0] tag, input int lane, input bit write);
    logic [39:0] b;
    logic [1:0] ln;
    ln = lane[1:0];
    b = {1'b1, tag, ln, 1'b0, 24'd0, 1'b0, write, 1'b0, 1'b0};
    b[0] = rsp_parity(b);
    return b;
  endfunction

  function automatic logic [39:0] standin_cycle();
    logic [39:0] r;
    int slot;
    r = schedule[cycles % 256];
    schedule[cycles % 256] = '0;
    if (tcam_rst_n === 1'b1 && tcam_valid === 1'b1 && beat == 5) begin
      slot = 0;
      for (int l = 0; l < 4; l++)
        if (beats[0][56 + l]) begin
          schedule[(cycles - 5 + latency + slot) % 256] = make_beat(beats[0][67:60], l, beats[0][71:68] == 4'h2);
          slot++;
        end
    end
    return r;
  endfunction
`endif

  // Takes the beats to copy from r, or puts a due copy into a free cycle of r
  task automatic late_cycle(inout logic [39:0] r);
    logic [103:0] entry;
    longint       due;
    longint       original;
    longint       reuse;
    logic [7:0]   tag;
    if (tcam_rst_n !== 1'b1) begin
      late_q.delete();
      late_lanes = 0;
      return;
    end
    if (r[39]) begin
      if (r[30:29] == 2'd0) tag_first_rsp_cycle[r[38:31]] = cycles;
      if (r[30:29] == 2'd0 && late_lanes == 0 && late_commands > 0) begin
        if (late_skip == 0) begin
          late_lanes = 4;
          late_commands--;
        end
        late_skip = late_skip == 0 ? late_stride - 1 : late_skip - 1;
      end
      if (late_lanes > 0) begin
        due = late_delay > 0 ? cycles + late_delay : longint'(32'hFFFFFFFF);
        late_q.push_back({due[31:0], cycles[31:0], r});
        late_lanes--;
      end
      return;
    end
    if (late_q.size() == 0) return;
    entry = late_q[0];
    due = longint'(entry[103:72]);
    original = longint'(entry[71:40]);
    tag = entry[38:31];
    reuse = tag_beat0_cycle[tag];
    if (due == longint'(32'hFFFFFFFF) ? reuse < original : cycles < due) return;
    void'(late_q.pop_front());
    r = entry[39:0];
    if (reuse < original) late_before_reuse++;
    else if (tag_first_rsp_cycle[tag] > reuse) late_after_answer++;
    else begin
      late_in_window++;
      if (late_margin_min < 0 || cycles - reuse < late_margin_min) late_margin_min = cycles - reuse;
      if (cycles - reuse > late_margin_max) late_margin_max = cycles - reuse;
    end
    if (late_delay_min < 0 || cycles - original < late_delay_min) late_delay_min = cycles - original;
    if (cycles - original > late_delay_max) late_delay_max = cycles - original;
    late_sent++;
    last_late_ns = now_ns();
  endtask

  always @(posedge tcam_clk) begin
    logic [39:0] r;
    logic [71:0] cmd_sampled;
    cycles++;
    if (armed && now_ns() - last_change < setup_ns) timing_violations++;
    last_edge = now_ns();
    cmd_sampled = tcam_cmd;
    if (tcam_rst_n === 1'b1) armed = 1;
`ifdef TB_DPI
    r = '0;
    if (h != null)
      kt_tcam_cycle(h, int'(tcam_rst_n === 1'b1), int'(tcam_valid === 1'b1), int'(tcam_first === 1'b1),
                    cmd_sampled, int'(tcam_par), r);
    take_beat();
`else
    r = standin_cycle();
    take_beat();
`endif
    if (tcam_rst_n !== 1'b1) begin
      copy_q.delete();
      copying = 0;
    end else if (r[39] && copy_beats > 0 && (copying || r[30:29] == 2'd0)) begin
      copy_q.push_back(r);
      copy_beats--;
      copying = copy_beats > 0;
    end else if (!r[39] && copy_q.size() > 0) begin
      r = copy_q.pop_front();
      copies_sent++;
      last_copy_ns = now_ns();
    end
    late_cycle(r);
    if (fault_index && r[39] && r[28]) begin
      r[4] = ~r[4];
      r[0] = rsp_parity(r);
    end
    if (r[39]) response_beats++;
    #(tco_ns);
    tcam_rsp = r;
  end

endmodule
