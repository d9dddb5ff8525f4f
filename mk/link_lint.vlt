`verilator_config
lint_off -rule UNUSEDPARAM -file "*kt_pkg.sv"
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
// Unused outputs of library modules are left open on purpose
lint_off -rule PINCONNECTEMPTY
// The link FIFOs leave the read level unconnected
lint_off -rule PINMISSING -file "*rtl/link/*" -match "*missing pin: 'rlevel'*"
