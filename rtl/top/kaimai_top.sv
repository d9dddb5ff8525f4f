// Search co-processor top level: pins, clocks, links, packer, TCAM port and register port.
module kaimai_top
  import kt_pkg::*;
#(
  parameter bit SED_BLOCK      = 1'b1,   // soft error detection block in the netlist
  parameter bit PRIORITY_CLASS = 1'b0    // priority searches on header bit 29
)
(
  input  logic        ref_clk,
  input  logic        rst_n,

  input  logic        lka_rx_clk,
  input  logic        lka_rx_frm,
  input  logic [7:0]  lka_rx_d,
  output logic        lka_tx_clk,
  output logic        lka_tx_frm,
  output logic [4:0]  lka_tx_d,

  input  logic        lkb_rx_clk,
  input  logic        lkb_rx_frm,
  input  logic [7:0]  lkb_rx_d,
  output logic        lkb_tx_clk,
  output logic        lkb_tx_frm,
  output logic [4:0]  lkb_tx_d,

  output logic [71:0] tcam_cmd,
  output logic        tcam_first,
  output logic        tcam_valid,
  output logic [2:0]  tcam_par,
  output logic        tcam_rst_n,
  output logic        tcam_clk,
  input  logic [39:0] tcam_rsp,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alarm
);

  // CLOCKS AND RESETS
  logic core_clk;
  logic tcam_core_clk;
  logic tcam_fwd_clk;
  logic tcam_cap_clk;
  logic [1:0] tx_pll_clk;
  logic device_arst;
  logic [1:0] tx_arst;
  logic core_rst;
  logic tcam_rst;
  logic [1:0] tx_pll_lock;

  clock_reset u_clocks (
    .ref_clk(ref_clk), .rst_n(rst_n),
    .core_clk(core_clk), .tcam_clk(tcam_core_clk), .tcam_fwd_clk(tcam_fwd_clk), .tcam_cap_clk(tcam_cap_clk),
    .tx_a_pll_clk(tx_pll_clk[0]), .tx_b_pll_clk(tx_pll_clk[1]),
    .device_arst(device_arst), .tx_a_arst(tx_arst[0]), .tx_b_arst(tx_arst[1]),
    .core_rst(core_rst), .tcam_rst(tcam_rst),
    .pll_c_lock(), .pll_l_lock(tx_pll_lock[0]), .pll_r_lock(tx_pll_lock[1])
  );

  // LINK PADS AS ARRAYS
  logic [1:0]      pad_rx_clk;
  logic [1:0]      pad_rx_frm;
  logic [1:0][7:0] pad_rx_d;
  logic [1:0]      pad_tx_clk;
  logic [1:0]      pad_tx_frm;
  logic [1:0][4:0] pad_tx_d;

  assign pad_rx_clk = {lkb_rx_clk, lka_rx_clk};
  assign pad_rx_frm = {lkb_rx_frm, lka_rx_frm};
  assign pad_rx_d   = {lkb_rx_d, lka_rx_d};
  assign {lkb_tx_clk, lka_tx_clk} = pad_tx_clk;
  assign {lkb_tx_frm, lka_tx_frm} = pad_tx_frm;
  assign {lkb_tx_d, lka_tx_d}     = pad_tx_d;

  // REGISTER PORT SIGNALS
  logic             tcam_reset_reg;
  logic [1:0]       link_enable;
  logic [1:0]       link_enable_copy [3];
  logic [7:0]       hold_limit_copy [3];
  logic [5:0]       admit_limit_copy [3];
  logic [23:0]      scrub_interval_copy [3];
  logic [6:0]       tcam_latency_unused;
  logic [10:0]      tcam_timeout;
  logic [23:0]      scrub_interval;
  logic [3:0]       alarm_event;
  logic [1:0]       profile_we;
  logic [3:0]       profile_waddr;
  logic [28:0]      profile_wdata;
  logic [1:0]       profile_re;
  logic [3:0]       profile_raddr;
  logic [1:0][28:0] profile_rdata;
  logic [1:0]       profile_rvalid;
  logic [6:0][31:0]      device_status;
  logic [1:0][7:0][31:0] link_status;
  logic [31:0][31:0]     ram_errors;
  logic [7:0][2:0][15:0] voter_mismatch;

  // PER-LINK SIGNALS
  // The key store and descriptor RAM read ports are registered after the block RAM, so the command builder
  // must wait the same three tcam cycles for them.
  localparam int KEY_READ_LATENCY = 3;

  logic [1:0]                 rx_reset_request;
  logic [1:0]                 rx_eclk_stop;
  logic [1:0]                 rx_div_reset;
  logic [1:0]                 rx_gearbox_reset;
  logic [1:0]                 tx_eclk_stop;
  logic [1:0]                 tx_div_reset;
  logic [1:0]                 tx_gearbox_reset;
  logic [1:0]                 tx_hold;
  logic [1:0]                 rx_in_reset;
  logic [1:0]                 rx_alive;
  logic [1:0]                 rx_locked;
  logic [1:0]                 rx_lost;
  logic [1:0][2:0]            rx_state;
  logic [1:0][2:0]            rx_state_core;
  logic [1:0]                 rx_re;
  logic [1:0][63:0]           rx_data;
  logic [1:0]                 rx_empty;
  logic [1:0]                 rx_rerr;
  logic [1:0]                 fifo_flush;
  logic [1:0][15:0]           crc_errors;
  logic [1:0][15:0]           framing_errors;
  logic [1:0][15:0]           dropped_packets;
  logic [1:0][2:0][15:0]      rx_fsm_mismatch;
  logic [1:0][2:0][15:0]      rx_fsm_mismatch_core;
  logic [1:0]                 rx_locked_core;
  logic [1:0]                 tx_lock_core;
  logic [1:0]                 link_up;
  logic [1:0][EPOCH_BITS-1:0] epoch;
  logic [1:0]                 link_flush;
  logic                       link_down_all [2][3];   // [link][copy], from each link manager copy
  logic [1:0][2:0]            mgr_state;
  logic [1:0][2:0][15:0]      mgr_mismatch;

  // Transfers between the allocators and the packer, [link][copy] from each source copy's own register
  logic                       adm_req_all [2][3];
  logic [2:0]                 adm_lanes_all [2][3];
  logic                       adm_write_all [2][3];
  logic                       adm_par_all [2][3];
  logic                       pack_valid_all [2][3];
  pack_req_t                  pack_req_all [2][3];
  logic                       pack_par_all [2][3];
  logic                       flush_ready_all [2][3];
  logic [1:0][23:0]           pack_db;
  logic [1:0]                 adm_ack_copy [3];         // from each packer copy
  logic [1:0]                 adm_grant_copy [3];
  logic [1:0]                 flush_valid_copy [3];
  logic [SLOT_BITS-1:0]       flush_slot_copy [3];
  logic [1:0][COUNT_BITS-1:0] freed_count;
  logic [1:0]                 freed_parity;
  logic [1:0][15:0]           credit_parity_errors;
  logic [1:0][2:0][15:0]      credit_mismatch;

  logic [1:0]                 ks_re;
  logic [1:0][10:0]           ks_raddr;
  logic [1:0][79:0]           ks_rdata;
  logic [1:0]                 ks_runcorr;
  desc_t [1:0]                dr_rdata;
  logic [1:0]                 dr_re;
  logic [1:0][8:0]            dr_raddr;
  logic [1:0]                 dr_runcorr;
  logic [1:0]                 dr_rlost;
  logic [1:0]                 imm_re;
  immediate_t [1:0]           imm_rdata;
  logic [1:0]                 imm_empty;
  logic [1:0]                 imm_rerr;
  logic [1:0]                 ret_we;
  logic [11:0]                ret_ctx;
  logic [1:0]                 ret_full;
  logic [1:0]                 rel_we;
  logic [1:0][8:0]            rel_slot;
  logic [1:0]                 rel_full;
  logic [1:0][5:0][15:0]      core_ram_corr;
  logic [1:0][5:0][15:0]      core_ram_uncorr;
  logic [1:0][2:0][15:0]      alloc_mismatch;
  logic [1:0][7:0][15:0]      alloc_events;

  logic [1:0][2:0]            tx_in_reset;
  logic [1:0]                 tx_alive;
  logic [1:0]                 res_we;
  logic [1:0][41:0]           res_wdata;
  logic [1:0]                 res_wcommit;
  logic [1:0][11:0]           res_wlevel;
  logic [1:0]                 res_full;
  logic [1:0]                 res_w_flush;
  logic [1:0][15:0]           tx_fifo_errors;
  logic [1:0][15:0]           tx_credit_errors;
  logic [1:0][15:0]           store_corr;
  logic [1:0][15:0]           store_uncorr;
  logic [1:0]                 packet_corr;
  logic [1:0]                 packet_uncorr;
  logic [1:0][1:0]            ret_rel_corr;
  logic [1:0][1:0]            ret_rel_uncorr;
  logic [1:0]                 imm_corr;
  logic [1:0]                 imm_uncorr;
  logic [1:0][15:0]           core_fifo_corr;
  logic [1:0][15:0]           core_fifo_uncorr;
  logic [1:0][15:0]           cross_corr;
  logic [1:0][15:0]           cross_uncorr;
  logic [23:0]                scrub_interval_tcam;

  for (genvar l = 0; l < 2; l++) begin : g_link

    // RECEIVER AND LINK MANAGER
    logic       mgr_enable_copy [3];
    logic       mgr_reset_copy [3];
    logic       mgr_up_copy [3];
    logic       mgr_down_copy [3];
    logic       mgr_flush_copy [3];
    logic [2:0] mgr_epoch_copy [3];
    logic       mgr_parity_copy [3];

    for (genvar k = 0; k < 3; k++) begin : g_enable
      assign mgr_enable_copy[k] = link_enable_copy[k][l];
    end

    link_rx u_link_rx (
      .pad_clk(pad_rx_clk[l]), .pad_frm(pad_rx_frm[l]), .pad_d(pad_rx_d[l]),
      .dev_arst(device_arst), .link_arst(rx_reset_request[l]), .link_arst_copy(mgr_reset_copy),
      .eclk_stop(rx_eclk_stop[l]), .div_reset(rx_div_reset[l]), .gearbox_reset(rx_gearbox_reset[l]),
      .rx_clk(), .rx_in_reset(rx_in_reset[l]), .rx_alive(rx_alive[l]), .rx_locked(rx_locked[l]),
      .rx_lost(rx_lost[l]), .rx_state(rx_state[l]), .rx_tap(),
      .core_clk(core_clk), .core_rst(core_rst),
      .fifo_re(rx_re[l]), .fifo_rdata(rx_data[l]), .fifo_empty(rx_empty[l]), .fifo_rerr(rx_rerr[l]),
      .fifo_corr(packet_corr[l]), .fifo_uncorr(packet_uncorr[l]), .fifo_flush(fifo_flush[l]),
      .crc_errors(crc_errors[l]), .framing_errors(framing_errors[l]), .dropped_packets(dropped_packets[l]),
      .fsm_mismatches(rx_fsm_mismatch[l])
    );

    link_mgr u_link_mgr (
      .clk(core_clk), .arst(device_arst), .enable_copy(mgr_enable_copy),
      .rx_in_reset(rx_in_reset[l]), .rx_alive(rx_alive[l]), .rx_locked(rx_locked[l]), .rx_lost(rx_lost[l]),
      .rx_reset_request(rx_reset_request[l]), .rx_reset_request_copy(mgr_reset_copy),
      .rx_eclk_stop(rx_eclk_stop[l]), .rx_div_reset(rx_div_reset[l]),
      .rx_gearbox_reset(rx_gearbox_reset[l]), .tx_pll_lock(tx_pll_lock[l]), .tx_alive(tx_alive[l]),
      .tx_eclk_stop(tx_eclk_stop[l]),
      .tx_div_reset(tx_div_reset[l]), .tx_gearbox_reset(tx_gearbox_reset[l]), .tx_hold(tx_hold[l]),
      .fifo_flush(fifo_flush[l]),
      .link_up(link_up[l]), .epoch(epoch[l]), .link_flush(),
      .link_up_copy(mgr_up_copy), .link_down_copy(mgr_down_copy), .link_flush_copy(mgr_flush_copy),
      .epoch_copy(mgr_epoch_copy), .status_parity_copy(mgr_parity_copy),
      .state(mgr_state[l]), .mismatches(mgr_mismatch[l])
    );

    // The request core's datapath is single and takes the voted flush
    /* verilator lint_off UNUSEDSIGNAL */
    logic mgr_flush_mismatch;
    /* verilator lint_on UNUSEDSIGNAL */

    tmr_vote #(.W(1)) u_flush_vote (
      .a(mgr_flush_copy[0]), .b(mgr_flush_copy[1]), .c(mgr_flush_copy[2]), .y(link_flush[l]),
      .mismatch(mgr_flush_mismatch)
    );

    for (genvar k = 0; k < 3; k++) begin : g_down
      assign link_down_all[l][k] = mgr_down_copy[k];
    end

    cdc_static #(.W(3)) u_rx_state_sync (.dst_clk(core_clk), .src_bus(rx_state[l]), .dst_bus(rx_state_core[l]));
    sync_2ff u_rx_locked_sync (.clk(core_clk), .d(rx_locked[l]), .q(rx_locked_core[l]));

    // The receiver brings its FSM mismatch counts into the core domain itself
    assign rx_fsm_mismatch_core[l] = rx_fsm_mismatch[l];

    // PARSER, CONTEXT ALLOCATOR, KEY STORE
    logic [15:0] link_ram_corr   [6];
    logic [15:0] link_ram_uncorr [6];
    logic [15:0] link_mismatch   [3];
    logic [15:0] link_events     [8];

    // ALLOCATOR TRANSFERS
    // Each copy of the source unit drives one input of every sink copy, which votes the three. The answer and
    // flush parities are formed from the packer copy's own registers, as the allocator's checks expect them.
    core_pkg::link_status_t alloc_status_copy [3];
    logic                   alloc_ack_copy [3];
    logic                   alloc_grant_copy [3];
    logic                   alloc_ack_par_copy [3];
    logic                   alloc_offer_copy [3];
    logic [SLOT_BITS-1:0]   alloc_offer_slot_copy [3];
    logic                   alloc_offer_par_copy [3];
    logic                   alloc_req_copy [3];
    logic [2:0]             alloc_lanes_copy [3];
    logic                   alloc_write_copy [3];
    logic                   alloc_par_copy [3];
    logic                   alloc_pack_valid_copy [3];
    pack_req_t              alloc_pack_req_copy [3];
    logic                   alloc_pack_par_copy [3];
    logic                   alloc_ready_copy [3];
    logic [15:0]            alloc_events_copy [3];
    logic                   alloc_events_par_copy [3];

    for (genvar k = 0; k < 3; k++) begin : g_alloc_copy
      assign alloc_status_copy[k]     = {mgr_flush_copy[k], mgr_up_copy[k], mgr_epoch_copy[k], mgr_parity_copy[k]};
      assign alloc_ack_copy[k]        = adm_ack_copy[k][l];
      assign alloc_grant_copy[k]      = adm_grant_copy[k][l];
      assign alloc_ack_par_copy[k]    = adm_ack_copy[k][l] ^ adm_grant_copy[k][l];
      assign alloc_offer_copy[k]      = flush_valid_copy[k][l];
      assign alloc_offer_slot_copy[k] = flush_slot_copy[k];
      assign alloc_offer_par_copy[k]  = ^{flush_valid_copy[k][l], flush_slot_copy[k]};

      assign adm_req_all[l][k]     = alloc_req_copy[k];
      assign adm_lanes_all[l][k]   = alloc_lanes_copy[k];
      assign adm_write_all[l][k]   = alloc_write_copy[k];
      assign adm_par_all[l][k]     = alloc_par_copy[k];
      assign pack_valid_all[l][k]  = alloc_pack_valid_copy[k];
      assign pack_req_all[l][k]    = alloc_pack_req_copy[k];
      assign pack_par_all[l][k]    = alloc_pack_par_copy[k];
      assign flush_ready_all[l][k] = alloc_ready_copy[k];
    end

    req_core #(.LINK(1'(l)), .KS_READ_LATENCY(KEY_READ_LATENCY), .DR_READ_LATENCY(KEY_READ_LATENCY),
               .PRIORITY_CLASS(PRIORITY_CLASS)) u_req_core (
      .core_clk(core_clk), .core_arst(device_arst), .core_rst(core_rst),
      .tcam_clk(tcam_core_clk), .tcam_rst(tcam_rst),
      .rx_empty(rx_empty[l]), .rx_data(rx_data[l]), .rx_rerr(rx_rerr[l]), .rx_re(rx_re[l]),
      .epoch(epoch[l]), .link_flush(link_flush[l]), .link_status_copy(alloc_status_copy),
      .adm_req_copy(alloc_req_copy), .adm_lanes_copy(alloc_lanes_copy), .adm_write_copy(alloc_write_copy),
      .adm_par_copy(alloc_par_copy), .adm_ack_copy(alloc_ack_copy), .adm_grant_copy(alloc_grant_copy),
      .adm_ack_par_copy(alloc_ack_par_copy),
      .pack_valid_copy(alloc_pack_valid_copy), .pack_req_copy(alloc_pack_req_copy),
      .pack_par_copy(alloc_pack_par_copy), .pack_db(pack_db[l]),
      .flush_valid_copy(alloc_offer_copy), .flush_slot_copy(alloc_offer_slot_copy),
      .flush_par_copy(alloc_offer_par_copy), .flush_ready_copy(alloc_ready_copy),
      .credit_events_copy(alloc_events_copy), .credit_events_par_copy(alloc_events_par_copy),
      .ks_re(ks_re[l]), .ks_raddr(ks_raddr[l]), .ks_rdata(ks_rdata[l]), .ks_rvalid(), .ks_rcorr(),
      .ks_runcorr(ks_runcorr[l]),
      .dr_re(dr_re[l]), .dr_raddr(dr_raddr[l]), .dr_rdata(dr_rdata[l]), .dr_rvalid(), .dr_rcorr(),
      .dr_runcorr(dr_runcorr[l]), .dr_rlost(dr_rlost[l]),
      .imm_re(imm_re[l]), .imm_rdata(imm_rdata[l]), .imm_empty(imm_empty[l]), .imm_rerr(imm_rerr[l]),
      .imm_corr(imm_corr[l]), .imm_uncorr(imm_uncorr[l]),
      .ret_we(ret_we[l]), .ret_ctx(ret_ctx), .ret_full(ret_full[l]),
      .rel_we(rel_we[l]), .rel_slot(rel_slot[l]), .rel_full(rel_full[l]),
      .prof_we(profile_we[l]), .prof_waddr(profile_waddr), .prof_wdata(profile_t'(profile_wdata)),
      .prof_re(profile_re[l]), .prof_raddr(profile_raddr), .prof_rdata(profile_rdata[l]),
      .prof_rvalid(profile_rvalid[l]),
      .scrub_interval(scrub_interval), .scrub_interval_copy(scrub_interval_copy),
      .ram_corr(link_ram_corr), .ram_uncorr(link_ram_uncorr),
      .mismatch_count(link_mismatch), .event_count(link_events),
      .fifo_corr(ret_rel_corr[l]), .fifo_uncorr(ret_rel_uncorr[l])
    );

    error_count #(.N(3)) u_fifo_errors (
      .clk(core_clk), .rst(core_rst), .corr({ret_rel_corr[l], packet_corr[l]}),
      .uncorr({ret_rel_uncorr[l], packet_uncorr[l]}), .corr_count(core_fifo_corr[l]),
      .uncorr_count(core_fifo_uncorr[l])
    );

    for (genvar k = 0; k < 6; k++) begin : g_ram_count
      assign core_ram_corr[l][k]   = link_ram_corr[k];
      assign core_ram_uncorr[l][k] = link_ram_uncorr[k];
    end
    for (genvar k = 0; k < 3; k++) begin : g_mismatch_count
      assign alloc_mismatch[l][k] = link_mismatch[k];
    end
    for (genvar k = 0; k < 8; k++) begin : g_event_count
      assign alloc_events[l][k] = link_events[k];
    end

    // FREED-SLOT COUNT FOR CREDIT WORDS
    link_credit u_link_credit (
      .clk(core_clk), .arst(device_arst), .events_copy(alloc_events_copy),
      .events_parity_copy(alloc_events_par_copy),
      .freed_count(freed_count[l]), .freed_parity(freed_parity[l]),
      .parity_errors(credit_parity_errors[l]), .mismatches(credit_mismatch[l])
    );

    // TRANSMITTER
    link_tx u_link_tx (
      .tx_eclk_in(tx_pll_clk[l]), .dev_arst(device_arst), .tx_arst(tx_arst[l]),
      .eclk_stop(tx_eclk_stop[l]), .div_reset(tx_div_reset[l]), .gearbox_reset(tx_gearbox_reset[l]),
      .tx_hold(tx_hold[l]),
      .tx_clk(), .tx_in_reset(tx_in_reset[l]), .tx_alive(tx_alive[l]),
      .pad_clk(pad_tx_clk[l]), .pad_frm(pad_tx_frm[l]), .pad_d(pad_tx_d[l]),
      .tcam_clk(tcam_core_clk), .tcam_rst(tcam_rst), .scrub_interval(scrub_interval_tcam),
      .store_corr_count(store_corr[l]), .store_uncorr_count(store_uncorr[l]),
      .res_we(res_we[l]), .res_wdata(res_wdata[l]), .res_wcommit(res_wcommit[l]),
      .res_w_flush(res_w_flush[l]), .res_full(res_full[l]), .res_wlevel(res_wlevel[l]),
      .core_clk(core_clk), .core_rst(core_rst),
      .freed_count(freed_count[l]), .freed_parity(freed_parity[l]),
      .fifo_errors(tx_fifo_errors[l]), .credit_errors(tx_credit_errors[l]),
      .cross_corr_count(cross_corr[l]), .cross_uncorr_count(cross_uncorr[l])
    );

  end

  // PACKER
  cmd_desc_t   cmd_desc;
  logic [23:0] cmd_db;
  logic        cmd_we;
  logic        cmd_par;
  logic        cmd_full_unused;
  logic [2:0]  credit_gray_copy [3];   // each tracker copy's Gray register, synchronized in one packer copy
  logic [31:0] stat_commands;
  logic [31:0] stat_lanes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] stat_busy;            // also counted per link by the allocators
  logic [15:0] stat_errors;
  logic        packer_out_mismatch;  // the per-copy counts raise the alarm instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] packer_mismatch [3];   // unpacked to match the packer's port

  // PACKER TRANSFERS
  // Every input of a packer copy comes from one copy of its source unit and is voted inside the packer copy
  logic [1:0]                 link_down_copy [3];
  logic [7:0]                 admit_limit_wide_copy [3];
  logic [1:0]                 adm_req_copy [3];
  logic [1:0][2:0]            adm_lanes_copy [3];
  logic [1:0]                 adm_write_copy [3];
  logic [1:0]                 adm_par_copy [3];
  logic [1:0]                 pack_valid_copy [3];
  pack_req_t [1:0]            pack_req_copy [3];
  logic [1:0]                 pack_par_copy [3];
  logic [1:0]                 flush_ready_copy [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                packer_store_corr;     // not yet on the register port
  logic [15:0]                packer_store_uncorr;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 3; k++) begin : g_packer_copy
    assign link_down_copy[k]        = {link_down_all[1][k], link_down_all[0][k]};
    assign admit_limit_wide_copy[k] = {2'b00, admit_limit_copy[k]};
    assign adm_req_copy[k]          = {adm_req_all[1][k], adm_req_all[0][k]};
    assign adm_lanes_copy[k]        = {adm_lanes_all[1][k], adm_lanes_all[0][k]};
    assign adm_write_copy[k]        = {adm_write_all[1][k], adm_write_all[0][k]};
    assign adm_par_copy[k]          = {adm_par_all[1][k], adm_par_all[0][k]};
    assign pack_valid_copy[k]       = {pack_valid_all[1][k], pack_valid_all[0][k]};
    assign pack_req_copy[k]         = {pack_req_all[1][k], pack_req_all[0][k]};
    assign pack_par_copy[k]         = {pack_par_all[1][k], pack_par_all[0][k]};
    assign flush_ready_copy[k]      = {flush_ready_all[1][k], flush_ready_all[0][k]};
  end

  packer #(.PRIORITY_CLASS(PRIORITY_CLASS)) u_packer (
    .clk(core_clk), .arst(device_arst),
    .link_down_copy(link_down_copy), .sent_gray_copy(credit_gray_copy),
    .hold_limit_copy(hold_limit_copy), .admit_limit_copy(admit_limit_wide_copy),
    .adm_req_copy(adm_req_copy), .adm_lanes_copy(adm_lanes_copy), .adm_write_copy(adm_write_copy),
    .adm_par_copy(adm_par_copy), .adm_ack_copy(adm_ack_copy), .adm_grant_copy(adm_grant_copy),
    .pack_valid_copy(pack_valid_copy), .pack_req_copy(pack_req_copy), .pack_par_copy(pack_par_copy),
    .pack_db(pack_db), .flush_valid_copy(flush_valid_copy), .flush_slot_copy(flush_slot_copy),
    .flush_ready_copy(flush_ready_copy),
    .cmd_we(cmd_we), .cmd_desc(cmd_desc), .cmd_db(cmd_db), .cmd_par(cmd_par),
    .stat_commands(stat_commands), .stat_lanes(stat_lanes), .stat_busy(stat_busy), .stat_errors(stat_errors),
    .stat_entries(), .stat_charge(), .store_corr_count(packer_store_corr), .store_uncorr_count(packer_store_uncorr),
    .mismatch_count(packer_mismatch), .out_mismatch(packer_out_mismatch)
  );

  // TCAM SIDE: COMMAND BUILDER, TAG TRACKER, RESPONSE BUFFER, RESULT SPLITTER
  logic              tcam_hold;
  logic [10:0]       tcam_timeout_tcam;
  logic [71:0]       unit_cmd;
  logic              unit_first;
  logic              unit_valid;
  logic [2:0]        unit_par;
  logic              unit_rst_n;
  logic [39:0]       rsp_captured;
  logic [15:0]       bad_parity_count;
  logic [15:0]       late_count;
  logic [15:0]       timeout_count;
  logic [15:0]       unexpected_count;
  logic [15:0]       overflow_count;
  logic [1:0][15:0]  result_drop_count;
  logic [15:0]       tcam_input_errors;
  logic [2:0][15:0]  tracker_mismatch;
  logic [4:0][15:0]  tcam_ram_corr;
  logic [4:0][15:0]  tcam_ram_uncorr;
  logic [1:0][15:0]  tcam_fifo_corr;
  logic [1:0][15:0]  tcam_fifo_uncorr;

  cdc_static #(.W(1 + 11 + 24)) u_tcam_config (
    .dst_clk(tcam_core_clk),
    .src_bus({tcam_reset_reg, tcam_timeout, scrub_interval}),
    .dst_bus({tcam_hold, tcam_timeout_tcam, scrub_interval_tcam})
  );

  tcam_unit #(.KS_READ_LATENCY(KEY_READ_LATENCY), .DR_READ_LATENCY(KEY_READ_LATENCY)) u_tcam_unit (
    .tcam_clk(tcam_core_clk), .tcam_arst(device_arst), .tcam_rst(tcam_rst),
    .core_clk(core_clk), .core_rst(core_rst),
    .tcam_hold(tcam_hold), .tcam_timeout({5'd0, tcam_timeout_tcam}), .scrub_interval(scrub_interval_tcam),
    .cmd_we(cmd_we), .cmd_wdata({cmd_par, cmd_db, cmd_desc}), .cmd_full(cmd_full_unused), .credit_gray_copy(credit_gray_copy),
    .epoch_core(epoch),
    .ks_re(ks_re), .ks_raddr(ks_raddr), .ks_rdata(ks_rdata), .ks_runcorr(ks_runcorr),
    .dr_re(dr_re), .dr_raddr(dr_raddr), .dr_rdata(dr_rdata), .dr_runcorr(dr_runcorr), .dr_rlost(dr_rlost),
    .imm_re(imm_re), .imm_rdata(imm_rdata), .imm_empty(imm_empty), .imm_rerr(imm_rerr),
    .imm_corr(imm_corr), .imm_uncorr(imm_uncorr), .ret_we(ret_we), .ret_ctx(ret_ctx), .ret_full(ret_full),
    .rel_we(rel_we), .rel_slot(rel_slot), .rel_full(rel_full),
    .tx_in_reset(tx_in_reset), .res_we(res_we), .res_wdata(res_wdata), .res_wcommit(res_wcommit),
    .res_wlevel(res_wlevel), .res_full(res_full), .res_w_flush(res_w_flush),
    .tcam_cmd(unit_cmd), .tcam_first(unit_first), .tcam_valid(unit_valid), .tcam_par(unit_par),
    .tcam_rst_n(unit_rst_n), .tcam_rsp_cap(rsp_captured),
    .bad_parity_count(bad_parity_count), .late_count(late_count), .timeout_count(timeout_count),
    .unexpected_count(unexpected_count), .overflow_count(overflow_count), .drop_count(result_drop_count),
    .input_error_count(tcam_input_errors), .mismatch_count(tracker_mismatch),
    .ram_corr_count(tcam_ram_corr), .ram_uncorr_count(tcam_ram_uncorr),
    .fifo_corr_count(tcam_fifo_corr), .fifo_uncorr_count(tcam_fifo_uncorr)
  );

  tcam_io u_tcam_io (
    .tcam_clk(tcam_core_clk), .tcam_fwd_clk(tcam_fwd_clk), .tcam_cap_clk(tcam_cap_clk), .tcam_arst(device_arst),
    .cmd(unit_cmd), .first(unit_first), .valid(unit_valid), .par(unit_par), .reset_n(unit_rst_n),
    .response(rsp_captured),
    .pad_cmd(tcam_cmd), .pad_first(tcam_first), .pad_valid(tcam_valid), .pad_par(tcam_par),
    .pad_rst_n(tcam_rst_n), .pad_clk(tcam_clk), .pad_rsp(tcam_rsp)
  );

  // TCAM-SIDE COUNTERS INTO THE CORE DOMAIN
  localparam int TCAM_STATUS_BITS = 16 * (7 + 2 + 3 + 5 + 5 + 4 + 4);
  logic [TCAM_STATUS_BITS-1:0] tcam_status;
  logic [TCAM_STATUS_BITS-1:0] tcam_status_core;
  logic [15:0]      bad_parity_core;
  logic [15:0]      late_core;
  logic [15:0]      timeout_core;
  logic [15:0]      unexpected_core;
  logic [15:0]      overflow_core;
  logic [1:0][15:0] result_drop_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      tcam_input_errors_core;
  logic [15:0]      tcam_spare_core;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][15:0] tracker_mismatch_core;
  logic [4:0][15:0] tcam_ram_corr_core;
  logic [4:0][15:0] tcam_ram_uncorr_core;
  logic [1:0][15:0] store_corr_core;
  logic [1:0][15:0] store_uncorr_core;
  logic [1:0][15:0] tcam_fifo_corr_core;
  logic [1:0][15:0] tcam_fifo_uncorr_core;

  assign tcam_status = {bad_parity_count, late_count, timeout_count, unexpected_count, overflow_count,
                        16'd0, result_drop_count, tcam_input_errors, tracker_mismatch, tcam_ram_corr,
                        tcam_ram_uncorr, store_corr, store_uncorr, tcam_fifo_corr, tcam_fifo_uncorr};

  cdc_snapshot #(.W(TCAM_STATUS_BITS)) u_tcam_status (
    .src_clk(tcam_core_clk), .src_bus(tcam_status), .dst_clk(core_clk), .dst_bus(tcam_status_core)
  );

  assign {bad_parity_core, late_core, timeout_core, unexpected_core, overflow_core, tcam_spare_core,
          result_drop_core, tcam_input_errors_core, tracker_mismatch_core, tcam_ram_corr_core,
          tcam_ram_uncorr_core, store_corr_core, store_uncorr_core, tcam_fifo_corr_core,
          tcam_fifo_uncorr_core} = tcam_status_core;

  // STATUS REGISTERS
  assign device_status[0] = {16'd0, bad_parity_core};
  assign device_status[1] = {16'd0, late_core};
  assign device_status[2] = {16'd0, timeout_core};
  assign device_status[3] = {unexpected_core, overflow_core};
  assign device_status[4] = stat_commands;
  assign device_status[5] = stat_lanes;

  for (genvar l = 0; l < 2; l++) begin : g_status
    assign link_status[l][0] = {4'd0, freed_count[l], 1'b0, mgr_state[l], 1'b0, rx_state_core[l], 1'b0, epoch[l],
                                link_enable[l], tx_lock_core[l], link_up[l], rx_locked_core[l]};
    assign link_status[l][1] = {16'd0, crc_errors[l]};
    assign link_status[l][2] = {16'd0, alloc_events[l][0]};
    assign link_status[l][3] = {16'd0, result_drop_core[l]};
    assign link_status[l][4] = {alloc_events[l][2], alloc_events[l][1]};
    assign link_status[l][5] = {alloc_events[l][7], 16'd0};
    assign link_status[l][6] = {dropped_packets[l], framing_errors[l]};
    assign link_status[l][7] = {tx_credit_errors[l][7:0], tx_fifo_errors[l][7:0], credit_parity_errors[l][7:0],
                                alloc_events[l][3][7:0]};
    for (genvar k = 0; k < 6; k++) begin : g_ram
      assign ram_errors[8 * l + k] = {core_ram_uncorr[l][k], core_ram_corr[l][k]};
    end
    assign ram_errors[8 * l + 6] = {store_uncorr_core[l], store_corr_core[l]};
    assign ram_errors[8 * l + 7] = {core_fifo_uncorr[l], core_fifo_corr[l]};
    assign ram_errors[22 + l]    = {cross_uncorr[l], cross_corr[l]};
  end

  assign ram_errors[16] = {tcam_ram_uncorr_core[4], tcam_ram_corr_core[4]};
  for (genvar b = 0; b < 4; b++) begin : g_bank_errors
    assign ram_errors[17 + b] = {tcam_ram_uncorr_core[b], tcam_ram_corr_core[b]};
  end
  assign ram_errors[21] = {tcam_fifo_uncorr_core[0], tcam_fifo_corr_core[0]};
  assign ram_errors[24] = {tcam_fifo_uncorr_core[1], tcam_fifo_corr_core[1]};
  for (genvar k = 25; k < 32; k++) begin : g_ram_spare
    assign ram_errors[k] = '0;
  end

  for (genvar c = 0; c < 3; c++) begin : g_mismatch
    assign voter_mismatch[0][c] = packer_mismatch[c];
    assign voter_mismatch[1][c] = alloc_mismatch[0][c];
    assign voter_mismatch[2][c] = alloc_mismatch[1][c];
    assign voter_mismatch[3][c] = tracker_mismatch_core[c];
    assign voter_mismatch[4][c] = rx_fsm_mismatch_core[0][c];
    assign voter_mismatch[5][c] = rx_fsm_mismatch_core[1][c];
    assign voter_mismatch[6][c] = mgr_mismatch[0][c];
    assign voter_mismatch[7][c] = mgr_mismatch[1][c];
  end

  // ALARM EVENTS
  logic [31:0][15:0]     uncorr_now;
  logic [31:0][15:0]     uncorr_last;
  logic [7:0][2:0][15:0] mismatch_last;
  logic [1:0][2:0][15:0] credit_last;
  logic                  uncorr_changed;
  logic                  mismatch_changed;

  for (genvar k = 0; k < 32; k++) begin : g_uncorr
    assign uncorr_now[k] = ram_errors[k][31:16];
  end

  sync_2ff #(.W(2)) u_tx_lock_sync (.clk(core_clk), .d(tx_pll_lock), .q(tx_lock_core));

  // The counts come from all over the die, so each count is compared in a register of its own and the flags
  // are gathered a cycle later. The alarm lags a new count by two cycles. A count that an event moved is never
  // zero, since the counts saturate, while the device reset only clears them. A change to zero is therefore no
  // event, however late it reaches the compare (the TCAM side's counts arrive through a snapshot several cycles
  // after the core leaves reset).
  logic [31:0]     uncorr_moved;
  logic [7:0][2:0] mismatch_moved;
  logic [1:0][2:0] credit_moved;

  always_ff @(posedge core_clk) begin
    uncorr_last      <= uncorr_now;
    mismatch_last    <= voter_mismatch;
    credit_last      <= credit_mismatch;
    uncorr_changed   <= |uncorr_moved && !core_rst;
    mismatch_changed <= (|mismatch_moved || |credit_moved) && !core_rst;
  end

  initial begin
    uncorr_last      = '0;
    mismatch_last    = '0;
    credit_last      = '0;
    uncorr_changed   = 1'b0;
    mismatch_changed = 1'b0;
    uncorr_moved     = '0;
    mismatch_moved   = '0;
    credit_moved     = '0;
  end

  for (genvar k = 0; k < 32; k++) begin : g_uncorr_moved
    always_ff @(posedge core_clk) uncorr_moved[k] <= uncorr_now[k] != uncorr_last[k] && uncorr_now[k] != '0;
  end

  for (genvar c = 0; c < 3; c++) begin : g_copy_moved
    for (genvar u = 0; u < 8; u++) begin : g_unit
      always_ff @(posedge core_clk)
        mismatch_moved[u][c] <= voter_mismatch[u][c] != mismatch_last[u][c] && voter_mismatch[u][c] != '0;
    end
    for (genvar l = 0; l < 2; l++) begin : g_link
      always_ff @(posedge core_clk)
        credit_moved[l][c] <= credit_mismatch[l][c] != credit_last[l][c] && credit_mismatch[l][c] != '0;
    end
  end

  // CONFIGURATION CHECK
  // The SED block reads the configuration memory back in a loop and checks its CRC. Its outputs change on the
  // configuration oscillator, so they are synchronized. SEDCLKOUT is left open because nextpnr has no wire for it.
  logic        sed_error;
  logic        sed_done;
  logic        sed_running;
  logic [2:0]  sed_core;       // error, done, in progress
  logic        sed_done_last;
  logic [15:0] sed_passes;

  // nextpnr 0.11.1 writes no configuration for SEDGA, so the image is built with SED_BLOCK = 0 and the pass
  // count then stays at zero
  if (SED_BLOCK) begin : g_sed
    SEDGA #(.SED_CLK_FREQ("62.0"), .CHECKALWAYS("ENABLED"), .DEV_DENSITY("85K")) u_sed (
      .SEDENABLE(1'b1), .SEDSTART(1'b1), .SEDFRCERR(1'b0),
      .SEDERR(sed_error), .SEDDONE(sed_done), .SEDINPROG(sed_running), .SEDCLKOUT()
    );
  end else begin : g_no_sed
    assign sed_error   = 1'b0;
    assign sed_done    = 1'b0;
    assign sed_running = 1'b0;
  end

  sync_2ff #(.W(3)) u_sed_sync (.clk(core_clk), .d({sed_error, sed_done, sed_running}), .q(sed_core));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sed_done_last <= 1'b0;
      sed_passes    <= '0;
    end else begin
      sed_done_last <= sed_core[1];
      if (sed_core[1] && !sed_done_last) sed_passes <= sed_passes + 16'd1;
    end
  end

  assign device_status[6] = {sed_passes, 14'd0, sed_core[0], sed_core[2]};

  // PLL_C lock loss resets the whole device, so only the link PLLs raise the lock alarm
  assign alarm_event = {sed_core[2], !(&tx_lock_core), mismatch_changed, uncorr_changed};

  regport #(.HOLD_LIMIT_RESET(8'd20), .ADMIT_LIMIT_RESET(6'd13)) u_regport (
    .clk(core_clk), .arst(device_arst), .rst(core_rst),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .link_enable_copy(link_enable_copy), .hold_limit_copy(hold_limit_copy), .admit_limit_copy(admit_limit_copy),
    .scrub_interval_copy(scrub_interval_copy),
    .tcam_reset(tcam_reset_reg), .link_enable(link_enable),
    .tcam_latency(tcam_latency_unused), .tcam_timeout(tcam_timeout), .scrub_interval(scrub_interval),
    .alarm_event(alarm_event), .alarm(alarm),
    .profile_we(profile_we), .profile_waddr(profile_waddr), .profile_wdata(profile_wdata),
    .profile_re(profile_re), .profile_raddr(profile_raddr), .profile_rdata(profile_rdata),
    .profile_rvalid(profile_rvalid),
    .device_status(device_status), .link_status(link_status), .ram_errors(ram_errors),
    .voter_mismatch(voter_mismatch)
  );

endmodule
