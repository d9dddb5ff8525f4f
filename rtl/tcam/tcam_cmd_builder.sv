// Command builder, lane crossbar and TCAM command port.
module tcam_cmd_builder
  import kt_pkg::*;
  import tcam_pkg::*;
#(
  parameter int KS_READ_LATENCY = 2,            // key store port B, 2 or 3 cycles
  parameter int DR_READ_LATENCY = 2             // descriptor RAM port B, 2 or 3 cycles
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 hold,            // CONTROL tcam_reset

  // DESCRIPTOR FIFO, SHOW-AHEAD
  input  logic [59:0]          desc_rdata,      // {parity, cmd_desc_t}
  input  logic                 desc_empty,
  input  logic                 desc_rerr,
  output logic                 desc_re,

  // DESCRIPTOR RAMS AND KEY STORES, PORT B OF EACH LINK
  output logic [1:0]           dram_re,
  output logic [1:0][8:0]      dram_addr,
  input  desc_t [1:0]          dram_rdata,
  input  logic [1:0]           dram_runcorr,
  output logic [1:0]           ks_re,
  output logic [1:0][10:0]     ks_addr,
  input  logic [1:0][79:0]     ks_rdata,
  input  logic [1:0]           ks_runcorr,

  // SLOT RELEASE FIFOS
  output logic [1:0]           release_we,
  output logic [8:0]           release_wdata,
  input  logic [1:0]           release_room,    // at least four free entries

  // TAG TRACKER
  input  logic [TAGMAP_AW-1:0] tm_wp,
  input  logic [TAG_BITS-1:0]  next_tag,
  input  logic [TIME_BITS-1:0] now,
  input  logic                 issue_room,
  output logic                 tm_we,
  output logic [TAGMAP_AW-1:0] tm_addr,
  output tag_entry_t           tm_wdata,
  output logic [4:0]           issue_event,     // {parity, entry, tag, credit[1:0]}

  // TCAM OUTPUT REGISTERS
  output logic [71:0]          tcam_cmd,
  output logic                 tcam_first,
  output logic                 tcam_valid,
  output logic [2:0]           tcam_par,
  output logic                 tcam_rst_n,

  // COUNTERS
  output logic [15:0]          desc_error_count,
  output logic [15:0]          lane_drop_count
);

  localparam int LAST_LATENCY = KS_READ_LATENCY > DR_READ_LATENCY ? KS_READ_LATENCY : DR_READ_LATENCY;

  // DESCRIPTOR INTAKE
  // Tag map room and hold are judged when a frame starts. Assembly then follows at a fixed distance, which
  // the send register always allows because frames start at least six cycles apart.
  cmd_desc_t  cur;
  logic       cur_valid;
  logic       cur_bad;
  logic [2:0] f;
  logic       asm_fire;
  logic       start;
  logic       drop_cur;
  logic       active;
  logic       cur_consumed;
  logic [2:0] send_left;

  assign start    = f == 3'd0 && cur_valid && !cur_bad && release_room == 2'b11 && issue_room && !hold;
  assign drop_cur = f == 3'd0 && cur_valid && cur_bad;
  assign active   = start || (f >= 3'd1 && f <= 3'd3);

  assign cur_consumed = f == 3'd3 || drop_cur;
  assign desc_re      = !desc_empty && (!cur_valid || cur_consumed);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_bad   <= 1'b0;
      cur       <= '0;
    end else if (desc_re) begin
      cur_valid <= 1'b1;
      cur       <= cmd_desc_t'(desc_rdata[58:0]);
      cur_bad   <= desc_rerr || (^{1'b1, desc_rdata}) != 1'b0;
    end else if (cur_consumed) begin
      cur_valid <= 1'b0;
    end
  end

  // FRAME COUNTER
  // A frame reads lanes 0..3 in cycles 0..3. Their data returns a read latency later, and the command is
  // assembled in the cycle after lane 3 returns, while the next frame may already be reading.
  always_ff @(posedge clk) begin
    if (rst) begin
      f <= '0;
    end else if (f == 3'd0) begin
      if (start) f <= 3'd1;
    end else if (f == 3'd5) begin
      f <= 3'd0;
    end else begin
      f <= f + 1'b1;
    end
  end

  // READ ISSUE
  typedef struct packed {
    logic       frame;
    logic       valid;
    logic [1:0] k;
    logic       link;
    logic [8:0] slot;
    logic [1:0] seg;
    logic       last;
    logic       key_read;
    logic       desc_read;
    logic       release_slot;
    logic       is_write;
  } read_t;

  read_t      rd_now;
  read_t      rd_pipe [1:LAST_LATENCY+1];
  read_t      rd_key;
  read_t      rd_desc;
  read_t      rd_done;
  logic [1:0] k_now;
  lane_t      lane_now;
  logic [3:0][12:0] cur_lanes;
  logic [3:0] cur_lane_valid;

  assign k_now          = f[1:0];
  assign cur_lanes      = cur.lane;
  assign cur_lane_valid = cur.lane_valid;
  assign lane_now       = lane_t'(cur.is_write ? cur_lanes[0] : cur_lanes[k_now]);

  // A write reads all four key words, because its wide bit arrives too late to skip the last two
  always_comb begin
    rd_now              = '0;
    rd_now.frame        = active;
    rd_now.valid        = active && (cur.is_write || cur_lane_valid[k_now]);
    rd_now.k            = k_now;
    rd_now.link         = lane_now.link;
    rd_now.slot         = lane_now.slot;
    rd_now.seg          = cur.is_write ? k_now : lane_now.seg;
    rd_now.last         = cur.is_write ? 1'b1 : lane_now.last;
    rd_now.is_write     = cur.is_write;
    rd_now.key_read     = rd_now.valid;
    rd_now.desc_read    = rd_now.valid && (!cur.is_write || k_now == 2'd0);
    rd_now.release_slot = rd_now.valid && (cur.is_write ? k_now == 2'd3 : lane_now.last);
  end

  always_comb begin
    dram_re   = '0;
    ks_re     = '0;
    dram_addr = '0;
    ks_addr   = '0;
    for (int l = 0; l < 2; l++) begin
      dram_addr[l] = rd_now.slot;
      ks_addr[l]   = {rd_now.slot, rd_now.seg};
    end
    if (rd_now.desc_read) dram_re[rd_now.link] = 1'b1;
    if (rd_now.key_read)  ks_re[rd_now.link]   = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LAST_LATENCY + 1; i++) rd_pipe[i] <= '0;
    end else begin
      rd_pipe[1] <= rd_now;
      for (int i = 2; i <= LAST_LATENCY + 1; i++) rd_pipe[i] <= rd_pipe[i-1];
    end
  end

  assign rd_key   = rd_pipe[KS_READ_LATENCY];
  assign rd_desc  = rd_pipe[DR_READ_LATENCY];
  assign rd_done  = rd_pipe[LAST_LATENCY+1];
  assign asm_fire = rd_done.frame && rd_done.k == 2'd3;

  // FRAME HEADER
  logic       fh_write;
  logic       fh_pair01;
  logic       fh_pair23;
  logic       ph_write;
  logic       ph_pair01;
  logic       ph_pair23;

  always_ff @(posedge clk) begin
    if (start) begin
      fh_write  <= cur.is_write;
      fh_pair01 <= cur.pair01;
      fh_pair23 <= cur.pair23;
    end
    if (f == 3'd5) begin
      ph_write  <= fh_write;
      ph_pair01 <= fh_pair01;
      ph_pair23 <= fh_pair23;
    end
  end

  // LANE CAPTURE
  // Every lane of a frame is captured, read or not, so nothing has to be cleared between frames.
  logic [3:0][79:0]           lane_key;
  logic [3:0]                 lane_ok;
  logic [3:0]                 lane_kerr;
  logic [3:0]                 lane_link;
  logic [3:0][1:0]            lane_seg;
  logic [3:0]                 lane_last;
  desc_t [3:0]                lane_desc;
  logic                       drop_lane;

  assign drop_lane = rd_desc.valid && rd_desc.desc_read && dram_runcorr[rd_desc.link];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ok   <= '0;
      lane_kerr <= '0;
    end else begin
      if (rd_key.frame) begin
        lane_key[rd_key.k]  <= rd_key.key_read ? ks_rdata[rd_key.link] : '0;
        lane_kerr[rd_key.k] <= rd_key.key_read && ks_runcorr[rd_key.link];
      end
      if (rd_desc.frame) begin
        lane_ok[rd_desc.k]   <= rd_desc.desc_read && !dram_runcorr[rd_desc.link];
        lane_link[rd_desc.k] <= rd_desc.link;
        lane_seg[rd_desc.k]  <= rd_desc.seg;
        lane_last[rd_desc.k] <= rd_desc.last;
        if (rd_desc.desc_read) lane_desc[rd_desc.k] <= dram_rdata[rd_desc.link];
      end
    end
  end

  // SLOT RELEASE
  always_comb begin
    release_we    = '0;
    release_wdata = rd_key.slot;
    if (rd_key.valid && rd_key.release_slot) release_we[rd_key.link] = 1'b1;
  end

  // ASSEMBLY
  logic [3:0]      send_lanes;
  logic            asm_send;
  logic            asm_local;      // write with a bad key: complete it without sending
  logic [3:0][5:0] lane_db;
  logic [71:0]     beat0;
  logic [431:0]    frame_bits;

  for (genvar k = 0; k < 4; k++) begin : g_db
    logic [1:0]  dbseg;
    logic [29:0] info;
    assign info     = lane_desc[k].info;
    assign dbseg    = ((k < 2) ? ph_pair01 : ph_pair23) ? {lane_seg[k][1], 1'b0} : lane_seg[k];
    assign lane_db[k] = info[6*dbseg +: 6];
  end

  // A narrow write ignores the key words it read beyond its data and mask
  logic       write_wide;
  logic       write_kerr;
  logic [3:0] write_keys;

  assign write_wide = lane_desc[0].wide;
  assign write_kerr = lane_kerr[0] || lane_kerr[1] || (write_wide && (lane_kerr[2] || lane_kerr[3]));
  assign write_keys = {write_wide, write_wide, 2'b11};

  always_comb begin
    if (ph_write) begin
      send_lanes = {3'b000, lane_ok[0] && !write_kerr};
      asm_local  = lane_ok[0] && write_kerr;
    end else begin
      send_lanes = lane_ok;
      asm_local  = 1'b0;
    end
    asm_send = asm_fire && send_lanes != 4'b0000;

    if (ph_write)
      beat0 = {OP_WRITE, next_tag, 4'b0001, lane_desc[0].wide, 1'b0, lane_desc[0].info, 24'b0};
    else
      beat0 = {OP_SEARCH, next_tag, send_lanes, ph_pair01, ph_pair23,
               send_lanes[3] ? lane_db[3] : 6'd0, send_lanes[2] ? lane_db[2] : 6'd0,
               send_lanes[1] ? lane_db[1] : 6'd0, send_lanes[0] ? lane_db[0] : 6'd0, 30'b0};

    frame_bits = {beat0,
                  send_lanes[0] || (ph_write && write_keys[0]) ? lane_key[0] : 80'd0,
                  send_lanes[1] || (ph_write && write_keys[1]) ? lane_key[1] : 80'd0,
                  send_lanes[2] || (ph_write && write_keys[2]) ? lane_key[2] : 80'd0,
                  send_lanes[3] || (ph_write && write_keys[3]) ? lane_key[3] : 80'd0,
                  40'd0};
  end

  // SEND SHIFT REGISTER AND OUTPUT REGISTERS
  // The output registers drive nothing but the pins, so the top level can place them in the I/O cells.
  logic [431:0] send_bits;
  logic [71:0]  next_beat;

  assign next_beat = send_bits[431:360];

  always_ff @(posedge clk) begin
    if (rst) begin
      send_left <= '0;
      send_bits <= '0;
    end else if (asm_send) begin
      send_left <= 3'd6;
      send_bits <= frame_bits;
    end else if (send_left != 3'd0) begin
      send_left <= send_left - 1'b1;
      send_bits <= {send_bits[359:0], 72'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tcam_cmd   <= '0;
      tcam_first <= 1'b0;
      tcam_valid <= 1'b0;
      tcam_par   <= '0;
      tcam_rst_n <= 1'b0;
    end else begin
      tcam_rst_n <= !hold;
      if (send_left != 3'd0) begin
        tcam_cmd   <= next_beat;
        tcam_first <= send_left == 3'd6;
        tcam_valid <= 1'b1;
        tcam_par   <= {^next_beat[71:48], ^next_beat[47:24], ^next_beat[23:0]};
      end else begin
        tcam_cmd   <= '0;
        tcam_first <= 1'b0;
        tcam_valid <= 1'b0;
        tcam_par   <= '0;
      end
    end
  end

  // TAG MAP ENTRIES
  tag_entry_t [3:0] entry_buf;
  tag_entry_t [3:0] entry_new;
  logic [3:0]       entry_pending;
  logic [1:0]       entry_k;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry_new[k].tag             = next_tag;
    assign entry_new[k].lane            = 2'(k);
    assign entry_new[k].info.valid      = 1'b1;
    assign entry_new[k].info.link       = lane_link[k];
    assign entry_new[k].info.context_id = lane_desc[k].context_id;
    assign entry_new[k].info.seg        = ph_write ? 2'd0 : lane_seg[k];
    assign entry_new[k].info.gen        = lane_desc[k].gen;
    assign entry_new[k].info.epoch      = lane_desc[k].epoch;
    assign entry_new[k].info.last       = ph_write ? 1'b1 : lane_last[k];
    assign entry_new[k].info.is_write   = ph_write;
    assign entry_new[k].nseg_minus1     = ph_write ? 2'd0 : lane_desc[k].nseg_minus1;
    assign entry_new[k].pairs           = ph_write ? 2'b00 : {lane_desc[k].pair23, lane_desc[k].pair01};
    assign entry_new[k].ecc_mark        = ph_write ? write_kerr : lane_kerr[k];
    assign entry_new[k].no_response     = asm_local;
    assign entry_new[k].issue_time      = now;
    assign entry_new[k].write_index     = lane_desc[k].info[23:0];
  end

  always_comb begin
    entry_k = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (entry_pending[k]) entry_k = 2'(k);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= '0;
    end else begin
      if (tm_we) entry_pending[entry_k] <= 1'b0;
      if (asm_fire && (asm_send || asm_local)) begin
        entry_pending <= asm_local ? 4'b0001 : send_lanes;
        entry_buf <= entry_new;
      end
    end
  end

  assign tm_we    = entry_pending != 4'b0000;
  assign tm_addr  = tm_wp;
  assign tm_wdata = entry_buf[entry_k];

  // TRACKER EVENTS
  logic       ev_entry;
  logic       ev_tag;
  logic [1:0] ev_credit;

  // A credit goes back when beat 0 leaves, or when a command is dropped without being sent
  assign ev_entry  = tm_we;
  assign ev_tag    = asm_send;
  assign ev_credit = 2'(send_left == 3'd6) + 2'(drop_cur) + 2'(asm_fire && !asm_send);
  assign issue_event = {^{1'b1, ev_entry, ev_tag, ev_credit}, ev_entry, ev_tag, ev_credit};

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error_count <= '0;
      lane_drop_count  <= '0;
    end else begin
      if (drop_cur && desc_error_count != 16'hFFFF)  desc_error_count <= desc_error_count + 1'b1;
      if (drop_lane && lane_drop_count != 16'hFFFF)  lane_drop_count  <= lane_drop_count + 1'b1;
    end
  end

endmodule
