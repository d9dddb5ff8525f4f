// Tag tracker, three voted copies.
module tcam_tracker
  import kt_pkg::*;
  import tcam_pkg::*;
(
  input  logic                 clk,
  input  logic                 arst,
  input  logic [15:0]          timeout,

  // COMMAND BUILDER
  input  logic [4:0]           issue_event,
  output logic [TAGMAP_AW-1:0] tm_wp,
  output logic [TAG_BITS-1:0]  next_tag,
  output logic [TIME_BITS-1:0] now,
  output logic                 issue_room,
  output logic [2:0]           credit_gray,

  // TAG MAP READ
  output logic                 tm_re,
  output logic [TAGMAP_AW-1:0] tm_raddr,
  input  tag_entry_t           tm_rdata,
  input  logic                 tm_runcorr,
  input  tag_name_t            tm_name,
  input  logic                 tm_name_uncorr,

  // RESPONSE BEAT, tcam_clk
  input  logic [39:0]          rsp,

  // RESPONSE BUFFER AND SPLITTER
  output logic                 rb_we,
  output rb_write_t            rb_wdata,
  output logic                 rb_parity,
  output logic                 cmp_valid,
  output completion_t          cmp_data,
  output logic [1:0]           cmp_pairs,
  output logic                 cmp_parity,
  input  logic                 cmp_ready,

  // COUNTERS
  output logic [15:0]          bad_parity_count,
  output logic [15:0]          late_count,
  output logic [15:0]          timeout_count,
  output logic [15:0]          unexpected_count,
  output logic [15:0]          overflow_count,
  output logic [15:0]          event_error_count,
  output logic [2:0][15:0]     mismatch_count
);

  localparam int OUT_BITS = TAGMAP_AW + TAG_BITS + TIME_BITS + 1 + 3 + 1 + TAGMAP_AW
                            + 1 + $bits(rb_write_t) + 1 + 1 + $bits(completion_t) + 2 + 1 + 6;

  logic [2:0]               rst_sync;
  logic [2:0][TRK_BITS-1:0] state;
  logic [2:0][OUT_BITS-1:0] out;

  // COPIES
  logic [2:0][TAGMAP_AW-1:0] c_wp;
  logic [2:0][TAG_BITS-1:0]  c_next_tag;
  logic [2:0][TIME_BITS-1:0] c_now;
  logic [2:0]                c_room;
  logic [2:0][2:0]           c_credit;
  logic [2:0]                c_tm_re;
  logic [2:0][TAGMAP_AW-1:0] c_tm_raddr;
  logic [2:0]                c_rb_we;
  rb_write_t [2:0]           c_rb_wdata;
  logic [2:0]                c_rb_parity;
  logic [2:0]                c_cmp_valid;
  completion_t [2:0]         c_cmp_data;
  logic [2:0][1:0]           c_cmp_pairs;
  logic [2:0]                c_cmp_parity;
  logic [2:0][5:0]           c_events;

  (* keep_hierarchy *)
  tcam_tracker_copy u_copy0 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[0]), .rst_other({rst_sync[2], rst_sync[1]}),
    .state_q(state[0]), .state_other0(state[1]), .state_other1(state[2]),
    .timeout(timeout), .issue_event(issue_event), .tm_rdata(tm_rdata), .tm_runcorr(tm_runcorr),
    .tm_name(tm_name), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .tm_wp(c_wp[0]), .next_tag(c_next_tag[0]), .now(c_now[0]), .issue_room(c_room[0]),
    .credit_gray(c_credit[0]), .tm_re(c_tm_re[0]), .tm_raddr(c_tm_raddr[0]),
    .rb_we(c_rb_we[0]), .rb_wdata(c_rb_wdata[0]), .rb_parity(c_rb_parity[0]),
    .cmp_valid(c_cmp_valid[0]), .cmp_data(c_cmp_data[0]), .cmp_pairs(c_cmp_pairs[0]), .cmp_parity(c_cmp_parity[0]),
    .events(c_events[0]), .mismatch_count(mismatch_count[0])
  );

  (* keep_hierarchy *)
  tcam_tracker_copy u_copy1 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[1]), .rst_other({rst_sync[0], rst_sync[2]}),
    .state_q(state[1]), .state_other0(state[2]), .state_other1(state[0]),
    .timeout(timeout), .issue_event(issue_event), .tm_rdata(tm_rdata), .tm_runcorr(tm_runcorr),
    .tm_name(tm_name), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .tm_wp(c_wp[1]), .next_tag(c_next_tag[1]), .now(c_now[1]), .issue_room(c_room[1]),
    .credit_gray(c_credit[1]), .tm_re(c_tm_re[1]), .tm_raddr(c_tm_raddr[1]),
    .rb_we(c_rb_we[1]), .rb_wdata(c_rb_wdata[1]), .rb_parity(c_rb_parity[1]),
    .cmp_valid(c_cmp_valid[1]), .cmp_data(c_cmp_data[1]), .cmp_pairs(c_cmp_pairs[1]), .cmp_parity(c_cmp_parity[1]),
    .events(c_events[1]), .mismatch_count(mismatch_count[1])
  );

  (* keep_hierarchy *)
  tcam_tracker_copy u_copy2 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[2]), .rst_other({rst_sync[1], rst_sync[0]}),
    .state_q(state[2]), .state_other0(state[0]), .state_other1(state[1]),
    .timeout(timeout), .issue_event(issue_event), .tm_rdata(tm_rdata), .tm_runcorr(tm_runcorr),
    .tm_name(tm_name), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .tm_wp(c_wp[2]), .next_tag(c_next_tag[2]), .now(c_now[2]), .issue_room(c_room[2]),
    .credit_gray(c_credit[2]), .tm_re(c_tm_re[2]), .tm_raddr(c_tm_raddr[2]),
    .rb_we(c_rb_we[2]), .rb_wdata(c_rb_wdata[2]), .rb_parity(c_rb_parity[2]),
    .cmp_valid(c_cmp_valid[2]), .cmp_data(c_cmp_data[2]), .cmp_pairs(c_cmp_pairs[2]), .cmp_parity(c_cmp_parity[2]),
    .events(c_events[2]), .mismatch_count(mismatch_count[2])
  );

  for (genvar k = 0; k < 3; k++) begin : g_out
    assign out[k] = {c_wp[k], c_next_tag[k], c_now[k], c_room[k], c_credit[k], c_tm_re[k], c_tm_raddr[k],
                     c_rb_we[k], c_rb_wdata[k], c_rb_parity[k], c_cmp_valid[k], c_cmp_data[k], c_cmp_pairs[k], c_cmp_parity[k],
                     c_events[k]};
  end

  // FINAL VOTE
  logic [OUT_BITS-1:0] voted;
  logic [5:0]          events;

  tmr_vote #(.W(OUT_BITS)) u_out_vote (.a(out[0]), .b(out[1]), .c(out[2]), .y(voted), .mismatch());

  assign {tm_wp, next_tag, now, issue_room, credit_gray, tm_re, tm_raddr,
          rb_we, rb_wdata, rb_parity, cmp_valid, cmp_data, cmp_pairs, cmp_parity, events} = voted;

  // EVENT COUNTERS
  // The counts are diagnostics read on the register port, so one set counts the voted events.
  logic             rst_voted;
  logic             rst;
  logic [5:0][15:0] counts;

  tmr_vote #(.W(1)) u_rst_vote (.a(rst_sync[0]), .b(rst_sync[1]), .c(rst_sync[2]), .y(rst_voted), .mismatch());

  always_ff @(posedge clk) rst <= rst_voted;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (rst) counts[i] <= '0;
      else if (events[i] && counts[i] != 16'hFFFF) counts[i] <= counts[i] + 1'b1;
    end
  end

  assign bad_parity_count  = counts[0];
  assign late_count        = counts[1];
  assign timeout_count     = counts[2];
  assign unexpected_count  = counts[3];
  assign overflow_count    = counts[4];
  assign event_error_count = counts[5];

endmodule
