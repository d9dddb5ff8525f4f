// Profile table of one link: 16 entries written from the register port, cleared after reset.
module profile_table
  import kt_pkg::*;
  import core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // register port
  input  logic                    reg_we,
  input  logic [PROFILE_BITS-1:0] reg_waddr,
  input  profile_t                reg_wdata,
  input  logic                    reg_re,
  input  logic [PROFILE_BITS-1:0] reg_raddr,
  output profile_t                reg_rdata,
  output logic                    reg_rvalid,

  // parser lookup, data PROF_LATENCY cycles after lookup_re
  input  logic                    lookup_re,
  input  logic [PROFILE_BITS-1:0] lookup_addr,
  output profile_t                lookup_data,
  output logic                    lookup_unc,

  output logic                    ready,          // clear sweep finished
  input  logic [23:0]             scrub_interval,
  output logic [15:0]             corr_count,
  output logic [15:0]             uncorr_count
);

  logic                    clearing;
  logic [PROFILE_BITS-1:0] clear_addr;
  logic [15:0]             written;        // entries written by the register port since reset
  logic                    held_re;
  logic [PROFILE_BITS-1:0] held_raddr;
  logic                    we;
  logic [PROFILE_BITS-1:0] waddr;
  profile_t                wdata;
  logic                    we_q;
  logic [PROFILE_BITS-1:0] waddr_q;
  profile_t                wdata_q;
  logic                    re;
  logic [PROFILE_BITS-1:0] raddr;
  logic [PROF_LATENCY-1:0] reg_read_age;
  profile_t                rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    rvalid;       // fixed latency, errors counted inside the RAM
  logic                    rcorr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    runcorr;

  assign ready = !clearing;

  // WRITE PORT
  // Register writes go first. The clear sweep waits for them and skips the entries they wrote, so a
  // write in the first cycle after reset is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
      written    <= '0;
    end else begin
      if (reg_we) written[reg_waddr] <= 1'b1;
      if (clearing && !reg_we) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == '1) clearing <= 1'b0;
      end
    end
  end

  always_comb begin
    we    = reg_we;
    waddr = reg_waddr;
    wdata = reg_wdata;
    if (clearing && !reg_we && !written[clear_addr]) begin
      we    = 1'b1;
      waddr = clear_addr;
      wdata = '0;
    end
  end

  // The chosen write is registered ahead of the encoder, so the sweep's entry select stays out of its cycle
  always_ff @(posedge clk) begin
    if (rst) we_q <= 1'b0;
    else     we_q <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  initial begin
    we_q    = 1'b0;
    waddr_q = '0;
    wdata_q = '0;
  end

  // READ PORT
  // The parser has the port. A register read waits for a free cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_re      <= 1'b0;
      held_raddr   <= '0;
      reg_read_age <= '0;
      reg_rvalid   <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      if (reg_re) begin
        held_re    <= 1'b1;
        held_raddr <= reg_raddr;
      end else if (!lookup_re) begin
        held_re <= 1'b0;
      end
      reg_read_age <= {reg_read_age[PROF_LATENCY-2:0], held_re && !lookup_re};
      reg_rvalid   <= reg_read_age[PROF_LATENCY-1];
      if (reg_read_age[PROF_LATENCY-1]) reg_rdata <= rdata;
    end
  end

  assign re    = lookup_re || held_re;
  assign raddr = lookup_re ? lookup_addr : held_raddr;

  ecc_ram #(.DW($bits(profile_t)), .AW(PROFILE_BITS), .SCRUB_WRITEBACK(1'b1), .READ_LATENCY(PROF_LATENCY)) u_ram (
    .clk_a(clk), .rst_a(rst), .we_a(we_q), .addr_a(waddr_q), .wdata_a(wdata_q),
    .clk_b(clk), .re_b(re), .addr_b(raddr),
    .rdata_b(rdata), .rvalid_b(rvalid), .rcorr_b(rcorr), .runcorr_b(runcorr),
    .scrub_interval(scrub_interval), .corr_count(corr_count), .uncorr_count(uncorr_count)
  );

  assign lookup_data = rdata;
  assign lookup_unc  = runcorr;

endmodule
