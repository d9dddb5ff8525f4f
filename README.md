# kaimai-tcam

Flight image of the search co-processor on an LFE5U-85F-7BG554. Two network processors send search requests
over their own LVDS links. The device checks and stores the keys, packs key segments from many requests into
four-lane compare commands for one external TCAM, collects the returned indices in a banked response buffer and
sends each result back to the processor that asked. The packer, both context allocators, the tag tracker, the
link state machines, the credit counters and the configuration registers are triplicated with voters, and every
RAM carries SECDED and a scrubber.

Release 1.0 candidate, commit 6d47e67 for the RTL: the function, protection, start-up and hand-off documents of
release 1.0 are built and pass their tests, full-length runs, upset campaigns and models; timing at full size and
the domain floorplan with every clock met are open, so release 1.0 is not reached. The status and the known issues
below give each figure with its run and commit.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review of the plan with the test that covers each finding in `doc/design_review.rst`. The hand-off notes are the
pin and bank plan (`doc/pin_bank_plan.rst`), the clock and reset plan (`doc/clock_reset_plan.rst`), the floorplan (`doc/floorplan.rst`) and the
utilisation by unit (`doc/utilisation.rst`).

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` starts nine chains of checks at once
(`flow/run_checks.sh`), longest first, and each chain runs its checks in order: the C++ model tests, then the short
top-level testbench against the reference model; the TCAM side unit testbenches; whole-design synthesis with Yosys
(with the check that every triplicated unit keeps three distinct copies), nextpnr packing for the device (with
every pin, I/O standard and clock constraint of the packed design checked against the pin and bank plan and the
clock plan) and the clock-crossing check of the synthesized netlist; the packer testbenches; the allocator's (`core-test-ci`); the
links', then the register port's; the planted-fault check; and the LPF against its generator, Verilator lint of the
whole RTL, the common library testbench and the self-tests of the pack, crossing, voted-path, hold and output
register checks; and the self-test of the domain refinement on a small triplicated case. A failed check fails the rest of its chain. The run closes with its wall time and a line
`N passed, N failed`. Each top-level test runs from its own initial block, so the testbench builds at -O1 in
about two minutes.

Targets run outside CI:

| target | what it does |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on the domain checkerboard (static placer with the three domain regions and their escape lattice, `flow/domain_legalise.py`, the annealing refinement `flow/domain_refine.py`, router1), then the domain check with its self-test, placement picture, voted paths, routed crossings, output skew and the timing summary with hold; fails unless all pass. `PNR_METHOD=swap` places without the regions and leaves the move to the legaliser, `PNR_METHOD=unzoned` places without domains, `PNR_METHOD=load PNR_PLACEMENT=file` refines and routes a placement written by `flow/placement_dump.py` |
| `make domain-fill` | fill of every domain on the packed netlist against the 65% rule; `python3 flow/domains.py --placed RUN/routed.json` adds the window fill over each big unit |
| `make clock-exposure RUN=dir` | clock network configuration bits whose upset stops two copies of a unit, per clock (`flow/clock_exposure.py`) |
| `make pnr-seeds` | seeds 1 to 4 side by side and one table of all four |
| `make bit SEED=n` | bitstream of that run (never committed) |
| `make cdc-routed RUN=dir`, `make voted-paths RUN=dir` | routed delay of every clock crossing against its bound, worst voted path of every triplicated unit |
| `make unit-usage` | cells of the synthesized netlist by unit against the requirements' estimate (`flow/unit_usage.py`) |
| `make model` | Murphi models of the request lifecycle and the context table pipeline (installs rumur; `MODEL_THREADS=n`) |
| `make tb-full` | full-length Verilator runs at the reference load (500 us), the upset campaign and the top-level sweep tests |
| `make upsets-planted` | top-level testbench built from a copy of the RTL with the vote or correction of one register per protected class taken out; fails unless every run of `tests/cases/upsets_planted.list` fails |
| `make tb-icarus`, `make tb-netlist`, `make tb-coverage` | four-state run, netlist smoke test, line coverage |
| `make full` | `tb-full`, `tb-icarus`, `tb-netlist` and `tb-coverage` |
| `make release` | CI, `pnr-seeds`, the bitstream of the committed seed, `full` and the Murphi models, from the committed files |
| `make packer-model` | packer model at the reference load |
| `make core-test` | allocator suite with its planted testbench faults (`core-selftest`, kept out of CI) |
| `FAULT=name TEST=name make -f mk/tb.mk tb-plant` | one top-level test on its own build with a planted allocator fault, which it must fail |
| `make -f mk/link.mk link-ooc`, `make -f mk/core.mk core-timing-seeds`, `make -f mk/tcam.mk tcam-tracker-timing` | units out of context with their zones, seeds side by side |

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the device; `rtl/files.f` lists it in compile order |
| sim/ecp5/ | behavioural models of the ECP5 primitives, for simulation only |
| tb/ | top-level testbench; tb/unit/ has the unit testbenches |
| model/ | C++ reference, TCAM, traffic and packer models; Murphi models |
| constraints/ | the LPF, generated by `flow/pinplan.py` |
| flow/ | synthesis, place-and-route and check scripts |
| doc/ | specification, interface, design review, pin table, pin and bank plan, clock and reset plan, utilisation |
| runs/ | records of the runs that decided something |
| tests/cases/ | test inputs and lists written here |

## Status

This is the release 1.0 candidate, and release 1.0 is not reached. The RTL of commit f951c1b adds to that of
7de3ef5 voted registers for every pointer, stage count, splitter count and crossing synchronizer, the sweep of
stranded contexts and slots, the admission wait before BUSY, the ECP5 gearbox start-up sequence on every link, and
the tcam_clk and allocator timing fixes. The final RTL (6d47e67) differs from f951c1b only in the initial value of
the link event counters, and its synthesized netlist has the same cells, parameters and connections, so the place
and route figures of f951c1b stand for it. It passes its testbenches, full-length runs, upset campaigns and models
below, but it no longer meets timing at full size: the unzoned run of seed 1 misses core_clk (71.94 MHz), tcam_clk
(99.62 MHz) and link A's receive clock (86.47 MHz) on a device 89% full, and no domain layout of it has routed (see
the known issues). The floorplan is now the domain checkerboard of the specification. Every figure names the run
and the commit it comes from.

| item | state | source |
|---|---|---|
| Synthesis | 62,024 LUT4, 3,457 CCU2C, 37,559 FF, 114 DP16KD, 489 DPR16X4, no multiplier, 11 triplicated units with three distinct copies each; 74,354 of 83,640 `TRELLIS_COMB` sites (88.9%) placed | `make synth` on f951c1b, `runs/full_final/` |
| Domain fill | copies fill domains 0, 1 and 2 to 62.9%, 63.8% and 63.3% of their LUT sites with 9-row blocks, against 65% | `make domain-fill` on f951c1b (`runs/domains/`) |
| Short top-level suite against the C++ reference model | 57 passed, 0 failed, 1 known miss (`burst_at_limit`), seeds 1 and 2 | `make -f mk/tb.mk tb-short` on fa7910f |
| CI (`make ci` from a clean clone, `.ci/run` with an empty HOME) | 20 passed, 0 failed, wall time 721 s (984 s on 06bd03f with four place-and-route runs on the machine) | dry runs of 9c70f24 and 06bd03f |
| Full-length run at the reference load, 500 us, seed 1 | 12.23 / 12.11 M results/s on links A / B, fill 96.6%, worst key wait 781 ns from admission (1,095 ns from the pins), in-device time at most 1,499 / 1,527 ns, BUSY 2 + 4 of 12,308 (0.05%); only the no-BUSY check fails | `make tb-full` on the RTL of f951c1b (`runs/release_sim/`) |
| Same, seed 2 | 12.23 / 11.83 M results/s, fill 96.3%, worst key wait 801 ns (1,126 ns from the pins), in-device time at most 1,594 / 1,574 ns, BUSY 8 + 9 of 12,162 (0.14%); only the no-BUSY check fails | same, seed 2 |
| Upset campaigns, full length, seeds 1 and 2 | `upsets_full` (triplicated units, RAM and FIFO words) and `voted_upsets_full` (3,000 upsets per seed in voted registers, synchronizers and FIFO entries over nine classes, each masked within its bound) pass on both seeds; nine planted faults, one per class, are caught | `make tb-full` on the RTL of f951c1b, `runs/upsets/` |
| Sweep of stranded contexts and slots, top level | `sweep_context`, `sweep_context_word`, `sweep_slot` and `sweep_live` pass on seeds 1 and 2 (released 594.6 to 625.9 us after the upset against a bound of 876.8 us at `SCRUB_INTERVAL` 7; no live context released in three passes); planted faults `no_age_mark` and `no_sweep` caught | `make tb-full` on the RTL of f951c1b, `runs/sweep_top/` |
| Link start-up | `rx_clock_restart`, `tx_clock_restart`, `tx_edge_clock_stop` and `ref_clock_stop` pass against dividers that lose their phase when their clock stops; a transmit edge clock held low with the PLL locked puts the transmitter in reset within 195 to 205 ns and releases it 385 to 400 ns after the clock returns, and `tx_edge_clock_stop` fails with planted fault `no_tx_restart`; the link unit testbenches run the sequence and fail without it | short suite, `tb-plant` and `make link-test` on fa7910f |
| Murphi models | 17 passed, 0 failed, including the pipeline model with the sweep (409,840 states) and the sweep without its age mark failing | `make model` on the RTL of f951c1b (`runs/model/`) |
| Netlist smoke test | `netlist_smoke` passes on the synthesized netlist | `make tb-netlist` on f951c1b |
| Four-state Icarus run | 1 passed, 0 failed; on d4b83e1 it failed with the `alarm` output unknown, because the link event counters had no initial value | `make tb-icarus` on 6d47e67 |
| Line coverage of the RTL by the short suite | 92.8% (2,551 of 2,749 lines with coverage points fully covered, 105 partly), target 90% | `make tb-coverage` on the RTL of f951c1b |
| Packer model at the reference load | 0.074% BUSY over three 20 ms runs with the admission wait (0.107% without), worst wait 807 ns | `runs/packer_busy/`, commit 89459f2 |
| Place and route without domains, final RTL | seeds 1 / 2: core_clk 71.94 / 73.45 MHz of 75, tcam_clk 99.62 / 92.62 of 100, link A receive 86.47 / 124.25 of 125, link B receive and both transmit clocks met, hold 0; 88.9% of the LUT sites used; voted paths within their periods and every routed crossing within its bound (seed 1) | `runs/full_final/` |
| Place and route on the domain checkerboard, final RTL | no seed routed in the session: seeds 1 to 5 with router1 had 174,628 to 256,359 of about 294,000 arcs left after 1,477 to 4,411 s, seed 7 with router2 stayed at about 109,000 overused wires in its third and fourth iterations, and seed 6 stopped in legalisation; placed wire length 1.37 to 1.43 times the unzoned figure | `runs/domains/` |
| Domain placement methods on the netlist of 7de3ef5 | static placer with plain domain regions and HeAP with them: the refinement stalls; unzoned placement then the swap legaliser: 35,257 to 36,898 copy cells moved 14.9 to 16.1 tiles, router1 left 210,426 to 233,361 of 270,100 arcs after 2,038 to 3,342 s; static placer with regions and an escape lattice: wire length 468,884 after refinement against 375,604 unzoned, router1 still had 83,304 of 270,112 arcs left after 5,842 s | `runs/domains/` |
| Clock network exposure | per clock, the configuration bits whose upset stops two copies of a unit: core_clk 207 with domains against 192 with the per-unit zones, tcam_clk 197 against 177, most of them the PLL's own; the domains remove every tap bit | `make clock-exposure` on unzoned placements of 7de3ef5 (`runs/clock_exposure/`) |
| Out of context | TCAM unit 88.84 to 93.43 MHz against 133 (18d5ea6); request core with allocator zones 92.82 / 103.02 / 92.57 MHz against 100 (952237c); link manager 127.80 MHz against 100 (520cd3e, seed 1; 141.74 MHz on 7aae5b3) | `runs/tcam_ooc/`, `runs/core_ooc/` |
| FLUSH results after a link loss; one-segment line rate on both links | worst FLUSH result 2,884 ns from its request's end at the pins against 3 us (in-device 2,716 ns); `one_lane_both_long` in-device at most 2,637 / 2,619 ns with 219 + 221 BUSY of 2,044 (21.5%) | `flush_timing` and `one_lane_both_long` in the short suite on the RTL of f951c1b |
| Pins, standards and clock constraints of the packed design | 160 pins and 21 clock constraints as the pin and bank plan and the clock plan give them; planted fault 5 (an LPF `IOBUF` line dropped) is caught by the pack check | `make pack`, `make pack-check-selftest`, `make mutants` on 7de3ef5 |
| Hold and output register checks | the timing summary fails on a case with a known hold violation and refuses damaged logs; the output register check fails on each planted register fault | `make hold-selftest`, `make output-selftest` (both in CI) |
| Earlier full-size runs | unzoned 7de3ef5 met every clock with hold on seeds 2, 3 and 4 of five; the one routed per-unit zone run is seed 2 of 77e7cdc (core_clk 63.16, tcam_clk 62.71 MHz) | `runs/full_unzoned/`, `runs/full_zoned/` |

## Known issues

- Timing at full size is not met by the final RTL. Without domains, seed 1 of f951c1b misses core_clk (71.94 MHz
  of 75, the allocator's output register behind the header accept), link A's receive clock (86.47 MHz of 125, the
  voted write state of the packet FIFO) and tcam_clk (99.62 MHz of 100, a response buffer error event), on a device
  whose LUT sites are 88.9% used (`runs/full_final/`). The voted registers, the sweep and the admission wait added
  about 5,500 LUT4 and 4,700 flip-flops to the 7de3ef5 design, which met every clock on three seeds of five. Seed 2 misses the same three clocks (73.45, 92.62 and 124.25 MHz).
- The domain layout of the final RTL does not route. The static placer with the domain regions and their escape
  lattice, followed by the swap legaliser, places every copy cell in its domain with 1.37 to 1.43 times the unzoned
  wire length, and router1 (seeds 1 to 5) and router2 (seed 7) were still far from a legal routing when the session
  ended (`runs/domains/`). No clock, voted path or routed crossing figure exists for the domain layout, so the
  requirement that the copies sit in separate regions and every clock is met together is open. Three placement
  methods on this floorplan (plain regions, the swap legaliser alone, and regions with the escape lattice) have not
  given a routed layout. The limit is the spreading of each big unit's stacked copies on a device 89% full, on top of
  the unzoned misses above. The annealing refinement after the legaliser (`flow/domain_refine.py`) cuts the wire
  length of seed 1 by 31% (1,036,149 to 713,435, against 427,537 unzoned), and router1 then left 68,236 arcs after
  an hour against 223,109 without it, but that layout has not routed either.
- The TCAM unit misses 133 MHz out of context on every seed (88.84 to 93.43 MHz on 18d5ea6). Every seed ends at a
  response buffer block RAM output routed across the die; the block RAM's own output register is needed, with the
  DP16KD instantiated and one more cycle of read latency (`runs/tcam_ooc/`). The request core with its allocator
  zones meets 100 MHz on one seed of three (92.82 / 103.02 / 92.57 MHz on 952237c), and the sweep adds an input to
  the allocator's pipeline entry choice (88.96 MHz on one seed of the allocator alone, `runs/sweep/`).
- The window fill check fails by design on an unzoned placement: the worst 3 by 3 block windows of the packer, the
  tag tracker and both allocators fill one domain to 100.5% to 101.1% (seed 1 of 7de3ef5), so every big unit must
  spread beyond its unzoned footprint. The legaliser does that spreading, which is what costs wire length.
- Neither plain method of the plan places the domains: the static placer and HeAP with plain domain regions stall in
  their annealing refinement, and the swap legaliser alone moves a third of the copy slices by about 15 tiles, after
  which router1 left 78% to 86% of the arcs after 34 to 56 minutes (`runs/domains/`). `make pnr` therefore uses the
  regions with an escape lattice and the legaliser for the cells left on it.
- The image does not instantiate the ECP5 soft error detection block (`SEDGA`), which the upset model relies on for
  configuration upsets in the clock network and in the shared logic of voted registers. The detection period in the
  specification is assumed.
- `burst_at_limit` is a listed miss of the short suite. Its second round stops link A's transmit edge clock for 1 us
  with the PLL locked, during the drain of a burst. The transmit clock-alive check of the link manager holds the
  transmitter in reset and reruns the start-up sequence when the clock returns, so link A answers a new search
  afterwards (without the rerun, planted fault `no_tx_restart`, it does not). The 40 link A results that drain
  during the stop are dropped with the transmitter in reset, as during a PLL lock loss, but the round waits for
  every request to be answered, so it still fails on seeds 1 and 2.
- BUSY results at the reference load: 2 + 4 of 12,308 and 8 + 9 of 12,162 requests (0.05% and 0.14%) in the 500 us
  runs of seeds 1 and 2 of f951c1b with the admission wait, and 0.074% in the packer model. Most remaining BUSY go to
  heads that give way because the request behind them was admitted first. Letting a search overtake a waiting one
  cut the model's share to 0.055% but cost about 3,600 LUT4s, so it was taken back.
- Under one-segment searches at line rate on both links the admission wait raised the worst in-device time of
  `one_lane_both_long` to 2,211 to 2,637 ns (1,700 to 2,099 ns without it), more than the 427 ns that the
  specification's argument allows for; the cause was not traced.
- FLUSH results after a link loss have a thin margin: the worst left 2,884 ns after its request's end against 3 us
  (`flush_timing`, seed 1 of f951c1b). A flush queue in each allocator brought it to about 1.7 us but cost about
  3,000 LUT4s, so it was not taken.
- A framing loss under traffic takes 121 to 178 us to relock, plus 320 ns for the start-up sequence, so a processor
  at 12 M/s spends its 512 credits before the link returns. The specification gives no relock bound.
- The receive path has no check between the receiver's CRC and the parser. An upset in a packet word, a write
  queue commit flag or the packet FIFO freeze flag can make a packet parse as link control, whose `sent_count` then
  moves that link's freed count for good (specification, unprotected registers).
- Reset synchronizers of domains that are not triplicated are single: an upset in the transmitter's chain resets
  the transmitter alone, and its results wait for a mark that no flush writes until the next transmitter reset.
  The transmitter's `count_tx` register is single and can send one wrong credit word. Event counters can be off by
  up to 15 events and set a false ALARM.
- A configuration upset in the shared next-state logic of a voted register, or in a slice holding two of its
  cells, is not masked; the cells of a voted register have no domain (specification, voted registers).
- Residual uncorrectable cases: a slot whose free list word is uncorrectable stays lost until the device reset.
  The top-level sweep tests strand only the two retire cases and a lost release word, at `SCRUB_INTERVAL` 7, outside
  CI. No live slot was found allocated at two visits in a row, so the slot's age mark is shown to matter only by the
  unit test. The slot sweep is not in the Murphi model, and the model with the scrubber and the sweep together was
  still checking after 15 minutes, so the two are checked apart. RELEASED results are not counted on the register
  port.
- The upset campaigns do not inject double-bit FIFO entry upsets, the self-correcting `cdc_static` and
  `cdc_snapshot` registers, the single FIFO data and stage entries, or arrival spread across the three copies of a
  synchronized pointer; `make cdc-routed` checks the skew within each synchronized pointer but not across its
  copies. The gearbox control paths into the I/O logic are checked only against one sequence step, and that rule
  has no planted case.
- nextpnr gives every arc of the global clock network 0 ns and writes no clock-to-output or pad arc for I/O logic,
  so neither the hold check nor `flow/output_skew.py` sees clock-tree or output skew; the output skew stays an
  assumed figure in the TCAM port budget.
- nextpnr 0.11.1's static placer legalises the block RAMs only once their overlap falls below 15%; on some seeds it
  stays above for thousands of iterations, and `flow/pnr_watch.sh` stops such a run after 3,000 iterations.
- `SCRUB_INTERVAL` = 0 turns every scrubber and the sweep off; it is meant for tests and breaks the 10 ms scrub
  period.
- The packer and tag tracker keep per-entry data in each copy without voting it every cycle, so a second upset in
  the same bit of another copy before the entry is rewritten is not masked.
- The 40 TCAM response inputs are LVCMOS25 in 2.5 V banks; the hand-off requires level translators on those lines
  (delay assumed 1.0 to 2.8 ns).
- The citation of the ECP5 high-speed I/O note names the note and describes its generic DDR X2 synchronization
  section; the section heading could not be read here, and the DELAYF conventions and 25 ps step are assumed. Both
  are exercised only against the behavioural models in `sim/ecp5/`.
- The reference model takes the writes lost around one receiver loss as one run per link, so two separate outages
  on one link that each lose a write are not modelled.
- The priority class of the later release is not built: the header bit is reserved and the packer's priority input
  is tied off. TCAM_LATENCY is kept for software and the testbench; the device does not use it.
- The planted-fault draw almost never picks a flow setting outside the LPF; fault 5 (an LPF `IOBUF` line dropped)
  is caught by the pack check, and the planted-fault chain of CI takes about 8 minutes.
- Release runs not made on the final commit: the bitstream of a committed seed (no seed meets timing), and the
  domain layout seeds beyond those in `runs/domains/`.
