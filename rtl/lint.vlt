`verilator_config
// Packages hold constants that not every unit uses
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// Unused outputs of library modules are left open on purpose
lint_off -rule PINCONNECTEMPTY
// The tracker reads only some fields of the lane and the beat behind the heads
lint_off -rule UNUSEDSIGNAL -file "*tcam_tracker_copy.sv" -match "*'e_next'*"
lint_off -rule UNUSEDSIGNAL -file "*tcam_tracker_copy.sv" -match "*'b_next'*"
lint_off -rule UNUSEDSIGNAL -file "*tcam_tracker_copy.sv" -match "*'e'[39:24]*"
// flush_ready comes from allocator state only; Verilator sees one loop through the packed result struct
lint_off -rule UNOPTFLAT -file "*packer_copy.sv" -match "*flush_ready*"
// The key and descriptor stages of the builder's read pipeline each use only their own fields
lint_off -rule UNUSEDSIGNAL -file "*tcam_cmd_builder.sv" -match "*'rd_key'*"
lint_off -rule UNUSEDSIGNAL -file "*tcam_cmd_builder.sv" -match "*'rd_desc'*"
lint_off -rule UNUSEDSIGNAL -file "*tcam_cmd_builder.sv" -match "*'rd_done'*"
// The emitter stages carry no SECDED, so their error events stay open
lint_off -rule PINMISSING -file "*rtl/tcam/*" -match "*missing pin: '*corr_event'*"
// The behavioural gearbox models watch their reset on both edges as well as in their clocked process
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_rx.sv" -match "*gearbox_reset*"
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_tx.sv" -match "*gearbox_reset*"
// The link FIFOs leave the read level unconnected
lint_off -rule PINMISSING -file "*rtl/link/*" -match "*missing pin: 'rlevel'*"
