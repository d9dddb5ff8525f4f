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
  output logic [TAG_SEQ_BITS-1:0] next_tag,
  output logic [TIME_BITS-1:0] now,
  output logic                 issue_room,

  // PACKER, EACH COPY'S REGISTER
  output logic [2:0]           credit_gray_copy [3],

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

  localparam int OUT_BITS = TAGMAP_AW + TAG_SEQ_BITS + TIME_BITS + 1 + 1 + TAGMAP_AW
                            + 1 + $bits(rb_write_t) + 1 + 1 + $bits(completion_t) + 2 + 1 + 7;

  logic [2:0]               rst_sync;
  logic [2:0][TRK_BITS-1:0] state;
  logic [2:0][OUT_BITS-1:0] out;

  // COPIES
  logic [2:0][TAGMAP_AW-1:0] c_wp;
  logic [2:0][TAG_SEQ_BITS-1:0] c_next_tag;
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
  logic [2:0][6:0]           c_events;
  logic [2:0]                c_beat_we;
  logic [2:0][2:0]           c_beat_slot;
  logic [2:0][2:0]           c_scan_slot;
  logic [2:0][WIN_DEPTH-1:0] c_lane_slot_we;

  logic [TIME_CODE_BITS-1:0] time_code;
  logic [LANE_CODE_BITS-1:0] lane_code;
  logic [BEAT_CODE_BITS-1:0] beat_code;

  // BEAT OVERFLOW QUEUE OF THE COPIES
  // 512 entries hold every beat of the at most LATE_WINDOW tags that can be outstanding
  localparam int OVF_AW            = 9;
  localparam int EXT_BITS          = 2 * (OVF_AW + 1) + 5 + BQ_DEPTH + 4;
  localparam int OVF_KEY_CODE_BITS = secded_cw(TAG_BITS + 2);

  logic [2:0][EXT_BITS-1:0]     ext_state;      // overflow queue and split pop flags of each copy
  logic [2:0]                   c_beat_from_ovf;
  logic [2:0]                   c_ovf_we;
  logic [2:0][OVF_AW-1:0]       c_ovf_waddr;
  logic [2:0][OVF_AW-1:0]       c_ovf_raddr;
  logic [OVF_KEY_CODE_BITS-1:0] ovf_key_code;
  logic [2:0][ROUND_BITS-1:0]   c_ovf_round;
  logic [3*ROUND_BITS-1:0]      ovf_rounds;

  (* keep_hierarchy *)
  tcam_tracker_copy #(.OVF_AW(OVF_AW)) u_copy0 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[0]), .rst_other({rst_sync[2], rst_sync[1]}),
    .state_q(state[0]), .state_other0(state[1]), .state_other1(state[2]),
    .ext_state_q(ext_state[0]), .ext_other0(ext_state[1]), .ext_other1(ext_state[2]),
    .timeout(timeout), .issue_event(issue_event),
    .tm_tag(tm_rdata.tag), .tm_lane(tm_rdata.lane), .tm_last(tm_rdata.info.last),
    .tm_no_response(tm_rdata.no_response), .tm_issue_time(tm_rdata.issue_time), .tm_runcorr(tm_runcorr),
    .tm_name_last(tm_name.info.last), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .time_code(time_code), .lane_code(lane_code), .beat_code(beat_code),
    .beat_we(c_beat_we[0]), .beat_slot(c_beat_slot[0]), .scan_slot(c_scan_slot[0]),
    .beat_from_ovf(c_beat_from_ovf[0]), .ovf_we(c_ovf_we[0]), .ovf_waddr(c_ovf_waddr[0]),
    .ovf_raddr(c_ovf_raddr[0]), .ovf_key_code(ovf_key_code), .lane_slot_we(c_lane_slot_we[0]),
    .ovf_round(c_ovf_round[0]), .ovf_rounds(ovf_rounds),
    .tm_wp(c_wp[0]), .next_tag(c_next_tag[0]), .now(c_now[0]), .issue_room(c_room[0]),
    .credit_gray(c_credit[0]), .tm_re(c_tm_re[0]), .tm_raddr(c_tm_raddr[0]),
    .rb_we(c_rb_we[0]), .rb_wdata(c_rb_wdata[0]), .rb_parity(c_rb_parity[0]),
    .cmp_valid(c_cmp_valid[0]), .cmp_data(c_cmp_data[0]), .cmp_pairs(c_cmp_pairs[0]), .cmp_parity(c_cmp_parity[0]),
    .events(c_events[0]), .mismatch_count(mismatch_count[0])
  );

  (* keep_hierarchy *)
  tcam_tracker_copy #(.OVF_AW(OVF_AW)) u_copy1 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[1]), .rst_other({rst_sync[0], rst_sync[2]}),
    .state_q(state[1]), .state_other0(state[2]), .state_other1(state[0]),
    .ext_state_q(ext_state[1]), .ext_other0(ext_state[2]), .ext_other1(ext_state[0]),
    .timeout(timeout), .issue_event(issue_event),
    .tm_tag(tm_rdata.tag), .tm_lane(tm_rdata.lane), .tm_last(tm_rdata.info.last),
    .tm_no_response(tm_rdata.no_response), .tm_issue_time(tm_rdata.issue_time), .tm_runcorr(tm_runcorr),
    .tm_name_last(tm_name.info.last), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .time_code(time_code), .lane_code(lane_code), .beat_code(beat_code),
    .beat_we(c_beat_we[1]), .beat_slot(c_beat_slot[1]), .scan_slot(c_scan_slot[1]),
    .beat_from_ovf(c_beat_from_ovf[1]), .ovf_we(c_ovf_we[1]), .ovf_waddr(c_ovf_waddr[1]),
    .ovf_raddr(c_ovf_raddr[1]), .ovf_key_code(ovf_key_code), .lane_slot_we(c_lane_slot_we[1]),
    .ovf_round(c_ovf_round[1]), .ovf_rounds(ovf_rounds),
    .tm_wp(c_wp[1]), .next_tag(c_next_tag[1]), .now(c_now[1]), .issue_room(c_room[1]),
    .credit_gray(c_credit[1]), .tm_re(c_tm_re[1]), .tm_raddr(c_tm_raddr[1]),
    .rb_we(c_rb_we[1]), .rb_wdata(c_rb_wdata[1]), .rb_parity(c_rb_parity[1]),
    .cmp_valid(c_cmp_valid[1]), .cmp_data(c_cmp_data[1]), .cmp_pairs(c_cmp_pairs[1]), .cmp_parity(c_cmp_parity[1]),
    .events(c_events[1]), .mismatch_count(mismatch_count[1])
  );

  (* keep_hierarchy *)
  tcam_tracker_copy #(.OVF_AW(OVF_AW)) u_copy2 (
    .clk(clk), .arst(arst), .rst_sync(rst_sync[2]), .rst_other({rst_sync[1], rst_sync[0]}),
    .state_q(state[2]), .state_other0(state[0]), .state_other1(state[1]),
    .ext_state_q(ext_state[2]), .ext_other0(ext_state[0]), .ext_other1(ext_state[1]),
    .timeout(timeout), .issue_event(issue_event),
    .tm_tag(tm_rdata.tag), .tm_lane(tm_rdata.lane), .tm_last(tm_rdata.info.last),
    .tm_no_response(tm_rdata.no_response), .tm_issue_time(tm_rdata.issue_time), .tm_runcorr(tm_runcorr),
    .tm_name_last(tm_name.info.last), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp), .cmp_ready(cmp_ready),
    .time_code(time_code), .lane_code(lane_code), .beat_code(beat_code),
    .beat_we(c_beat_we[2]), .beat_slot(c_beat_slot[2]), .scan_slot(c_scan_slot[2]),
    .beat_from_ovf(c_beat_from_ovf[2]), .ovf_we(c_ovf_we[2]), .ovf_waddr(c_ovf_waddr[2]),
    .ovf_raddr(c_ovf_raddr[2]), .ovf_key_code(ovf_key_code), .lane_slot_we(c_lane_slot_we[2]),
    .ovf_round(c_ovf_round[2]), .ovf_rounds(ovf_rounds),
    .tm_wp(c_wp[2]), .next_tag(c_next_tag[2]), .now(c_now[2]), .issue_room(c_room[2]),
    .credit_gray(c_credit[2]), .tm_re(c_tm_re[2]), .tm_raddr(c_tm_raddr[2]),
    .rb_we(c_rb_we[2]), .rb_wdata(c_rb_wdata[2]), .rb_parity(c_rb_parity[2]),
    .cmp_valid(c_cmp_valid[2]), .cmp_data(c_cmp_data[2]), .cmp_pairs(c_cmp_pairs[2]), .cmp_parity(c_cmp_parity[2]),
    .events(c_events[2]), .mismatch_count(mismatch_count[2])
  );

  for (genvar k = 0; k < 3; k++) begin : g_out
    assign out[k] = {c_wp[k], c_next_tag[k], c_now[k], c_room[k], c_tm_re[k], c_tm_raddr[k],
                     c_rb_we[k], c_rb_wdata[k], c_rb_parity[k], c_cmp_valid[k], c_cmp_data[k], c_cmp_pairs[k], c_cmp_parity[k],
                     c_events[k]};
  end

  // The credit count crosses to the packer, whose copies synchronize and vote all three registers
  for (genvar k = 0; k < 3; k++) begin : g_credit
    assign credit_gray_copy[k] = c_credit[k];
  end

  // LANE AND BEAT STORES
  // Lane data, issue times and beat data are held once, as SECDED code words formed before the first
  // register that holds them. Slots and enables come from the copies' registers, voted here. The words at
  // the heads, and the issue time of the lane the copies scan for its timeout, are read into a register in
  // each copy, which corrects them where it uses them, so an upset in a store word or a read register is
  // corrected and never encoded again.
  trk_state_t [2:0] copy_state;
  logic [2:0][5:0]  store_ctl;
  logic [5:0]       store_ctl_voted;
  logic [WIN_DEPTH-1:0]      lane_slot_we;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      lane_we;        // the write and its slot, for the testbench
  logic [2:0]                lane_tail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]       lane_head;
  logic [2:0]       beat_head;
  logic [2:0][4:0]  beat_ctl;
  logic [4:0]       beat_ctl_voted;
  logic [2:0][2*OVF_AW:0] ovf_ctl;
  logic [2*OVF_AW:0]      ovf_ctl_voted;
  logic [2:0]       scan_slot;

  for (genvar k = 0; k < 3; k++) begin : g_store_ctl
    assign copy_state[k] = trk_state_t'(state[k]);
    assign store_ctl[k]  = {copy_state[k].win_head, copy_state[k].bq_head};
    assign beat_ctl[k]   = {c_beat_we[k], c_beat_from_ovf[k], c_beat_slot[k]};
    assign ovf_ctl[k]    = {c_ovf_we[k], c_ovf_waddr[k], c_ovf_raddr[k]};
  end

  tmr_vote #(.W(6)) u_store_vote (.a(store_ctl[0]), .b(store_ctl[1]), .c(store_ctl[2]), .y(store_ctl_voted),
                                   .mismatch());
  tmr_vote #(.W(5)) u_beat_vote (.a(beat_ctl[0]), .b(beat_ctl[1]), .c(beat_ctl[2]), .y(beat_ctl_voted),
                                 .mismatch());
  tmr_vote #(.W(2*OVF_AW+1)) u_ovf_vote (.a(ovf_ctl[0]), .b(ovf_ctl[1]), .c(ovf_ctl[2]), .y(ovf_ctl_voted),
                                         .mismatch());
  tmr_vote #(.W(3)) u_scan_vote (.a(c_scan_slot[0]), .b(c_scan_slot[1]), .c(c_scan_slot[2]), .y(scan_slot),
                                 .mismatch());

  assign {lane_head, beat_head} = store_ctl_voted;

  tmr_vote #(.W(WIN_DEPTH)) u_lane_we_vote (.a(c_lane_slot_we[0]), .b(c_lane_slot_we[1]), .c(c_lane_slot_we[2]),
                                            .y(lane_slot_we), .mismatch());

  always_comb begin
    lane_we   = lane_slot_we != '0;
    lane_tail = '0;
    for (int i = 0; i < WIN_DEPTH; i++)
      if (lane_slot_we[i]) lane_tail = 3'(i);
  end

  // A lane is written in the cycle it arrives, so its slot can be read in the next cycle, the first in which
  // it can retire. A lane whose entry is uncorrectable takes its data from the name word.
  lane_data_t                arrive_data;
  logic [LANE_CODE_BITS-1:0] arrive_code;
  logic [TIME_CODE_BITS-1:0] arrive_time_code;

  // The stores are packed arrays, so Yosys keeps them in flip-flops. Inferred as memories they became LUT RAM
  // with the copies' read registers moved ahead of the array, which put the RAM read in front of every decoder.
  logic [WIN_DEPTH-1:0][LANE_CODE_BITS-1:0] lane_store;
  logic [WIN_DEPTH-1:0][TIME_CODE_BITS-1:0] time_store;

  always_comb begin
    if (!tm_runcorr) begin
      arrive_data = {tm_rdata.info.link, tm_rdata.info.context_id, tm_rdata.info.seg, tm_rdata.info.gen,
                     tm_rdata.info.epoch, tm_rdata.info.is_write, tm_rdata.nseg_minus1, tm_rdata.pairs,
                     tm_rdata.ecc_mark, tm_rdata.write_index};
    end else begin
      arrive_data = {tm_name.info.link, tm_name.info.context_id, tm_name.info.seg, tm_name.info.gen,
                     tm_name.info.epoch, tm_name.info.is_write, tm_name.nseg_minus1, tm_name.pairs, 1'b1,
                     INDEX_BITS'(0)};
    end
  end

  secded_enc #(.DW($bits(lane_data_t))) u_lane_enc (.data(arrive_data), .code(arrive_code));
  secded_enc #(.DW(TIME_BITS))          u_time_enc (.data(tm_rdata.issue_time), .code(arrive_time_code));

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIN_DEPTH; i++)
      if (lane_slot_we[i]) begin
        lane_store[i] <= arrive_code;
        time_store[i] <= arrive_time_code;
      end
  end

  assign lane_code = lane_store[lane_head];
  assign time_code = time_store[scan_slot];

  // A beat's code word follows its key through the copies' intake and push registers. It is written a cycle
  // after the push and read no earlier than the second cycle after that. A beat that has to wait goes into the
  // overflow queue with its key word instead, and its code word is written into the beat store a cycle after
  // the copies push its key. The key word holds the tag and lane from the pins. Each copy's round of the beat is
  // written beside it, and the copies vote the three when they read the beat back.
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t                     beat;         // key and parity are read by the copies
  /* verilator lint_on UNUSEDSIGNAL */
  beat_data_t                beat_data;
  logic [BEAT_CODE_BITS-1:0] beat_code_in;
  logic [BEAT_CODE_BITS-1:0] beat_code_taken;
  logic [BEAT_CODE_BITS-1:0] beat_code_pushed;
  logic [BQ_DEPTH-1:0][BEAT_CODE_BITS-1:0] beat_store;
  logic                      beat_we;
  logic                      beat_from_ovf;
  logic [2:0]                beat_slot;

  logic [OVF_KEY_CODE_BITS-1:0] key_code_in;
  logic [OVF_KEY_CODE_BITS-1:0] key_code_taken;
  logic [OVF_KEY_CODE_BITS-1:0] key_code_pushed;
  logic                         ovf_we;
  logic [OVF_AW-1:0]            ovf_waddr;
  logic [OVF_AW-1:0]            ovf_raddr;
  localparam int OVF_WORD_BITS = 3 * ROUND_BITS + OVF_KEY_CODE_BITS + BEAT_CODE_BITS;

  logic [OVF_WORD_BITS-1:0]                    ovf_ram [2**OVF_AW];
  logic [OVF_WORD_BITS-1:0]                    ovf_rdata;
  logic [3:1][BEAT_CODE_BITS-1:0]              ovf_code;

  assign beat      = beat_t'(rsp);
  assign beat_data = {beat.hit, beat.index, beat.error, beat.write};
  assign {beat_we, beat_from_ovf, beat_slot} = beat_ctl_voted;
  assign {ovf_we, ovf_waddr, ovf_raddr}      = ovf_ctl_voted;

  secded_enc #(.DW($bits(beat_data_t))) u_beat_enc (.data(beat_data), .code(beat_code_in));
  secded_enc #(.DW(TAG_BITS + 2))        u_key_enc (.data({beat.tag, beat.lane}), .code(key_code_in));

  always_ff @(posedge clk) begin
    beat_code_taken  <= beat_code_in;
    beat_code_pushed <= beat_code_taken;
    key_code_taken   <= key_code_in;
    key_code_pushed  <= key_code_taken;
    if (beat_we) beat_store[beat_slot] <= beat_from_ovf ? ovf_code[3] : beat_code_pushed;
  end

  // Block RAM with a registered read. The read data has no start value, so it stays in the RAM's output
  // register, and nothing reads it before it is written.
  always_ff @(posedge clk) begin
    if (ovf_we) ovf_ram[ovf_waddr] <= {c_ovf_round, key_code_pushed, beat_code_pushed};
    ovf_rdata <= ovf_ram[ovf_raddr];
  end

  always_ff @(posedge clk) ovf_code <= {ovf_code[2:1], ovf_rdata[BEAT_CODE_BITS-1:0]};

  assign ovf_key_code = ovf_rdata[OVF_KEY_CODE_BITS+BEAT_CODE_BITS-1:BEAT_CODE_BITS];
  assign ovf_rounds   = ovf_rdata[OVF_WORD_BITS-1 -: 3*ROUND_BITS];

  assign beat_code = beat_store[beat_head];

  // FINAL VOTE
  logic [OUT_BITS-1:0] voted;
  logic [6:0]          events;

  tmr_vote #(.W(OUT_BITS)) u_out_vote (.a(out[0]), .b(out[1]), .c(out[2]), .y(voted), .mismatch());

  assign {tm_wp, next_tag, now, issue_room, tm_re, tm_raddr,
          rb_we, rb_wdata, rb_parity, cmp_valid, cmp_data, cmp_pairs, cmp_parity, events} = voted;

  // EVENT COUNTERS
  // The counts are diagnostics read on the register port, so one set counts the voted events.
  logic             rst_voted;
  logic             rst;
  logic [5:0][15:0] counts;

  tmr_vote #(.W(1)) u_rst_vote (.a(rst_sync[0]), .b(rst_sync[1]), .c(rst_sync[2]), .y(rst_voted), .mismatch());

  always_ff @(posedge clk) rst <= rst_voted;

  // Beats discarded on intake as strays count with the unexpected beats, which can give two in one cycle
  for (genvar i = 0; i < 6; i++) begin : g_count
    logic [1:0]  step;
    logic [16:0] sum;

    assign step = 2'(events[i]) + ((i == 3) ? 2'(events[6]) : 2'd0);
    assign sum  = {1'b0, counts[i]} + 17'(step);

    always_ff @(posedge clk) begin
      if (rst)          counts[i] <= '0;
      else if (sum[16]) counts[i] <= 16'hFFFF;
      else              counts[i] <= sum[15:0];
    end
  end

  assign bad_parity_count  = counts[0];
  assign late_count        = counts[1];
  assign timeout_count     = counts[2];
  assign unexpected_count  = counts[3];
  assign overflow_count    = counts[4];
  assign event_error_count = counts[5];

  // Zero as after configuration
  initial begin
    beat_code_pushed = '0;
    beat_code_taken  = '0;
    key_code_pushed  = '0;
    key_code_taken   = '0;
    ovf_code         = '0;
    rst              = '0;
    beat_store       = '0;
    lane_store       = '0;
    time_store       = '0;
    ovf_rdata        = '0;
    for (int i = 0; i < 2**OVF_AW; i++) ovf_ram[i] = '0;
  end

endmodule
