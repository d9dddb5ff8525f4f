// TCAM clock domain: command builder, tag tracker, response buffer and result splitter.
module tcam_unit
  import kt_pkg::*;
  import tcam_pkg::*;
#(
  parameter int KS_READ_LATENCY = 3,                 // must match the key stores in the allocators
  parameter int DR_READ_LATENCY = 3                  // must match the descriptor RAMs
) (
  input  logic                     tcam_clk,
  input  logic                     tcam_arst,        // raw device reset, one synchronizer per tracker copy
  input  logic                     tcam_rst,         // synchronized device reset of this domain
  input  logic                     core_clk,
  input  logic                     core_rst,

  // REGISTERS, ALREADY IN tcam_clk
  input  logic                     tcam_hold,        // CONTROL tcam_reset
  input  logic [15:0]              tcam_timeout,
  input  logic [23:0]              scrub_interval,

  // PACKER, core_clk
  input  logic                     cmd_we,
  input  logic [83:0]              cmd_wdata,        // {parity, lane databases, cmd_desc_t}
  output logic                     cmd_full,
  output logic [2:0]               credit_gray_copy [3], // tcam_clk, each tracker copy's Gray count of returned slots
  input  logic [1:0][EPOCH_BITS-1:0] epoch_core,     // link epochs, core_clk

  // KEY STORES AND DESCRIPTOR RAMS, PORT B, PER LINK
  output logic [1:0]               ks_re,
  output logic [1:0][10:0]         ks_raddr,
  input  logic [1:0][79:0]         ks_rdata,
  input  logic [1:0]               ks_runcorr,
  output logic [1:0]               dr_re,
  output logic [1:0][8:0]          dr_raddr,
  input  desc_t [1:0]              dr_rdata,
  input  logic [1:0]               dr_runcorr,
  input  logic [1:0]               dr_rlost,

  // CROSSING FIFOS OWNED BY THE ALLOCATORS, tcam_clk SIDE
  output logic [1:0]               imm_re,
  input  immediate_t [1:0]         imm_rdata,
  input  logic [1:0]               imm_empty,
  input  logic [1:0]               imm_rerr,
  input  logic [1:0]               imm_corr,         // word events of the immediate result FIFOs
  input  logic [1:0]               imm_uncorr,
  output logic [1:0]               ret_we,
  output logic [11:0]              ret_ctx,
  input  logic [1:0]               ret_full,
  output logic [1:0]               rel_we,
  output logic [1:0][8:0]          rel_slot,
  input  logic [1:0]               rel_full,

  // RESULT FIFOS IN THE LINK TRANSMITTERS
  input  logic [1:0][2:0]          tx_in_reset,      // asynchronous, three copies per link
  output logic [1:0]               res_we,
  output logic [1:0][41:0]         res_wdata,       // two words per entry
  output logic [1:0]               res_wcommit,
  input  logic [1:0][11:0]         res_wlevel,
  input  logic [1:0]               res_full,
  output logic [1:0]               res_w_flush,

  // TCAM PINS
  output logic [71:0]              tcam_cmd,
  output logic                     tcam_first,
  output logic                     tcam_valid,
  output logic [2:0]               tcam_par,
  output logic                     tcam_rst_n,
  input  logic [39:0]              tcam_rsp_cap,     // I/O registers on tcam_cap_clk

  // COUNTERS, tcam_clk
  output logic [15:0]              bad_parity_count,
  output logic [15:0]              late_count,
  output logic [15:0]              timeout_count,
  output logic [15:0]              unexpected_count,
  output logic [15:0]              overflow_count,
  output logic [1:0][15:0]         drop_count,
  output logic [15:0]              input_error_count,
  output logic [2:0][15:0]         mismatch_count,
  output logic [4:0][15:0]         ram_corr_count,   // response banks 0..3, tag map
  output logic [4:0][15:0]         ram_uncorr_count,
  output logic [1:0][15:0]         fifo_corr_count,  // {small FIFOs, crossing FIFOs read here}
  output logic [1:0][15:0]         fifo_uncorr_count
);

  // DESCRIPTOR FIFO FROM THE PACKER
  logic [83:0] desc_rdata;
  logic [1:0]  desc_empty_part;
  logic [1:0]  desc_rerr_part;
  logic [1:0]  desc_corr_part;
  logic [1:0]  desc_uncorr_part;
  logic        desc_empty;
  logic        desc_rerr;
  logic        desc_re;
  logic [3:0]  desc_level;

  // Deep enough for every command the packer may hold uncredited (six), since it never looks at full. The
  // lane databases travel in a FIFO of their own beside the descriptor, because one SECDED word over all
  // 84 bits exceeds the elaboration loop limit of the Yosys front end. Both FIFOs are written and read
  // together on the same clocks, so their flags agree and either empty flag stops the read.
  async_fifo #(.DW(60), .AW(3)) u_desc_fifo (
    .wclk(core_clk), .wrst_dev(core_rst), .w_frozen(1'b0), .we(cmd_we), .wdata({cmd_wdata[83], cmd_wdata[58:0]}),
    .wcommit(cmd_we), .full(cmd_full), .wlevel(), .w_flush(1'b0),
    .rclk(tcam_clk), .rrst_dev(tcam_rst), .r_frozen(1'b0), .re(desc_re), .rdata({desc_rdata[83], desc_rdata[58:0]}),
    .empty(desc_empty_part[0]), .rlevel(desc_level), .rerr(desc_rerr_part[0]), .rcorr_event(desc_corr_part[0]),
    .runcorr_event(desc_uncorr_part[0]), .r_flush(1'b0)
  );

  async_fifo #(.DW(24), .AW(3)) u_db_fifo (
    .wclk(core_clk), .wrst_dev(core_rst), .w_frozen(1'b0), .we(cmd_we), .wdata(cmd_wdata[82:59]),
    .wcommit(cmd_we), .full(), .wlevel(), .w_flush(1'b0),
    .rclk(tcam_clk), .rrst_dev(tcam_rst), .r_frozen(1'b0), .re(desc_re), .rdata(desc_rdata[82:59]),
    .empty(desc_empty_part[1]), .rlevel(), .rerr(desc_rerr_part[1]), .rcorr_event(desc_corr_part[1]),
    .runcorr_event(desc_uncorr_part[1]), .r_flush(1'b0)
  );

  assign desc_empty = desc_empty_part != 2'b00;
  assign desc_rerr  = desc_rerr_part != 2'b00;

  // EPOCHS AND TRANSMITTER RESETS
  // The epoch only ever steps by one, so its Gray code crosses safely through two flops. Each of its three
  // cells and each copy of the transmitter flag has a synchronizer of its own, and the three are voted here.
  logic [1:0][EPOCH_BITS-1:0]      epoch_gray_next;
  logic [2:0][2*EPOCH_BITS-1:0]    epoch_gray_cells;
  logic [2:0][1:0][EPOCH_BITS-1:0] epoch_gray_sync;
  logic [1:0][EPOCH_BITS-1:0]      epoch_gray_tcam;
  logic [1:0][EPOCH_BITS-1:0]      epoch;
  logic [2:0][1:0]                 tx_down_sync;
  logic [1:0]                      tx_down;

  for (genvar l = 0; l < 2; l++) begin : g_epoch_gray
    assign epoch_gray_next[l] = epoch_core[l] ^ (epoch_core[l] >> 1);
  end

  tmr_reg #(.W(2 * EPOCH_BITS)) u_epoch_gray (
    .clk(core_clk), .rst(1'b0), .d(epoch_gray_next), .q(), .cells(epoch_gray_cells)
  );

  // keep_hierarchy keeps synthesis from merging the flag synchronizers, whose inputs may be equal
  for (genvar k = 0; k < 3; k++) begin : g_sync
    sync_2ff #(.W(2 * EPOCH_BITS)) u_epoch_sync (.clk(tcam_clk), .d(epoch_gray_cells[k]), .q(epoch_gray_sync[k]));
    (* keep_hierarchy *) sync_2ff #(.W(2)) u_tx_sync (
      .clk(tcam_clk), .d({tx_in_reset[1][k], tx_in_reset[0][k]}), .q(tx_down_sync[k])
    );
  end

  tmr_vote #(.W(2 * EPOCH_BITS)) u_epoch_vote (.a(epoch_gray_sync[0]), .b(epoch_gray_sync[1]), .c(epoch_gray_sync[2]),
                                               .y(epoch_gray_tcam), .mismatch());
  tmr_vote #(.W(2)) u_tx_vote (.a(tx_down_sync[0]), .b(tx_down_sync[1]), .c(tx_down_sync[2]), .y(tx_down),
                               .mismatch());

  // Decoded into voted registers, so the builder sees one vote instead of the synchronizer vote and the decode
  logic [1:0][EPOCH_BITS-1:0] epoch_decoded;

  for (genvar l = 0; l < 2; l++) begin : g_epoch
    assign epoch_decoded[l] = {epoch_gray_tcam[l][2], ^epoch_gray_tcam[l][2:1], ^epoch_gray_tcam[l][2:0]};
  end

  tmr_reg #(.W(2 * EPOCH_BITS)) u_epoch (.clk(tcam_clk), .rst(1'b0), .d(epoch_decoded), .q(epoch), .cells());

  assign res_w_flush = tx_down;

  // SLOT RELEASE SKID FIFOS
  // The allocator's release FIFO shows only full, so each link drains through a local queue whose
  // level the builder can see before it starts a command.
  logic [1:0]     release_we;
  logic [8:0]     release_wdata;
  logic [1:0]     release_room;
  logic [1:0]     skid_corr;
  logic [1:0]     skid_uncorr;

  // The room flag is registered here by each skid and again in the builder, which keeps the level adder off the
  // frame start and lets the builder's register sit by the start. Judged two cycles late, a start may meet up
  // to six releases of earlier frames not yet counted, plus its own four, so room means at least eleven free
  // entries of sixteen.
  for (genvar l = 0; l < 2; l++) begin : g_release
    logic [4:0] level;
    logic       empty;
    logic [8:0] head;
    logic       skid_room;

    tcam_small_fifo #(.DW(9), .AW(4)) u_skid (
      .clk(tcam_clk), .rst(tcam_rst), .we(release_we[l]), .wdata(release_wdata),
      .re(!rel_full[l]), .rdata(head), .empty(empty), .ahead(), .level(level),
      .corr_event(skid_corr[l]), .uncorr_event(skid_uncorr[l])
    );

    assign rel_we[l]       = !empty && !rel_full[l];
    assign rel_slot[l]     = head;

    always_ff @(posedge tcam_clk) begin
      if (tcam_rst) skid_room <= 1'b0;
      else          skid_room <= level <= 5'd5;
    end

    initial skid_room = 1'b0;

    assign release_room[l] = skid_room;
  end

  // COMMAND BUILDER
  logic [TAGMAP_AW-1:0] tm_wp;
  logic [TAG_SEQ_BITS-1:0] next_tag;
  logic [TIME_BITS-1:0] now;
  logic                 issue_room;
  logic                 tm_we;
  logic [TAGMAP_AW-1:0] tm_waddr;
  tag_entry_t           tm_wdata;
  logic [4:0]           issue_event;
  logic [15:0]          desc_error_count;
  logic [15:0]          lane_drop_count;
  logic                 builder_rst_n;

  tcam_cmd_builder #(.KS_READ_LATENCY(KS_READ_LATENCY), .DR_READ_LATENCY(DR_READ_LATENCY)) u_builder (
    .clk(tcam_clk), .rst(tcam_rst), .hold(tcam_hold),
    .desc_rdata(desc_rdata), .desc_empty(desc_empty), .desc_rerr(desc_rerr), .desc_re(desc_re),
    .desc_level(desc_level), .epoch(epoch),
    .dram_re(dr_re), .dram_addr(dr_raddr), .dram_rdata(dr_rdata), .dram_runcorr(dr_runcorr),
    .dram_rlost(dr_rlost),
    .ks_re(ks_re), .ks_addr(ks_raddr), .ks_rdata(ks_rdata), .ks_runcorr(ks_runcorr),
    .release_we(release_we), .release_wdata(release_wdata), .release_room(release_room),
    .tm_wp(tm_wp), .next_tag(next_tag), .now(now), .issue_room(issue_room),
    .tm_we(tm_we), .tm_addr(tm_waddr), .tm_wdata(tm_wdata), .issue_event(issue_event),
    .tcam_cmd(tcam_cmd), .tcam_first(tcam_first), .tcam_valid(tcam_valid), .tcam_par(tcam_par),
    .tcam_rst_n(builder_rst_n), .desc_error_count(desc_error_count), .lane_drop_count(lane_drop_count)
  );

  // TCAM RESET PIN
  // CONTROL.tcam_reset stops new frames from the next cycle, but a frame that has started still leaves all six
  // beats. The pin is asserted only once the hold has lasted longer than a frame takes from its start to its
  // last beat at the output register, so no beat leaves with the pin low and no command is cut.
  localparam int FRAME_CYCLES = (KS_READ_LATENCY > DR_READ_LATENCY ? KS_READ_LATENCY : DR_READ_LATENCY) + 14;
  localparam int DRAIN_CYCLES = FRAME_CYCLES + 4;

  logic [5:0] hold_cycles;
  logic       drained;

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) begin
      hold_cycles <= '0;
      drained     <= 1'b0;
    end else if (!tcam_hold) begin
      hold_cycles <= '0;
      drained     <= 1'b0;
    end else begin
      if (!drained) hold_cycles <= hold_cycles + 1'b1;
      drained <= drained || hold_cycles == 6'(DRAIN_CYCLES - 1);
    end
  end

  assign tcam_rst_n = builder_rst_n || (tcam_hold && !drained);

  // TAG MAP
  logic                 tm_re;
  logic [TAGMAP_AW-1:0] tm_raddr;
  logic [$bits(tag_entry_t)-1:0] tm_rbits;
  logic                 tm_runcorr;
  logic [$bits(tag_name_t)-1:0] tm_name_bits;
  logic                 tm_name_uncorr;
  tag_name_t            tm_name_wdata;
  logic [1:0][15:0]     tm_corr_count;
  logic [1:0][15:0]     tm_uncorr_count;

  // A tag map word is read back within the response timeout of being written, so the scrubber only counts
  // errors here. Writing back would put a decoder and an encoder of 76 bits in one cycle.
  ecc_ram #(.DW($bits(tag_entry_t)), .AW(TAGMAP_AW), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(TM_LATENCY - 1),
            .READ_REQUEST_REGISTER(1'b1)) u_tag_map (
    .clk_a(tcam_clk), .rst_a(tcam_rst), .we_a(tm_we), .addr_a(tm_waddr), .wdata_a(tm_wdata),
    .clk_b(tcam_clk), .re_b(tm_re), .addr_b(tm_raddr), .rdata_b(tm_rbits), .rvalid_b(),
    .rcorr_b(), .runcorr_b(tm_runcorr), .scrub_interval(scrub_interval),
    .corr_count(tm_corr_count[0]), .uncorr_count(tm_uncorr_count[0])
  );

  // Name words in a block RAM of their own, written and read with the entries
  assign tm_name_wdata = {tm_wdata.info, tm_wdata.nseg_minus1, tm_wdata.pairs};

  ecc_ram #(.DW($bits(tag_name_t)), .AW(TAGMAP_AW), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(TM_LATENCY - 1),
            .READ_REQUEST_REGISTER(1'b1)) u_tag_name (
    .clk_a(tcam_clk), .rst_a(tcam_rst), .we_a(tm_we), .addr_a(tm_waddr), .wdata_a(tm_name_wdata),
    .clk_b(tcam_clk), .re_b(tm_re), .addr_b(tm_raddr), .rdata_b(tm_name_bits), .rvalid_b(),
    .rcorr_b(), .runcorr_b(tm_name_uncorr), .scrub_interval(scrub_interval),
    .corr_count(tm_corr_count[1]), .uncorr_count(tm_uncorr_count[1])
  );

  logic [15:0] tm_corr_total;
  logic [15:0] tm_uncorr_total;

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) begin
      tm_corr_total   <= '0;
      tm_uncorr_total <= '0;
    end else begin
      tm_corr_total   <= sat_add(tm_corr_count[0], tm_corr_count[1], '0, '0, '0);
      tm_uncorr_total <= sat_add(tm_uncorr_count[0], tm_uncorr_count[1], '0, '0, '0);
    end
  end

  assign ram_corr_count[4]   = tm_corr_total;
  assign ram_uncorr_count[4] = tm_uncorr_total;

  // RESPONSE INTAKE
  // One tcam_clk register retimes the beat from the tcam_cap_clk I/O registers. Both clocks come
  // from one PLL at a fixed phase, so this is a bounded-delay path, not an asynchronous crossing.
  logic [39:0] rsp_q;

  always_ff @(posedge tcam_clk) rsp_q <= tcam_rsp_cap;

  // Zero after configuration, like the capture stages in front of it
  initial rsp_q = '0;

  // TAG TRACKER
  logic        rb_we;
  rb_write_t   rb_wdata;
  logic        rb_parity;
  logic        rb_write_bad;
  logic        cmp_valid;
  completion_t cmp_data;
  logic [1:0]  cmp_pairs;
  logic        cmp_parity;
  logic        cmp_ready;
  logic [15:0] event_error_count;

  tcam_tracker u_tracker (
    .clk(tcam_clk), .arst(tcam_arst), .timeout(tcam_timeout),
    .issue_event(issue_event), .tm_wp(tm_wp), .next_tag(next_tag), .now(now), .issue_room(issue_room),
    .credit_gray_copy(credit_gray_copy),
    .tm_re(tm_re), .tm_raddr(tm_raddr), .tm_rdata(tag_entry_t'(tm_rbits)), .tm_runcorr(tm_runcorr),
    .tm_name(tag_name_t'(tm_name_bits)), .tm_name_uncorr(tm_name_uncorr),
    .rsp(rsp_q),
    .rb_we(rb_we), .rb_wdata(rb_wdata), .rb_parity(rb_parity),
    .cmp_valid(cmp_valid), .cmp_data(cmp_data), .cmp_pairs(cmp_pairs), .cmp_parity(cmp_parity),
    .cmp_ready(cmp_ready),
    .bad_parity_count(bad_parity_count), .late_count(late_count), .timeout_count(timeout_count),
    .unexpected_count(unexpected_count), .overflow_count(overflow_count),
    .event_error_count(event_error_count), .mismatch_count(mismatch_count)
  );

  // RESPONSE BUFFER
  // The tracker's voted output registers feed the write and the completion directly, and both carry parity
  // formed ahead of those registers. A write whose parity fails is dropped, and the splitter's generation check
  // then reports that lane as a timeout unless the row happens to hold the same generation.
  logic               rb_re;
  logic [12:0]        rb_raddr;
  resp_word_t [3:0]   rb_rdata;
  logic [3:0]         rb_runcorr;

  // The banks are 8192 words deep, so their output multiplexer gets a register of its own
  localparam int RB_READ_LATENCY = 3;

  tcam_resp_buffer #(.READ_LATENCY(RB_READ_LATENCY)) u_resp_buffer (
    .clk(tcam_clk), .rst(tcam_rst), .scrub_interval(scrub_interval),
    .we(rb_we), .wdata(rb_wdata), .wparity(rb_parity), .write_bad(rb_write_bad),
    .re(rb_re), .raddr(rb_raddr), .rdata(rb_rdata), .rvalid(), .rcorr(), .runcorr(rb_runcorr),
    .corr_count(ram_corr_count[3:0]), .uncorr_count(ram_uncorr_count[3:0])
  );

  // RESULT SPLITTER
  logic [15:0] splitter_error_count;
  logic [1:0]  cq_corr;
  logic [1:0]  cq_uncorr;

  tcam_splitter #(.RB_READ_LATENCY(RB_READ_LATENCY)) u_splitter (
    .clk(tcam_clk), .rst(tcam_rst),
    .cmp_valid(cmp_valid), .cmp_data(cmp_data), .cmp_pairs(cmp_pairs), .cmp_parity(cmp_parity),
    .cmp_ready(cmp_ready),
    .imm_rdata(imm_rdata), .imm_empty(imm_empty), .imm_rerr(imm_rerr), .imm_re(imm_re),
    .epoch(epoch), .tx_down(tx_down),
    .rb_re(rb_re), .rb_raddr(rb_raddr), .rb_rdata(rb_rdata), .rb_runcorr(rb_runcorr),
    .ret_we(ret_we), .ret_wdata(ret_ctx), .ret_full(ret_full),
    .res_we(res_we), .res_wdata(res_wdata), .res_wcommit(res_wcommit), .res_wlevel(res_wlevel),
    .res_full(res_full), .drop_count(drop_count), .input_error_count(splitter_error_count),
    .cq_corr(cq_corr), .cq_uncorr(cq_uncorr)
  );

  // FIFO ERROR COUNTS
  error_count #(.N(4)) u_crossing_errors (
    .clk(tcam_clk), .rst(tcam_rst), .corr({imm_corr, desc_corr_part}), .uncorr({imm_uncorr, desc_uncorr_part}),
    .corr_count(fifo_corr_count[0]), .uncorr_count(fifo_uncorr_count[0])
  );

  error_count #(.N(4)) u_small_fifo_errors (
    .clk(tcam_clk), .rst(tcam_rst), .corr({cq_corr, skid_corr}), .uncorr({cq_uncorr, skid_uncorr}),
    .corr_count(fifo_corr_count[1]), .uncorr_count(fifo_uncorr_count[1])
  );

  // TRANSFER ERRORS
  // Every transfer error of this domain lands in one count
  logic [15:0] rb_error_count;

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) rb_error_count <= '0;
    else if (rb_write_bad && rb_error_count != 16'hFFFF) rb_error_count <= rb_error_count + 1'b1;
  end

  always_ff @(posedge tcam_clk) begin
    if (tcam_rst) input_error_count <= '0;
    else input_error_count <= sat_add(desc_error_count, lane_drop_count, event_error_count, splitter_error_count,
                                      rb_error_count);
  end

  function automatic logic [15:0] sat_add(input logic [15:0] a, b, c, d, e);
    logic [18:0] sum;
    sum = 19'(a) + 19'(b) + 19'(c) + 19'(d) + 19'(e);
    return sum > 19'h0FFFF ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
