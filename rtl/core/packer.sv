// Triplicated packer control with its output voters, parity and statistics.
module packer
  import kt_pkg::*;
  import packer_pkg::*;
(
  input  logic                       clk,             // core_clk
  input  logic                       arst,            // device reset

  // LINK LOSS AND CREDITS
  input  logic [1:0]                 link_down,       // asynchronous level per link
  input  logic [2:0]                 sent_gray,       // tcam_clk Gray count of commands whose beat 0 left

  // SETTINGS
  input  logic [7:0]                 hold_limit,      // core cycles
  input  logic [7:0]                 admit_limit,     // command slots
  input  logic                       prio_in,         // reserved for the priority class, tied off

  // ADMISSION, per link
  input  logic [1:0]                 adm_req,
  input  logic [1:0][2:0]            adm_lanes,
  input  logic [1:0]                 adm_write,
  input  logic [1:0]                 adm_par,
  output logic [1:0]                 adm_ack,
  output logic [1:0]                 adm_grant,
  output logic [1:0]                 adm_ack_par,

  // PACK REQUESTS, per link
  input  logic [1:0]                 pack_valid,
  input  pack_req_t [1:0]            pack_req,
  input  logic [1:0]                 pack_par,
  input  logic [1:0][23:0]           pack_db,         // segment databases {db3, db2, db1, db0}

  // REMOVED UNISSUED REQUESTS, per link
  output logic [1:0]                 flush_valid,
  output logic [1:0][SLOT_BITS-1:0]  flush_slot,
  output logic [1:0]                 flush_par,
  input  logic [1:0]                 flush_ready,

  // COMMAND DESCRIPTORS
  output logic                       cmd_we,
  output cmd_desc_t                  cmd_desc,
  output logic [3:0][5:0]            cmd_db,          // database of each lane
  output logic                       cmd_par,

  // STATISTICS
  output logic [31:0]                stat_commands,
  output logic [31:0]                stat_lanes,
  output logic [15:0]                stat_busy,
  output logic [15:0]                stat_errors,
  output logic [AW:0]                stat_entries,
  output logic [7:0]                 stat_charge,
  output logic [15:0]                mismatch_count [3],
  output logic                       out_mismatch
);

  wire logic [2:0]        rst_all;
  wire status_t [2:0]     status_all;
  wire state_t [2:0]      state_all;
  wire flags_t [2:0]      flags_all;
  wire window_read_t [2:0] read_all;
  wire copy_out_t [2:0]   out_all;
  copy_out_t         out;

  // COPIES

  (* keep_hierarchy *)
  packer_copy u_copy0 (
    .clk, .arst, .rst_own(rst_all[0]), .rst_all, .status_own(status_all[0]), .status_all,
    .state_own(state_all[0]), .state_all, .flags_own(flags_all[0]), .flags_all,
    .read_own(read_all[0]), .read_all, .mismatch_count(mismatch_count[0]),
    .link_down, .sent_gray, .pack_valid, .pack_req, .pack_par, .pack_db, .adm_req, .adm_lanes, .adm_write, .adm_par,
    .flush_ready, .hold_limit, .admit_limit, .out(out_all[0])
  );

  (* keep_hierarchy *)
  packer_copy u_copy1 (
    .clk, .arst, .rst_own(rst_all[1]), .rst_all, .status_own(status_all[1]), .status_all,
    .state_own(state_all[1]), .state_all, .flags_own(flags_all[1]), .flags_all,
    .read_own(read_all[1]), .read_all, .mismatch_count(mismatch_count[1]),
    .link_down, .sent_gray, .pack_valid, .pack_req, .pack_par, .pack_db, .adm_req, .adm_lanes, .adm_write, .adm_par,
    .flush_ready, .hold_limit, .admit_limit, .out(out_all[1])
  );

  (* keep_hierarchy *)
  packer_copy u_copy2 (
    .clk, .arst, .rst_own(rst_all[2]), .rst_all, .status_own(status_all[2]), .status_all,
    .state_own(state_all[2]), .state_all, .flags_own(flags_all[2]), .flags_all,
    .read_own(read_all[2]), .read_all, .mismatch_count(mismatch_count[2]),
    .link_down, .sent_gray, .pack_valid, .pack_req, .pack_par, .pack_db, .adm_req, .adm_lanes, .adm_write, .adm_par,
    .flush_ready, .hold_limit, .admit_limit, .out(out_all[2])
  );

  // OUTPUT VOTE
  tmr_vote #(.W($bits(copy_out_t))) u_out_vote (
    .a(out_all[0]), .b(out_all[1]), .c(out_all[2]), .y(out), .mismatch(out_mismatch)
  );

  assign cmd_we      = out.cmd_we;
  assign cmd_desc    = out.cmd_desc;
  assign cmd_db      = out.cmd_db;
  assign cmd_par     = ^{out.cmd_we, out.cmd_db, out.cmd_desc};
  assign adm_ack     = out.adm_ack;
  assign adm_grant   = out.adm_grant;
  assign flush_valid = out.flush_valid;

  assign adm_ack_par = out.adm_ack ^ out.adm_grant;
  assign flush_slot  = {out.flush_slot, out.flush_slot};
  assign flush_par   = {^{out.flush_valid[1], out.flush_slot}, ^{out.flush_valid[0], out.flush_slot}};

  // STATISTICS
  // Counters for the register port only, so they are kept once, after the vote.
  logic rst;

  reset_sync u_reset (.clk, .arst, .rst);

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_commands <= '0;
      stat_lanes    <= '0;
      stat_busy     <= '0;
      stat_errors   <= '0;
      stat_entries  <= '0;
      stat_charge   <= '0;
    end else begin
      if (out.cmd_we) begin
        stat_commands <= stat_commands + 32'd1;
        if (!out.cmd_desc.is_write)
          stat_lanes <= stat_lanes + 32'(out.cmd_desc.lane_valid[0]) + 32'(out.cmd_desc.lane_valid[1])
                                   + 32'(out.cmd_desc.lane_valid[2]) + 32'(out.cmd_desc.lane_valid[3]);
      end
      if ((out.adm_ack & ~out.adm_grant) != 2'b00 && stat_busy != 16'hFFFF) stat_busy <= stat_busy + 16'd1;
      if ((out.pack_error || out.adm_error) && stat_errors != 16'hFFFF) stat_errors <= stat_errors + 16'd1;
      stat_entries <= out.entries;
      stat_charge  <= out.charge;
    end
  end

  // The priority class is not built in this release.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_prio;
  assign unused_prio = prio_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
