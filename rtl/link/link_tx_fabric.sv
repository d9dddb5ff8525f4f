// Transmit link logic ahead of the gearboxes: result FIFO, credit words and framing.
module link_tx_fabric #(
  parameter int CREDIT_GAP = 125,        // transmit cycles between credit words, at least
  parameter int CREDIT_REPEAT = 1250     // transmit cycles after which an unchanged count is sent again
) (
  input  logic            tx_clk,
  input  logic            dev_arst,      // device reset, asynchronous
  input  logic            tx_arst,       // transmitter reset alone (PLL lock loss), asynchronous
  output logic [2:0]      tx_in_reset,   // three copies from their own synchronizers
  output logic            tx_alive,      // toggles every four cycles, for the link manager
  output logic [4:0][3:0] out_data,      // per pair {D0, D1, D2, D3}, D0 leaves first
  output logic [3:0]      out_frame,

  input  logic            tcam_clk,
  input  logic            tcam_rst,      // device reset in the tcam domain
  input  logic [23:0]     scrub_interval,
  output logic [15:0]     store_corr_count,    // tcam domain
  output logic [15:0]     store_uncorr_count,
  input  logic            res_we,
  input  logic [41:0]     res_wdata,     // {first entry of packet, second word valid, word, second word}
  input  logic            res_wcommit,
  input  logic            res_w_flush,
  output logic            res_full,
  output logic [11:0]     res_wlevel,    // entries of two words

  input  logic            core_clk,
  input  logic            core_rst,      // device reset in the core domain
  input  logic [11:0]     freed_count,
  input  logic            freed_parity,
  output logic [15:0]     fifo_errors,   // core domain
  output logic [15:0]     credit_errors, // core domain, snapshots dropped for bad parity
  output logic [15:0]     cross_corr_count,    // core domain, crossing FIFO words
  output logic [15:0]     cross_uncorr_count
);

  localparam logic [3:0]  SYM_IDLE  = 4'b1000;
  localparam logic [3:0]  SYM_FIRST = 4'b1110;
  localparam logic [3:0]  SYM_NEXT  = 4'b1100;
  localparam logic [19:0] TRAINING  = 20'hAAAAA;

  localparam int STORE_AW = 10;

  logic        rst_dev;
  logic        rst;
  logic        frozen;                        // rst from a synchronizer, for the crossing FIFO's read state
  logic [2:0]  alive_count;

  logic [STORE_AW:0]   store_wr;
  logic [STORE_AW:0]   store_pub;
  logic [STORE_AW:0]   store_rd;
  logic [STORE_AW:0]   store_used;
  logic                store_full;
  logic                store_push;
  logic                store_read;            // registered, decided a cycle ahead
  logic [STORE_AW:0]   store_ahead;           // published words not yet read
  logic [41:0]         store_rdata;           // {last entry of packet, second word valid, two words}
  logic                store_rvalid;
  logic                store_rerr;
  logic                store_corr_unused;
  logic [2:0]          read_pipe;             // store reads in flight, oldest in bit 2
  logic [1:0]          in_flight;
  logic                cross_room;
  logic                expect_first;
  logic                mark_next;             // the next word is the first after a flush
  logic                cross_corr;
  logic                cross_uncorr;
  logic                cross_we;
  logic                cross_full;
  logic [5:0]          cross_level;

  logic [43:0] fifo_head;                     // {first after a flush, uncorrectable in the store, first, entry}
  logic        awaiting_mark;                 // words before the mark are left from before a reset
  logic        mark_seen;
  logic        take;
  logic        written_first_unused;          // rebuilt from the last flags instead
  logic        fifo_empty;
  logic        fifo_rerr;
  logic        fifo_pop;
  logic        word_go;
  logic        discard;
  logic        second;                        // the head entry's first word has gone
  logic [20:0] in_word;
  logic [20:0] buffer [2];
  logic [1:0]  buffered;
  logic [20:0] head;
  logic        empty;
  logic        pop;
  logic        bad_word;
  logic        in_packet;
  logic        continue_packet;
  logic        send_credit;
  logic        start_packet;
  logic        orphan;
  logic [19:0] word;
  logic [3:0]  symbol;

  logic        request;
  logic        ack_tx;
  logic        request_core;
  logic        ack;
  logic [12:0] snapshot;
  logic        have_count;
  logic [11:0] count_tx;
  logic [11:0] last_sent;
  logic        after_reset;
  logic [6:0]  gap;
  logic [10:0] since_credit;
  logic        repeat_due;
  logic        gap_done;
  logic        count_changed;
  logic        credit_wanted;
  logic        credit_due;                // credit_wanted a cycle late, held until the word goes
  logic        bad_snapshot;
  logic [19:0] credit_word;

  // RESETS
  // The reset flag for the splitter has a synchronizer of its own, so the splitter's distance
  // does not load the local reset net.
  // The flag has three synchronizers, one for each synchronizer on the tcam side, because a pulse on it
  // alone would flush the result path while the read pointer runs on.
  reset_sync u_rst_dev (.clk(tx_clk), .arst(dev_arst), .rst(rst_dev));
  (* keep_hierarchy *) reset_sync u_rst      (.clk(tx_clk), .arst(dev_arst || tx_arst), .rst(rst));

  for (genvar k = 0; k < 3; k++) begin : g_flag
    (* keep_hierarchy *) reset_sync u_rst_flag (.clk(tx_clk), .arst(dev_arst || tx_arst), .rst(tx_in_reset[k]));
  end

  // TCAM-SIDE RESET
  // The device reset of the tcam domain is registered again here, in three voted cells, because one
  // synchronizer cannot sit by both transmitters' write state. The store and the crossing FIFO's write
  // side therefore leave reset a cycle after the splitter, and full is held until they do.
  logic tcam_rst_local;

  tmr_reg #(.W(1)) u_tcam_rst (.clk(tcam_clk), .rst(1'b0), .d(tcam_rst), .q(tcam_rst_local), .cells());

  // RESULT STORE
  // The deep store is written and read on tcam_clk, and a 32-entry FIFO carries whole packets into
  // the transmit domain. A block RAM read on tx_clk would not close, because its output alone takes
  // about 5 ns. Every entry holds two words, so the splitter can write 200 M words/s against the
  // 100 M words/s of one-segment results at line rate. A packet starts in a new entry, and an odd
  // packet leaves the second word of its last entry empty. The store keeps {last, two, words}, the
  // first flag is rebuilt on the way out, and a packet is published at its last entry as the splitter
  // commits it. A flush (transmitter in reset) drops the store's contents and every read in flight.
  assign store_push = res_we && !res_full;
  assign written_first_unused = res_wdata[41];
  assign res_full   = store_full || res_w_flush || tcam_rst_local;
  assign store_used = store_wr - store_rd;

  // The store's control state is voted, because a pointer upset would replay or skip results until the
  // next reset. The level leaves out this cycle's write, so it can trail by a word for a cycle. The full flag
  // counts the write and is exact.
  typedef struct packed {
    logic [STORE_AW:0] wr;
    logic [STORE_AW:0] pub;
    logic [STORE_AW:0] rd;
    logic [STORE_AW:0] level;
    logic              full;
    logic              read;
    logic [2:0]        pipe;
    logic              room;
    logic              expect_first;
    logic              mark_next;
  } store_state_t;

  store_state_t store;
  store_state_t store_next;

  tmr_reg #(.W($bits(store_state_t))) u_store_state (
    .clk(tcam_clk), .rst(1'b0), .d(store_next), .q(store), .cells()
  );

  assign store_wr     = store.wr;
  assign store_pub    = store.pub;
  assign store_rd     = store.rd;
  assign store_full   = store.full;
  assign store_read   = store.read;
  assign read_pipe    = store.pipe;
  assign cross_room   = store.room;
  assign expect_first = store.expect_first;
  assign mark_next    = store.mark_next;
  assign res_wlevel   = 12'(store.level);    // entries in the store, in flight and in the crossing FIFO

  always_comb begin
    store_next = store;
    if (tcam_rst_local || res_w_flush) begin
      store_next.wr           = tcam_rst_local ? '0 : store_rd;
      store_next.pub          = tcam_rst_local ? '0 : store_rd;
      store_next.rd           = tcam_rst_local ? '0 : store_rd;
      store_next.level        = '0;
      store_next.full         = 1'b0;
      store_next.read         = 1'b0;
      store_next.pipe         = '0;
      store_next.room         = 1'b0;
      store_next.expect_first = 1'b1;
      store_next.mark_next    = 1'b1;
    end else begin
      store_next.wr    = store_wr + {{STORE_AW{1'b0}}, store_push};
      store_next.level = store_used + (STORE_AW + 1)'(in_flight) + (STORE_AW + 1)'(cross_level);
      store_next.full  = store_used[STORE_AW] || (store_push && &store_used[STORE_AW-1:0]);
      if (store_push && res_wcommit) store_next.pub = store_wr + 1'b1;
      store_next.rd    = store_rd + {{STORE_AW{1'b0}}, store_read};
      store_next.read  = !cross_full && cross_room && store_ahead > {{STORE_AW{1'b0}}, store_read};
      store_next.pipe  = {read_pipe[1:0], store_read};
      store_next.room  = {4'd0, in_flight} + cross_level <= 6'd26;
      if (cross_we) begin
        store_next.expect_first = store_rdata[41];
        store_next.mark_next    = 1'b0;
      end
    end
  end

  ecc_ram #(.DW(42), .AW(STORE_AW), .SCRUB_WRITEBACK(1'b0), .READ_LATENCY(3)) u_store (
    .clk_a(tcam_clk), .rst_a(tcam_rst), .we_a(store_push), .addr_a(store_wr[STORE_AW-1:0]),
    .wdata_a({res_wcommit, res_wdata[40:0]}),
    .clk_b(tcam_clk), .re_b(store_read), .addr_b(store_rd[STORE_AW-1:0]), .rdata_b(store_rdata),
    .rvalid_b(store_rvalid), .rcorr_b(store_corr_unused), .runcorr_b(store_rerr),
    .scrub_interval(scrub_interval), .corr_count(store_corr_count), .uncorr_count(store_uncorr_count)
  );

  // A read is issued only with room in the crossing FIFO for it and for every read in flight. The
  // read enable is a flop decided from last cycle's pointers, so a read just issued must leave a
  // second word behind it, and the room flag keeps three more entries free than it counts.
  // The crossing FIFO must hold a whole round trip of entries (publish at the packet's end, pointer
  // synchronizers both ways, room flag, read latency: about 17 tcam cycles), or the store drains
  // slower than one entry per cycle. With 16 one-word entries it drained about 65 M words/s, below
  // the 87 M words/s of the reference mix at line rate.
  assign in_flight   = {1'b0, read_pipe[0]} + {1'b0, read_pipe[1]} + {1'b0, read_pipe[2]};
  assign store_ahead = store_pub - store_rd;
  assign cross_we    = read_pipe[2] && store_rvalid;

  // CROSSING FIFO
  // Pointers are cleared by the device reset only. While the transmitter is in reset its read
  // pointer stands still and the tcam side flushes by taking it (res_w_flush). Words the FIFO had
  // already fetched towards its output before the reset are still delivered after it, so the first
  // word written after a flush is marked and the transmit side drops every word before the mark.
  // The read state keeps its pointers over the reset, so it takes the freeze from a synchronizer and
  // never sees the assertion land on an edge. Reads in the two cycles before the freeze shows move the
  // pointer that the tcam side follows while it flushes, and their words come before the mark.
  sync_2ff #(.W(1)) u_freeze_sync (.clk(tx_clk), .d(rst), .q(frozen));

  async_fifo #(.DW(44), .AW(5), .COMPARE_STAGE(1'b1)) u_fifo (
    .wclk(tcam_clk), .wrst_dev(tcam_rst_local), .w_frozen(1'b0), .we(cross_we),
    .wdata({mark_next, store_rerr, expect_first, store_rdata[40:0]}), .wcommit(cross_we && store_rdata[41]),
    .full(cross_full), .wlevel(cross_level), .w_flush(res_w_flush),
    .rclk(tx_clk), .rrst_dev(rst_dev), .r_frozen(frozen), .re(fifo_pop), .rdata(fifo_head),
    .empty(fifo_empty), .rerr(fifo_rerr),
    .rcorr_event(cross_corr), .runcorr_event(cross_uncorr), .r_flush(1'b0)
  );

  // OUTPUT BUFFER
  // The mark flag is voted, since an upset would drop every result until the next transmitter reset
  tmr_reg #(.W(1)) u_mark_seen (
    .clk(tx_clk), .rst(rst), .d(mark_seen || (word_go && fifo_head[43])), .q(mark_seen), .cells()
  );

  assign awaiting_mark = !mark_seen;

  // Two registers after the FIFO keep its decoder and read enable off the framing path. One word of
  // the head entry is taken whenever a register is free, and the entry is popped with its last word,
  // so one word per cycle flows in steady state. Entries before the mark are dropped whole.
  assign word_go  = !fifo_empty && buffered != 2'd2;
  assign discard  = awaiting_mark && !fifo_head[43];
  assign fifo_pop = word_go && (discard || !fifo_head[40] || second);
  assign take     = word_go && !discard;
  assign in_word  = second ? {1'b0, fifo_head[19:0]} : {fifo_head[41], fifo_head[39:20]};
  assign head     = buffer[0];
  assign empty    = buffered == 0;

  always_ff @(posedge tx_clk) begin
    if (rst) begin
      buffered      <= '0;
      bad_word      <= 1'b0;
      second        <= 1'b0;
    end else begin
      buffered <= buffered + {1'b0, take} - {1'b0, pop};
      bad_word <= take && fifo_pop && (fifo_rerr || fifo_head[42]);
      if (word_go) second <= !fifo_pop;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (pop) begin
      buffer[0] <= (buffered == 2'd2) ? buffer[1] : in_word;
      buffer[1] <= in_word;
    end else if (take) begin
      if (buffered == 0) buffer[0] <= in_word;
      else               buffer[1] <= in_word;
    end
  end

  // FREED COUNT SNAPSHOT
  // Four-phase handshake: the core side loads the snapshot and raises ack, and the snapshot
  // stays still until the transmit side has dropped its request and seen ack fall.
  sync_2ff #(.W(1)) u_request_sync (.clk(core_clk), .d(request), .q(request_core));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack      <= 1'b0;
      snapshot <= '0;
    end else if (request_core && !ack) begin
      ack      <= 1'b1;
      snapshot <= {freed_parity, freed_count};
    end else if (!request_core) begin
      ack <= 1'b0;
    end
  end

  sync_2ff #(.W(1)) u_ack_sync (.clk(tx_clk), .d(ack), .q(ack_tx));

  always_ff @(posedge tx_clk) begin
    if (rst) begin
      request      <= 1'b0;
      have_count   <= 1'b0;
      count_tx     <= '0;
      bad_snapshot <= 1'b0;
    end else begin
      bad_snapshot <= 1'b0;
      if (!request && !ack_tx) begin
        request <= 1'b1;
      end else if (request && ack_tx) begin
        request <= 1'b0;
        if (^snapshot) begin
          bad_snapshot <= 1'b1;
        end else begin
          have_count <= 1'b1;
          count_tx   <= snapshot[11:0];
        end
      end
    end
  end

  // CREDIT WORDS
  // The change flag is a cycle late, which the gap of 125 cycles after each credit word covers.
  always_ff @(posedge tx_clk) count_changed <= (count_tx != last_sent);

  function automatic logic [5:0] crc6(input logic [13:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 13; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  assign credit_word = {2'b10, count_tx, crc6({2'b10, count_tx})};
  // An unchanged count is repeated, because a processor without credit has no other way to learn a count
  // whose only credit word was lost on the link. The decision is registered to keep it off the
  // framing path. Once wanted, a credit word stays wanted until it is sent, so the lag is safe.
  assign credit_wanted = have_count && gap_done && (after_reset || count_changed || repeat_due);

  // FRAMING
  // Whole packets are committed at once, so a packet in progress never runs dry. Credit
  // words go between packets. A reset can cut a packet after the FIFO's output register
  // took its next word, so a later word found outside a packet is dropped.
  assign continue_packet = in_packet && !empty && !head[20];
  assign send_credit     = !continue_packet && credit_due;
  assign start_packet    = !continue_packet && !send_credit && !empty && head[20];
  assign orphan          = !in_packet && !empty && !head[20];
  assign pop             = continue_packet || start_packet || orphan;

  always_comb begin
    word   = TRAINING;
    symbol = SYM_IDLE;
    if (continue_packet) begin
      word   = head[19:0];
      symbol = SYM_NEXT;
    end else if (send_credit) begin
      word   = credit_word;
      symbol = SYM_FIRST;
    end else if (start_packet) begin
      word   = head[19:0];
      symbol = SYM_FIRST;
    end
  end

  // The gearboxes load these before the first tx_clk edge applies the reset. They come up at zero after
  // configuration, and simulation starts them from zero as well.
  initial begin
    out_frame = '0;
    out_data  = '0;
  end

  always_ff @(posedge tx_clk) begin
    if (rst) begin
      in_packet   <= 1'b0;
      after_reset <= 1'b1;
      last_sent   <= '0;
      gap         <= 7'(CREDIT_GAP);
      gap_done    <= 1'b1;
      since_credit <= '0;
      repeat_due  <= 1'b0;
      credit_due  <= 1'b0;
      out_frame   <= SYM_IDLE;
      out_data    <= TRAINING;
    end else begin
      in_packet <= continue_packet || start_packet;
      credit_due <= credit_wanted && !send_credit;
      if (send_credit) begin
        since_credit <= '0;
        repeat_due   <= 1'b0;
      end else if (!repeat_due) begin
        since_credit <= since_credit + 1'b1;
        repeat_due   <= since_credit == 11'(CREDIT_REPEAT - 2);
      end
      if (send_credit) begin
        after_reset <= 1'b0;
        last_sent   <= count_tx;
        gap         <= '0;
        gap_done    <= 1'b0;
      end else if (!gap_done) begin
        gap      <= gap + 1'b1;
        gap_done <= (gap == 7'(CREDIT_GAP - 1));
      end
      out_frame <= symbol;
      out_data  <= word;
    end
  end

  // CLOCK-ALIVE TOGGLE
  // Only the device reset clears it, so it keeps toggling through a transmitter reset and the link manager
  // sees the clock return while it holds the transmitter.
  always_ff @(posedge tx_clk) begin
    if (rst_dev) alive_count <= '0;
    else         alive_count <= alive_count + 1'b1;
  end

  always_ff @(posedge tx_clk) tx_alive <= alive_count[2];

  // ERROR COUNTS
  link_event_counter u_fifo_count (.clk(tx_clk), .rst(rst_dev), .event_in(bad_word), .core_clk(core_clk), .count(fifo_errors));
  link_event_counter u_credit_count (.clk(tx_clk), .rst(rst_dev), .event_in(bad_snapshot), .core_clk(core_clk), .count(credit_errors));
  link_event_counter u_cross_corr_count (.clk(tx_clk), .rst(rst_dev), .event_in(cross_corr), .core_clk(core_clk),
                                         .count(cross_corr_count));
  link_event_counter u_cross_uncorr_count (.clk(tx_clk), .rst(rst_dev), .event_in(cross_uncorr), .core_clk(core_clk),
                                           .count(cross_uncorr_count));

  // Zero as after configuration
  initial begin
    buffer[0]     = '0;
    buffer[1]     = '0;
    count_changed = '0;
    tx_alive      = '0;
  end

endmodule
