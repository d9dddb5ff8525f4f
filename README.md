# kaimai-tcam

Flight image of the search co-processor on an LFE5U-85F-7BG554. Two network processors send search requests
over their own LVDS links. The device checks and stores the keys, packs key segments from many requests into
four-lane compare commands for one external TCAM, collects the returned indices in a banked response buffer and
sends each result back to the processor that asked. The packer, both context allocators, the tag tracker, the
link state machines, the credit counters and the configuration registers are triplicated with voters, and every
RAM carries SECDED and a scrubber.

Release 1.1 is in progress. Twelve defects found in the laid-out design are mended in the RTL and the flow
(packet FIFO discards, freeze and publish, cut requests, link epochs, tag tracker timeouts and its beat overflow
queue, TCAM release gap, result fields, admission answers down to `ADMIT_LIMIT` 1, receiver status, start values
with their own check, the release rule and the known-miss rule), each with a test that failed before its mend
(`runs/defects/`). The mends slowed core_clk and tcam_clk. The RTL of 8dc0384 restructured the paths they
added (`runs/recovery/`), and the RTL of 974d4f5 restructures the paths that limited each clock after that: the
crossing FIFOs' read loops, the core reset into the stage reads, the writes of the immediate, retire and release
FIFOs, the register port lookup, the command builder's loss marks and the splitter queues' parity
(`runs/closure/`). Without domains its netlist met core_clk and the link clocks on all four seeds but missed
tcam_clk on all four (80.69 / 93.83 / 98.75 / 92.66 MHz against 100). The RTL of 6b62cc8 registers the release
FIFO's write and full flag, the transmitters' tcam-side reset and the release room (`runs/tcam_clk/`). The RTL of
aea0c33, the RTL of this tree, also gives the tag tracker's beats the round of their tag and discards a beat behind
the head lane in one cycle, so that past the extra-beat limit no lane is answered with another command's hit and
index and the tracker recovers under load (`runs/tracker_rounds/`). Without domains its netlist meets every clock
with hold on seeds 1, 2 and 4 (tcam_clk 104.70 / 105.12 / 102.98 MHz, core_clk 79.01 to 83.88 MHz) and misses
tcam_clk on seed 3 by 0.2% (99.80 MHz), and the bitstream of seed 1 packs (`runs/release_layout/`). Its four
block seeds (`make pnr-seeds`) were placed and refined, but router1 still had 110,687 to 128,424 of 303,291 arcs
left after about 3,900 s of routing when this work stopped to land, so no block seed of it routed, no check of
`make pnr` ran on them and the release rule was not evaluated. The last block layout that finished routing is
seed 3 of the netlist of 7146935, and the last with all four seeds routed is of the netlist of 6d6975d. The
requirement that the copies sit in separate regions with every clock met is still open. The priority class of release 2.0 is built behind the parameter `PRIORITY_CLASS` and is off in the image.
The status and the known issues below give each figure with its run and commit.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review of the plan with the test that covers each finding in `doc/design_review.rst`. The hand-off notes are the
pin and bank plan (`doc/pin_bank_plan.rst`), the clock and reset plan (`doc/clock_reset_plan.rst`), the floorplan (`doc/floorplan.rst`) and the
utilisation by unit (`doc/utilisation.rst`).

## Test command

```
make ci
```

`.ci/run` installs what it needs and calls it. `make ci` starts seven chains of checks at once
(`flow/run_checks.sh`), longest first and all but the first at nice 5, so that synthesis keeps a core of its own,
and each chain runs its checks in order: whole-design synthesis with Yosys (with the check that every triplicated
unit keeps three distinct copies), nextpnr packing for the device (with every pin, I/O standard and clock constraint
of the packed design checked against the pin and bank plan and the clock plan), the clock-crossing check of the
synthesized netlist, the unit boundary check and the planted-fault check, whose copies reuse that netlist where
their fault leaves synthesis unchanged; the C++ model tests, then the short top-level testbench against the
reference model (`tests/cases/tb_short.list`); the TCAM side unit testbenches; the top-level tests of the priority
class (`tests/cases/tb_priority.list`); the allocator's (`core-test-ci`), then the packer's testbenches; the links',
the register port's and the self-test of the domain refinement on a small triplicated case; and the LPF against its
generator, Verilator lint of the whole RTL, the common library testbench and the self-tests of the pack, crossing,
voted-path, hold, release rule, known-miss rule, output register and unit boundary checks, then the self-test of the
start value check and the check itself (`make init-check`: every flip-flop of the design as synthesis elaborates it
has a reset or a start value, and every RAM a start value). Each unit suite builds and runs its testbenches and
planted faults side by side within its check. A failed check fails the rest of its chain, and a check that passes
against a list of known failures names them under its verdict. A listed miss of the top-level suites names the
failure lines it excuses (`tests/cases/tb_known_misses.list`), so any other failure of the same test fails the run.
The run closes with its wall time and a line `N passed, N failed`. Each top-level test runs from its own initial
block, so the testbench builds at -O1 in about two minutes.

Runs that take too long for CI are made by `make full`. The top-level tests of 400 us or more simulated run in
`make tb-full`: those of the short suite from `tests/cases/tb_long.list` (all but `rx_reset`, which stays with the
reset tests of CI) and those of the priority class at the end of `tests/cases/tb_priority_full.list`. The Icarus
runs of the allocator, packer, TCAM side FIFO and link receiver testbenches take three to ten minutes each and run
in `make unit-full`, while the Verilator runs of the same testbenches, the shorter Icarus runs and every planted
testbench fault that CI ran before stay in CI.

Targets run outside CI:

| target | what it does |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on the blocks sized to the units (static placer with the block regions, `flow/domain_legalise.py`, the refinement against wire length and routing demand `flow/domain_refine.py`, router1), then the domain check with its self-test, placement picture, voted paths, routed crossings, output skew and the timing summary with hold; fails unless all pass, and writes `verdict.txt` naming each check with its result and the routed design it judged. `PNR_METHOD=domains` skips the refinement, `PNR_METHOD=anchor` fixes the voted registers at the block corners first, `PNR_METHOD=unzoned` places without domains, `KT_DOMAIN_LAYOUT=checker` gives the earlier checkerboard, `PNR_METHOD=load PNR_PLACEMENT=file` refines and routes a placement written by `flow/placement_dump.py` |
| `make domain-fill` | fill of every domain on the packed netlist against the 65% rule; `python3 flow/domains.py --placed RUN/routed.json` adds the window fill over each big unit |
| `make clock-exposure RUN=dir` | clock network configuration bits whose upset stops two copies of a unit, per clock (`flow/clock_exposure.py`) |
| `make pnr-seeds` | seeds 1 to 4 side by side and one table of all four; a seed counts for the release only when every check of `make pnr` passed on it (`flow/timing_summary.py --seeds` reads each verdict file) |
| `make bit SEED=n` | bitstream of that run (never committed) |
| `make synth SED_BLOCK=1` | the variant of the netlist with the ECP5 soft error detection block, which nextpnr 0.11.1 packs and places but cannot write into a bitstream |
| `make cdc-routed RUN=dir`, `make voted-paths RUN=dir` | routed delay of every clock crossing against its bound, worst voted path of every triplicated unit |
| `make unit-usage` | cells of the synthesized netlist by unit against the requirements' estimate, then the voted bits, LUT sites and flip-flops of every copy and shared logic of each triplicated unit (`flow/unit_usage.py`); `UNIT_USAGE_BEFORE=netlist` prints an earlier netlist's copies beside them |
| `make model` | Murphi models of the request lifecycle and the context table pipeline (needs rumur from Debian, `apt-get install rumur`, and fails without it; `MODEL_THREADS=n`) |
| `make tb-full` | full-length Verilator runs at the reference load (500 us), the upset campaign, the top-level sweep tests and the short-suite and priority tests of 400 us or more simulated |
| `make upsets-planted` | top-level testbench built from a copy of the RTL with the vote or correction of one register per protected class taken out; fails unless every run of `tests/cases/upsets_planted.list` fails |
| `make tb-icarus`, `make tb-netlist`, `make tb-coverage` | four-state run, netlist smoke test, line coverage of the short suite with `tests/cases/tb_long.list` |
| `make unit-full` | Icarus runs of the allocator and packer testbenches with and without the priority class, of the TCAM side FIFO testbench and of the link receiver testbench on both frame targets, kept out of CI for their length |
| `make full` | `tb-icarus`, `tb-netlist`, `tb-coverage`, `unit-full` and `tb-full` on seeds 1 and 2 (`TB_FULL_SEEDS`), every step run and the failed ones named |
| `make release` | CI, `pnr-seeds`, the bitstream of the committed seed, `full` and the Murphi models, from the committed files; every step runs and the failed ones are named |
| `make packer-model` | packer model at the reference load |
| `make core-test` | allocator suite with its Icarus runs and its planted testbench faults (`core-selftest`), both kept out of CI |
| `FAULT=name TEST=name make -f mk/tb.mk tb-plant` | one top-level test on its own build with a planted allocator fault, which it must fail |
| `make -f mk/link.mk link-ooc` | link units out of context with their zones, seeds side by side |
| `make -f mk/core.mk -k -j3 core-timing-seeds`, `make -f mk/tcam.mk tcam-tracker-timing` | request core and tag tracker out of context on the device's domain checkerboard (static placer with the domain regions, `flow/domain_legalise.py`, then the domain check with its self-test), seeds 1 to 3 side by side; `CORE_PLACER=heap` and `TCAM_PLACER=heap` place with HeAP |
| `make -f mk/core.mk core-timing-alloc` | the triplicated allocator alone out of context, without domains |
| `make -f mk/core.mk -k core-timing-seeds-unzoned`, `make -f mk/tcam.mk tcam-tracker-timing-unzoned`, `make -f mk/packer.mk packer-timing` | the request core, the tag tracker and the packer out of context without domains, seeds 1 to 3, the reference for changes to them |
| `make tb-priority` | top-level testbench built with `PRIORITY_CLASS` = 1 and the priority tests of `tests/cases/tb_priority.list` (in CI, the longer ones in `make tb-full`); `make -f mk/tb.mk tb-priority-plant` runs the planted faults of the class, `make -f mk/packer.mk packer-selftest-prio` those of the packer suite, `make synth PRIORITY_CLASS=1` synthesizes with the class |
| `make boundary-check` | combinational paths into the copies of a triplicated unit from another unit (`flow/boundary_check.py`, in CI against `tests/cases/boundary/known_violations.list`; `BOUNDARY_KNOWN=` checks without the list) |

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

The RTL of 6d6975d cuts the copies of the packer, both allocators and the tag tracker to control state, holds the
data words they used to carry three times once with SECDED in each unit's wrapper, and wires every transfer
between triplicated units from a register of each source copy to a vote inside each sink copy. The short suite,
the full-length runs, the upset campaigns (now with every word held once) and the unit suites pass as on e82b3af,
with the same figures at the reference load, and the design falls from 63,967 to 59,504 LUT4. On its netlist the
blocks sized to the units route at full size once the legalised placement is refined against routing demand
(`make pnr`, whose default is now `PNR_METHOD=spread`): all four seeds routed in 5,067 to 7,049 s, where no seed
of the plain legaliser routed (about 114,000 of 280,000 arcs left after 5,400 s). The committed seed of `make pnr`
is seed 1. The priority class (header bit 29) is built in the RTL, the models and the tests behind `PRIORITY_CLASS`,
which the image keeps at 0; with 0 the packer, allocator and parser are proved equivalent to 6d6975d, though
synthesis maps the whole design to 59,783 LUT4 instead of 59,504, so the place and route figures below are of the
6d6975d netlist, except the rows of the mended netlist. The RTL of this tree is that of aea0c33, the tag tracker's
rounds merged with the registered tcam_clk paths; later commits change the tests, the documents and the run records,
and revert one RTL change (9d06b49). Rows of earlier RTL name it. Every figure
names the run and the commit it comes from; figures of e82b3af stand where the run was not repeated.

| item | state | source |
|---|---|---|
| Tag tracker past the extra-beat limit | beats carry the round of their tag and a beat behind the head lane leaves in one cycle beside the lane's own action; `extra_beats_past_limit` (port saturated, 128 duplicated beats in the free bus cycles, 100 us of the same load and 20 us after an idle spell, every search lane judged against its own key's answer) gave 2,715 lanes OK with another command's answer and 5,239 TIMEOUT on a2a0fba, and 0 and 0 on seeds 1 and 2 with 128 copies and seed 1 with 400, RSP_LATE equal to the copies | `build/tb/vtop/tb_top +test=extra_beats_past_limit` on 772765b and a2a0fba, `runs/tracker_rounds/`; in the short suite |
| Defect mends | twelve mends with a test each that failed before: `bad_crc_run`, `commit_before_stop`, `cut_by_loss` and `tb_req_core`, `epoch_one_loss`, `epoch_many_losses` and `tb_tcam_unit`, `lost_beats_at_rate`, `timeout_hold_release`, `lost_beats_long`, `tcam_release_gap`, `response_fields`, `one_lane_small_limit`, `one_lane_both_long` at `ADMIT_LIMIT` 1 and 2 and `tb_packer`, `status_without_clock`, `power_up_scrub`, the crossing check's planted case `aset`, `release-rule-selftest`, `tb-runner-selftest` and `init-selftest`; `one_lane_both_long` at `ADMIT_LIMIT` 1 / 2 gives 1,386 / 1,532 ns (5,306 / 7,887 before the mends), `lost_beats_long` 0 beats discarded (269 lanes lost before the overflow queue) | `runs/defects/`, branch commits ad55acd and b926854 |
| Start values | `make init-check` (in CI): every one of 5,067 flip-flop cells of the design as synthesis elaborates it has a reset (2,964) or a start value (2,103), and every one of 93 RAMs a start value; on d9335fe it listed 38 registers and 44 RAMs without one | `make init-check` on 7146935, `make init-selftest` |
| Synthesis of the mended RTL | 63,930 LUT4, 4,245 CCU2C, 38,844 FF, 116 DP16KD (two for the tag tracker's beat overflow queue), 439 DPR16X4; 11 triplicated units with three distinct copies; LUT sites per copy: tracker 2,842 to 2,843 (2,588 to 2,595 on 974d4f5, before its rounds), packer 2,647, allocators 2,185; 63,304 LUT4 and 38,577 FF on 974d4f5 | `make synth`, `flow/unit_usage.py --copies` on aea0c33; `doc/utilisation.rst` |
| Place and route of the mended netlist on the blocks | `make pnr-seeds` on aea0c33: all four seeds placed and refined (placer estimates core_clk 54.59 to 61.24 MHz, tcam_clk 52.14 to 55.24), router1 had 110,687 to 128,424 of 303,291 arcs left after about 3,900 s when the runs were stopped, so no seed routed (`runs/release_layout/`). `make pnr-seeds` on 8dc0384: all four seeds placed, legalised and refined, placer estimates core_clk 54.35 to 58.64 MHz and tcam_clk 57.71 to 64.55; router1 had 82,139 to 110,697 of about 295,500 arcs left after about 9,220 s, when the runs were stopped, so no seed routed, no check of `make pnr` ran and the release rule was not evaluated. On 7146935 seed 3 had routed (core_clk 63.48, tcam_clk 67.24, six voted paths and one routed crossing over, domain check and hold passing) and seeds 1, 2 and 4 had not | `runs/recovery/`, `runs/defects/` |
| Place and route without domains, release netlist | aea0c33, seeds 1 / 2 / 3 / 4: core_clk 83.88 / 79.01 / 81.45 / 79.47 MHz of 75, tcam_clk **104.70 / 105.12** / 99.80 / **102.98** of 100, receive A 148.88 / 153.78 / 146.82 / 157.63 and B 158.00 / 154.08 / 158.88 / 147.65, transmit A 129.52 / 127.23 / 125.33 / 134.50 and B 136.93 / 142.92 / 133.80 / 133.00 of 125; every seed has hold met, every voted path within its period and 165 of 165 routed crossings met; seeds 1, 2 and 4 pass every check of `make pnr` but the domain check, which fails on this method as it must; seed 3 misses tcam_clk by 0.02 ns; the bitstream of seed 1 packs (`make bit PNR_METHOD=unzoned SEED=1`, not committed) | `make pnr PNR_METHOD=unzoned SEED=n` on aea0c33, `runs/release_layout/` |
| Place and route without domains, tcam_clk paths registered | 6b62cc8, seeds 1 / 2 / 3 / 4: core_clk 80.00 / 81.29 / 79.60 / 83.86 MHz of 75, tcam_clk **107.83 / 107.99 / 103.89 / 107.87** of 100, receive A 156.64 / 149.70 / 161.42 / 147.47 and B 163.67 / 160.08 / 140.79 / 137.74, transmit A 132.33 / 138.95 / 136.09 / 145.01 and B 137.12 / 130.65 / 135.56 / 143.20 of 125; every seed has nextpnr exit 0, hold met, every voted path within its period and 165 of 165 routed crossings met; the domain check fails on this method as it must | `make pnr PNR_METHOD=unzoned SEED=n` on 6b62cc8, `runs/tcam_clk/` |
| Place and route without domains, mended netlist | 974d4f5, seeds 1 / 2 / 3 / 4: core_clk 77.39 / 78.86 / 81.53 / 78.68 MHz of 75, tcam_clk **80.69 / 93.83 / 98.75 / 92.66** of 100, receive A 152.98 / 143.39 / 147.67 / 155.71 and B 153.66 / 154.66 / 137.23 / 146.05, transmit A 135.01 / 140.10 / 129.27 / 141.18 and B 136.80 / 132.31 / 145.86 / 143.35 of 125; every seed has hold met, every voted path within its period and 165 of 165 routed crossings met. On 8dc0384 core_clk 74.53 / 69.63 / 73.29 / 73.65 and tcam_clk 95.53 / 94.21 / 96.09 / 91.17, with transmit misses on seeds 1, 2 and 4 and receive B on seed 2 | `make pnr PNR_METHOD=unzoned SEED=n` on 974d4f5 and 8dc0384, `runs/closure/`, `runs/recovery/` |
| Synthesis | 59,504 LUT4, 3,567 CCU2C, 35,795 FF, 114 DP16KD, 431 DPR16X4, no multiplier, 11 triplicated units with three distinct copies each (e82b3af: 63,967 LUT4, 3,540 CCU2C, 37,828 FF, 489 DPR16X4) | `make synth` on 6d6975d |
| Copies of the big units | voted state bits per copy 444 (allocator, 626 before), 150 (packer, 150) and 293 (tracker, 331), plus 24 and 68 input bits voted in each allocator and packer copy; LUT sites per copy 2,184 / 2,423 / 1,953 (2,765 / 3,369 / 2,314 before), flip-flops 699 / 1,062 / 737 (878 / 1,331 / 1,406) | `make unit-usage UNIT_USAGE_BEFORE=<e82b3af netlist>` on 6d6975d, `doc/utilisation.rst` |
| Unit boundaries | 5 unit pairs and 114 copy input bits with a combinational path into another unit's copies, against 19 pairs and 717 bits on e82b3af; CI passes against that list | `make boundary-check BOUNDARY_KNOWN=` on 6d6975d |
| Short top-level suite against the C++ reference model | 70 passed, 0 failed, 1 known miss (`burst_at_limit`, naming its failure line), seed 1, 71 runs; the 15 runs of 400 us or more simulated are in `tests/cases/tb_long.list` with the full-length runs, and passed in the short suite on 298d75d (85 passed, 1 known miss, 86 runs) | CI run of 974d4f5 (also `make -f mk/tb.mk tb-short` on f1568b1); `make -f mk/tb.mk tb-short` on 298d75d |
| CI (`make ci` from a clean clone, `.ci/run` with an empty HOME) | landing CI of a2a0fba: passed in 1,250 s; `make ci` of 2234be7 (RTL of aea0c33, both extra-beat tests): 28 passed, 0 failed, 843 s wall beside four block place-and-route runs; of c8211e7: 28 passed, 810 s (synthesis 483 s, short suite 766 s, priority suite 448 s) | CI record of a2a0fba; `make ci` on 2234be7 and c8211e7 |
| Full-length runs on the release RTL, seeds 1 and 2 | seed 1: 12.23 / 12.11 M results/s on links A / B, worst key wait 728 ns from admission (1,125 ns from the pins), in-device time at most 1,505 / 1,603 ns, BUSY 2 + 2 of 12,308; seed 2: 12.23 / 11.83 M/s, 748 ns (1,122 ns), 1,520 / 1,554 ns, BUSY 7 + 6 of 12,162; 24 of 25 full-length and long tests pass on each seed (the upset campaigns, sweeps, `epoch_many_losses` and the reset tests among them), and only the no-BUSY check of `full_reference` fails; of the priority class 2 of 3 pass, and `prio_reference_load_full` fails only its no-BUSY check (normal BUSY 12 + 16 and 25 + 20, priority wait at most 458 / 471 ns) | `make -f mk/tb.mk tb-full SEED=1` and `SEED=2` on a966b7c (RTL of aea0c33) |
| Full-length run at the reference load, 500 us, seeds 1 and 2 | seed 1: 12.23 / 12.11 M results/s on links A / B, worst key wait 735 ns from admission (1,025 ns from the pins), in-device time at most 1,463 / 1,452 ns, BUSY 4 + 2 of 12,308; seed 2: 12.23 / 11.83 M/s, 751 ns (1,136 ns), 1,568 / 1,518 ns, BUSY 6 + 7 of 12,162. Every other full-length test passes on both seeds (9 of 10, now with `epoch_many_losses`: 521 / 489 s); only the no-BUSY check fails | `make tb-full SEED=1` and `SEED=2` on 4fd630b (RTL of 8dc0384), the same figures as on 7146935; the priority part is in the priority rows |
| Words held once, upset campaign | `word_upsets_full`: 3,072 upsets on each seed into every store slot and code register of the packer, the allocators and the tracker, in data and check bits, just after the write and just before the read, all corrected with results unchanged and the packer's corrected count moving by exactly the commands that loaded a corrected word; `word_upsets_flush_full` upsets every live packer head word as a link goes down; `voted_upsets_full` draws from the words too (5,400 upsets). Three planted decoders that pass stored data through (tracker lane store, packer window slot, allocator head slot) are caught, 12 of 12 planted runs failing | `tb-full` on 6d6975d (testbench of 72773a9): packer corrected count 1,054 / 1,026 on seeds 1 / 2, head words 114 / 121 upset in 12 link losses; `make upsets-planted` on 0a401fa |
| Upset campaigns of the earlier classes | `upsets_full` and `voted_upsets_full` (voted registers, synchronizers and FIFO entries over nine classes, each masked within its bound) pass on seeds 1 and 2 | as above; nine planted faults, one per class, caught on f951c1b (`runs/upsets/`) |
| Sweep of stranded contexts and slots, top level | `sweep_context`, `sweep_context_word`, `sweep_slot` and `sweep_live` pass on seeds 1 and 2 (stranded context released 626.1 us after the upset against a bound of 876.8 us at `SCRUB_INTERVAL` 7, seed 1 of 8c676d4); planted faults `no_age_mark` and `no_sweep` caught on f951c1b | `tb-full` on 6d6975d (testbench of 72773a9), `runs/sweep_top/` |
| Long unit runs (`make unit-full`) | request core Icarus 6,058 and 6,089 (priority) passed after d67111b; packer Icarus 490,226 and 507,125, TCAM small FIFO 4,364, link 2,171 and 4,304 passed | `make unit-full` on a966b7c, `make -f mk/core.mk core-test-icarus-full` on d67111b |
| Unit suites | allocator 5,952 / 5,927 / 5,952 passed (Verilator, late, Icarus) and 13 planted faults caught; packer 474,980 passed and its planted faults caught; TCAM unit 83,746 passed; link 4,290 + 2,136 + 2,367 + 9 passed; register port 580 passed | each unit's branch before the merge (960f873, 28f341f, c4e817b, 8f089ef, dcf0fd1); in CI on 974d4f5 (TCAM unit 82,008, register port 589) |
| Murphi models | 21 passed, 0 failed | `make model` on 4fd630b (RTL of 8dc0384); 17 on 8c676d4 before the priority models (`runs/model/`) |
| Soft error detection | `SEDGA` with its error flag in `ALARM` bit 3 and `CONFIG_CHECK`, a behavioural model and the `config_check` test (planted fault `no_sed_alarm` caught); the image is built without it (`SED_BLOCK=0`) because nextpnr 0.11.1 stops its bitstream writer at the cell | `make synth SED_BLOCK=1`, `make pack`, short suite on e24ee0a (`runs/config_check/`) |
| Alarm compare after a short reset | the four-state run with two short device resets (15 and 28 ns) under standing mismatch counts, `reset_alarm` and `reset_runt` pass; before the fix the four-state run failed 7 checks | `make -f mk/tb.mk tb-icarus` and the short suite on e24ee0a |
| Four-state Icarus run | 1 passed, 0 failed (32 checks) | `make -f mk/tb.mk tb-icarus` on a966b7c (RTL of aea0c33) |
| Netlist smoke test | `netlist_smoke` passes on the synthesized netlist (22 checks) | `make -f mk/tb.mk tb-netlist` on aea0c33 |
| Line coverage of the RTL by the short and long suites | 91.0% (3,275 of 3,599 lines with coverage points fully covered, 181 partly), target 90%, from the 88 runs of `tests/cases/tb_short.list` and `tests/cases/tb_long.list` (86 passed, 2 known misses); on 4fd630b 91.1% from 85 of the short suite's runs, merged by hand after `scrub_period` timed out | `make -f mk/tb.mk tb-coverage` on a966b7c (RTL of aea0c33); `runs/coverage/` for the method |
| Out of context without domains, restructured RTL | tag tracker 139.57 / 138.68 / 137.10 MHz against 133 (124.13 / 118.18 / 125.68 before); request core core_clk 98.18 / 98.51 / 100.44 MHz against 100 (99.75 / 94.65 / 95.16) and its tcam_clk 140.75 / 138.35 / 130.67 against 133; allocator alone 99.73 / 103.08 / 100.30 MHz; packer 92.33 / 75.59 / 96.46 MHz against 100 (90.48 / 86.98 / 91.31); TCAM unit 95.98 / 99.01 / 104.10 MHz against 133 (88.98 / 95.49 / 90.29) | seeds 1 / 2 / 3 of `tcam-tracker-timing-unzoned` (c16a01a), `core-timing-seeds-unzoned` and `core-timing-alloc` (960f873), `packer-timing` (28f341f), `tcam-unit-timing` (9516c74); `runs/tcam_ooc/`, `runs/core_ooc/`, `runs/packer_ooc/` |
| Out of context on the blocks sized to the units, RTL of e82b3af | request core core_clk 87.96 / 87.52 MHz against 100 (63.90 to 66.57 on the checkerboard), tcam_clk 130.45 / 138.24 against 133 (seeds 1 / 2); tag tracker 128.92 / 128.42 / 122.85 MHz against 133 (87.04 to 94.98 on the checkerboard); packer 107.55 / 110.88 / 109.84 MHz against 100 (met); every copy in its own block | `core-timing-seeds`, `tcam-tracker-timing`, `packer-ooc-blocks` on 72093a4 and 4fb6a8e (`runs/blocks/`) |
| Place and route on the blocks sized to the units, restructured netlist | `make pnr PNR_METHOD=spread` seeds 1 / 2 / 3 / 4 route (5,067 / 7,049 / 5,798 / 5,402 s) with the domain check and its self-tests passing and hold met; core_clk 61.12 / 55.74 / 57.07 / 43.58 MHz of 75, tcam_clk 79.11 / 80.74 / 82.86 / 81.85 of 100, receive A 65.91 / 67.25 / 51.27 / 69.08 and B 78.58 / 60.05 / 68.92 / 70.02 of 125, transmit A 130.60 / 132.33 / 127.71 / 137.76 and B 122.46 / 124.32 / 114.35 / 121.76 of 125; routed crossings within bound 165 / 110 / 110 / 165 of 165; the bitstream of seed 1 packs (not committed). Without the refinement (`PNR_METHOD=domains`) seeds 1 and 2 left 113,744 and 117,038 of 280,000 arcs after about 5,360 s, and with the voted registers fixed at the corners (`PNR_METHOD=anchor`) routing was slower still | `make pnr` on dff8015 (netlist of 6d6975d), `runs/blocks/` |
| Place and route on the blocks sized to the units, netlist of e82b3af | seeds 1 to 4: router1 left 230,473 and 231,659 of about 303,000 arcs after 4,385 and 7,054 s on seeds 1 and 2, and seeds 3 and 4 (with the refinement) gained about 20,000 arcs more; none routed | `make pnr-seeds` on 72093a4 and a57e254, `runs/blocks/` |
| Out of context on the blocks, restructured RTL | request core core_clk 92.70 / 95.11 / 92.00 MHz against 100 and tcam_clk 137.16 / 140.73 / 143.70 against 133 (routed in 160 s on seed 1, against 3,641 s on e82b3af); tag tracker 120.71 / 119.85 / 120.26 MHz against 133; packer 104.74 / 104.28 / 104.77 MHz against 100 (met); every copy in its own block | `core-timing-seed-N`, `tcam-tracker-timing`, `packer-ooc-blocks` on 75c3666 (`runs/blocks/`) |
| Place and route without domains, restructured RTL | seeds 1 / 2: core_clk 83.07 / 80.91 MHz of 75, tcam_clk **93.47** / 103.64 of 100, receive A 149.90 / 148.99 and B 134.08 / 151.06, transmit A 130.99 / 135.46 and B 140.13 / 128.42 of 125, hold 0, every voted path within its period and 165 of 165 routed crossings met on both; 71,786 of 83,640 `TRELLIS_COMB` placed (85.8%); seed 2 meets every clock and its bitstream packs (`make bit`, not committed); seed 1 misses tcam_clk inside the command builder (`runs/restructure/`) | `make pnr PNR_METHOD=unzoned` on 6d6975d |
| Place and route without domains, RTL of e82b3af | seeds 1 / 2: core_clk 86.70 / 78.76 MHz of 75, tcam_clk 104.85 / 106.84 of 100, receive A 141.26 / 133.85 and B 128.11 / 148.13 of 125, transmit A 140.23 / 132.89 and B 125.71 / 133.99 of 125, hold 0; every voted path within its period and every routed crossing within its bound on both seeds | `make pnr PNR_METHOD=unzoned` on 8c676d4 (same netlist), `runs/full_final/` |
| Place and route on the checkerboard of small blocks, RTL of e82b3af | `make pnr` seeds 1 / 2 / 3 / 4 of 49ddbd7 route with the domain check passing, hold 0 and 165 of 165 crossings met; core_clk 58.61 / 56.55 / 56.31 / 56.79 MHz of 75, tcam_clk 57.01 / 65.53 / 61.64 / 64.03 of 100; the voted loops of both allocators and the tracker over their period. Best variant core_clk 56.72, tcam_clk 73.71 MHz | `runs/domains/` (this layout is now `KT_DOMAIN_LAYOUT=checker`) |
| Packer model at the reference load | 0.074% BUSY over three 20 ms runs with the admission wait (0.107% without), worst wait 807 ns | `runs/packer_busy/`, commit 89459f2 |
| Priority class (`PRIORITY_CLASS` = 1, not in the image) | RTL of the parser, allocators and packer with the reserve of two, the lowered normal limit and cap, two 75-cycle rate tokens and priority-first rounds; with 0 the packer, `ctx_alloc` and `req_parser` are proved equivalent to 75c3666 (yosys `equiv_induct`, run by hand, not a target); unit suites pass with 0 and 1 (packer 510,990 checks, allocator 5,994 with 1); planted faults `reserve_spent` and `no_rate_limit` caught by the packer suite and by the top-level tests | `make ci` on c249fc8 of its branch (23 passed, 0 failed); `make -f mk/packer.mk packer-selftest-prio` |
| Priority class, top-level tests | `make tb-priority` (in CI, 9 tests since two moved to the full-length runs): 9 passed, 0 failed, no known misses on 2132d57 and on 38d7aae; before the move 11 passed on seed 1, and on seed 2 10 passed with `prio_upsets` failing (known issue), both on the RTL of 8dc0384 with the monitor's mend (`runs/prio_budget_count/`); with the class off the short suite gives 62 passed, 1 known miss; `prio_reference_load_full` (on the branch's earlier RTL, de767e9) on seeds 1 and 2: every result correct, priority wait at most 471 / 515 ns against 713, normal keys at most 688 / 715 ns, normal rates 12.1 to 12.3 M/s, but 29 / 39 normal BUSY results and on seed 2 a budget check failure (on the RTL of 7146935: 31 / 35 normal BUSY and the budget check failing on both seeds, 12 / 6 cycles; on 8dc0384 with the monitor's mend 31 / 35 normal BUSY and the budget check passing on both); 4 planted faults caught on the earlier RTL | `make tb-priority` seeds 1 and 2 and `make -f mk/tb.mk tb-priority-plant` on 8dc0384 with the monitor's mend (5 planted faults caught); `make -f mk/tb.mk tb-short` on 5d38462; full-length runs on 6f6e767 and on 8dc0384 with the mend |
| Priority class, models | reference model and DPI take priority searches (227 model checks pass); packer model with 1% priority searches: priority wait 321 ns mean, 503 ns worst, normal 373 / 747 ns, normal BUSY 0.226% at the lowered limit (0.075% at the 1.1 limits) and 0.233% with the priority traffic, priority BUSY 2.35%, almost all for rate tokens; Murphi lifecycle model with priority admission 21 passed, 0 failed | `make -f mk/cppmodel.mk model-test`, `make packer-model` options, `make model` on 3c39d52 (`runs/packer_model/`) |
| Link start-up | `rx_clock_restart`, `tx_clock_restart`, `tx_edge_clock_stop` and `ref_clock_stop` pass against dividers that lose their phase when their clock stops; `tx_edge_clock_stop` fails with planted fault `no_tx_restart` | short suite on 6d6975d, `tb-plant` and `make link-test` on fa7910f |
| Pins, standards and clock constraints of the packed design | 160 pins and 21 clock constraints as the pin and bank plan and the clock plan give them; planted fault 5 (an LPF `IOBUF` line dropped) is caught by the pack check | `make pack` in CI, `make pack-check-selftest`, `make mutants` on 7de3ef5 |
| Hold and output register checks | the timing summary fails on a case with a known hold violation and refuses damaged logs; the output register check fails on each planted register fault | `make hold-selftest`, `make output-selftest` (both in CI) |
| Clock network exposure | per clock, the configuration bits whose upset stops two copies of a unit: core_clk 207 with domains against 192 with the per-unit zones, tcam_clk 197 against 177 | `make clock-exposure` on unzoned placements of 7de3ef5 (`runs/clock_exposure/`); not counted on a routed domain layout |
| Earlier full-size runs | unzoned 7de3ef5 met every clock with hold on seeds 2, 3 and 4 of five; the one routed per-unit zone run is seed 2 of 77e7cdc (core_clk 63.16, tcam_clk 62.71 MHz); the greedy and swap legalisers on the checkerboard did not route | `runs/full_unzoned/`, `runs/full_zoned/`, `runs/domains/` |

## Known issues

- The domain layout misses its clocks, so the requirement that the copies sit in separate regions with every
  clock met is open. On the release netlist of aea0c33 the four block seeds placed and refined, with placer
  estimates of core_clk 54.59 to 61.24 MHz and tcam_clk 52.14 to 55.24 MHz, and router1 had 111,131 to 128,436
  of 303,291 arcs left after about 3,900 s of routing, beside the full-length and coverage runs, when they were
  stopped so that the work could land (`runs/release_layout/`). No block layout of 974d4f5 was made. On the netlist of 8dc0384 no seed routed on the blocks: router1 had 82,139 to 110,697 of about
  295,500 arcs left after about 9,220 s, about half the pace of 7146935's routing on a busier machine, and the
  runs were stopped so that the work could land (`runs/recovery/`). A layout needs the machine to itself for at
  least three hours of routing. On the mended netlist of 7146935 seed 3 routed on the blocks (9,581 s) with the domain check
  passing and hold met, but reaches core_clk 63.48 MHz against 75, tcam_clk 67.24 against 100 and the receive
  clocks 74.83 / 104.34 against 125, with six voted paths over their period and link B's transmit handshake
  crossing 0.364 ns over its bound; seeds 1, 2 and 4 had not routed when this work stopped, so the release rule
  (the committed seed and one other passing every check of `make pnr`) is not met (`runs/defects/`).
  On the blocks sized to the units the restructured netlist routes with the routing-demand
  refinement on all four seeds (domain check passing, hold met), but reaches at best core_clk 61.12 MHz against
  75, tcam_clk 82.86 against 100 and the receive clocks 69.08 / 78.58 against 125 (`runs/blocks/`). Routed clock
  crossings are all within their bounds on seeds 1 and 4 but only 110 of 165 on seeds 2 and 3; those misses were
  not examined. Four
  well-founded methods were run to the end or to a clear verdict on this layout: the plain legaliser (no route on
  e82b3af or on the restructured netlist), the voted registers fixed at their block corners (worse on every
  measure), HeAP's region-clamped solve (out of context only, slower to route and slower), and the refinement
  against routing demand (routes, misses the clocks). The causes seen in the routed seeds are the small
  triplicated units, whose copies could lie anywhere in their domain's four blocks (receive state machine up to
  17.88 ns against 8 ns), the cells of no copy that the copies packed round them draw apart (register port lookup,
  splitter pointer), and the voted loops of the allocators that cross the diagonal of their corner (13.25 to
  14.90 ns against 13.33). Holding the small units to one corner each (`KT_SMALL_CORNERS=1`) raised the receive clocks' placed estimate
  from about 63 to about 120 MHz, but its four seeds route more slowly and still had 51,520 to 71,788 arcs
  left after about 5,500 s when this work stopped. No step after the
  static placer weighs timing. On the earlier checkerboard the netlist of e82b3af reached at best core_clk 58.61
  MHz and tcam_clk 73.71 MHz (`runs/domains/`).
- Five unit pairs still have a combinational path into another unit's copies (`make boundary-check
  BOUNDARY_KNOWN=` on 6d6975d, 114 copy input bits): each allocator into the packer (36 bits, the pack request's
  slot from the allocator's shared decoder and its parity added in `req_core`), the packer into each allocator
  (18 bits, the parities of the answer and of the flush report formed in the top level from the packer copies'
  registers), and the tag tracker back into its own copies through the command builder (6 bits, the issue room
  into the builder's issue event). CI checks the netlist against this list. The response timeout reaches the
  tracker copies from the register port's vote through one `cdc_static` register.
- Without domains the release netlist of aea0c33 misses tcam_clk on seed 3 by 0.02 ns (99.80 MHz): the device
  reset's one synchronizer reaches link A's release FIFO write state through 6.40 ns of route, the cause that
  6b62cc8 mended for the transmitters' result stores. The same voted reset cells in each request core (9d06b49)
  made `pll_c_loss` fail, because cells clocked by tcam_clk cannot take the reset while PLL_C is lost and the clock
  stands, and were reverted; a mend needs the reset's asynchronous assert in the request core. The transmitters'
  cells of 6b62cc8 have the same property, and `pll_c_loss` and the reset tests pass with them. The other seeds'
  worst tcam_clk endpoints are at 9.51 to 9.71 ns (`runs/release_layout/`).
- Without domains the netlist of 6b62cc8 meets tcam_clk on all four seeds, with 0.37 to 0.74 ns to spare. The
  worst groups are the builder's frame counter through the descriptor database FIFO's read enable into its read
  state (seeds 3 and 4, 7.7 ns of route), the transmitter-down synchronizer through the emitter room into the
  splitter's drop count (seed 1) and the splitter's packing (seed 2). On 974d4f5 tcam_clk missed on all four seeds
  (80.69 / 93.83 / 98.75 / 92.66 MHz) in the release FIFO's write loop, the transmitters' tcam-side reset and the
  builder's release room, which 6b62cc8 registers (`runs/tcam_clk/`). core_clk of seed 3 fell from 81.53 to
  79.60 MHz with it. On f1568b1 seed 1 did not place at all (block RAM overlap 17.2% after 3,017 iterations of the
  static placer).
- Without domains the RTL of e82b3af meets every clock, but thinly in places: link B's transmit and receive clocks on
  seed 1 (125.71 and 128.11 MHz of 125) and core_clk on seed 2 (78.76 of 75). A registered packer answer in each
  allocator copy (8693290) gave core_clk more room but added a core cycle to every admission round trip and pushed
  `one_lane_both` to 5,247 ns in the device, so it was taken out; an answer voted inside each allocator copy would
  give the same room without the cycle, and was not built.
  The restructured RTL of 6d6975d without domains meets every clock on seed 2 but misses tcam_clk on seed 1 (93.47 MHz against 104.85 on e82b3af): the path lies inside the command builder, from its issue-room register to the enables of the beat-0 register, with 1.71 ns of logic and 8.99 ns of routing. The builder's logic did not change; the tracker's wrapper, which now holds the data words, makes the TCAM side larger. Only two seeds were run (`runs/restructure/`).
- Not every unit reaches a third above its clock out of context without domains. The tag tracker reaches 129.45 to
  136.84 MHz against 133 on seeds 1 to 6 (4513359; 137.10 to 139.57 on the RTL of c16a01a, after its retire loop
  was retimed), and the allocator alone reaches 99.73 to 103.08 MHz,
  but the request core misses 100 MHz on seeds 1 and 2 (98.18, 98.51) and its tcam_clk misses 133 MHz on seed 3
  (130.67), the packer reaches 75.59 to 96.46 MHz against 100 (its worst paths now start at the per-copy input
  registers, whose bits each feed twelve flip-flops), and the TCAM unit 95.98 to 104.10 MHz against 133 (its
  response buffer block RAM needs its output register). The link receiver (154.92 against 167) comes from the
  runs of an earlier timing round and is not recorded in `runs/`.
- The image is built without the ECP5 soft error detection block (`SED_BLOCK=0`), which the upset model relies on
  for configuration upsets in the clock network and in the shared logic of voted registers. The block, its flag in
  `ALARM` bit 3 and `CONFIG_CHECK`, its model and its test are built, and `make synth SED_BLOCK=1` packs and
  places it (bel `X4/Y94/SEDGA` in a small routed case), but nextpnr 0.11.1's bitstream writer stops at the cell
  (`unsupported cell type`), it has no wire for `SEDCLKOUT`, and `ecppack` writes no SED CRC, so a bitstream with
  the block cannot be made with these tools. In the image the pass count of `CONFIG_CHECK` stays at zero. The
  detection period in the specification (two passes, 487 ms) rests on an assumed read width of one bit per SED
  clock and an assumed SED clock of 62.0 MHz, because no ECP5 document that gives them was found here. The error
  synchronizer and the pass count are single registers.
- `late_beats_after_tag_reuse` is a listed miss of the short suite for two checks. It sends copies of 128 beats
  after the next command with their tag has left the pins and before that command's first beat. The tracker gives
  a beat the round of the last command issued with its tag before the beat was sampled and does not check the
  TCAM latency, so it takes those copies as the newer commands' answers: 122 and 123 lanes OK with another
  command's answer and 132 TIMEOUT on seeds 1 and 2, after which every lane is right again. A check of each beat
  against its command's beat 0 plus `TCAM_LATENCY` would catch them and was not built. No test drives a beat
  across the reuse of its tag, which needs a backlog of about 768 cycles that extra beats alone no longer build,
  so the rounds themselves are exercised only by the unit suites' wider tag map.
- `burst_at_limit` is a listed miss of the short suite for one check. Its second round stops link A's transmit edge
  clock for 1 us with the PLL locked, during the drain of a burst. The transmit clock-alive check of the link manager
  holds the transmitter in reset and reruns the start-up sequence when the clock returns, so link A answers a new
  search afterwards (without the rerun, planted fault `no_tx_restart`, it does not). The 40 link A results that
  drain during the stop are dropped with the transmitter in reset, so the check that every link A request of the
  round is answered fails on seeds 1 and 2; link B's requests and the test's other 32 checks pass and can fail CI.
- BUSY results at the reference load: 2 + 4 of 12,308 and 8 + 9 of 12,162 requests (0.05% and 0.14%) in the 500 us
  runs of seeds 1 and 2 of 8c676d4 (the same as on f951c1b) with the admission wait, and 0.074% in the packer model. Most remaining BUSY go to
  heads that give way because the request behind them was admitted first. Letting a search overtake a waiting one
  cut the model's share to 0.055% but cost about 3,600 LUT4s, so it was taken back.
- The tag tracker's rounds and its one-cycle discard of late beats made its copies larger again (2,388 to 2,400
  LUT4, 225 CCU2C and 976 flip-flops per copy, against 2,225, 176 and 913 on a2a0fba).
  Out of context without domains it reaches 136.41 / 131.22 / 136.84 / 134.03 / 135.92 / 129.45 MHz against 133 on
  seeds 1 to 6 (mean 134.0), against 134.68 / 134.37 / 131.11 / 137.74 / 133.53 / 131.41 (mean 133.8) on a2a0fba
  with the same tools (`make -f mk/tcam.mk tcam-tracker-timing-unzoned TCAM_TRACKER_SEEDS="1 2 3 4 5 6"` on
  4513359, `runs/tracker_rounds/`). Seeds 2 and 6 miss 133 MHz, on the shared lane word's decoder and on the beat
  pop into the overflow queue read, with about 6 ns of route in 7.6 ns. The 137.10 to 139.57 MHz of c16a01a were
  not reached by a2a0fba either on these tools. The link receiver out of context reaches 150.13 /
  153.56 / 145.58 MHz against 167 on d9335fe and 161.21 / 140.96 / 140.57 with the merged FIFO room flag of
  2640514; with a register-only FIFO stand-in the link logic reaches 167.42 to 179.44 MHz, so what remains is the
  packet FIFO's write state loop (`runs/link_ooc/`).
- The packer out of context on the blocks reaches 96.02 / 97.92 / 96.29 MHz against 100 on 8dc0384 (79.61 /
  77.98 / 83.79 on 7146935, 105.69 to 107.30 before its direct answer), with the next threshold formed for every
  place the pending request can come from and the room compared with every need before the input vote. Its worst
  path still runs from the round's slack register through the two carry chains of the room sum and the answer
  into the threshold select (`make -f mk/packer.mk packer-ooc-blocks`, `runs/recovery/`).
- A search cut by a link loss was answered BAD_REQUEST when its header was taken in the flush cycle; the unit test
  of the request core shows it and its mend (`tb_req_core`), but the top-level `cut_by_loss` runs did not reproduce
  it at any of the enable write times tried (34.8 to 87.6 ns after the search's end). `epoch_many_losses` (eight
  relocks, about 1.4 ms simulated, 568 s) runs with the full-length tests, not in CI.
- FLUSH results after a link loss have a thin margin: the worst left 2,880 ns after its request's end against 3 us
  (`flush_timing`, seed 1 of 9258f4c). A flush queue in each allocator brought it to about 1.7 us but cost about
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
  The decoders of the allocator's head words and of the packer's window words are shared by the three copies,
  so a configuration upset in them reaches all three.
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
  The campaign of the words held once reads most time store words only while their lane waits at the head, so
  most upsets placed there just after the write are overwritten unread; packer head words are reached only
  through the flush tests. The single registers `ks_addr_q`, `dw_slot_q`, `desc_q` and `ks_wdata_q` of
  `req_core`, which predate the restructure, are not injected. The corrected and uncorrectable counts of the
  packer's entry store are not on the register port, and the tracker and the allocators count no corrected word.
- nextpnr gives every arc of the global clock network 0 ns and writes no clock-to-output or pad arc for I/O logic,
  so neither the hold check nor `flow/output_skew.py` sees clock-tree or output skew; the output skew stays an
  assumed figure in the TCAM port budget.
- nextpnr 0.11.1's static placer legalises the block RAMs only once their overlap falls below 15%; on some seeds it
  stays above for thousands of iterations, and `flow/pnr_watch.sh` stops such a run after 3,000 iterations.
- `SCRUB_INTERVAL` = 0 turns every scrubber and the sweep off; it is meant for tests and breaks the 10 ms scrub
  period.
- The packer keeps the 11 fields of each entry that its decisions read (link, segment count, pair and write
  flags, time stamp) in every copy without voting them every cycle, so a second upset in the same field of
  another copy before the entry is rewritten is not masked. The tracker copies keep about 190 bits of per-cycle
  data registers (head code words and corrected words) covered by the output vote alone. The stores of the words
  held once have no scrubber: a word lives from its request's arrival to its use, and two upsets in one word in
  that time give that request a wrong slot, context or lane word, which the decoder flags.
- The 40 TCAM response inputs are LVCMOS25 in 2.5 V banks; the hand-off requires level translators on those lines
  (delay assumed 1.0 to 2.8 ns).
- The citation of the ECP5 high-speed I/O note names the note and describes its generic DDR X2 synchronization
  section; the section heading could not be read here, and the DELAYF conventions and 25 ps step are assumed. Both
  are exercised only against the behavioural models in `sim/ecp5/`.
- The reference model takes the writes lost around one receiver loss as one run per link, so two separate outages
  on one link that each lose a write are not modelled.
- The priority class is built but not in the image (`PRIORITY_CLASS` = 0), because the layout of release 1.1 is
  not closed. It grows the packer by 16.9% and allocators A and B by 10.6% and 11.7% of their LUT sites (`make
  unit-usage` with `PRIORITY_CLASS` = 0 and 1 on c249fc8), over the tenth that the plan allows; the packer's growth
  is in the shared entry store and window substitution (about 433 sites) and in voting the 47 priority bits in
  each copy. The normal cap of 14 counts pending priority entries too, which the lifecycle model shows can let a
  priority admission take a normal request's place; only the entry directly behind a waiting head asks past it;
  and a priority round carries no normal keys when the oldest normal entry is part issued. On seed 2, `prio_upsets`
  finds the packer copies still disagreeing five core cycles after an upset of a priority flag (results stay
  correct). At the lowered normal limit the full-length priority run gives 29 and 39 normal BUSY results on seeds
  1 and 2 (31 and 35 on 8dc0384). The out-of-context packer with the class reaches 80.17 to
  86.65 MHz against 100 (unzoned, 67.71 to 80.14 with 0, whose netlist maps differently from main's). No priority
  closure run was made. TCAM_LATENCY is kept for software and the testbench; the device does not use it.
- The planted-fault draw almost never picks a flow setting outside the LPF; fault 5 (an LPF `IOBUF` line dropped)
  is caught by the pack check, and the planted-fault chain of CI takes about 8 minutes.
- The release rule is not evaluated on the release netlist, because none of its block seeds routed (known issue
  above). Its reference layout without domains closes on the committed seed 1 and on seeds 2 and 4, and the
  bitstream of unzoned seed 1 packs, but that layout fails the domain check by its method. The bitstream of block
  seed 1 of 6d6975d packs, but the routed interface figures of a domain seed are not in the interface budgets (they give the
  unzoned seeds of 8c676d4). The clock network exposure count fails on the routed block seed 1: the routed taps of
  link A's receive clock (rows 58, 82, 85) disagree with the reach model (rows 50, 86), and the model was not
  corrected.
- The first CI dry run of the merged tree failed its planted-fault chain: with about 30 processes on the 15-core
  machine the pack of the unmutated design took longer than the chain's 1,200 s time-out. The second dry run, of
  2f23c55, passed with 23 of 23 checks in 1,390 s.
- The command builder's current command (`cur`) and the slot fields of its read pipeline are single registers. An
  upset in a slot or link field reads another slot's key and descriptor and, on a request's last lane, releases
  that slot to its allocator while it may still be in use, which the allocator does not check (specification,
  unprotected registers). The builder's frame counter `f`, `writes_open`, `entry_pending` and `send_next` are
  single registers too, though they outlive the item passing through. Neither was changed.
- The result crossing FIFO's registered pointer compare costs its first word after an idle spell one transmit
  cycle, so the latency budget's total is 2,998 ns against the 3 us bound, 2 ns to spare (10 ns before).
  `tb_common` does not build a FIFO with `COMPARE_STAGE` or with `WRITE_FREEZE` = 0; the link suites and the
  top-level tests exercise them in the result, immediate, retire and release FIFOs.
- The planted upset runs (`make upsets-planted`) and the Murphi models were not run on the RTL of aea0c33; their
  rows give 0a401fa and 4fd630b. The models did not change. The full-length runs, the four-state run, the netlist
  smoke test and the long unit runs were made on it. The Icarus run of the request core's suite (in `make
  unit-full`) failed 9 checks on a2a0fba and on aea0c33 until its damage tasks waited for the staged FIFOs' RAM
  write (d67111b): every planted retire and release word damage had been overwritten since the FIFOs were staged.
- CI misses its aim of twenty minutes by a little. The landing CI of a2a0fba took 1,250 s, 50 s over, and that of
  8b53c45 1,283 s; `make ci` of c8211e7 took 810 s on this machine. The landing runs include the package
  installs. The short suite spends most of each test's 200 us in bring-up (profile writes over the serial port and
  link lock), and it gained two tests of about 400 and 310 us. The CI run of 974d4f5 on a machine loaded by four place-and-route runs took
  1,517 s. The runs moved out of CI for time run in `make tb-full` (`tests/cases/tb_long.list`, two priority tests) and
  `make unit-full` (the long Icarus runs of the allocator, packer, TCAM and link suites), which `make full` calls.
- `rtl/core/packer_credit.sv` is listed in `rtl/files.f` but never instantiated.
- Verilator 5.046 with `--coverage-line` computes the word offset of a select of a word wider than 64 bits before
  a function call in its index, from that call's previous result (`tests/cases/coverage_select/`). The command
  builder now forms its index in a signal first, and `tb-coverage` checks that form, but nothing finds the same
  pattern if it is written elsewhere; it shows as failing tests in the coverage build (`runs/coverage/`).
- The alarm compare now sets `ALARM` bits 0 and 1 only when a count changes to a value other than zero. Before,
  any change counted, and short device resets (rst_n low for 2, 15 or 28 ns) with mismatch counts standing set
  `ALARM` bit 1 falsely in the four-state run and in `reset_alarm` (seeds 1 to 3): the packer's counts clear a
  cycle late, and a second false event 4 to 6 core cycles after the reset matches the TCAM side's snapshot, so a
  longer hold in reset would not have been enough. The compare now takes 476 `TRELLIS_COMB` sites more (76,978 of
  83,640 packed, 92.0%, against 76,502 before it); a compare for a rising count took 1,011 more and was not kept.
  An upset that changes a count to zero now raises no alarm.
- In that first form of `reset_alarm` (seed 1, before the fix), a 2 ns rst_n pulse with no clock edge inside it made
  both transmitters send their last five or six results twice more about 2 us after the reset, which the reference
  model flagged as OK results with no request outstanding. Seeds 2 and 3 of that form and `reset_runt` (the 2 ns
  pulse at six phases, seed 1) did not repeat it. It depends on the reset's timing and was not traced; the interface
  gives no minimum width for rst_n.
