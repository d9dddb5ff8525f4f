// Unit testbench of the request parser and context allocator of one link.
`timescale 1ns/1ps
module tb_req_core #(
  parameter int READ_LATENCY   = 2,    // key store and descriptor reads on tcam_clk
  parameter bit PRIORITY_CLASS = 1'b0
);
  import kt_pkg::*;
  import core_pkg::*;

  // CLOCKS AND RESETS

  logic core_clk = 1'b0;
  logic tcam_clk = 1'b0;
  logic arst     = 1'b1;
  logic core_rst;
  logic tcam_rst;

  always #6.667 core_clk = ~core_clk;
  always #5.0   tcam_clk = ~tcam_clk;

  reset_sync u_core_reset (.clk(core_clk), .arst(arst), .rst(core_rst));
  reset_sync u_tcam_reset (.clk(tcam_clk), .arst(arst), .rst(tcam_rst));

  // DUT

  logic                    rx_empty;
  logic [63:0]             rx_data;
  logic                    rx_rerr;
  logic                    rx_re;
  logic [EPOCH_BITS-1:0]   epoch;
  logic                    adm_req;
  logic [2:0]              adm_lanes;
  logic                    adm_write;
  logic                    adm_par;
  logic                    adm_ack;
  logic                    adm_grant;
  logic                    adm_ack_par;
  logic                    pack_valid;
  pack_req_t               pack_req;
  logic                    pack_par;
  logic                    flush_valid;
  logic [SLOT_BITS-1:0]    flush_slot;
  logic                    flush_par;
  logic                    flush_ready;
  logic                    flush_ready_q = 1'b0;
  logic                    flush_probe   = 1'b0;   // offer a bad report in each first ready cycle
  logic                    flush_offer;
  logic [15:0]             credit_events;
  logic                    credit_events_par;
  logic                    link_flush;
  logic                    link_up;
  logic                    ks_re;
  logic [SLOT_BITS+1:0]    ks_raddr;
  logic [SEGMENT_BITS-1:0] ks_rdata;
  logic                    ks_rvalid;
  logic                    ks_rcorr;
  logic                    ks_runcorr;
  logic                    dr_re;
  logic [SLOT_BITS-1:0]    dr_raddr;
  desc_t                   dr_rdata;
  logic                    dr_rvalid;
  logic                    dr_rcorr;
  logic                    dr_runcorr;
  logic                    imm_re;
  immediate_t              imm_rdata;
  logic                    imm_empty;
  logic                    imm_rerr;
  logic                    ret_we;
  logic [CONTEXT_BITS-1:0] ret_ctx;
  logic                    ret_full;
  logic                    rel_we;
  logic [SLOT_BITS-1:0]    rel_slot;
  logic                    rel_full;
  logic                    prof_we;
  logic [PROFILE_BITS-1:0] prof_waddr;
  profile_t                prof_wdata;
  logic                    prof_re;
  logic [PROFILE_BITS-1:0] prof_raddr;
  profile_t                prof_rdata;
  logic                    prof_rvalid;
  logic [15:0]             ram_corr [6];
  logic [15:0]             ram_uncorr [6];
  logic [15:0]             mismatch_count [3];
  logic [15:0]             event_count [8];
  logic [23:0]             scrub_interval = 24'd64;

  // The packer, link manager, credit counter and register port are modelled once: their signal goes to all
  // three allocator inputs, and the allocator's three outputs are voted.
  link_status_t            status_copy [3];
  logic                    ack_copy [3];
  logic                    grant_copy [3];
  logic                    ack_par_copy [3];
  logic                    offer_copy [3];
  logic [SLOT_BITS-1:0]    offer_slot_copy [3];
  logic                    offer_par_copy [3];
  logic [23:0]             interval_copy [3];
  logic                    req_copy [3];
  logic [2:0]              lanes_copy [3];
  logic                    write_copy [3];
  logic                    par_copy [3];
  logic                    pack_valid_copy [3];
  pack_req_t               pack_req_copy [3];
  logic                    pack_par_copy [3];
  logic                    ready_copy [3];
  logic [15:0]             events_copy [3];
  logic                    events_par_copy [3];

  for (genvar k = 0; k < 3; k++) begin : g_copy
    assign status_copy[k]     = {link_flush, link_up, epoch, ^{link_flush, link_up, epoch}};
    assign ack_copy[k]        = adm_ack;
    assign grant_copy[k]      = adm_grant;
    assign ack_par_copy[k]    = adm_ack_par;
    assign offer_copy[k]      = flush_offer;
    assign offer_slot_copy[k] = flush_slot;
    assign offer_par_copy[k]  = flush_par;
    assign interval_copy[k]   = scrub_interval;
  end

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign {adm_req, adm_lanes, adm_write, adm_par} = 6'(majority(
    {req_copy[0], lanes_copy[0], write_copy[0], par_copy[0]}, {req_copy[1], lanes_copy[1], write_copy[1], par_copy[1]},
    {req_copy[2], lanes_copy[2], write_copy[2], par_copy[2]}));
  assign {pack_valid, pack_req, pack_par} = 20'(majority(
    {pack_valid_copy[0], pack_req_copy[0], pack_par_copy[0]}, {pack_valid_copy[1], pack_req_copy[1], pack_par_copy[1]},
    {pack_valid_copy[2], pack_req_copy[2], pack_par_copy[2]}));
  assign flush_ready = majority(32'(ready_copy[0]), 32'(ready_copy[1]), 32'(ready_copy[2])) != 0;
  assign {credit_events, credit_events_par} = 17'(majority(
    {events_copy[0], events_par_copy[0]}, {events_copy[1], events_par_copy[1]}, {events_copy[2], events_par_copy[2]}));

  req_core #(.LINK(1'b1), .KS_READ_LATENCY(READ_LATENCY), .DR_READ_LATENCY(READ_LATENCY),
             .PRIORITY_CLASS(PRIORITY_CLASS)) dut (
    .core_clk, .core_arst(arst), .core_rst, .tcam_clk, .tcam_rst,
    .rx_empty, .rx_data, .rx_rerr, .rx_re, .epoch, .link_flush, .link_status_copy(status_copy),
    .adm_req_copy(req_copy), .adm_lanes_copy(lanes_copy), .adm_write_copy(write_copy), .adm_par_copy(par_copy),
    .adm_ack_copy(ack_copy), .adm_grant_copy(grant_copy), .adm_ack_par_copy(ack_par_copy),
    .pack_valid_copy, .pack_req_copy, .pack_par_copy, .pack_db(),
    .flush_valid_copy(offer_copy), .flush_slot_copy(offer_slot_copy), .flush_par_copy(offer_par_copy),
    .flush_ready_copy(ready_copy), .credit_events_copy(events_copy), .credit_events_par_copy(events_par_copy),
    .ks_re, .ks_raddr, .ks_rdata, .ks_rvalid, .ks_rcorr, .ks_runcorr,
    .dr_re, .dr_raddr, .dr_rdata, .dr_rvalid, .dr_rcorr, .dr_runcorr,
    .imm_re, .imm_rdata, .imm_empty, .imm_rerr,
    .ret_we, .ret_ctx, .ret_full, .rel_we, .rel_slot, .rel_full,
    .prof_we, .prof_waddr, .prof_wdata, .prof_re, .prof_raddr, .prof_rdata, .prof_rvalid,
    .scrub_interval(scrub_interval), .scrub_interval_copy(interval_copy), .ram_corr, .ram_uncorr, .mismatch_count, .event_count
  );

  // RESULTS

  int passed = 0;
  int failed = 0;
  bit first_fail = 1'b0;      // +first_fail ends the run at the first failure, for the planted-fault runs

  initial first_fail = $test$plusargs("first_fail");

  // The allocator takes a report only if it was ready in the cycle before as well
  always @(posedge core_clk) flush_ready_q <= flush_ready;

  assign flush_offer = flush_valid || (flush_probe && flush_ready && !flush_ready_q);

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
      if (first_fail) begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  // PACKET FIFO MODEL
  // Show-ahead like async_fifo. rx_hold makes it look empty, to stall the parser.

  logic [64:0] rx_queue [$];
  logic        rx_hold = 1'b0;
  logic [64:0] rx_head;

  always @(negedge core_clk) begin
    rx_empty <= (rx_queue.size() == 0) || rx_hold;
    rx_head   = (rx_queue.size() != 0) ? rx_queue[0] : 65'd0;
    rx_data  <= rx_head[63:0];
    rx_rerr  <= rx_head[64];
  end

  always @(posedge core_clk) begin
    if (rx_re) begin
      if (rx_empty) check(1'b0, "rx_re while the packet FIFO is empty");
      else void'(rx_queue.pop_front());
    end
  end

  // PACKER MODEL
  // Answers every admission pulse after ack_delay cycles, in order and one per cycle, with at most two
  // pulses waiting for an answer; refuse_next refuses that many requests.

  int   ack_delay   = 1;
  int   refuse_next = 0;
  int   bad_ack_par = 0;
  int   ack_wait [$];           // cycles left for each unanswered pulse, oldest first
  bit   ack_grants [$];
  int   adm_seen    = 0;
  int   adm_lanes_last;
  bit   adm_write_last;
  bit   stress = 1'b0;          // random answers and delays
  bit   refuse_all = 1'b0;      // refuse every request, so a waiting request runs out its wait
  bit   answer_plan [$];        // answers to the next requests, ahead of the rules above
  bit   grant_now;

  always @(posedge core_clk) begin
    adm_ack     <= 1'b0;
    adm_grant   <= 1'b0;
    adm_ack_par <= 1'b0;
    if (!core_rst) begin
      if (adm_par != ^{adm_req, adm_lanes, adm_write}) check(1'b0, "admission request parity");
      if (adm_req) begin
        if (ack_wait.size() >= 2) check(1'b0, "third admission request before an answer");
        adm_seen++;
        adm_lanes_last = adm_lanes;
        adm_write_last = adm_write;
        ack_wait.push_back(stress ? 1 + int'($urandom % 3) : ack_delay);
        if (answer_plan.size() != 0) ack_grants.push_back(answer_plan.pop_front());
        else ack_grants.push_back(stress ? ($urandom % 8 != 0) : (refuse_next == 0) && !refuse_all);
        if (refuse_next != 0) refuse_next--;
      end
      for (int i = 0; i < ack_wait.size(); i++) if (ack_wait[i] > 0) ack_wait[i] = ack_wait[i] - 1;
      if (ack_wait.size() != 0 && ack_wait[0] == 0) begin
        grant_now = ack_grants[0];
        void'(ack_wait.pop_front());
        void'(ack_grants.pop_front());
        adm_ack     <= 1'b1;
        adm_grant   <= grant_now;
        adm_ack_par <= (bad_ack_par != 0) ? ~(1'b1 ^ grant_now) : (1'b1 ^ grant_now);
        if (bad_ack_par != 0) bad_ack_par--;
      end
    end
  end

  // PACK REQUEST AND CREDIT MONITORS
  // The credit count follows the link's freed-slot counter: rejects and releases add one, a link
  // control packet adds its lost count.

  int        received_count = 0;
  logic [$bits(pack_req_t)-1:0] pack_queue [$];   // Icarus keeps queues of plain vectors only
  int        credit_total = 0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (pack_valid) pack_queue.push_back(pack_req);
      if (pack_par != ^{pack_valid, pack_req}) check(1'b0, "pack request parity");
      if (credit_events_par != ^credit_events) check(1'b0, "credit event parity");
      credit_total += int'(credit_events[14]) + int'(credit_events[13]);
      if (credit_events[12]) begin
        credit_total  += (int'(credit_events[11:0]) - received_count) & 12'hFFF;
        received_count = int'(credit_events[11:0]);
      end else if (credit_events[15]) begin
        received_count = (received_count + 1) & 12'hFFF;
      end
    end
  end

  // TCAM SIDE: IMMEDIATE RESULTS, RETIRES, RELEASES

  logic [$bits(immediate_t)-1:0] imm_queue [$];

  assign imm_re = !imm_empty;

  // RELEASED results of the sweep are kept apart, with their time, so that no other test sees them
  logic [$bits(immediate_t)-1:0] released_queue [$];
  realtime                       released_time [$];

  always @(posedge tcam_clk) begin
    if (!tcam_rst && !imm_empty) begin
      if (imm_rdata.status == ST_RELEASED) begin
        released_queue.push_back(imm_rdata);
        released_time.push_back($realtime);
      end else begin
        imm_queue.push_back(imm_rdata);
      end
      if (imm_rerr) check(1'b0, "immediate result FIFO error");
    end
  end

  task automatic retire(input int ctx);
    @(posedge tcam_clk);
    while (ret_full) @(posedge tcam_clk);
    ret_we  <= 1'b1;
    ret_ctx <= ctx[CONTEXT_BITS-1:0];
    @(posedge tcam_clk);
    ret_we  <= 1'b0;
  endtask

  task automatic release_slot(input int slot);
    @(posedge tcam_clk);
    while (rel_full) @(posedge tcam_clk);
    rel_we   <= 1'b1;
    rel_slot <= slot[SLOT_BITS-1:0];
    @(posedge tcam_clk);
    rel_we   <= 1'b0;
  endtask

  // The word is damaged in the FIFO right after its write, before the read side can see the new pointer.
  // The FIFO word is {copy 1, copy 0} under the FIFO's own code, copy 0 in the low bits.
  task automatic retire_damaged(input int ctx, input logic [63:0] flips);
    @(posedge tcam_clk);
    while (ret_full) @(posedge tcam_clk);
    ret_we  <= 1'b1;
    ret_ctx <= ctx[CONTEXT_BITS-1:0];
    @(posedge tcam_clk);
    ret_we  <= 1'b0;
    // The retire word is registered ahead of the FIFO, and the staged FIFO writes its RAM a cycle after the
    // pointer steps, so the word is damaged two cycles later
    @(posedge tcam_clk);
    @(posedge tcam_clk);
    #1;
    dut.u_ret_fifo.mem[4'(dut.u_ret_fifo.ws.wptr - 1'b1)] = dut.u_ret_fifo.mem[4'(dut.u_ret_fifo.ws.wptr - 1'b1)] ^ flips;
  endtask

  task automatic release_damaged(input int slot, input logic [63:0] flips);
    @(posedge tcam_clk);
    while (rel_full) @(posedge tcam_clk);
    rel_we   <= 1'b1;
    rel_slot <= slot[SLOT_BITS-1:0];
    @(posedge tcam_clk);
    rel_we   <= 1'b0;
    // The release word is registered ahead of the FIFO, and the staged FIFO writes its RAM a cycle after the
    // pointer steps, so the word is damaged two cycles later
    @(posedge tcam_clk);
    @(posedge tcam_clk);
    #1;
    dut.u_rel_fifo.mem[4'(dut.u_rel_fifo.ws.wptr - 1'b1)] = dut.u_rel_fifo.mem[4'(dut.u_rel_fifo.ws.wptr - 1'b1)] ^ flips;
  endtask

  // Driven on the falling edge, so the read latency is measured in whole cycles in either simulator
  task automatic read_key(input int slot, input int seg, output logic [79:0] key, output bit unc);
    int waits;
    @(negedge tcam_clk);
    ks_re    <= 1'b1;
    ks_raddr <= {slot[SLOT_BITS-1:0], seg[1:0]};
    @(negedge tcam_clk);
    ks_re    <= 1'b0;
    #1;
    waits = 0;
    while (waits < 4 && !ks_rvalid) begin
      @(posedge tcam_clk);
      #1;
      waits++;
    end
    if (waits != READ_LATENCY - 1) check(1'b0, $sformatf("key store read took %0d cycles", waits + 1));
    key = ks_rdata;
    unc = ks_runcorr || !ks_rvalid;
  endtask

  task automatic read_desc(input int slot, output desc_t d);
    int waits;
    @(negedge tcam_clk);
    dr_re    <= 1'b1;
    dr_raddr <= slot[SLOT_BITS-1:0];
    @(negedge tcam_clk);
    dr_re    <= 1'b0;
    #1;
    waits = 0;
    while (waits < 4 && !dr_rvalid) begin
      @(posedge tcam_clk);
      #1;
      waits++;
    end
    if (waits != READ_LATENCY - 1) check(1'b0, $sformatf("descriptor read took %0d cycles", waits + 1));
    d = dr_rvalid ? dr_rdata : '0;
  endtask

  // PROFILE WRITES

  task automatic write_profile(input int k, input profile_t p);
    @(posedge core_clk);
    prof_we    <= 1'b1;
    prof_waddr <= k[3:0];
    prof_wdata <= p;
    @(posedge core_clk);
    prof_we    <= 1'b0;
  endtask

  function automatic profile_t make_profile(input bit valid, input int nseg, input bit p01, input bit p23,
                                            input int db_base);
    profile_t p;
    p.valid       = valid;
    p.nseg_minus1 = 2'(nseg - 1);
    p.pair01      = p01;
    p.pair23      = p23;
    p.db0         = 6'(db_base);
    p.db1         = 6'(db_base + 1);
    p.db2         = 6'(db_base + 2);
    p.db3         = 6'(db_base + 3);
    return p;
  endfunction

  profile_t profiles [16];

  // REFERENCE MODEL OF ONE LINK

  typedef struct packed {
    logic [3:0]       kind;        // 0 admitted, else immediate status
    logic [11:0]      ctx;
    logic [2:0]       nseg;
    logic             is_write;
    logic             pair01;
    logic             pair23;
    logic             prio;
    logic             gen;
    logic [29:0]      info;
    logic [3:0][79:0] keys;
  } expect_t;

  logic [$bits(expect_t)-1:0] expects [$];
  bit      ctx_busy [4096];
  bit      ctx_gen  [4096];
  int      slot_ctx [512];
  int      expected_credit = 0;
  int      free_slots      = 512;
  int      ok_slots [$];
  int      received_model  = 0;
  int      pending_refusal = -1;       // refused context, busy until check_outcomes

  // OWNERSHIP MONITOR OF THE RANDOM TRAFFIC
  // A commit is an admission. The context is owned until the testbench pushes its retire.

  bit owned [8];
  int owned_queue [$];

  initial for (int c = 0; c < 8; c++) owned[c] = 1'b0;

  always @(posedge core_clk) begin
    if (stress && dut.out.dw_we) begin
      if (dut.head_ctx < 12'd3400 || dut.head_ctx > 12'd3407) begin
        check(1'b0, "random traffic: admission of an unused context");
      end else begin
        if (owned[dut.head_ctx - 12'd3400]) check(1'b0, $sformatf("random traffic: context %0d admitted twice", dut.head_ctx));
        owned[dut.head_ctx - 12'd3400] = 1'b1;
        slot_ctx[dut.head_slot] = int'(dut.head_ctx);
        owned_queue.push_back(int'(dut.head_slot));
      end
    end
  end

  // FREE LIST WRITES

  int freed_last = -1;

  always @(posedge core_clk) if (!core_rst && dut.out.fl_we) freed_last = int'(dut.out.fl_wdata);

  // SWEEP MONITORS

  localparam int SWEEP_INTERVAL = 7;       // a step every 8 cycles, longer than a step takes

  int      watch_slot [2];
  realtime watch_freed [2];
  int      live_ctx   = -1;
  int      live_marks = 0;

  initial for (int i = 0; i < 2; i++) watch_slot[i] = -1;

  always @(posedge core_clk) begin
    if (!core_rst && dut.out.fl_we)
      for (int i = 0; i < 2; i++) if (int'(dut.out.fl_wdata) == watch_slot[i] && watch_freed[i] == 0) watch_freed[i] = $realtime;
    if (!core_rst && dut.state.wb.valid && int'(dut.state.wb.context_id) == live_ctx && dut.state.wb.word.age)
      live_marks++;
  end

  // PACKET BUILDER

  logic [415:0] bits;
  int           nbits;

  task automatic put(input logic [127:0] value, input int width);
    for (int i = 0; i < width; i++) bits[415 - nbits - i] = value[width - 1 - i];
    nbits += width;
  endtask

  task automatic send_bits(input int error_entry);
    int words;
    int entries;
    words   = (nbits + 31) / 32;
    entries = (words + 1) / 2;
    for (int e = 0; e < entries; e++)
      rx_queue.push_back({(e == error_entry), bits[415 - 64*e -: 64]});
  endtask

  function automatic logic [79:0] random_key();
    return {$urandom, $urandom, $urandom};
  endfunction

  // Expected outcome from the profile rules, the context state and the packer's answer
  task automatic add_expect(input int kind_type, input int ctx, input int prof, input int nseg, input logic [29:0] windex,
                            input logic [3:0][79:0] keys, input bit refused, input bit rx_error, input bit prio = 1'b0);
    expect_t  x;
    profile_t p;
    bit       bad;
    p = profiles[prof];
    x.ctx      = ctx;
    x.nseg     = nseg;
    x.is_write = kind_type == 1;
    x.pair01   = 1'b0;
    x.pair23   = 1'b0;
    x.prio     = PRIORITY_CLASS && prio && kind_type == 0;
    x.keys     = keys;
    if (kind_type == 1) begin
      bad    = (nseg != 2 && nseg != 4);
      x.info = windex;
    end else begin
      bad = !p.valid || p.nseg_minus1 != 2'(nseg - 1) || (p.pair01 && nseg < 2) || (p.pair23 && nseg < 4);
      x.pair01 = p.pair01;
      x.pair23 = p.pair23;
      x.info   = {6'b0, p.db3, p.db2, p.db1, p.db0};
    end
    bad = bad || kind_type == 3 || rx_error;
    received_model = (received_model + 1) & 12'hFFF;
    if (bad)                         x.kind = ST_BAD;
    else if (ctx_busy[ctx] || ctx == pending_refusal) x.kind = ST_DUPLICATE;
    else if (free_slots == 0)        x.kind = ST_BUSY;
    else if (refused)                x.kind = ST_BUSY;
    else                             x.kind = 0;
    if (x.kind == 0) begin
      ctx_busy[ctx] = 1'b1;
      ctx_gen[ctx]  = ~ctx_gen[ctx];
      free_slots--;
    end else begin
      expected_credit++;
    end
    if (x.kind == ST_BUSY && refused) begin
      ctx_gen[ctx] = ~ctx_gen[ctx];      // gen moved when marked, kept by the undo
      pending_refusal = ctx;
    end
    x.gen = ctx_gen[ctx];
    expects.push_back(x);
  endtask

  task automatic send_search(input int ctx, input int prof, input int nseg, input bit refused = 1'b0,
                             input int kind_type = 0, input int error_entry = -1, input bit prio = 1'b0);
    logic [3:0][79:0] keys;
    bits  = '0;
    nbits = 0;
    put({kind_type[1:0], prio, 2'(nseg - 1), ctx[11:0], prof[3:0], 11'b0}, 32);
    for (int s = 0; s < 4; s++) keys[s] = random_key();
    for (int s = 0; s < nseg; s++) put(keys[s], 80);
    send_bits(error_entry);
    add_expect(kind_type, ctx, prof, nseg, 30'd0, keys, refused, error_entry >= 0, prio);
  endtask

  task automatic send_write(input int ctx, input int nseg, input int db, input int index, input bit refused = 1'b0,
                            input bit prio_bit = 1'b0);
    logic [3:0][79:0] keys;
    bits  = '0;
    nbits = 0;
    put({2'b01, prio_bit, 2'(nseg - 1), ctx[11:0], 4'd0, 11'b0}, 32);
    put({2'b00, db[5:0], index[23:0]}, 32);
    for (int s = 0; s < 4; s++) keys[s] = random_key();
    for (int s = 0; s < nseg; s++) put(keys[s], 80);
    send_bits(-1);
    add_expect(1, ctx, 0, nseg, {db[5:0], index[23:0]}, keys, refused, 1'b0);
  endtask

  task automatic send_control(input int sent);
    int lost;
    bits  = '0;
    nbits = 0;
    put({2'b10, 18'b0, sent[11:0]}, 32);
    send_bits(-1);
    lost = (sent - received_model) & 12'hFFF;
    expected_credit += lost;
    received_model = sent & 12'hFFF;
  endtask

  // CHECK OUTCOMES IN ORDER

  task automatic settle(input int cycles = 60);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      if (rx_queue.size() == 0 && !adm_req && !pack_valid && imm_empty) quiet++;
      else quiet = 0;
    end
  endtask

  // A priority search may leave the queue ahead of the head, so with any_order each outcome is found by its
  // context instead of taken in order
  bit any_order = 1'b0;

  task automatic take_pack(input int ctx, output pack_req_t p, output bit found);
    desc_t d;
    found = 1'b0;
    if (!any_order && pack_queue.size() != 0) begin
      p     = pack_queue.pop_front();
      found = 1'b1;
    end
    for (int i = 0; i < pack_queue.size() && !found; i++) begin
      p = pack_queue[i];
      read_desc(p.slot, d);
      if (d.context_id == 12'(ctx)) begin
        found = 1'b1;
        pack_queue.delete(i);
      end
    end
  endtask

  task automatic take_immediate(input int ctx, output immediate_t r, output bit found);
    found = 1'b0;
    for (int i = 0; i < imm_queue.size() && !found; i++) begin
      r = imm_queue[i];
      if (!any_order || r.context_id == 12'(ctx)) begin
        found = 1'b1;
        imm_queue.delete(i);
      end
    end
  endtask

  task automatic check_outcomes(input string what);
    expect_t     x;
    pack_req_t   p;
    immediate_t  r;
    desc_t       d;
    logic [79:0] key;
    logic [319:0] key_word;
    bit          unc;
    bit          found;
    settle();
    while (expects.size() != 0) begin
      x = expects.pop_front();
      if (x.kind == 0) begin
        take_pack(x.ctx, p, found);
        if (!found) begin
          check(1'b0, $sformatf("%s: no pack request for context %0d", what, x.ctx));
        end else begin
          check(p.link == 1'b1 && p.seg_mask == 4'((1 << x.nseg) - 1) && p.is_write == x.is_write
                && p.pair01 == x.pair01 && p.pair23 == x.pair23 && p.prio == x.prio,
                $sformatf("%s: pack request fields of context %0d", what, x.ctx));
          slot_ctx[p.slot] = x.ctx;
          ok_slots.push_back(p.slot);
          for (int s = 0; s < x.nseg; s++) begin
            read_key(p.slot, s, key, unc);
            key_word = x.keys >> (80 * s);
            check(key == key_word[79:0] && !unc, $sformatf("%s: key %0d of context %0d in slot %0d", what, s, x.ctx, p.slot));
          end
          read_desc(p.slot, d);
          check(d.context_id == 12'(x.ctx) && d.gen == x.gen && d.epoch == epoch && d.nseg_minus1 == 2'(x.nseg - 1)
                && d.pair01 == x.pair01 && d.pair23 == x.pair23 && d.is_write == x.is_write
                && d.wide == (x.is_write && x.nseg == 4) && d.info == x.info,
                $sformatf("%s: descriptor of context %0d", what, x.ctx));
        end
      end else begin
        take_immediate(x.ctx, r, found);
        if (!found) begin
          check(1'b0, $sformatf("%s: no immediate result for context %0d", what, x.ctx));
        end else begin
          check(r.context_id == x.ctx && r.status == x.kind && r.nseg_minus1 == 2'(x.nseg - 1)
                && r.is_write == x.is_write,
                $sformatf("%s: immediate result of context %0d is %0d/%0d/%0d, expected %0d/%0d/%0d", what,
                          x.ctx, r.context_id, r.status, r.is_write, x.ctx, x.kind, x.is_write));
        end
      end
    end
    pending_refusal = -1;
    check(pack_queue.size() == 0, $sformatf("%s: %0d extra pack requests", what, pack_queue.size()));
    check(imm_queue.size() == 0, $sformatf("%s: %0d extra immediate results", what, imm_queue.size()));
    pack_queue.delete();
    imm_queue.delete();
  endtask

  task automatic retire_all();
    while (ok_slots.size() != 0) begin
      int s;
      s = ok_slots.pop_front();
      retire(slot_ctx[s]);
      release_slot(s);
      ctx_busy[slot_ctx[s]] = 1'b0;
      free_slots++;
      expected_credit++;
    end
    settle();
  endtask

  // The admission room is decided a cycle ahead and must match the count of the queue and the pipe
  function automatic logic room_from_counts(input alloc_state_t s);
    int reqs;
    reqs = int'(s.rd.valid && !s.rd.release_op) + int'(s.ram.valid && !s.ram.release_op)
         + int'(s.cor.valid && !s.cor.release_op) + int'(s.dec.valid && !s.dec.release_op);
    return int'(s.adm_count) + reqs < ADM_DEPTH;
  endfunction

  // Armed by the context table clear, so the state before the first reset is not checked
  bit room_armed = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_alloc.state.init === 1'b1) room_armed = 1'b1;
    if (room_armed && !core_rst && !dut.u_alloc.state.init
        && ((dut.u_alloc.state.rd.valid && !dut.u_alloc.state.rd.release_op) ? dut.u_alloc.state.room_if_request
                                                                            : dut.u_alloc.state.room_if_idle)
           != room_from_counts(dut.u_alloc.state))
      check(1'b0, "admission room decided a cycle ahead differs from the counts");
    if (room_armed && !core_rst && !dut.u_alloc.state.init
        && dut.u_alloc.state.slot_ready != (dut.u_alloc.state.ready_count != 2'd0 || dut.u_alloc.state.pool_empty))
      check(1'b0, "ready slot flag decided a cycle ahead differs from the ready count");
  end

  // A retire word is registered ahead of the FIFO, so full must already count it
  int ret_full_seen = 0;
  int release_full_before;

  always @(posedge tcam_clk) begin
    if (dut.ret_we_q && dut.ret_fifo_full) check(1'b0, "registered retire word met a full FIFO");
    if (ret_we && ret_full) check(1'b0, "retire offered while the FIFO shows full");
    if (dut.ret_fifo_full) ret_full_seen++;
  end

  // A release word is registered ahead of the FIFO as well, and its full flag is a register decided two cycles
  // ahead of the write
  int rel_full_seen = 0;

  always @(posedge tcam_clk) begin
    if (dut.rel_we_q && dut.rel_fifo_full_unused) check(1'b0, "registered release word met a full FIFO");
    if (rel_full && !tcam_rst) rel_full_seen++;
  end

  // Retires on every cycle that the FIFO allows, then the releases. Driven on the falling edge, so the full
  // flag is read after the rising edge has updated it.
  task automatic retire_burst();
    int burst [$];
    burst = ok_slots;
    ok_slots.delete();
    // The allocator is held off the retire FIFO until it has been full, so the burst meets the full flag
    force dut.u_ret_stage.src_empty = 1'b1;
    @(negedge tcam_clk);
    foreach (burst[i]) begin
      while (ret_full) begin
        ret_we = 1'b0;
        @(negedge tcam_clk);
        if (ret_full_seen > 20) release dut.u_ret_stage.src_empty;
      end
      ret_we  = 1'b1;
      ret_ctx = slot_ctx[burst[i]][CONTEXT_BITS-1:0];
      @(negedge tcam_clk);
    end
    ret_we = 1'b0;
    release dut.u_ret_stage.src_empty;
    // The releases follow the same way, with the allocator held off the release FIFO until it has been full
    force dut.u_rel_stage.src_empty = 1'b1;
    release_full_before = rel_full_seen;
    @(negedge tcam_clk);
    foreach (burst[i]) begin
      while (rel_full) begin
        rel_we = 1'b0;
        @(negedge tcam_clk);
        if (rel_full_seen > release_full_before + 20) release dut.u_rel_stage.src_empty;
      end
      rel_we   = 1'b1;
      rel_slot = SLOT_BITS'(burst[i]);
      @(negedge tcam_clk);
      ctx_busy[slot_ctx[burst[i]]] = 1'b0;
      free_slots++;
      expected_credit++;
    end
    rel_we = 1'b0;
    release dut.u_rel_stage.src_empty;
    settle();
  endtask

  // Back-to-back retires until the FIFO is full, each one freeing its context
  task automatic retire_burst_case();
    int full_before;
    for (int i = 0; i < 40; i++) send_search(700 + i, 0, 1);
    check_outcomes("searches ahead of a retire burst");
    full_before = ret_full_seen;
    retire_burst();
    check(ret_full_seen > full_before, "retire burst filled the FIFO");
    check(rel_full_seen > release_full_before, "release burst filled the FIFO");
    for (int i = 0; i < 40; i++) send_search(700 + i, 0, 1);
    check_outcomes("every context back after a retire burst");
    retire_all();
  endtask

  // Run from a process of its own, which keeps the main sequence small enough for the simulator
  event burst_go;
  event burst_done;

  initial forever begin
    @(burst_go);
    retire_burst_case();
    ->burst_done;
  end

  // ADMISSION WAIT
  // Cycles from the first refusal to the end of the budget and to the BUSY result, from the registered answer
  // and the voted state of the allocator.
  int wait_refused_at = -1;
  int wait_spent_at   = -1;
  int wait_busy_at    = -1;
  int wait_asks       = 0;
  int core_cycle      = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst) begin
      if (adm_req) wait_asks++;
      if (adm_ack && !adm_grant && wait_refused_at < 0) wait_refused_at = core_cycle;
      if (wait_refused_at >= 0 && wait_spent_at < 0 && dut.u_alloc.state.wait_left == '0) wait_spent_at = core_cycle;
      if (dut.out.imm_we && dut.out.imm.status == ST_BUSY && wait_busy_at < 0) wait_busy_at = core_cycle;
    end
  end

  // Flushes the link in the cycle in which the header of context ctx is taken while the last entry of the
  // packet ahead is still first in the stage. The stage then stands still, so the profile of the cut request
  // is looked up from that entry. The packet FIFO is emptied with it.
  task automatic flush_at_header(input int ctx, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < 400 && !seen; i++) begin
      @(posedge core_clk);
      #1;
      if (dut.u_alloc.u_copy0.header_ok && int'(dut.u_alloc.u_copy0.hdr_ctx) == ctx) begin
        seen = dut.u_alloc.u_copy0.v.rx_pending;
        if (!seen) i = 400;
      end
    end
    if (seen) begin
      link_flush = 1'b1;
      rx_queue.delete();
      @(posedge core_clk);
      #1;
      link_flush = 1'b0;
    end
  endtask

  task automatic wait_marks_clear();
    wait_refused_at = -1;
    wait_spent_at   = -1;
    wait_busy_at    = -1;
    wait_asks       = 0;
  endtask

  task automatic admission_wait_case();
    // refused on every request: BUSY once the budget is spent, within one answer
    refuse_all = 1'b1;
    wait_marks_clear();
    send_search(630, 0, 1, 1'b1);
    check_outcomes("wait runs out");
    refuse_all = 1'b0;
    $display("INFO: wait budget spent %0d cycles after the first refusal, BUSY %0d cycles after it, %0d requests",
             wait_spent_at - wait_refused_at, wait_busy_at - wait_refused_at, wait_asks);
    check(wait_spent_at - wait_refused_at == ADMIT_WAIT + 1, "wait budget spent exactly ADMIT_WAIT cycles after the refusal was registered");
    check(wait_busy_at >= wait_spent_at && wait_busy_at - wait_spent_at <= 6, "BUSY within one answer of the end of the wait");
    check(wait_asks > 2, "refused request asked again while it waited");

    // the charge frees during the wait: admitted, no BUSY
    refuse_next = 3;
    wait_marks_clear();
    send_search(631, 0, 1);
    check_outcomes("admitted after waiting");
    check(wait_asks == 4 && wait_busy_at < 0, $sformatf("admitted on its fourth request, %0d seen", wait_asks));
    retire_all();

    // link loss ends the wait at once
    refuse_all = 1'b1;
    wait_marks_clear();
    send_search(632, 0, 1, 1'b1);
    while (wait_refused_at < 0) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    link_flush <= 1'b1;
    @(posedge core_clk);
    link_flush <= 1'b0;
    check_outcomes("wait ended by a link loss");
    refuse_all = 1'b0;
    check(wait_busy_at > 0 && wait_busy_at - wait_refused_at <= 4 + 1 + 8,
          $sformatf("BUSY %0d cycles after the refusal, the link lost after 5", wait_busy_at - wait_refused_at));

    // requests of a link enter the packer in order: a head refused while the search behind it is admitted
    // gets BUSY at once, a search as well as a table write
    ack_delay = 8;
    answer_plan = '{1'b0, 1'b1};
    wait_marks_clear();
    send_search(633, 0, 1, 1'b1);
    send_search(634, 0, 1);
    check_outcomes("waiting search gives way with BUSY");
    check(wait_asks == 2, $sformatf("no request after the one behind was admitted, %0d seen", wait_asks));
    retire_all();

    answer_plan = '{1'b0, 1'b1};
    send_write(635, 2, 3, 24'h000635, 1'b1);
    send_search(636, 0, 1);
    check_outcomes("waiting write gives way with BUSY");
    ack_delay = 1;
    retire_all();
  endtask

  // PRIORITY CLASS
  // Header bit 29 of a search marks a priority search, which asks as a write with its lanes. It never waits:
  // refused, it gets BUSY at once and leaves the wait budget untouched. Behind a waiting head it asks, and an
  // answered priority search leaves ahead of that head, which keeps waiting and is not made BUSY. Without the
  // priority class the bit is ignored.
  function automatic bit first_pack_prio();
    pack_req_t p;
    if (pack_queue.size() == 0) return 1'b0;
    p = pack_queue[0];
    return p.prio;
  endfunction

  task automatic priority_case();
    int           budget;

    // the bit, on a search, a write and with the priority class off
    wait_marks_clear();
    send_search(640, 0, 1, 1'b0, 0, -1, 1'b1);
    settle();
    check(adm_write_last == PRIORITY_CLASS && adm_lanes_last == 1,
          $sformatf("priority search asks with write %0d lanes %0d", adm_write_last, adm_lanes_last));
    send_write(641, 2, 3, 24'h000641, 1'b0, 1'b1);
    settle();
    check(adm_write_last && adm_lanes_last == 0, "header bit 29 of a table write ignored");
    check_outcomes("priority bit on a search and a write");
    retire_all();
    if (PRIORITY_CLASS) begin

      // refused: BUSY on the first answer, the wait budget untouched
      refuse_all = 1'b1;
      wait_marks_clear();
      budget = int'(dut.u_alloc.state.wait_left);
      send_search(642, 0, 1, 1'b1, 0, -1, 1'b1);
      check_outcomes("refused priority search");
      refuse_all = 1'b0;
      check(wait_asks == 1 && wait_busy_at > 0 && wait_busy_at - wait_refused_at <= 3,
            $sformatf("priority search BUSY %0d cycles after its refusal, %0d requests", wait_busy_at - wait_refused_at,
                      wait_asks));
      check(int'(dut.u_alloc.state.wait_left) == budget, "wait budget not spent by a priority search");

      // behind a refused head: the priority search is admitted and leaves first, the head waits and is admitted
      any_order   = 1'b1;
      ack_delay   = 8;
      answer_plan = '{1'b0, 1'b1};
      wait_marks_clear();
      send_search(643, 0, 1);
      send_search(644, 0, 1, 1'b0, 0, -1, 1'b1);
      settle();
      check(first_pack_prio(), "admitted priority search leaves ahead of the waiting head");
      check(wait_busy_at < 0, "waiting head not made BUSY by the priority admission");
      check_outcomes("priority search past a waiting head");
      retire_all();

      // refused behind a refused head: BUSY for the priority search at once, the head admitted later
      answer_plan = '{1'b0, 1'b0, 1'b0, 1'b1};
      wait_marks_clear();
      send_search(647, 0, 1);
      send_search(648, 0, 1, 1'b1, 0, -1, 1'b1);
      check_outcomes("refused priority search past a waiting head");
      check(wait_asks == 4, $sformatf("head asked again after the priority BUSY, %0d requests", wait_asks));
      ack_delay = 1;
      any_order = 1'b0;
      retire_all();
    end
  endtask

  // An upset of the voted priority state in one copy while an answered priority search waits to leave ahead
  // of a waiting head
  task automatic priority_upset_case();
    alloc_prio_t  upset;
    logic [15:0]  seen_before;
    any_order   = 1'b1;
    ack_delay   = 8;
    answer_plan = '{1'b0, 1'b1};
    send_search(645, 0, 1);
    send_search(646, 0, 1, 1'b0, 0, -1, 1'b1);
    while (!dut.u_alloc.prio.adm_jump) @(posedge core_clk);
    @(negedge core_clk);
    seen_before      = mismatch_count[1];
    upset            = dut.u_alloc.u_copy1.prio_q;
    upset.adm_jump   = !upset.adm_jump;
    upset.adm_home_x = ~upset.adm_home_x;
    upset.adm_prio   = ~upset.adm_prio;
    upset.op_prio    = ~upset.op_prio;
    dut.u_alloc.u_copy1.prio_q = upset;
    check_outcomes("priority state upset in one copy");
    check(mismatch_count[1] != seen_before, "priority state upset seen by the voter");
    retire_all();

    ack_delay   = 1;
    any_order   = 1'b0;
  endtask

  event prio_upset_go;
  event prio_upset_done;

  initial forever begin
    @(prio_upset_go);
    priority_upset_case();
    ->prio_upset_done;
  end

  event prio_go;
  event prio_done;

  initial forever begin
    @(prio_go);
    priority_case();
    ->prio_done;
  end

  // ASK LOOP RATE
  // One-segment searches wait back to back in the packet FIFO and are refused with the wait budget spent, as at a
  // small ADMIT_LIMIT under overload. They arrive every 3.008 core cycles at line rate, so with the packer's
  // answer from its input register, 2 cycles after the request, 30 refusals must take less than the 90 cycles of
  // 30 arrivals. The rate with an answer from the packer's pending state, a cycle later, is only reported.
  int busy_at [$];
  bit busy_probe = 1'b0;

  always @(posedge core_clk)
    if (!core_rst && busy_probe && dut.out.imm_we && dut.out.imm.status == ST_BUSY) busy_at.push_back(core_cycle);

  task automatic ask_rate_case();
    int span;
    for (int delay = 2; delay <= 3; delay++) begin
      ack_delay  = delay;
      refuse_all = 1'b1;
      busy_at.delete();
      busy_probe = 1'b1;
      for (int i = 0; i < 34; i++) send_search(3600 + 40 * delay + i, 0, 1, 1'b1);
      check_outcomes($sformatf("refusals at line rate, answer delay %0d", delay));
      busy_probe = 1'b0;
      refuse_all = 1'b0;
      // The first request waits out the budget, so the rate is taken over the last 30
      span = (busy_at.size() == 34) ? busy_at[33] - busy_at[3] : -1;
      $display("INFO: answer delay %0d: 30 refusals in %0d cycles", delay, span);
      if (delay == 2)
        check(span > 0 && span < 90, $sformatf("answer delay 2: 30 refusals in %0d cycles, fewer than 90", span));
      else
        check(span > 0, $sformatf("answer delay 3: 30 refusals timed, %0d BUSY results", busy_at.size()));
    end
    ack_delay = 1;
  endtask

  event wait_go;
  event wait_done;

  initial forever begin
    @(wait_go);
    admission_wait_case();
    ask_rate_case();
    ->wait_done;
  end

  task automatic check_credit(input string what);
    settle();
    check(credit_total == expected_credit,
          $sformatf("%s: credits %0d, expected %0d", what, credit_total, expected_credit));
    check(received_count == received_model, $sformatf("%s: received count %0d, expected %0d", what,
          received_count, received_model));
  endtask

  // TESTS

  int         t0;
  int         held_slot;
  expect_t    last_expect;
  int         cut_entries;
  bit         cut_seen;
  logic [64:0] cut_word;
  int         scrub_target;
  int         stress_sent;
  int         stress_rels;
  int         stress_base;
  int         stress_imm;
  int         stress_packs;
  alloc_state_t upset_state;
  int         fifo_errors_before;
  int         drops_before;
  logic [63:0] ret_flips [4];
  logic [63:0] rel_flips [4];
  int         cycles;
  profile_t   readback;
  logic [2:0] flip;
  int         sweep_ctx;
  int         live_reuses;
  realtime    sweep_start;
  realtime    sweep_strand;
  real        sweep_bound;

  initial begin
    epoch       = 3'd5;
    ks_re       = 1'b0;
    ks_raddr    = '0;
    dr_re       = 1'b0;
    dr_raddr    = '0;
    ret_we      = 1'b0;
    ret_ctx     = '0;
    rel_we      = 1'b0;
    rel_slot    = '0;
    prof_we     = 1'b0;
    prof_waddr  = '0;
    prof_wdata  = '0;
    prof_re     = 1'b0;
    prof_raddr  = '0;
    flush_valid = 1'b0;
    link_flush  = 1'b0;
    link_up     = 1'b1;
    flush_slot  = '0;
    flush_par   = 1'b0;
    for (int c = 0; c < 4096; c++) begin
      ctx_busy[c] = 1'b0;
      ctx_gen[c]  = 1'b0;
    end

    profiles[0] = make_profile(1'b1, 1, 1'b0, 1'b0, 4);
    profiles[1] = make_profile(1'b1, 4, 1'b1, 1'b1, 10);
    profiles[2] = make_profile(1'b1, 2, 1'b1, 1'b0, 20);
    profiles[3] = make_profile(1'b1, 3, 1'b0, 1'b0, 30);
    profiles[4] = make_profile(1'b0, 1, 1'b0, 1'b0, 40);
    profiles[5] = make_profile(1'b1, 2, 1'b0, 1'b1, 50);
    for (int k = 6; k < 16; k++) profiles[k] = '0;

    // reset, with a profile write in the first cycle after it ends
    repeat (5) @(posedge core_clk);
    arst <= 1'b0;
    @(negedge core_rst);
    @(posedge core_clk);
    prof_we    <= 1'b1;
    prof_waddr <= 4'd0;
    prof_wdata <= profiles[0];
    @(posedge core_clk);
    prof_we    <= 1'b0;
    for (int k = 1; k < 6; k++) write_profile(k, profiles[k]);

    @(posedge core_clk);
    prof_re    <= 1'b1;
    prof_raddr <= 4'd0;
    @(posedge core_clk);
    prof_re    <= 1'b0;
    while (!prof_rvalid) @(posedge core_clk);
    readback = prof_rdata;
    check(readback == profiles[0], "profile written in the first cycle after reset reads back");

    // requests wait for the context table clear
    send_search(7, 0, 1);
    repeat (100) @(posedge core_clk);
    check(dut.u_alloc.state.init && !dut.u_alloc.state.rd.valid && !dut.u_alloc.state.dec.valid
          && dut.u_alloc.state.adm_count == 3'd0, "parser waits for the context table clear");
    flush_probe = 1'b1;
    wait (!dut.u_alloc.state.init);
    check_outcomes("first search");
    flush_probe = 1'b0;
    check(event_count[EV_PARITY] == 16'd0, "report in the first ready cycle not taken");

    // one of every request shape
    send_search(100, 1, 4);
    send_search(101, 2, 2);
    send_search(102, 3, 3);
    send_write(103, 2, 9, 24'h123456);
    send_write(104, 4, 63, 24'hABCDEF);
    check_outcomes("request shapes");

    // bad requests
    send_write(200, 1, 1, 5);
    send_write(201, 3, 1, 5);
    send_search(202, 4, 1);                       // profile invalid
    send_search(203, 1, 3);                       // count differs from the profile
    send_search(204, 5, 2);                       // pair23 beyond the count
    send_search(205, 0, 1, 1'b0, 3);              // reserved type
    send_search(206, 3, 3, 1'b0, 0, 3);           // uncorrectable body entry
    send_search(207, 0, 1);
    check_outcomes("bad requests");

    // duplicate and retire
    send_search(300, 0, 1);
    send_search(300, 0, 1);
    check_outcomes("duplicate");
    retire_all();
    send_search(300, 0, 1);
    check_outcomes("after retire");
    retire_all();

    // CONTEXT PIPELINE CASE: two requests on one context after a packet FIFO stall, then a retire
    // The second must see the first's write through the bypass whatever the stall, and a request
    // right behind the retire must see the retire's write.
    for (int stall = 0; stall < 7; stall++) begin
      rx_hold = 1'b1;
      send_search(400 + stall, 0, 1);
      @(negedge core_clk);
      rx_hold = 1'b0;
      while (rx_queue.size() != 0) @(negedge core_clk);
      rx_hold = 1'b1;
      repeat (stall) @(negedge core_clk);
      send_search(400 + stall, 0, 1);
      rx_hold = 1'b0;
      check_outcomes($sformatf("back to back, stall %0d", stall));

      rx_hold = 1'b1;
      held_slot = ok_slots.pop_front();
      ctx_busy[400 + stall] = 1'b0;
      free_slots++;
      expected_credit++;
      send_search(400 + stall, 0, 1);
      retire(400 + stall);
      release_slot(held_slot);
      while (dut.u_ret_fifo.empty) @(posedge core_clk);
      repeat (stall) @(negedge core_clk);
      rx_hold = 1'b0;
      check_outcomes($sformatf("request behind a retire, stall %0d", stall));
      retire_all();
    end

    // mixed back-to-back traffic on few contexts, with retires racing
    for (int i = 0; i < 40; i++) send_search(500 + (i % 3), 0, 1);
    check_outcomes("burst on three contexts");
    retire_all();

    ->burst_go;
    @(burst_done);

    // packer refusal gives BUSY and returns the context
    refuse_all = 1'b1;
    send_search(600, 0, 1, 1'b1);
    send_search(600, 0, 1);
    check_outcomes("admission refused, second request while pending");
    refuse_all = 1'b0;
    send_search(600, 0, 1);
    check_outcomes("context back after a refusal");
    retire_all();

    // refused and duplicate table writes answer as writes
    refuse_all = 1'b1;
    send_write(605, 2, 3, 24'h000777, 1'b1);
    send_write(605, 4, 3, 24'h000778);
    check_outcomes("write refused, second write while pending");
    refuse_all = 1'b0;
    send_write(605, 2, 3, 24'h000779);
    send_search(605, 0, 1);
    check_outcomes("write admitted, then a search on its context");
    retire_all();

    ->wait_go;
    @(wait_done);

    // slow packer answers
    ack_delay = 4;
    send_search(610, 1, 4);
    send_search(611, 0, 1);
    send_search(610, 0, 1);
    check_outcomes("slow admission");
    ack_delay = 1;
    retire_all();

    // admission answer with bad parity is a refusal
    bad_ack_par = 1;
    send_search(620, 0, 1, 1'b1);
    check_outcomes("bad answer parity");
    check(event_count[EV_PARITY] == 16'd1, "parity error counted");

    // link control: 3 packets lost on the link
    send_control(received_model + 3);
    check_credit("link control");

    // flush of unissued requests, a search and a table write
    for (int w = 0; w < 2; w++) begin
      int s;
      immediate_t r;
      if (w == 0) send_search(700, 2, 2);
      else        send_write(701, 4, 12, 24'h00ABCD);
      check_outcomes("request to flush");
      s = ok_slots.pop_front();
      @(posedge core_clk);
      while (!flush_ready) @(posedge core_clk);
      flush_valid <= 1'b1;
      flush_slot  <= s[SLOT_BITS-1:0];
      flush_par   <= ^{1'b1, s[SLOT_BITS-1:0]};
      @(posedge core_clk);
      flush_valid <= 1'b0;
      flush_par   <= 1'b0;
      settle();
      check(imm_queue.size() == 1, $sformatf("one flush result, %0d seen", imm_queue.size()));
      if (imm_queue.size() != 0) begin
        r = imm_queue.pop_front();
        check(r.context_id == 12'(700 + w) && r.status == ST_FLUSH && r.nseg_minus1 == ((w == 0) ? 2'd1 : 2'd3)
              && r.is_write == 1'(w), $sformatf("flush result fields, %s", (w == 0) ? "search" : "write"));
      end
      ctx_busy[700 + w] = 1'b0;
      free_slots++;
      expected_credit++;
      send_search(700 + w, 0, 1);
      check_outcomes("context free after flush");
      retire_all();
    end

    // context word errors: a single flip is corrected, a double flip refuses as DUPLICATE
    flip = 3'b001;
    dut.u_ctx.u_ram.mem[800] = dut.u_ctx.u_ram.mem[800] ^ {3'b0, flip};
    send_search(800, 0, 1);
    check_outcomes("corrected context word");
    retire_all();
    check(ram_corr[1] != 16'd0, "corrected context word counted");
    dut.u_ctx.u_ram.mem[801] = dut.u_ctx.u_ram.mem[801] ^ 6'b000011;
    send_search(801, 0, 1);
    last_expect      = expects.pop_back();
    last_expect.kind = ST_DUPLICATE;
    expects.push_back(last_expect);
    ctx_busy[801] = 1'b0;
    free_slots++;
    expected_credit++;
    check_outcomes("uncorrectable context word");
    check(event_count[EV_CTX_ECC] != 16'd0, "uncorrectable context word counted");
    retire(801);
    settle();

    // SCRUB WRITE-BACK RACING AN ADMISSION
    // The context word holds a corrected error, so the scrubber wants to write it back. The scrubber is
    // aimed at the word around the admission, and a later request must still find the context busy.
    // The scrubber state has no reset, so it is started here for the four-state simulator.
    scrub_interval = 24'd1;
    dut.u_ctx.u_ram.scrub_timer = '0;
    dut.u_ctx.u_ram.scrub_due   = 1'b0;
    for (int d = 0; d < 8; d++) begin
      scrub_target = 3200 + d;
      dut.u_ctx.u_ram.mem[scrub_target] = dut.u_ctx.u_ram.mem[scrub_target] ^ 6'b000100;
      rx_hold = 1'b1;
      send_search(scrub_target, 0, 1);
      @(negedge core_clk);
      dut.u_ctx.u_ram.scrub_addr = 12'(scrub_target - d);
      rx_hold = 1'b0;
      repeat (40) @(posedge core_clk);
      send_search(scrub_target, 0, 1);
      check_outcomes($sformatf("scrub write-back near an admission, offset %0d", d));
      retire_all();
    end
    scrub_interval = 24'd64;

    // RETIRE AND RELEASE WORDS WITH UNCORRECTABLE ERRORS
    // Two flips in copy 0, two in copy 1, one in each: every word returns its context and slot. A retire
    // and a release are 18 and 14 bits per copy.
    ret_flips[0] = 64'h21;
    ret_flips[1] = 64'h21 << 18;
    ret_flips[2] = 64'h8 | (64'h4 << 18);
    rel_flips[0] = 64'h41;
    rel_flips[1] = 64'h41 << 14;
    rel_flips[2] = 64'h2 | (64'h10 << 14);
    fifo_errors_before = int'(event_count[EV_FIFO_ERROR]);
    drops_before       = int'(event_count[EV_DROP]);
    for (int f = 0; f < 3; f++) begin
      int s;
      send_search(3500 + f, 0, 1);
      check_outcomes("request before a damaged retire");
      s = ok_slots.pop_front();
      retire_damaged(3500 + f, ret_flips[f]);
      release_damaged(s, rel_flips[f]);
      ctx_busy[3500 + f] = 1'b0;
      free_slots++;
      expected_credit++;
      settle();
      check(freed_last == s, $sformatf("slot %0d back from a damaged release word, case %0d", s, f));
      send_search(3500 + f, 0, 1);
      check_outcomes($sformatf("context back after a damaged retire word, case %0d", f));
      retire_all();
    end
    check(int'(event_count[EV_FIFO_ERROR]) - fifo_errors_before == 6,
          $sformatf("damaged retire and release words counted, %0d of 6",
                    int'(event_count[EV_FIFO_ERROR]) - fifo_errors_before));
    check(event_count[EV_DROP] == 16'(drops_before), "no retire or release lost to a word with one good copy");
    check_credit("damaged retire and release words");

    // line rate of one-segment searches on distinct contexts
    rx_hold = 1'b1;
    for (int i = 0; i < 200; i++) send_search(1000 + i, 0, 1);
    @(posedge core_clk);
    t0 = adm_seen;
    rx_hold = 1'b0;
    cycles = 0;
    while (rx_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("INFO: 200 one-segment searches parsed in %0d core cycles (%0.2f cycles each)", cycles,
             real'(cycles) / 200.0);
    // Line rate is 3 core cycles per one-segment search, so 2.5 leaves the margin the link needs
    check(cycles <= 200 * 5 / 2 + 20, "one-segment searches faster than line rate (2.5 cycles each)");
    check_outcomes("line rate");
    retire_all();

    // every slot taken, then one more gets BUSY
    for (int i = 0; i < 513; i++) send_search(2000 + i, 0, 1);
    check_outcomes("slot pool exhausted");
    retire_all();
    send_search(2600, 1, 4);
    check_outcomes("slots back after exhaustion");
    retire_all();

    // line rate again, every slot now coming from the free list
    rx_hold = 1'b1;
    for (int i = 0; i < 200; i++) send_search(1200 + i, 0, 1);
    @(posedge core_clk);
    rx_hold = 1'b0;
    cycles = 0;
    while (rx_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("INFO: 200 one-segment searches on free list slots in %0d core cycles", cycles);
    check(cycles <= 200 * 5 / 2 + 20, "one-segment searches faster than line rate on free list slots");
    check_outcomes("line rate on free list slots");
    retire_all();

    // last, so that the random draws of every case before it stay as they were without the priority class
    ->prio_go;
    @(prio_done);

    check_credit("final");
    check(mismatch_count[0] == 16'd0 && mismatch_count[1] == 16'd0 && mismatch_count[2] == 16'd0,
          "no voter mismatch without upsets");

    // one copy's state upset is outvoted
    @(negedge core_clk);
    upset_state       = dut.u_alloc.u_copy1.state_q;
    upset_state.fresh = upset_state.fresh ^ 10'h155;
    dut.u_alloc.u_copy1.state_q = upset_state;
    send_search(2700, 0, 1);
    check_outcomes("upset in one copy");
    check(mismatch_count[1] != 16'd0, "upset seen by the voter");
    retire_all();
    check_credit("after upset");
    if (PRIORITY_CLASS) begin
      ->prio_upset_go;
      @(prio_upset_done);
    end

    // one copy's reset synchronizer upset in mid-traffic is outvoted
    for (int i = 0; i < 12; i++) send_search(3300 + i, 1, 4);
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    dut.u_alloc.u_copy2.u_reset.chain = 3'b111;
    check_outcomes("reset upset in one copy");
    retire_all();

    // LINK FLUSH WHILE A PACKET IS HALF READ
    // Only three of the six entries reach the FIFO, then the link manager flushes it. The request
    // gets FLUSH and the parser starts the next packet in step.
    send_search(3100, 1, 4);
    cut_entries = rx_queue.size() - 3;
    for (int i = 0; i < cut_entries; i++) void'(rx_queue.pop_back());
    last_expect      = expects.pop_back();
    last_expect.kind = ST_FLUSH;
    expects.push_back(last_expect);
    ctx_busy[3100] = 1'b0;
    free_slots++;
    expected_credit++;
    while (rx_queue.size() != 0) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
    link_flush <= 1'b1;
    @(posedge core_clk);
    link_flush <= 1'b0;
    send_search(3101, 0, 1);
    send_search(3100, 3, 3);
    check_outcomes("link flush in mid-packet");
    retire_all();
    check_credit("after link flush");

    // LINK FLUSH AS A HEADER IS TAKEN
    // The flush lands as the header of a two-segment search is taken right behind the last entry of the search
    // ahead, whose bits in the profile field name an invalid profile. The cut search gets FLUSH whatever that
    // lookup returns, and so does a cut table write whose segment count would fail the request checks.
    settle();
    for (int w = 0; w < 2; w++) begin
      send_search(3102 + 2 * w, 2, 2);
      cut_word        = rx_queue[rx_queue.size() - 1];
      cut_word[46:43] = 4'hF;
      rx_queue[rx_queue.size() - 1] = cut_word;
      last_expect = expects.pop_back();
      last_expect.keys[1][46:43] = 4'hF;
      expects.push_back(last_expect);
      if (w == 0) send_search(3103, 2, 2);
      else        send_write(3105, 1, 3, 24'h000777);
      last_expect      = expects.pop_back();
      last_expect.kind = ST_FLUSH;
      expects.push_back(last_expect);
      ctx_busy[3103 + 2 * w] = 1'b0;
      if (w == 0) free_slots++;
      else        expected_credit--;
      expected_credit++;
      flush_at_header(3103 + 2 * w, cut_seen);
      check(cut_seen, "flush lands as a header is taken behind the last entry of a packet");
      check_outcomes(w == 0 ? "search cut as its header is taken" : "table write cut as its header is taken");
      retire_all();
      check_credit("after a cut at the header");
    end

    // RANDOM TRAFFIC ON FEW CONTEXTS
    // Requests of every shape on eight contexts, with FIFO stalls, random packer answers and retires
    // racing the requests. Outcomes are not predicted one by one. The checks are the pipeline's
    // invariant (a context is never admitted while a request owns it), one outcome per request, and
    // the credit count at the end.
    settle();
    pack_queue.delete();
    imm_queue.delete();
    stress       = 1'b1;
    stress_sent  = 0;
    stress_rels  = 0;
    stress_base  = credit_total;
    stress_imm   = 0;
    stress_packs = 0;
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          int c;
          int kind;
          c    = 3400 + int'($urandom % 8);
          kind = int'($urandom % 10);
          if (kind < 6)       send_search(c, 0, 1);
          else if (kind < 8)  send_search(c, 1, 4);
          else if (kind < 9)  send_write(c, 4, 7, int'($urandom % 1000));
          else                send_search(c, 4, 1);
          stress_sent++;
          void'(expects.pop_back());
          if ($urandom % 4 == 0) begin
            rx_hold = 1'b1;
            repeat (int'($urandom % 6)) @(negedge core_clk);
            rx_hold = 1'b0;
          end
          while (rx_queue.size() > 8) @(negedge core_clk);
        end
      end
      begin
        int waited;
        waited = 0;
        while (stress_sent < 1500 || waited < 400) begin
          @(posedge tcam_clk);
          if (stress_sent >= 1500) waited++;
          if (owned_queue.size() != 0 && $urandom % 3 == 0) begin
            int s2;
            s2 = owned_queue.pop_front();
            owned[slot_ctx[s2] - 3400] = 1'b0;
            retire(slot_ctx[s2]);
            release_slot(s2);
            stress_rels++;
          end
        end
      end
    join
    settle(200);
    stress = 1'b0;
    stress_packs = pack_queue.size();
    stress_imm   = imm_queue.size();
    check(stress_packs + stress_imm == stress_sent,
          $sformatf("random traffic: %0d requests, %0d admitted, %0d answered at once", stress_sent,
                    stress_packs, stress_imm));
    check(owned_queue.size() == 0, "random traffic: every admitted request retired");
    check(credit_total - stress_base == stress_imm + stress_rels,
          $sformatf("random traffic: credits %0d, expected %0d", credit_total - stress_base,
                    stress_imm + stress_rels));
    $display("INFO: random traffic %0d requests, %0d admitted, %0d answered at once", stress_sent,
             stress_packs, stress_imm);
    pack_queue.delete();
    imm_queue.delete();
    // the reference model takes the state the random traffic left
    received_model  = received_count;
    expected_credit = credit_total;
    free_slots      = 512;
    for (int c = 3400; c < 3408; c++) begin
      ctx_busy[c] = 1'b0;
      ctx_gen[c]  = dut.u_ctx.u_ram.mem[c][0];
    end
    for (int c = 0; c < 8; c++) send_search(3400 + c, 0, 1);
    check_outcomes("contexts free after random traffic");
    retire_all();

    // RETIRE AND RELEASE WORDS WITH BOTH COPIES DAMAGED
    // The residual case: the context stays busy until a later retire and the slot is lost until the reset.
    // The release still counts as a credit.
    ret_flips[3] = ret_flips[0] | ret_flips[1];
    rel_flips[3] = rel_flips[0] | rel_flips[1];
    fifo_errors_before = int'(event_count[EV_FIFO_ERROR]);
    drops_before       = int'(event_count[EV_DROP]);
    send_search(3520, 0, 1);
    check_outcomes("request before a lost retire");
    held_slot  = ok_slots.pop_front();
    freed_last = -1;
    retire_damaged(3520, ret_flips[3]);
    release_damaged(held_slot, rel_flips[3]);
    settle();
    check(int'(event_count[EV_DROP]) - drops_before == 2, "retire and release with both copies damaged counted as lost");
    check(int'(event_count[EV_FIFO_ERROR]) - fifo_errors_before == 2, "both damaged words counted as FIFO errors");
    check(freed_last == -1, "no slot returned from a release with both copies damaged");
    send_search(3520, 0, 1);
    check_outcomes("context still busy after a lost retire");
    retire(3520);
    repeat (20) @(posedge core_clk);
    ctx_busy[3520] = 1'b0;
    send_search(3520, 0, 1);
    check_outcomes("context back after a clean retire");
    retire_all();
    check_credit("lost retire and release");

    // SWEEP OF STRANDED CONTEXTS AND SLOTS
    // The context just visited by the sweep is admitted and then stranded by losing both its retire and its
    // release word, which is the worst case: the next visit marks it and the one after releases it. The slot
    // lost above is stranded too. Meanwhile another context is reused as fast as the testbench allows, and
    // neither it nor its slots may ever be released.
    check(released_queue.size() == 0, "no RELEASED result before the sweep test");
    watch_slot[0]  = held_slot;
    watch_freed[0] = 0;
    scrub_interval = 24'(SWEEP_INTERVAL);
    repeat (4 * (SWEEP_INTERVAL + 1)) @(posedge core_clk);
    sweep_start = $realtime;
    sweep_ctx   = (int'(dut.state.sw_ptr) + 4095) % 4096;
    live_ctx    = (sweep_ctx + 2048) % 4096;
    sweep_bound = 2.0 * 4096.0 * real'(SWEEP_INTERVAL + 1) * 13.334 + 200.0;
    send_search(sweep_ctx, 0, 1);
    check_outcomes("request to strand");
    watch_slot[1]  = ok_slots.pop_front();
    watch_freed[1] = 0;
    retire_damaged(sweep_ctx, ret_flips[3]);
    release_damaged(watch_slot[1], rel_flips[3]);
    sweep_strand = $realtime;
    live_reuses  = 0;
    while ((released_queue.size() == 0 || watch_freed[0] == 0 || watch_freed[1] == 0)
           && $realtime - sweep_strand < sweep_bound + 2000.0) begin
      send_search(live_ctx, 0, 1);
      check_outcomes("live context during the sweep");
      // held over its visit, so that every visit finds it busy
      if ((live_ctx - int'(dut.state.sw_ptr) + 4096) % 4096 < 64) begin
        while ((live_ctx - int'(dut.state.sw_ptr) + 4096) % 4096 < 64) @(posedge core_clk);
        repeat (10) @(posedge core_clk);
      end
      retire_all();
      live_reuses++;
    end
    settle();
    check(released_queue.size() == 1, $sformatf("one RELEASED result, %0d seen", released_queue.size()));
    if (released_queue.size() != 0) begin
      immediate_t r;
      r = released_queue[0];
      check(r.context_id == 12'(sweep_ctx) && r.nseg_minus1 == 2'd0 && !r.is_write,
            $sformatf("RELEASED for the stranded context %0d, got %0d", sweep_ctx, r.context_id));
      check(released_time[0] - sweep_strand <= sweep_bound,
            $sformatf("stranded context released after %0.1f us, bound %0.1f us", (released_time[0] - sweep_strand) / 1000.0,
                      sweep_bound / 1000.0));
      $display("INFO: stranded context released %0.1f us after its retire was lost (bound %0.1f us)",
               (released_time[0] - sweep_strand) / 1000.0, sweep_bound / 1000.0);
    end
    check(watch_freed[1] != 0 && watch_freed[1] - sweep_strand <= sweep_bound,
          $sformatf("stranded slot %0d freed by the sweep within the bound", watch_slot[1]));
    check(watch_freed[0] != 0 && watch_freed[0] - sweep_start <= sweep_bound,
          $sformatf("earlier stranded slot %0d freed by the sweep within the bound", watch_slot[0]));
    $display("INFO: stranded slots freed after %0.1f and %0.1f us, live context %0d reused %0d times and marked %0d times",
             (watch_freed[1] - sweep_strand) / 1000.0, (watch_freed[0] - sweep_start) / 1000.0, live_ctx,
             live_reuses, live_marks);
    check(live_reuses >= 100 && live_marks >= 2, "live context reused and marked during the sweep");
    ctx_busy[sweep_ctx] = 1'b0;
    free_slots      += 2;
    expected_credit += 2;
    check_credit("stranded slots returned by the sweep");

    // a late retire of the released context finds it idle and frees nothing else
    retire(sweep_ctx);
    settle();
    send_search(sweep_ctx, 0, 1);
    send_search(sweep_ctx, 0, 1);
    check_outcomes("stranded context admitted once after the sweep and a late retire");
    retire_all();
    scrub_interval = 24'd64;
    released_queue.delete();
    released_time.delete();
    live_ctx = -1;

    // DEVICE RESET IN MID-TRAFFIC
    // Contexts busy before the reset must be idle after it, and a request waiting in the packet
    // FIFO in the first cycle after the reset is served once the context table is clear.
    for (int i = 0; i < 30; i++) send_search(3000 + (i % 5), 1, 4);
    repeat (40) @(posedge core_clk);
    arst <= 1'b1;
    repeat (4) @(posedge core_clk);
    rx_queue.delete();
    pack_queue.delete();
    imm_queue.delete();
    expects.delete();
    ok_slots.delete();
    for (int c = 0; c < 4096; c++) begin
      ctx_busy[c] = 1'b0;
      ctx_gen[c]  = 1'b0;
    end
    free_slots      = 512;
    credit_total    = 0;
    expected_credit = 0;
    received_model  = 0;
    received_count  = 0;
    ack_wait.delete();
    ack_grants.delete();
    arst <= 1'b0;
    @(negedge core_rst);
    check(!rx_re && !adm_req && !pack_valid && credit_events == '0, "no transfer out of reset");
    for (int k = 0; k < 6; k++) write_profile(k, profiles[k]);
    for (int i = 0; i < 5; i++) send_search(3000 + i, 1, 4);
    send_search(3000, 0, 1);
    check_outcomes("after a reset in mid-traffic");
    retire_all();
    check_credit("after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
