// Datapath of the request parser of one link: segment gearbox, request fields and descriptor data.
module req_parser
  import kt_pkg::*;
  import core_pkg::*;
#(
  parameter bit PRIORITY_CLASS = 1'b0
) (
  input  logic                    clk,

  // first entry of the packet FIFO stage, taken by the allocator in the previous cycle when out says so
  input  logic [63:0]             rx_data,

  // voted control, of which the datapath uses a few fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  alloc_comb_t             comb,
  input  alloc_state_t            state,
  input  alloc_prio_t             prio,
  input  alloc_out_t              out,
  /* verilator lint_on UNUSEDSIGNAL */

  // profile lookup
  output logic [PROFILE_BITS-1:0] lookup_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  profile_t                prof,           // databases only, the checks are voted
  /* verilator lint_on UNUSEDSIGNAL */

  // key store write data, aligned with the voted ks_we
  output logic [SEGMENT_BITS-1:0] ks_wdata,

  // descriptor write, aligned with the voted dw_we
  input  logic [EPOCH_BITS-1:0]   epoch,
  input  logic [CONTEXT_BITS-1:0] context_id,     // admission head, from the allocator's shared store
  output desc_t                   desc
);

  logic [63:0]             buffer;
  logic [29:0]             ram_info;
  logic [29:0]             cor_info;
  logic [29:0]             dec_info;
  logic                    dec_is_write;
  logic [29:0]             dec_data;
  logic [29:0]             queue_info [ADM_DEPTH];
  logic [29:0]             desc_info;
  logic [EPOCH_BITS-1:0]   desc_epoch;

  // SEGMENT GEARBOX
  // The buffer holds the unused bits of the previous entry, left aligned, fill x 16 of them.

  always_ff @(posedge clk) begin
    if (out.rx_header) begin
      buffer <= {rx_data[31:0], 32'b0};
    end else if (out.rx_body) begin
      if (out.rx_emit) begin
        case (out.rx_fill)
          3'd1:    begin ks_wdata <= {buffer[63:48], rx_data};        buffer <= '0;                    end
          3'd2:    begin ks_wdata <= {buffer[63:32], rx_data[63:16]}; buffer <= {rx_data[15:0], 48'b0}; end
          3'd3:    begin ks_wdata <= {buffer[63:16], rx_data[63:32]}; buffer <= {rx_data[31:0], 32'b0}; end
          default: begin ks_wdata <= {buffer, rx_data[63:48]};        buffer <= {rx_data[47:0], 16'b0}; end
        endcase
      end else begin
        buffer <= rx_data;
      end
    end
  end

  // REQUEST FIELDS ALONG RD, RAM, COR, DEC
  // The header is still first in the stage while its request is in RD.

  always_ff @(posedge clk) begin
    if (out.rx_header) ram_info <= rx_data[29:0];   // table write {db, index}
    cor_info <= ram_info;
    dec_info <= cor_info;
  end

  assign lookup_addr  = rx_data[46:43];
  assign dec_is_write = state.dec.is_write;
  assign dec_data     = dec_is_write ? dec_info : {6'b0, prof.db3, prof.db2, prof.db1, prof.db0};

  // ADMISSION QUEUE DATA, A RING ADDRESSED BY THE VOTED POINTERS

  always_ff @(posedge clk) begin
    if (comb.adm_push) queue_info[adm_home(prio.adm_home_x, state.adm_wr, PRIORITY_CLASS)] <= dec_data;
    desc_info  <= queue_info[adm_home(prio.adm_home_x, (PRIORITY_CLASS && prio.adm_jump) ? state.adm_rd + 2'd1 : state.adm_rd,
                                      PRIORITY_CLASS)];
    desc_epoch <= epoch;
  end

  always_comb begin
    desc.context_id  = context_id;
    desc.gen         = out.dw_gen;
    desc.epoch       = desc_epoch;
    desc.nseg_minus1 = out.dw_nseg_minus1;
    desc.pair01      = out.dw_pair01;
    desc.pair23      = out.dw_pair23;
    desc.is_write    = out.dw_is_write;
    desc.wide        = out.dw_is_write && out.dw_nseg_minus1 == 2'd3;
    desc.info        = desc_info;
  end

  // Zero as after configuration
  initial begin
    buffer   = '0;
    cor_info = '0;
    dec_info = '0;
    ram_info = '0;
    ks_wdata = '0;
    desc_info  = '0;
    desc_epoch = '0;
    for (int i = 0; i < ADM_DEPTH; i++) queue_info[i] = '0;
  end

endmodule
