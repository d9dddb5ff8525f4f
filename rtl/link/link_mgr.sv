// Triplicated link manager: link up and down, epoch, receiver reset and packet FIFO flush.
module link_mgr #(
  parameter int ALIVE_CYCLES = 75,
  parameter int HOLD_CYCLES  = 128,
  parameter int SETTLE       = 4,
  parameter int TRAIN_BITS   = 17,
  parameter int SYNC_STEP    = 4,
  parameter int TX_ALIVE_CYCLES = 12,
  localparam int START_BITS  = $clog2(6 * SYNC_STEP + 1),
  localparam int STATE_BITS  = 33 + $clog2(TX_ALIVE_CYCLES + 1) + 1
) (
  input  logic             clk,              // core_clk
  input  logic             arst,             // device reset, asynchronous
  input  logic             enable_copy [3],  // CONTROL link enable bit of each register port copy
  input  logic             rx_in_reset,      // receive domain, asynchronous here
  input  logic             rx_alive,
  input  logic             rx_locked,
  input  logic             rx_lost,
  output logic             rx_reset_request, // to link_rx link_arst
  output logic             rx_reset_request_copy [3],   // to the receiver state machine copies
  output logic             rx_eclk_stop,     // gearbox sequence of the receiver, to link_rx
  output logic             rx_div_reset,
  output logic             rx_gearbox_reset,
  input  logic             tx_pll_lock = 1'b1,   // open where no transmitter is attached
  input  logic             tx_alive = 1'b0,      // transmitter's clock-alive toggle
  output logic             tx_eclk_stop,     // gearbox sequence of the transmitter, to link_tx
  output logic             tx_div_reset,
  output logic             tx_gearbox_reset,
  output logic             tx_hold,
  output logic             fifo_flush,       // to link_rx, one cycle
  output logic             link_up,
  output logic [2:0]       epoch,
  output logic             link_flush,       // one cycle, same cycle as fifo_flush

  // Each copy's registered status, for the copies of the packer and the allocator
  output logic             link_up_copy [3],
  output logic             link_down_copy [3],
  output logic             link_flush_copy [3],
  output logic [2:0]       epoch_copy [3],
  output logic             status_parity_copy [3],   // even parity over {link_flush, link_up, epoch}

  output logic [2:0]       state,
  output logic [2:0][15:0] mismatches
);

  logic [2:0]       rst_copy;
  logic [2:0][3:0]  status_copy;
  logic [2:0][STATE_BITS-1:0] state_copy;
  logic [6:0]       voted;              // {state, request, epoch}
  logic             mismatch_unused;
  logic [3:0]       status_async;
  logic [1:0]       tx_status_async;
  logic [2:0][1:0]  tx_status_copy;
  logic [2:0][START_BITS-1:0] start_copy;
  logic [2:0][6:0]  gearbox_copy;
  logic [6:0]       gearbox;
  logic             gearbox_mismatch_unused;

  assign status_async    = {rx_locked, rx_lost, rx_in_reset, rx_alive};
  assign tx_status_async = {tx_pll_lock, tx_alive};

  (* keep_hierarchy *) link_mgr_copy #(
    .ALIVE_CYCLES(ALIVE_CYCLES), .HOLD_CYCLES(HOLD_CYCLES), .SETTLE(SETTLE), .TRAIN_BITS(TRAIN_BITS),
    .SYNC_STEP(SYNC_STEP), .TX_ALIVE_CYCLES(TX_ALIVE_CYCLES)
  ) u_copy0 (
    .clk(clk), .arst(arst), .rst_own(rst_copy[0]), .rst_b(rst_copy[1]), .rst_c(rst_copy[2]),
    .status_async(status_async), .status_own(status_copy[0]), .status_b(status_copy[1]), .status_c(status_copy[2]),
    .state_own(state_copy[0]), .state_b(state_copy[1]), .state_c(state_copy[2]),
    .tx_status_async(tx_status_async), .tx_status_own(tx_status_copy[0]), .tx_status_b(tx_status_copy[1]),
    .tx_status_c(tx_status_copy[2]),
    .tx_start_own(start_copy[0]), .tx_start_b(start_copy[1]), .tx_start_c(start_copy[2]),
    .gearbox_own(gearbox_copy[0]), .link_up_own(link_up_copy[0]), .link_down_own(link_down_copy[0]),
    .link_flush_own(link_flush_copy[0]), .status_parity_own(status_parity_copy[0]), .enable_copy(enable_copy),
    .mismatches(mismatches[0])
  );

  (* keep_hierarchy *) link_mgr_copy #(
    .ALIVE_CYCLES(ALIVE_CYCLES), .HOLD_CYCLES(HOLD_CYCLES), .SETTLE(SETTLE), .TRAIN_BITS(TRAIN_BITS),
    .SYNC_STEP(SYNC_STEP), .TX_ALIVE_CYCLES(TX_ALIVE_CYCLES)
  ) u_copy1 (
    .clk(clk), .arst(arst), .rst_own(rst_copy[1]), .rst_b(rst_copy[2]), .rst_c(rst_copy[0]),
    .status_async(status_async), .status_own(status_copy[1]), .status_b(status_copy[2]), .status_c(status_copy[0]),
    .state_own(state_copy[1]), .state_b(state_copy[2]), .state_c(state_copy[0]),
    .tx_status_async(tx_status_async), .tx_status_own(tx_status_copy[1]), .tx_status_b(tx_status_copy[2]),
    .tx_status_c(tx_status_copy[0]),
    .tx_start_own(start_copy[1]), .tx_start_b(start_copy[2]), .tx_start_c(start_copy[0]),
    .gearbox_own(gearbox_copy[1]), .link_up_own(link_up_copy[1]), .link_down_own(link_down_copy[1]),
    .link_flush_own(link_flush_copy[1]), .status_parity_own(status_parity_copy[1]), .enable_copy(enable_copy),
    .mismatches(mismatches[1])
  );

  (* keep_hierarchy *) link_mgr_copy #(
    .ALIVE_CYCLES(ALIVE_CYCLES), .HOLD_CYCLES(HOLD_CYCLES), .SETTLE(SETTLE), .TRAIN_BITS(TRAIN_BITS),
    .SYNC_STEP(SYNC_STEP), .TX_ALIVE_CYCLES(TX_ALIVE_CYCLES)
  ) u_copy2 (
    .clk(clk), .arst(arst), .rst_own(rst_copy[2]), .rst_b(rst_copy[0]), .rst_c(rst_copy[1]),
    .status_async(status_async), .status_own(status_copy[2]), .status_b(status_copy[0]), .status_c(status_copy[1]),
    .state_own(state_copy[2]), .state_b(state_copy[0]), .state_c(state_copy[1]),
    .tx_status_async(tx_status_async), .tx_status_own(tx_status_copy[2]), .tx_status_b(tx_status_copy[0]),
    .tx_status_c(tx_status_copy[1]),
    .tx_start_own(start_copy[2]), .tx_start_b(start_copy[0]), .tx_start_c(start_copy[1]),
    .gearbox_own(gearbox_copy[2]), .link_up_own(link_up_copy[2]), .link_down_own(link_down_copy[2]),
    .link_flush_own(link_flush_copy[2]), .status_parity_own(status_parity_copy[2]), .enable_copy(enable_copy),
    .mismatches(mismatches[2])
  );

  // OUTPUT VOTE
  // The reset request is a flop in each copy, so its vote does not glitch.
  tmr_vote #(.W(7)) u_vote (
    .a(state_copy[0][STATE_BITS-1 -: 7]), .b(state_copy[1][STATE_BITS-1 -: 7]), .c(state_copy[2][STATE_BITS-1 -: 7]),
    .y(voted),
    .mismatch(mismatch_unused)
  );

  assign state            = voted[6:4];
  assign rx_reset_request = voted[3];
  assign epoch            = voted[2:0];
  assign link_up          = (state == 3'd4);
  assign fifo_flush       = (state == 3'd1);
  assign link_flush       = fifo_flush;

  for (genvar k = 0; k < 3; k++) begin : g_copy_out
    assign rx_reset_request_copy[k] = state_copy[k][STATE_BITS-4];
    assign epoch_copy[k]            = state_copy[k][STATE_BITS-5 -: 3];
  end

  // GEARBOX CONTROLS
  tmr_vote #(.W(7)) u_gearbox_vote (
    .a(gearbox_copy[0]), .b(gearbox_copy[1]), .c(gearbox_copy[2]), .y(gearbox),
    .mismatch(gearbox_mismatch_unused)
  );

  assign {rx_eclk_stop, rx_div_reset, rx_gearbox_reset, tx_eclk_stop, tx_div_reset, tx_gearbox_reset, tx_hold} =
    gearbox;

endmodule
