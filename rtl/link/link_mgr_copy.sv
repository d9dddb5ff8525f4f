// One copy of the triplicated link manager.
(* keep_hierarchy *)
module link_mgr_copy #(
  parameter int ALIVE_CYCLES = 75,       // 1 us of core_clk without a receive clock toggle
  parameter int HOLD_CYCLES  = 128,      // also spaces the epoch steps at least 2.1 us apart
  parameter int SETTLE       = 4,
  parameter int TRAIN_BITS   = 17,       // training gives up after 2^17 core cycles
  parameter int SYNC_STEP    = 4,        // core cycles per step of the gearbox sequence
  parameter int TX_ALIVE_CYCLES = 12,    // 160 ns without a transmit clock toggle
  localparam int START_BITS  = $clog2(6 * SYNC_STEP + 1),
  localparam int TX_QUIET_BITS = $clog2(TX_ALIVE_CYCLES + 1),
  localparam int STATE_BITS  = 33 + TX_QUIET_BITS + 1
) (
  input  logic        clk,
  input  logic        arst,
  output logic        rst_own,
  input  logic        rst_b,
  input  logic        rst_c,
  input  logic [3:0]  status_async,      // {rx_locked, rx_lost, rx_in_reset, rx_alive}
  output logic [3:0]  status_own,        // this copy's synchronizer outputs
  input  logic [3:0]  status_b,
  input  logic [3:0]  status_c,
  output logic [STATE_BITS-1:0] state_own,
  input  logic [STATE_BITS-1:0] state_b,
  input  logic [STATE_BITS-1:0] state_c,
  input  logic [1:0]  tx_status_async,   // {transmit PLL lock, transmit clock-alive toggle}
  output logic [1:0]  tx_status_own,
  input  logic [1:0]  tx_status_b,
  input  logic [1:0]  tx_status_c,
  output logic [START_BITS-1:0] tx_start_own,  // transmit sequence count
  input  logic [START_BITS-1:0] tx_start_b,
  input  logic [START_BITS-1:0] tx_start_c,
  output logic [6:0]  gearbox_own,       // {rx stop, rx divider reset, rx gearbox reset, tx likewise, tx hold}
  output logic        link_up_own,       // registered from the next state, so in step with state_own
  output logic        link_down_own,
  output logic        link_flush_own,
  output logic        status_parity_own, // even parity over {link_flush, link_up, epoch}
  input  logic        enable_copy [3],   // register port copies
  output logic [15:0] mismatches
);

  localparam logic [2:0] M_RESET = 3'd0;
  localparam logic [2:0] M_FLUSH = 3'd1;
  localparam logic [2:0] M_HOLD  = 3'd2;
  localparam logic [2:0] M_TRAIN = 3'd3;
  localparam logic [2:0] M_UP    = 3'd4;
  localparam logic [2:0] M_SYNC  = 3'd5;

  // Gearbox sequence steps, in core cycles from its start
  localparam int STOP_ON    = SYNC_STEP;
  localparam int DIV_ON     = 2 * SYNC_STEP;
  localparam int DIV_OFF    = 3 * SYNC_STEP;
  localparam int STOP_OFF   = 4 * SYNC_STEP;
  localparam int GEARBOX_ON = 5 * SYNC_STEP;
  localparam int START_END  = 6 * SYNC_STEP;

  localparam logic [6:0] GEARBOX_RESET = 7'b001_0011;   // gearbox resets and transmit hold set

  typedef struct packed {
    logic [2:0]  st;
    logic        request;       // receiver reset request
    logic [2:0]  epoch;
    logic        was_up;
    logic [16:0] timer;
    logic [6:0]  quiet;         // core cycles since the last alive toggle
    logic        last_toggle;
    logic [TX_QUIET_BITS-1:0] tx_quiet;   // the same for the transmit clock
    logic        tx_last_toggle;
  } mgr_t;

  localparam mgr_t INIT = {M_RESET, 1'b1, 3'd0, 1'b0, 17'd0, 7'(ALIVE_CYCLES), 1'b0,
                           TX_QUIET_BITS'(TX_ALIVE_CYCLES), 1'b0};

  logic        rst_voted;
  logic        rst_mismatch_unused;
  logic        enable;
  logic        enable_mismatch_unused;
  logic [3:0]  status;
  logic        status_mismatch_unused;
  mgr_t        voted;
  mgr_t        next;
  logic        mismatch;
  logic        mismatch_seen;
  logic        locked;
  logic        lost;
  logic        in_reset;
  logic        toggle;
  logic        alive;
  logic        timer_full;
  logic        tx_lock;
  logic        tx_toggle;
  logic        tx_alive;
  logic        tx_stopped;
  logic [1:0]  tx_status;
  logic        tx_status_mismatch_unused;
  logic [START_BITS-1:0] tx_start;
  logic [START_BITS-1:0] tx_start_next;
  logic        tx_start_mismatch;
  logic [START_BITS-1:0] rx_count;
  logic        in_sync;
  logic [2:0]  rx_gearbox;
  logic [3:0]  tx_gearbox;

  // RESET
  reset_sync u_rst (.clk(clk), .arst(arst), .rst(rst_own));
  tmr_vote #(.W(1)) u_rst_vote (.a(rst_own), .b(rst_b), .c(rst_c), .y(rst_voted), .mismatch(rst_mismatch_unused));

  // STATUS SYNCHRONIZERS
  // All three copies act on the vote of the three synchronizer outputs, so they agree even
  // when their synchronizers resolve a change in different cycles.
  sync_2ff #(.W(4)) u_sync (.clk(clk), .d(status_async), .q(status_own));
  tmr_vote #(.W(4)) u_status_vote (.a(status_own), .b(status_b), .c(status_c), .y(status), .mismatch(status_mismatch_unused));

  assign {locked, lost, in_reset, toggle} = status;

  sync_2ff #(.W(2)) u_tx_sync (.clk(clk), .d(tx_status_async), .q(tx_status_own));
  tmr_vote #(.W(2)) u_tx_status_vote (
    .a(tx_status_own), .b(tx_status_b), .c(tx_status_c), .y(tx_status), .mismatch(tx_status_mismatch_unused)
  );

  assign {tx_lock, tx_toggle} = tx_status;

  // LINK ENABLE
  tmr_vote #(.W(1)) u_enable_vote (
    .a(enable_copy[0]), .b(enable_copy[1]), .c(enable_copy[2]), .y(enable), .mismatch(enable_mismatch_unused)
  );

  // STATE VOTE
  tmr_vote #(.W(STATE_BITS)) u_vote (.a(state_own), .b(state_b), .c(state_c), .y(voted), .mismatch(mismatch));
  tmr_vote #(.W(START_BITS)) u_start_vote (
    .a(tx_start_own), .b(tx_start_b), .c(tx_start_c), .y(tx_start), .mismatch(tx_start_mismatch)
  );

  assign alive      = voted.quiet < 7'(ALIVE_CYCLES);
  assign timer_full = &voted.timer[TRAIN_BITS-1:0];
  assign tx_alive   = voted.tx_quiet < TX_QUIET_BITS'(TX_ALIVE_CYCLES);
  assign tx_stopped = tx_start >= START_BITS'(STOP_ON) && tx_start <= START_BITS'(STOP_OFF);

  // NEXT STATE
  always_comb begin
    next = voted;

    if (toggle != voted.last_toggle) begin
      next.quiet       = '0;
      next.last_toggle = toggle;
    end else if (!alive) begin
      next.quiet = voted.quiet;
    end else begin
      next.quiet = voted.quiet + 1'b1;
    end

    // The sequence stops the transmit clock itself, so the quiet count starts again once it runs
    if (tx_toggle != voted.tx_last_toggle) begin
      next.tx_quiet       = '0;
      next.tx_last_toggle = tx_toggle;
    end else if (tx_stopped) begin
      next.tx_quiet = '0;
    end else if (tx_alive) begin
      next.tx_quiet = voted.tx_quiet + 1'b1;
    end

    if (!timer_full) next.timer = voted.timer + 1'b1;

    case (voted.st)
      M_RESET: begin
        next.request = 1'b1;
        if (!in_reset) next.timer = '0;
        else if (voted.timer == 17'(SETTLE)) begin
          next.st = M_FLUSH;
        end
      end

      M_FLUSH: begin
        next.st     = M_HOLD;
        next.epoch  = voted.epoch + {2'b00, voted.was_up};
        next.was_up = 1'b0;
        next.timer  = '0;
      end

      M_HOLD: begin
        if (enable && alive && voted.timer >= 17'(HOLD_CYCLES)) begin
          next.st    = M_SYNC;
          next.timer = '0;
        end
      end

      // The receive clock stops for three steps, well inside the clock-alive limit, so the
      // sequence always runs to its end and training catches a clock that is really gone.
      M_SYNC: begin
        if (voted.timer == 17'(START_END - 1)) begin
          next.st      = M_TRAIN;
          next.request = 1'b0;
          next.timer   = '0;
        end
      end

      M_TRAIN: begin
        if (!enable || !alive || lost || timer_full) begin
          next.st      = M_RESET;
          next.request = 1'b1;
          next.timer   = '0;
        end else if (locked) begin
          next.st = M_UP;
        end
      end

      M_UP: begin
        if (!enable || !alive || lost || !locked) begin
          next.st      = M_RESET;
          next.request = 1'b1;
          next.was_up  = 1'b1;
          next.timer   = '0;
        end
      end

      default: next = INIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_voted) state_own <= INIT;
    else           state_own <= next;
  end

  // STATUS OUTPUTS
  // The packer and the allocator vote these in their own copies. Each flag is decoded from the next state
  // and registered beside it, so it shows the state of this cycle with no logic behind the flip-flop.
  // In reset the state loads INIT, which is neither up nor flush and has epoch 0.
  logic       link_up_next;
  logic       link_flush_next;
  logic [3:0] flags_own;       // {link_flush, link_up, link_down, status parity}

  assign link_up_next    = !rst_voted && next.st == M_UP;
  assign link_flush_next = !rst_voted && next.st == M_FLUSH;

  always_ff @(posedge clk)
    flags_own <= {link_flush_next, link_up_next, !link_up_next,
                  !rst_voted && ^{link_flush_next, link_up_next, next.epoch}};

  initial flags_own = '0;

  assign {link_flush_own, link_up_own, link_down_own, status_parity_own} = flags_own;

  // TRANSMIT SEQUENCE
  // It starts once the transmit PLL is locked and its divided clock is seen running, and starts
  // again after every lock loss and every stop of that clock.
  always_comb begin
    if (!tx_lock)                                tx_start_next = '0;
    else if (tx_start == '0)                     tx_start_next = START_BITS'(tx_alive);
    else if (tx_start != START_BITS'(START_END)) tx_start_next = tx_start + 1'b1;
    else if (!tx_alive)                          tx_start_next = '0;
    else                                         tx_start_next = tx_start;
  end

  always_ff @(posedge clk) begin
    if (rst_voted) tx_start_own <= '0;
    else           tx_start_own <= tx_start_next;
  end

  // GEARBOX CONTROLS
  // Each copy registers its controls from the voted count, a cycle behind it, so the decode stays
  // out of the voted loop and the vote of the controls does not glitch. The timer starts from zero
  // in SYNC, so its low bits are the receive count.
  assign rx_count = voted.timer[START_BITS-1:0];
  assign in_sync  = voted.st == M_SYNC;

  always_comb begin
    rx_gearbox[2] = in_sync && rx_count >= START_BITS'(STOP_ON) && rx_count < START_BITS'(STOP_OFF);
    rx_gearbox[1] = in_sync && rx_count >= START_BITS'(DIV_ON) && rx_count < START_BITS'(DIV_OFF);
    rx_gearbox[0] = voted.request && !(in_sync && rx_count >= START_BITS'(GEARBOX_ON));

    tx_gearbox[3] = tx_start >= START_BITS'(STOP_ON) && tx_start < START_BITS'(STOP_OFF);
    tx_gearbox[2] = tx_start >= START_BITS'(DIV_ON) && tx_start < START_BITS'(DIV_OFF);
    tx_gearbox[1] = tx_start < START_BITS'(GEARBOX_ON);
    tx_gearbox[0] = tx_start < START_BITS'(START_END);
  end

  always_ff @(posedge clk) begin
    if (rst_voted) gearbox_own <= GEARBOX_RESET;
    else           gearbox_own <= {rx_gearbox, tx_gearbox};
  end

  // The controls reach the pins before core_clk runs, so they start at their reset values
  initial gearbox_own = GEARBOX_RESET;

  // VOTER MISMATCH COUNT
  // The flag is registered first to keep the wide OR off the counter's enable.
  always_ff @(posedge clk) mismatch_seen <= mismatch || tx_start_mismatch;

  initial mismatch_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_voted)                              mismatches <= '0;
    else if (mismatch_seen && mismatches != '1) mismatches <= mismatches + 1'b1;
  end

endmodule
