// Internal signals the directed tests watch or upset. The netlist run has none of them.
`ifndef TB_NETLIST
`define TB_HAS_PROBES
`define P_LINK_UP(l)       u_dut.link_up[l]
`define P_RX_IN_RESET(l)   u_dut.rx_in_reset[l]
`define P_TX_IN_RESET(l)   u_dut.tx_in_reset[l][0]
`define P_CORE_RST         u_dut.core_rst
`define P_CORE_CLK         u_dut.core_clk
`define P_RES_WLEVEL(l)    u_dut.res_wlevel[l]
`define P_RX_EMPTY(l)      u_dut.rx_empty[l]
`define P_PLL_L_RUN        u_dut.u_clocks.u_pll_l.run
`define P_PLL_R_RUN        u_dut.u_clocks.u_pll_r.run
`define P_RX_FIFO(l)       u_dut.g_link[l].u_link_rx.u_fabric.u_packet.u_fifo
`define P_SWEEP_PTR(l)     u_dut.g_link[l].u_req_core.state.sw_ptr
`define P_CTX_WB(l)        u_dut.g_link[l].u_req_core.state.wb
`define P_ALLOC_OUT(l)     u_dut.g_link[l].u_req_core.out
`define P_SED              u_dut.g_sed.u_sed
`define P_TRACKER          u_dut.u_tcam_unit.u_tracker
`define P_PACKER           u_dut.u_packer
`define P_ALLOC(l)         u_dut.g_link[l].u_req_core.u_alloc
`define P_PACKER_CORR      u_dut.packer_store_corr
`define P_PACKER_UNCORR    u_dut.packer_store_uncorr
`define P_CORE_EVENTS(l)   u_dut.g_link[l].u_req_core.event_count
`define P_PACKER_CHARGE    u_dut.u_packer.state_v.charge
`define P_PACKER_PENDING   u_dut.u_packer.state_v.pending
`define P_PACKER_UNCREDITED u_dut.u_packer.u_copy0.uncredited
`define P_PACKER_PRIO_PENDING u_dut.u_packer.prio_state_v.prio_pending
`define P_ALLOC_BUSY(l)    u_dut.g_link[l].u_req_core.out.events[core_pkg::EV_BUSY]
`define P_ALLOC_WAIT_LEFT(l) u_dut.g_link[l].u_req_core.state.wait_left
// Icarus 13 cannot force a variable that a port drives, so the upset cases are Verilator only.
`ifndef __ICARUS__
`define TB_HAS_FORCE
`endif
`endif
