// UPSETS IN VOTED REGISTERS, SYNCHRONIZERS AND FIFO ENTRIES

`ifdef TB_HAS_FORCE
// CLASSES AND TARGETS
localparam int VC_SPLITTER      = 0;
localparam int VC_STAGE         = 1;
localparam int VC_STORE         = 2;
localparam int VC_FIFO_POINTER  = 3;
localparam int VC_FIFO_SYNC     = 4;
localparam int VC_EPOCH_TX      = 5;
localparam int VC_SMALL_POINTER = 6;
localparam int VC_SMALL_ENTRY   = 7;
localparam int VC_FIFO_ENTRY    = 8;
localparam int VC_TRACKER_STORE = 9;
localparam int VC_TRACKER_CODE  = 10;
localparam int VC_PACKER_STORE  = 11;
localparam int VC_PACKER_CODE   = 12;
localparam int VC_ALLOC_STORE   = 13;
localparam int VC_ALLOC_CODE    = 14;
localparam int VC_TRACKER_COPY  = 15;
localparam int VC_CLASSES       = 16;

localparam int VT_TARGETS = 108;
localparam int SE_AGENTS  = 16;

string vc_name [VC_CLASSES] = '{"splitter", "stage", "store", "fifo_pointer", "fifo_sync", "epoch_tx_down",
                                "small_pointer", "small_entry", "fifo_entry", "tracker_store", "tracker_code",
                                "packer_store", "packer_code", "alloc_store", "alloc_code",
                                "tracker_copy"};

string vt_name [VT_TARGETS];
int    vt_class [VT_TARGETS];
int    vt_bound [VT_TARGETS];          // edges of the target's clock until its three copies agree again

// One flip at a time. It is made at the falling edge of the target's own clock, checked at the next rising
// edge, and then followed until the three copies agree.
int                   vt_go = -1;
int                   vt_check = -1;
int                   vt_watch = -1;
int                   vt_copy;
logic [31:0]          vt_pick;
logic [UP_MASK_W-1:0] vt_expect;
logic [UP_MASK_W-1:0] vt_before;
bit                   vt_seen;
bit                   vt_held;
int                   vt_edges;

`define VT_FLIP(C, F) \
  begin \
    vt_expect = UP_MASK_W'(C.F) ^ (UP_MASK_W'(1) << (vt_pick % $bits(C.F))); \
    C.F <= vt_expect[$bits(C.F)-1:0]; \
  end

`define VT_COPY_IS(C, F) (UP_MASK_W'(C.F) == vt_expect)

`define UPSET_TRIPLE(N, CLASS, NAME, C0, C1, C2, F, VOTED, BOUND) \
  initial begin \
    vt_name[N] = NAME; \
    vt_class[N] = CLASS; \
    vt_bound[N] = BOUND; \
  end \
  always @(negedge C0.clk) begin \
    if (vt_watch == (N)) begin \
      vt_edges++; \
      if (C0.F == C1.F && C1.F == C2.F) begin \
        vt_watch = -1; \
        ->upset_done; \
      end else if (vt_edges >= 64) begin \
        vt_edges = -1; \
        vt_watch = -1; \
        ->upset_done; \
      end \
    end \
    if (vt_go == (N)) begin \
      vt_before = UP_MASK_W'(VOTED); \
      case (vt_copy) \
        0:       `VT_FLIP(C0, F) \
        1:       `VT_FLIP(C1, F) \
        default: `VT_FLIP(C2, F) \
      endcase \
      vt_go = -1; \
      vt_check = N; \
    end \
  end \
  always @(posedge C0.clk) \
    if (vt_check == (N)) begin \
      case (vt_copy) \
        0:       vt_seen = `VT_COPY_IS(C0, F); \
        1:       vt_seen = `VT_COPY_IS(C1, F); \
        default: vt_seen = `VT_COPY_IS(C2, F); \
      endcase \
      vt_held = UP_MASK_W'(VOTED) == vt_before; \
      vt_check = -1; \
      vt_edges = 0; \
      vt_watch = N; \
    end

`define UPSET_VOTED(N, CLASS, NAME, P) \
  `UPSET_TRIPLE(N, CLASS, NAME, P.g_cell[0].u_cell, P.g_cell[1].u_cell, P.g_cell[2].u_cell, q, P.q, 1)

// Both sides of a crossing FIFO and the synchronizer of each pointer copy
`define UPSET_ASYNC_FIFO(N, NAME, P) \
  `UPSET_VOTED(N, VC_FIFO_POINTER, {NAME, "_write_state"}, P.u_write_state) \
  `UPSET_VOTED(N + 1, VC_FIFO_POINTER, {NAME, "_read_state"}, P.u_read_state) \
  `UPSET_TRIPLE(N + 2, VC_FIFO_SYNC, {NAME, "_rptr_sync"}, P.g_sync[0].u_rptr_sync, P.g_sync[1].u_rptr_sync, \
                P.g_sync[2].u_rptr_sync, stage, P.rptr_gray_w, 2) \
  `UPSET_TRIPLE(N + 3, VC_FIFO_SYNC, {NAME, "_wptr_sync"}, P.g_sync[0].u_wptr_sync, P.g_sync[1].u_wptr_sync, \
                P.g_sync[2].u_wptr_sync, stage, P.wptr_gray_r, 2)

`define UPSET_SMALL_POINTERS(N, NAME, P) \
  `UPSET_TRIPLE(N, VC_SMALL_POINTER, {NAME, "_wptr"}, P.g_pointer[0].u_wptr, P.g_pointer[1].u_wptr, \
                P.g_pointer[2].u_wptr, q, P.wptr, 1) \
  `UPSET_TRIPLE(N + 1, VC_SMALL_POINTER, {NAME, "_rptr"}, P.g_pointer[0].u_rptr, P.g_pointer[1].u_rptr, \
                P.g_pointer[2].u_rptr, q, P.rptr, 1) \
  `UPSET_TRIPLE(N + 2, VC_SMALL_POINTER, {NAME, "_full"}, P.g_full[0].u_full, P.g_full[1].u_full, \
                P.g_full[2].u_full, q, P.full, 1)

`define UPSET_SMALL_HEAD(N, NAME, P) \
  `UPSET_TRIPLE(N, VC_SMALL_POINTER, {NAME, "_head"}, P.g_registered.g_out[0].u_head, \
                P.g_registered.g_out[1].u_head, P.g_registered.g_out[2].u_head, q, P.g_registered.out_voted, 1)

// Splitter
`UPSET_VOTED(0, VC_SPLITTER, "splitter_select", u_dut.u_tcam_unit.u_splitter.u_select_state)

// Receive, retire and release stages
`UPSET_VOTED(1, VC_STAGE, "rx_stage_count_a", u_dut.g_link[0].u_req_core.u_rx_stage.u_count)
`UPSET_VOTED(2, VC_STAGE, "rx_stage_count_b", u_dut.g_link[1].u_req_core.u_rx_stage.u_count)
`UPSET_VOTED(3, VC_STAGE, "ret_stage_count_a", u_dut.g_link[0].u_req_core.u_ret_stage.u_count)
`UPSET_VOTED(4, VC_STAGE, "ret_stage_count_b", u_dut.g_link[1].u_req_core.u_ret_stage.u_count)
`UPSET_VOTED(5, VC_STAGE, "rel_stage_count_a", u_dut.g_link[0].u_req_core.u_rel_stage.u_count)
`UPSET_VOTED(6, VC_STAGE, "rel_stage_count_b", u_dut.g_link[1].u_req_core.u_rel_stage.u_count)
`UPSET_VOTED(7, VC_STAGE, "ret_stage_held_a", u_dut.g_link[0].u_req_core.u_ret_stage.g_voted.u_held)
`UPSET_VOTED(8, VC_STAGE, "ret_stage_held_b", u_dut.g_link[1].u_req_core.u_ret_stage.g_voted.u_held)
`UPSET_VOTED(9, VC_STAGE, "rel_stage_held_a", u_dut.g_link[0].u_req_core.u_rel_stage.g_voted.u_held)
`UPSET_VOTED(10, VC_STAGE, "rel_stage_held_b", u_dut.g_link[1].u_req_core.u_rel_stage.g_voted.u_held)

// Result stores and the transmit output buffer's mark flag
`UPSET_VOTED(11, VC_STORE, "store_state_a", u_dut.g_link[0].u_link_tx.u_fabric.u_store_state)
`UPSET_VOTED(12, VC_STORE, "store_state_b", u_dut.g_link[1].u_link_tx.u_fabric.u_store_state)
`UPSET_VOTED(13, VC_STORE, "mark_seen_a", u_dut.g_link[0].u_link_tx.u_fabric.u_mark_seen)
`UPSET_VOTED(14, VC_STORE, "mark_seen_b", u_dut.g_link[1].u_link_tx.u_fabric.u_mark_seen)

// Crossing FIFOs
`UPSET_ASYNC_FIFO(15, "packet_a", u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_ASYNC_FIFO(19, "packet_b", u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_ASYNC_FIFO(23, "imm_a", u_dut.g_link[0].u_req_core.u_imm_fifo)
`UPSET_ASYNC_FIFO(27, "imm_b", u_dut.g_link[1].u_req_core.u_imm_fifo)
`UPSET_ASYNC_FIFO(31, "retire_a", u_dut.g_link[0].u_req_core.u_ret_fifo)
`UPSET_ASYNC_FIFO(35, "retire_b", u_dut.g_link[1].u_req_core.u_ret_fifo)
`UPSET_ASYNC_FIFO(39, "release_a", u_dut.g_link[0].u_req_core.u_rel_fifo)
`UPSET_ASYNC_FIFO(43, "release_b", u_dut.g_link[1].u_req_core.u_rel_fifo)
`UPSET_ASYNC_FIFO(47, "descriptor", u_dut.u_tcam_unit.u_desc_fifo)
`UPSET_ASYNC_FIFO(51, "lane_db", u_dut.u_tcam_unit.u_db_fifo)
`UPSET_ASYNC_FIFO(55, "result_a", u_dut.g_link[0].u_link_tx.u_fabric.u_fifo)
`UPSET_ASYNC_FIFO(59, "result_b", u_dut.g_link[1].u_link_tx.u_fabric.u_fifo)
`UPSET_VOTED(63, VC_FIFO_POINTER, "packet_a_write_stage", u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(64, VC_FIFO_POINTER, "packet_b_write_stage", u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(65, VC_FIFO_POINTER, "result_a_write_stage", u_dut.g_link[0].u_link_tx.u_fabric.u_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(66, VC_FIFO_POINTER, "result_b_write_stage", u_dut.g_link[1].u_link_tx.u_fabric.u_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(67, VC_FIFO_POINTER, "rx_queue_pointers_a", u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_queue_pointers)
`UPSET_VOTED(68, VC_FIFO_POINTER, "rx_queue_pointers_b", u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_queue_pointers)

// Epoch and transmitter-down crossings
`UPSET_VOTED(69, VC_EPOCH_TX, "epoch_gray", u_dut.u_tcam_unit.u_epoch_gray)
`UPSET_TRIPLE(70, VC_EPOCH_TX, "epoch_sync", u_dut.u_tcam_unit.g_sync[0].u_epoch_sync,
              u_dut.u_tcam_unit.g_sync[1].u_epoch_sync, u_dut.u_tcam_unit.g_sync[2].u_epoch_sync, stage,
              u_dut.u_tcam_unit.epoch_gray_tcam, 2)
`UPSET_TRIPLE(71, VC_EPOCH_TX, "tx_down_sync", u_dut.u_tcam_unit.g_sync[0].u_tx_sync,
              u_dut.u_tcam_unit.g_sync[1].u_tx_sync, u_dut.u_tcam_unit.g_sync[2].u_tx_sync, stage,
              u_dut.u_tcam_unit.tx_down, 2)
// The flag leaves the transmit domain, so its vote is judged on the tcam side by the checks at the end
`UPSET_TRIPLE(72, VC_EPOCH_TX, "tx_reset_flag_a", u_dut.g_link[0].u_link_tx.u_fabric.g_flag[0].u_rst_flag,
              u_dut.g_link[0].u_link_tx.u_fabric.g_flag[1].u_rst_flag,
              u_dut.g_link[0].u_link_tx.u_fabric.g_flag[2].u_rst_flag, chain, 1'b0, 3)
`UPSET_TRIPLE(73, VC_EPOCH_TX, "tx_reset_flag_b", u_dut.g_link[1].u_link_tx.u_fabric.g_flag[0].u_rst_flag,
              u_dut.g_link[1].u_link_tx.u_fabric.g_flag[1].u_rst_flag,
              u_dut.g_link[1].u_link_tx.u_fabric.g_flag[2].u_rst_flag, chain, 1'b0, 3)

// Small FIFOs of the TCAM unit
`UPSET_SMALL_POINTERS(74, "skid_a", u_dut.u_tcam_unit.g_release[0].u_skid)
`UPSET_SMALL_POINTERS(77, "skid_b", u_dut.u_tcam_unit.g_release[1].u_skid)
`UPSET_SMALL_POINTERS(80, "completion_a", u_dut.u_tcam_unit.u_splitter.g_cq[0].u_cq)
`UPSET_SMALL_POINTERS(83, "completion_b", u_dut.u_tcam_unit.u_splitter.g_cq[1].u_cq)
`UPSET_SMALL_POINTERS(86, "emitter_a", u_dut.u_tcam_unit.u_splitter.g_emit[0].u_stage)
`UPSET_SMALL_POINTERS(89, "emitter_b", u_dut.u_tcam_unit.u_splitter.g_emit[1].u_stage)
`UPSET_SMALL_HEAD(92, "skid_a", u_dut.u_tcam_unit.g_release[0].u_skid)
`UPSET_SMALL_HEAD(93, "skid_b", u_dut.u_tcam_unit.g_release[1].u_skid)
`UPSET_SMALL_HEAD(94, "completion_a", u_dut.u_tcam_unit.u_splitter.g_cq[0].u_cq)
`UPSET_SMALL_HEAD(95, "completion_b", u_dut.u_tcam_unit.u_splitter.g_cq[1].u_cq)

// Tag tracker copies: the code words at the store heads and the corrected words, loaded every cycle and
// outvoted at the outputs
`define UPSET_TRACKER_COPY(N, NAME, F) \
  `UPSET_TRIPLE(N, VC_TRACKER_COPY, NAME, `P_TRACKER.u_copy0, `P_TRACKER.u_copy1, `P_TRACKER.u_copy2, F, 1'b0, 1)

`UPSET_TRACKER_COPY(96, "tracker_lane_word", lane_word)
`UPSET_TRACKER_COPY(97, "tracker_time_word", time_word)
`UPSET_TRACKER_COPY(98, "tracker_beat_word", beat_word)
`UPSET_TRACKER_COPY(99, "tracker_head_time", head_time)
`UPSET_TRACKER_COPY(100, "tracker_lane_data", d)
`UPSET_TRACKER_COPY(101, "tracker_beat_data", bd)
`UPSET_VOTED(102, VC_FIFO_POINTER, "imm_a_write_stage", u_dut.g_link[0].u_req_core.u_imm_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(103, VC_FIFO_POINTER, "imm_b_write_stage", u_dut.g_link[1].u_req_core.u_imm_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(104, VC_FIFO_POINTER, "retire_a_write_stage", u_dut.g_link[0].u_req_core.u_ret_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(105, VC_FIFO_POINTER, "retire_b_write_stage", u_dut.g_link[1].u_req_core.u_ret_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(106, VC_FIFO_POINTER, "release_a_write_stage", u_dut.g_link[0].u_req_core.u_rel_fifo.g_write_stage.u_write_stage)
`UPSET_VOTED(107, VC_FIFO_POINTER, "release_b_write_stage", u_dut.g_link[1].u_req_core.u_rel_fifo.g_write_stage.u_write_stage)

// FIFO ENTRIES
// The next entry written is upset at the falling edge after its write, before any read can take it, and then
// followed: a read of it while it still holds the upset value is one corrected count of the FIFO's RAM number,
// and a rewrite ends the watch. A small FIFO reads into its codeword register, a crossing FIFO into its RAM
// output register.
string        se_name [SE_AGENTS];
int           se_class [SE_AGENTS];
int           se_number [SE_AGENTS];     // k of RAM_ERRORS
int           se_phase [SE_AGENTS];      // 1 wait for a push, 2 upset the entry just written
int           se_tries [SE_AGENTS];
int           se_addr [SE_AGENTS];
logic [127:0] se_mask [SE_AGENTS];
logic [127:0] se_code [SE_AGENTS];
bit           se_armed [SE_AGENTS];
int           se_found [SE_AGENTS];
int           se_unread [SE_AGENTS];
int           se_upsets [SE_AGENTS];
int           se_missed [SE_AGENTS];     // no write within 300 cycles, so nothing was upset

`define UPSET_ENTRY(N, CLASS, NAME, K, P, WCLK, RCLK, PUSH, WADDR, READ, RADDR) \
  initial begin \
    se_name[N] = NAME; \
    se_class[N] = CLASS; \
    se_number[N] = K; \
    se_phase[N] = 0; \
    se_armed[N] = 0; \
    se_found[N] = 0; \
    se_unread[N] = 0; \
    se_upsets[N] = 0; \
    se_missed[N] = 0; \
  end \
  always @(negedge WCLK) begin \
    if (se_phase[N] == 2) begin \
      se_code[N] = 128'(P.mem[se_addr[N]]) ^ se_mask[N]; \
      P.mem[se_addr[N]] <= P.mem[se_addr[N]] ^ se_mask[N][$bits(P.mem[0])-1:0]; \
      se_armed[N] = 1; \
      se_upsets[N]++; \
      se_phase[N] = 0; \
      ->upset_done; \
    end \
    if (se_phase[N] == 1) begin \
      if (PUSH === 1'b1) begin \
        se_addr[N] = int'(WADDR) % $size(P.mem); \
        se_phase[N] = 2; \
      end else begin \
        se_tries[N]++; \
        if (se_tries[N] > 300) begin \
          se_missed[N]++; \
          se_phase[N] = 0; \
          ->upset_done; \
        end \
      end \
    end \
  end \
  always @(posedge RCLK) \
    if (se_armed[N]) begin \
      if (128'(P.mem[se_addr[N]]) != se_code[N]) begin \
        se_armed[N] = 0; \
        se_unread[N]++; \
      end else if (READ === 1'b1 && int'(RADDR) % $size(P.mem) == se_addr[N]) begin \
        se_armed[N] = 0; \
        se_found[N]++; \
      end \
    end \
  initial se_width[N] = $bits(P.mem[0]);

`define UPSET_SMALL_ENTRY(N, NAME, P) \
  `UPSET_ENTRY(N, VC_SMALL_ENTRY, NAME, 24, P, P.clk, P.clk, P.push, P.wptr, P.load, P.rptr)

`define UPSET_CROSSING_ENTRY(N, NAME, K, P) \
  `UPSET_ENTRY(N, VC_FIFO_ENTRY, NAME, K, P, P.wclk, P.rclk, P.mem_we, P.mem_waddr, P.fetch, P.rs.rptr)

int se_width [SE_AGENTS];

`UPSET_SMALL_ENTRY(0, "skid_a_entry", u_dut.u_tcam_unit.g_release[0].u_skid)
`UPSET_SMALL_ENTRY(1, "skid_b_entry", u_dut.u_tcam_unit.g_release[1].u_skid)
`UPSET_SMALL_ENTRY(2, "completion_a_entry", u_dut.u_tcam_unit.u_splitter.g_cq[0].u_cq)
`UPSET_SMALL_ENTRY(3, "completion_b_entry", u_dut.u_tcam_unit.u_splitter.g_cq[1].u_cq)
`UPSET_CROSSING_ENTRY(4, "packet_a_entry", 7, u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_CROSSING_ENTRY(5, "packet_b_entry", 15, u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_CROSSING_ENTRY(6, "retire_a_entry", 7, u_dut.g_link[0].u_req_core.u_ret_fifo)
`UPSET_CROSSING_ENTRY(7, "retire_b_entry", 15, u_dut.g_link[1].u_req_core.u_ret_fifo)
`UPSET_CROSSING_ENTRY(8, "release_a_entry", 7, u_dut.g_link[0].u_req_core.u_rel_fifo)
`UPSET_CROSSING_ENTRY(9, "release_b_entry", 15, u_dut.g_link[1].u_req_core.u_rel_fifo)
`UPSET_CROSSING_ENTRY(10, "imm_a_entry", 21, u_dut.g_link[0].u_req_core.u_imm_fifo)
`UPSET_CROSSING_ENTRY(11, "imm_b_entry", 21, u_dut.g_link[1].u_req_core.u_imm_fifo)
`UPSET_CROSSING_ENTRY(12, "descriptor_entry", 21, u_dut.u_tcam_unit.u_desc_fifo)
`UPSET_CROSSING_ENTRY(13, "lane_db_entry", 21, u_dut.u_tcam_unit.u_db_fifo)
`UPSET_CROSSING_ENTRY(14, "result_a_entry", 22, u_dut.g_link[0].u_link_tx.u_fabric.u_fifo)
`UPSET_CROSSING_ENTRY(15, "result_b_entry", 23, u_dut.g_link[1].u_link_tx.u_fabric.u_fifo)

// WORDS HELD ONCE
// Slot, context, lane, time and beat data that the packer, the allocators and the tag tracker hold once as
// SECDED code words. One bit of one word is upset, a data bit or a check bit, at one of two moments: at the
// falling edge after the word is written, before any read can take it, or at the falling edge before the
// rising edge that reads it into its decoder or onward. A word that holds one cycle's value is written and
// read in the same cycle, so its two moments are one. A word is upset only while all its fields are valid
// code words, so an upset copied on from another word never meets a second one. The word is then followed:
// a read while it still holds the upset value counts once, and a rewrite ends the watch.
localparam int SW_AGENTS = 96;
localparam int SW_TRIES  = 3000;        // falling edges to wait for the moment

localparam int LY_LANE  = 0;
localparam int LY_TIME  = 1;
localparam int LY_BEAT  = 2;
localparam int LY_SLOT  = 3;
localparam int LY_CTX   = 4;
localparam int LY_ENTRY = 5;            // packer entry: slot, then the four segment databases
localparam int LY_DB4   = 6;            // the four segment databases

string        sw_group [SW_AGENTS];
int           sw_index [SW_AGENTS];
int           sw_class [SW_AGENTS];
int           sw_layout [SW_AGENTS];
bit           sw_one_cycle [SW_AGENTS];
int           sw_phase [SW_AGENTS];         // 1 wait for a write, 2 upset the word just written, 3 wait for a read, 4 placed
int           sw_moment [SW_AGENTS];        // 0 after its write, 1 while it is read
int           sw_kind [SW_AGENTS];          // 0 data bit, 1 check bit
int           sw_tries [SW_AGENTS];
logic [127:0] sw_mask [SW_AGENTS];
logic [127:0] sw_code [SW_AGENTS];
bit           sw_armed [SW_AGENTS];
bit           sw_was_read [SW_AGENTS];
int           sw_arm_moment [SW_AGENTS];
int           sw_placed [SW_AGENTS][2][2];  // by moment and kind
int           sw_read [SW_AGENTS][2];       // read while upset, by moment
int           sw_unread [SW_AGENTS][2];     // rewritten before any read
int           sw_missed [SW_AGENTS][2];     // the moment did not come within SW_TRIES edges
int           sw_busy [SW_AGENTS];          // still upset from the last time after 20 us, so skipped
int           sw_not_landed [SW_AGENTS];

initial begin : word_counts
  for (int w = 0; w < SW_AGENTS; w++) begin
    sw_phase[w] = 0;
    sw_armed[w] = 0;
    sw_busy[w] = 0;
    sw_not_landed[w] = 0;
    for (int m = 0; m < 2; m++) begin
      sw_read[w][m] = 0;
      sw_unread[w][m] = 0;
      sw_missed[w][m] = 0;
      for (int k = 0; k < 2; k++) sw_placed[w][m][k] = 0;
    end
  end
end

function automatic int sw_field_dw(input int layout, input int f);
  case (layout)
    LY_LANE:  return f == 0 ? $bits(tcam_pkg::lane_data_t) : 0;
    LY_TIME:  return f == 0 ? tcam_pkg::TIME_BITS : 0;
    LY_BEAT:  return f == 0 ? $bits(tcam_pkg::beat_data_t) : 0;
    LY_SLOT:  return f == 0 ? kt_pkg::SLOT_BITS : 0;
    LY_CTX:   return f == 0 ? kt_pkg::CONTEXT_BITS : 0;
    LY_ENTRY: return f == 0 ? kt_pkg::SLOT_BITS : f <= 4 ? 6 : 0;
    LY_DB4:   return f <= 3 ? 6 : 0;
    default:  return 0;
  endcase
endfunction

// The testbench's own syndrome, from the code's bit positions: 0 a valid code word, 1 one bit in error,
// 2 more than one
function automatic int sw_classify(input logic [127:0] word, input int off, input int dw);
  int p;
  logic [7:0] syndrome;
  bit overall;
  p = kt_pkg::secded_p(dw);
  syndrome = '0;
  for (int i = 0; i < dw; i++)
    for (int j = 0; j < p; j++)
      if (((kt_pkg::secded_pos(i) >> j) & 1) == 1) syndrome[j] ^= word[off + i];
  for (int j = 0; j < p; j++) syndrome[j] ^= word[off + dw + j];
  overall = 0;
  for (int i = 0; i <= dw + p; i++) overall ^= word[off + i];
  if (syndrome == '0 && !overall) return 0;
  if (overall && int'(syndrome) <= dw + p) return 1;
  return 2;
endfunction

function automatic int sw_word_state(input int layout, input logic [127:0] word);
  int off;
  int worst;
  int s;
  off = 0;
  worst = 0;
  for (int f = 0; f < 5 && sw_field_dw(layout, f) != 0; f++) begin
    s = sw_classify(word, off, sw_field_dw(layout, f));
    if (s > worst) worst = s;
    off += kt_pkg::secded_cw(sw_field_dw(layout, f));
  end
  return worst;
endfunction

function automatic logic [127:0] sw_pick_mask(input int layout, input int kind, input logic [31:0] pick);
  int fields;
  int f;
  int off;
  int dw;
  fields = 0;
  while (fields < 5 && sw_field_dw(layout, fields) != 0) fields++;
  f = int'(pick % 32'(fields));
  off = 0;
  for (int i = 0; i < f; i++) off += kt_pkg::secded_cw(sw_field_dw(layout, i));
  dw = sw_field_dw(layout, f);
  if (kind == 0) return one_bit(off + int'((pick >> 8) % 32'(dw)));
  return one_bit(off + dw + int'((pick >> 8) % 32'(kt_pkg::secded_cw(dw) - dw)));
endfunction

// WRITE is true at a falling edge when the next rising edge writes the word, READ when the next rising
// edge reads it.
`define UPSET_WORD(N, CLASS, GROUP, IDX, LAYOUT, ONE_CYCLE, CLK, W, WRITE, READ) \
  initial begin \
    sw_group[N] = GROUP; \
    sw_index[N] = IDX; \
    sw_class[N] = CLASS; \
    sw_layout[N] = LAYOUT; \
    sw_one_cycle[N] = ONE_CYCLE; \
  end \
  always @(negedge CLK) begin \
    if (sw_phase[N] == 2) begin \
      if (sw_word_state(LAYOUT, 128'(W)) == 0) begin \
        sw_code[N] = 128'(W) ^ sw_mask[N]; \
        W <= sw_code[N][$bits(W)-1:0]; \
        sw_phase[N] = 4; \
      end else sw_phase[N] = 1; \
    end else if (sw_phase[N] == 1 && (WRITE) === 1'b1) begin \
      sw_phase[N] = 2; \
    end else if (sw_phase[N] == 3 && (READ) === 1'b1 && sw_word_state(LAYOUT, 128'(W)) == 0) begin \
      sw_code[N] = 128'(W) ^ sw_mask[N]; \
      W <= sw_code[N][$bits(W)-1:0]; \
      sw_phase[N] = 4; \
    end else if (sw_phase[N] == 1 || sw_phase[N] == 3) begin \
      sw_tries[N]++; \
      if (sw_tries[N] > SW_TRIES) begin \
        sw_missed[N][sw_moment[N]]++; \
        sw_phase[N] = 0; \
        ->upset_done; \
      end \
    end \
  end \
  always @(posedge CLK) begin \
    if (sw_phase[N] == 4) begin \
      sw_phase[N] = 0; \
      if (128'(W) == sw_code[N]) begin \
        sw_placed[N][sw_moment[N]][sw_kind[N]]++; \
        sw_armed[N] = 1; \
        sw_was_read[N] = 0; \
        sw_arm_moment[N] = sw_moment[N]; \
      end else sw_not_landed[N]++; \
      ->upset_done; \
    end \
    if (sw_armed[N]) begin \
      if (128'(W) != sw_code[N]) begin \
        sw_armed[N] = 0; \
        if (!sw_was_read[N]) sw_unread[N][sw_arm_moment[N]]++; \
      end else if ((READ) === 1'b1 && !sw_was_read[N]) begin \
        sw_was_read[N] = 1; \
        sw_read[N][sw_arm_moment[N]]++; \
      end \
    end \
  end

// Tag tracker: lane, time and beat stores, and the beat's code word on its way in. A lane word is read into
// the copies with the decision to retire its lane, a beat word with the decision to take it, and a time word
// in every cycle its lane is at the head, for the lane's age.
for (genvar s = 0; s < 8; s++) begin : g_tracker_words
  `UPSET_WORD(s, VC_TRACKER_STORE, "tracker_lane_store", s, LY_LANE, 0, `P_TRACKER.clk, `P_TRACKER.lane_store[s],
              `P_TRACKER.lane_we && `P_TRACKER.lane_tail == 3'(s),
              `P_TRACKER.u_copy0.write_lane && `P_TRACKER.lane_head == 3'(s))
  `UPSET_WORD(8 + s, VC_TRACKER_STORE, "tracker_time_store", s, LY_TIME, 0, `P_TRACKER.clk, `P_TRACKER.time_store[s],
              `P_TRACKER.lane_we && `P_TRACKER.lane_tail == 3'(s),
              `P_TRACKER.u_copy0.have_e && !`P_TRACKER.u_copy0.write_lane && `P_TRACKER.lane_head == 3'(s))
  `UPSET_WORD(16 + s, VC_TRACKER_STORE, "tracker_beat_store", s, LY_BEAT, 0, `P_TRACKER.clk, `P_TRACKER.beat_store[s],
              `P_TRACKER.beat_we && `P_TRACKER.beat_slot == 3'(s),
              `P_TRACKER.u_copy0.take_beat && `P_TRACKER.u_copy0.write_lane && `P_TRACKER.beat_head == 3'(s))
end
`UPSET_WORD(24, VC_TRACKER_CODE, "tracker_beat_code_taken", 0, LY_BEAT, 1, `P_TRACKER.clk, `P_TRACKER.beat_code_taken,
            1'b0, `P_TRACKER.u_copy0.beat_push)
`UPSET_WORD(25, VC_TRACKER_CODE, "tracker_beat_code_pushed", 0, LY_BEAT, 1, `P_TRACKER.clk, `P_TRACKER.beat_code_pushed,
            1'b0, `P_TRACKER.beat_we)

// Packer: the databases of a pack request and its staged entry, the four entry banks, the head slot store and
// the window's code words. A bank word is read into the window in the first cycle of a round, and a window
// word is decoded by the lanes that pick it in the first cycle of the next round. The head slot is read in
// every cycle and used only by a flush report.
function automatic bit pk_live(input int i);
  int used;
  used = int'(5'(`P_PACKER.state_v.tail - `P_PACKER.state_v.head));
  return ((i - int'(`P_PACKER.state_v.head[3:0])) & 15) < used;
endfunction

function automatic int pk_row(input int b);
  return (int'(`P_PACKER.fetch_v.window_base[3:2]) + (b < int'(`P_PACKER.fetch_v.window_base[1:0]) ? 1 : 0)) & 3;
endfunction

function automatic bit pk_bank_used(input int b);
  return `P_PACKER.bank_used[b];
endfunction

function automatic bit pk_written(input int i, input bit head_store);
  int mask;
  mask = head_store ? 1 : 3;
  if (`P_PACKER.stage_we[0] && int'(`P_PACKER.stage_index[0]) == i) return 1;
  return `P_PACKER.stage_we[1] && int'(`P_PACKER.stage_index[1]) == i &&
         !(`P_PACKER.stage_we[0] && (int'(`P_PACKER.stage_index[0]) & mask) == (i & mask));
endfunction

for (genvar l = 0; l < 2; l++) begin : g_packer_stage
  `UPSET_WORD(26 + l, VC_PACKER_CODE, "packer_db_code", l, LY_DB4, 1, `P_PACKER.clk, `P_PACKER.db_code_q[l],
              1'b0, `P_PACKER.accept[l])
  `UPSET_WORD(28 + l, VC_PACKER_CODE, "packer_stage_code", l, LY_ENTRY, 1, `P_PACKER.clk, `P_PACKER.stage_code[l],
              1'b0, `P_PACKER.stage_we[l])
end
for (genvar i = 0; i < 16; i++) begin : g_packer_bank
  `UPSET_WORD(30 + i, VC_PACKER_STORE, "packer_bank", i, LY_ENTRY, 0, `P_PACKER.clk, `P_PACKER.g_bank[i % 4].mem[i / 4],
              pk_written(i, 0), `P_PACKER.phase_v == 2'd0 && pk_row(i % 4) == i / 4 && pk_live(i))
end
for (genvar r = 0; r < 8; r++) begin : g_packer_head
  `UPSET_WORD(46 + r, VC_PACKER_STORE, "packer_head_even", r, LY_SLOT, 0, `P_PACKER.clk, `P_PACKER.head_even[r],
              pk_written(2 * r, 1), int'(`P_PACKER.state_v.head[3:0]) == 2 * r && pk_live(2 * r))
  `UPSET_WORD(54 + r, VC_PACKER_STORE, "packer_head_odd", r, LY_SLOT, 0, `P_PACKER.clk, `P_PACKER.head_odd[r],
              pk_written(2 * r + 1, 1), int'(`P_PACKER.state_v.head[3:0]) == 2 * r + 1 && pk_live(2 * r + 1))
end
for (genvar b = 0; b < 4; b++) begin : g_packer_window
  `UPSET_WORD(62 + b, VC_PACKER_CODE, "packer_window_code", b, LY_ENTRY, 0, `P_PACKER.clk, `P_PACKER.window_code[b],
              `P_PACKER.phase_v == 2'd0, `P_PACKER.phase_v == 2'd0 && pk_bank_used(b))
end

// Allocators: the slot of an op in RD, RAM, COR and DEC, the admission queue's slots and contexts, the head's
// words, read in the cycle its request leaves, and the slot of the packet whose keys are written.
for (genvar l = 0; l < 2; l++) begin : g_alloc_words
  `UPSET_WORD(66 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_op_slot_rd" : "alloc_b_op_slot_rd", 0, LY_SLOT, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).op_slot[0], 1'b0,
              `P_ALLOC(l).state.rd.valid && `P_ALLOC(l).state.rd.slot_ok && !`P_ALLOC(l).state.rd.release_op)
  `UPSET_WORD(67 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_op_slot_ram" : "alloc_b_op_slot_ram", 1, LY_SLOT, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).op_slot[1], 1'b0,
              `P_ALLOC(l).state.ram.valid && `P_ALLOC(l).state.ram.slot_ok && !`P_ALLOC(l).state.ram.release_op)
  `UPSET_WORD(68 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_op_slot_cor" : "alloc_b_op_slot_cor", 2, LY_SLOT, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).op_slot[2], 1'b0,
              `P_ALLOC(l).state.cor.valid && `P_ALLOC(l).state.cor.slot_ok && !`P_ALLOC(l).state.cor.release_op)
  `UPSET_WORD(69 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_op_slot_dec" : "alloc_b_op_slot_dec", 3, LY_SLOT, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).op_slot[3], 1'b0,
              `P_ALLOC(l).state.dec.valid && `P_ALLOC(l).state.dec.slot_ok && !`P_ALLOC(l).state.dec.release_op)
  for (genvar i = 0; i < 4; i++) begin : g_entry
    `UPSET_WORD(70 + 15 * l + i, VC_ALLOC_STORE, l == 0 ? "alloc_a_entry_slot" : "alloc_b_entry_slot", i, LY_SLOT, 0,
                `P_ALLOC(l).clk, `P_ALLOC(l).entry_slot[i],
                `P_ALLOC(l).comb.adm_push && `P_ALLOC(l).state.adm_wr == 2'(i),
                `P_ALLOC(l).u_copy0.head_done && `P_ALLOC(l).state.adm_rd == 2'(i))
    `UPSET_WORD(74 + 15 * l + i, VC_ALLOC_STORE, l == 0 ? "alloc_a_entry_ctx" : "alloc_b_entry_ctx", i, LY_CTX, 0,
                `P_ALLOC(l).clk, `P_ALLOC(l).entry_ctx[i],
                `P_ALLOC(l).comb.adm_push && `P_ALLOC(l).state.adm_wr == 2'(i),
                `P_ALLOC(l).u_copy0.head_done && `P_ALLOC(l).state.adm_rd == 2'(i))
  end
  `UPSET_WORD(78 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_head_slot" : "alloc_b_head_slot", 0, LY_SLOT, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).head_slot_q, 1'b0,
              `P_ALLOC(l).out.dw_we || (`P_ALLOC(l).out.imm_we && `P_ALLOC(l).out.imm_head))
  `UPSET_WORD(79 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_head_ctx" : "alloc_b_head_ctx", 0, LY_CTX, 1,
              `P_ALLOC(l).clk, `P_ALLOC(l).head_ctx_q, 1'b0,
              `P_ALLOC(l).out.dw_we || (`P_ALLOC(l).out.imm_we && `P_ALLOC(l).out.imm_head))
  `UPSET_WORD(80 + 15 * l, VC_ALLOC_CODE, l == 0 ? "alloc_a_key_slot" : "alloc_b_key_slot", 0, LY_SLOT, 0,
              `P_ALLOC(l).clk, `P_ALLOC(l).key_slot_q, `P_ALLOC(l).out.rx_header, `P_ALLOC(l).out.ks_we)
end

// CORRECTION COUNTS
// Only the packer counts corrected words: once per command whose lanes load a corrected slot or database, in
// the cycle they are loaded, and once per flush report whose head slot was corrected. The allocators count an
// uncorrectable word they use as a dropped word, and the tracker counts neither.
bit          pk_watch = 0;
int          pk_expect_corr;
int          pk_expect_uncorr;
int          pk_expect_head;             // flush reports that read a corrected head word
int          pk_head_state_q;
logic [15:0] pk_corr_start;
logic [15:0] pk_uncorr_start;
logic [15:0] drop_start [2];

always @(posedge `P_PACKER.clk) begin
  int s;
  bit corr;
  bit uncorr;
  corr = 0;
  uncorr = 0;
  if (pk_watch) begin
    // A window word counts whole once a lane takes it, its unused segments too
    if (`P_PACKER.phase_v == 2'd0)
      for (int b = 0; b < 4; b++)
        if (`P_PACKER.bank_used[b]) begin
          s = sw_classify(128'(`P_PACKER.window_slot[b]), 0, kt_pkg::SLOT_BITS);
          corr |= s == 1;
          uncorr |= s == 2;
          for (int seg = 0; seg < 4; seg++) begin
            s = sw_classify(128'(`P_PACKER.window_db[b][seg]), 0, 6);
            corr |= s == 1;
            uncorr |= s == 2;
          end
        end
    if (`P_PACKER.out.flush_valid != 2'b00) begin
      corr |= pk_head_state_q == 1;
      uncorr |= pk_head_state_q == 2;
      if (pk_head_state_q == 1) pk_expect_head++;
    end
    if (corr) pk_expect_corr++;
    if (uncorr) pk_expect_uncorr++;
  end
  pk_head_state_q = sw_classify(128'(`P_PACKER.head_code), 0, kt_pkg::SLOT_BITS);
end

task automatic word_counts_start();
  pk_expect_corr = 0;
  pk_expect_uncorr = 0;
  pk_expect_head = 0;
  pk_corr_start = `P_PACKER_CORR;
  pk_uncorr_start = `P_PACKER_UNCORR;
  drop_start[0] = `P_CORE_EVENTS(0)[core_pkg::EV_DROP];
  drop_start[1] = `P_CORE_EVENTS(1)[core_pkg::EV_DROP];
  pk_watch = 1;
endtask

task automatic word_counts_check(input string what, input bit expect_some);
  int corr;
  int uncorr;
  pk_watch = 0;
  #1000;
  corr = int'(16'(`P_PACKER_CORR - pk_corr_start));
  uncorr = int'(16'(`P_PACKER_UNCORR - pk_uncorr_start));
  $display("%s: packer entry store counts moved by %0d corrected and %0d uncorrectable, expected %0d and %0d", what,
           corr, uncorr, pk_expect_corr, pk_expect_uncorr);
  check(corr == pk_expect_corr && uncorr == 0 && pk_expect_uncorr == 0,
        $sformatf("%s: the packer counted every command that loaded a corrected word once, and nothing uncorrectable",
                  what));
  if (expect_some) check(corr > 0, $sformatf("%s: the packer's corrected count moved (%0d)", what, corr));
  check(`P_CORE_EVENTS(0)[core_pkg::EV_DROP] == drop_start[0] && `P_CORE_EVENTS(1)[core_pkg::EV_DROP] == drop_start[1],
        $sformatf("%s: the allocators counted no uncorrectable word (dropped words A %0d to %0d, B %0d to %0d)", what,
                  drop_start[0], `P_CORE_EVENTS(0)[core_pkg::EV_DROP], drop_start[1],
                  `P_CORE_EVENTS(1)[core_pkg::EV_DROP]));
endtask

task automatic word_upset(input int w, input int moment, input int kind);
  if (sw_armed[w]) begin
    real t0;
    t0 = now_ns();
    while (sw_armed[w] && now_ns() - t0 < 20000.0) #100;
    if (sw_armed[w]) begin
      sw_busy[w]++;
      return;
    end
  end
  sw_mask[w] = sw_pick_mask(sw_layout[w], kind, rnd());
  sw_moment[w] = moment;
  sw_kind[w] = kind;
  sw_tries[w] = 0;
  sw_phase[w] = (moment == 0 && !sw_one_cycle[w]) ? 1 : 3;
  while (sw_phase[w] != 0) @(upset_done);
endtask

function automatic string sw_name(input int w);
  return $sformatf("%s[%0d]", sw_group[w], sw_index[w]);
endfunction

function automatic bit sw_matches(input int w, input string only);
  return only == "" || only == sw_group[w] || only == sw_name(w);
endfunction

function automatic int sw_placed_total(input int w);
  return sw_placed[w][0][0] + sw_placed[w][0][1] + sw_placed[w][1][0] + sw_placed[w][1][1];
endfunction

// Words still upset at the end are closed as read or unread
task automatic word_books_close();
  for (int w = 0; w < SW_AGENTS; w++)
    if (sw_armed[w]) begin
      sw_armed[w] = 0;
      if (!sw_was_read[w]) sw_unread[w][sw_arm_moment[w]]++;
    end
endtask

// One line per store or register, its slots summed
task automatic word_report(input string what, input string only);
  $display("%s: word                      after write data/check  while read data/check  read after/while  unread  missed  busy",
           what);
  for (int w = 0; w < SW_AGENTS; w++) begin
    int sum [12];
    if (w > 0 && sw_group[w] == sw_group[w - 1]) continue;
    for (int k = 0; k < 12; k++) sum[k] = 0;
    for (int v = w; v < SW_AGENTS && sw_group[v] == sw_group[w]; v++) begin
      if (!sw_matches(v, only)) continue;
      sum[0] += sw_placed[v][0][0];
      sum[1] += sw_placed[v][0][1];
      sum[2] += sw_placed[v][1][0];
      sum[3] += sw_placed[v][1][1];
      sum[4] += sw_read[v][0];
      sum[5] += sw_read[v][1];
      sum[6] += sw_unread[v][0] + sw_unread[v][1];
      sum[7] += sw_missed[v][0] + sw_missed[v][1];
      sum[8] += sw_busy[v];
      sum[9]++;
    end
    if (sum[9] == 0) continue;
    $display("  %-24s x%-2d %9d %6d %13d %6d %9d %6d %7d %7d %5d", sw_group[w], sum[9], sum[0], sum[1], sum[2],
             sum[3], sum[4], sum[5], sum[6], sum[7], sum[8]);
  end
endtask

// PER CLASS RESULTS
int vc_upsets [VC_CLASSES];
int vc_not_seen [VC_CLASSES];
int vc_vote_moved [VC_CLASSES];
int vc_over_bound [VC_CLASSES];
int vc_worst [VC_CLASSES];

// A tracker copy's own head time reaches the voted state through the head lane's age, so its upset may give
// that copy one wrong next state, which the state vote masks and counts. Each upset of the class is followed
// until the counts can have moved, and the moves are booked to its register.
int vt_state_votes [VT_TARGETS];       // upsets that moved the tracker's VOTER_MISMATCH counts

initial for (int t = 0; t < VT_TARGETS; t++) vt_state_votes[t] = 0;

task automatic voted_flip(input int t, input int copy);
  int c;
  logic [15:0] tracker0 [3];
  c = vt_class[t];
  for (int k = 0; k < 3; k++) tracker0[k] = u_dut.tracker_mismatch[k];
  vt_pick = rnd();
  vt_copy = copy;
  vt_go = t;
  while (vt_go != -1 || vt_check != -1 || vt_watch != -1) @(upset_done or vt_watch);
  vc_upsets[c]++;
  if (!vt_seen) vc_not_seen[c]++;
  if (!vt_held) begin
    vc_vote_moved[c]++;
    if (vc_vote_moved[c] <= 3) $display("[%0t] %s copy %0d: the voted value moved", $realtime, vt_name[t], copy);
  end
  if (vt_edges < 0 || vt_edges > vt_bound[t]) begin
    vc_over_bound[c]++;
    if (vc_over_bound[c] <= 3)
      $display("[%0t] %s copy %0d: copies apart after %0d edges", $realtime, vt_name[t], copy, vt_edges);
  end
  if (vt_edges < 0) vc_worst[c] = 64;
  else if (vt_edges > vc_worst[c]) vc_worst[c] = vt_edges;
  if (c == VC_TRACKER_COPY) begin
    bit moved;
    #200;
    moved = 0;
    for (int k = 0; k < 3; k++) moved |= u_dut.tracker_mismatch[k] != tracker0[k];
    if (moved) begin
      vt_state_votes[t]++;
      $display("[%0t] %s copy %0d: the tracker's state vote counted a mismatch", $realtime, vt_name[t], copy);
    end
  end
endtask

function automatic int target_class(input int t);
  if (t < VT_TARGETS) return vt_class[t];
  if (t < VT_TARGETS + SE_AGENTS) return se_class[t - VT_TARGETS];
  return sw_class[t - VT_TARGETS - SE_AGENTS];
endfunction

task automatic entry_upset(input int e);
  int upsets0;
  upsets0 = se_upsets[e];
  se_mask[e] = one_bit(int'(rnd() % 32'(se_width[e])));
  se_tries[e] = 0;
  se_phase[e] = 1;
  while (se_phase[e] != 0) @(upset_done);
  if (se_upsets[e] != upsets0) vc_upsets[se_class[e]]++;
endtask

// CAMPAIGN
// One upset at a time at a random point of the reference load. +voted_class and +voted_only narrow the
// targets to one class or one register, and +voted_copy fixes the copy that is flipped.
task automatic voted_campaign(input string what, input int count);
  string only;
  string class_only;
  int copy_only;
  int pool [$];
  int classes [$];
  int class_targets [VC_CLASSES];
  bit ends_only;
  int expect_corr [32];
  real window_t0;
  longint window_results [2];
  int bad_counts;
  logic [31:0] d;
  need_model(what);
  if (!$value$plusargs("voted_only=%s", only)) only = "";
  if (!$value$plusargs("voted_class=%s", class_only)) class_only = "";
  if (!$value$plusargs("voted_copy=%d", copy_only)) copy_only = -1;
  ends_only = $test$plusargs("voted_ends_only");
  for (int c = 0; c < VC_CLASSES; c++) class_targets[c] = 0;
  for (int t = 0; t < VT_TARGETS + SE_AGENTS + SW_AGENTS; t++) begin
    int c;
    bit named;
    c = target_class(t);
    if (t < VT_TARGETS) named = vt_name[t] != "" && (only == "" || vt_name[t] == only);
    else if (t < VT_TARGETS + SE_AGENTS) named = se_name[t - VT_TARGETS] != "" && (only == "" || se_name[t - VT_TARGETS] == only);
    else named = sw_matches(t - VT_TARGETS - SE_AGENTS, only);
    if (named && (class_only == "" || vc_name[c] == class_only)) begin
      pool.push_back(t);
      class_targets[c]++;
    end
  end
  for (int c = 0; c < VC_CLASSES; c++)
    if (class_targets[c] > 0) classes.push_back(c);
  check(classes.size() > 0, $sformatf("%s: targets match voted_only '%s' and voted_class '%s'", what, only,
                                      class_only));
  if (classes.size() == 0) return;
  $display("%s: %0d targets in %0d classes, %0d upsets%s", what, pool.size(), classes.size(), count,
           copy_only >= 0 ? $sformatf(", copy %0d only", copy_only) : "");
  for (int c = 0; c < VC_CLASSES; c++)
    if (class_targets[c] > 0) $display("  %-14s %3d targets", vc_name[c], class_targets[c]);
  // The register-level checks become notes, so that only the results and counters judge a planted fault
  if (ends_only) $display("%s: voted values and recovery reported, not checked", what);
  for (int c = 0; c < VC_CLASSES; c++) begin
    vc_upsets[c] = 0;
    vc_not_seen[c] = 0;
    vc_vote_moved[c] = 0;
    vc_over_bound[c] = 0;
    vc_worst[c] = 0;
  end

  default_lines();
  bring_up(0);
  reg_write(R_ALARM, 32'h7);
  #2000;
  snapshot_counters();
  word_counts_start();
  mark_rates();
  traffic(1);
  run_ns(2000.0);

  window_t0 = now_ns();
  window_results[0] = u_proc_a.results;
  window_results[1] = u_proc_b.results;
  for (int i = 0; i < count; i++) begin
    int t;
    int c;
    int pick;
    #(rnd_range(100.0, 400.0));
    // a class first, then one of its targets, so that a class of one register is upset as often as any
    pick = int'(rnd() % 32'(classes.size()));
    c = classes[pick];
    do begin
      pick = int'(rnd() % 32'(pool.size()));
      t = pool[pick];
    end while (target_class(t) != c);
    if (t < VT_TARGETS) voted_flip(t, copy_only >= 0 ? copy_only : int'(rnd() % 3));
    else if (t < VT_TARGETS + SE_AGENTS) begin
      if (!se_armed[t - VT_TARGETS]) entry_upset(t - VT_TARGETS);
    end else if (!sw_armed[t - VT_TARGETS - SE_AGENTS]) begin
      int w;
      int placed0;
      w = t - VT_TARGETS - SE_AGENTS;
      placed0 = sw_placed_total(w);
      word_upset(w, int'(rnd() % 2), int'(rnd() % 2));
      if (sw_placed_total(w) != placed0) vc_upsets[c]++;
    end
  end
  begin
    real window_us;
    window_us = (now_ns() - window_t0) / 1000.0;
    $display("%s: %0d upsets in %.1f us of traffic, %0d and %0d results on links A and B meanwhile (%.2f and %.2f M/s)",
             what, count, window_us, u_proc_a.results - window_results[0], u_proc_b.results - window_results[1],
             real'(u_proc_a.results - window_results[0]) / window_us,
             real'(u_proc_b.results - window_results[1]) / window_us);
  end
  run_ns(3000.0);
  wind_down();
  #3000;
  for (int e = 0; e < SE_AGENTS; e++)
    if (se_armed[e]) begin
      se_armed[e] = 0;
      se_unread[e]++;
    end
  word_books_close();

  // Results per class
  $display("%s: class           upsets  not landed  voted value moved  over bound  worst edges to agree", what);
  for (int c = 0; c < VC_CLASSES; c++)
    if (c < VC_SMALL_ENTRY || c == VC_TRACKER_COPY)
      $display("  %-14s %8d %11d %18d %11d %21d", vc_name[c], vc_upsets[c], vc_not_seen[c], vc_vote_moved[c],
               vc_over_bound[c], vc_worst[c]);
  for (int k = 0; k < 32; k++) expect_corr[k] = 0;
  for (int e = 0; e < SE_AGENTS; e++) begin
    $display("  %-20s k %2d: %4d upsets, %4d read, %4d rewritten unread, %0d picks found no write", se_name[e],
             se_number[e], se_upsets[e], se_found[e], se_unread[e], se_missed[e]);
    expect_corr[se_number[e]] += se_found[e];
  end
  if (class_targets[VC_TRACKER_STORE] + class_targets[VC_TRACKER_CODE] + class_targets[VC_PACKER_STORE] +
      class_targets[VC_PACKER_CODE] + class_targets[VC_ALLOC_STORE] + class_targets[VC_ALLOC_CODE] > 0) begin
    for (int c = VC_TRACKER_STORE; c < VC_TRACKER_COPY; c++) $display("  %-14s %8d upsets", vc_name[c], vc_upsets[c]);
    word_report(what, only);
  end
  begin
    int not_seen;
    int moved;
    int over;
    not_seen = 0;
    moved = 0;
    over = 0;
    for (int w = 0; w < SW_AGENTS; w++) not_seen += sw_not_landed[w];
    for (int c = 0; c < VC_CLASSES; c++) begin
      not_seen += vc_not_seen[c];
      moved += vc_vote_moved[c];
      over += vc_over_bound[c];
    end
    check(not_seen == 0, $sformatf("%s: every upset landed in the bit it aimed at (%0d did not)", what, not_seen));
    if (ends_only) begin
      $display("%s: %0d upsets moved a voted value, %0d registers stayed apart beyond their bound", what, moved, over);
    end else begin
      check(moved == 0, $sformatf("%s: no upset moved a voted value (%0d did)", what, moved));
      check(over == 0, $sformatf("%s: every register's copies agreed again within its bound (%0d did not)", what,
                                 over));
    end
  end

  // Counters: only the FIFOs' numbers move, each by the corrected reads of its upset entries
  bad_counts = 0;
  for (int k = 0; k < 32; k++) begin
    int corr;
    int uncorr;
    reg_read(16'h0020 + 16'(k), d);
    corr = int'(d[15:0]) - int'(ram_errors_start[k][15:0]);
    uncorr = int'(d[31:16]) - int'(ram_errors_start[k][31:16]);
    if (corr != expect_corr[k] || uncorr != 0) begin
      $display("  RAM_ERRORS %2d moved by %0d corrected and %0d uncorrectable, expected %0d and 0  DIFFERS", k, corr,
               uncorr, expect_corr[k]);
      bad_counts++;
    end else if (expect_corr[k] != 0) begin
      $display("  RAM_ERRORS %2d moved by %0d corrected, as expected", k, corr);
    end
  end
  check(bad_counts == 0, $sformatf("%s: every RAM_ERRORS count moved by exactly the reads of upset FIFO entries (%0d differ)",
                                   what, bad_counts));
  // Only the tracker's counts may move, and only by upsets of a copy's head time
  begin
    int state_votes;
    int elsewhere;
    state_votes = 0;
    elsewhere = 0;
    for (int t = 0; t < VT_TARGETS; t++)
      if (vt_state_votes[t] != 0) begin
        $display("  %-20s %4d upsets counted by the tracker's state vote", vt_name[t], vt_state_votes[t]);
        if (vt_name[t] == "tracker_head_time") state_votes += vt_state_votes[t];
        else elsewhere += vt_state_votes[t];
      end
    check(elsewhere == 0, $sformatf("%s: no tracker copy register but the head time reached the state vote (%0d upsets did)",
                                    what, elsewhere));
    bad_counts = 0;
    for (int u = 0; u < 8; u++)
      for (int c = 0; c < 3; c++) begin
        reg_read(16'h0040 + 16'(4 * u + c), d);
        if (d[15:0] != mismatch_start[u][c] && !(u == 3 && state_votes + elsewhere > 0)) bad_counts++;
      end
    check(bad_counts == 0, $sformatf("%s: no VOTER_MISMATCH count moved but the tracker's after an upset of its head time (%0d did)",
                                     what, bad_counts));
    word_counts_check(what, 0);
    reg_read(R_ALARM, d);
    check(d[2:0] == {1'b0, state_votes + elsewhere > 0, 1'b0},
          $sformatf("%s: ALARM %b, voter bit %s", what, d[2:0], state_votes + elsewhere > 0 ? "set" : "clear"));
  end
  final_checks();
endtask

// SWEEP OF THE WORDS HELD ONCE
// Every word is upset in every pass, after its write and while it is read, in a data bit and in a check bit,
// in an order drawn afresh for each pass, at the reference load. +voted_only narrows the words to one store
// or one word.
task automatic word_sweep(input string what, input int passes);
  string only;
  int jobs [$];
  int words;
  int missing;
  int never_read;
  int not_landed;
  int busy;
  int group_unread;
  real window_t0;
  longint window_results [2];
  logic [31:0] d;
  need_model(what);
  if (!$value$plusargs("voted_only=%s", only)) only = "";
  words = 0;
  for (int w = 0; w < SW_AGENTS; w++) if (sw_matches(w, only)) words++;
  check(words > 0, $sformatf("%s: words match voted_only '%s'", what, only));
  if (words == 0) return;
  $display("%s: %0d words, %0d passes of %0d upsets", what, words, passes, 4 * words);

  default_lines();
  bring_up(0);
  reg_write(R_ALARM, 32'h7);
  #2000;
  snapshot_counters();
  word_counts_start();
  mark_rates();
  traffic(1);
  run_ns(2000.0);

  window_t0 = now_ns();
  window_results[0] = u_proc_a.results;
  window_results[1] = u_proc_b.results;
  for (int p = 0; p < passes; p++) begin
    jobs.delete();
    for (int w = 0; w < SW_AGENTS; w++)
      if (sw_matches(w, only))
        for (int j = 0; j < 4; j++) jobs.push_back(4 * w + j);
    for (int i = jobs.size() - 1; i > 0; i--) begin
      int k;
      int swap;
      k = int'(rnd() % 32'(i + 1));
      swap = jobs[i];
      jobs[i] = jobs[k];
      jobs[k] = swap;
    end
    foreach (jobs[i]) begin
      #(rnd_range(50.0, 250.0));
      word_upset(jobs[i] / 4, (jobs[i] / 2) % 2, jobs[i] % 2);
    end
  end
  begin
    real window_us;
    window_us = (now_ns() - window_t0) / 1000.0;
    $display("%s: %0d upsets in %.1f us of traffic, %0d and %0d results on links A and B meanwhile (%.2f and %.2f M/s)",
             what, 4 * words * passes, window_us, u_proc_a.results - window_results[0],
             u_proc_b.results - window_results[1], real'(u_proc_a.results - window_results[0]) / window_us,
             real'(u_proc_b.results - window_results[1]) / window_us);
  end
  run_ns(3000.0);
  wind_down();
  #3000;
  word_books_close();

  word_report(what, only);
  missing = 0;
  never_read = 0;
  group_unread = 0;
  not_landed = 0;
  busy = 0;
  for (int w = 0; w < SW_AGENTS; w++) begin
    if (!sw_matches(w, only)) continue;
    not_landed += sw_not_landed[w];
    busy += sw_busy[w];
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 2; k++)
        if (sw_placed[w][m][k] == 0) begin
          missing++;
          if (missing <= 10)
            $display("  %s: no upset placed %s in a %s bit", sw_name(w), m == 0 ? "after its write" : "while it is read",
                     k == 0 ? "data" : "check");
        end
      if (sw_read[w][m] == 0)
        $display("  note: %s: no upset placed %s was read before the word was written again", sw_name(w),
                 m == 0 ? "after its write" : "while it is read");
    end
    if (sw_read[w][0] + sw_read[w][1] == 0) never_read++;
    if (w == 0 || sw_group[w] != sw_group[w - 1])
      for (int m = 0; m < 2; m++) begin
        int found;
        int placed;
        found = 0;
        placed = 0;
        for (int v = w; v < SW_AGENTS && sw_group[v] == sw_group[w]; v++)
          if (sw_matches(v, only)) begin
            found += sw_read[v][m];
            placed += sw_placed[v][m][0] + sw_placed[v][m][1];
          end
        if (placed > 0 && found == 0) begin
          group_unread++;
          $display("  %s: no upset placed %s was read", sw_group[w], m == 0 ? "after its write" : "while it is read");
        end
      end
  end
  check(not_landed == 0, $sformatf("%s: every upset landed in the bit it aimed at (%0d did not)", what, not_landed));
  check(missing == 0 && busy == 0,
        $sformatf("%s: every word took an upset at both moments in a data bit and a check bit (%0d missing, %0d skipped busy)",
                  what, missing, busy));
  check(never_read == 0, $sformatf("%s: an upset of every word was read (%0d words never)", what, never_read));
  check(group_unread == 0, $sformatf("%s: at each moment an upset of every store or register was read (%0d never)", what,
                                     group_unread));

  // Counters
  word_counts_check(what, 1);
  begin
    int bad;
    bad = 0;
    for (int k = 0; k < 32; k++) begin
      reg_read(16'h0020 + 16'(k), d);
      if (d != ram_errors_start[k]) bad++;
    end
    check(bad == 0, $sformatf("%s: no RAM_ERRORS count moved (%0d did)", what, bad));
    bad = 0;
    for (int u = 0; u < 8; u++)
      for (int c = 0; c < 3; c++) begin
        reg_read(16'h0040 + 16'(4 * u + c), d);
        if (d[15:0] != mismatch_start[u][c]) bad++;
      end
    check(bad == 0, $sformatf("%s: no VOTER_MISMATCH count moved (%0d did)", what, bad));
  end
  reg_read(R_ALARM, d);
  check(d[2:0] == 3'b000, $sformatf("%s: ALARM clear (%b)", what, d[2:0]));
  final_checks();
endtask

// HEAD SLOTS AT A LINK LOSS
// The packer's head slot words are used only by the flush report of an entry that a link loss removes before
// any of its segments is issued, which the reference load never makes. So at the reference load one link
// loses its framing, and as its link-up flag falls every live head word takes one upset, in a data or a check
// bit. The flush reports then read them, and the packer must count each corrected one.
bit pk_head_go = 0;
int pk_head_upsets = 0;
int pk_head_data = 0;

always @(negedge `P_PACKER.clk)
  if (pk_head_go) begin
    for (int i = 0; i < 16; i++)
      if (pk_live(i)) begin
        logic [127:0] word;
        logic [127:0] mask;
        int kind;
        word = i % 2 == 1 ? 128'(`P_PACKER.head_odd[i / 2]) : 128'(`P_PACKER.head_even[i / 2]);
        kind = int'(rnd() % 2);
        mask = sw_pick_mask(LY_SLOT, kind, rnd());
        if (sw_word_state(LY_SLOT, word) == 0) begin
          if (i % 2 == 1) `P_PACKER.head_odd[i / 2] <= `P_PACKER.head_odd[i / 2] ^ mask[packer_pkg::SLOT_CODE_W-1:0];
          else            `P_PACKER.head_even[i / 2] <= `P_PACKER.head_even[i / 2] ^ mask[packer_pkg::SLOT_CODE_W-1:0];
          pk_head_upsets++;
          if (kind == 0) pk_head_data++;
        end
      end
    pk_head_go = 0;
    ->upset_done;
  end

// Requests sent while a link is down are never answered and hold their contexts in the reference model, so
// after about sixteen losses no context is left for new traffic. The full test stops at twelve, and every loss
// must find live head words to upset.
task automatic word_flush(input string what, input int rounds);
  int upsets0;
  int empty_rounds;
  logic [31:0] d;
  need_model(what);
  default_lines();
  bring_up(0);
  reg_write(R_ALARM, 32'h7);
  #2000;
  snapshot_counters();
  word_counts_start();
  mark_rates();
  traffic(1);
  run_ns(4000.0);
  empty_rounds = 0;
  for (int r = 0; r < rounds; r++) begin
    int l;
    l = r % 2;
    upsets0 = pk_head_upsets;
    framing_loss(l);
    wait (`P_LINK_UP(l) !== 1'b1);
    pk_head_go = 1;
    while (pk_head_go) @(upset_done);
    $display("[%0t] %s: %0d live head words upset as link %0d went down", $realtime, what, pk_head_upsets - upsets0, l);
    if (pk_head_upsets == upsets0) empty_rounds++;
    link_back(l);
    run_ns(rnd_range(3000.0, 6000.0));
  end
  wind_down();
  #3000;
  $display("%s: %0d head words upset (%0d in data bits) in %0d link losses, %0d flush reports read a corrected word",
           what, pk_head_upsets, pk_head_data, rounds, pk_expect_head);
  check(pk_expect_head > 0, $sformatf("%s: a flush report read an upset head word (%0d did)", what, pk_expect_head));
  check(empty_rounds == 0, $sformatf("%s: every link loss found live head words to upset (%0d found none)", what,
                                     empty_rounds));
  word_counts_check(what, 1);
  reg_read(R_ALARM, d);
  check(d[0] == 1'b0, $sformatf("%s: ALARM uncorrectable bit clear (%b)", what, d[2:0]));
  final_checks();
endtask
`endif

// TESTS
`ifdef TB_HAS_FORCE
`TB_TEST("voted_upsets_short", voted_campaign("voted upsets", 540))
`TB_TEST("voted_upsets_full", voted_campaign("voted upsets", 5400))
`TB_TEST("word_upsets_short", word_sweep("word upsets", 1))
`TB_TEST("word_upsets_full", word_sweep("word upsets", 8))
`TB_TEST("word_upsets_flush", word_flush("head word upsets", 4))
`TB_TEST("word_upsets_flush_full", word_flush("head word upsets", 12))
`endif
