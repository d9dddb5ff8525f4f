# Common library
rtl/common/kt_pkg.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_cell.sv
rtl/common/tmr_reg.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/ecc_ram.sv
rtl/common/async_fifo_write_next.sv
rtl/common/async_fifo.sv
rtl/common/crc32_word.sv
rtl/common/crc16_bits.sv
rtl/common/cdc_snapshot.sv
rtl/common/cdc_static.sv
rtl/common/error_count.sv
# Packages of the units
rtl/core/core_pkg.sv
rtl/core/packer_pkg.sv
rtl/tcam/tcam_pkg.sv
# Links
rtl/link/link_event_counter.sv
rtl/link/link_rx_fsm_copy.sv
rtl/link/link_rx_fsm.sv
rtl/link/link_rx_eye.sv
rtl/link/link_rx_align.sv
rtl/link/link_rx_packet.sv
rtl/link/link_rx_fabric.sv
rtl/link/link_rx.sv
rtl/link/link_mgr_copy.sv
rtl/link/link_mgr.sv
rtl/link/link_credit_copy.sv
rtl/link/link_credit.sv
rtl/link/link_tx_fabric.sv
rtl/link/link_tx.sv
# Parser, allocator, key store
rtl/core/fifo_stage.sv
rtl/core/profile_table.sv
rtl/core/ctx_table.sv
rtl/core/key_store.sv
rtl/core/desc_ram.sv
rtl/core/slot_free_list.sv
rtl/core/req_parser.sv
rtl/core/alloc_copy.sv
rtl/core/ctx_alloc.sv
rtl/core/req_core.sv
# Packer
rtl/core/packer_credit.sv
rtl/core/packer_copy.sv
rtl/core/packer.sv
# TCAM side
rtl/tcam/tcam_small_fifo.sv
rtl/tcam/tcam_crc16.sv
rtl/tcam/tcam_cmd_builder.sv
rtl/tcam/tcam_resp_buffer.sv
rtl/tcam/tcam_splitter.sv
rtl/tcam/tcam_tracker_copy.sv
rtl/tcam/tcam_tracker.sv
rtl/tcam/tcam_unit.sv
# Top level
rtl/top/regport_copy.sv
rtl/top/regport.sv
rtl/top/clock_reset.sv
rtl/top/tcam_io.sv
rtl/top/kaimai_top.sv
