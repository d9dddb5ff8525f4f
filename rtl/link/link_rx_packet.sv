// Packet assembly, CRC-32 and length check, and the packet FIFO into the core domain.
module link_rx_packet (
  input  logic        clk,
  input  logic        rst,               // receive domain reset, link or device
  input  logic        rst_dev,           // device reset in the receive domain
  input  logic        rst_freeze,        // the same reset as rst from its own synchronizer, asserted asynchronously
  input  logic        active,            // framing locked
  input  logic [3:0]  symbol,
  input  logic [31:0] word,

  input  logic        core_clk,
  input  logic        core_rst,          // device reset in the core domain
  input  logic        fifo_re,
  output logic [63:0] fifo_rdata,
  output logic        fifo_empty,
  output logic        fifo_rerr,
  output logic        fifo_corr,         // corrected and uncorrectable words at the output, core domain
  output logic        fifo_uncorr,
  input  logic        fifo_flush,

  output logic        crc_error,         // one-cycle event strobes, receive domain
  output logic        framing_error,
  output logic        dropped
);

  localparam logic [3:0] SYM_IDLE  = 4'b1000;
  localparam logic [3:0] SYM_FIRST = 4'b1110;
  localparam logic [3:0] SYM_NEXT  = 4'b1100;

  localparam int QUEUE_DEPTH = 16;               // one LUT RAM deep

  // Write queue entry: {we, commit, discard, entry}
  typedef struct packed {
    logic        we;
    logic        commit;
    logic        discard;
    logic [63:0] entry;
  } op_t;

  logic        in_packet;
  logic        seen_start;
  logic [31:0] pending;
  logic [31:0] high_word;
  logic        half;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] crc_shifted;
  logic [31:0] word_part;
  logic [31:0] word_term_in;           // word part of the CRC step, a cycle ahead
  logic        is_first_in;
  logic        is_next_in;
  logic [31:0] word_in;
  logic [31:0] word_term;
  logic [31:0] pending_term;           // word part of the CRC step for pending
  logic        end_valid;
  logic        crc_match;              // pending equals the CRC of the words before it
  logic        end_length_good;
  logic        end_overflow;
  logic        end_pushed;
  logic        end_half;
  logic [31:0] end_high;
  logic [3:0]  count;
  logic [3:0]  header;                 // type and segment count
  logic        overflow;
  logic        pushed;
  logic        is_first;
  logic        is_next;
  logic        ends;
  logic        crc_good;
  logic        good;
  logic        data_want;
  logic        end_keep;
  logic        end_discard;
  logic [3:0]  expected;

  op_t         queue [QUEUE_DEPTH];
  logic [4:0]  queue_wr;
  logic [4:0]  queue_rd;
  logic [4:0]  queue_rd_inc;           // queue_rd + 1, held beside it
  logic [4:0]  queue_used;
  logic        room_end;               // queue room, one cycle old, so one push less than it shows
  logic        room_data;
  logic        push;
  op_t         push_op;
  logic        push_q;                 // push a cycle late, to the queue write
  op_t         push_op_q;
  op_t         head;
  logic        head_valid;
  logic        pop;

  logic        fifo_we;
  logic        fifo_commit;
  logic        fifo_frozen;
  logic        fifo_discard;
  logic        fifo_full;
  logic [9:0]  fifo_level;
  logic        write_room;             // FIFO neither full nor above 509 words, a cycle late
  logic [63:0] fifo_wdata;

  // LENGTH FROM THE HEADER, CRC WORD EXCLUDED
  function automatic logic [3:0] packet_words(input logic [1:0] kind, input logic [1:0] segments);
    logic [3:0] body;
    case (segments)
      2'd0:    body = 4'd3;
      2'd1:    body = 4'd5;
      2'd2:    body = 4'd8;
      default: body = 4'd10;
    endcase
    case (kind)
      2'd1:    return body + 4'd2;
      2'd2:    return 4'd1;
      default: return body + 4'd1;
    endcase
  endfunction

  // CRC
  // The CRC step is linear, so it splits into a part from the state and a part from the word.
  // The word's part is taken a cycle ahead while the word waits in an input register, which leaves
  // only the state part in the loop. Both parts are built as fixed three-level XOR trees per bit.
  // The kept nets stop the synthesis from sharing terms across bits, which made the trees six
  // levels deep.
  function automatic logic [31:0] crc_column(input int j, input bit from_word);
    logic [31:0] value;
    value = from_word ? 32'd0 : 32'd1 << j;
    for (int i = 31; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ (from_word && i == j)) ? 32'h04C1_1DB7 : 32'h0);
    return value;
  endfunction

  function automatic logic [31:0] crc_row(input logic [4:0] i, input bit from_word);
    logic [31:0] row;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc_column(j, from_word);
      row[j] = column[i];
    end
    return row;
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_crc_bit
    localparam logic [31:0] STATE_ROW = crc_row(5'(i), 1'b0);
    localparam logic [31:0] WORD_ROW  = crc_row(5'(i), 1'b1);
    (* keep *) logic [7:0] group_xor;
    (* keep *) logic [1:0] half_xor;
    (* keep *) logic [7:0] word_group_xor;
    (* keep *) logic [1:0] word_half_xor;
    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_xor[g]      = ^(crc[4*g +: 4] & STATE_ROW[4*g +: 4]);
      assign word_group_xor[g] = ^(word[4*g +: 4] & WORD_ROW[4*g +: 4]);
    end
    assign half_xor[0]      = ^group_xor[3:0];
    assign half_xor[1]      = ^group_xor[7:4];
    assign crc_shifted[i]   = half_xor[0] ^ half_xor[1];
    assign word_half_xor[0] = ^word_group_xor[3:0];
    assign word_half_xor[1] = ^word_group_xor[7:4];
    assign word_part[i]     = word_half_xor[0] ^ word_half_xor[1];
  end

  always_ff @(posedge clk) begin
    is_first_in  <= active && symbol == SYM_FIRST;
    is_next_in   <= active && symbol == SYM_NEXT;
    word_in      <= word;
    word_term_in <= word_part;
  end

  assign word_term = word_term_in;
  assign crc_next  = crc_shifted ^ pending_term;

  assign is_first = is_first_in;
  assign is_next  = is_next_in;
  assign ends     = in_packet && !is_next;
  assign expected = packet_words(header[3:2], header[1:0]);

  // PACKET END
  // A packet is judged a cycle after its end from a copy of its state, because the next
  // packet may start in the cycle the last one ends.
  always_ff @(posedge clk) begin
    crc_match <= (pending == crc);
    if (ends) begin
      end_length_good <= (count == expected + 4'd1);
      end_overflow    <= overflow;
      end_pushed      <= pushed;
      end_half        <= half;
      end_high        <= high_word;
    end
  end

  assign crc_good = crc_match;
  assign good     = end_valid && crc_good && end_length_good && !end_overflow;

  // ASSEMBLY
  // The newest word is held back until the next symbol shows whether it is the CRC word. A data
  // entry needs two words after the header, so it never falls in the cycle that judges a packet
  // end, and the two kinds of push are formed side by side.
  assign data_want   = in_packet && is_next && half && !overflow && count < 4'd13;
  assign end_keep    = good && (end_pushed || end_half);
  assign end_discard = end_valid && !good && end_pushed;
  assign push        = (end_keep && (!end_half || room_end)) || end_discard || (data_want && room_data);

  // A discard entry carries no data, so the data follows end_valid alone
  assign push_op.we      = !end_valid || (end_half && !end_discard);
  assign push_op.commit  = end_valid && !end_discard;
  assign push_op.discard = end_discard;
  assign push_op.entry   = end_valid ? {end_high, 32'd0} : {high_word, pending};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet     <= 1'b0;
      seen_start    <= 1'b0;
      pending       <= '0;
      pending_term  <= '0;
      high_word     <= '0;
      half          <= 1'b0;
      crc           <= '1;
      count         <= '0;
      header        <= '0;
      overflow      <= 1'b0;
      pushed        <= 1'b0;
      end_valid     <= 1'b0;
      crc_error     <= 1'b0;
      framing_error <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      end_valid     <= ends;
      crc_error     <= end_valid && !crc_good;
      framing_error <= (active && !(symbol == SYM_IDLE || symbol == SYM_FIRST || symbol == SYM_NEXT)) ||
                       (end_valid && crc_good && !end_length_good) || (is_next && !in_packet && seen_start);
      dropped       <= end_valid && crc_good && end_length_good &&
                       (end_overflow || (end_half && !room_end));

      if (ends) in_packet <= 1'b0;

      if (is_first) begin
        in_packet    <= 1'b1;
        seen_start   <= 1'b1;
        pending      <= word_in;
        pending_term <= word_term;
        header       <= {word_in[31:30], word_in[28:27]};
        crc          <= '1;
        count        <= 4'd1;
        half         <= 1'b0;
        overflow     <= 1'b0;
        pushed       <= 1'b0;
      end else if (is_next && in_packet) begin
        crc          <= crc_next;
        pending      <= word_in;
        pending_term <= word_term;
        if (count != 4'hF) count <= count + 1'b1;
        if (!half) begin
          high_word <= pending;
          half      <= 1'b1;
        end else begin
          half <= 1'b0;
          if (data_want && room_data) pushed <= 1'b1;
          else                        overflow <= 1'b1;
        end
      end

      if (!active) seen_start <= 1'b0;
    end
  end

  // WRITE QUEUE
  // Entries wait here while the FIFO is full. The FIFO's full flag and level are taken a cycle
  // late to keep its pointer arithmetic off this path, so a write is let go only with room for
  // two more in flight. A discard rewinds the FIFO's write pointer in its own cycle and blocks
  // no write after it.
  assign queue_used = queue_wr - queue_rd;
  assign head_valid = queue_wr != queue_rd;

  // The room flags are registered off the push path, and a push is written a cycle after its
  // decision, so two pushes can be on their way when a flag is read. Each flag also asks for one
  // entry more than its push needs.
  always_ff @(posedge clk) begin
    room_end  <= queue_used < 5'(QUEUE_DEPTH - 2);
    room_data <= queue_used <= 5'(QUEUE_DEPTH - 4);
  end
  assign head       = queue[queue_rd[3:0]];
  assign pop        = head_valid && (head.discard || !head.we || write_room);

  always_ff @(posedge clk) begin
    if (rst) write_room <= 1'b0;
    else     write_room <= !fifo_full && fifo_level < 10'd510;
  end

  // PACKET COMMIT
  // The commit decision is registered before the queue write, because its inputs are spread wide
  // and its enable fans out to every queue entry.
  always_ff @(posedge clk) begin
    if (rst) push_q <= 1'b0;
    else     push_q <= push;
    push_op_q <= push_op;
  end

  always_ff @(posedge clk)
    if (push_q) queue[queue_wr[3:0]] <= push_op_q;

  // The queue pointers are voted, because a skipped or replayed entry could commit part of a packet. The read
  // pointer is held with its successor, so the pop, which waits for the head read, only selects between them.
  logic [4:0] queue_rd_next;
  logic [4:0] queue_rd_inc_next;

  always_comb begin
    if (rst) begin
      queue_rd_next     = 5'd0;
      queue_rd_inc_next = 5'd1;
    end else begin
      queue_rd_next     = pop ? queue_rd_inc : queue_rd;
      queue_rd_inc_next = pop ? queue_rd_inc + 1'b1 : queue_rd_inc;
    end
  end

  tmr_reg #(.W(15)) u_queue_pointers (
    .clk(clk), .rst(1'b0), .d({rst ? 5'd0 : queue_wr + 5'(push_q), queue_rd_next, queue_rd_inc_next}),
    .q({queue_wr, queue_rd, queue_rd_inc}), .cells()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_we      <= 1'b0;
      fifo_commit  <= 1'b0;
      fifo_discard <= 1'b0;
    end else begin
      fifo_we      <= pop && head.we;
      fifo_commit  <= pop && head.commit;
      fifo_discard <= pop && head.discard;
    end
  end

  // FREEZE
  // The reset stops the FIFO's sent pointer as it asserts, also while the receive clock is stopped. The
  // write state keeps its pointers over the reset, so it takes the freeze from a synchronizer on this clock
  // and never sees the assertion land on an edge.
  sync_2ff #(.W(1)) u_freeze_sync (.clk(clk), .d(rst_freeze), .q(fifo_frozen));

  always_ff @(posedge clk) fifo_wdata <= head.entry;

  // PACKET FIFO
  // The write state loop runs at the link clock, so each of its cells forms its own next value
  async_fifo #(.DW(64), .AW(9), .WRITE_OWN_NEXT(1'b1)) u_fifo (
    .wclk(clk), .wrst_dev(rst_dev), .w_frozen(fifo_frozen), .w_hold(rst_freeze), .w_discard(fifo_discard),
    .we(fifo_we),
    .wdata(fifo_wdata), .wcommit(fifo_commit), .full(fifo_full), .wlevel(fifo_level),
    .w_flush(1'b0),
    .rclk(core_clk), .rrst_dev(core_rst), .r_frozen(1'b0), .re(fifo_re), .rdata(fifo_rdata),
    .empty(fifo_empty), .rerr(fifo_rerr), .rcorr_event(fifo_corr),
    .runcorr_event(fifo_uncorr), .r_flush(fifo_flush)
  );

  // Zero as after configuration
  initial begin
    crc_match       = '0;
    end_half        = '0;
    end_high        = '0;
    end_length_good = '0;
    end_overflow    = '0;
    end_pushed      = '0;
    fifo_wdata      = '0;
    is_first_in     = '0;
    is_next_in      = '0;
    push_op_q       = '0;
    push_q          = '0;
    room_data       = '0;
    room_end        = '0;
    word_in         = '0;
    word_term_in    = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] = '0;
  end

endmodule
