// UPSETS, SCRUBBING AND UNCORRECTABLE WORDS

`ifdef TB_HAS_FORCE
// Every upset is a non-blocking write into the stored value, made at the falling edge of the clock that
// writes it, so it changes exactly the chosen bits and races no write of the design.

// TARGET TABLES
localparam int UP_RAMS   = 22;
localparam int UP_FIFOS  = 12;
localparam int UP_UNITS  = 18;
localparam int UP_SLOTS  = 8;         // upset words followed at one time per RAM
localparam int UP_MASK_W = 1024;

string ram_name [UP_RAMS];
int    ram_number [UP_RAMS];          // k of RAM_ERRORS
int    ram_depth [UP_RAMS];
int    ram_width [UP_RAMS];
bit    ram_writeback [UP_RAMS];
real   ram_period_ns [UP_RAMS];       // read clock

string fifo_name [UP_FIFOS];
int    fifo_depth [UP_FIFOS];

string unit_name [UP_UNITS];
int    unit_number [UP_UNITS];        // u of VOTER_MISMATCH, -1 where the register map has none
bit    unit_voted [UP_UNITS];         // the upset register is compared by the voters every cycle

initial begin : upset_tables
  string side;
  for (int l = 0; l < 2; l++) begin
    side = l == 0 ? "A" : "B";
    ram_name[7 * l + 0] = {"profile table ", side};
    ram_name[7 * l + 1] = {"context table ", side};
    ram_name[7 * l + 2] = {"key store ", side};
    ram_name[7 * l + 3] = {"descriptor RAM ", side};
    ram_name[7 * l + 4] = {"descriptor flush view ", side};
    ram_name[7 * l + 5] = {"slot free list ", side};
    ram_name[7 * l + 6] = {"result store ", side};
    for (int k = 0; k < 7; k++) ram_number[7 * l + k] = 8 * l + k;
    for (int k = 0; k < 7; k++) ram_period_ns[7 * l + k] = 40.0 / 3.0;
    ram_period_ns[7 * l + 2] = 10.0;
    ram_period_ns[7 * l + 3] = 10.0;
    ram_period_ns[7 * l + 6] = 10.0;
    fifo_name[l]     = {"packet FIFO ", side};
    fifo_name[2 + l] = {"immediate result FIFO ", side};
    fifo_name[4 + l] = {"retire FIFO ", side};
    fifo_name[6 + l] = {"release FIFO ", side};
    fifo_name[9 + l] = {"result crossing FIFO ", side};
  end
  ram_name[14] = "tag map";
  ram_number[14] = 16;
  ram_period_ns[14] = 10.0;
  for (int b = 0; b < 4; b++) begin
    ram_name[15 + b] = $sformatf("response buffer bank %0d", b);
    ram_number[15 + b] = 17 + b;
    ram_period_ns[15 + b] = 10.0;
  end
  fifo_name[8] = "descriptor FIFO";
  fifo_name[11] = "lane database FIFO";
  ram_name[19] = "descriptor name word A";
  ram_name[20] = "descriptor name word B";
  ram_name[21] = "tag map name word";
  ram_number[19] = 3;
  ram_number[20] = 11;
  ram_number[21] = 16;
  for (int r = 19; r < 22; r++) ram_period_ns[r] = 10.0;

  unit_name[0]  = "packer state";          unit_number[0]  = 0;  unit_voted[0]  = 1;
  unit_name[1]  = "packer entry flags";    unit_number[1]  = 0;  unit_voted[1]  = 1;
  unit_name[2]  = "packer window read";    unit_number[2]  = 0;  unit_voted[2]  = 1;
  unit_name[3]  = "packer entry store";    unit_number[3]  = 0;  unit_voted[3]  = 0;
  unit_name[4]  = "allocator A state";     unit_number[4]  = 1;  unit_voted[4]  = 1;
  unit_name[5]  = "allocator B state";     unit_number[5]  = 2;  unit_voted[5]  = 1;
  unit_name[6]  = "allocator A outputs";   unit_number[6]  = 1;  unit_voted[6]  = 0;
  unit_name[7]  = "tag tracker state";     unit_number[7]  = 3;  unit_voted[7]  = 1;
  unit_name[8]  = "tag tracker local";     unit_number[8]  = 3;  unit_voted[8]  = 0;
  unit_name[9]  = "receiver FSM A";        unit_number[9]  = 4;  unit_voted[9]  = 1;
  unit_name[10] = "receiver FSM B";        unit_number[10] = 5;  unit_voted[10] = 1;
  unit_name[11] = "link manager A";        unit_number[11] = 6;  unit_voted[11] = 1;
  unit_name[12] = "link manager B";        unit_number[12] = 7;  unit_voted[12] = 1;
  unit_name[13] = "freed count A";         unit_number[13] = -1; unit_voted[13] = 1;
  unit_name[14] = "freed count B";         unit_number[14] = -1; unit_voted[14] = 1;
  unit_name[15] = "register port config";  unit_number[15] = -1; unit_voted[15] = 1;
  unit_name[16] = "link manager A outputs"; unit_number[16] = 6; unit_voted[16] = 0;
  unit_name[17] = "link manager B outputs"; unit_number[17] = 7; unit_voted[17] = 0;
end

// BOOKKEEPING
// The agents sleep on events rather than on wait() over these arrays, because Verilator compares every
// array named in a wait() at each time step.
event upset_kick;
event upset_done;

int           ram_cmd [UP_RAMS];           // 1 upset the word at ram_cmd_addr, 2 the next word written
int           ram_cmd_addr [UP_RAMS];
logic [127:0] ram_cmd_mask [UP_RAMS];
int           ram_cmd_wait [UP_RAMS];      // write-clock cycles to wait for a write
bit           ram_cmd_ok [UP_RAMS];
bit           armed [UP_RAMS][UP_SLOTS];
bit           armed_double [UP_RAMS][UP_SLOTS];
bit           armed_read [UP_RAMS][UP_SLOTS];
int           armed_addr [UP_RAMS][UP_SLOTS];
logic [127:0] armed_code [UP_RAMS][UP_SLOTS];
int           armed_count [UP_RAMS];
bit           ram_frozen = 0;              // reads after this are no longer expected in the counts
bit           plant_last [UP_RAMS];        // upset the last word once the scrubber has left word 0
bit           ram_go [UP_RAMS];
logic [127:0] ram_go_code [UP_RAMS];

int ram_single [UP_RAMS];
int ram_double [UP_RAMS];
int ram_live [UP_RAMS];                    // upsets placed in a word just written
int ram_expect_corr [UP_RAMS];
int ram_expect_uncorr [UP_RAMS];
int ram_unread [UP_RAMS];                  // rewritten before any read
int ram_fixed [UP_RAMS];                   // rewritten after a read
int ram_not_seen [UP_RAMS];

int           fifo_cmd [UP_FIFOS];         // 1 a word between the pointers, 2 the next word written
logic [127:0] fifo_cmd_mask [UP_FIFOS];
int           fifo_cmd_wait [UP_FIFOS];
bit           fifo_cmd_ok [UP_FIFOS];
int           fifo_upsets [UP_FIFOS];
int           fifo_live [UP_FIFOS];
int           fifo_not_seen [UP_FIFOS];
bit           fifo_go [UP_FIFOS];
int           fifo_go_addr [UP_FIFOS];
logic [127:0] fifo_go_code [UP_FIFOS];

int unit_upsets [UP_UNITS];
int unit_not_seen [UP_UNITS];

// Scrub reads seen per RAM while scrub_watch is set
bit    scrub_watch = 0;
real   scrub_zero_ns [UP_RAMS][3];        // first three reads of word 0
int    scrub_zeros [UP_RAMS];
int    scrub_out_of_order [UP_RAMS];
int    scrub_last_addr [UP_RAMS];

initial begin : upset_counts
  for (int r = 0; r < UP_RAMS; r++) begin
    ram_cmd[r] = 0;
    ram_go[r] = 0;
    plant_last[r] = 0;
    ram_cmd_wait[r] = 300;
    armed_count[r] = 0;
    ram_single[r] = 0;
    ram_double[r] = 0;
    ram_live[r] = 0;
    ram_expect_corr[r] = 0;
    ram_expect_uncorr[r] = 0;
    ram_unread[r] = 0;
    ram_fixed[r] = 0;
    ram_not_seen[r] = 0;
    scrub_zeros[r] = 0;
    scrub_out_of_order[r] = 0;
    scrub_last_addr[r] = -1;
    for (int s = 0; s < UP_SLOTS; s++) armed[r][s] = 0;
  end
  for (int f = 0; f < UP_FIFOS; f++) begin
    fifo_cmd[f] = 0;
    fifo_go[f] = 0;
    fifo_cmd_wait[f] = 300;
    fifo_upsets[f] = 0;
    fifo_live[f] = 0;
    fifo_not_seen[f] = 0;
  end
  for (int u = 0; u < UP_UNITS; u++) begin
    unit_upsets[u] = 0;
    unit_not_seen[u] = 0;
  end
end

function automatic logic [127:0] one_bit(input int b);
  return 128'(1) << b;
endfunction

function automatic logic [127:0] two_bits(input int width, input logic [31:0] pick);
  int b1;
  int b2;
  b1 = int'(pick % 32'(width));
  b2 = (b1 + 1 + int'((pick >> 8) % 32'(width - 1))) % width;
  return one_bit(b1) | one_bit(b2);
endfunction

task automatic ram_arm(input int r, input int a, input logic [127:0] code, input bit dbl);
  for (int s = 0; s < UP_SLOTS; s++)
    if (armed[r][s] && armed_addr[r][s] == a) ram_disarm(r, s);
  for (int s = 0; s < UP_SLOTS; s++)
    if (!armed[r][s]) begin
      armed[r][s] = 1;
      armed_addr[r][s] = a;
      armed_code[r][s] = code;
      armed_double[r][s] = dbl;
      armed_read[r][s] = 0;
      armed_count[r]++;
      return;
    end
  check(0, $sformatf("upset bookkeeping: no free slot for %s", ram_name[r]));
endtask

task automatic ram_disarm(input int r, input int s);
  armed[r][s] = 0;
  armed_count[r]--;
  if (!armed_read[r][s]) ram_unread[r]++;
  else if (!ram_frozen) ram_fixed[r]++;
endtask

task automatic ram_found(input int r, input int s);
  armed_read[r][s] = 1;
  if (armed_double[r][s]) ram_expect_uncorr[r]++;
  else ram_expect_corr[r]++;
endtask

task automatic scrub_seen(input int r, input int a);
  if (scrub_last_addr[r] >= 0 && a != (scrub_last_addr[r] + 1) % ram_depth[r]) scrub_out_of_order[r]++;
  scrub_last_addr[r] = a;
  if (a == 0) begin
    if (scrub_zeros[r] < 3) scrub_zero_ns[r][scrub_zeros[r]] = now_ns();
    scrub_zeros[r]++;
    if (plant_last[r]) ->upset_kick;
  end
endtask

task automatic scrub_clear();
  for (int r = 0; r < UP_RAMS; r++) begin
    scrub_zeros[r] = 0;
    scrub_out_of_order[r] = 0;
    scrub_last_addr[r] = -1;
  end
endtask

// RAM AGENT
// Upsets one word on request and then follows it: a read of the word while it still holds the upset
// value must show up in the RAM's error count, and a write or scrub write-back ends the watch. The
// monitor runs on the read clock's rising edge, so it sees the port and the array as that edge uses them.
`define UPSET_RAM_AGENT(R, P) \
  initial begin \
    int a; \
    int tries; \
    logic [127:0] code; \
    ram_depth[R] = $size(P.mem); \
    ram_width[R] = $bits(P.mem[0]); \
    forever begin \
      while (!(ram_cmd[R] != 0 || (plant_last[R] && scrub_zeros[R] != 0))) @(upset_kick); \
      if (ram_cmd[R] == 0) begin \
        plant_last[R] = 0; \
        ram_cmd_addr[R] = ram_depth[R] - 1; \
        ram_cmd[R] = 1; \
      end \
      if (ram_cmd[R] == 2) begin \
        tries = 0; \
        do begin @(negedge P.clk_a); tries++; end while (P.we_a !== 1'b1 && tries < ram_cmd_wait[R]); \
        if (P.we_a === 1'b1) begin \
          ram_cmd_addr[R] = int'(P.addr_a); \
          @(posedge P.clk_a); \
          if (P.WRITE_REGISTER) @(posedge P.clk_a); \
          ram_live[R]++; \
          ram_cmd[R] = 1; \
        end else begin \
          ram_cmd_ok[R] = 0; \
          ram_cmd[R] = 0; \
          ->upset_done; \
        end \
      end \
      if (ram_cmd[R] == 1) begin \
        a = ram_cmd_addr[R]; \
        ram_go[R] = 1; \
        while (ram_go[R]) @(upset_done); \
        #0.1; \
        code = ram_go_code[R]; \
        ram_cmd_ok[R] = 128'(P.mem[a]) == code; \
        if (ram_cmd_ok[R]) ram_arm(R, a, code, $countones(ram_cmd_mask[R]) == 2); \
        else ram_not_seen[R]++; \
        ram_cmd[R] = 0; \
        ->upset_done; \
      end \
    end \
  end \
  always @(negedge P.clk_a) \
    if (ram_go[R]) begin \
      ram_go_code[R] = 128'(P.mem[ram_cmd_addr[R]]) ^ ram_cmd_mask[R]; \
      P.mem[ram_cmd_addr[R]] <= P.mem[ram_cmd_addr[R]] ^ ram_cmd_mask[R][$bits(P.mem[0])-1:0]; \
      ram_go[R] = 0; \
      ->upset_done; \
    end \
  always @(posedge P.clk_b) begin \
    if (armed_count[R] != 0 && !ram_frozen) \
      for (int s = 0; s < UP_SLOTS; s++) \
        if (armed[R][s]) begin \
          if (128'(P.mem[armed_addr[R][s]]) != armed_code[R][s]) ram_disarm(R, s); \
          else if (P.ram_re === 1'b1 && int'(P.ram_addr) == armed_addr[R][s]) ram_found(R, s); \
        end \
    if (scrub_watch && P.scrub_rd === 1'b1) scrub_seen(R, int'(P.scrub_addr)); \
  end

`UPSET_RAM_AGENT(0,  u_dut.g_link[0].u_req_core.u_profile.u_ram)
`UPSET_RAM_AGENT(1,  u_dut.g_link[0].u_req_core.u_ctx.u_ram)
`UPSET_RAM_AGENT(2,  u_dut.g_link[0].u_req_core.u_keys.u_ram)
`UPSET_RAM_AGENT(3,  u_dut.g_link[0].u_req_core.u_desc.u_ram)
`UPSET_RAM_AGENT(4,  u_dut.g_link[0].u_req_core.u_desc.u_flush_view)
`UPSET_RAM_AGENT(5,  u_dut.g_link[0].u_req_core.u_free.u_ram)
`UPSET_RAM_AGENT(6,  u_dut.g_link[0].u_link_tx.u_fabric.u_store)
`UPSET_RAM_AGENT(7,  u_dut.g_link[1].u_req_core.u_profile.u_ram)
`UPSET_RAM_AGENT(8,  u_dut.g_link[1].u_req_core.u_ctx.u_ram)
`UPSET_RAM_AGENT(9,  u_dut.g_link[1].u_req_core.u_keys.u_ram)
`UPSET_RAM_AGENT(10, u_dut.g_link[1].u_req_core.u_desc.u_ram)
`UPSET_RAM_AGENT(11, u_dut.g_link[1].u_req_core.u_desc.u_flush_view)
`UPSET_RAM_AGENT(12, u_dut.g_link[1].u_req_core.u_free.u_ram)
`UPSET_RAM_AGENT(13, u_dut.g_link[1].u_link_tx.u_fabric.u_store)
`UPSET_RAM_AGENT(14, u_dut.u_tcam_unit.u_tag_map)
`UPSET_RAM_AGENT(15, u_dut.u_tcam_unit.u_resp_buffer.g_bank[0].u_bank)
`UPSET_RAM_AGENT(16, u_dut.u_tcam_unit.u_resp_buffer.g_bank[1].u_bank)
`UPSET_RAM_AGENT(17, u_dut.u_tcam_unit.u_resp_buffer.g_bank[2].u_bank)
`UPSET_RAM_AGENT(18, u_dut.u_tcam_unit.u_resp_buffer.g_bank[3].u_bank)
`UPSET_RAM_AGENT(19, u_dut.g_link[0].u_req_core.u_desc.u_name)
`UPSET_RAM_AGENT(20, u_dut.g_link[1].u_req_core.u_desc.u_name)
`UPSET_RAM_AGENT(21, u_dut.u_tcam_unit.u_tag_name)

initial begin : writeback_flags
  ram_writeback[0]  = u_dut.g_link[0].u_req_core.u_profile.u_ram.SCRUB_WRITEBACK;
  ram_writeback[1]  = u_dut.g_link[0].u_req_core.u_ctx.u_ram.SCRUB_WRITEBACK;
  ram_writeback[2]  = u_dut.g_link[0].u_req_core.u_keys.u_ram.SCRUB_WRITEBACK;
  ram_writeback[3]  = u_dut.g_link[0].u_req_core.u_desc.u_ram.SCRUB_WRITEBACK;
  ram_writeback[4]  = u_dut.g_link[0].u_req_core.u_desc.u_flush_view.SCRUB_WRITEBACK;
  ram_writeback[5]  = u_dut.g_link[0].u_req_core.u_free.u_ram.SCRUB_WRITEBACK;
  ram_writeback[6]  = u_dut.g_link[0].u_link_tx.u_fabric.u_store.SCRUB_WRITEBACK;
  ram_writeback[7]  = u_dut.g_link[1].u_req_core.u_profile.u_ram.SCRUB_WRITEBACK;
  ram_writeback[8]  = u_dut.g_link[1].u_req_core.u_ctx.u_ram.SCRUB_WRITEBACK;
  ram_writeback[9]  = u_dut.g_link[1].u_req_core.u_keys.u_ram.SCRUB_WRITEBACK;
  ram_writeback[10] = u_dut.g_link[1].u_req_core.u_desc.u_ram.SCRUB_WRITEBACK;
  ram_writeback[11] = u_dut.g_link[1].u_req_core.u_desc.u_flush_view.SCRUB_WRITEBACK;
  ram_writeback[12] = u_dut.g_link[1].u_req_core.u_free.u_ram.SCRUB_WRITEBACK;
  ram_writeback[13] = u_dut.g_link[1].u_link_tx.u_fabric.u_store.SCRUB_WRITEBACK;
  ram_writeback[14] = u_dut.u_tcam_unit.u_tag_map.SCRUB_WRITEBACK;
  ram_writeback[15] = u_dut.u_tcam_unit.u_resp_buffer.g_bank[0].u_bank.SCRUB_WRITEBACK;
  ram_writeback[16] = u_dut.u_tcam_unit.u_resp_buffer.g_bank[1].u_bank.SCRUB_WRITEBACK;
  ram_writeback[17] = u_dut.u_tcam_unit.u_resp_buffer.g_bank[2].u_bank.SCRUB_WRITEBACK;
  ram_writeback[18] = u_dut.u_tcam_unit.u_resp_buffer.g_bank[3].u_bank.SCRUB_WRITEBACK;
  ram_writeback[19] = u_dut.g_link[0].u_req_core.u_desc.u_name.SCRUB_WRITEBACK;
  ram_writeback[20] = u_dut.g_link[1].u_req_core.u_desc.u_name.SCRUB_WRITEBACK;
  ram_writeback[21] = u_dut.u_tcam_unit.u_tag_name.SCRUB_WRITEBACK;
end

// FIFO AGENT
// A word between the write pointer and the read pointer as the write side last saw it, or the next word
// written. The FIFOs count no corrected word, so only the results tell whether the upset was masked.
`define UPSET_FIFO_AGENT(F, P) \
  initial begin \
    int a; \
    int level; \
    int tries; \
    logic [127:0] code; \
    fifo_depth[F] = $size(P.mem); \
    forever begin \
      while (fifo_cmd[F] == 0) @(upset_kick); \
      @(negedge P.wclk); \
      a = -1; \
      if (fifo_cmd[F] == 2) begin \
        tries = 0; \
        while (P.mem_we !== 1'b1 && tries < fifo_cmd_wait[F]) begin @(negedge P.wclk); tries++; end \
        if (P.mem_we === 1'b1) begin \
          a = int'(P.mem_waddr); \
          @(negedge P.wclk); \
          fifo_live[F]++; \
        end \
      end else begin \
        level = int'(P.ws.wptr - P.ws.rptr) % (2 * fifo_depth[F]); \
        if (level > 0 && level <= fifo_depth[F]) begin \
          a = (int'(P.ws.rptr) + int'(rnd() % 32'(level))) % fifo_depth[F]; \
          fifo_live[F]++; \
        end else a = int'(rnd() % 32'(fifo_depth[F])); \
      end \
      if (a >= 0) begin \
        fifo_go_addr[F] = a; \
        fifo_go[F] = 1; \
        while (fifo_go[F]) @(upset_done); \
        #0.1; \
        code = fifo_go_code[F]; \
        fifo_cmd_ok[F] = 128'(P.mem[a]) == code; \
        fifo_upsets[F]++; \
        if (!fifo_cmd_ok[F]) fifo_not_seen[F]++; \
      end else fifo_cmd_ok[F] = 0; \
      fifo_cmd[F] = 0; \
      ->upset_done; \
    end \
  end \
  always @(negedge P.wclk) \
    if (fifo_go[F]) begin \
      fifo_go_code[F] = 128'(P.mem[fifo_go_addr[F]]) ^ fifo_cmd_mask[F]; \
      P.mem[fifo_go_addr[F]] <= P.mem[fifo_go_addr[F]] ^ fifo_cmd_mask[F][$bits(P.mem[0])-1:0]; \
      fifo_go[F] = 0; \
      ->upset_done; \
    end

`UPSET_FIFO_AGENT(0,  u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_FIFO_AGENT(1,  u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_fifo)
`UPSET_FIFO_AGENT(2,  u_dut.g_link[0].u_req_core.u_imm_fifo)
`UPSET_FIFO_AGENT(3,  u_dut.g_link[1].u_req_core.u_imm_fifo)
`UPSET_FIFO_AGENT(4,  u_dut.g_link[0].u_req_core.u_ret_fifo)
`UPSET_FIFO_AGENT(5,  u_dut.g_link[1].u_req_core.u_ret_fifo)
`UPSET_FIFO_AGENT(6,  u_dut.g_link[0].u_req_core.u_rel_fifo)
`UPSET_FIFO_AGENT(7,  u_dut.g_link[1].u_req_core.u_rel_fifo)
`UPSET_FIFO_AGENT(8,  u_dut.u_tcam_unit.u_desc_fifo)
`UPSET_FIFO_AGENT(9,  u_dut.g_link[0].u_link_tx.u_fabric.u_fifo)
`UPSET_FIFO_AGENT(10, u_dut.g_link[1].u_link_tx.u_fabric.u_fifo)
`UPSET_FIFO_AGENT(11, u_dut.u_tcam_unit.u_db_fifo)

// TRIPLICATED REGISTERS
// The flip is made by an always block on the copy's own clock, because a non-blocking write from a
// suspended testbench process makes Verilator commit the target through a slower path for the whole run.
int                   copy_go = -1;
logic [31:0]          copy_pick;
int                   copy_index;
logic [UP_MASK_W-1:0] copy_expect;

`define UPSET_COPY(N, Q, S) \
  always @(negedge Q.clk) \
    if (copy_go == N) begin \
      copy_expect = UP_MASK_W'(Q.S) ^ (UP_MASK_W'(1) << (copy_pick % $bits(Q.S))); \
      Q.S <= copy_expect[$bits(Q.S)-1:0]; \
      copy_go = -1; \
      ->upset_done; \
    end

`define UPSET_COPY_ENTRY(N, Q, S) \
  always @(negedge Q.clk) \
    if (copy_go == N) begin \
      copy_index = int'((copy_pick >> 16) % 32'($size(Q.S))); \
      copy_expect = UP_MASK_W'(Q.S[copy_index]) ^ (UP_MASK_W'(1) << (copy_pick % $bits(Q.S[0]))); \
      Q.S[copy_index] <= copy_expect[$bits(Q.S[0])-1:0]; \
      copy_go = -1; \
      ->upset_done; \
    end

localparam int PACKER_STATE_SKIP = 0;

`define UPSET_PACKER_STATE(N, Q) \
  always @(negedge Q.clk) \
    if (copy_go == N) begin \
      copy_expect = UP_MASK_W'(Q.state_own) ^ (UP_MASK_W'(1) << (PACKER_STATE_SKIP + \
                    copy_pick % ($bits(Q.state_own) - PACKER_STATE_SKIP))); \
      Q.state_own <= copy_expect[$bits(Q.state_own)-1:0]; \
      copy_go = -1; \
      ->upset_done; \
    end

localparam int ALLOC_STATE_SKIP = 0;

`define UPSET_ALLOC_STATE(N, Q) \
  always @(negedge Q.clk) \
    if (copy_go == N) begin \
      copy_expect = UP_MASK_W'(Q.state_q) ^ (UP_MASK_W'(1) << (ALLOC_STATE_SKIP + \
                    copy_pick % ($bits(Q.state_q) - ALLOC_STATE_SKIP))); \
      Q.state_q <= copy_expect[$bits(Q.state_q)-1:0]; \
      copy_go = -1; \
      ->upset_done; \
    end

`UPSET_PACKER_STATE(0, u_dut.u_packer.u_copy0)
`UPSET_PACKER_STATE(1, u_dut.u_packer.u_copy1)
`UPSET_PACKER_STATE(2, u_dut.u_packer.u_copy2)
`UPSET_COPY(3, u_dut.u_packer.u_copy0, flags_own)
`UPSET_COPY(4, u_dut.u_packer.u_copy1, flags_own)
`UPSET_COPY(5, u_dut.u_packer.u_copy2, flags_own)
`UPSET_COPY(6, u_dut.u_packer.u_copy0, read_own)
`UPSET_COPY(7, u_dut.u_packer.u_copy1, read_own)
`UPSET_COPY(8, u_dut.u_packer.u_copy2, read_own)
`UPSET_COPY_ENTRY(9, u_dut.u_packer.u_copy0, store)
`UPSET_COPY_ENTRY(10, u_dut.u_packer.u_copy1, store)
`UPSET_COPY_ENTRY(11, u_dut.u_packer.u_copy2, store)
`UPSET_ALLOC_STATE(12, u_dut.g_link[0].u_req_core.u_alloc.u_copy0)
`UPSET_ALLOC_STATE(13, u_dut.g_link[0].u_req_core.u_alloc.u_copy1)
`UPSET_ALLOC_STATE(14, u_dut.g_link[0].u_req_core.u_alloc.u_copy2)
`UPSET_ALLOC_STATE(15, u_dut.g_link[1].u_req_core.u_alloc.u_copy0)
`UPSET_ALLOC_STATE(16, u_dut.g_link[1].u_req_core.u_alloc.u_copy1)
`UPSET_ALLOC_STATE(17, u_dut.g_link[1].u_req_core.u_alloc.u_copy2)
`UPSET_COPY(18, u_dut.g_link[0].u_req_core.u_alloc.u_copy0, out_q)
`UPSET_COPY(19, u_dut.g_link[0].u_req_core.u_alloc.u_copy1, out_q)
`UPSET_COPY(20, u_dut.g_link[0].u_req_core.u_alloc.u_copy2, out_q)
`UPSET_COPY(21, u_dut.u_tcam_unit.u_tracker.u_copy0, state_q)
`UPSET_COPY(22, u_dut.u_tcam_unit.u_tracker.u_copy1, state_q)
`UPSET_COPY(23, u_dut.u_tcam_unit.u_tracker.u_copy2, state_q)
`UPSET_COPY(24, u_dut.u_tcam_unit.u_tracker.u_copy0, loc)
`UPSET_COPY(25, u_dut.u_tcam_unit.u_tracker.u_copy1, loc)
`UPSET_COPY(26, u_dut.u_tcam_unit.u_tracker.u_copy2, loc)
`UPSET_COPY(27, u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy0, state_own)
`UPSET_COPY(28, u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy1, state_own)
`UPSET_COPY(29, u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy2, state_own)
`UPSET_COPY(30, u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy0, state_own)
`UPSET_COPY(31, u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy1, state_own)
`UPSET_COPY(32, u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy2, state_own)
`UPSET_COPY(33, u_dut.g_link[0].u_link_mgr.u_copy0, state_own)
`UPSET_COPY(34, u_dut.g_link[0].u_link_mgr.u_copy1, state_own)
`UPSET_COPY(35, u_dut.g_link[0].u_link_mgr.u_copy2, state_own)
`UPSET_COPY(36, u_dut.g_link[1].u_link_mgr.u_copy0, state_own)
`UPSET_COPY(37, u_dut.g_link[1].u_link_mgr.u_copy1, state_own)
`UPSET_COPY(38, u_dut.g_link[1].u_link_mgr.u_copy2, state_own)
`UPSET_COPY(39, u_dut.g_link[0].u_link_credit.u_copy0, state_own)
`UPSET_COPY(40, u_dut.g_link[0].u_link_credit.u_copy1, state_own)
`UPSET_COPY(41, u_dut.g_link[0].u_link_credit.u_copy2, state_own)
`UPSET_COPY(42, u_dut.g_link[1].u_link_credit.u_copy0, state_own)
`UPSET_COPY(43, u_dut.g_link[1].u_link_credit.u_copy1, state_own)
`UPSET_COPY(44, u_dut.g_link[1].u_link_credit.u_copy2, state_own)
`UPSET_COPY(45, u_dut.u_regport.u_copy0, state)
`UPSET_COPY(46, u_dut.u_regport.u_copy1, state)
`UPSET_COPY(47, u_dut.u_regport.u_copy2, state)
`UPSET_COPY(48, u_dut.g_link[0].u_link_mgr.u_copy0, flags_own)
`UPSET_COPY(49, u_dut.g_link[0].u_link_mgr.u_copy1, flags_own)
`UPSET_COPY(50, u_dut.g_link[0].u_link_mgr.u_copy2, flags_own)
`UPSET_COPY(51, u_dut.g_link[1].u_link_mgr.u_copy0, flags_own)
`UPSET_COPY(52, u_dut.g_link[1].u_link_mgr.u_copy1, flags_own)
`UPSET_COPY(53, u_dut.g_link[1].u_link_mgr.u_copy2, flags_own)

function automatic logic [UP_MASK_W-1:0] copy_value(input int n);
  case (n)
    0: return UP_MASK_W'(u_dut.u_packer.u_copy0.state_own);
    1: return UP_MASK_W'(u_dut.u_packer.u_copy1.state_own);
    2: return UP_MASK_W'(u_dut.u_packer.u_copy2.state_own);
    3: return UP_MASK_W'(u_dut.u_packer.u_copy0.flags_own);
    4: return UP_MASK_W'(u_dut.u_packer.u_copy1.flags_own);
    5: return UP_MASK_W'(u_dut.u_packer.u_copy2.flags_own);
    6: return UP_MASK_W'(u_dut.u_packer.u_copy0.read_own);
    7: return UP_MASK_W'(u_dut.u_packer.u_copy1.read_own);
    8: return UP_MASK_W'(u_dut.u_packer.u_copy2.read_own);
    9: return UP_MASK_W'(u_dut.u_packer.u_copy0.store[copy_index]);
    10: return UP_MASK_W'(u_dut.u_packer.u_copy1.store[copy_index]);
    11: return UP_MASK_W'(u_dut.u_packer.u_copy2.store[copy_index]);
    12: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy0.state_q);
    13: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy1.state_q);
    14: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy2.state_q);
    15: return UP_MASK_W'(u_dut.g_link[1].u_req_core.u_alloc.u_copy0.state_q);
    16: return UP_MASK_W'(u_dut.g_link[1].u_req_core.u_alloc.u_copy1.state_q);
    17: return UP_MASK_W'(u_dut.g_link[1].u_req_core.u_alloc.u_copy2.state_q);
    18: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy0.out_q);
    19: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy1.out_q);
    20: return UP_MASK_W'(u_dut.g_link[0].u_req_core.u_alloc.u_copy2.out_q);
    21: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy0.state_q);
    22: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy1.state_q);
    23: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy2.state_q);
    24: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy0.loc);
    25: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy1.loc);
    26: return UP_MASK_W'(u_dut.u_tcam_unit.u_tracker.u_copy2.loc);
    27: return UP_MASK_W'(u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy0.state_own);
    28: return UP_MASK_W'(u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy1.state_own);
    29: return UP_MASK_W'(u_dut.g_link[0].u_link_rx.u_fabric.u_fsm.u_copy2.state_own);
    30: return UP_MASK_W'(u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy0.state_own);
    31: return UP_MASK_W'(u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy1.state_own);
    32: return UP_MASK_W'(u_dut.g_link[1].u_link_rx.u_fabric.u_fsm.u_copy2.state_own);
    33: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy0.state_own);
    34: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy1.state_own);
    35: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy2.state_own);
    36: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy0.state_own);
    37: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy1.state_own);
    38: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy2.state_own);
    39: return UP_MASK_W'(u_dut.g_link[0].u_link_credit.u_copy0.state_own);
    40: return UP_MASK_W'(u_dut.g_link[0].u_link_credit.u_copy1.state_own);
    41: return UP_MASK_W'(u_dut.g_link[0].u_link_credit.u_copy2.state_own);
    42: return UP_MASK_W'(u_dut.g_link[1].u_link_credit.u_copy0.state_own);
    43: return UP_MASK_W'(u_dut.g_link[1].u_link_credit.u_copy1.state_own);
    44: return UP_MASK_W'(u_dut.g_link[1].u_link_credit.u_copy2.state_own);
    45: return UP_MASK_W'(u_dut.u_regport.u_copy0.state);
    46: return UP_MASK_W'(u_dut.u_regport.u_copy1.state);
    47: return UP_MASK_W'(u_dut.u_regport.u_copy2.state);
    48: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy0.flags_own);
    49: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy1.flags_own);
    50: return UP_MASK_W'(u_dut.g_link[0].u_link_mgr.u_copy2.flags_own);
    51: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy0.flags_own);
    52: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy1.flags_own);
    53: return UP_MASK_W'(u_dut.g_link[1].u_link_mgr.u_copy2.flags_own);
    default: return '0;
  endcase
endfunction

task automatic upset_copy(input int unit, input int copy, input logic [31:0] pick, output bit seen);
  copy_pick = pick;
  copy_go = 3 * unit + copy;
  ->upset_kick;
  while (copy_go != -1) @(upset_done);
  #0.1;
  seen = copy_value(3 * unit + copy) == copy_expect;
endtask

// RAM AND FIFO REQUESTS
task automatic upset_ram(input int r, input int mode, input bit dbl);
  logic [31:0] pick;
  int a;
  pick = rnd();
  ram_cmd_mask[r] = dbl ? two_bits(ram_width[r], pick) : one_bit(int'(pick % 32'(ram_width[r])));
  if (mode == 1) begin
    // an address that is not followed already
    for (int tries = 0; tries < 8; tries++) begin
      bit taken;
      a = int'(rnd() % 32'(ram_depth[r]));
      taken = 0;
      for (int s = 0; s < UP_SLOTS; s++) taken |= armed[r][s] && armed_addr[r][s] == a;
      if (!taken) break;
    end
    ram_cmd_addr[r] = a;
  end
  ram_cmd_ok[r] = 0;
  ram_cmd[r] = mode;
  ->upset_kick;
  while (ram_cmd[r] != 0) @(upset_done);
  if (ram_cmd_ok[r]) begin
    if (dbl) ram_double[r]++;
    else ram_single[r]++;
  end
endtask

task automatic upset_fifo(input int f, input int mode, input bit dbl);
  logic [31:0] pick;
  pick = rnd();
  fifo_cmd_mask[f] = dbl ? two_bits(fifo_width(f), pick) : one_bit(int'(pick % 32'(fifo_width(f))));
  fifo_cmd_ok[f] = 0;
  fifo_cmd[f] = mode;
  ->upset_kick;
  while (fifo_cmd[f] != 0) @(upset_done);
endtask

function automatic int fifo_width(input int f);
  case (f)
    0:  return $bits(u_dut.g_link[0].u_link_rx.u_fabric.u_packet.u_fifo.mem[0]);
    1:  return $bits(u_dut.g_link[1].u_link_rx.u_fabric.u_packet.u_fifo.mem[0]);
    2:  return $bits(u_dut.g_link[0].u_req_core.u_imm_fifo.mem[0]);
    3:  return $bits(u_dut.g_link[1].u_req_core.u_imm_fifo.mem[0]);
    4:  return $bits(u_dut.g_link[0].u_req_core.u_ret_fifo.mem[0]);
    5:  return $bits(u_dut.g_link[1].u_req_core.u_ret_fifo.mem[0]);
    6:  return $bits(u_dut.g_link[0].u_req_core.u_rel_fifo.mem[0]);
    7:  return $bits(u_dut.g_link[1].u_req_core.u_rel_fifo.mem[0]);
    8:  return $bits(u_dut.u_tcam_unit.u_desc_fifo.mem[0]);
    9:  return $bits(u_dut.g_link[0].u_link_tx.u_fabric.u_fifo.mem[0]);
    10: return $bits(u_dut.g_link[1].u_link_tx.u_fabric.u_fifo.mem[0]);
    default: return $bits(u_dut.u_tcam_unit.u_db_fifo.mem[0]);
  endcase
endfunction

// REGISTER SNAPSHOTS
// The starting values come from the signals the register port serves, so the campaign does not spend
// 250 us on reads earlier it starts. The final values are read through the register port.
logic [31:0] ram_errors_start [32];
logic [15:0] mismatch_start [8][3];

task automatic snapshot_counters();
  for (int k = 0; k < 32; k++) ram_errors_start[k] = u_dut.ram_errors[k];
  for (int u = 0; u < 8; u++)
    for (int c = 0; c < 3; c++) mismatch_start[u][c] = u_dut.voter_mismatch[u][c];
endtask

// Stops the scrubbers, lets the last scrub read and the counters settle, then closes the books.
task automatic freeze_counts();
  reg_write(R_SCRUB, 32'd0);
  #3000;
  ram_frozen = 1;
  for (int r = 0; r < UP_RAMS; r++)
    for (int s = 0; s < UP_SLOTS; s++)
      if (armed[r][s]) ram_disarm(r, s);
  #3000;
endtask

// RAMs that share a register number are summed, as the register port sums them.
task automatic check_ram_counts(input string what, output int corr_total, output int uncorr_total);
  logic [31:0] d;
  int corr;
  int uncorr;
  int want_corr;
  int want_uncorr;
  int bad;
  bad = 0;
  corr_total = 0;
  uncorr_total = 0;
  $display("%s: RAM upsets (single / double / in a word just written), reads that found them", what);
  for (int r = 0; r < UP_RAMS; r++) begin
    $display("  %-26s k %2d: %4d / %3d / %4d upsets, %4d unread, found %4d corrected %3d uncorrectable", ram_name[r],
             ram_number[r], ram_single[r], ram_double[r], ram_live[r], ram_unread[r], ram_expect_corr[r],
             ram_expect_uncorr[r]);
    if (ram_not_seen[r] != 0) bad++;
  end
  for (int k = 0; k < 32; k++) begin
    bit used;
    used = 0;
    want_corr = 0;
    want_uncorr = 0;
    for (int r = 0; r < UP_RAMS; r++)
      if (ram_number[r] == k) begin
        used = 1;
        want_corr += ram_expect_corr[r];
        want_uncorr += ram_expect_uncorr[r];
      end
    if (!used) continue;
    reg_read(16'h0020 + 16'(k), d);
    corr = int'(d[15:0]) - int'(ram_errors_start[k][15:0]);
    uncorr = int'(d[31:16]) - int'(ram_errors_start[k][31:16]);
    corr_total += corr;
    uncorr_total += uncorr;
    $display("  RAM_ERRORS %2d moved by %4d corrected and %3d uncorrectable, expected %4d and %3d%s", k, corr, uncorr,
             want_corr, want_uncorr, (corr == want_corr && uncorr == want_uncorr) ? "" : "  DIFFERS");
    if (corr != want_corr || uncorr != want_uncorr) bad++;
  end
  check(bad == 0, $sformatf("%s: every RAM_ERRORS count moved by exactly the reads of upset words (%0d differ)",
                            what, bad));
endtask

task automatic check_voter_counts(input string what);
  logic [31:0] d;
  int voted [8];
  int any [8];
  int bad;
  bad = 0;
  for (int u = 0; u < 8; u++) begin
    voted[u] = 0;
    any[u] = 0;
  end
  for (int t = 0; t < UP_UNITS; t++)
    if (unit_number[t] >= 0) begin
      if (unit_voted[t]) voted[unit_number[t]] += unit_upsets[t];
      any[unit_number[t]] += unit_upsets[t];
    end
  for (int u = 0; u < 8; u++) begin
    int low;
    low = 65535;
    for (int c = 0; c < 3; c++) begin
      int moved;
      reg_read(16'h0040 + 16'(4 * u + c), d);
      moved = int'(d[15:0]) - int'(mismatch_start[u][c]);
      if (moved < low) low = moved;
    end
    $display("  voter unit %0d: %4d upsets of voted registers, fewest mismatch cycles counted by a copy %0d", u,
             voted[u], low);
    if (low < voted[u] || (any[u] == 0 && low != 0)) bad++;
  end
  check(bad == 0, $sformatf("%s: every copy's VOTER_MISMATCH moved at least once per upset of a voted register (%0d units short)",
                            what, bad));
endtask

// CAMPAIGN
// One upset at a time at a random point of the reference load, spread over every triplicated unit, every RAM
// and every crossing FIFO. Scrubbing runs at interval 1 so that every upset word is read within the run.
task automatic upset_campaign(input string what, input int count, input bit with_double);
  int target;
  int copy;
  bit seen;
  int total_units;
  int total_rams;
  int total_fifos;
  int corr_total;
  int uncorr_total;
  logic [31:0] d;
  string fault;
  bit untracked;
  need_model(what);
  untracked = $value$plusargs("upset_fault=%s", fault) && fault == "untracked";
  if (untracked) $display("planted fault: one RAM upset left out of the bookkeeping");
  default_lines();
  bring_up(0);
  if (with_double) begin
`ifdef TB_DPI
    kt_allow_ecc_errors(h, 1);
`endif
  end
  reg_write(R_SCRUB, 32'd1);
  reg_write(R_ALARM, 32'h7);
  #2000;
  snapshot_counters();
  mark_rates();
  traffic(1);
  run_ns(2000.0);
  total_units = 0;
  total_rams = 0;
  total_fifos = 0;
  for (int i = 0; i < count; i++) begin
    #(rnd_range(100.0, 400.0));
    if (with_double) begin
      // double-bit words only where the specification gives the request an outcome the model knows
      int doubles [6] = '{2, 9, 15, 16, 17, 18};
      target = doubles[rnd() % 6];
      if (armed_count[target] < UP_SLOTS - 1) begin
        upset_ram(target, 1 + int'(rnd() % 2), 1'b1);
        total_rams++;
      end
      continue;
    end
    target = int'(rnd() % 32'(UP_UNITS + UP_RAMS + UP_FIFOS));
    if (target < UP_UNITS) begin
      copy = int'(rnd() % 3);
      upset_copy(target, copy, rnd(), seen);
      unit_upsets[target]++;
      if (!seen) unit_not_seen[target]++;
      total_units++;
    end else if (target < UP_UNITS + UP_RAMS) begin
      target -= UP_UNITS;
      if (armed_count[target] >= UP_SLOTS - 1) continue;
      upset_ram(target, 1 + int'(rnd() % 2), 1'b0);
      total_rams++;
    end else begin
      target -= UP_UNITS + UP_RAMS;
      upset_fifo(target, 1 + int'(rnd() % 2), 1'b0);
      total_fifos++;
    end
  end
  if (untracked) begin
    ram_cmd_mask[15] = one_bit(3);
    ram_cmd_addr[15] = 8191;
    ram_cmd[15] = 1;
    ->upset_kick;
    ->upset_kick;
    while (ram_cmd[15] != 0) @(upset_done);
    for (int s = 0; s < UP_SLOTS; s++)
      if (armed[15][s] && armed_addr[15][s] == 8191) begin
        armed[15][s] = 0;
        armed_count[15]--;
      end
    #200000;
  end
  run_ns(3000.0);
  wind_down();
  freeze_counts();

  $display("%s: %0d upsets in triplicated units, %0d in RAM words, %0d in FIFO words", what, total_units,
           total_rams, total_fifos);
  for (int t = 0; t < UP_UNITS; t++)
    if (unit_upsets[t] > 0)
      $display("  %-24s %4d upsets, %0d not seen in the register", unit_name[t], unit_upsets[t],
               unit_not_seen[t]);
  for (int f = 0; f < UP_FIFOS; f++)
    if (fifo_upsets[f] > 0)
      $display("  %-24s %4d upsets, %4d in a live word, %0d not seen in the word", fifo_name[f], fifo_upsets[f],
               fifo_live[f], fifo_not_seen[f]);
  begin
    int missed;
    missed = 0;
    for (int t = 0; t < UP_UNITS; t++) missed += unit_not_seen[t];
    for (int f = 0; f < UP_FIFOS; f++) missed += fifo_not_seen[f];
    for (int r = 0; r < UP_RAMS; r++) missed += ram_not_seen[r];
    check(missed == 0, $sformatf("%s: every upset changed exactly the bits it aimed at (%0d did not)", what, missed));
  end
  check_ram_counts(what, corr_total, uncorr_total);
  if (!with_double) check(uncorr_total == 0, $sformatf("%s: no uncorrectable count from single upsets (%0d)", what,
                                                         uncorr_total));
  if (!with_double) check_voter_counts(what);
  reg_read(R_ALARM, d);
  check(d[0] == (uncorr_total > 0) && d[1] == (total_units > 0),
        $sformatf("%s: ALARM %b, uncorrectable bit %s and voter bit %s expected", what, d[2:0],
                  uncorr_total > 0 ? "set" : "clear", total_units > 0 ? "set" : "clear"));
  final_checks();
endtask
`endif

// SCRUB PERIOD
// A short burst of the reference load first, so the RAMs hold used words and the result checks have
// something to check, then the device is left idle.
task automatic scrub_bring_up();
  default_lines();
  bring_up(0);
  mark_rates();
  traffic(1);
  run_ns(2000.0);
  wind_down();
endtask

// Every scrubber is followed over two whole passes at two short intervals. Each pass must visit every
// address once and in order, and its length must be the RAM depth times (interval + 1) read cycles: a
// scrub read waits one cycle for the interval timer to restart. The periods at the default and at the
// largest interval come from that law and the measured figures. A single-bit error is planted in the last
// word of each RAM as its scrubber leaves word 0, and must be counted once and, where the RAM writes back,
// corrected in the array.
task automatic test_scrub_period();
`ifdef TB_HAS_FORCE
  int intervals [2] = '{1, 2};
  logic [127:0] earlier [UP_RAMS];
  logic [31:0] d;
  real limit_ns;
  int bad_law;
  int bad_order;
  int bad_count;
  int bad_fix;
  int largest;
  int corr_total;
  int uncorr_total;
  real worst_default;
  scrub_bring_up();
  bad_law = 0;
  bad_order = 0;
  bad_count = 0;
  bad_fix = 0;
  worst_default = 0.0;
  largest = 1 << 24;
  for (int n = 0; n < 2; n++) begin
    reg_write(R_SCRUB, 32'(intervals[n]));
    #2000;
    snapshot_counters();
    scrub_clear();
    scrub_watch = 1;
    limit_ns = 8192.0 * real'(intervals[n] + 1) * 10.0 * real'(3 - n) + 20000.0;
    if (n == 0)
      for (int r = 0; r < UP_RAMS; r++) begin
        ram_cmd_mask[r] = one_bit(int'(rnd() % 32'(ram_width[r])));
        plant_last[r] = 1;
      end
    begin
      real t0;
      bit all_done;
      t0 = now_ns();
      all_done = 0;
      while (!all_done && now_ns() - t0 < limit_ns) begin
        #1000;
        all_done = 1;
        for (int r = 0; r < UP_RAMS; r++) if (scrub_zeros[r] < 3 - n) all_done = 0;
      end
    end
    scrub_watch = 0;
    $display("interval %0d: RAM, words, pass lengths in read cycles per word, reads out of order", intervals[n]);
    for (int r = 0; r < UP_RAMS; r++) begin
      real pass1;
      real pass2;
      real per_word;
      if (scrub_zeros[r] < 3 - n) begin
        check(0, $sformatf("scrub: %s made fewer than %0d whole passes at interval %0d", ram_name[r], 2 - n,
                           intervals[n]));
        continue;
      end
      pass1 = scrub_zero_ns[r][1] - scrub_zero_ns[r][0];
      pass2 = n == 0 ? scrub_zero_ns[r][2] - scrub_zero_ns[r][1] : pass1;
      per_word = pass1 / (real'(ram_depth[r]) * ram_period_ns[r]);
      $display("  %-24s %5d words, %9.1f and %9.1f ns, %.3f cycles per word, %0d out of order", ram_name[r],
               ram_depth[r], pass1, pass2, per_word, scrub_out_of_order[r]);
      if (per_word < real'(intervals[n] + 1) - 0.001 || per_word > real'(intervals[n] + 1) + 0.001 ||
          pass2 < pass1 - 1.0 || pass2 > pass1 + 1.0) bad_law++;
      if (scrub_out_of_order[r] != 0) bad_order++;
      if (n == 0) begin
        int fits;
        real at_default;
        at_default = real'(ram_depth[r]) * 65.0 * ram_period_ns[r];
        if (at_default > worst_default) worst_default = at_default;
        fits = int'($floor(10.0e6 / (real'(ram_depth[r]) * ram_period_ns[r]))) - 1;
        if (fits < largest) largest = fits;
        $display("  %-24s derived period at interval 64: %.3f ms; largest interval within 10 ms: %0d", ram_name[r],
                 at_default / 1.0e6, fits);
      end
    end
    if (n == 0) begin
      for (int r = 0; r < UP_RAMS; r++) begin
        $display("  %-24s planted word %s", ram_name[r], ram_fixed[r] == 1 ? "rewritten corrected" :
                 armed_count[r] == 1 ? "still upset" : "not followed");
        if (ram_writeback[r] ? ram_fixed[r] != 1 : armed_count[r] != 1) bad_fix++;
      end
      freeze_counts();
      ram_frozen = 0;
      for (int r = 0; r < UP_RAMS; r++) begin
        $display("  %-26s planted in word %0d, found by %0d reads", ram_name[r], ram_depth[r] - 1,
                 ram_expect_corr[r]);
        if (ram_expect_corr[r] < 1 || ram_expect_uncorr[r] != 0) bad_count++;
      end
      check_ram_counts("scrub", corr_total, uncorr_total);
    end
  end
  check(bad_order == 0, $sformatf("scrub: every scrubber visits every address once per pass and in order (%0d RAMs not)",
                                  bad_order));
  check(bad_law == 0, $sformatf("scrub: every pass lasts depth x (interval + 1) read cycles (%0d RAM passes differ)",
                                bad_law));
  check(bad_count == 0, $sformatf("scrub: the error planted in each RAM's last word is read by its scrubber (%0d RAMs not)",
                                  bad_count));
  check(bad_fix == 0, $sformatf("scrub: RAMs with write-back rewrote the planted word corrected, the others left it (%0d RAMs not)",
                                bad_fix));
  report(worst_default <= 10.0e6, $sformatf("scrub: longest period at the default interval 64 is %.3f ms, within 10 ms",
                                            worst_default / 1.0e6));
  $display("scrub: largest interval that keeps every RAM within 10 ms is %0d", largest);
  final_checks();
`else
  need_force("scrub period");
`endif
endtask

// The register port must not accept an interval whose period breaks 10 ms. The period follows from the
// law that test_scrub_period measures: depth x (interval + 1) cycles of the read clock.
task automatic test_scrub_limit();
  logic [31:0] d;
  real period_ms;
  int values [2] = '{122, 32'hFFFFFF};
  scrub_bring_up();
  for (int i = 0; i < 2; i++) begin
    reg_write(R_SCRUB, 32'(values[i]));
    reg_read(R_SCRUB, d);
    period_ms = 8192.0 * (real'(d[23:0]) + 1.0) * 10.0 / 1.0e6;
    report(period_ms <= 10.0, $sformatf("scrub limit: SCRUB_INTERVAL written %0d reads %0d, response buffer period %.2f ms",
                                        values[i], d[23:0], period_ms));
  end
  reg_write(R_SCRUB, 32'd64);
  final_checks();
endtask

// UNCORRECTABLE WORDS
// The request whose word is made uncorrectable is sent past the reference model, which knows no outcome
// for it, and the model is kept away from its result by clearing the handle while only that request is in
// flight. The model still counts the packet as sent, so the credit checks stay exact.
`ifdef TB_HAS_FORCE
int ecc_ctx;
int ecc_results0;

task automatic ecc_setup();
  need_model("uncorrectable words");
  default_lines();
  bring_up(6);
  program_shapes();
  write_entries();
  reg_write(R_SCRUB, 32'd0);
  #2000;
  snapshot_counters();
endtask

task automatic ecc_send(input int l, output chandle saved);
`ifdef TB_DPI
  logic [PKT_BITS-1:0] w;
  int seq;
  ecc_ctx = 3000 + int'(rnd() % 500);
  w = build_search(ecc_ctx, 0, 1, shape_keys(0));
  ecc_results0 = l == 0 ? u_proc_a.ctx_results[ecc_ctx] : u_proc_b.ctx_results[ecc_ctx];
  seq = kt_push_request(h, l, w, 5, longint'(now_ps()));
  kt_mark_lost(h, l, seq);
  if (l == 0) u_proc_a.send_packet(w, 5, seq);
  else        u_proc_b.send_packet(w, 5, seq);
  saved = h;
`endif
endtask

// Waits for the affected request's result, then checks that the context is free again.
task automatic ecc_finish(input string what, input int l, input chandle saved, input int ram, input int fifo);
  logic [RES_BITS-1:0] r;
  logic [31:0] d;
  int got;
  real t0;
  t0 = now_ns();
  got = 0;
  while (now_ns() - t0 < 30000.0 && got == 0) begin
    #200;
    got = (l == 0 ? u_proc_a.ctx_results[ecc_ctx] : u_proc_b.ctx_results[ecc_ctx]) - ecc_results0;
  end
  #2000;
`ifdef TB_DPI
  h = saved;
`endif
  r = l == 0 ? u_proc_a.last_result[ecc_ctx] : u_proc_b.last_result[ecc_ctx];
  report(got == 1 && r[5:2] != 4'(ST_OK),
         $sformatf("%s: the request on context %0d ended with one result, status %0d (%0d results in 30 us)", what,
                   ecc_ctx, got == 0 ? -1 : int'(r[5:2]), got));
  if (ram >= 0) begin
    int corr_total;
    int uncorr_total;
    check(ram_expect_uncorr[ram] >= 1, $sformatf("%s: the upset word was read %0d times", what,
                                                 ram_expect_uncorr[ram]));
    check_ram_counts(what, corr_total, uncorr_total);
  end
  reg_read(R_ALARM, d);
  if (ram >= 0) check(d[0] == 1'b1, $sformatf("%s: ALARM bit 0 set (%b)", what, d[2:0]));
  begin
    int dups0;
    dups0 = l == 0 ? u_proc_a.ctx_dups[ecc_ctx] : u_proc_b.ctx_dups[ecc_ctx];
    push_on(l, build_search(ecc_ctx, 0, 1, shape_keys(0)), 5);
    wait_quiet(20.0);
    check((l == 0 ? u_proc_a.ctx_dups[ecc_ctx] : u_proc_b.ctx_dups[ecc_ctx]) == dups0,
          $sformatf("%s: a later request on context %0d is admitted and answered, not refused as DUPLICATE", what,
                    ecc_ctx));
  end
  wind_down();
  final_checks();
endtask
`endif

// Descriptor word: the packer holds the lone request for the hold limit, so the word is upset between its
// write at admission and its read by the command builder.
task automatic test_ecc_descriptor();
`ifdef TB_HAS_FORCE
  chandle saved;
  ecc_setup();
  reg_write(R_HOLD_LIMIT, 32'd124);
  ram_cmd_mask[3] = two_bits(ram_width[3], rnd());
  ram_cmd_wait[3] = 20000;
  ram_cmd[3] = 2;
  ->upset_kick;
  ecc_send(0, saved);
`ifdef TB_DPI
  h = null;
`endif
  while (ram_cmd[3] != 0) @(upset_done);
  check(ram_cmd_ok[3] == 1, "descriptor word: the admitted request's descriptor was upset in two bits");
  ram_double[3]++;
  freeze_wait(3);
  ecc_finish("descriptor word", 0, saved, 3, -1);
`else
  need_force("descriptor word");
`endif
endtask

// Retire word: the result goes out normally, and the context's retirement is made uncorrectable in the
// crossing FIFO earlier the core side reads it.
task automatic test_ecc_retire();
`ifdef TB_HAS_FORCE
  chandle saved;
  int c;
  int dups0;
  ecc_setup();
  c = 3600 + int'(rnd() % 400);
  fifo_cmd_mask[4] = two_bits(fifo_width(4), rnd());
  fifo_cmd_wait[4] = 20000;
  fifo_cmd[4] = 2;
  ->upset_kick;
  push_on(0, build_search(c, 0, 1, shape_keys(0)), 5);
  while (fifo_cmd[4] != 0) @(upset_done);
  check(fifo_cmd_ok[4] == 1, "retire word: the retirement was upset in two bits in the FIFO");
  wait_quiet(10.0);
  #2000;
  dups0 = u_proc_a.ctx_dups[c];
  push_on(0, build_search(c, 0, 1, shape_keys(0)), 5);
  wait_quiet(20.0);
  check(u_proc_a.ctx_dups[c] == dups0 && u_proc_a.last_result[c][5:2] != 4'(ST_DUP),
        $sformatf("retire word: a later request on context %0d is admitted and answered, not refused as DUPLICATE", c));
  wind_down();
  final_checks();
`else
  need_force("retire word");
`endif
endtask

// Tag map word: upset as the command builder writes it, so the tag tracker reads it uncorrectable while
// the TCAM's beat for that lane comes back.
task automatic test_ecc_tag_map();
`ifdef TB_HAS_FORCE
  chandle saved;
  longint beats0;
  ecc_setup();
  ram_cmd_mask[14] = two_bits(ram_width[14], rnd());
  ram_cmd_wait[14] = 20000;
  ram_cmd[14] = 2;
  ->upset_kick;
  beats0 = u_tcam.response_beats;
  ecc_send(0, saved);
  while (ram_cmd[14] != 0) @(upset_done);
  check(ram_cmd_ok[14] == 1, "tag map word: the lane's tag map entry was upset in two bits");
  ram_double[14]++;
  begin
    real t0;
    t0 = now_ns();
    while (u_tcam.response_beats == beats0 && now_ns() - t0 < 2000.0) #10;
  end
`ifdef TB_DPI
  h = null;
`endif
  freeze_wait(14);
  ecc_finish("tag map word", 0, saved, 14, -1);
`else
  need_force("tag map word");
`endif
endtask

`ifdef TB_HAS_FORCE
// The upset word is followed for 5 us, long enough for its one user read, then the books close for it.
task automatic freeze_wait(input int r);
  #5000;
  for (int s = 0; s < UP_SLOTS; s++)
    if (armed[r][s]) ram_disarm(r, s);
endtask
`endif

// TESTS
`ifdef TB_HAS_FORCE
`TB_TEST("upsets_short", upset_campaign("upsets", 300, 1'b0))
`TB_TEST("upsets_full", upset_campaign("upsets", 3000, 1'b0))
`TB_TEST("upsets_double", upset_campaign("double upsets", 60, 1'b1))
`TB_TEST("scrub_period", test_scrub_period())
`TB_TEST("scrub_limit", test_scrub_limit())
`TB_TEST("ecc_descriptor", test_ecc_descriptor())
`TB_TEST("ecc_retire", test_ecc_retire())
`TB_TEST("ecc_tag_map", test_ecc_tag_map())
`else
`TB_TEST("scrub_limit", test_scrub_limit())
`endif
