// Receive link testbench: bit-level sender with drift and skew into link_rx and the link manager.
`timescale 1ns / 1ps
module tb_link_rx #(
  parameter int FRAME_TARGET = 63
);

  // SETTINGS
  int unsigned seed        = 1;
  int          bad_runs [3] = '{5, 20, 300};
  int          packets     = 300;
  int          corrupt_good = -1;     // corrupt this good packet on the wire but still expect it
  real         skip_wait_ns;          // twice the first training, plus margin
  int          keep_sequence = 0;     // run the sequence where it is meant to be skipped, to show the check bites
  real         ppm_peak    = 100.0;
  int          skew_spread = 600;
  real         skew_ps [10];          // pairs 0..7, frame, clock

  // PINS AND CLOCKS
  logic       pad_clk = 1'b0;
  logic       pad_frm = 1'b0;
  logic [7:0] pad_d   = '0;
  logic       core_clk = 1'b0;
  logic       dev_arst = 1'b1;
  logic       core_rst;
  logic       enable = 1'b1;
  logic [2:0] enable_off = '0;           // clears one register port copy's enable alone
  logic [2:0] request_on = '0;           // raises one manager copy's reset request alone at the receiver

  always #6.6665 core_clk = !core_clk;

  // DUT
  logic             link_arst;
  logic             rx_clk;
  logic             rx_in_reset, rx_alive, rx_locked, rx_lost;
  logic [2:0]       rx_state;
  logic [8:0][6:0]  rx_tap;
  logic             fifo_re;
  logic [63:0]      fifo_rdata;
  logic             fifo_empty, fifo_rerr, fifo_flush;
  logic [15:0]      crc_errors, framing_errors, dropped_packets;
  logic [2:0][15:0] fsm_mismatches;
  logic             link_up, link_flush;
  logic             enable_copy [3];
  logic             request_copy [3];
  logic             arst_copy [3];
  logic             up_copy [3], down_copy [3], flush_copy [3], parity_copy [3];
  logic [2:0]       epoch_copy [3];
  logic [2:0]       epoch, mgr_state;
  logic [2:0][15:0] mgr_mismatches;
  logic             mgr_eclk_stop, mgr_div_reset, mgr_gearbox_reset;
  logic             eclk_stop, div_reset, gearbox_reset;
  bit               skip_sequence = 1'b0;   // leave the receiver's gearbox controls at their port defaults
  bit               skip_window = 1'b0;

  assign eclk_stop     = skip_sequence ? 1'b0 : mgr_eclk_stop;
  assign div_reset     = skip_sequence ? 1'b0 : mgr_div_reset;
  assign gearbox_reset = skip_sequence ? 1'b0 : mgr_gearbox_reset;

  reset_sync u_core_rst (.clk(core_clk), .arst(dev_arst), .rst(core_rst));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    assign enable_copy[k] = enable && !enable_off[k];
    assign arst_copy[k]   = request_copy[k] || request_on[k];
  end

  link_rx #(.FRAME_TARGET(FRAME_TARGET)) u_rx (
    .pad_clk(pad_clk), .pad_frm(pad_frm), .pad_d(pad_d), .dev_arst(dev_arst), .link_arst(link_arst),
    .link_arst_copy(arst_copy), .eclk_stop(eclk_stop), .div_reset(div_reset), .gearbox_reset(gearbox_reset),
    .rx_clk(rx_clk), .rx_in_reset(rx_in_reset), .rx_alive(rx_alive), .rx_locked(rx_locked),
    .rx_lost(rx_lost), .rx_state(rx_state), .rx_tap(rx_tap),
    .core_clk(core_clk), .core_rst(core_rst), .fifo_re(fifo_re), .fifo_rdata(fifo_rdata),
    .fifo_empty(fifo_empty), .fifo_rerr(fifo_rerr), .fifo_flush(fifo_flush),
    .crc_errors(crc_errors), .framing_errors(framing_errors), .dropped_packets(dropped_packets),
    .fsm_mismatches(fsm_mismatches)
  );

  link_mgr u_mgr (
    .clk(core_clk), .arst(dev_arst), .enable_copy(enable_copy), .rx_in_reset(rx_in_reset), .rx_alive(rx_alive),
    .rx_locked(rx_locked), .rx_lost(rx_lost), .rx_reset_request(link_arst), .rx_reset_request_copy(request_copy),
    .rx_eclk_stop(mgr_eclk_stop),
    .rx_div_reset(mgr_div_reset), .rx_gearbox_reset(mgr_gearbox_reset), .tx_eclk_stop(), .tx_div_reset(),
    .tx_gearbox_reset(), .tx_hold(), .fifo_flush(fifo_flush),
    .link_up(link_up), .epoch(epoch), .link_flush(link_flush), .link_up_copy(up_copy), .link_down_copy(down_copy),
    .link_flush_copy(flush_copy), .epoch_copy(epoch_copy), .status_parity_copy(parity_copy),
    .state(mgr_state), .mismatches(mgr_mismatches)
  );

  // STATUS AS THE REGISTER PORT SEES IT
  // The same crossings as the top level's LINK_STATUS, receiver lock in bit 0 and state in bits 10:8
  logic       status_locked;
  logic [2:0] status_state;

  sync_2ff u_locked_sync (.clk(core_clk), .d(rx_locked), .q(status_locked));
  cdc_static #(.W(3)) u_state_sync (.dst_clk(core_clk), .src_bus(rx_state), .dst_bus(status_state));

  // SCOREBOARD
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // GEARBOX SEQUENCE MONITOR
  // Levels {stop, divider reset, gearbox reset} at the receiver's ports, in the order that
  // releases the gearbox. Any other change after the device reset counts as an error.
  function automatic logic [2:0] sequence_levels(input int step);
    case (step)
      0:       return 3'b001;
      1:       return 3'b101;
      2:       return 3'b111;
      3:       return 3'b101;
      4:       return 3'b001;
      default: return 3'b000;
    endcase
  endfunction

  int sequence_step = 0;
  int sequences = 0;
  int sequences_at_up = 0;
  int sequence_errors = 0;
  int up_while_skipped = 0;

  always @(eclk_stop or div_reset or gearbox_reset) begin
    logic [2:0] levels;
    levels = {eclk_stop, div_reset, gearbox_reset};
    if (dev_arst) begin
      sequence_step = (levels == 3'b000) ? 5 : 0;
    end else if (sequence_step < 5 && levels == sequence_levels(sequence_step + 1)) begin
      sequence_step++;
      if (sequence_step == 5) sequences++;
    end else if (sequence_step == 5 && levels == 3'b001) begin
      sequence_step = 0;
    end else if (levels != sequence_levels(sequence_step)) begin
      sequence_errors++;
      $display("%0t: gearbox controls %03b out of order at step %0d", $time, levels, sequence_step);
      sequence_step = (levels == 3'b000) ? 5 : 0;
    end
  end

  always @(posedge link_up) if (skip_window) up_while_skipped++;

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 31; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  // Data words of a packet, CRC word excluded
  function automatic int body_words(input logic [31:0] header);
    int segment_words;
    case (header[28:27])
      2'd0:    segment_words = 3;
      2'd1:    segment_words = 5;
      2'd2:    segment_words = 8;
      default: segment_words = 10;
    endcase
    case (header[31:30])
      2'd1:    return 2 + segment_words;
      2'd2:    return 1;
      default: return 1 + segment_words;
    endcase
  endfunction

  // WIRE QUEUE: {frame symbol, data word}
  logic [35:0] wire_queue [$];
  logic [31:0] expected [$];          // good packets' words, flattened
  int          expected_packets = 0;
  int          bad_sent = 0;
  int          good_sent = 0;
  bit          clock_run = 1'b1;
  realtime     last_word_start;       // the last queued word started to leave
  bit          frame_garble = 1'b0;

  // A one-segment search, whose bad copy has a wrong CRC word, when search is set
  task automatic send_packet(input bit bad, input bit corrupt_expected, input bit search = 1'b0);
    logic [31:0] words [16];
    logic [31:0] crc;
    int          n;
    int          kind;
    kind = search ? 0 : $urandom_range(0, 9);
    words[0] = $urandom;
    words[0][10:0] = '0;
    if (search)        words[0][31:27] = 5'd0;
    else if (kind < 6) words[0][31:30] = 2'd0;
    else if (kind < 8) begin
      words[0][31:30] = 2'd1;
      words[0][28:27] = $urandom_range(0, 1) ? 2'd1 : 2'd3;
    end else if (kind < 9) begin
      words[0] = {2'b10, 18'd0, 12'($urandom)};
    end else words[0][31:30] = 2'd3;
    n = body_words(words[0]);
    for (int i = 1; i < n; i++) words[i] = $urandom;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < n; i++) crc = crc32(crc, words[i]);
    words[n] = crc;
    if (!bad) begin
      for (int i = 0; i < n; i++) expected.push_back(words[i]);
      expected_packets++;
      good_sent++;
    end else begin
      bad_sent++;
    end
    if (bad || corrupt_expected) begin
      int which;
      which = search ? n : $urandom_range(0, n);
      words[which] = words[which] ^ (32'd1 << $urandom_range(0, 31));
    end
    for (int i = 0; i <= n; i++) wire_queue.push_back({(i == 0) ? 4'b1110 : 4'b1100, words[i]});
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) wire_queue.push_back({4'b1000, 32'hAAAAAAAA});
  endtask

  // BIT-LEVEL SENDER
  // Bit times follow a slowly wandering rate of up to ppm_peak, rounded to whole
  // picoseconds. Every pair lags the sender's bit boundary by its own skew.
  real   bit_time_ps;
  real   step_ns;
  real   time_ps = 0.0;
  longint bit_count = 0;
  logic [35:0] current;

  // Pins in order of their lag, so each bit is driven by one process without forks
  int pin_order [10];

  task automatic drive(input int pin, input logic value);
    if (pin == 9)      pad_clk = value;
    else if (pin == 8) pad_frm = value;
    else               pad_d[pin] = value;
  endtask

  initial begin
    current = {4'b1000, 32'hAAAAAAAA};
    #100;
    forever begin
      real ppm;
      int  b;
      b = 3 - int'(bit_count % 4);
      if (b == 3) begin
        if (wire_queue.size() != 0) begin
          current = wire_queue.pop_front();
          if (wire_queue.size() == 0) last_word_start = $realtime;
        end else begin
          current = {4'b1000, 32'hAAAAAAAA};
        end
        if (frame_garble) current[35:32] = 4'($urandom_range(0, 15));
      end
      ppm         = ppm_peak * $sin(2.0 * 3.14159265 * real'(bit_count) / 40000.0);
      bit_time_ps = 2000.0 * (1.0 + ppm * 1.0e-6);
      begin
        longint now_ps;
        longint next_ps;
        longint lag_ps;
        now_ps  = longint'(time_ps);
        time_ps = time_ps + bit_time_ps;
        next_ps = longint'(time_ps);
        lag_ps  = 0;
        for (int k = 0; k < 10; k++) begin
          int pin;
          pin = pin_order[k];
          step_ns = real'(longint'(skew_ps[pin]) - lag_ps) / 1000.0;
          #(step_ns);
          lag_ps = longint'(skew_ps[pin]);
          if (clock_run) begin
            if (pin == 9)      drive(9, b % 2 == 1);
            else if (pin == 8) drive(8, current[32 + b]);
            else               drive(pin, current[4 * pin + b]);
          end
        end
        step_ns = real'(next_ps - now_ps - lag_ps) / 1000.0;
        #(step_ns);
      end
      bit_count++;
    end
  end

  // CORE-SIDE READER
  int          rx_words_left = 0;
  int          rx_packets = 0;
  logic [31:0] rx_words [$];

  bit          reader_hold = 1'b0;
  int          flushed_words = 0;
  int          flushes = 0;

  assign fifo_re = !fifo_empty && !reader_hold;

  always @(posedge core_clk) begin
    if (link_flush) begin
      flushes++;
      rx_words_left = 0;
      rx_words.delete();
      flushed_words += expected.size();
      expected.delete();
    end else if (fifo_re) begin
      check(!fifo_rerr, "packet FIFO uncorrectable");
      for (int half = 0; half < 2; half++) begin
        logic [31:0] w;
        w = half == 0 ? fifo_rdata[63:32] : fifo_rdata[31:0];
        if (rx_words_left == 0 && half == 0) rx_words_left = body_words(w);
        if (rx_words_left > 0) begin
          rx_words.push_back(w);
          rx_words_left--;
          if (rx_words_left == 0) begin
            bit ok;
            ok = 1'b1;
            for (int i = 0; i < rx_words.size(); i++) begin
              if (expected.size() == 0 || expected[0] !== rx_words[i]) ok = 1'b0;
              if (expected.size() != 0) void'(expected.pop_front());
            end
            check(ok, $sformatf("packet %0d content (header %08x)", rx_packets, rx_words[0]));
            rx_packets++;
            rx_words.delete();
          end
        end else if (w !== 32'd0) begin
          check(1'b0, "pad word not zero");
        end
      end
    end
  end

  // COPY OUTPUTS
  // The status flags of every manager copy must match the wrapper's vote in every cycle, upsets included,
  // since they are registered from the voted next state. The epoch and the reset request are state bits
  // and may differ only in a cycle with an upset in that copy.
  int copy_flag_errors = 0;
  int copy_state_differs = 0;

  always @(negedge core_clk)
    if (!dev_arst && !core_rst)
      for (int k = 0; k < 3; k++) begin
        if (up_copy[k] !== link_up || down_copy[k] !== !link_up || flush_copy[k] !== link_flush ||
            parity_copy[k] !== ^{link_flush, link_up, epoch})
          copy_flag_errors++;
        if (epoch_copy[k] !== epoch || request_copy[k] !== link_arst) copy_state_differs++;
      end

  // DEBUG TRACE
  longint rx_cycles = 0;
  always @(posedge rx_clk) rx_cycles++;

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        #2000;
        $display("%0t rx cycles %0d bits %0d", $time, rx_cycles, bit_count);
        $display("%0t mgr %0d req %0b rx_state %0d inrst %0b alive %0b align %0d frame tap %0d eye %0d pair %0d",
                 $time, mgr_state, link_arst, rx_state, rx_in_reset, rx_alive,
                 u_rx.u_fabric.u_align.state, rx_tap[8], u_rx.u_fabric.u_align.u_eye.state,
                 u_rx.u_fabric.u_align.pair);
      end
    end
  end

  // SEQUENCE
  task automatic wait_link_up(input int limit_us, input string what);
    int waited;
    waited = 0;
    while (!link_up && waited < limit_us * 10) begin
      #100;
      waited++;
    end
    check(link_up, what);
    check(sequences > sequences_at_up, {what, ": gearbox sequence before the lock"});
    sequences_at_up = sequences;
  endtask

  task automatic wait_drained(input string what);
    int waited;
    waited = 0;
    while ((wire_queue.size() != 0 || expected.size() != 0) && waited < 2000) begin
      #100;
      waited++;
    end
    #500;
    check(expected.size() == 0, what);
  endtask

  task automatic traffic(input int count, input int bad_every);
    int good_index;
    for (int i = 0; i < count; i++) begin
      bit bad;
      bad = bad_every != 0 && ($urandom_range(0, bad_every - 1) == 0);
      send_packet(bad, !bad && good_sent == corrupt_good);
      send_idle($urandom_range(0, 3));
      while (wire_queue.size() > 64) #20;
    end
  endtask

  initial begin
    logic [2:0] epoch_before;
    int         crc_before;

    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("packets=%d", packets)) ;
    if ($value$plusargs("corrupt_good=%d", corrupt_good)) ;
    if ($value$plusargs("keep_sequence=%d", keep_sequence)) ;
    seed = $urandom(seed);
    // Frame pair lag 700..1300 ps, data pairs within skew_spread of it, clock anywhere in a bit
    if ($value$plusargs("skew_spread=%d", skew_spread)) ;
    skew_ps[8] = real'($urandom_range(700, 1300));
    for (int p = 0; p < 8; p++) skew_ps[p] = skew_ps[8] + real'($urandom_range(0, 2 * skew_spread)) - real'(skew_spread);
    skew_ps[9] = real'($urandom_range(100, 1900));
    for (int k = 0; k < 10; k++) pin_order[k] = k;
    for (int i = 0; i < 10; i++)
      for (int k = 0; k < 9 - i; k++)
        if (skew_ps[pin_order[k]] > skew_ps[pin_order[k+1]]) begin
          int swap;
          swap = pin_order[k];
          pin_order[k] = pin_order[k+1];
          pin_order[k+1] = swap;
        end
    $display("skew ps: %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f frame %0.0f clock %0.0f",
             skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], skew_ps[4], skew_ps[5], skew_ps[6],
             skew_ps[7], skew_ps[8], skew_ps[9]);

    #200 dev_arst = 1'b0;
    #500;
    check((^{link_up, link_arst, fifo_flush, link_flush, epoch, mgr_state, fifo_empty,
                       rx_in_reset, rx_locked, rx_lost, rx_state}) !== 1'bx,
          $sformatf("no unknown control output after reset: up %b req %b flush %b %b epoch %b state %b empty %b rx %b %b %b %b",
                    link_up, link_arst, fifo_flush, link_flush, epoch, mgr_state, fifo_empty,
                    rx_in_reset, rx_locked, rx_lost, rx_state));

    // TRAINING AND TRAFFIC
    wait_link_up(400, "link up after training");
    skip_wait_ns = 2 * ($realtime - 700.0) + 20000.0;
    $display("%0t: link up, taps %0d %0d %0d %0d %0d %0d %0d %0d frame %0d, offsets %h frame %0d", $time,
             rx_tap[0], rx_tap[1], rx_tap[2], rx_tap[3], rx_tap[4], rx_tap[5], rx_tap[6], rx_tap[7], rx_tap[8],
             u_rx.u_fabric.u_align.data_offset, u_rx.u_fabric.u_align.frame_offset);
    check(epoch == 3'd0, "epoch 0 after first lock");
    traffic(packets, 8);
    wait_drained("all good packets delivered");
    #2000;
    check(int'(crc_errors) == bad_sent, $sformatf("CRC error count %0d, sent %0d bad", crc_errors, bad_sent));
    check(dropped_packets == 0, "no packet dropped");

    // BAD PACKETS BACK TO BACK
    // Runs of one-segment searches with a wrong CRC word at line rate, each followed by three good ones.
    // Every bad packet is discarded, and the discards must leave room for the good packets behind them.
    foreach (bad_runs[r]) begin
      int dropped_before;
      int crc_errors_before;
      dropped_before    = dropped_packets;
      crc_errors_before = crc_errors;
      while (wire_queue.size() != 0) #100;
      #500;
      for (int i = 0; i < bad_runs[r] + 3; i++) begin
        send_packet(i < bad_runs[r], 1'b0, 1'b1);
        while (wire_queue.size() > 64) #20;
      end
      wait_drained($sformatf("three good searches delivered behind %0d bad ones", bad_runs[r]));
      #2000;
      check(dropped_packets == dropped_before && int'(crc_errors) == crc_errors_before + bad_runs[r],
            $sformatf("%0d bad searches discarded and none of the good dropped (%0d dropped, %0d CRC errors)",
                      bad_runs[r], dropped_packets - dropped_before, crc_errors - crc_errors_before));
    end

    // FRAMING LOSS AND RELOCK WITH PACKETS QUEUED
    // The reader stalls so that packets wait in the FIFO when framing is lost. The flush
    // must remove them, and none may be read after the relock.
    reader_hold = 1'b1;
    traffic(packets / 2, 0);
    while (wire_queue.size() != 0) #100;
    #1000;
    $display("%0t: %0d words waiting in the packet FIFO at the framing loss", $time, expected.size());
    check(expected.size() > 100, "packets queued at the framing loss");
    epoch_before = epoch;
    frame_garble = 1'b1;
    #400;
    frame_garble = 1'b0;
    #2000;
    check(!link_up, "link down after framing loss");
    check(flushed_words > 100 && expected.size() == 0, "queued packets flushed");
    check(fifo_empty, "packet FIFO empty after the flush");
    reader_hold = 1'b0;
    wait_link_up(400, "link up after relock");
    check(epoch == epoch_before + 3'd1, "epoch advanced once by the framing loss");
    crc_before = crc_errors;
    traffic(packets / 2, 8);
    wait_drained("packets delivered after relock");

    // RECEIVE CLOCK LOSS
    epoch_before = epoch;
    check(status_locked && status_state == 3'd3, "receiver shown locked before the clock stops");
    clock_run = 1'b0;
    #4000;
    check(!link_up, "link down after clock loss");
    check(rx_in_reset && !rx_locked && !rx_lost && rx_state != 3'd3 && rx_state != 3'd4,
          $sformatf("receiver reset clears lock, loss and state without a clock: locked %b lost %b state %0d",
                    rx_locked, rx_lost, rx_state));
    check(!status_locked && status_state != 3'd3,
          $sformatf("status shows the stopped receiver not locked: bit 0 %b state %0d", status_locked, status_state));
    clock_run = 1'b1;
    wait_link_up(400, "link up after clock returns");
    check(epoch == epoch_before + 3'd1, "epoch advanced once by the clock loss");
    traffic(packets / 2, 0);
    wait_drained("packets delivered after clock loss");

    // RECEIVE CLOCK LOSS AFTER A PACKET
    // The clock stops at times after the last word of a one-segment search has left at which the receiver
    // commits the packet in its last cycles. The search is either read before the core flushes the link or
    // dropped with it, and never read after the flush.
    for (int stop_ns = 84; stop_ns <= 92; stop_ns += 4) begin
      int packets_before;
      int flushes_before;
      int late;
      epoch_before = epoch;
      while (wire_queue.size() != 0) #100;
      #500;
      send_packet(1'b0, 1'b0, 1'b1);
      while (wire_queue.size() != 0) #1;
      #(last_word_start + 8.0 + real'(stop_ns) - $realtime);
      flushes_before = flushes;
      clock_run = 1'b0;
      wait (flushes > flushes_before);
      wait (!link_flush);
      flushes_before = flushes;
      packets_before = rx_packets;
      #3000;
      clock_run = 1'b1;
      wait_link_up(400, $sformatf("link up after the clock stopped %0d ns after a packet", stop_ns));
      #2000;
      late = rx_packets - packets_before;
      check(late == 0 && flushes == flushes_before && epoch == epoch_before + 3'd1,
            $sformatf("clock stopped %0d ns after a packet: %0d packets read after the flush", stop_ns, late));
      expected.delete();
    end

    // UPSETS IN ONE COPY
    // One copy's state, reset synchronizer and status synchronizer flops are flipped in
    // mid-traffic. The votes must mask each, so no packet is lost and the link stays up.
    traffic(packets / 4, 0);
    #300;
    @(negedge rx_clk);
    u_rx.u_fabric.u_fsm.u_copy1.state_own = ~u_rx.u_fabric.u_fsm.u_copy1.state_own;
    @(negedge rx_clk);
    u_rx.u_fabric.u_fsm.u_copy2.u_rst.chain = 3'b111;
    @(negedge core_clk);
    u_mgr.u_copy0.state_own = ~u_mgr.u_copy0.state_own;
    @(negedge core_clk);
    u_mgr.u_copy2.u_rst.chain = 3'b111;
    @(negedge core_clk);
    u_mgr.u_copy1.u_sync.stage[1] = ~u_mgr.u_copy1.u_sync.stage[1];
    wait_drained("packets delivered across the upsets");
    check(link_up && epoch == epoch_before + 3'd1, "link stayed up through the upsets");
    for (int k = 0; k < 3; k++) begin
      check(fsm_mismatches[k] == 16'd1, $sformatf("receive copy %0d counted the state upset", k));
      check(mgr_mismatches[k] == 16'd1, $sformatf("manager copy %0d counted the state upset", k));
    end

    // LINK DISABLED AND ENABLED AGAIN
    epoch_before = epoch;
    enable = 1'b0;
    #2000;
    check(!link_up && link_arst, "link held down while disabled");
    enable = 1'b1;
    wait_link_up(400, "link up after enable");
    check(epoch == epoch_before + 3'd1, "epoch advanced once by the disable");
    traffic(packets / 4, 8);
    wait_drained("packets delivered after enable");

    // ONE COPY'S INPUT WRONG
    // One register port copy's enable cleared, then one manager copy's reset request raised at the receiver,
    // each under traffic, must be outvoted inside the copies. Two enables cleared take the link down.
    epoch_before = epoch;
    enable_off = 3'b010;
    traffic(packets / 8, 0);
    wait_drained("packets delivered with one enable copy cleared");
    check(link_up && epoch == epoch_before, "one enable copy cleared is outvoted");
    enable_off = 3'b000;
    request_on = 3'b100;
    traffic(packets / 8, 0);
    wait_drained("packets delivered with one reset request copy raised");
    check(link_up && epoch == epoch_before && rx_locked && !rx_in_reset, "one reset request copy raised is outvoted");
    request_on = 3'b000;
    enable_off = 3'b101;
    #2000;
    check(!link_up && link_arst, "two enable copies cleared hold the link down");
    enable_off = 3'b000;
    wait_link_up(400, "link up after two enable copies return");
    check(epoch == epoch_before + 3'd1, "epoch advanced once by two enable copies cleared");
    traffic(packets / 8, 8);
    wait_drained("packets delivered after two enable copies return");

    // GEARBOX SEQUENCE SKIPPED
    // The receiver's controls stay at their port defaults over a clock stop, so the divider
    // restarts in a phase of its own and the gearbox delivers random words. No lock may come for
    // twice as long as the first training took, and no packet sent after that. The link is then
    // disabled, and the sequence on enabling it must bring it back.
    begin
      int packets_before;
      skip_sequence = keep_sequence == 0;
      skip_window   = 1'b1;
      packets_before = rx_packets;
      clock_run = 1'b0;
      #3000;
      clock_run = 1'b1;
      #(skip_wait_ns);
      traffic(packets / 4, 0);
      #5000;
      check(up_while_skipped == 0 && rx_packets == packets_before,
            $sformatf("no lock and no packet with the gearbox sequence skipped: %0d locks, %0d packets",
                      up_while_skipped, rx_packets - packets_before));
      skip_window = 1'b0;
      enable = 1'b0;
      #2000;
      skip_sequence = 1'b0;
      enable = 1'b1;
      wait_link_up(400, "link up once the sequence runs again");
      traffic(packets / 4, 8);
      wait_drained("packets delivered after the skipped sequence");
    end

    check(copy_flag_errors == 0, $sformatf("every manager copy's status flags match the vote, %0d errors",
                                           copy_flag_errors));
    check(copy_state_differs <= 1, $sformatf("manager copies' epoch and request differ only in the upset cycle, %0d",
                                            copy_state_differs));
    check(sequence_errors == 0, $sformatf("receive gearbox controls in sequence order, %0d sequences", sequences));
    for (int k = 0; k < 3; k++)
      check(fsm_mismatches[k] == 16'd1, $sformatf("receive copy %0d kept its count over the receiver reset", k));
    $display("good %0d bad %0d received %0d crc errors %0d framing errors %0d", good_sent, bad_sent,
             rx_packets, crc_errors, framing_errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_link_rx failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_link_rx timeout");
  end

endmodule
