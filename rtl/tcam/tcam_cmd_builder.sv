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
  input  logic [83:0]          desc_rdata,      // {parity, lane databases, cmd_desc_t}
  input  logic                 desc_empty,
  input  logic                 desc_rerr,
  output logic                 desc_re,
  input  logic [3:0]           desc_level = '0, // words in the FIFO, the show-ahead word included

  // LINK EPOCHS, SYNCHRONIZED
  input  logic [1:0][EPOCH_BITS-1:0] epoch = '0,

  // DESCRIPTOR RAMS AND KEY STORES, PORT B OF EACH LINK
  output logic [1:0]           dram_re,
  output logic [1:0][8:0]      dram_addr,
  input  desc_t [1:0]          dram_rdata,
  input  logic [1:0]           dram_runcorr,    // lane fields lost, the request is still named
  input  logic [1:0]           dram_rlost,      // request cannot be named
  output logic [1:0]           ks_re,
  output logic [1:0][10:0]     ks_addr,
  input  logic [1:0][79:0]     ks_rdata,
  input  logic [1:0]           ks_runcorr,

  // SLOT RELEASE FIFOS
  output logic [1:0]           release_we,
  output logic [8:0]           release_wdata,
  input  logic [1:0]           release_room,    // room in each release FIFO, registered here

  // TAG TRACKER
  input  logic [TAGMAP_AW-1:0] tm_wp,
  input  logic [TAG_SEQ_BITS-1:0] next_tag,   // with its round, which the tag map keeps and the pins do not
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

  // The read ports are driven from a register, because the key stores and descriptor RAMs sit far from the
  // frame start logic, so every read returns a cycle later than the port's own latency
  localparam int KS_LATENCY   = KS_READ_LATENCY + 1;
  localparam int DR_LATENCY   = DR_READ_LATENCY + 1;
  localparam int LAST_LATENCY = KS_LATENCY > DR_LATENCY ? KS_LATENCY : DR_LATENCY;

  // A write may start reading two cycles early, while the frame before it is still being assembled, only if
  // its captures cannot overtake that assembly, which holds for equal read latencies
  localparam bit EARLY_WRITE = KS_LATENCY == DR_LATENCY;

  // DESCRIPTOR INTAKE
  // Tag map room and hold are judged when a frame starts. A search leaves at a fixed distance behind its
  // start, beat 0 from the descriptor and each key beat as its read returns, so frames six cycles apart
  // follow each other on the pins. A table write leaves only after all its words were read and checked, so
  // it starts as soon as the key store ports are free and the next frame waits for it.
  cmd_desc_t        cur;
  logic [3:0][5:0]  cur_db;
  logic             cur_valid;
  logic       cur_bad;
  logic [2:0] f;
  logic       asm_fire;
  logic       start;
  logic       drop_cur;
  logic       active;
  logic       cur_consumed;

  logic       write_busy;
  logic [1:0] writes_open;          // started and not yet past the point where a search may follow
  logic [7:0] cur_desc_read;        // bit {k, l}: read of lane k goes to the descriptor RAM of link l
  logic [7:0] cur_key_read;         // and to the key store of link l
  logic       cur_split;            // a search lane leaves its request open
  logic       cur_split_link;
  logic [8:0] cur_split_slot;
  logic [3:0] cur_ends;             // valid last lanes of a search
  cmd_desc_t  desc_next;
  logic [7:0] desc_read_next;
  logic [7:0] key_read_next;
  logic       split_next;
  logic       split_link_next;
  logic [8:0] split_slot_next;
  logic [3:0] ends_next;
  logic [3:0][12:0] desc_lanes;
  logic [3:0] desc_lane_valid;

  // The hold is registered to keep it off the read issue path. The TCAM reset pin waits a cycle longer for it.
  // The release room is registered here, by the frame start, and not by the release FIFOs.
  // The hold ends for frame starts RELEASE_WAIT cycles after the bit falls, because beat 0 of a search leaves
  // KS_LATENCY cycles after its start and must reach the pins at least seven cycles after tcam_rst_n rises.
  localparam int PIN_TO_BEAT0  = 7;
  localparam int RELEASE_WAIT  = PIN_TO_BEAT0 - KS_LATENCY > 2 ? PIN_TO_BEAT0 - KS_LATENCY : 2;

  logic [RELEASE_WAIT-2:0] hold_line;       // the bit of the cycles before
  logic                    hold_q;
  logic                    room_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_line <= '1;
      hold_q    <= 1'b1;
      room_q    <= 1'b0;
    end else begin
      hold_line <= (RELEASE_WAIT-1)'({hold_line, hold});
      hold_q    <= hold || hold_line != '0;
      room_q    <= &release_room;
    end
  end

  // A write behind a write may start at the usual time, because its own check delays it past the beats of
  // the one ahead
  assign start    = ((f == 3'd0 && (!write_busy || cur.is_write)) || (EARLY_WRITE && cur.is_write && f >= 3'd4 &&
                     !write_busy)) && cur_valid && !cur_bad && room_q && issue_room && !hold_q;
  assign drop_cur = f == 3'd0 && cur_valid && cur_bad;
  assign active   = start || (f >= 3'd1 && f <= 3'd3);

  assign cur_consumed = f == 3'd3 || drop_cur;
  assign desc_re      = !desc_empty && (!cur_valid || cur_consumed);

  // The read port enables of each lane are decoded as the descriptor is taken, so that the frame start only
  // selects among them on its way to the port registers by the RAMs
  assign desc_next = cmd_desc_t'(desc_rdata[58:0]);

  for (genvar k = 0; k < 4; k++) begin : g_read_decode
    logic lane_link;

    assign lane_link = desc_next.is_write ? desc_next.lane[0].link : desc_next.lane[k].link;

    for (genvar l = 0; l < 2; l++) begin : g_link
      assign key_read_next[2*k+l]  = (desc_next.is_write || desc_lane_valid[k]) && lane_link == 1'(l);
      assign desc_read_next[2*k+l] = key_read_next[2*k+l] && (!desc_next.is_write || k == 0);
    end
  end

  assign desc_lanes      = desc_next.lane;
  assign desc_lane_valid = desc_next.lane_valid;

  // The lane that a search leaves open, and its last lanes, are found as the descriptor is taken, so that the
  // loss marks see them from registers. The packer splits only its oldest entry, so a command leaves at most
  // one request open.
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    lane_t lane_k;                       // the segment number is not needed here
    lane_t lane_j;
    /* verilator lint_on UNUSEDSIGNAL */
    logic  closed;
    split_next      = 1'b0;
    split_link_next = 1'b0;
    split_slot_next = '0;
    for (int k = 0; k < 4; k++) begin
      lane_k = lane_t'(desc_lanes[k]);
      closed = 1'b0;
      for (int j = 0; j < 4; j++) begin
        lane_j = lane_t'(desc_lanes[j]);
        if (desc_lane_valid[j] && lane_j.last && lane_j.link == lane_k.link && lane_j.slot == lane_k.slot)
          closed = 1'b1;
      end
      ends_next[k] = !desc_next.is_write && desc_lane_valid[k] && lane_k.last;
      if (!desc_next.is_write && desc_lane_valid[k] && !lane_k.last && !closed) begin
        split_next      = 1'b1;
        split_link_next = lane_k.link;
        split_slot_next = lane_k.slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid      <= 1'b0;
      cur_bad        <= 1'b0;
      cur            <= '0;
      cur_db         <= '0;
      cur_desc_read  <= '0;
      cur_key_read   <= '0;
      cur_split      <= 1'b0;
      cur_split_link <= 1'b0;
      cur_split_slot <= '0;
      cur_ends       <= '0;
    end else if (desc_re) begin
      cur_valid      <= 1'b1;
      cur            <= desc_next;
      cur_db         <= desc_rdata[82:59];
      cur_bad        <= desc_rerr || (^{1'b1, desc_rdata}) != 1'b0;
      cur_desc_read  <= desc_read_next;
      cur_key_read   <= key_read_next;
      cur_split      <= split_next;
      cur_split_link <= split_link_next;
      cur_split_slot <= split_slot_next;
      cur_ends       <= ends_next;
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
    end else if (start) begin
      f <= 3'd1;
    end else if (f == 3'd0) begin
      f <= 3'd0;
    end else if (f == 3'd5) begin
      f <= 3'd0;
    end else begin
      f <= f + 1'b1;
    end
  end

  // FRAME HEADER
  // A search takes its tag at the start and stamps its lanes with the time beat 0 reaches the pins. Both
  // travel with the frame's reads, because a write may start before the frame ahead is assembled.
  logic [TAG_SEQ_BITS-1:0] fh_tag;
  logic [TIME_BITS-1:0] fh_time;

  always_ff @(posedge clk) begin
    if (start) begin
      fh_tag  <= next_tag;
      fh_time <= now + TIME_BITS'(KS_LATENCY + 1);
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
    logic       mark;                     // waited through a loss of its link
    logic [TAG_SEQ_BITS-1:0] tag;         // of a search
    logic [TIME_BITS-1:0] stamp;          // time beat 0 of a search reaches the pins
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

  // A frame starts at f 0, or 4 or 5 for a write, so the lane number is zero then without waiting for the
  // start decision. Outside a frame it selects a lane that is not read.
  assign k_now          = f[2] ? 2'd0 : f[1:0];
  assign cur_lanes      = cur.lane;
  assign cur_lane_valid = cur.lane_valid;
  assign lane_now       = lane_t'(cur.is_write ? cur_lanes[0] : cur_lanes[k_now]);

  // LOSS MARKS
  // A lane's epoch shows a lost link only until the link's epoch comes round again, and while the TCAM hold
  // stops every frame a request can wait through any number of losses. Each loss therefore marks the commands
  // waiting then (the FIFO level and cur) and, by its slot, the request that the packer split across a frame
  // already read. A marked lane leaves with the epoch before the link's present one. The link manager spaces
  // the epoch steps, so no lane sees seven of them between its read and its result.
  // The level and cur's state are registered every cycle and a step is counted from them in the cycle after,
  // so neither the level arithmetic nor the frame start reaches the count in one cycle. The count in effect is
  // formed again from those registers, so every cycle sees the count that a load at the step would have left.
  typedef struct packed {
    logic                 cur_stayed;       // cur waited and did not leave
    logic [1:0][3:0]      left_kept;        // count left after the cycle, unless it saw a step
    logic [1:0]           frame;            // the frame being read was waiting at a loss of the link
    logic                 open;             // a request with keys read and keys left in later commands
    logic                 link;
    logic [8:0]           slot;
    logic                 mark;
  } marks_t;

  logic [1:0][EPOCH_BITS-1:0] seen;         // epochs of the cycle before
  logic [1:0]                 stepped;      // epoch steps of the cycle before
  logic [3:0]                 level_seen;   // FIFO level of the cycle before
  marks_t                     marks;
  (* keep *) marks_t          marks_stay;   // if no frame starts this cycle
  (* keep *) marks_t          marks_go;     // if one does
  marks_t                     marks_next;
  logic [1:0]                 frame_mark;   // marks.frame, for a select by lane that Icarus can take
  (* keep *) logic [1:0][3:0] left;         // commands that were waiting at the link's loss and have not started
  (* keep *) logic [1:0][3:0] left_less;    // one less, not below zero
  (* keep *) logic [1:0]      left_any;
  logic [1:0]                 step;
  logic                       cur_waiting;
  logic                       open_ends;
  logic                       open_stepped;
  logic                       split_marked;

  assign frame_mark  = marks.frame;
  assign cur_waiting = cur_valid && !(f >= 3'd1 && f <= 3'd3);
  assign step        = {epoch[1] != seen[1], epoch[0] != seen[0]};

  function automatic logic [3:0] less_one(input logic [3:0] count);
    less_one = count != 4'd0 ? count - 4'd1 : 4'd0;
  endfunction

  // A command leaves only from cur while it waits, so the waiting count after a step is the level plus cur when
  // it stayed. The count, the count less one and whether it is zero are each formed from the registers and kept
  // apart through synthesis, so that none of them follows another. The level never exceeds 10 (eight words and
  // two output stages), so the sum never wraps.
  for (genvar l = 0; l < 2; l++) begin : g_left
    assign left[l]      = stepped[l] ? level_seen + 4'(marks.cur_stayed) : marks.left_kept[l];
    assign left_less[l] = stepped[l] ? (marks.cur_stayed ? level_seen : less_one(level_seen))
                                     : less_one(marks.left_kept[l]);
    assign left_any[l]  = stepped[l] ? level_seen != 4'd0 || marks.cur_stayed : marks.left_kept[l] != 4'd0;
  end

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    lane_t lane_k;
    /* verilator lint_on UNUSEDSIGNAL */
    open_ends = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_k = lane_t'(cur_lanes[k]);
      if (cur_ends[k] && lane_k.link == marks.link && lane_k.slot == marks.slot) open_ends = 1'b1;
    end
  end

  assign open_stepped = marks.open && step[marks.link];
  assign split_marked = left_any[cur_split_link] ||
                        (marks.open && marks.mark && marks.link == cur_split_link && marks.slot == cur_split_slot);

  // Both next values are formed before the frame start is known, and the start chooses one last. The keeps hold
  // that order through synthesis, which otherwise merges the start into the count and open request logic.
  always_comb begin
    marks_stay            = marks;
    marks_stay.cur_stayed = cur_waiting && !drop_cur;
    marks_stay.left_kept  = drop_cur ? left_less : left;
    marks_stay.mark       = marks.mark || open_stepped;

    marks_go              = marks_stay;
    marks_go.cur_stayed   = 1'b0;
    marks_go.left_kept    = left_less;
    marks_go.frame        = left_any;
    if (cur_split) begin
      marks_go.open = 1'b1;
      marks_go.link = cur_split_link;
      marks_go.slot = cur_split_slot;
      marks_go.mark = split_marked || open_stepped;
    end else if (open_ends) begin
      marks_go.open = 1'b0;
    end
  end

  always_comb begin
    marks_next = start ? marks_go : marks_stay;
    if (rst) begin
      marks_next.left_kept = '0;
      marks_next.frame     = '0;
      marks_next.open      = 1'b0;
    end
  end

  tmr_reg #(.W(2 * EPOCH_BITS + 2 + 4 + $bits(marks_t))) u_marks (
    .clk(clk), .rst(1'b0),
    .d({epoch, rst ? 2'b00 : step, desc_level, marks_next}),
    .q({seen, stepped, level_seen, marks}),
    .cells()
  );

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
    rd_now.mark         = (start ? left_any[lane_now.link] : frame_mark[lane_now.link])
                          || (marks.open && marks.mark && marks.link == lane_now.link && marks.slot == lane_now.slot);
    rd_now.tag          = start ? next_tag : fh_tag;
    rd_now.stamp        = start ? now + TIME_BITS'(KS_LATENCY + 1) : fh_time;
    rd_now.key_read     = rd_now.valid;
    rd_now.desc_read    = rd_now.valid && (!cur.is_write || k_now == 2'd0);
    rd_now.release_slot = rd_now.valid && (cur.is_write ? k_now == 2'd3 : lane_now.last);
  end

  // READ PORT REGISTER
  logic read_step;

  assign read_step = f >= 3'd1 && f <= 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      dram_re <= '0;
      ks_re   <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        dram_re[l] <= start ? cur_desc_read[l] : read_step && cur_desc_read[{f[1:0], 1'(l)}];
        ks_re[l]   <= start ? cur_key_read[l] : read_step && cur_key_read[{f[1:0], 1'(l)}];
      end
    end
    for (int l = 0; l < 2; l++) begin
      dram_addr[l] <= rd_now.slot;
      ks_addr[l]   <= {rd_now.slot, rd_now.seg};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LAST_LATENCY + 1; i++) rd_pipe[i] <= '0;
    end else begin
      rd_pipe[1] <= rd_now;
      for (int i = 2; i <= LAST_LATENCY + 1; i++) rd_pipe[i] <= rd_pipe[i-1];
    end
  end

  assign rd_key   = rd_pipe[KS_LATENCY];
  assign rd_desc  = rd_pipe[DR_LATENCY];
  assign rd_done  = rd_pipe[LAST_LATENCY+1];
  assign asm_fire = rd_done.frame && rd_done.k == 2'd3;

  // LANE CAPTURE
  // Every lane of a frame is captured, read or not, so nothing has to be cleared between frames. Keys of
  // lanes that were not read are zero, which is what their beats carry.
  logic [3:0][79:0]           lane_key;
  logic [3:0]                 lane_named;
  logic [3:0]                 lane_unc;
  logic [3:0]                 lane_kerr;
  logic [3:0]                 lane_link;
  logic [3:0][1:0]            lane_seg;
  logic [3:0]                 lane_last;
  logic [3:0]                 lane_mark;
  desc_t [3:0]                lane_desc;
  logic                       drop_lane;

  assign drop_lane = rd_desc.valid && rd_desc.desc_read && dram_rlost[rd_desc.link];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_named <= '0;
      lane_unc   <= '0;
      lane_kerr  <= '0;
    end else begin
      if (rd_key.frame) lane_kerr[rd_key.k] <= rd_key.key_read && ks_runcorr[rd_key.link];
      if (rd_desc.frame) begin
        lane_named[rd_desc.k] <= rd_desc.desc_read && !dram_rlost[rd_desc.link];
        lane_unc[rd_desc.k]   <= dram_runcorr[rd_desc.link];
      end
    end
  end

  // The lane data takes no reset, which keeps the domain reset off its enables. The reset clears the read
  // pipeline, so nothing is captured while it lasts.
  always_ff @(posedge clk) begin
    if (rd_key.frame) lane_key[rd_key.k] <= rd_key.key_read ? ks_rdata[rd_key.link] : '0;
    if (rd_desc.frame) begin
      lane_link[rd_desc.k] <= rd_desc.link;
      lane_seg[rd_desc.k]  <= rd_desc.seg;
      lane_last[rd_desc.k] <= rd_desc.last;
      lane_mark[rd_desc.k] <= rd_desc.mark;
      if (rd_desc.desc_read) lane_desc[rd_desc.k] <= dram_rdata[rd_desc.link];
    end
  end

  // SLOT RELEASE
  always_comb begin
    release_we    = '0;
    release_wdata = rd_key.slot;
    if (rd_key.valid && rd_key.release_slot) release_we[rd_key.link] = 1'b1;
  end

  // SEARCH BEAT 0
  logic [71:0] beat0_q;
  logic [71:0] search_beat0;
  logic [3:0]  cur_lanes_on;

  assign cur_lanes_on = cur.is_write ? 4'b0000 : cur.lane_valid;
  assign search_beat0 = {OP_SEARCH, next_tag[TAG_BITS-1:0], cur_lanes_on, cur.pair01, cur.pair23,
                         cur_lanes_on[3] ? cur_db[3] : 6'd0, cur_lanes_on[2] ? cur_db[2] : 6'd0,
                         cur_lanes_on[1] ? cur_db[1] : 6'd0, cur_lanes_on[0] ? cur_db[0] : 6'd0, 30'b0};

  // TABLE WRITE ASSEMBLY
  // A write is sent only when its descriptor and every key word it uses are correct, decided as its last
  // key word returns. A write with an uncorrectable word is completed without sending, and one whose request
  // cannot be named is dropped.
  logic                write_wide;
  logic                write_last_kerr;
  logic                write_kerr;
  logic                write_check;
  logic                write_send;
  logic                write_sent;       // from the decision to the frame's assembly
  logic [TAG_SEQ_BITS-1:0] write_tag;
  logic [TIME_BITS-1:0] write_time;      // time its beat 0 reaches the pins
  logic                write_local;
  logic                write_done;
  logic                write_go;
  logic                asm_search;
  logic [3:0]          entry_lanes;

  assign write_wide      = lane_desc[0].wide;
  assign write_last_kerr = ks_runcorr[rd_key.link];
  assign write_kerr      = lane_kerr[0] || lane_kerr[1] || (write_wide && (lane_kerr[2] || write_last_kerr));
  assign write_check     = rd_key.frame && rd_key.k == 2'd3 && rd_key.is_write;
  assign write_send      = write_check && lane_named[0] && !lane_unc[0] && !write_kerr;
  assign write_done      = asm_fire && rd_done.is_write;
  assign write_local     = write_done && lane_named[0] && !write_sent;
  assign asm_search      = asm_fire && !rd_done.is_write;
  assign entry_lanes     = write_done && (write_sent || write_local) ? 4'b0001 :
                           asm_search ? lane_named : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_go   <= 1'b0;
      write_sent <= 1'b0;
    end else begin
      write_go <= write_send;
      if (write_send)      write_sent <= 1'b1;
      else if (write_done) write_sent <= 1'b0;
    end
    if (write_send) begin
      write_tag  <= next_tag;
      write_time <= now + TIME_BITS'(2);
    end
    if (start && !cur.is_write)
      beat0_q <= search_beat0;
    else if (write_send)
      beat0_q <= {OP_WRITE, next_tag[TAG_BITS-1:0], 4'b0001, write_wide, 1'b0, lane_desc[0].info, 24'b0};
  end

  // SEND SEQUENCE AND OUTPUT REGISTERS
  // Beat 0 is loaded from its register, then beats 1 to 5 are cut from the captured keys, each the cycle
  // after the key it ends in was captured. The output registers drive nothing but the pins, so the top
  // level can place them in the I/O cells.
  logic         launch_search;
  logic         launch;
  logic [2:0]   send_next;        // next key beat, 0 when idle
  logic         send_write;
  logic         send_narrow;      // write of 80 bits, whose last two key words are not sent
  logic [359:0] key_stream;

  assign write_busy = writes_open != 2'd0;
  logic [71:0]  key_beat;

  assign launch_search = rd_key.frame && rd_key.k == 2'd0 && !rd_key.is_write;
  assign launch        = launch_search || write_go;
  assign key_stream    = {lane_key[0], lane_key[1], send_narrow ? 160'd0 : {lane_key[2], lane_key[3]}, 40'd0};

  always_comb begin
    case (send_next)
      3'd1:    key_beat = key_stream[359:288];
      3'd2:    key_beat = key_stream[287:216];
      3'd3:    key_beat = key_stream[215:144];
      3'd4:    key_beat = key_stream[143:72];
      default: key_beat = key_stream[71:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_next   <= '0;
      send_write  <= 1'b0;
      send_narrow <= 1'b0;
      writes_open <= '0;
    end else begin
      if (launch) begin
        send_next   <= 3'd1;
        send_write  <= write_go;
        send_narrow <= write_go && !write_wide;
      end else if (send_next == 3'd5) begin
        send_next   <= 3'd0;
      end else if (send_next != 3'd0) begin
        send_next   <= send_next + 3'd1;
      end
      // The frame after a write may start while the write's last beats go out, so that its beat 0 follows
      // beat 5 of the write. By then the write no longer reads the key it overwrites first.
      writes_open <= writes_open + 2'(start && cur.is_write)
                     - 2'((write_done && !write_sent) || (send_write && send_next == 3'(5 - KS_LATENCY)));
    end
  end

  logic [71:0] out_beat;

  assign out_beat = launch ? beat0_q : key_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      tcam_cmd   <= '0;
      tcam_first <= 1'b0;
      tcam_valid <= 1'b0;
      tcam_par   <= '0;
      tcam_rst_n <= 1'b0;
    end else begin
      tcam_rst_n <= !hold;
      if (launch || send_next != 3'd0) begin
        tcam_cmd   <= out_beat;
        tcam_first <= launch;
        tcam_valid <= 1'b1;
        tcam_par   <= {^out_beat[71:48], ^out_beat[47:24], ^out_beat[23:0]};
      end else begin
        tcam_cmd   <= '0;
        tcam_first <= 1'b0;
        tcam_valid <= 1'b0;
        tcam_par   <= '0;
      end
    end
  end

  // TAG MAP ENTRIES
  // A search lane whose descriptor word was uncorrectable has already left with its key, so it is answered
  // ECC_ERROR through the fields of the naming codeword.
  tag_entry_t [3:0] entry_buf;
  tag_entry_t [3:0] entry_new;
  logic [3:0]       entry_pending;
  logic [1:0]       entry_k;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry_new[k].tag             = !rd_done.is_write ? rd_done.tag : write_sent ? write_tag : next_tag;
    assign entry_new[k].lane            = 2'(k);
    assign entry_new[k].info.valid      = 1'b1;
    assign entry_new[k].info.link       = lane_link[k];
    assign entry_new[k].info.context_id = lane_desc[k].context_id;
    assign entry_new[k].info.seg        = rd_done.is_write ? 2'd0 : lane_seg[k];
    assign entry_new[k].info.gen        = lane_desc[k].gen;
    assign entry_new[k].info.epoch      = lane_mark[k] ? epoch[lane_link[k]] - 1'b1 : lane_desc[k].epoch;
    assign entry_new[k].info.last       = rd_done.is_write ? 1'b1 : lane_last[k];
    assign entry_new[k].info.is_write   = rd_done.is_write;
    assign entry_new[k].nseg_minus1     = rd_done.is_write ? 2'd0 : lane_desc[k].nseg_minus1;
    assign entry_new[k].pairs           = rd_done.is_write ? 2'b00 : {lane_desc[k].pair23, lane_desc[k].pair01};
    assign entry_new[k].ecc_mark        = rd_done.is_write ? !write_sent : lane_kerr[k] || lane_unc[k];
    assign entry_new[k].no_response     = rd_done.is_write && !write_sent;
    assign entry_new[k].issue_time      = !rd_done.is_write ? rd_done.stamp : write_sent ? write_time : now;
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
      if (entry_lanes != 4'b0000) entry_pending <= entry_lanes;
    end
    if (entry_lanes != 4'b0000) entry_buf <= entry_new;
  end

  // The tag map word comes from a register that always holds the lowest pending entry, so the entry
  // multiplexer stays off the tag map encoders and block RAM inputs
  tag_entry_t entry_head;
  logic [3:0] entry_rest;
  logic [1:0] head_new_k;
  logic [1:0] head_rest_k;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (bits[k]) lowest = 2'(k);
  endfunction

  assign entry_rest = entry_pending & ~(4'b0001 << entry_k);

  // The lane numbers are formed apart from the entry selects. Verilator 5.046 with --coverage-line reads a
  // function call in the index of a wide select from that call's previous result, and the tag map then gets
  // every lane one entry late.
  assign head_new_k  = lowest(entry_lanes);
  assign head_rest_k = lowest(entry_rest);

  // The tag of a table write completed without being sent is the tracker's next tag, which arrives late in the
  // cycle, so it is selected after the lane
  always_ff @(posedge clk) begin
    if (entry_lanes != 4'b0000) begin
      entry_head     <= entry_new[head_new_k];
      entry_head.tag <= write_local ? next_tag : rd_done.is_write ? write_tag : rd_done.tag;
    end else if (tm_we) begin
      entry_head <= entry_buf[head_rest_k];
    end
  end

  assign tm_we    = entry_pending != 4'b0000;
  assign tm_addr  = tm_wp;
  assign tm_wdata = entry_head;

  // TRACKER EVENTS
  logic       ev_entry;
  logic       ev_tag;
  logic [1:0] ev_credit;

  // A credit goes back when beat 0 leaves, or when a command is dropped without being sent
  assign ev_entry  = tm_we;
  assign ev_tag    = (start && !cur.is_write) || write_send;
  assign ev_credit = 2'(launch) + 2'(drop_cur) + 2'(write_done && !write_sent);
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

  // Zero as after configuration
  initial begin
    beat0_q    = '0;
    for (int i = 1; i <= LAST_LATENCY + 1; i++) rd_pipe[i] = '0;
    dram_addr  = '0;
    entry_buf  = '0;
    entry_head = '0;
    fh_tag     = '0;
    fh_time    = '0;
    lane_desc  = '0;
    ks_addr    = '0;
    lane_key   = '0;
    lane_last  = '0;
    lane_link  = '0;
    lane_mark  = '0;
    lane_seg   = '0;
    write_tag  = '0;
    write_time = '0;
  end

endmodule
