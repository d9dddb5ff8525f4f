// Self-checking testbench of the triplicated packer control.
`timescale 1ps/1ps
module tb_packer #(
  parameter bit PRIORITY_CLASS = 1'b0
);

  import kt_pkg::*;

  // CLOCKS AND DUT
  localparam int MAX_REQ = 16384;

  logic                       clk = 1'b0;
  logic                       tcam_clk = 1'b0;
  logic                       arst = 1'b1;
  logic [1:0]                 link_down = 2'b00;
  logic [2:0]                 sent_gray = 3'd0;
  logic [7:0]                 hold_limit = 8'd20;
  logic [7:0]                 admit_limit = 8'd13;
  logic [1:0]                 adm_req = 2'b00;
  logic [1:0][2:0]            adm_lanes = '0;
  logic [1:0]                 adm_write = 2'b00;
  logic [1:0]                 adm_par = 2'b00;
  logic [1:0]                 adm_ack;
  logic [1:0]                 adm_grant;
  logic [1:0]                 pack_valid = 2'b00;
  pack_req_t [1:0]            pack_req = '0;
  logic [1:0]                 pack_par = 2'b00;
  logic [1:0][23:0]           pack_db = '0;
  logic [1:0]                 flush_valid;
  logic [1:0][SLOT_BITS-1:0]  flush_slot;
  logic [1:0]                 flush_ready;
  logic [1:0]                 flush_allow = 2'b11;   // allocator model: reports allowed, busy after each
  logic [1:0]                 flush_ready_q = 2'b00;
  logic [1:0]                 flush_taken_q = 2'b00;
  int                         flush_busy[2] = '{0, 0};
  logic                       cmd_we;
  cmd_desc_t                  cmd_desc;
  logic [3:0][5:0]            cmd_db;
  logic                       cmd_par;
  logic [31:0]                stat_commands;
  logic [31:0]                stat_lanes;
  logic [15:0]                stat_busy;
  logic [15:0]                stat_errors;
  logic [packer_pkg::AW:0]    stat_entries;
  logic [7:0]                 stat_charge;
  logic [15:0]                mismatch_count [3];
  logic                       out_mismatch;

  always #6667 clk = !clk;        // 75 MHz
  always #5000 tcam_clk = !tcam_clk;

  // Every copy of a source unit sends the same value, and the packer's copies are voted for the allocator model
  logic [1:0]                 link_down_copy [3];
  logic [2:0]                 sent_gray_copy [3];
  logic [7:0]                 hold_limit_copy [3];
  logic [7:0]                 admit_limit_copy [3];
  logic [1:0]                 adm_req_copy [3];
  logic [1:0][2:0]            adm_lanes_copy [3];
  logic [1:0]                 adm_write_copy [3];
  logic [1:0]                 adm_par_copy [3];
  logic [1:0]                 pack_valid_copy [3];
  pack_req_t [1:0]            pack_req_copy [3];
  logic [1:0]                 pack_par_copy [3];
  logic [1:0]                 flush_ready_copy [3];
  logic [1:0]                 adm_ack_copy [3];
  logic [1:0]                 adm_grant_copy [3];
  logic [1:0]                 flush_valid_copy [3];
  logic [SLOT_BITS-1:0]       flush_slot_copy [3];
  logic [SLOT_BITS-1:0]       flush_slot_voted;
  logic [15:0]                store_corr_count;
  logic [15:0]                store_uncorr_count;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    assign link_down_copy[k]   = link_down;
    assign sent_gray_copy[k]   = sent_gray;
    assign hold_limit_copy[k]  = hold_limit;
    assign admit_limit_copy[k] = admit_limit;
    assign adm_req_copy[k]     = adm_req;
    assign adm_lanes_copy[k]   = adm_lanes;
    assign adm_write_copy[k]   = adm_write;
    assign adm_par_copy[k]     = adm_par;
    assign pack_valid_copy[k]  = pack_valid;
    assign pack_req_copy[k]    = pack_req;
    assign pack_par_copy[k]    = pack_par;
    assign flush_ready_copy[k] = flush_ready;
  end

  tmr_vote #(.W(4 + 2 + SLOT_BITS)) u_answer_vote (
    .a({adm_ack_copy[0], adm_grant_copy[0], flush_valid_copy[0], flush_slot_copy[0]}),
    .b({adm_ack_copy[1], adm_grant_copy[1], flush_valid_copy[1], flush_slot_copy[1]}),
    .c({adm_ack_copy[2], adm_grant_copy[2], flush_valid_copy[2], flush_slot_copy[2]}),
    .y({adm_ack, adm_grant, flush_valid, flush_slot_voted}), .mismatch()
  );

  assign flush_slot = {flush_slot_voted, flush_slot_voted};

  packer #(.PRIORITY_CLASS(PRIORITY_CLASS)) dut (
    .clk, .arst, .link_down_copy, .sent_gray_copy, .hold_limit_copy, .admit_limit_copy,
    .adm_req_copy, .adm_lanes_copy, .adm_write_copy, .adm_par_copy, .adm_ack_copy, .adm_grant_copy,
    .pack_valid_copy, .pack_req_copy, .pack_par_copy, .pack_db, .flush_valid_copy, .flush_slot_copy,
    .flush_ready_copy,
    .cmd_we, .cmd_desc, .cmd_db, .cmd_par, .stat_commands, .stat_lanes, .stat_busy, .stat_errors, .stat_entries,
    .stat_charge, .store_corr_count, .store_uncorr_count, .mismatch_count, .out_mismatch
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  bit corrupt_last = 1'b0;        // plusarg +corrupt_last flips every observed last mark

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // REQUEST TABLE
  int  req_count = 0;
  int  r_link [MAX_REQ];
  int  r_slot [MAX_REQ];
  int  r_nseg [MAX_REQ];
  bit  r_p01 [MAX_REQ];
  bit  r_p23 [MAX_REQ];
  logic [23:0] r_db [MAX_REQ];    // database of each segment
  bit  r_write [MAX_REQ];
  bit  r_prio [MAX_REQ];
  bit  r_granted [MAX_REQ];
  bit  r_arrived [MAX_REQ];
  bit  r_flushed [MAX_REQ];
  bit  r_reported [MAX_REQ];
  int  r_issued [MAX_REQ];        // segments issued, bit per segment
  int  r_lasts [MAX_REQ];
  int  r_done_cmd [MAX_REQ];
  longint r_arrive_cycle [MAX_REQ];
  longint r_push_cycle [MAX_REQ];
  int  slot_owner [2][512];
  int  next_slot [2] = '{0, 0};

  // Arrival order of pack requests, link A first within a cycle
  int  stream [MAX_REQ];
  int  stream_len = 0;
  int  stream_head = 0;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic int lanes_of(input int id);
    return r_write[id] ? 0 : r_nseg[id];
  endfunction

  // Charge of a search in quarter slots, as the allocator asks for it: a lane per key, one more per pair
  function automatic int units_of(input int id);
    return r_write[id] ? 0 : r_nseg[id] + int'(r_p01[id]) + int'(r_p23[id]);
  endfunction

  function automatic int all_segs(input int id);
    return r_write[id] ? 1 : (1 << r_nseg[id]) - 1;
  endfunction

  function automatic int new_request(input int link, input int nseg, input bit p01, input bit p23, input bit wr);
    int id;
    id = req_count;
    req_count++;
    r_link[id] = link;
    r_slot[id] = next_slot[link];
    next_slot[link] = (next_slot[link] + 1) % 512;
    r_nseg[id] = nseg;
    r_p01[id] = p01;
    r_p23[id] = p23;
    r_write[id] = wr;
    r_prio[id] = 1'b0;
    r_db[id] = {$urandom} & 24'hFFFFFF;
    r_granted[id] = 1'b0;
    r_arrived[id] = 1'b0;
    r_flushed[id] = 1'b0;
    r_reported[id] = 1'b0;
    r_issued[id] = 0;
    r_lasts[id] = 0;
    r_done_cmd[id] = -1;
    slot_owner[link][r_slot[id]] = id;
    return id;
  endfunction

  // ALLOCATOR SIDE
  // Admission pulse, wait for the acknowledgement, then the pack request two cycles later as the allocator does.
  // Cycles from the last request's ask to its answer
  int admit_wait = 0;

  task automatic admit(input int id, output bit granted);
    int l;
    pack_req_t request;
    l = r_link[id];
    @(negedge clk);
    adm_req[l]   = 1'b1;
    adm_lanes[l] = 3'(units_of(id));
    adm_write[l] = r_write[id] || r_prio[id];       // a priority search asks as a write with lanes
    adm_par[l]   = ^{1'b1, 3'(units_of(id)), r_write[id] || r_prio[id]};
    @(negedge clk);
    adm_req[l]   = 1'b0;
    adm_lanes[l] = 3'd0;
    adm_write[l] = 1'b0;
    adm_par[l]   = 1'b0;
    admit_wait   = 1;
    while (!adm_ack[l]) begin
      @(negedge clk);
      admit_wait++;
    end
    granted = adm_grant[l];
    r_granted[id] = granted;
    if (granted) begin
      @(negedge clk);
      @(negedge clk);
      request.link     = 1'(l);
      request.slot     = 9'(r_slot[id]);
      request.seg_mask = r_write[id] ? 4'b0011 : 4'((1 << r_nseg[id]) - 1);
      request.pair01   = r_p01[id];
      request.pair23   = r_p23[id];
      request.is_write = r_write[id];
      request.prio     = r_prio[id];
      if (l == 0) pack_req[0] = request;
      else        pack_req[1] = request;
      pack_valid[l] = 1'b1;
      pack_par[l]   = ^{1'b1, request};
      pack_db[l]    = r_write[id] ? 24'd0 : r_db[id];
      @(negedge clk);
      if (l == 0) pack_req[0] = '0;
      else        pack_req[1] = '0;
      pack_valid[l] = 1'b0;
      pack_db[l]    = '0;
      pack_par[l]   = 1'b0;
    end
  endtask

  // Arrival order as the packer sees it
  task automatic arrive(input int l, input pack_req_t request);
    int id;
    id = slot_owner[l][request.slot];
    r_arrived[id] = 1'b1;
    r_arrive_cycle[id] = cycle;
    if (link_down[l]) r_flushed[id] = 1'b1;
    stream[stream_len] = id;
    stream_len++;
  endtask

  always @(posedge clk) begin
    if (pack_valid[0]) arrive(0, pack_req[0]);
    if (pack_valid[1]) arrive(1, pack_req[1]);
  end

  // TCAM SIDE
  // A command leaves the pins at most once per six TCAM cycles and no sooner than eight cycles after its push.
  int     send_budget = -1;       // commands still allowed to leave, -1 for no limit
  int     pushed = 0;
  int     sent = 0;
  longint push_time [MAX_REQ];
  int     port_wait = 0;

  always @(posedge clk) if (cmd_we) begin
    push_time[pushed % MAX_REQ] = $time;
    pushed++;
  end

  always @(posedge tcam_clk) begin
    if (port_wait > 0) port_wait <= port_wait - 1;
    else if (sent < pushed && $time - push_time[sent % MAX_REQ] >= 80000 && send_budget != 0) begin
      sent      <= sent + 1;
      sent_gray <= 3'(((sent + 1) % 8) ^ (((sent + 1) % 8) >> 1));
      port_wait <= 5;
      if (send_budget > 0) send_budget <= send_budget - 1;
    end
  end

  // COMMAND CHECKER
  bit exact_greedy = 1'b0;        // compare with the in-order greedy selection over everything that arrived
  int commands_seen = 0;
  int search_lanes_seen = 0;

  function automatic int key_width(input int id, input int s);
    return ((s == 0 && r_p01[id]) || (s == 2 && r_p23[id])) ? 2 : 1;
  endfunction

  task automatic check_command(input cmd_desc_t d);
    int    keys_id [8];
    int    keys_seg [8];
    int    keys_w [8];
    int    nkeys;
    int    pos;
    int    lanes;
    int    pairs;
    int    exp_id [4];
    int    exp_seg [4];
    bit    exp_valid [4];
    bit    exp_last [4];
    int    pl;
    int    sl;
    bit    stopped;
    int    id;
    int    s;
    string msg;

    lane_t lane_word;
    int    l_valid [4];
    int    l_link [4];
    int    l_slot [4];
    int    l_seg [4];
    int    l_last [4];
    lane_word = d.lane[0];
    {l_link[0], l_slot[0], l_seg[0], l_last[0]} = {32'(lane_word.link), 32'(lane_word.slot), 32'(lane_word.seg), 32'(lane_word.last)};
    lane_word = d.lane[1];
    {l_link[1], l_slot[1], l_seg[1], l_last[1]} = {32'(lane_word.link), 32'(lane_word.slot), 32'(lane_word.seg), 32'(lane_word.last)};
    lane_word = d.lane[2];
    {l_link[2], l_slot[2], l_seg[2], l_last[2]} = {32'(lane_word.link), 32'(lane_word.slot), 32'(lane_word.seg), 32'(lane_word.last)};
    lane_word = d.lane[3];
    {l_link[3], l_slot[3], l_seg[3], l_last[3]} = {32'(lane_word.link), 32'(lane_word.slot), 32'(lane_word.seg), 32'(lane_word.last)};
    for (int lane = 0; lane < 4; lane++) l_valid[lane] = (d.lane_valid >> lane) & 1;
    commands_seen++;
    check(cmd_par == ^{1'b1, cmd_db, d}, "command descriptor parity");

    // each search lane carries the database of its key's first segment, a write none
    for (int lane = 0; lane < 4; lane++) begin
      int owner;
      int first_seg;
      logic [5:0] want_db;
      want_db = '0;
      if (l_valid[lane] != 0 && !d.is_write) begin
        owner = slot_owner[l_link[lane]][l_slot[lane]];
        first_seg = ((lane < 2 && d.pair01) || (lane >= 2 && d.pair23)) ? (l_seg[lane] & 2) : l_seg[lane];
        want_db = r_db[owner][6*first_seg +: 6];
      end
      check(cmd_db[lane] == want_db, $sformatf("database of lane %0d", lane));
    end

    // skip flushed and finished requests at the head of the stream
    while (stream_head < stream_len &&
           (r_flushed[stream[stream_head]] || r_issued[stream[stream_head]] == all_segs(stream[stream_head]) ||
            (r_prio[stream[stream_head]] && r_reported[stream[stream_head]])))
      stream_head++;

    // the oldest waiting priority search goes first, whole, once it has had a round to enter the window
    nkeys   = 0;
    lanes   = 0;
    stopped = 1'b0;
    for (pos = stream_head; pos < stream_len; pos++) begin
      id = stream[pos];
      if (!stopped && r_prio[id] && !r_flushed[id] && r_issued[id] == 0) begin
        bit taken;
        stopped = 1'b1;
        taken = 1'b0;
        for (int lane = 0; lane < 4; lane++)
          if (l_valid[lane] != 0 && l_link[lane] == r_link[id] && l_slot[lane] == r_slot[id]) taken = 1'b1;
        check(taken || cycle - r_arrive_cycle[id] < 12,
              $sformatf("command %0d without priority request %0d, which arrived %0d cycles before", commands_seen, id,
                        cycle - r_arrive_cycle[id]));
        if (taken) begin
          s = 0;
          while (s < r_nseg[id]) begin
            keys_id[nkeys] = id;
            keys_seg[nkeys] = s;
            keys_w[nkeys] = key_width(id, s);
            nkeys++;
            lanes += key_width(id, s);
            s += key_width(id, s);
          end
        end
      end
    end

    // then the next keys of the normal stream in order
    stopped = 1'b0;
    pos     = stream_head;
    while (!stopped && pos < stream_len) begin
      id = stream[pos];
      if (!r_flushed[id] && !r_prio[id]) begin
        if (r_write[id]) begin
          if (lanes == 0) begin
            keys_id[nkeys] = id;
            keys_seg[nkeys] = 0;
            keys_w[nkeys] = 4;
            nkeys++;
            lanes = 4;
          end
          stopped = 1'b1;
        end else begin
          s = 0;
          while (s < r_nseg[id] && !stopped) begin
            if (((r_issued[id] >> s) & 1) == 0) begin
              if (lanes + key_width(id, s) > 4) stopped = 1'b1;
              else begin
                keys_id[nkeys] = id;
                keys_seg[nkeys] = s;
                keys_w[nkeys] = key_width(id, s);
                nkeys++;
                lanes += key_width(id, s);
              end
            end
            s += key_width(id, s);
          end
        end
      end
      pos++;
    end

    // without the exact comparison, the command may stop early: keep the keys it holds, in order
    if (!exact_greedy) begin
      int keep;
      keep = 0;
      for (int k = 0; k < nkeys; k++) begin
        bit present;
        present = 1'b0;
        for (int lane = 0; lane < 4; lane++)
          if (l_valid[lane] != 0 && slot_owner[l_link[lane]][l_slot[lane]] == keys_id[k] && l_seg[lane] == keys_seg[k])
            present = 1'b1;
        if (present && keep == k) keep++;
      end
      nkeys = keep;
    end

    // expected lanes: pairs in 0-1 then 2-3, singles after them in stream order
    for (int lane = 0; lane < 4; lane++) begin
      exp_valid[lane] = 1'b0;
      exp_last[lane]  = 1'b0;
      exp_id[lane]    = -1;
      exp_seg[lane]   = 0;
    end
    pairs = 0;
    for (int k = 0; k < nkeys; k++) if (keys_w[k] == 2) pairs++;
    pl = 0;
    sl = 2 * pairs;
    for (int k = 0; k < nkeys; k++) begin
      if (keys_w[k] == 4) begin
        exp_valid[0] = 1'b1;
        exp_id[0]    = keys_id[k];
        exp_seg[0]   = 0;
      end else if (keys_w[k] == 2) begin
        exp_valid[pl] = 1'b1;
        exp_id[pl] = keys_id[k];
        exp_seg[pl] = keys_seg[k];
        exp_valid[pl + 1] = 1'b1;
        exp_id[pl + 1] = keys_id[k];
        exp_seg[pl + 1] = keys_seg[k] + 1;
        pl += 2;
      end else if (sl < 4) begin
        exp_valid[sl] = 1'b1;
        exp_id[sl] = keys_id[k];
        exp_seg[sl] = keys_seg[k];
        sl++;
      end
    end

    // record the issue, then mark each finishing request on its highest lane
    for (int lane = 0; lane < 4; lane++)
      if (exp_valid[lane]) r_issued[exp_id[lane]] |= r_write[exp_id[lane]] ? 1 : (1 << exp_seg[lane]);
    for (int lane = 0; lane < 4; lane++) begin
      if (exp_valid[lane] && r_issued[exp_id[lane]] == all_segs(exp_id[lane])) begin
        exp_last[lane] = 1'b1;
        for (int higher = lane + 1; higher < 4; higher++)
          if (exp_valid[higher] && exp_id[higher] == exp_id[lane]) exp_last[lane] = 1'b0;
      end
    end

    check(d.is_write == (nkeys > 0 && keys_w[0] == 4), "write command flag");
    check(d.pair01 == (exp_valid[0] && exp_valid[1] && exp_id[0] == exp_id[1] && !d.is_write &&
                       key_width(exp_id[0], exp_seg[0]) == 2), "pair01 flag");
    check(d.pair23 == (exp_valid[2] && exp_valid[3] && exp_id[2] == exp_id[3] &&
                       key_width(exp_id[2], exp_seg[2]) == 2 && exp_seg[3] == exp_seg[2] + 1), "pair23 flag");
    for (int lane = 0; lane < 4; lane++) begin
      bit last_seen;
      last_seen = l_last[lane][0] ^ corrupt_last;
      msg = $sformatf("command %0d lane %0d: got valid %0d link %0d slot %0d seg %0d last %0d, expected valid %0d request %0d seg %0d last %0d",
                      commands_seen, lane, l_valid[lane], l_link[lane], l_slot[lane], l_seg[lane],
                      last_seen, exp_valid[lane], exp_id[lane], exp_seg[lane], exp_last[lane]);
      check((l_valid[lane] != 0) == exp_valid[lane], msg);
      if (exp_valid[lane]) begin
        check(l_link[lane] == r_link[exp_id[lane]] && l_slot[lane] == r_slot[exp_id[lane]] && l_seg[lane] == exp_seg[lane],
              msg);
        check(last_seen == exp_last[lane], msg);
        if (last_seen) begin
          r_lasts[exp_id[lane]]++;
          r_done_cmd[exp_id[lane]] = commands_seen;
          r_push_cycle[exp_id[lane]] = cycle;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) if (exp_valid[lane] && !r_write[exp_id[lane]]) search_lanes_seen++;
  endtask

  always @(posedge clk) if (cmd_we) check_command(cmd_desc);

  // FLUSH REPORTS
  // The allocator model is busy for five cycles after each report, as the flush sequence keeps it. A report
  // counts when flush_valid meets the flush_ready of the cycle before.
  always_comb
    for (int l = 0; l < 2; l++) flush_ready[l] = flush_allow[l] && flush_busy[l] == 0;

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      check(!(flush_valid[l] === 1'b1 && flush_taken_q[l] === 1'b1), $sformatf("no flush report of link %0d after a taken one", l));
      flush_taken_q[l] <= flush_valid[l] && flush_ready_q[l];
      flush_ready_q[l] <= flush_ready[l];
      if (flush_valid[l] && flush_ready_q[l]) flush_busy[l] <= 5;
      else if (flush_busy[l] != 0) flush_busy[l] <= flush_busy[l] - 1;
      if (flush_valid[l] && flush_ready_q[l]) begin
        int id;
        id = slot_owner[l][flush_slot[l]];
        check(flush_slot_copy[0] == flush_slot_copy[1] && flush_slot_copy[1] == flush_slot_copy[2],
              "flush slot cells agree");
        check(r_flushed[id] && !r_reported[id] && r_issued[id] == 0,
              $sformatf("flush report of link %0d slot %0d (request %0d)", l, flush_slot[l], id));
        r_reported[id] = 1'b1;
      end
    end
  end

  // TEST FUNCTIONS
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Every granted request finished with exactly one last mark, or was flushed and reported once
  task automatic check_all_done(input string what, input int first, input int last);
    for (int id = first; id < last; id++) begin
      if (!r_granted[id]) continue;
      if (r_flushed[id] && r_issued[id] == 0)
        check(r_reported[id] && r_lasts[id] == 0, $sformatf("%s: request %0d flushed and reported", what, id));
      else
        check(r_issued[id] == all_segs(id) && r_lasts[id] == 1,
              $sformatf("%s: request %0d issued %0h lasts %0d", what, id, r_issued[id], r_lasts[id]));
    end
  endtask

  task automatic device_reset();
    arst = 1'b1;
    idle(4);
    arst = 1'b0;
    idle(8);
    stream_head = stream_len;
    pushed = 0;
    sent = 0;
    sent_gray = 3'd0;
  endtask

  // Full commands that never leave the pins take every credit, so nothing else can issue
  task automatic block_credits(input int count);
    int id;
    bit granted;
    send_budget = 0;
    for (int k = 0; k < count; k++) begin
      id = new_request(1, 4, 0, 0, 0);
      admit(id, granted);
      check(granted, "credit blocker admitted");
      idle(12);
    end
    check(pushed - sent == count, $sformatf("%0d commands held before the pins", pushed - sent));
  endtask

  // SHAPES
  // 0: one segment, 1: two singles, 2: one pair, 3: three singles, 4: pair and single, 5: four singles,
  // 6: pair and two singles, 7: two singles and a pair, 8: two pairs, 9: table write
  function automatic int shape_new(input int shape, input int link);
    case (shape)
      0: return new_request(link, 1, 0, 0, 0);
      1: return new_request(link, 2, 0, 0, 0);
      2: return new_request(link, 2, 1, 0, 0);
      3: return new_request(link, 3, 0, 0, 0);
      4: return new_request(link, 3, 1, 0, 0);
      5: return new_request(link, 4, 0, 0, 0);
      6: return new_request(link, 4, 1, 0, 0);
      7: return new_request(link, 4, 0, 1, 0);
      8: return new_request(link, 4, 1, 1, 0);
      default: return new_request(link, 1, 0, 0, 1);
    endcase
  endfunction

  function automatic int shape_lanes(input int shape);
    case (shape)
      0: return 1;
      1, 2: return 2;
      3, 4: return 3;
      9: return 4;
      default: return 4;
    endcase
  endfunction

  // PLACEMENT SWEEP
  // Every sequence of up to three shapes, and of four shapes within eight lanes, is loaded while no command can
  // leave, then released, so each command must equal the in-order greedy selection.
  task automatic placement_sweep();
    int seqs;
    int first;
    int ids [4];
    bit granted;
    int total;
    seqs = 0;
    exact_greedy = 1'b1;
    admit_limit = 8'd40;
    for (int len = 1; len <= 4; len++) begin
      for (int code = 0; code < 10 ** len; code++) begin
        int shapes [4];
        int c;
        c = code;
        total = 0;
        for (int k = 0; k < len; k++) begin
          shapes[k] = c % 10;
          c = c / 10;
          total += shape_lanes(shapes[k]);
        end
        if (len == 4 && total > 8) continue;
        seqs++;
        first = req_count;
        hold_limit = 8'd255;
        for (int k = 0; k < len; k++) begin
          ids[k] = shape_new(shapes[k], (code + k) % 2);
          admit(ids[k], granted);
          check(granted, "placement request admitted");
        end
        idle(4);
        hold_limit = 8'd12;
        idle(60 + 10 * len);
        check_all_done("placement", first, req_count);
      end
    end
    exact_greedy = 1'b0;
    $display("placement sweep: %0d sequences, %0d commands", seqs, commands_seen);
  endtask

  // HOLD LIMIT
  // A lone single waits for the hold limit, and a full request leaves without waiting.
  task automatic hold_test(input int hold);
    int id;
    bit granted;
    longint waited;
    hold_limit = 8'(hold);
    idle(20);
    id = shape_new(0, 0);
    admit(id, granted);
    idle(hold + 40);
    waited = r_push_cycle[id] - r_arrive_cycle[id];
    check(r_lasts[id] == 1 && waited >= hold && waited <= hold + 12,
          $sformatf("hold %0d: single issued %0d cycles after arrival", hold, waited));
    id = shape_new(5, 1);
    admit(id, granted);
    idle(hold + 40);
    waited = r_push_cycle[id] - r_arrive_cycle[id];
    check(r_lasts[id] == 1 && waited <= 12,
          $sformatf("hold %0d: full request issued %0d cycles after arrival", hold, waited));
  endtask

  // ADMISSION CHARGE
  // No command leaves the pins, so the charge only grows. Requests are spaced so every count has settled, and each
  // answer must follow ceil(pending search lanes / 3) + 2 x pending writes + uncredited commands <= limit, with
  // at most DEPTH requests held. A request alone is answered from the input register, 2 cycles after it asked.
  task automatic charge_test(input int limit, input int seed);
    int id;
    bit granted;
    bit expect_grant;
    int slow;
    int lanes_pending;
    int writes_pending;
    int held;
    int shape;
    int first;
    int rnd;
    admit_limit = 8'(limit);
    hold_limit = 8'd255;
    block_credits(packer_pkg::CREDITS);
    first = req_count;
    rnd = seed;
    slow = 0;
    for (int k = 0; k < 70; k++) begin
      rnd = (rnd * 1103515245 + 12345) & 32'h7fffffff;
      shape = (rnd >> 8) % 10;
      id = shape_new(shape, k % 2);
      idle(16);
      lanes_pending = 0;
      writes_pending = 0;
      held = 0;
      for (int j = first; j < id; j++) begin
        if (!r_granted[j]) continue;
        if (r_issued[j] != 0) continue;
        if (r_write[j]) writes_pending += (r_issued[j] == 0) ? 1 : 0;
        else for (int s = 0; s < r_nseg[j]; s++)
          if (((r_issued[j] >> s) & 1) == 0)
            lanes_pending += ((s == 0 && r_p01[j]) || (s == 2 && r_p23[j])) ? 2 : 1;
        if (r_issued[j] != all_segs(j)) held++;
      end
      // the priority class keeps two slots of the limit and two entries for its own searches
      if (r_write[id])
        expect_grant = (lanes_pending + 10 * writes_pending + 10 + 3) / 4 + (pushed - sent) <= limit - 2 * PRIORITY_CLASS;
      else
        expect_grant = (lanes_pending + 10 * writes_pending + units_of(id) + 3) / 4 + (pushed - sent) <=
                       limit - 2 * PRIORITY_CLASS;
      expect_grant = expect_grant && held < packer_pkg::DEPTH - 2 * PRIORITY_CLASS;
      admit(id, granted);
      if (admit_wait != 2) slow++;
      check(granted == expect_grant,
            $sformatf("charge limit %0d: request %0d (%0d quarter slots, write %0d) with %0d quarter slots, %0d writes, %0d uncredited, %0d held: grant %0d expected %0d",
                      limit, id, units_of(id), r_write[id], lanes_pending, writes_pending, pushed - sent, held,
                      granted, expect_grant));
    end
    check(slow == 0, $sformatf("charge limit %0d: %0d of 70 lone requests answered later than 2 cycles after asking",
                               limit, slow));
    send_budget = -1;
    idle(400);
    check(stat_charge == 8'd0 && stat_entries == '0, $sformatf("charge %0d and entries %0d return to zero",
                                                                 stat_charge, stat_entries));
    check_all_done("charge", first, req_count);
  endtask

  // ANSWER RATE
  // One-segment searches arrive on both links at line rate, one every three core cycles each, and each link has
  // up to two admission requests outstanding, as the allocators do. A refusal is final, as it is once a link has
  // spent its wait budget. The allocators' own loop leaves no spare cycle at line rate, so at every admission
  // and hold limit the packer must answer each request within ASK_BOUND cycles of asking: its input register,
  // its pending state, an answer to the other link and its answer register. A request of a link with nothing
  // latched is answered from the input register, so the mean must stay within ASK_MEAN. Each request must also
  // be answered within RATE_BOUND cycles of its arrival.
  localparam int ASK_BOUND  = 4;
  localparam real ASK_MEAN  = 2.5;
  localparam int RATE_BOUND = 12;
  localparam int RATE_MAX   = 1024;   // requests of one link in one case
  int     rate_worst [2];
  int     ask_worst [2];
  int     ask_sum [2];
  int     rate_answered [2];
  int     rate_refused [2];
  int     rate_offered [2];
  int     rate_cycles = 0;
  bit [1:0] rate_go = 2'b00;
  // Requests of each link in arrival order, which is also the order of asking, answering and pushing
  int     rate_id [2][RATE_MAX];
  longint rate_arrived [2][RATE_MAX];
  longint rate_asked [2][RATE_MAX];
  longint rate_push_at [2][RATE_MAX];
  bit     rate_granted [2][RATE_MAX];

  task automatic rate_link(input int l, input int cycles);
    int next_ask;
    int next_answer;
    int next_push;
    int id;
    int k;
    pack_req_t request;
    rate_worst[l] = 0;
    ask_worst[l] = 0;
    ask_sum[l] = 0;
    rate_answered[l] = 0;
    rate_refused[l] = 0;
    rate_offered[l] = 0;
    next_ask = 0;
    next_answer = 0;
    next_push = 0;
    for (int c = 0; c < cycles || next_push < rate_offered[l]; c++) begin
      @(negedge clk);
      if (c < cycles && c % 3 == l) begin
        k = rate_offered[l];
        rate_id[l][k] = new_request(l, 1, 1'b0, 1'b0, 1'b0);
        rate_arrived[l][k] = cycle;
        rate_offered[l]++;
      end
      if (adm_ack[l] && next_answer < next_ask) begin
        k = next_answer;
        next_answer++;
        rate_answered[l]++;
        if (int'(cycle - rate_arrived[l][k]) > rate_worst[l]) rate_worst[l] = int'(cycle - rate_arrived[l][k]);
        if (int'(cycle - rate_asked[l][k]) > ask_worst[l]) ask_worst[l] = int'(cycle - rate_asked[l][k]);
        ask_sum[l] += int'(cycle - rate_asked[l][k]);
        r_granted[rate_id[l][k]] = adm_grant[l];
        rate_granted[l][k] = adm_grant[l];
        rate_push_at[l][k] = cycle + 2;
        if (!adm_grant[l]) rate_refused[l]++;
      end
      pack_valid[l] = 1'b0;
      pack_par[l]   = 1'b0;
      pack_db[l]    = '0;
      if (l == 0) pack_req[0] = '0;
      else        pack_req[1] = '0;
      while (next_push < next_answer && !rate_granted[l][next_push]) next_push++;
      if (next_push < next_answer && rate_push_at[l][next_push] <= cycle) begin
        id = rate_id[l][next_push];
        next_push++;
        request          = '0;
        request.link     = 1'(l);
        request.slot     = 9'(r_slot[id]);
        request.seg_mask = 4'b0001;
        if (l == 0) pack_req[0] = request;
        else        pack_req[1] = request;
        pack_valid[l] = 1'b1;
        pack_par[l]   = ^{1'b1, request};
        pack_db[l]    = r_db[id];
      end
      adm_req[l]   = 1'b0;
      adm_lanes[l] = 3'd0;
      adm_par[l]   = 1'b0;
      if (next_ask - next_answer < 2 && next_ask < rate_offered[l]) begin
        rate_asked[l][next_ask] = cycle;
        next_ask++;
        adm_req[l]   = 1'b1;
        adm_lanes[l] = 3'd1;
        adm_par[l]   = ^{1'b1, 3'd1, 1'b0};
      end
    end
    @(negedge clk);
    pack_valid[l] = 1'b0;
    pack_par[l]   = 1'b0;
    pack_db[l]    = '0;
    if (l == 0) pack_req[0] = '0;
    else        pack_req[1] = '0;
  endtask

  initial forever begin
    wait (rate_go[0]);
    rate_link(0, rate_cycles);
    rate_go[0] = 1'b0;
  end

  initial forever begin
    wait (rate_go[1]);
    rate_link(1, rate_cycles);
    rate_go[1] = 1'b0;
  end

  task automatic answer_rate_test(input int limit, input int hold);
    int first;
    first = req_count;
    admit_limit = 8'(limit);
    hold_limit = 8'(hold);
    send_budget = -1;
    idle(20);
    rate_cycles = 900;
    rate_go = 2'b11;
    wait (rate_go == 2'b00);
    idle(300);
    for (int l = 0; l < 2; l++)
      check(real'(ask_sum[l]) <= ASK_MEAN * rate_answered[l],
            $sformatf("answer rate, limit %0d hold %0d: link %0d mean of %0.2f cycles from asking (bound %0.1f)",
                      limit, hold, l, real'(ask_sum[l]) / rate_answered[l], ASK_MEAN));
    for (int l = 0; l < 2; l++)
      check(ask_worst[l] <= ASK_BOUND && rate_worst[l] <= RATE_BOUND && rate_answered[l] == rate_offered[l],
            $sformatf("answer rate, limit %0d hold %0d: link %0d answered %0d of %0d (%0d refused), worst %0d cycles from asking (bound %0d) and %0d from arrival (bound %0d)",
                      limit, hold, l, rate_answered[l], rate_offered[l], rate_refused[l], ask_worst[l], ASK_BOUND,
                      rate_worst[l], RATE_BOUND));
    $display("answer rate, limit %0d hold %0d: worst %0d and %0d cycles from asking (mean %0.2f and %0.2f), %0d and %0d from arrival, refused %0d and %0d of %0d",
             limit, hold, ask_worst[0], ask_worst[1], real'(ask_sum[0]) / rate_answered[0],
             real'(ask_sum[1]) / rate_answered[1], rate_worst[0], rate_worst[1], rate_refused[0], rate_refused[1],
             rate_offered[0]);
    check(stat_charge == 8'd0 && stat_entries == '0, $sformatf("answer rate, limit %0d: charge %0d and entries %0d return to zero",
                                                                limit, stat_charge, stat_entries));
    check_all_done("answer rate", first, req_count);
  endtask

  // LINK LOSS
  // Link A loses framing with one request part issued and others pending. Only the unissued ones of link A are
  // removed and reported, the part-issued one completes, and link B is untouched.
  task automatic flush_test();
    int a1, a2, a3, a4, b1, b2;
    bit granted;
    int first;
    admit_limit = 8'd40;
    hold_limit = 8'd30;
    block_credits(packer_pkg::CREDITS - 1);
    first = req_count;
    a1 = shape_new(3, 0);        // three singles
    a2 = shape_new(5, 0);        // four singles, one goes with a1
    a3 = shape_new(4, 0);
    b1 = shape_new(2, 1);
    b2 = shape_new(0, 1);
    admit(a1, granted);
    admit(a2, granted);
    admit(a3, granted);
    admit(b1, granted);
    admit(b2, granted);
    idle(30);
    check(r_issued[a1] == 7 && r_issued[a2] == 1 && r_issued[a3] == 0, "first command holds a1 and one key of a2");
    flush_allow = 2'b00;          // reports must wait for the allocator
    link_down[0] = 1'b1;
    for (int id = first; id < req_count; id++)
      if (r_link[id] == 0 && r_granted[id] && r_issued[id] == 0) r_flushed[id] = 1'b1;
    idle(10);
    a4 = shape_new(0, 0);
    admit(a4, granted);
    check(granted, "request admitted while its link is down");
    idle(20);
    check(!r_reported[a3], "report held while the allocator is not ready");
    flush_allow = 2'b11;
    send_budget = -1;
    idle(150);
    check(r_issued[a2] == 15 && r_lasts[a2] == 1, "part-issued request completes with its last mark");
    check(r_reported[a3] && r_issued[a3] == 0, "unissued request of the lost link reported");
    check(r_reported[a4] && r_issued[a4] == 0, "request arriving while the link is down reported");
    check(r_lasts[b1] == 1 && r_lasts[b2] == 1, "other link unaffected");
    check(stat_charge == 8'd0 && stat_entries == '0, "flush releases charge and entries");
    link_down[0] = 1'b0;
    idle(10);
    a4 = shape_new(1, 0);
    admit(a4, granted);
    idle(60);
    check(r_lasts[a4] == 1, "link resumes after relock");
    check_all_done("flush", first, req_count);
  endtask

  // WRITE ORDER
  // A write on link A after searches of both links issues alone, after every earlier request of its link and
  // before every later one. The checker compares each command with the in-order stream.
  // A flushed request at the head of the window gives its charge back
  task automatic head_flush_test();
    int a1;
    bit granted;
    admit_limit = 8'd40;
    hold_limit = 8'd255;
    flush_allow = 2'b11;
    send_budget = -1;
    a1 = shape_new(0, 0);
    admit(a1, granted);
    check(granted, "head request admitted");
    idle(40);
    check(r_issued[a1] == 0, "one-lane request held at the head of the window");
    check(stat_charge != 8'd0, "held request is charged");
    link_down[0] = 1'b1;
    r_flushed[a1] = 1'b1;
    idle(100);
    check(r_reported[a1], "flushed head request reported");
    check(stat_charge == 8'd0 && stat_entries == '0, $sformatf("head flush releases charge (%0d) and entries (%0d)",
                                                              stat_charge, stat_entries));
    link_down[0] = 1'b0;
    idle(20);
  endtask

  task automatic write_order_test();
    int ids [8];
    bit granted;
    int first;
    first = req_count;
    hold_limit = 8'd20;
    admit_limit = 8'd40;
    send_budget = 0;
    ids[0] = shape_new(0, 0);
    ids[1] = shape_new(0, 1);
    ids[2] = shape_new(9, 0);
    ids[3] = shape_new(0, 0);
    ids[4] = shape_new(1, 1);
    ids[5] = shape_new(9, 1);
    ids[6] = shape_new(2, 0);
    for (int k = 0; k < 7; k++) admit(ids[k], granted);
    idle(4);
    send_budget = -1;
    idle(150);
    check(r_done_cmd[ids[2]] > r_done_cmd[ids[0]] && r_done_cmd[ids[2]] < r_done_cmd[ids[3]] &&
          r_done_cmd[ids[2]] < r_done_cmd[ids[6]], "write of link A between its earlier and later requests");
    check(r_done_cmd[ids[5]] > r_done_cmd[ids[4]] && r_done_cmd[ids[5]] > r_done_cmd[ids[1]],
          "write of link B after its earlier requests");
    check_all_done("write order", first, req_count);
  endtask

  // RANDOM LOAD
  bit       load_prio = 1'b0;         // one request in 16 a priority search
  // Both links at a high rate with random shapes and credits flowing, then everything must drain.
  task automatic load_link(input int link, input int count, input int seed);
    int rnd;
    int shape;
    int id;
    bit granted;
    rnd = seed;
    for (int k = 0; k < count; k++) begin
      rnd = (rnd * 1103515245 + 12345) & 32'h7fffffff;
      shape = (rnd >> 8) % 10;
      if (shape == 9 && (rnd >> 16) % 8 != 0) shape = 0;   // writes stay rare
      id = shape_new(shape, link);
      if (load_prio && shape != 9 && (rnd >> 20) % 16 == 0) r_prio[id] = 1'b1;
      admit(id, granted);
      idle((rnd >> 4) % 4);
    end
  endtask

  int       load_count = 0;
  int       load_seed = 0;
  bit [1:0] load_go = 2'b00;

  initial forever begin
    wait (load_go[0]);
    load_link(0, load_count, load_seed);
    load_go[0] = 1'b0;
  end

  initial forever begin
    wait (load_go[1]);
    load_link(1, load_count, load_seed * 7 + 1);
    load_go[1] = 1'b0;
  end

  task automatic random_load(input int count, input int seed);
    int first;
    first = req_count;
    hold_limit = 8'd20;
    admit_limit = 8'd13;
    send_budget = -1;
    load_count = count;
    load_seed  = seed;
    load_go    = 2'b11;
    wait (load_go == 2'b00);
    idle(300);
    check(stat_charge == 8'd0 && stat_entries == '0, "random load drains");
    check_all_done("random", first, req_count);
  endtask

  // UPSETS
  // One copy's reset synchronizer and link status synchronizer are forced for a cycle in mid-traffic. The vote
  // must hide both: no request is lost or flushed. Every entry of two copies' payload stores then gets a lasting
  // upset, in different bits for the two copies, which the window vote and the entry flag vote must mask until
  // the entries are written again, and every word of the entry store one upset bit, which its check bits
  // correct. Under Verilator bits of one copy's voted state, flags and window read are also flipped for a
  // cycle, which the other copies must count and mask. With +upset_same_bit both copies take the same bits and
  // the entry store words two, which neither vote nor correction can mask, so the checks must fail.
  logic [packer_pkg::STATE_W-1:0]        upset;
  packer_pkg::prio_state_t                prio_upset;
  packer_pkg::prio_read_t                 pread_upset;
  logic [$bits(packer_pkg::flags_t)-1:0] flags_upset;
  logic [$bits(packer_pkg::window_read_t)-1:0] read_upset;
  logic [2:0]                     reset_upset;
  packer_pkg::status_t [2:0]      status_upset;
  bit                             upset_same_bit = 1'b0;

  localparam int DB0_BIT = packer_pkg::SLOT_CODE_W;                            // database of segment 0, bit 0
  localparam int DB1_BIT = packer_pkg::SLOT_CODE_W + packer_pkg::DB_CODE_W;     // segment 1, bit 0

`define BANK_UPSET(B) \
    for (int row = 0; row < packer_pkg::DEPTH / 4; row++) begin \
      dut.g_bank[B].mem[row][0]       = !dut.g_bank[B].mem[row][0]; \
      dut.g_bank[B].mem[row][DB0_BIT] = !dut.g_bank[B].mem[row][DB0_BIT]; \
      dut.g_bank[B].mem[row][DB1_BIT] = !dut.g_bank[B].mem[row][DB1_BIT]; \
      if (upset_same_bit) begin \
        dut.g_bank[B].mem[row][1]           = !dut.g_bank[B].mem[row][1]; \
        dut.g_bank[B].mem[row][DB0_BIT + 1] = !dut.g_bank[B].mem[row][DB0_BIT + 1]; \
      end \
    end

  task automatic store_upset();
    for (int i = 0; i < packer_pkg::DEPTH; i++) begin
      dut.u_copy1.store[i][8]  = !dut.u_copy1.store[i][8];      // nseg_minus1 bit 0
      dut.u_copy1.store[i][5]  = !dut.u_copy1.store[i][5];      // is_write
      if (upset_same_bit) begin
        dut.u_copy2.store[i][8]  = !dut.u_copy2.store[i][8];
        dut.u_copy2.store[i][5]  = !dut.u_copy2.store[i][5];
      end else begin
        dut.u_copy2.store[i][7]  = !dut.u_copy2.store[i][7];    // pair01
        dut.u_copy2.store[i][10] = !dut.u_copy2.store[i][10];   // link
      end
    end
    // slot bit 0 and the databases of segments 0 and 1 of every entry store word, one bit per field
    `BANK_UPSET(0)
    `BANK_UPSET(1)
    `BANK_UPSET(2)
    `BANK_UPSET(3)
    for (int i = 0; i < packer_pkg::DEPTH / 2; i++) begin
      dut.head_even[i][0] = !dut.head_even[i][0];
      dut.head_odd[i][0]  = !dut.head_odd[i][0];
      if (upset_same_bit) begin
        dut.head_even[i][1] = !dut.head_even[i][1];
        dut.head_odd[i][1]  = !dut.head_odd[i][1];
      end
    end
  endtask

  task automatic upset_test();
    int first;
    logic [15:0] count_before;
    first = req_count;
    hold_limit = 8'd20;
    admit_limit = 8'd13;
    load_count = 60;
    load_seed = 99;
    load_go = 2'b11;
    idle(80);
    @(negedge clk);
    reset_upset  = dut.rst_all ^ 3'b010;
    status_upset = dut.status_all;
    status_upset[2].link_down = ~status_upset[2].link_down;
    force dut.rst_all = reset_upset;
    force dut.status_all = status_upset;
    @(negedge clk);
    release dut.rst_all;
    release dut.status_all;
    idle(40);
    count_before = mismatch_count[0];
    @(negedge clk);
    store_upset();
    idle(12);
    check(mismatch_count[0] != count_before, "store upsets in two copies counted by the third");
    check(store_uncorr_count == 16'd0, "no uncorrectable entry store read");
`ifndef __ICARUS__
    count_before = mismatch_count[0];
    @(negedge clk);
    upset = dut.state_all[1];
    upset[5] = !upset[5];
    upset[packer_pkg::STATE_W-3] = !upset[packer_pkg::STATE_W-3];
    flags_upset = dut.flags_all[2];
    flags_upset[3] = !flags_upset[3];
    flags_upset[20] = !flags_upset[20];
    read_upset = dut.read_all[1];
    read_upset[7] = !read_upset[7];
    force dut.state_all[1] = upset;
    force dut.flags_all[2] = flags_upset;
    force dut.read_all[1] = read_upset;
    @(negedge clk);
    release dut.state_all[1];
    release dut.flags_all[2];
    release dut.read_all[1];
    idle(4);
    check(mismatch_count[0] != count_before, "state upset in one copy counted by another copy");
`endif
    wait (load_go == 2'b00);
    idle(300);
    check(mismatch_count[0] != 16'd0 && mismatch_count[2] != 16'd0, "reset upset counted");
    check(stat_charge == 8'd0 && stat_entries == '0 && !out_mismatch, "upsets masked, everything drains");
    check(store_corr_count != 16'd0, "entry store upsets corrected and counted");
    for (int id = first; id < req_count; id++) check(!r_reported[id], "no flush from a status upset");
    check_all_done("upset", first, req_count);
  endtask

  // PRIORITY CLASS
  function automatic int prio_new(input int shape, input int link);
    int id;
    id = shape_new(shape, link);
    r_prio[id] = 1'b1;
    return id;
  endfunction

  function automatic int waited_cycles(input int id);
    return int'(r_push_cycle[id] - r_arrive_cycle[id]);
  endfunction

  // Normal singles wait on the hold limit. A priority search goes in the next round with them in its free lanes,
  // also behind a part issued entry and from the other link.
  task automatic prio_overtake_test();
    int ids [8];
    int p1, p2;
    bit granted;
    int first;
    first = req_count;
    admit_limit = 8'd40;
    hold_limit = 8'd255;
    send_budget = -1;
    ids[0] = shape_new(0, 0);
    ids[1] = shape_new(1, 0);
    for (int k = 0; k < 2; k++) admit(ids[k], granted);
    idle(30);
    check(r_issued[ids[0]] == 0, "singles held by the hold limit");
    p1 = prio_new(2, 1);
    admit(p1, granted);
    check(granted, "priority search admitted");
    idle(30);
    check(r_lasts[p1] == 1 && waited_cycles(p1) <= 12,
          $sformatf("priority pair issued %0d cycles after arrival", waited_cycles(p1)));
    check(r_issued[ids[0]] == 1 && r_issued[ids[1]] == 1, "normal keys fill the free lanes in order");
    // a four-key entry part issued, then two priority searches of both links, the older first
    ids[2] = shape_new(5, 0);
    admit(ids[2], granted);
    idle(30);
    check(r_issued[ids[1]] == 3 && r_issued[ids[2]] == 7, "entry split across commands");
    p1 = prio_new(0, 1);
    p2 = prio_new(6, 0);
    admit(p1, granted);
    admit(p2, granted);
    idle(40);
    check(r_lasts[p1] == 1 && r_lasts[p2] == 1 && r_done_cmd[p1] < r_done_cmd[p2],
          "two priority searches issued oldest first");
    check(waited_cycles(p1) <= 12 && waited_cycles(p2) <= 16,
          $sformatf("priority searches issued %0d and %0d cycles after arrival", waited_cycles(p1), waited_cycles(p2)));
    hold_limit = 8'd12;
    idle(80);
    check(stat_charge == 8'd0 && stat_entries == '0, "priority overtake drains");
    check_all_done("priority overtake", first, req_count);
  endtask

  // No command leaves the pins. Normal requests fill their 14 entries and are refused, priority searches take the
  // last two, and a third priority search finds the reserve spent, also after its rate tokens are back.
  task automatic prio_reserve_test();
    int id;
    int first;
    bit granted;
    first = req_count;
    admit_limit = 8'd63;
    hold_limit = 8'd255;
    block_credits(packer_pkg::CREDITS);
    for (int k = 0; k < packer_pkg::NORMAL_CAP; k++) begin
      id = shape_new(0, k % 2);
      admit(id, granted);
      check(granted, $sformatf("normal request %0d admitted below the normal cap", k));
    end
    id = shape_new(0, 0);
    admit(id, granted);
    check(!granted, "normal request refused at 14 entries");
    id = prio_new(0, 1);
    admit(id, granted);
    check(granted, "priority search admitted on the reserve");
    id = shape_new(0, 1);
    admit(id, granted);
    check(!granted, "normal request refused with a priority entry held");
    id = prio_new(0, 0);
    admit(id, granted);
    check(granted, "second priority search admitted on the reserve");
    idle(80);
    id = prio_new(0, 0);
    admit(id, granted);
    check(!granted, "third priority search refused, reserve spent");
    check(stat_entries == 5'(packer_pkg::NORMAL_CAP), "14 normal entries in the buffer");
    send_budget = -1;
    hold_limit = 8'd12;
    idle(300);
    check(stat_charge == 8'd0 && stat_entries == '0, "reserve test drains");
    id = prio_new(0, 0);
    admit(id, granted);
    check(granted, "reserve back once the priority commands left the pins");
    idle(40);
    check_all_done("priority reserve", first, req_count);
  endtask

  // Normal charge at its lowered limit, then two priority searches whose commands leave at once: a third within
  // the 75 cycles of the first token is refused, and admitted once a token is back.
  task automatic prio_rate_test();
    int id;
    int first;
    bit granted;
    longint start;
    first = req_count;
    admit_limit = 8'd13;
    hold_limit = 8'd20;
    send_budget = -1;
    idle(100);                      // every rate token back
    start = cycle;
    id = prio_new(5, 0);
    admit(id, granted);
    check(granted, "first priority search admitted");
    id = prio_new(5, 1);
    admit(id, granted);
    check(granted, "second priority search admitted");
    idle(30);
    check(pushed == sent && r_lasts[id] == 1, "both priority commands left the pins");
    id = prio_new(0, 0);
    admit(id, granted);
    check(!granted && cycle - start < 75, $sformatf("third priority search refused %0d cycles after the first",
                                                    cycle - start));
    while (cycle - start < 80) idle(1);
    id = prio_new(0, 1);
    admit(id, granted);
    check(granted, "priority search admitted once a rate token is back");
    idle(60);
    check(stat_charge == 8'd0 && stat_entries == '0, "rate test drains");
    check_all_done("priority rate", first, req_count);
  endtask

  // A priority search waiting for a credit is flushed with its link and reported with its slot, ahead of the
  // normal entries of the link, and its reserve, entry and charge come back.
  task automatic prio_flush_test();
    int a1, a2, p1, p2;
    int first;
    bit granted;
    first = req_count;
    admit_limit = 8'd40;
    hold_limit = 8'd255;
    block_credits(packer_pkg::CREDITS);
    first = req_count;
    a1 = shape_new(0, 0);
    p1 = prio_new(1, 0);
    p2 = prio_new(0, 1);
    a2 = shape_new(0, 0);
    admit(a1, granted);
    admit(p1, granted);
    admit(p2, granted);
    admit(a2, granted);
    idle(20);
    check(r_issued[p1] == 0 && r_issued[p2] == 0, "priority searches wait for a credit");
    flush_allow = 2'b00;
    link_down[0] = 1'b1;
    r_flushed[a1] = 1'b1;
    r_flushed[p1] = 1'b1;
    r_flushed[a2] = 1'b1;
    idle(20);
    flush_allow = 2'b11;
    idle(60);
    check(r_reported[p1], "flushed priority search reported");
    check(r_reported[a1] && r_reported[a2], $sformatf("flushed normal requests reported (%0d %0d)", r_reported[a1],
                                                      r_reported[a2]));
    check(!r_reported[p2], "priority search of the other link kept");
    send_budget = -1;
    idle(100);
    check(r_lasts[p2] == 1, "priority search of the other link issued");
    check(stat_charge == 8'd0 && stat_entries == '0, "priority flush releases charge and entries");
    link_down[0] = 1'b0;
    idle(80);
    p1 = prio_new(0, 0);
    admit(p1, granted);
    p2 = prio_new(0, 1);
    admit(p2, granted);
    idle(40);
    check(r_granted[p1] && r_granted[p2] && r_lasts[p1] == 1 && r_lasts[p2] == 1, "reserve free after the flush");
    check_all_done("priority flush", first, req_count);
  endtask

  // Each bit of the voted priority state of one copy (entries, reserve count, rate tokens, admission flags and
  // the round's priority flags of the decision and the window read) is upset for a cycle while priority searches
  // are waiting and flying. The vote must mask it and the other copies must count it.
`ifndef __ICARUS__
  task automatic prio_upset_test();
    int ids [2];
    int first;
    bit granted;
    logic [15:0] count_before;
    first = req_count;
    admit_limit = 8'd40;
    hold_limit = 8'd20;
    send_budget = -1;
    for (int round = 0; round < $bits(packer_pkg::prio_state_t) + $bits(packer_pkg::prio_read_t); round++) begin
      idle(80);
      ids[0] = prio_new(round % 9, round % 2);
      ids[1] = shape_new(round % 9, 0);
      admit(ids[0], granted);
      admit(ids[1], granted);
      idle(round % 7);
      count_before = mismatch_count[0];
      @(negedge clk);
      {prio_upset, pread_upset} = {dut.prio_all[2], dut.pread_all[2]} ^
                                  ($bits(prio_upset) + $bits(pread_upset))'(1) << round;
      force dut.prio_all[2] = prio_upset;
      force dut.pread_all[2] = pread_upset;
      @(negedge clk);
      release dut.prio_all[2];
      release dut.pread_all[2];
      idle(3);
      check(mismatch_count[0] != count_before, $sformatf("priority state bit %0d upset counted", round));
    end
    send_budget = -1;
    idle(200);
    check(stat_charge == 8'd0 && stat_entries == '0 && !out_mismatch, "priority state upsets masked, drains");
    check_all_done("priority upset", first, req_count);
  endtask
`endif

  // CREDIT COUNTER
  // The TCAM-side Gray count must move one bit per cycle at most, even when two credits return together, and
  // must end at the total returned.
  logic       credit_rst = 1'b1;
  logic [1:0] credit_inc = 2'd0;
  logic [2:0] credit_gray;
  logic       credit_mismatch;

  packer_credit u_credit (
    .clk(tcam_clk), .rst(credit_rst), .credit_inc, .sent_gray(credit_gray), .mismatch(credit_mismatch)
  );

  function automatic int bits_set(input logic [2:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]);
  endfunction

  task automatic credit_test();
    int total;
    int steps_bad;
    logic [2:0] last_gray;
    total = 0;
    steps_bad = 0;
    repeat (3) @(negedge tcam_clk);
    credit_rst = 1'b0;
    last_gray = credit_gray;
    for (int k = 0; k < 400; k++) begin
      @(negedge tcam_clk);
      credit_inc = (k % 7 == 3) ? 2'd2 : (k % 3 == 0) ? 2'd1 : 2'd0;
      total += credit_inc;
      if (bits_set(credit_gray ^ last_gray) > 1) steps_bad++;
      last_gray = credit_gray;
    end
    @(negedge tcam_clk);
    credit_inc = 2'd0;
    repeat (20) begin
      @(negedge tcam_clk);
      if (bits_set(credit_gray ^ last_gray) > 1) steps_bad++;
      last_gray = credit_gray;
    end
    check(steps_bad == 0, $sformatf("credit Gray count changed more than one bit %0d times", steps_bad));
    check(credit_gray == 3'((total % 8) ^ ((total % 8) >> 1)) && !credit_mismatch,
          $sformatf("credit Gray count %0d after %0d credits", credit_gray, total));
  endtask

  // INPUT PARITY
  // A bad-parity admission request is answered with a refusal and counted. A bad-parity pack request is dropped
  // and counted; its charge stays held, so this test runs last.
  task automatic parity_test();
    int id;
    logic [15:0] errors_before;
    errors_before = stat_errors;
    id = shape_new(1, 0);
    @(negedge clk);
    adm_req[0]   = 1'b1;
    adm_lanes[0] = 3'd2;
    adm_write[0] = 1'b0;
    adm_par[0]   = 1'b1;          // even parity over {1, 3'd2, 0} is 0
    @(negedge clk);
    adm_req[0]   = 1'b0;
    adm_lanes[0] = 3'd0;
    adm_par[0]   = 1'b0;
    while (!adm_ack[0]) @(negedge clk);
    check(!adm_grant[0], "bad-parity admission refused");
    idle(4);
    check(stat_errors == errors_before + 16'd1, "bad-parity admission counted");
    @(negedge clk);
    pack_req[1].slot = 9'd77;
    pack_valid[1]    = 1'b1;
    pack_par[1]      = 1'b0;      // even parity over {1, slot 77} is 1
    @(negedge clk);
    pack_req[1]   = '0;
    pack_valid[1] = 1'b0;
    idle(40);
    check(stat_errors == errors_before + 16'd2, "bad-parity pack request counted");
    check(stat_entries == '0 && !cmd_we, "bad-parity pack request dropped");
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("corrupt_last")) corrupt_last = 1'b1;
    if ($test$plusargs("upset_same_bit")) upset_same_bit = 1'b1;
    device_reset();
    check(!cmd_we && adm_ack == 2'b00 && flush_valid == 2'b00, "outputs quiet after reset");

    credit_test();
    placement_sweep();
    hold_test(5);
    hold_test(20);
    hold_test(60);
    charge_test(8, 11);
    charge_test(13, 23);
    charge_test(63, 37);
    device_reset();
    $display("%0t: flush_test", $time);
    flush_test();
    $display("%0t: head_flush_test", $time);
    head_flush_test();
    $display("%0t: write_order_test", $time);
    write_order_test();
    $display("%0t: random_load", $time);
    random_load(400, 5);
    $display("%0t: answer_rate_test", $time);
    answer_rate_test(1, 20);
    answer_rate_test(2, 20);
    answer_rate_test(3, 20);
    answer_rate_test(13, 20);
    answer_rate_test(2, 1);
    answer_rate_test(13, 124);
    if (PRIORITY_CLASS) begin
      $display("%0t: priority tests", $time);
      prio_overtake_test();
      prio_reserve_test();
      prio_rate_test();
      prio_flush_test();
      load_prio = 1'b1;
      random_load(400, 17);
      load_prio = 1'b0;
    end
    $display("%0t: upset_test", $time);
    upset_test();
`ifndef __ICARUS__
    if (PRIORITY_CLASS) prio_upset_test();
`endif
    check(stat_errors == 16'd0, "no parity errors counted");
    parity_test();

    $display("packer: %0d commands, %0d search lanes, %0d requests", commands_seen, search_lanes_seen, req_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
