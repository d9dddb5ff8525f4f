// Request parser, context allocator and request memories of one link.
module req_core
  import kt_pkg::*;
  import core_pkg::*;
#(
  parameter bit LINK            = 1'b0,
  parameter int KS_READ_LATENCY = 2,     // tcam_clk cycles from ks_re to ks_rvalid, 2 or 3
  parameter int DR_READ_LATENCY = 2,     // tcam_clk cycles from dr_re to dr_rvalid, 2 or 3
  parameter bit PRIORITY_CLASS  = 1'b0
) (
  input  logic                     core_clk,
  input  logic                     core_arst,      // raw core reset, synchronized per allocator copy
  input  logic                     core_rst,       // synchronized device reset, core domain
  input  logic                     tcam_clk,
  input  logic                     tcam_rst,       // synchronized device reset, tcam domain

  // PACKET FIFO READ SIDE
  input  logic                     rx_empty,
  input  logic [63:0]              rx_data,
  input  logic                     rx_rerr,
  output logic                     rx_re,

  // LINK MANAGER
  input  logic [EPOCH_BITS-1:0]    epoch,
  input  logic                     link_flush,     // packet FIFO flushed this cycle, drop the packet being read
  input  link_status_t             link_status_copy [3],  // each link manager copy's status, for the allocator

  // ADMISSION AND PACKER, ONE PER COPY ON EACH SIDE
  output logic                     adm_req_copy [3],
  output logic [2:0]               adm_lanes_copy [3],
  output logic                     adm_write_copy [3],
  output logic                     adm_par_copy [3],
  input  logic                     adm_ack_copy [3],
  input  logic                     adm_grant_copy [3],
  input  logic                     adm_ack_par_copy [3],
  output logic                     pack_valid_copy [3],
  output pack_req_t                pack_req_copy [3],
  output logic                     pack_par_copy [3],
  output logic [23:0]              pack_db,        // segment databases of a search, beside pack_req
  input  logic                     flush_valid_copy [3],
  input  logic [SLOT_BITS-1:0]     flush_slot_copy [3],
  input  logic                     flush_par_copy [3],
  output logic                     flush_ready_copy [3],

  // CREDIT EVENTS PER COPY: {request, reject, release, control, sent_count}
  output logic [15:0]              credit_events_copy [3],
  output logic                     credit_events_par_copy [3],

  // KEY STORE AND DESCRIPTOR READS, TCAM_CLK
  input  logic                     ks_re,
  input  logic [SLOT_BITS+1:0]     ks_raddr,
  output logic [SEGMENT_BITS-1:0]  ks_rdata,
  output logic                     ks_rvalid,
  output logic                     ks_rcorr,
  output logic                     ks_runcorr,
  input  logic                     dr_re,
  input  logic [SLOT_BITS-1:0]     dr_raddr,
  output desc_t                    dr_rdata,
  output logic                     dr_rvalid,
  output logic                     dr_rcorr,
  output logic                     dr_runcorr,
  output logic                     dr_rlost,

  // TCAM SIDE FIFOS, TCAM_CLK
  input  logic                     imm_re,
  output immediate_t               imm_rdata,
  output logic                     imm_empty,
  output logic                     imm_rerr,
  output logic                     imm_corr,       // word events of the immediate result FIFO, tcam_clk
  output logic                     imm_uncorr,
  input  logic                     ret_we,
  input  logic [CONTEXT_BITS-1:0]  ret_ctx,
  output logic                     ret_full,
  input  logic                     rel_we,
  input  logic [SLOT_BITS-1:0]     rel_slot,
  output logic                     rel_full,

  // REGISTER PORT, CORE_CLK
  input  logic                     prof_we,
  input  logic [PROFILE_BITS-1:0]  prof_waddr,
  input  profile_t                 prof_wdata,
  input  logic                     prof_re,
  input  logic [PROFILE_BITS-1:0]  prof_raddr,
  output profile_t                 prof_rdata,
  output logic                     prof_rvalid,
  input  logic [23:0]              scrub_interval,
  input  logic [23:0]              scrub_interval_copy [3],  // each register port copy's, for the allocator
  output logic [15:0]              ram_corr   [6],  // profile, context, key store, descriptor, flush view, free list
  output logic [15:0]              ram_uncorr [6],
  output logic [15:0]              mismatch_count [3],
  output logic [15:0]              event_count [8], // indexed by core_pkg EV_*
  output logic [1:0]               fifo_corr,      // word events of the {release, retire} FIFOs, core_clk
  output logic [1:0]               fifo_uncorr
);

  localparam int RET_CW = secded_cw(CONTEXT_BITS);
  localparam int REL_CW = secded_cw(SLOT_BITS);

  alloc_state_t            state;
  alloc_prio_t             prio;
  alloc_out_t              out;
  alloc_out_t              out_copy [3];
  logic [CONTEXT_BITS-1:0] head_ctx;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [SLOT_BITS-1:0]    key_slot;
  logic                    store_unc;
  immediate_t              imm_word;
  alloc_comb_t             comb;
  profile_t                prof;
  logic                    prof_unc;
  logic                    prof_ready;
  ctx_word_t               ctx_rdata;
  logic                    ctx_unc;
  logic [SLOT_BITS-1:0]    fl_rdata;
  logic                    fl_unc;
  slot_word_t              ss_rdata;
  logic                    ss_unc;
  logic [CONTEXT_BITS-1:0] fv_ctx;
  logic [1:0]              fv_nseg_minus1;
  logic                    fv_is_write;
  logic                    fv_unc;
  logic [PROFILE_BITS-1:0] lookup_addr;
  logic [SEGMENT_BITS-1:0] ks_wdata;
  desc_t                   desc;
  logic                    ks_we_q;
  logic [SLOT_BITS+1:0]    ks_addr_q;
  logic [SEGMENT_BITS-1:0] ks_wdata_q;
  logic                    dw_we_q;
  logic [SLOT_BITS-1:0]    dw_slot_q;
  desc_t                   desc_q;
  logic                    ret_empty;
  logic [2*RET_CW-1:0]     ret_rdata;
  logic                    ret_rerr;
  logic [CONTEXT_BITS-1:0] ret_value;
  logic                    ret_lost;
  logic                    ret_flagged;
  logic                    rel_empty;
  logic [2*REL_CW-1:0]     rel_rdata;
  logic                    rel_rerr;
  logic [SLOT_BITS-1:0]    rel_value;
  logic                    rel_lost;
  logic                    rel_flagged;
  logic [1:0]              fifo_errors;
  logic [RET_AW:0]         ret_wlevel;
  logic [REL_AW:0]         rel_wlevel;
  logic [IMM_AW:0]         imm_wlevel;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    imm_full;       // the allocator checks the level with margin instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    imm_room;
  logic [1:0]              rx_count;
  logic [64:0]             rx_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0]             rx_second;      // the datapath reads the first entry only
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    ret_re;
  logic [1:0]              ret_count;
  logic [CONTEXT_BITS:0]   ret_first;
  logic [CONTEXT_BITS:0]   ret_second;
  logic                    rel_re;
  logic [1:0]              rel_count;
  logic [SLOT_BITS:0]      rel_first;
  logic [SLOT_BITS:0]      rel_second;

  // FIFO STAGES
  // Each pop is the voted register of the allocator's take in the previous cycle.

  fifo_stage #(.W(65), .VOTED_ENTRIES(1'b0)) u_rx_stage (
    .clk(core_clk), .rst(core_rst), .clear(link_flush), .src_empty(rx_empty), .src_data({rx_rerr, rx_data}),
    .src_re(rx_re), .count(rx_count), .first(rx_first), .second(rx_second), .pop(state.rx_pending)
  );

  fifo_stage #(.W(CONTEXT_BITS + 1)) u_ret_stage (
    .clk(core_clk), .rst(core_rst), .clear(1'b0), .src_empty(ret_empty), .src_data({ret_lost, ret_value}),
    .src_re(ret_re), .count(ret_count), .first(ret_first), .second(ret_second), .pop(state.ret_pending)
  );

  fifo_stage #(.W(SLOT_BITS + 1)) u_rel_stage (
    .clk(core_clk), .rst(core_rst), .clear(1'b0), .src_empty(rel_empty), .src_data({rel_lost, rel_value}),
    .src_re(rel_re), .count(rel_count), .first(rel_first), .second(rel_second), .pop(state.rel_pending)
  );

  // ALLOCATOR

  ctx_alloc #(.LINK(LINK), .PRIORITY_CLASS(PRIORITY_CLASS)) u_alloc (
    .clk(core_clk), .arst(core_arst),
    .state, .prio, .out, .out_copy, .comb, .mismatch_count, .head_ctx, .head_slot, .key_slot, .store_unc,
    .rx_count, .rx_first(rx_first[64:32]), .rx_second(rx_second[64:32]), .prof_ready, .link_status_copy,
    .prof, .prof_unc, .ctx_rdata, .ctx_unc, .fl_rdata, .fl_unc, .ss_rdata, .ss_unc,
    .fv_ctx, .fv_nseg_minus1, .fv_is_write, .fv_unc,
    .ret_count, .ret_first, .ret_second, .rel_count, .rel_first, .rel_second,
    .adm_ack_copy, .adm_grant_copy, .adm_ack_par_copy, .flush_valid_copy, .flush_slot_copy, .flush_par_copy,
    .imm_room, .scrub_interval_copy
  );

  req_parser #(.PRIORITY_CLASS(PRIORITY_CLASS)) u_parser (
    .clk(core_clk), .rx_data(rx_first[63:0]), .comb, .state, .prio, .out,
    .lookup_addr, .prof, .ks_wdata, .epoch, .context_id(head_ctx), .desc
  );

  // OUTPUTS TO THE PACKER AND THE CREDIT COUNTER
  // Straight from each copy's output register, except the slot number of a pack request, which is data and
  // comes corrected from the shared store. It runs whether or not the request is valid, and its parity is
  // added to the copy's, so the word is consistent either way. The databases leave from the vote.

  for (genvar k = 0; k < 3; k++) begin : g_copy_out
    /* verilator lint_off UNUSEDSIGNAL */
    alloc_out_t copy_out;   // the datapath fields and the zero slot of pk leave from the vote
    /* verilator lint_on UNUSEDSIGNAL */

    assign copy_out                  = out_copy[k];
    assign adm_req_copy[k]           = copy_out.adm_req;
    assign adm_lanes_copy[k]         = copy_out.adm_lanes;
    assign adm_write_copy[k]         = copy_out.adm_write;
    assign adm_par_copy[k]           = copy_out.adm_par;
    assign pack_valid_copy[k]        = copy_out.pk_valid;
    assign pack_req_copy[k]          = {copy_out.pk.link, head_slot, copy_out.pk.seg_mask, copy_out.pk.pair01,
                                        copy_out.pk.pair23, copy_out.pk.is_write, copy_out.pk.prio};
    assign pack_par_copy[k]          = copy_out.pk_par ^ (^head_slot);
    assign flush_ready_copy[k]       = copy_out.flush_ready;
    assign credit_events_copy[k]     = {copy_out.ev_request, copy_out.ev_reject, copy_out.ev_release,
                                        copy_out.ev_control, copy_out.sent_count};
    assign credit_events_par_copy[k] = copy_out.ev_par;
  end

  assign pack_db = out.pk_valid && !desc.is_write ? desc.info[23:0] : '0;

  // MEMORIES

  profile_table u_profile (
    .clk(core_clk), .rst(core_rst),
    .reg_we(prof_we), .reg_waddr(prof_waddr), .reg_wdata(prof_wdata),
    .reg_re(prof_re), .reg_raddr(prof_raddr), .reg_rdata(prof_rdata), .reg_rvalid(prof_rvalid),
    .lookup_re(comb.lookup_re), .lookup_addr, .lookup_data(prof), .lookup_unc(prof_unc),
    .ready(prof_ready), .scrub_interval, .corr_count(ram_corr[0]), .uncorr_count(ram_uncorr[0])
  );

  ctx_table u_ctx (
    .clk(core_clk), .rst(core_rst),
    .we(state.wb.valid), .waddr(state.wb.context_id), .wdata(state.wb.word),
    .re(state.rd.valid), .raddr(state.rd.context_id), .rdata(ctx_rdata), .runc(ctx_unc),
    .scrub_interval, .corr_count(ram_corr[1]), .uncorr_count(ram_uncorr[1])
  );

  // WRITE REGISTERS
  // The key store and descriptor RAM sit by the command builder, away from the allocator zones, so their
  // writes are registered once on the way. Each holds one write for one cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ks_we_q <= 1'b0;
      dw_we_q <= 1'b0;
    end else begin
      ks_we_q <= out.ks_we;
      dw_we_q <= out.dw_we;
    end
    ks_addr_q  <= {key_slot, out.ks_seg};
    ks_wdata_q <= ks_wdata;
    dw_slot_q  <= head_slot;
    desc_q     <= desc;
  end

  initial begin
    ks_we_q    = 1'b0;
    dw_we_q    = 1'b0;
    ks_addr_q  = '0;
    ks_wdata_q = '0;
    dw_slot_q  = '0;
    desc_q     = '0;
  end

  key_store #(.READ_LATENCY(KS_READ_LATENCY)) u_keys (
    .core_clk, .core_rst, .we(ks_we_q), .waddr(ks_addr_q), .wdata(ks_wdata_q),
    .tcam_clk, .re(ks_re), .raddr(ks_raddr), .rdata(ks_rdata), .rvalid(ks_rvalid),
    .rcorr(ks_rcorr), .runcorr(ks_runcorr),
    .scrub_interval, .corr_count(ram_corr[2]), .uncorr_count(ram_uncorr[2])
  );

  desc_ram #(.READ_LATENCY(DR_READ_LATENCY)) u_desc (
    .core_clk, .core_rst, .we(dw_we_q), .waddr(dw_slot_q), .wdata(desc_q),
    .tcam_clk, .re(dr_re), .raddr(dr_raddr), .rdata(dr_rdata), .rvalid(dr_rvalid),
    .rcorr(dr_rcorr), .runcorr(dr_runcorr), .rlost(dr_rlost),
    .flush_re(out.fv_re), .flush_raddr(state.fl_slot), .flush_ctx(fv_ctx),
    .flush_nseg_minus1(fv_nseg_minus1), .flush_is_write(fv_is_write), .flush_unc(fv_unc),
    .scrub_interval, .corr_count(ram_corr[3]), .uncorr_count(ram_uncorr[3]),
    .flush_corr_count(ram_corr[4]), .flush_uncorr_count(ram_uncorr[4])
  );

  slot_free_list u_free (
    .clk(core_clk), .rst(core_rst),
    .we(out.fl_we), .waddr(out.fl_waddr), .wdata(out.fl_wdata),
    .re(out.fl_re), .raddr(out.fl_raddr), .rdata(fl_rdata), .runc(fl_unc),
    .state_we(out.ss_we), .state_waddr(out.ss_waddr), .state_wdata(out.ss_wdata),
    .state_re(out.ss_re), .state_raddr(out.ss_raddr), .state_rdata(ss_rdata), .state_runc(ss_unc),
    .scrub_interval, .corr_count(ram_corr[5]), .uncorr_count(ram_uncorr[5])
  );

  // CROSSINGS WITH THE TCAM DOMAIN
  // core_clk and tcam_clk come from one PLL and are reset together, so no side is frozen or flushed.

  // Staged, so that the head context's decoder and the encoder end at a register and not at the LUT RAM
  async_fifo #(.DW($bits(immediate_t)), .AW(IMM_AW), .STAGED(1'b1), .WRITE_FREEZE(1'b0)) u_imm_fifo (
    .wclk(core_clk), .wrst_dev(core_rst), .w_frozen(1'b0), .we(out.imm_we), .wdata(imm_word),
    .wcommit(out.imm_we), .full(imm_full), .wlevel(imm_wlevel), .w_flush(1'b0),
    .rclk(tcam_clk), .rrst_dev(tcam_rst), .r_frozen(1'b0), .re(imm_re), .rdata(imm_rdata),
    .empty(imm_empty), .rlevel(), .rerr(imm_rerr), .rcorr_event(imm_corr), .runcorr_event(imm_uncorr), .r_flush(1'b0)
  );

  always_comb begin
    imm_word = out.imm;
    if (out.imm_head) imm_word.context_id = head_ctx;
  end

  // RETIRE AND RELEASE WORDS
  // The context or slot number crosses twice, each copy under its own SECDED code, so a word that the FIFO
  // finds uncorrectable still returns its context or slot from the copy that decodes. Only a word with both
  // copies uncorrectable is lost, and the allocator counts it.
  logic [RET_CW-1:0] ret_code;
  logic [REL_CW-1:0] rel_code;
  logic              ret_fifo_full;
  logic              ret_we_q;
  logic [CONTEXT_BITS-1:0] ret_ctx_q;

  // The splitter's pick selects the retired context, so the word is registered before its two encoders and
  // written a cycle later. Full is raised for that word while it is on its way, from a level compare
  // registered a cycle earlier, so the compare stays off the splitter's grant. The level rises by at most one
  // word a cycle and the read pointer only lowers it, so a level of depth less three a cycle ago, plus the word
  // in flight and the word accepted now, leaves the FIFO at depth less one at most when that word arrives. The
  // write side is never frozen or flushed, so a word accepted here always finds the FIFO not full.
  logic ret_level_high_q;

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) ret_we_q <= 1'b0;
    else          ret_we_q <= ret_we && !ret_full;
    ret_ctx_q        <= ret_ctx;
    ret_level_high_q <= ret_wlevel >= (RET_AW + 1)'(2**RET_AW - 2);
  end

  initial begin
    ret_we_q         = 1'b0;
    ret_ctx_q        = '0;
    ret_level_high_q = 1'b0;
  end

  assign ret_full = ret_fifo_full || (ret_we_q && ret_level_high_q);

  secded_enc #(.DW(CONTEXT_BITS)) u_ret_enc (.data(ret_ctx_q), .code(ret_code));

  // The release word is encoded and registered before the FIFO, and full is a register of its own, so the
  // builder's skid queue and the FIFO's write state never meet in one cycle. Full is decided two cycles ahead
  // of the write that it admits, so it is raised at a level of depth less one, counting the word in flight. The
  // level rises by at most one word a cycle and the read pointer only lowers it, so a word accepted on a clear
  // flag finds the FIFO at depth less one at most.
  logic              rel_we_q;
  logic [REL_CW-1:0] rel_code_q;
  logic              rel_full_q;
  logic              rel_fifo_full_unused;   // never set while rel_full_q is clear

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) begin
      rel_we_q   <= 1'b0;
      rel_full_q <= 1'b1;
    end else begin
      rel_we_q   <= rel_we && !rel_full_q;
      rel_full_q <= rel_wlevel + (REL_AW + 1)'(rel_we_q) >= (REL_AW + 1)'(2**REL_AW - 1);
    end
    rel_code_q <= rel_code;
  end

  initial begin
    rel_we_q   = 1'b0;
    rel_code_q = '0;
    rel_full_q = 1'b1;
  end

  assign rel_full = rel_full_q;

  secded_enc #(.DW(SLOT_BITS)) u_rel_enc (.data(rel_slot), .code(rel_code));

  // Both are staged, so that the word's own encoder and the FIFO's end at a register and not at the LUT RAM
  async_fifo #(.DW(2 * RET_CW), .AW(RET_AW), .STRICT_DECODE(1'b1), .STAGED(1'b1), .WRITE_FREEZE(1'b0)) u_ret_fifo (
    .wclk(tcam_clk), .wrst_dev(tcam_rst), .w_frozen(1'b0), .we(ret_we_q), .wdata({ret_code, ret_code}),
    .wcommit(ret_we_q), .full(ret_fifo_full), .wlevel(ret_wlevel), .w_flush(1'b0),
    .rclk(core_clk), .rrst_dev(core_rst), .r_frozen(1'b0), .re(ret_re), .rdata(ret_rdata),
    .empty(ret_empty), .rlevel(), .rerr(ret_rerr), .rcorr_event(fifo_corr[0]), .runcorr_event(fifo_uncorr[0]),
    .r_flush(1'b0)
  );

  async_fifo #(.DW(2 * REL_CW), .AW(REL_AW), .STRICT_DECODE(1'b1), .STAGED(1'b1), .WRITE_FREEZE(1'b0)) u_rel_fifo (
    .wclk(tcam_clk), .wrst_dev(tcam_rst), .w_frozen(1'b0), .we(rel_we_q), .wdata({rel_code_q, rel_code_q}),
    .wcommit(rel_we_q), .full(rel_fifo_full_unused), .wlevel(rel_wlevel), .w_flush(1'b0),
    .rclk(core_clk), .rrst_dev(core_rst), .r_frozen(1'b0), .re(rel_re), .rdata(rel_rdata),
    .empty(rel_empty), .rlevel(), .rerr(rel_rerr), .rcorr_event(fifo_corr[1]), .runcorr_event(fifo_uncorr[1]),
    .r_flush(1'b0)
  );

  // A clean copy is preferred to a corrected one, because a corrected copy may be a miscorrected triple error.
  logic [CONTEXT_BITS-1:0] ret_data [2];
  logic [1:0]              ret_corr;
  logic [1:0]              ret_unc;
  logic [SLOT_BITS-1:0]    rel_data [2];
  logic [1:0]              rel_corr;
  logic [1:0]              rel_unc;

  for (genvar k = 0; k < 2; k++) begin : g_copy_dec
    secded_dec #(.DW(CONTEXT_BITS)) u_ret_dec (
      .code(ret_rdata[k*RET_CW +: RET_CW]), .data(ret_data[k]), .corrected(ret_corr[k]), .uncorrectable(ret_unc[k])
    );
    secded_dec #(.DW(SLOT_BITS)) u_rel_dec (
      .code(rel_rdata[k*REL_CW +: REL_CW]), .data(rel_data[k]), .corrected(rel_corr[k]), .uncorrectable(rel_unc[k])
    );
  end

  assign ret_value   = (ret_unc[0] || (ret_corr[0] && !ret_corr[1] && !ret_unc[1])) ? ret_data[1] : ret_data[0];
  assign ret_lost    = &ret_unc;
  assign ret_flagged = ret_rerr || |ret_unc;
  assign rel_value   = (rel_unc[0] || (rel_corr[0] && !rel_corr[1] && !rel_unc[1])) ? rel_data[1] : rel_data[0];
  assign rel_lost    = &rel_unc;
  assign rel_flagged = rel_rerr || |rel_unc;

  // flagged words counted as they enter the stages, and uncorrectable store words a cycle after their use
  logic store_unc_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_errors <= '0;
      store_unc_q <= 1'b0;
    end else begin
      fifo_errors <= {ret_re && ret_flagged, rel_re && rel_flagged};
      store_unc_q <= store_unc;
    end
  end

  // The room flag is registered to keep the FIFO's level arithmetic out of the allocator's cycle. It is
  // then a cycle old and two writes may be in flight, so three entries are kept in reserve.
  always_ff @(posedge core_clk) begin
    if (core_rst) imm_room <= 1'b0;
    else          imm_room <= imm_wlevel <= (IMM_AW + 1)'((1 << IMM_AW) - 4);
  end

  // EVENT COUNTERS

  // The FIFO error count can take three events in one cycle (packet, retire and release words).
  for (genvar k = 0; k < 8; k++) begin : g_event
    logic [1:0]  step;
    logic [16:0] sum;

    assign step = 2'(out.events[k]) + ((k == EV_FIFO_ERROR) ? 2'(fifo_errors[0]) + 2'(fifo_errors[1]) : 2'd0)
                + ((k == EV_DROP) ? 2'(store_unc_q) : 2'd0);
    assign sum  = 17'(event_count[k]) + 17'(step);

    always_ff @(posedge core_clk) begin
      if (core_rst) event_count[k] <= '0;
      else          event_count[k] <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule

