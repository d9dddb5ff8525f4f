`timescale 1ns/1ps

module small_fifo_harness #(
  parameter int          DW              = 9,
  parameter int          AW              = 4,
  parameter bit          OUTPUT_REGISTER = 1'b0,
  parameter bit          ECC             = 1'b1,
  parameter logic [31:0] SEED            = 32'h1
) (
  input  logic clk,
  input  logic plant,
  output int   passed,
  output int   failed,
  output logic done
);

  localparam int CW    = ECC ? kt_pkg::secded_cw(DW) : DW;
  localparam int DEPTH = 2**AW;

  logic          rst;
  logic          we;
  logic [DW-1:0] wdata;
  logic          re;
  logic [DW-1:0] gold_rdata;
  logic          gold_empty;
  logic          gold_ahead;
  bit            promised;       // ahead without a read, so the head must be valid after the edge
  logic [AW:0]   gold_level;
  logic          gold_corr;
  logic          gold_uncorr;
  logic [DW-1:0] hit_rdata;
  logic          hit_empty;
  logic [AW:0]   hit_level;
  logic          hit_corr;
  logic          hit_uncorr;

  tcam_small_fifo #(.DW(DW), .AW(AW), .OUTPUT_REGISTER(OUTPUT_REGISTER), .ECC(ECC)) u_gold (
    .clk, .rst, .we, .wdata, .re, .rdata(gold_rdata), .empty(gold_empty), .ahead(gold_ahead), .level(gold_level),
    .corr_event(gold_corr), .uncorr_event(gold_uncorr)
  );

  tcam_small_fifo #(.DW(DW), .AW(AW), .OUTPUT_REGISTER(OUTPUT_REGISTER), .ECC(ECC)) u_hit (
    .clk, .rst, .we, .wdata, .re, .rdata(hit_rdata), .empty(hit_empty), .level(hit_level),
    .corr_event(hit_corr), .uncorr_event(hit_uncorr)
  );

  // STIMULUS
  logic [31:0] state = SEED;
  int          fill_target;
  bit          compare;
  bit          case_bad;
  int          corr_seen;
  int          uncorr_seen;
  bit          model_full;
  logic [DW-1:0] model [$];
  logic [DW-1:0] expected [$];

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [DW-1:0] random_word();
    logic [DW-1:0] word;
    word = '0;
    for (int i = 0; i < DW; i += 32) word = (word << 32) | DW'(next_random());
    return word;
  endfunction

  // The fill level wanders towards a target that moves now and then, so every entry is stored and
  // read while the FIFO runs anywhere from empty to full.
  task automatic drive_traffic();
    if (next_random() % 64 == 0) fill_target = int'(next_random() % (DEPTH + 2));
    we    = next_random() % 4 != 0 && (model.size() < fill_target || next_random() % 3 == 0);
    wdata = random_word();
    re    = next_random() % 4 != 0 && (model.size() > fill_target || next_random() % 3 == 0);
  endtask

  // One cycle: flip, drive, then compare what the next edge will take
  task automatic step(input bit check_golden = 1'b1);
    #1;
    if (compare) begin
      if (hit_empty != gold_empty || hit_level != gold_level || (!gold_empty && hit_rdata != gold_rdata)) begin
        if (!case_bad) $display("mismatch DW=%0d AW=%0d out=%0d at %0t: empty %b/%b level %0d/%0d data %h/%h",
                                DW, AW, OUTPUT_REGISTER, $time, hit_empty, gold_empty, hit_level, gold_level,
                                hit_rdata, gold_rdata);
        case_bad = 1'b1;
      end
    end
    if (promised && gold_empty) begin
      if (!case_bad) $display("ahead DW=%0d AW=%0d out=%0d at %0t: head empty", DW, AW, OUTPUT_REGISTER, $time);
      case_bad = 1'b1;
    end
    promised = gold_ahead && !re;
    if (check_golden) begin
      int size_before;
      size_before = model.size();
      if (gold_level != (AW + 1)'(model.size())) begin
        if (!case_bad) $display("level DW=%0d AW=%0d out=%0d at %0t: %0d, model %0d", DW, AW, OUTPUT_REGISTER,
                                $time, gold_level, model.size());
        case_bad = 1'b1;
      end
      if (re && !gold_empty) begin
        if (model.size() == 0 || gold_rdata != model[0]) begin
          if (!case_bad) $display("order DW=%0d AW=%0d out=%0d at %0t: %h", DW, AW, OUTPUT_REGISTER, $time,
                                  gold_rdata);
          case_bad = 1'b1;
        end
        if (model.size() != 0) void'(model.pop_front());
      end
      // Full is registered from the level and the push of the cycle before, with no credit for a read
      if (we && !model_full) model.push_back(wdata);
      model_full = size_before + int'(we && !model_full) >= DEPTH;
    end
    @(posedge clk);
    if (hit_corr)   corr_seen++;
    if (hit_uncorr) uncorr_seen++;
    if (gold_corr || gold_uncorr) begin
      if (!case_bad) $display("error event on the clean FIFO DW=%0d AW=%0d at %0t", DW, AW, $time);
      case_bad = 1'b1;
    end
    @(negedge clk);
  endtask

  task automatic close_case(input bit expect_good);
    if (case_bad == !expect_good) passed++;
    else                          failed++;
    case_bad = 1'b0;
  endtask

  // FAULT INJECTION
  // The output register copies exist only in the registered variant, so that flip lives in its own block
  int          out_copy;
  int          out_bit;
  logic        out_flip = 1'b0;

  int   code_flip;
  logic code_go = 1'b0;

  function automatic bit code_held();
    return OUTPUT_REGISTER && u_hit.code_valid;
  endfunction

  if (OUTPUT_REGISTER) begin : g_out_flip
    always @(posedge code_go) u_hit.g_registered.code[code_flip] = !u_hit.g_registered.code[code_flip];

    always @(posedge out_flip) begin
      case (out_copy)
        0: u_hit.g_registered.g_out[0].u_head.q[out_bit] = !u_hit.g_registered.g_out[0].u_head.q[out_bit];
        1: u_hit.g_registered.g_out[1].u_head.q[out_bit] = !u_hit.g_registered.g_out[1].u_head.q[out_bit];
        default: u_hit.g_registered.g_out[2].u_head.q[out_bit] = !u_hit.g_registered.g_out[2].u_head.q[out_bit];
      endcase
    end
  end

  task automatic flip_pointer(input int pointer, input int k, input int b);
    if (pointer == 2) begin
      case (k)
        0:       u_hit.g_full[0].u_full.q[0] = !u_hit.g_full[0].u_full.q[0];
        1:       u_hit.g_full[1].u_full.q[0] = !u_hit.g_full[1].u_full.q[0];
        default: u_hit.g_full[2].u_full.q[0] = !u_hit.g_full[2].u_full.q[0];
      endcase
      return;
    end
    case ({pointer[0], 2'(k)})
      3'b000:  u_hit.g_pointer[0].u_wptr.q[b] = !u_hit.g_pointer[0].u_wptr.q[b];
      3'b001:  u_hit.g_pointer[1].u_wptr.q[b] = !u_hit.g_pointer[1].u_wptr.q[b];
      3'b010:  u_hit.g_pointer[2].u_wptr.q[b] = !u_hit.g_pointer[2].u_wptr.q[b];
      3'b100:  u_hit.g_pointer[0].u_rptr.q[b] = !u_hit.g_pointer[0].u_rptr.q[b];
      3'b101:  u_hit.g_pointer[1].u_rptr.q[b] = !u_hit.g_pointer[1].u_rptr.q[b];
      default: u_hit.g_pointer[2].u_rptr.q[b] = !u_hit.g_pointer[2].u_rptr.q[b];
    endcase
  endtask

  function automatic int entry_offset(input int entry);
    return int'((entry - int'(u_hit.rptr[AW-1:0]) + DEPTH) % DEPTH);
  endfunction

  int waited;
  int uncorr_before;
  int double_entry;

  // DOUBLE ERROR
  // Two flips in the second stored entry: the reader must get the others in order, never that one, and
  // one uncorrectable event.
  task automatic double_error_case();
    compare = 1'b0;
    we = 1'b0;
    re = 1'b1;
    while (!gold_empty || !hit_empty || gold_level != 0) step();
    model.delete();
    re = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      we    = 1'b1;
      wdata = random_word();
      step();
    end
    we = 1'b0;
    repeat (3) step();
    // The registered variant already holds the first two entries outside the RAM, so its third is hit
    double_entry = (int'(u_hit.rptr[AW-1:0]) + (OUTPUT_REGISTER ? 0 : 1)) % DEPTH;
    u_hit.mem[double_entry][0]      = !u_hit.mem[double_entry][0];
    u_hit.mem[double_entry][CW - 2] = !u_hit.mem[double_entry][CW - 2];
    begin
      expected = model;
      expected.delete(OUTPUT_REGISTER ? 2 : 1);
      uncorr_before = uncorr_seen;
      re = 1'b1;
      waited = 0;
      while (waited < 4 * DEPTH + 8) begin
        #1;
        if (!hit_empty) begin
          if (expected.size() == 0 || hit_rdata != expected[0]) begin
            if (!case_bad) $display("double error DW=%0d AW=%0d out=%0d: read %h", DW, AW, OUTPUT_REGISTER,
                                    hit_rdata);
            case_bad = 1'b1;
          end
          if (expected.size() != 0) void'(expected.pop_front());
        end
        @(posedge clk);
        if (hit_uncorr) uncorr_seen++;
        @(negedge clk);
        waited++;
      end
      if (expected.size() != 0 || uncorr_seen != uncorr_before + 1 || hit_level != 0) begin
        if (!case_bad) $display("double error DW=%0d AW=%0d out=%0d: %0d left, %0d events, level %0d", DW, AW,
                                OUTPUT_REGISTER, expected.size(), uncorr_seen - uncorr_before, hit_level);
        case_bad = 1'b1;
      end
      close_case(1'b1);
    end
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    done        = 1'b0;
    compare     = 1'b0;
    case_bad    = 1'b0;
    corr_seen   = 0;
    uncorr_seen = 0;
    model_full  = 1'b0;
    promised    = 1'b0;
    fill_target = DEPTH / 2;
    rst   = 1'b1;
    we    = 1'b0;
    re    = 1'b0;
    wdata = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    compare = 1'b1;

    // Traffic alone
    repeat (2000) begin
      drive_traffic();
      step();
    end
    close_case(1'b1);

    // Every bit of every entry, flipped while the entry is stored and read later
    for (int entry = 0; entry < (ECC ? DEPTH : 0); entry++) begin
      for (int b = 0; b < CW; b++) begin
        waited = 0;
        while (entry_offset(entry) >= int'(u_hit.wptr - u_hit.rptr) && waited < 5000) begin
          drive_traffic();
          step();
          waited++;
        end
        if (waited == 5000) begin
          $display("entry %0d never stored DW=%0d AW=%0d", entry, DW, AW);
          case_bad = 1'b1;
        end
        u_hit.mem[entry][b] = !u_hit.mem[entry][b];
        if (plant) u_hit.mem[entry][(b + 1) % CW] = !u_hit.mem[entry][(b + 1) % CW];
        waited = 0;
        while (entry_offset(entry) < int'(u_hit.wptr - u_hit.rptr) && waited < 5000) begin
          drive_traffic();
          step();
          waited++;
        end
        repeat (2) begin
          drive_traffic();
          step();
        end
        close_case(1'b1);
      end
    end

    // Every bit of every pointer copy and every copy of the full flag, in mid-traffic
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b <= AW; b++) begin
        for (int pointer = 0; pointer < (b == 0 ? 3 : 2); pointer++) begin
          repeat (int'(next_random() % 16)) begin
            drive_traffic();
            step();
          end
          flip_pointer(pointer, k, b);
          if (plant) flip_pointer(pointer, (k + 1) % 3, b);
          repeat (3 * DEPTH) begin
            drive_traffic();
            step();
          end
          close_case(1'b1);
        end
      end
    end

    // Every bit of the codeword register while it holds an entry, and of every output register copy
    if (OUTPUT_REGISTER) begin
      for (int b = 0; b < CW; b++) begin
        waited = 0;
        while (!code_held() && waited < 5000) begin
          drive_traffic();
          step();
          waited++;
        end
        if (waited == 5000) begin
          $display("codeword register never held an entry DW=%0d AW=%0d", DW, AW);
          case_bad = 1'b1;
        end
        code_flip = b;
        code_go   = 1'b1;
        #0.1 code_go = 1'b0;
        if (plant) begin
          code_flip = (b + 1) % CW;
          code_go   = 1'b1;
          #0.1 code_go = 1'b0;
        end
        repeat (3 * DEPTH) begin
          drive_traffic();
          step();
        end
        close_case(1'b1);
      end

      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < DW + 2; b++) begin
          repeat (int'(next_random() % 16)) begin
            drive_traffic();
            step();
          end
          out_copy = k;
          out_bit  = b;
          out_flip = 1'b1;
          #0.5 out_flip = 1'b0;
          repeat (3 * DEPTH) begin
            drive_traffic();
            step();
          end
          close_case(1'b1);
        end
      end
    end

    // Single flips are corrected and counted, never dropped
    if (ECC ? corr_seen != 0 && uncorr_seen == 0 : corr_seen == 0 && uncorr_seen == 0) begin
      passed++;
    end else begin
      $display("events DW=%0d AW=%0d out=%0d: %0d corrected, %0d uncorrectable", DW, AW, OUTPUT_REGISTER,
               corr_seen, uncorr_seen);
      failed++;
    end

    if (ECC) double_error_case();

    done = 1'b1;
  end

endmodule

module tb_small_fifo;

  logic clk = 1'b0;
  logic plant;
  int   passed [5];
  int   failed [5];
  logic [4:0] done;

  always #5 clk = !clk;

  initial plant = $test$plusargs("plant");

  small_fifo_harness #(.DW(9),   .AW(4), .OUTPUT_REGISTER(1'b0), .SEED(32'h1234_5678)) u_skid (
    .clk, .plant, .passed(passed[0]), .failed(failed[0]), .done(done[0]));
  small_fifo_harness #(.DW(9),   .AW(4), .OUTPUT_REGISTER(1'b1), .SEED(32'h2345_6789)) u_skid_registered (
    .clk, .plant, .passed(passed[1]), .failed(failed[1]), .done(done[1]));
  small_fifo_harness #(.DW(22),  .AW(6), .OUTPUT_REGISTER(1'b0), .SEED(32'h3456_789A)) u_queue (
    .clk, .plant, .passed(passed[2]), .failed(failed[2]), .done(done[2]));
  small_fifo_harness #(.DW(22),  .AW(6), .OUTPUT_REGISTER(1'b1), .SEED(32'h4567_89AB)) u_queue_registered (
    .clk, .plant, .passed(passed[3]), .failed(failed[3]), .done(done[3]));
  small_fifo_harness #(.DW(164), .AW(1), .OUTPUT_REGISTER(1'b0), .ECC(1'b0), .SEED(32'h5678_9ABC)) u_stage (
    .clk, .plant, .passed(passed[4]), .failed(failed[4]), .done(done[4]));

  initial begin
    int total_passed;
    int total_failed;
    wait (&done);
    total_passed = 0;
    total_failed = 0;
    for (int i = 0; i < 5; i++) begin
      total_passed += passed[i];
      total_failed += failed[i];
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
