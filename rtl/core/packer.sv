// Triplicated packer control with its output voters, entry store and statistics.
module packer
  import kt_pkg::*;
  import packer_pkg::*;
#(
  parameter bit PRIORITY_CLASS = 1'b0
) (
  input  logic                       clk,             // core_clk
  input  logic                       arst,            // device reset

  // LINK LOSS AND CREDITS, one per copy of the source unit
  input  logic [1:0]                 link_down_copy [3],   // asynchronous level per link
  input  logic [2:0]                 sent_gray_copy [3],   // tcam_clk Gray count of commands whose beat 0 left

  // SETTINGS, one per copy of the register port
  input  logic [7:0]                 hold_limit_copy [3],  // core cycles
  input  logic [7:0]                 admit_limit_copy [3], // command slots

  // ADMISSION, per link, one per allocator copy
  input  logic [1:0]                 adm_req_copy [3],
  input  logic [1:0][2:0]            adm_lanes_copy [3],
  input  logic [1:0]                 adm_write_copy [3],
  input  logic [1:0]                 adm_par_copy [3],
  output logic [1:0]                 adm_ack_copy [3],
  output logic [1:0]                 adm_grant_copy [3],

  // PACK REQUESTS, per link, one per allocator copy
  input  logic [1:0]                 pack_valid_copy [3],
  input  pack_req_t [1:0]            pack_req_copy [3],
  input  logic [1:0]                 pack_par_copy [3],
  input  logic [1:0][23:0]           pack_db,              // segment databases {db3, db2, db1, db0}

  // REMOVED UNISSUED REQUESTS, per link
  output logic [1:0]                 flush_valid_copy [3],
  output logic [SLOT_BITS-1:0]       flush_slot_copy [3],
  input  logic [1:0]                 flush_ready_copy [3],

  // COMMAND DESCRIPTORS
  output logic                       cmd_we,
  output cmd_desc_t                  cmd_desc,
  output logic [3:0][5:0]            cmd_db,               // database of each lane
  output logic                       cmd_par,

  // STATISTICS
  output logic [31:0]                stat_commands,
  output logic [31:0]                stat_lanes,
  output logic [15:0]                stat_busy,
  output logic [15:0]                stat_errors,
  output logic [AW:0]                stat_entries,
  output logic [7:0]                 stat_charge,
  output logic [15:0]                store_corr_count,     // corrected entry store reads
  output logic [15:0]                store_uncorr_count,   // uncorrectable entry store reads
  output logic [15:0]                mismatch_count [3],
  output logic                       out_mismatch
);

  wire logic [2:0]        rst_all;
  wire status_t [2:0]     status_all;
  wire state_t [2:0]      state_all;
  wire flags_t [2:0]      flags_all;
  wire window_read_t [2:0] read_all;
  wire prio_state_t [2:0] prio_all;
  wire prio_read_t [2:0]  pread_all;
  wire copy_out_t [2:0]   out_all;
  wire fetch_t [2:0]      fetch_all;
  copy_out_t         out;

  // COPIES

  (* keep_hierarchy *)
  packer_copy #(.PRIORITY_CLASS(PRIORITY_CLASS)) u_copy0 (
    .clk, .arst, .rst_own(rst_all[0]), .rst_all, .status_own(status_all[0]), .status_all,
    .state_own(state_all[0]), .state_all, .flags_own(flags_all[0]), .flags_all,
    .read_own(read_all[0]), .read_all, .prio_own(prio_all[0]), .prio_all, .pread_own(pread_all[0]), .pread_all,
    .mismatch_count(mismatch_count[0]),
    .link_down(link_down_copy[0]), .sent_gray(sent_gray_copy[0]),
    .pack_valid_copy, .pack_req_copy, .pack_par_copy,
    .adm_req_copy, .adm_lanes_copy, .adm_write_copy, .adm_par_copy, .flush_ready_copy,
    .hold_limit_copy, .admit_limit_copy, .out(out_all[0]), .fetch(fetch_all[0])
  );

  (* keep_hierarchy *)
  packer_copy #(.PRIORITY_CLASS(PRIORITY_CLASS)) u_copy1 (
    .clk, .arst, .rst_own(rst_all[1]), .rst_all, .status_own(status_all[1]), .status_all,
    .state_own(state_all[1]), .state_all, .flags_own(flags_all[1]), .flags_all,
    .read_own(read_all[1]), .read_all, .prio_own(prio_all[1]), .prio_all, .pread_own(pread_all[1]), .pread_all,
    .mismatch_count(mismatch_count[1]),
    .link_down(link_down_copy[1]), .sent_gray(sent_gray_copy[1]),
    .pack_valid_copy, .pack_req_copy, .pack_par_copy,
    .adm_req_copy, .adm_lanes_copy, .adm_write_copy, .adm_par_copy, .flush_ready_copy,
    .hold_limit_copy, .admit_limit_copy, .out(out_all[1]), .fetch(fetch_all[1])
  );

  (* keep_hierarchy *)
  packer_copy #(.PRIORITY_CLASS(PRIORITY_CLASS)) u_copy2 (
    .clk, .arst, .rst_own(rst_all[2]), .rst_all, .status_own(status_all[2]), .status_all,
    .state_own(state_all[2]), .state_all, .flags_own(flags_all[2]), .flags_all,
    .read_own(read_all[2]), .read_all, .prio_own(prio_all[2]), .prio_all, .pread_own(pread_all[2]), .pread_all,
    .mismatch_count(mismatch_count[2]),
    .link_down(link_down_copy[2]), .sent_gray(sent_gray_copy[2]),
    .pack_valid_copy, .pack_req_copy, .pack_par_copy,
    .adm_req_copy, .adm_lanes_copy, .adm_write_copy, .adm_par_copy, .flush_ready_copy,
    .hold_limit_copy, .admit_limit_copy, .out(out_all[2]), .fetch(fetch_all[2])
  );

  // OUTPUTS TO THE ALLOCATORS
  // Each copy's own registers, voted inside every allocator copy
  for (genvar k = 0; k < 3; k++) begin : g_copy_out
    assign adm_ack_copy[k]     = out_all[k].adm_ack;
    assign adm_grant_copy[k]   = out_all[k].adm_grant;
    assign flush_valid_copy[k] = out_all[k].flush_valid;
  end

  // OUTPUT VOTE
  tmr_vote #(.W($bits(copy_out_t))) u_out_vote (
    .a(out_all[0]), .b(out_all[1]), .c(out_all[2]), .y(out), .mismatch(out_mismatch)
  );

  logic rst;

  reset_sync u_reset (.clk, .arst, .rst);

  // ENTRY STORE
  // Slots and databases only go to the output, so they are held once, with SECDED check bits on each field,
  // and corrected where they are read. The store has four banks, entry i in bank i mod 4, so the four
  // consecutive entries of a window are read in one cycle, one from each bank, and the two pack requests of a
  // cycle write two banks. The head's slot has a store of its own, even and odd entries apart.
  /* verilator lint_off UNUSEDSIGNAL */
  state_t        state_v;              // head, tail and phase only
  /* verilator lint_on UNUSEDSIGNAL */
  fetch_t        fetch_v;

  tmr_vote #(.W(STATE_W)) u_state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(state_v), .mismatch()
  );

  tmr_vote #(.W($bits(fetch_t))) u_fetch_vote (
    .a(fetch_all[0]), .b(fetch_all[1]), .c(fetch_all[2]), .y(fetch_v), .mismatch()
  );

  // Pack requests, registered and voted as in each copy. The databases come from the allocator's datapath,
  // which is single, so their check bits are formed before the register.
  typedef struct packed {
    logic [1:0]      valid;
    pack_req_t [1:0] req;
    logic [1:0]      par;
  } pack_in_t;

  pack_in_t                      pack_cq [3];
  pack_in_t                      pack_v;
  logic [1:0][3:0][DB_CODE_W-1:0] db_code;
  logic [1:0][3:0][DB_CODE_W-1:0] db_code_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst) pack_cq[k] <= '0;
      else     pack_cq[k] <= {pack_valid_copy[k], pack_req_copy[k], pack_par_copy[k]};
    end
    db_code_q <= db_code;
  end

  tmr_vote #(.W($bits(pack_in_t))) u_pack_vote (
    .a(pack_cq[0]), .b(pack_cq[1]), .c(pack_cq[2]), .y(pack_v), .mismatch()
  );

  for (genvar l = 0; l < 2; l++) begin : g_db_enc
    for (genvar s = 0; s < 4; s++) begin : g_seg
      secded_enc #(.DW(6)) u_enc (.data(pack_db[l][6*s +: 6]), .code(db_code[l][s]));
    end
  end

  // Writes go where the copies put the request: link A at the voted tail, link B after it when both enter.
  // They are staged for a cycle, which keeps the parity check off the write ports. An entry is read two cycles
  // after it arrives at the earliest, so the staged write is always in the store first.
  logic [1:0]                    accept;
  entry_code_t [1:0]             arrival_code;
  logic [1:0][AW-1:0]            write_index;
  logic [1:0]                    stage_we;
  logic [1:0][AW-1:0]            stage_index;
  entry_code_t [1:0]             stage_code;

  logic [1:0]                    arrive_prio;

  for (genvar l = 0; l < 2; l++) begin : g_arrival
    logic ok;
    assign ok             = pack_v.valid[l] && !(^{pack_v.valid[l], pack_v.req[l], pack_v.par[l]});
    assign arrive_prio[l] = PRIORITY_CLASS && ok && pack_v.req[l].prio;
    assign accept[l]      = ok && !arrive_prio[l];
    secded_enc #(.DW(SLOT_BITS)) u_slot_enc (.data(pack_v.req[l].slot), .code(arrival_code[l].slot));
    assign arrival_code[l].db = db_code_q[l];
  end

  assign write_index[0] = state_v.tail[AW-1:0];
  assign write_index[1] = state_v.tail[AW-1:0] + AW'(accept[0]);

  // The write enables and entries steer every later read, so they are held in three cells and voted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][2+2*AW-1:0] stage_cells;
  logic [2:0][1:0]        rotate_cells;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_reg #(.W(2 + 2*AW)) u_stage_reg (
    .clk, .rst, .d({accept, write_index}), .q({stage_we, stage_index}), .cells(stage_cells)
  );

  always_ff @(posedge clk) stage_code <= arrival_code;

  // PRIORITY ENTRY STORE
  // Two entries, written at the free entry that the copies give the arrival, as they do, link A first
  entry_code_t       prio_code [2];
  /* verilator lint_off UNUSEDSIGNAL */
  prio_entry_t       prio_v0, prio_v1;   // separate words, whose fields Icarus can select
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]        prio_index;         // unused without the priority class
  logic [1:0]        prio_we;
  logic [1:0]        prio_stage_we;
  logic [1:0]        prio_stage_index;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  prio_state_t                      prio_state_v;   // the entries only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*$bits(prio_entry_t)-1:0] prio_bits;

  if (PRIORITY_CLASS) begin : g_prio_state_vote
    tmr_vote #(.W($bits(prio_state_t))) u_prio_state_vote (
      .a(prio_all[0]), .b(prio_all[1]), .c(prio_all[2]), .y(prio_state_v), .mismatch()
    );
  end else begin : g_no_prio_state_vote
    assign prio_state_v = '0;
  end

  assign prio_bits     = prio_state_v.prio;
  assign prio_v0       = prio_bits[$bits(prio_entry_t)-1:0];
  assign prio_v1       = prio_bits[2*$bits(prio_entry_t)-1:$bits(prio_entry_t)];
  assign prio_index[0] = prio_v0.valid;
  assign prio_index[1] = arrive_prio[0] ? !prio_index[0] : prio_v0.valid;
  assign prio_we       = arrive_prio;

  if (PRIORITY_CLASS) begin : g_prio_store
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0][3:0] prio_cells;
    /* verilator lint_on UNUSEDSIGNAL */

    tmr_reg #(.W(4)) u_prio_stage_reg (
      .clk, .rst, .d({prio_we, prio_index}), .q({prio_stage_we, prio_stage_index}), .cells(prio_cells)
    );

    always_ff @(posedge clk) begin
      for (int e = 0; e < 2; e++) begin
        if (prio_stage_we[0] && prio_stage_index[0] == 1'(e))      prio_code[e] <= stage_code[0];
        else if (prio_stage_we[1] && prio_stage_index[1] == 1'(e)) prio_code[e] <= stage_code[1];
      end
    end

    initial begin
      prio_code[0] = '0;
      prio_code[1] = '0;
    end
  end else begin : g_no_prio_store
    assign prio_stage_we    = 2'b00;
    assign prio_stage_index = 2'b00;
    assign prio_code[0]     = '0;
    assign prio_code[1]     = '0;
  end

  logic [SLOT_CODE_W-1:0]     head_even [DEPTH/2];
  logic [SLOT_CODE_W-1:0]     head_odd  [DEPTH/2];
  logic [3:0][AW-3:0]         bank_raddr;
  logic [3:0][$bits(entry_code_t)-1:0] bank_rdata;

  // Each bank is a distributed RAM with one write and one read port
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [$bits(entry_code_t)-1:0] mem [DEPTH/4];
    logic                           we;
    logic                           from_b;
    logic [AW-3:0]                  waddr;

    assign from_b = !(stage_we[0] && stage_index[0][1:0] == 2'(b));
    assign we     = !from_b || (stage_we[1] && stage_index[1][1:0] == 2'(b));
    assign waddr  = from_b ? stage_index[1][AW-1:2] : stage_index[0][AW-1:2];

    always_ff @(posedge clk) begin
      if (we) mem[waddr] <= from_b ? stage_code[1] : stage_code[0];
    end

    assign bank_rdata[b] = mem[bank_raddr[b]];

    initial for (int i = 0; i < DEPTH/4; i++) mem[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (stage_we[0] && !stage_index[0][0])      head_even[stage_index[0][AW-1:1]] <= stage_code[0].slot;
    else if (stage_we[1] && !stage_index[1][0]) head_even[stage_index[1][AW-1:1]] <= stage_code[1].slot;
    if (stage_we[0] && stage_index[0][0])       head_odd[stage_index[0][AW-1:1]]  <= stage_code[0].slot;
    else if (stage_we[1] && stage_index[1][0])  head_odd[stage_index[1][AW-1:1]]  <= stage_code[1].slot;
  end

  // WINDOW READ, first cycle of a round
  // Each bank gives its entry of the window the copies take in this cycle. The codewords are kept for the
  // round, until the copies gather that window's command.
  logic [1:0]    phase_v;
  logic [3:0][$bits(entry_code_t)-1:0] window_code;
  logic [1:0]    window_rotate;

  assign phase_v = state_v.phase;

  for (genvar b = 0; b < 4; b++) begin : g_bank_read
    assign bank_raddr[b] = fetch_v.window_base[AW-1:2] + (AW-2)'(b < int'(fetch_v.window_base[1:0]));
  end

  // In a priority round the first window entry comes from the priority store, in the bank before the first
  // normal entry
  always_ff @(posedge clk) begin
    if (phase_v == 2'd0) begin
      for (int b = 0; b < 4; b++)
        window_code[b] <= (PRIORITY_CLASS && fetch_v.prio && fetch_v.window_base[1:0] == 2'(b)) ?
                          prio_code[fetch_v.prio_sel] : bank_rdata[b];
    end
  end

  tmr_reg #(.W(2)) u_rotate_reg (
    .clk, .rst(1'b0), .d(phase_v == 2'd0 ? fetch_v.window_base[1:0] : window_rotate), .q(window_rotate),
    .cells(rotate_cells)
  );

  // WINDOW CORRECTION
  // The window words are decoded from their registers while the copies form the lane picks, which leaves only
  // the vote and the selection between the picks and the lane register
  logic [3:0][SLOT_CODE_W-1:0]    window_slot;
  logic [3:0][3:0][DB_CODE_W-1:0] window_db;
  logic [3:0][SLOT_BITS-1:0]      slot_data;
  logic [3:0][3:0][5:0]           db_data;
  logic [3:0]                     slot_corr, slot_uncorr;
  logic [3:0][3:0]                db_corr, db_uncorr;

  for (genvar b = 0; b < 4; b++) begin : g_window_dec
    assign {window_db[b], window_slot[b]} = window_code[b];

    secded_dec #(.DW(SLOT_BITS)) u_slot_dec (
      .code(window_slot[b]), .data(slot_data[b]), .corrected(slot_corr[b]), .uncorrectable(slot_uncorr[b])
    );

    for (genvar s = 0; s < 4; s++) begin : g_seg
      secded_dec #(.DW(6)) u_db_dec (
        .code(window_db[b][s]), .data(db_data[b][s]), .corrected(db_corr[b][s]),
        .uncorrectable(db_uncorr[b][s])
      );
    end
  end

  // LANE DATA, in the cycle the copies gather the command
  // Each lane takes the corrected slot and database of its window entry into a register of three cells
  logic [3:0][3:0]             pick_entry;        // plain copies, which Icarus can index
  logic [3:0][1:0]             pick_db_seg;
  logic                        pick_write;
  logic [3:0][3:0]             lane_bank;         // one-hot bank of each lane
  logic [3:0][SLOT_BITS-1:0]   lane_slot_next;
  logic [3:0][5:0]             lane_db_next;
  logic [3:0][SLOT_BITS-1:0]   lane_slot;
  logic [3:0][5:0]             lane_db;

  assign {pick_entry, pick_db_seg, pick_write} = fetch_v.pick;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_select
    logic [3:0]           entry_hot;
    logic [1:0]           db_seg;
    logic [3:0]           bank_hot;
    logic [3:0][5:0]      bank_db;
    logic [SLOT_BITS-1:0] slot_word;
    logic [5:0]           db_word;

    assign entry_hot = pick_entry[lane];
    assign db_seg    = pick_db_seg[lane];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [3:0][5:0] segments;
      logic [1:0]      offset;           // window entry held in this bank
      assign segments    = db_data[b];
      assign offset      = 2'(b) - window_rotate;
      assign bank_hot[b] = entry_hot[offset];
      assign bank_db[b]  = segments[db_seg];
    end

    always_comb begin
      slot_word = '0;
      db_word   = '0;
      for (int b = 0; b < 4; b++) begin
        if (bank_hot[b]) begin
          slot_word = slot_word | slot_data[b];
          if (!pick_write) db_word = db_word | bank_db[b];
        end
      end
    end

    assign lane_bank[lane]      = bank_hot;
    assign lane_slot_next[lane] = slot_word;
    assign lane_db_next[lane]   = db_word;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][4*(SLOT_BITS+6)-1:0] lane_cells;      // the cells are voted here
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_reg #(.W(4*(SLOT_BITS+6))) u_lane_reg (
    .clk, .rst(1'b0), .d(phase_v == 2'd0 ? {lane_slot_next, lane_db_next} : {lane_slot, lane_db}),
    .q({lane_slot, lane_db}), .cells(lane_cells)
  );

  // HEAD SLOT
  // Read every cycle at the voted head into a register of three cells, one for each allocator copy, in the
  // same cycle as each copy reads its head entry
  logic [SLOT_CODE_W-1:0] head_code;
  logic [SLOT_BITS-1:0]   head_slot_next;
  logic                   head_corr;
  logic                   head_uncorr;
  logic                   head_corr_q;
  logic                   head_uncorr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]   head_slot;          // each allocator copy takes its own cell
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][SLOT_BITS-1:0] head_cells;

  // A flushed priority entry has the report ahead of the head
  logic prio_report;
  logic prio_report_index;

  assign prio_report       = PRIORITY_CLASS && ((prio_v0.valid && prio_v0.flushed) || (prio_v1.valid && prio_v1.flushed));
  assign prio_report_index = !(prio_v0.valid && prio_v0.flushed);
  /* verilator lint_off UNUSEDSIGNAL */
  entry_code_t prio_report_code;         // the slot only
  /* verilator lint_on UNUSEDSIGNAL */

  assign prio_report_code = prio_code[prio_report_index];
  assign head_code = prio_report ? prio_report_code.slot :
                     state_v.head[0] ? head_odd[state_v.head[AW-1:1]] : head_even[state_v.head[AW-1:1]];

  secded_dec #(.DW(SLOT_BITS)) u_head_dec (
    .code(head_code), .data(head_slot_next), .corrected(head_corr), .uncorrectable(head_uncorr)
  );

  tmr_reg #(.W(SLOT_BITS)) u_head_reg (
    .clk, .rst(1'b0), .d(head_slot_next), .q(head_slot), .cells(head_cells)
  );

  for (genvar k = 0; k < 3; k++) begin : g_flush_slot
    assign flush_slot_copy[k] = head_cells[k];
  end

  // COMMAND DESCRIPTORS
  logic            ctrl_is_write;
  logic [3:0]      ctrl_lane_valid;
  logic [1:0]      ctrl_pairs;
  logic [3:0][3:0] ctrl_lane;             // {link, seg, last} of each lane

  assign {ctrl_is_write, ctrl_lane_valid, ctrl_pairs, ctrl_lane} = out.cmd_ctrl;

  assign cmd_desc = {ctrl_is_write, ctrl_lane_valid, ctrl_pairs,
                     ctrl_lane[3][3], lane_slot[3], ctrl_lane[3][2:0],
                     ctrl_lane[2][3], lane_slot[2], ctrl_lane[2][2:0],
                     ctrl_lane[1][3], lane_slot[1], ctrl_lane[1][2:0],
                     ctrl_lane[0][3], lane_slot[0], ctrl_lane[0][2:0]};

  assign cmd_we  = out.cmd_we;
  assign cmd_db  = lane_db;
  assign cmd_par = ^{cmd_we, cmd_db, cmd_desc};

  // STORE ERROR COUNTS
  // A window word counts once, when a command takes a lane from it. The head is read every cycle, so its
  // reads count only when the copies report that entry flushed, a cycle later.
  logic [3:0] bank_used;
  logic       any_corr;
  logic       any_uncorr;

  logic [3:0] db_corr_any;
  logic [3:0] db_uncorr_any;

  assign bank_used = lane_bank[0] | lane_bank[1] | lane_bank[2] | lane_bank[3];

  for (genvar b = 0; b < 4; b++) begin : g_bank_errors
    assign db_corr_any[b]   = db_corr[b] != 4'd0;
    assign db_uncorr_any[b] = db_uncorr[b] != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_corr      <= 1'b0;
      any_uncorr    <= 1'b0;
      head_corr_q   <= 1'b0;
      head_uncorr_q <= 1'b0;
    end else begin
      head_corr_q   <= head_corr;
      head_uncorr_q <= head_uncorr;
      any_corr      <= (phase_v == 2'd0 && (bank_used & (slot_corr | db_corr_any)) != 4'd0) ||
                       (out.flush_valid != 2'b00 && head_corr_q);
      any_uncorr    <= (phase_v == 2'd0 && (bank_used & (slot_uncorr | db_uncorr_any)) != 4'd0) ||
                       (out.flush_valid != 2'b00 && head_uncorr_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_corr_count   <= '0;
      store_uncorr_count <= '0;
    end else begin
      if (any_corr && store_corr_count != 16'hFFFF)     store_corr_count   <= store_corr_count + 16'd1;
      if (any_uncorr && store_uncorr_count != 16'hFFFF) store_uncorr_count <= store_uncorr_count + 16'd1;
    end
  end

  // STATISTICS
  // Counters for the register port only, so they are kept once, after the vote.
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_commands <= '0;
      stat_lanes    <= '0;
      stat_busy     <= '0;
      stat_errors   <= '0;
      stat_entries  <= '0;
      stat_charge   <= '0;
    end else begin
      if (out.cmd_we) begin
        stat_commands <= stat_commands + 32'd1;
        if (!out.cmd_ctrl.is_write)
          stat_lanes <= stat_lanes + 32'(out.cmd_ctrl.lane_valid[0]) + 32'(out.cmd_ctrl.lane_valid[1])
                                   + 32'(out.cmd_ctrl.lane_valid[2]) + 32'(out.cmd_ctrl.lane_valid[3]);
      end
      // Both links can be refused in one cycle
      if ((out.adm_ack & ~out.adm_grant) == 2'b11 && stat_busy < 16'hFFFE) stat_busy <= stat_busy + 16'd2;
      else if ((out.adm_ack & ~out.adm_grant) != 2'b00 && stat_busy != 16'hFFFF) stat_busy <= stat_busy + 16'd1;
      if ((out.pack_error || out.adm_error) && stat_errors != 16'hFFFF) stat_errors <= stat_errors + 16'd1;
      stat_entries <= out.entries;
      stat_charge  <= out.charge;
    end
  end

  // Zero as after configuration
  initial begin
    db_code_q    = '0;
    stage_code   = '0;
    window_code  = '0;
    for (int k = 0; k < 3; k++) pack_cq[k] = '0;
    for (int i = 0; i < DEPTH/2; i++) begin
      head_even[i] = '0;
      head_odd[i]  = '0;
    end
  end

endmodule
