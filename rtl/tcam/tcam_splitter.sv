// Result splitter, from response buffer rows to result packets for the link transmitters.
module tcam_splitter
  import kt_pkg::*;
  import tcam_pkg::*;
#(
  parameter int RB_READ_LATENCY = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  // COMPLETIONS FROM THE TAG TRACKER
  input  logic                   cmp_valid,
  input  completion_t            cmp_data,
  input  logic [1:0]             cmp_pairs,      // {segments 2 and 3, segments 0 and 1} hold one 160-bit key
  input  logic                   cmp_parity,
  output logic                   cmp_ready,

  // IMMEDIATE RESULT FIFOS, SHOW-AHEAD
  input  immediate_t [1:0]       imm_rdata,
  input  logic [1:0]             imm_empty,
  input  logic [1:0]             imm_rerr,
  output logic [1:0]             imm_re,

  // LINK STATE, SYNCHRONIZED TO THIS CLOCK
  input  logic [1:0][EPOCH_BITS-1:0] epoch,
  input  logic [1:0]             tx_down,

  // RESPONSE BUFFER READ
  output logic                   rb_re,
  output logic [12:0]            rb_raddr,
  input  resp_word_t [3:0]       rb_rdata,
  input  logic [3:0]             rb_runcorr,

  // RETIRE FIFOS
  output logic [1:0]             ret_we,
  output logic [11:0]            ret_wdata,
  input  logic [1:0]             ret_full,

  // RESULT FIFOS
  output logic [1:0]             res_we,
  output logic [1:0][41:0]       res_wdata,      // {first, second word valid, word, second word}
  output logic [1:0]             res_wcommit,
  input  logic [1:0][11:0]       res_wlevel,
  input  logic [1:0]             res_full,

  // COUNTERS
  output logic [1:0][15:0]       drop_count,
  output logic [15:0]            input_error_count,
  output logic [1:0]             cq_corr,        // word events of the completion queues
  output logic [1:0]             cq_uncorr
);

  localparam int RES_DEPTH = 1024;            // entries of two words
  localparam int RES_LIMIT = RES_DEPTH - 8;   // largest packet, the entries in flight and two cycles of lag
  localparam int CQ_AW     = 6;
  localparam int CQ_READY  = 57;              // below 64 less the five completions on their way

  // COMPLETION QUEUES, ONE PER LINK
  logic [1:0]              cq_empty;
  logic [1:0]              cq_ahead;
  logic [1:0]              cq_re;
  completion_t [1:0]       cq_head;
  logic [1:0][1:0]         cq_pairs;
  logic [1:0][CQ_AW:0]     cq_level;
  logic                    cmp_bad;

  // A completion with bad parity is written with its parity and dropped on its way to the queue's head, so
  // the parity tree stays off the pointer updates. It is counted from a register.
  always_ff @(posedge clk) begin
    if (rst) cmp_bad <= 1'b0;
    else     cmp_bad <= cmp_valid && (^{cmp_valid, cmp_data, cmp_pairs, cmp_parity}) != 1'b0;
  end

  for (genvar l = 0; l < 2; l++) begin : g_cq
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] head_bits;            // the parity bit is checked inside the queue
    /* verilator lint_on UNUSEDSIGNAL */
    tcam_small_fifo #(.DW(23), .AW(CQ_AW), .PARITY(1'b1)) u_cq (
      .clk   (clk),
      .rst   (rst),
      .we    (cmp_valid && cmp_data.link == 1'(l)),
      .wdata ({cmp_parity, cmp_pairs, cmp_data}),
      .re    (cq_re[l]),
      .rdata (head_bits),
      .empty (cq_empty[l]),
      .ahead (cq_ahead[l]),
      .level (cq_level[l]),
      .corr_event   (cq_corr[l]),
      .uncorr_event (cq_uncorr[l])
    );
    assign cq_head[l]  = completion_t'(head_bits[19:0]);
    assign cq_pairs[l] = head_bits[21:20];
  end

  // Registered here and again in each tracker copy, so up to five completions are already on their way
  // when it drops. While it is low the tracker holds its head lane, and TCAM beats that keep arriving can
  // overflow its beat queue and time lanes of both links out. Each queue therefore takes every completion
  // that the admission limit lets into one link at once (13 commands of four one-segment requests) without
  // reaching the threshold, even with its emitter stopped.
  always_ff @(posedge clk) begin
    if (rst) cmp_ready <= 1'b0;
    else     cmp_ready <= cq_level[0] < (CQ_AW + 1)'(CQ_READY) && cq_level[1] < (CQ_AW + 1)'(CQ_READY);
  end

  // SOURCE SELECTION
  // Each link may have five packets between selection and its emitter, which its eight staging entries can
  // always take, so a link never holds up the other. Five cover the ten cycles from a pick to the grant that
  // its departure for the emitter frees, at one packet per two cycles.
  //
  // Link 0 is picked only while phase is 0 and link 1 only while it is 1. The grant is decided from the
  // link's own state in the cycle before its slot and registered, which keeps the retire FIFO's level compare
  // and the round robin off the read enables. Every term of the grant still holds in the slot, because the
  // link has no pick in the cycle of the decision: an entry at its completion queue's head or in the codeword
  // register behind it is at the head in the slot, its inflight count cannot rise, and its retire FIFO gets no
  // word from that cycle, while ret_full low there already counted the word in req_core's register. The
  // testbenches check each term. Both reads are qualified again in the slot, because a flush can empty an
  // immediate FIFO at any time and an uncorrectable codeword is dropped on its way to the head.
  logic [1:0][2:0] inflight;
  logic [1:0]  unreserve;      // a packet of the link leaves its staging entry or is dropped
  logic        phase;
  logic [1:0]  link_open;
  logic [1:0]  want_cq;
  logic [1:0]  want_imm;
  logic [1:0]  take_cq;
  logic [1:0]  take_imm;
  logic [1:0]  grant_cq;
  logic [1:0]  grant_imm;
  logic [1:0]  prefer_imm;     // round robin between the two sources of each link
  logic [1:0]  pick;
  immediate_t [1:0] imm_head;
  logic [1:0]  imm_bad;

  assign imm_head  = imm_rdata;
  assign imm_bad   = imm_rerr;
  assign link_open = {inflight[1] < 3'd5, inflight[0] < 3'd5};

  // Grant for the next slot
  for (genvar l = 0; l < 2; l++) begin : g_grant
    assign want_cq[l]  = cq_ahead[l] && link_open[l] && !ret_full[l];
    assign want_imm[l] = !imm_empty[l] && link_open[l];
    assign take_cq[l]  = phase != 1'(l) && want_cq[l] && !(want_imm[l] && prefer_imm[l]);
    assign take_imm[l] = phase != 1'(l) && want_imm[l] && !(want_cq[l] && !prefer_imm[l]);
  end

  // The grants, phase, round robin and in-flight counts are voted registers. A grant upset could otherwise
  // take a completion that its retire FIFO refuses, and a count upset could close a link for good.
  logic [1:0]      prefer_imm_next;
  logic [1:0][2:0] inflight_next;

  for (genvar l = 0; l < 2; l++) begin : g_prefer
    assign prefer_imm_next[l] = take_cq[l] || (prefer_imm[l] && !take_imm[l]);
  end

  tmr_reg #(.W(7 + 6)) u_select_state (
    .clk(clk), .rst(rst), .d({!phase, take_cq, take_imm, prefer_imm_next, inflight_next}),
    .q({phase, grant_cq, grant_imm, prefer_imm, inflight}), .cells()
  );

  // Pick in the slot
  // The link is taken from the grant, not from phase, so that an upset in phase cannot pair one link's
  // read with the other link's head
  logic slot_link;

  assign slot_link = grant_cq[1] || grant_imm[1];
  assign cq_re     = grant_cq & ~cq_empty;
  assign imm_re    = grant_imm & ~imm_empty;
  assign pick      = cq_re | imm_re;

  typedef struct packed {
    logic        valid;
    logic        is_imm;
    logic        imm_bad;
    logic        link;
    logic [1:0]  pairs;
    completion_t cmp;
    immediate_t  imm;
  } sel_t;

  sel_t sel_now;
  sel_t [RB_READ_LATENCY+1:1] sel_pipe;
  sel_t rd_stage;

  always_comb begin
    sel_now         = '0;
    sel_now.valid   = |pick;
    sel_now.is_imm  = |imm_re;
    sel_now.link    = slot_link;
    sel_now.cmp     = cq_head[slot_link];
    sel_now.pairs   = cq_pairs[slot_link];
    sel_now.imm     = imm_head[slot_link];
    sel_now.imm_bad = imm_bad[slot_link];
  end

  // The read reaches 64 block RAMs across the die, so it leaves from registers
  always_ff @(posedge clk) begin
    if (rst) rb_re <= 1'b0;
    else     rb_re <= |cq_re;
    rb_raddr <= {cq_head[slot_link].link, cq_head[slot_link].context_id};
  end

  initial rb_raddr = '0;

  // RETIRE
  // The row is read a cycle later, and the processor cannot reuse the context before it has the result
  assign ret_we    = cq_re;
  assign ret_wdata = cq_head[slot_link].context_id;

  // The response buffer word arrives with the last stage, behind the read register
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= RB_READ_LATENCY + 1; i++) sel_pipe[i] <= '0;
    end else begin
      sel_pipe[1] <= sel_now;
      for (int i = 2; i <= RB_READ_LATENCY + 1; i++) sel_pipe[i] <= sel_pipe[i-1];
    end
  end

  assign rd_stage = sel_pipe[RB_READ_LATENCY+1];

  // The epoch is compared a stage early, to keep the synchronizer off the lane status logic
  logic rd_stale;

  always_ff @(posedge clk) begin
    rd_stale <= sel_pipe[RB_READ_LATENCY].cmp.epoch != epoch[sel_pipe[RB_READ_LATENCY].link];
  end

  initial rd_stale = 1'b0;

  // LANE STATUS
  typedef struct packed {
    logic        valid;
    logic        link;
    logic        drop;
    logic [19:0] header;
    logic [3:0][27:0] field;
    logic [2:0]  kind;     // 0..3 search or write with 1..4 fields, 4 no fields
  } build_t;

  build_t b_now;
  build_t built;

  always_comb begin
    logic [3:0][2:0]  ls;
    logic [3:0][2:0]  own_ls;
    logic [3:0][2:0]  partner;
    logic [3:0]       paired;
    logic [3:0]       fresh;
    logic [3:0][27:0] fields;
    logic             stale;
    logic             any_error;
    logic [1:0]       nfield;

    b_now            = '0;
    b_now.valid      = rd_stage.valid;
    b_now.link       = rd_stage.link;
    b_now.drop       = rd_stage.is_imm && rd_stage.imm_bad;

    stale     = rd_stale;
    nfield    = rd_stage.cmp.is_write ? 2'd0 : rd_stage.cmp.nseg_minus1;
    any_error = 1'b0;

    for (int i = 0; i < 4; i++) begin
      fresh[i] = !stale && !rb_runcorr[i] && rb_rdata[i].gen == rd_stage.cmp.gen;
      if (stale)               own_ls[i] = LS_FLUSH;
      else if (rb_runcorr[i])  own_ls[i] = LS_ECC_ERROR;
      else if (!fresh[i])      own_ls[i] = LS_TIMEOUT;
      else                     own_ls[i] = rb_rdata[i].lane_status;
    end

    // A 160-bit key is one search in two lanes, so a half that failed takes the other half's hit away
    paired  = rd_stage.cmp.is_write ? 4'b0000 : {{2{rd_stage.pairs[1]}}, {2{rd_stage.pairs[0]}}};
    partner = {own_ls[2], own_ls[3], own_ls[0], own_ls[1]};
    for (int i = 0; i < 4; i++) begin
      if (paired[i] && own_ls[i] == LS_OK && partner[i] != LS_OK) begin
        ls[i]    = partner[i];
        fresh[i] = 1'b0;
      end else begin
        ls[i]    = own_ls[i];
      end
    end

    for (int i = 0; i < 4; i++) begin
      fields[i] = {ls[i],
                   fresh[i] && !rd_stage.cmp.is_write ? rb_rdata[i].hit : 1'b0,
                   fresh[i] ? rb_rdata[i].index : 24'd0};
      if (i <= int'(nfield) && ls[i] != LS_OK) any_error = 1'b1;
    end
    b_now.field = fields;

    if (rd_stage.is_imm) begin
      b_now.header = {rd_stage.imm.is_write ? RES_WRITE : RES_SEARCH, rd_stage.imm.context_id,
                      rd_stage.imm.status, rd_stage.imm.nseg_minus1};
      b_now.kind   = 3'd4;
    end else begin
      b_now.header = {rd_stage.cmp.is_write ? RES_WRITE : RES_SEARCH, rd_stage.cmp.context_id,
                      any_error ? ST_LANE_ERROR : ST_OK, nfield};
      b_now.kind   = {1'b0, nfield};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) built <= '0;
    else     built <= b_now;
  end

  // CRC AND WORD PACKING
  logic [15:0] crc_h;
  logic [15:0] crc_f0;
  logic [15:0] crc_f1;
  logic [15:0] crc_f2;
  logic [15:0] crc_f3;
  logic [159:0] pkt_bits;
  logic [3:0]   pkt_words;

  // Each packet length has its own CRC over the whole message, to keep the XOR trees shallow
  tcam_crc16 #(.W(20))  u_crc_h  (.crc_in(16'hFFFF), .data(built.header), .crc_out(crc_h));
  tcam_crc16 #(.W(48))  u_crc_f0 (.crc_in(16'hFFFF), .data({built.header, built.field[0]}), .crc_out(crc_f0));
  tcam_crc16 #(.W(76))  u_crc_f1 (.crc_in(16'hFFFF), .data({built.header, built.field[0], built.field[1]}),
                                  .crc_out(crc_f1));
  tcam_crc16 #(.W(104)) u_crc_f2 (.crc_in(16'hFFFF),
                                  .data({built.header, built.field[0], built.field[1], built.field[2]}),
                                  .crc_out(crc_f2));
  tcam_crc16 #(.W(132)) u_crc_f3 (.crc_in(16'hFFFF), .data({built.header, built.field[0], built.field[1], built.field[2],
                                                             built.field[3]}), .crc_out(crc_f3));

  always_comb begin
    case (built.kind)
      3'd0: begin
        pkt_bits  = {built.header, built.field[0], crc_f0, 96'd0};
        pkt_words = 4'd4;
      end
      3'd1: begin
        pkt_bits  = {built.header, built.field[0], built.field[1], crc_f1, 68'd0};
        pkt_words = 4'd5;
      end
      3'd2: begin
        pkt_bits  = {built.header, built.field[0], built.field[1], built.field[2], crc_f2, 40'd0};
        pkt_words = 4'd6;
      end
      3'd3: begin
        pkt_bits  = {built.header, built.field[0], built.field[1], built.field[2], built.field[3], crc_f3, 12'd0};
        pkt_words = 4'd8;
      end
      default: begin
        pkt_bits  = {built.header, crc_h, 124'd0};
        pkt_words = 4'd2;
      end
    endcase
  end

  // The packed words are registered before they enter the staging entries
  logic         packed_valid;
  logic         packed_link;
  logic [159:0] packed_bits;
  logic [3:0]   packed_words;

  always_ff @(posedge clk) begin
    if (rst) packed_valid <= 1'b0;
    else     packed_valid <= built.valid && !built.drop;
    packed_link  <= built.link;
    packed_bits  <= pkt_bits;
    packed_words <= pkt_words;
  end

  initial begin
    packed_valid = 1'b0;
    packed_link  = 1'b0;
    packed_bits  = '0;
    packed_words = '0;
  end

  // EMITTERS
  // Each emitter writes two words per cycle, so one link's results can leave at 200 M words/s

  for (genvar l = 0; l < 2; l++) begin : g_emit
    logic [159:0] em_bits;
    logic [2:0]   em_left;       // entries still to write
    logic         em_odd;        // the last entry holds one word
    logic         em_first;
    logic         take;
    logic         room;
    logic         abort;
    logic         stage_empty;
    logic [163:0] stage_head;
    logic [159:0] stage_bits;
    logic [3:0]   stage_words;

    tcam_small_fifo #(.DW(164), .AW(3), .OUTPUT_REGISTER(1'b0), .ECC(1'b0)) u_stage (
      .clk(clk), .rst(rst), .we(packed_valid && packed_link == 1'(l)), .wdata({packed_bits, packed_words}),
      .re(take), .rdata(stage_head), .empty(stage_empty), .ahead(), .level()
    );

    assign {stage_bits, stage_words} = stage_head;

    // Room is judged a cycle early against the largest packet, to keep the level compare off the load path
    always_ff @(posedge clk) room <= !tx_down[l] && !res_full[l] && res_wlevel[l] <= 12'(RES_LIMIT);

    initial room = 1'b0;

    assign take  = !stage_empty && em_left <= 3'd1;
    assign unreserve[l] = take || (built.valid && built.drop && built.link == 1'(l));
    assign abort = em_left != 3'd0 && res_full[l];

    // A full FIFO during a packet means the transmitter went into reset, which discards the
    // unpublished words, so the rest of the packet is abandoned without a commit.
    // The word register shifts every cycle and only the count decides what is written
    always_ff @(posedge clk) begin
      if (take && room) em_bits <= stage_bits;
      else              em_bits <= {em_bits[119:0], 40'd0};
    end

    initial em_bits = '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        em_left       <= '0;
        em_odd        <= 1'b0;
        em_first      <= 1'b0;
        drop_count[l] <= '0;
      end else begin
        if (take && room) begin
          em_left  <= 3'((stage_words + 4'd1) >> 1);
          em_odd   <= stage_words[0];
          em_first <= 1'b1;
        end else if (abort) begin
          em_left <= '0;
        end else if (em_left != 3'd0) begin
          em_left  <= em_left - 1'b1;
          em_first <= 1'b0;
        end

        if ((take && !room || abort) && drop_count[l] != 16'hFFFF)
          drop_count[l] <= drop_count[l] + 1'b1;
      end
    end

    // The count drives the result store's write, so it starts at zero to keep the first clock edge from writing
    initial begin
      em_left  = '0;
      em_odd   = 1'b0;
      em_first = 1'b0;
    end

    assign res_we[l]      = em_left != 3'd0 && !res_full[l];
    assign res_wdata[l]   = {em_first, !(em_left == 3'd1 && em_odd), em_bits[159:140], em_bits[139:120]};
    assign res_wcommit[l] = em_left == 3'd1 && !res_full[l];
  end

  // Packets of each link between selection and its emitter
  for (genvar l = 0; l < 2; l++) begin : g_inflight
    assign inflight_next[l] = inflight[l] + 3'(pick[l]) - 3'(unreserve[l]);
  end

  // INPUT ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      input_error_count <= '0;
    end else if ((cmp_bad || (built.valid && built.drop)) && input_error_count != 16'hFFFF) begin
      input_error_count <= input_error_count + 1'b1;
    end
  end

endmodule
