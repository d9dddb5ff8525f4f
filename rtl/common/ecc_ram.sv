// Block RAM with SECDED, one write port and one read port, a scrubber and error counters.
module ecc_ram #(
  parameter int DW              = 64,
  parameter int AW              = 9,
  parameter bit SCRUB_WRITEBACK = 1'b1,  // only where clk_a and clk_b are the same clock
  parameter int READ_LATENCY    = 2,     // 3 adds a register behind the RAM, for deep RAMs, 4 one ahead of it too
  parameter bit WRITE_REGISTER  = 1'b0,  // 1 writes the RAM a cycle late from registers, without write-back
  parameter bit READ_REQUEST_REGISTER = 1'b0, // with READ_LATENCY 4, register the user read ahead of the scrub arbitration
  parameter bit ENCODED_WRITE   = 1'b0   // 1 takes wdata_a as a finished codeword
) (
  input  logic          clk_a,
  input  logic          rst_a,
  input  logic          we_a,
  input  logic [AW-1:0] addr_a,
  input  logic [(ENCODED_WRITE ? kt_pkg::secded_cw(DW) : DW)-1:0] wdata_a,

  input  logic          clk_b,
  input  logic          re_b,
  input  logic [AW-1:0] addr_b,
  output logic [DW-1:0] rdata_b,
  output logic          rvalid_b,
  output logic          rcorr_b,
  output logic          runcorr_b,

  input  logic [23:0]   scrub_interval,  // clk_b cycles between scrub reads, 0 stops the scrubber
  output logic [15:0]   corr_count,      // clk_a domain, scrubber and read errors
  output logic [15:0]   uncorr_count
);

  localparam int CW = kt_pkg::secded_cw(DW);

  logic [CW-1:0] mem [2**AW];
  logic [CW-1:0] wcode;
  logic [CW-1:0] port_a_code;
  logic [AW-1:0] port_a_addr;
  logic          port_a_we;
  logic          wb_go;
  logic          wb_pending;
  logic [AW-1:0] wb_addr;
  logic [CW-1:0] wb_code;
  logic          wb_check;
  logic          wb_intact;
  logic          wb_dropped;
  logic [CW-1:0] q_b;
  logic [CW-1:0] q_dec;
  logic          user_late;
  logic          scrub_late;
  logic [AW-1:0] scrub_addr_late;
  logic          scrub_check_late;
  logic [AW-1:0] port_b_addr;
  logic          port_b_re;
  logic          scrub_rd;
  logic          scrub_due;
  logic [23:0]   scrub_timer;
  logic [AW-1:0] scrub_addr;
  logic          user_pipe;
  logic          scrub_pipe;
  logic [AW-1:0] scrub_addr_d1;
  logic          scrub_check_d1;
  logic [DW-1:0] dec_data;
  logic          dec_corr;
  logic          dec_uncorr;
  logic [CW-1:0] fixed_code;
  logic          fix_valid;
  logic [AW-1:0] fix_addr;
  logic [DW-1:0] fix_data;
  logic          fix_check;
  logic          fix_twin_differs;
  logic          corr_event;
  logic          uncorr_event;
  logic [3:0]    corr_bin;
  logic [3:0]    uncorr_bin;
  logic [3:0]    corr_gray;
  logic [3:0]    uncorr_gray;
  logic [3:0]    corr_gray_a;
  logic [3:0]    uncorr_gray_a;
  logic [3:0]    corr_seen;
  logic [3:0]    uncorr_seen;
  logic [3:0]    corr_now;
  logic [3:0]    uncorr_now;
  logic          corr_step;
  logic          uncorr_step;

  // WRITE PORT: USER WRITES, THEN SCRUB WRITE-BACKS
  logic [CW-1:0] wcode_local;

  secded_enc #(.DW(DW)) u_enc (.data(DW'(wdata_a)), .code(wcode_local));

  assign wcode = ENCODED_WRITE ? CW'(wdata_a) : wcode_local;

  assign wb_go       = SCRUB_WRITEBACK && wb_pending && wb_intact && !we_a;
  assign port_a_we   = we_a || wb_go;
  assign port_a_addr = we_a ? addr_a : wb_addr;
  assign port_a_code = we_a ? wcode : wb_code;

  // A deep RAM spread over the die can take its write enable, address and word from registers, so the encoder
  // and the caller's logic stay off the block RAM inputs. The write then lands a cycle later, which the
  // write-back cancel window does not cover, so the two options never go together.
  logic          mem_we;
  logic [AW-1:0] mem_addr;
  logic [CW-1:0] mem_code;

  if (WRITE_REGISTER) begin : g_write_stage
    if (SCRUB_WRITEBACK) begin : g_option_error
      $fatal(1, "ecc_ram: WRITE_REGISTER needs SCRUB_WRITEBACK off");
    end

    initial begin
      mem_we   = 1'b0;
      mem_addr = '0;
      mem_code = '0;
    end

    always_ff @(posedge clk_a) begin
      mem_we   <= port_a_we;
      mem_addr <= port_a_addr;
      mem_code <= port_a_code;
    end
  end else begin : g_write_direct
    assign mem_we   = port_a_we;
    assign mem_addr = port_a_addr;
    assign mem_code = port_a_code;
  end

  always_ff @(posedge clk_a) begin
    if (mem_we) mem[mem_addr] <= mem_code;
  end

  // Configuration loads every RAM word with zero, which is a valid codeword, so the scrubber reads an
  // unwritten word as clean. Simulation starts from the same contents. One initial block per word keeps the
  // deep RAMs inside the synthesis front end's loop unrolling limit.
  for (genvar address = 0; address < 2**AW; address++) begin : g_clear
    initial mem[address] = '0;
  end

  // SCRUB PERIOD IN THE READ CLOCK DOMAIN
  logic [23:0] scrub_period;

  cdc_static #(.W(24)) u_scrub_period (.dst_clk(clk_b), .src_bus(scrub_interval), .dst_bus(scrub_period));

  // READ PORT: USER READS, THEN SCRUB READS
  // A reader far from the RAM can have its read enable and address registered before the scrub arbitration, so
  // only those two registers reach the scrub state and the block RAM's clock enable and address pins. The
  // latency is that of the address stage, which this option replaces.
  logic          user_re;
  logic [AW-1:0] user_addr;

  if (READ_REQUEST_REGISTER) begin : g_request_stage
    if (READ_LATENCY != 4) begin : g_option_error
      $fatal(1, "ecc_ram: READ_REQUEST_REGISTER needs READ_LATENCY 4");
    end

    initial begin
      user_re   = 1'b0;
      user_addr = '0;
    end

    always_ff @(posedge clk_b) begin
      user_re   <= re_b;
      user_addr <= addr_b;
    end
  end else begin : g_request_direct
    assign user_re   = re_b;
    assign user_addr = addr_b;
  end

  // The scrubber's own state steps a cycle after the read, from scrub_taken, so scrub_due feeds only this
  // gate and the timer. A read in the cycle after a scrub read is held off, because the address has not yet
  // moved on.
  logic scrub_taken;

  assign scrub_rd    = scrub_due && !scrub_taken && !user_re;
  assign port_b_re   = user_re || scrub_rd;
  assign port_b_addr = user_re ? user_addr : scrub_addr;

  // ADDRESS STAGE
  // A RAM far from its reader takes the arbitrated enable and address from registers, so the reader's logic
  // and the scrub arbitration stay off the block RAM's clock enable and address pins.
  logic          ram_re;
  logic [AW-1:0] ram_addr;
  logic          user_rd;
  logic          scrub_rd_q;
  logic [AW-1:0] scrub_addr_q;

  if (READ_LATENCY == 4 && !READ_REQUEST_REGISTER) begin : g_addr_stage
    initial begin
      ram_re       = 1'b0;
      ram_addr     = '0;
      user_rd      = 1'b0;
      scrub_rd_q   = 1'b0;
      scrub_addr_q = '0;
    end

    always_ff @(posedge clk_b) begin
      ram_re       <= port_b_re;
      ram_addr     <= port_b_addr;
      user_rd      <= re_b;
      scrub_rd_q   <= scrub_rd;
      scrub_addr_q <= scrub_addr;
    end
  end else begin : g_addr_direct
    assign ram_re       = port_b_re;
    assign ram_addr     = port_b_addr;
    assign user_rd      = user_re;
    assign scrub_rd_q   = scrub_rd;
    assign scrub_addr_q = scrub_addr;
  end

  // With the request registered, the block RAM reads in every cycle, which keeps the arbitration off its clock
  // enable. The read and scrub pipes mark the cycles whose word is used, and ram_re still marks those reads.
  always_ff @(posedge clk_b) begin
    if (ram_re || READ_REQUEST_REGISTER) q_b <= mem[ram_addr];
  end

  initial q_b = '0;

  // LATENCY STAGE
  // A deep RAM's output mux follows the block RAM's clock-to-output time, so it gets a cycle of its own.
  if (READ_LATENCY >= 3) begin : g_late
    always_ff @(posedge clk_b) begin
      q_dec           <= q_b;
      user_late       <= user_pipe;
      scrub_late      <= scrub_pipe;
      scrub_addr_late <= scrub_addr_d1;
      scrub_check_late <= scrub_check_d1;
    end

    initial begin
      q_dec            = '0;
      user_late        = 1'b0;
      scrub_late       = 1'b0;
      scrub_addr_late  = '0;
      scrub_check_late = 1'b0;
    end
  end else begin : g_early
    assign q_dec           = q_b;
    assign user_late       = user_pipe;
    assign scrub_late      = scrub_pipe;
    assign scrub_addr_late = scrub_addr_d1;
    assign scrub_check_late = scrub_check_d1;
  end

  secded_dec #(.DW(DW)) u_dec (.code(q_dec), .data(dec_data), .corrected(dec_corr), .uncorrectable(dec_uncorr));

  // The scrubber state needs no reset: any address and phase is a valid place to start. The timer runs in the
  // cycle of scrub_taken, as it did when scrub_due fell with the read, so the scrub period is unchanged.
  always_ff @(posedge clk_b) begin
    user_pipe   <= user_rd;
    scrub_pipe  <= scrub_rd_q;
    scrub_taken <= scrub_rd;
    if (scrub_taken) begin
      scrub_due  <= 1'b0;
      scrub_addr <= scrub_addr + 1'b1;
    end
    // The timer counts down to zero, so no subtractor sits in front of the compare
    if (scrub_period != 0 && (!scrub_due || scrub_taken)) begin
      if (scrub_timer == 0 || scrub_timer > scrub_period) begin
        scrub_timer <= scrub_period - 1'b1;
        scrub_due   <= scrub_timer == 0;
      end else begin
        scrub_timer <= scrub_timer - 1'b1;
      end
    end
    scrub_addr_d1 <= scrub_addr_q;
    scrub_check_d1 <= ^{scrub_rd_q, scrub_addr_q};
  end

  // The decoder flags for the scrubber are registered without their qualifier, so the decoder ends at a
  // flip-flop beside its last LUT, and the scrub read is applied a cycle later.
  logic dec_corr_q;
  logic dec_uncorr_q;
  logic scrub_late_q;
  logic scrub_corr;
  logic scrub_uncorr;

  always_ff @(posedge clk_b) begin
    rvalid_b     <= user_late;
    rdata_b      <= dec_data;
    rcorr_b      <= user_late && dec_corr;
    runcorr_b    <= user_late && dec_uncorr;
    dec_corr_q   <= dec_corr;
    dec_uncorr_q <= dec_uncorr;
    scrub_late_q <= scrub_late;
  end

  assign scrub_corr   = scrub_late_q && dec_corr_q;
  assign scrub_uncorr = scrub_late_q && dec_uncorr_q;

  // SCRUB WRITE-BACK
  // The corrected word is registered before it is encoded again, so the write-back is decided a cycle after
  // the decoder. A user write to the scrubbed word from the cycle of its read until the write-back leaves
  // cancels it, because the RAM then holds newer data than the corrected copy.
  //
  // An upset in any register between the scrub read and the RAM write could otherwise put a valid codeword into
  // the wrong word. Each stage therefore carries a check bit, the parity of its valid bit and address, taken
  // from the address that was actually read. The corrected data is registered twice, and the user write
  // history that decides the cancel carries its own parity. A write-back whose check fails is dropped and
  // counted as a corrected error (lost from the count if a corrected read shares its cycle), and the word
  // keeps its single error for the next scrub pass.
  if (SCRUB_WRITEBACK) begin : g_fix
    logic          last_we;
    logic [AW-1:0] last_waddr;
    logic          last_check;
    logic          last2_we;
    logic [AW-1:0] last2_waddr;
    logic          last2_check;
    logic          history_bad;
    logic          wb_cancel;
    logic          fix_next;
    logic [DW-1:0] fix_twin;

    assign history_bad = (^{last_we, last_waddr}) != last_check
                         || (READ_LATENCY >= 3 && (^{last2_we, last2_waddr}) != last2_check);
    assign wb_cancel = (we_a && addr_a == scrub_addr_late) || (last_we && last_waddr == scrub_addr_late)
                       || (READ_LATENCY >= 3 && last2_we && last2_waddr == scrub_addr_late) || history_bad;
    assign fix_next  = !rst_a && scrub_late && dec_corr && !wb_cancel;

    initial begin
      last_we     = 1'b0;
      last_waddr  = '0;
      last_check  = 1'b0;
      last2_we    = 1'b0;
      last2_waddr = '0;
      last2_check = 1'b0;
      fix_valid   = 1'b0;
      fix_addr    = '0;
      fix_check   = 1'b0;
      fix_data    = '0;
      fix_twin    = '0;
    end

    always_ff @(posedge clk_a) begin
      last_we     <= we_a;
      last_waddr  <= addr_a;
      last_check  <= ^{we_a, addr_a};
      last2_we    <= last_we;
      last2_waddr <= last_waddr;
      last2_check <= last_check;
      fix_valid   <= fix_next;
      fix_addr    <= scrub_addr_late;
      fix_check   <= scrub_check_late ^ scrub_late ^ fix_next;
      fix_data    <= dec_data;
      fix_twin    <= ~dec_data;
    end

    // The twin holds the data inverted, so that synthesis cannot merge it with fix_data
    assign fix_twin_differs = (fix_twin ^ fix_data) != '1;
  end else begin : g_no_fix
    logic [AW-1:0] scrub_addr_unused;
    logic          scrub_check_unused;

    assign scrub_addr_unused  = scrub_addr_late;
    assign scrub_check_unused = scrub_check_late;
    assign fix_valid = 1'b0;
    assign fix_addr  = '0;
    assign fix_data  = '0;
    assign fix_check = 1'b0;
    assign fix_twin_differs = 1'b0;
  end

  secded_enc #(.DW(DW)) u_fix (.data(fix_data), .code(fixed_code));

  // The check bit of a pending write-back is the parity of wb_pending and wb_addr
  assign wb_intact = (^{wb_pending, wb_addr}) == wb_check;

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      wb_pending <= 1'b0;
      wb_addr    <= '0;
      wb_code    <= '0;
      wb_check   <= 1'b0;
      wb_dropped <= 1'b0;
    end else begin
      wb_dropped <= 1'b0;
      if (fix_valid && !(we_a && addr_a == fix_addr)) begin
        wb_pending <= 1'b1;
        wb_addr    <= fix_addr;
        wb_code    <= fixed_code;
        wb_check   <= fix_check ^ fix_twin_differs;
      end else if (wb_pending && !wb_intact) begin
        wb_pending <= 1'b0;
        wb_check   <= ^wb_addr;
        wb_dropped <= 1'b1;
      end else if (wb_pending && (wb_go || (we_a && addr_a == wb_addr))) begin
        wb_pending <= 1'b0;
        wb_check   <= ^wb_addr;
      end
    end
  end

  // The reset is synchronous, so a pending write-back at the first clock edge would reach the RAM before it
  initial begin
    wb_pending = 1'b0;
    wb_addr    = '0;
    wb_code    = '0;
    wb_check   = 1'b0;
    wb_dropped = 1'b0;
  end

  // ERROR EVENTS INTO THE WRITE-SIDE COUNTERS
  // The events are taken from the registered decoder flags, a cycle after the read data, so the decoder ends at
  // registers beside the RAM and not at the event logic. Gray counters step at most once per read cycle, so the
  // counting side never misses an event.
  always_ff @(posedge clk_b) begin
    corr_event   <= rcorr_b || scrub_corr || (SCRUB_WRITEBACK && wb_dropped);
    uncorr_event <= runcorr_b || scrub_uncorr;
  end

  always_ff @(posedge clk_b) begin
    if (corr_event)   corr_bin   <= corr_bin + 1'b1;
    if (uncorr_event) uncorr_bin <= uncorr_bin + 1'b1;
    corr_gray   <= corr_bin ^ (corr_bin >> 1);
    uncorr_gray <= uncorr_bin ^ (uncorr_bin >> 1);
  end

  initial begin
    corr_bin    = '0;
    uncorr_bin  = '0;
    corr_gray   = '0;
    uncorr_gray = '0;
    corr_event   = 1'b0;
    uncorr_event = 1'b0;
    rcorr_b      = 1'b0;
    runcorr_b    = 1'b0;
    scrub_late_q = 1'b0;
    rvalid_b     = 1'b0;
    rdata_b      = '0;
    dec_corr_q   = 1'b0;
    dec_uncorr_q = 1'b0;
    corr_seen    = '0;
    uncorr_seen  = '0;
    user_pipe   = '0;
    scrub_pipe  = '0;
    scrub_due   = 1'b0;
    scrub_taken = 1'b0;
    scrub_timer = '0;
    scrub_addr  = '0;
    scrub_addr_d1  = '0;
    scrub_check_d1 = 1'b0;
  end

  sync_2ff #(.W(8)) u_event_sync (.clk(clk_a), .d({corr_gray, uncorr_gray}), .q({corr_gray_a, uncorr_gray_a}));

  function automatic logic [3:0] gray_to_bin(input logic [3:0] g);
    return {g[3], g[3] ^ g[2], g[3] ^ g[2] ^ g[1], g[3] ^ g[2] ^ g[1] ^ g[0]};
  endfunction

  assign corr_now    = gray_to_bin(corr_gray_a);
  assign uncorr_now  = gray_to_bin(uncorr_gray_a);
  assign corr_step   = corr_now != corr_seen;
  assign uncorr_step = uncorr_now != uncorr_seen;

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      corr_seen    <= corr_now;
      uncorr_seen  <= uncorr_now;
      corr_count   <= '0;
      uncorr_count <= '0;
    end else begin
      if (corr_step) begin
        corr_seen <= corr_seen + 1'b1;
        if (corr_count != 16'hFFFF) corr_count <= corr_count + 1'b1;
      end
      if (uncorr_step) begin
        uncorr_seen <= uncorr_seen + 1'b1;
        if (uncorr_count != 16'hFFFF) uncorr_count <= uncorr_count + 1'b1;
      end
    end
  end

endmodule
