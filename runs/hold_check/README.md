# Hold check of the timing summary

nextpnr-ecp5 0.11.1 analyses hold on every pair of clocks that it can relate, and after routing it prints

```
Info: N Hold/min time violations (showing 10 worst paths):
```

only when N is not zero, followed by one `Hold/min time violation for path ...` block per path shown, and then
exits with status 1. With no violation it prints nothing about hold, so a missing line alone cannot tell zero
violations from a section that was never written.

flow/timing_summary.py therefore reads the section after the last router time line and counts a missing hold line
as zero only when that section is complete: a `Max frequency for clock` line for every clock of the report's fmax
section with matching figures, a critical path section for each of those clocks, and the report's utilisation
section. Any frequency or hold line it cannot parse, a count without its path blocks, or paths without a count
fail it with exit status 2. With `--require-met` it exits 1 when any clock or related clock pair misses, or any hold
violation is reported.

## Test case

tests/cases/hold/hold_case.sv clocks two register pairs from the board clock and from a copy of it taken through
a LUT. The counter on the derived clock puts it on a global network while the board clock stays on fabric
routing. nextpnr relates the two clocks through the LUT and reports one hold violation on the pair launched from
the derived clock:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge $glbnet$clk_late' -> 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -7.36 -7.57 Net  (124,11) -> (124,12)
Info:       hold -0.27 -6.86 Source capture_early_TRELLIS_FF_Q.M
```

nextpnr also fails the same related pair on setup (`-4807.69 MHz (FAIL at 100.00 MHz)`). The case serves only
as an input on which nextpnr prints the hold line, so whether its sign of the clock skew is right was not
examined.

## Self-test

`make hold-selftest` synthesizes and routes the case (about 3 s) and then expects:

| input | expected | seen |
|---|---|---|
| routed case | nextpnr exits 1, summary exits 1 with `hold violations reported: 1` | as expected |
| log without the count line | summary exits 2 (paths without their count) | as expected |
| log without the `Max frequency for clock` lines | summary exits 2 (clocks of report and log differ) | as expected |
| log without every hold line | summary exits 0 with `hold violations reported: 0` | as expected |

The target is not in the CI list yet (`CI_CHECKS` in the Makefile).

## Global clock delay

The SDF that nextpnr writes for the routed case gives the arcs of the global clock network 0 ns, while the same
clock on fabric routing gets its routed delay:

```
(INTERCONNECT \$gbuf\$clk_late/CLKO capture_late_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
(INTERCONNECT clk\$tr_io/O capture_early_TRELLIS_FF_Q/CLK (6286:6822:7358) (6286:6822:7358))
```

So the hold check sees no clock-tree skew between registers on one global clock, and nextpnr cannot give the
clock arrival skew across the 79 TCAM output registers either. flow/output_skew.py sums the SDF arcs from the clock
pin of each output's I/O register to its pad and says so when every clock arc is 0 ns; it has not yet run on a
routed full-size design. The skew across those outputs has to come from the data sheet's primary clock skew figure
in the interface timing budget.
