// Receive link logic behind the gearboxes: alignment, framing, packets and status.
module link_rx_fabric #(
  parameter int HALF_BIT = 40,
  parameter int SETTLE   = 6,
  parameter int SAMPLES  = 16,
  parameter int FRAME_TARGET = 63     // preferred frame pair tap, mid-range leaves room for skew
) (
  input  logic              rx_clk,
  input  logic              dev_arst,        // device reset, asynchronous
  input  logic              link_arst,       // receiver reset request from the link manager, voted
  input  logic              link_arst_copy [3],   // the same from each link manager copy, for the state machine
  input  logic [8:0][3:0]   sample,          // gearbox outputs {Q0, Q1, Q2, Q3}, pair 8 is the frame
  output logic [8:0]        dly_loadn,
  output logic [8:0]        dly_move,
  output logic [8:0]        dly_dir,

  output logic              rx_in_reset,     // receive domain flops, for the link manager
  output logic              rx_alive,
  output logic              rx_locked,
  output logic              rx_lost,
  output logic [2:0]        rx_state,
  output logic [8:0][6:0]   rx_tap,

  input  logic              core_clk,
  input  logic              core_rst,        // device reset in the core domain
  input  logic              fifo_re,
  output logic [63:0]       fifo_rdata,
  output logic              fifo_empty,
  output logic              fifo_rerr,
  output logic              fifo_corr,
  output logic              fifo_uncorr,
  input  logic              fifo_flush,
  output logic [15:0]       crc_errors,      // core domain
  output logic [15:0]       framing_errors,
  output logic [15:0]       dropped_packets,
  output logic [2:0][15:0]  fsm_mismatches   // core domain
);

  logic            rst_dev;
  logic            rst;
  logic            rst_align;
  logic            rst_packet;
  logic            rst_freeze;
  logic            link_arst_any;
  logic [8:0][3:0] sample_q;
  logic            align_start;
  logic            align_done;
  logic            align_fail;
  logic [3:0]      symbol;
  logic [31:0]     word;
  logic            illegal;
  logic            align_run;
  logic            align_ended;
  logic            align_broke;
  logic            locked;
  logic            lost;
  logic            crc_error;
  logic            framing_error;
  logic            dropped;
  logic [2:0]      alive_count;
  logic            packet_active;           // lock flag of the packet logic, without the asynchronous clear
  logic [2:0][15:0] mismatch_rx;
  logic [2:0][15:0] mismatch_gray;
  logic [2:0][15:0] mismatch_gray_core;

  // RESETS
  // The receiver reset has a synchronizer per block, so the flag to the link manager, which may be
  // placed far away, does not share a net with the local resets.
  assign link_arst_any = dev_arst || link_arst;

  reset_sync u_rst_dev    (.clk(rx_clk), .arst(dev_arst), .rst(rst_dev));
  (* keep_hierarchy *) reset_sync u_rst_link   (.clk(rx_clk), .arst(link_arst_any), .rst(rst));
  (* keep_hierarchy *) reset_sync u_rst_align  (.clk(rx_clk), .arst(link_arst_any), .rst(rst_align));
  (* keep_hierarchy *) reset_sync u_rst_packet (.clk(rx_clk), .arst(link_arst_any), .rst(rst_packet));
  (* keep_hierarchy *) reset_sync u_rst_freeze (.clk(rx_clk), .arst(link_arst_any), .rst(rst_freeze));

  // GEARBOX REGISTERS
  always_ff @(posedge rx_clk) sample_q <= sample;

  initial sample_q = '0;

  // ALIGNMENT
  link_rx_align #(.HALF_BIT(HALF_BIT), .SETTLE(SETTLE), .SAMPLES(SAMPLES), .FRAME_TARGET(FRAME_TARGET)) u_align (
    .clk(rx_clk), .rst(rst_align), .start(align_run), .sample(sample_q),
    .dly_loadn(dly_loadn), .dly_move(dly_move), .dly_dir(dly_dir),
    .done(align_done), .fail(align_fail), .symbol(symbol), .word(word), .tap(rx_tap)
  );

  // LINK STATE MACHINE
  // Its inputs and outputs pass through local flops, so the route to the three copies and
  // back is the only thing in their cycle.
  always_ff @(posedge rx_clk) begin
    illegal     <= !(symbol == 4'b1000 || symbol == 4'b1110 || symbol == 4'b1100);
    align_run   <= align_start && !rst_align;
    align_ended <= align_done && align_run;
    align_broke <= align_fail && align_run;
  end

  initial begin
    illegal     = 1'b0;
    align_run   = 1'b0;
    align_ended = 1'b0;
    align_broke = 1'b0;
  end

  link_rx_fsm u_fsm (
    .clk(rx_clk), .rst_status(rst), .dev_arst(dev_arst), .link_arst_copy(link_arst_copy), .align_done(align_ended),
    .align_fail(align_broke),
    .illegal(illegal), .align_start(align_start), .locked(locked), .lost(lost), .state(rx_state),
    .mismatches(mismatch_rx)
  );

  // The voter mismatch counts step by one at most, so they cross to the core domain in Gray code
  sync_2ff #(.W(48)) u_mismatch_sync (.clk(core_clk), .d(mismatch_gray), .q(mismatch_gray_core));

  for (genvar k = 0; k < 3; k++) begin : g_mismatch
    always_ff @(posedge rx_clk) mismatch_gray[k] <= mismatch_rx[k] ^ (mismatch_rx[k] >> 1);

    initial mismatch_gray[k] = '0;

    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign fsm_mismatches[k][i] = ^mismatch_gray_core[k][15:i];
    end
  end

  // PACKETS
  link_rx_packet u_packet (
    .clk(rx_clk), .rst(rst_packet), .rst_dev(rst_dev), .rst_freeze(rst_freeze), .active(packet_active), .symbol(symbol), .word(word),
    .core_clk(core_clk), .core_rst(core_rst), .fifo_re(fifo_re), .fifo_rdata(fifo_rdata),
    .fifo_empty(fifo_empty), .fifo_rerr(fifo_rerr), .fifo_corr(fifo_corr), .fifo_uncorr(fifo_uncorr),
    .fifo_flush(fifo_flush), .crc_error(crc_error), .framing_error(framing_error), .dropped(dropped)
  );

  // ERROR COUNTS
  link_event_counter u_crc_count (.clk(rx_clk), .rst(rst_dev), .event_in(crc_error), .core_clk(core_clk), .count(crc_errors));
  link_event_counter u_framing_count (.clk(rx_clk), .rst(rst_dev), .event_in(framing_error), .core_clk(core_clk), .count(framing_errors));
  link_event_counter u_drop_count (.clk(rx_clk), .rst(rst_dev), .event_in(dropped), .core_clk(core_clk), .count(dropped_packets));

  // STATUS FLOPS
  // The alive flag toggles every four receive cycles, slow enough to sample on core_clk.
  always_ff @(posedge rx_clk) begin
    if (rst_dev) alive_count <= '0;
    else         alive_count <= alive_count + 1'b1;
  end

  // The reset flag comes straight from its synchronizer so that it rises without a clock
  assign rx_in_reset = rst;

  always_ff @(posedge rx_clk) rx_alive <= alive_count[2];

  // The packet logic takes its own lock flag, so the asynchronous clear of the status flags below reaches
  // no receive-clock flop
  always_ff @(posedge rx_clk) packet_active <= locked;

  // The receiver reset clears lock and loss at once, since a stopped receive clock would otherwise leave
  // them at their last value. They go only to the status synchronizers.
  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      rx_locked <= 1'b0;
      rx_lost   <= 1'b0;
    end else begin
      rx_locked <= locked;
      rx_lost   <= lost;
    end
  end

  initial begin
    rx_alive      = 1'b0;
    packet_active = 1'b0;
    rx_locked = 1'b0;
    rx_lost   = 1'b0;
  end

endmodule
