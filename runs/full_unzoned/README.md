# Full-size place and route without zones

The build's RTL placed and routed without the zone script, to measure its full-size timing apart from the zones
(no zoned run routed in time, see `runs/full_zoned/`). Two netlists were run: commit 860ba97, with all the timing
work of this round merged, and commit 7f5f876, which adds a register on the pack and admission requests in each
packer copy and on the command builder's read ports (review row C11). The final RTL, commit 986d048, differs from
7f5f876 only in the four-state fixes (the alarm change flags held in reset and initial values of zero), which these
runs do not include.

```
make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed N --placer static --router router1 --write routed.json --report report.json --detailed-timing-report --sdf routed.sdf
python3 flow/timing_summary.py --seeds RUN1 RUN2 RUN3 RUN4
make voted-paths RUN=... ; make cdc-routed RUN=... ; python3 flow/zone_check.py RUN/routed.json
```

Placement takes about 11 minutes and router1 270 to 290 s per seed. Commit 7f5f876: 54,229 LUT4, 3,071 CCU2C,
30,548 FF, 112 DP16KD, 459 DPR16X4 in synthesis; TRELLIS_COMB 65,327 of 83,640 (78%) after packing.

## Achieved MHz

| clock | target | aaf00f0 (`runs/pnr/`) | 860ba97 seed 1 | 7f5f876 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 63.88 | 61.52 | 72.60 | 73.51 | 76.07 | 75.70 |
| tcam_clk | 100 | 55.56 | 64.47 | 79.81 | 79.01 | 74.12 | 84.47 |
| rx clock A | 125 | 108.85 | 136.44 | 152.00 | 159.36 | 146.22 | 140.27 |
| rx clock B | 125 | 128.49 | 151.47 | 123.23 | 122.55 | 122.13 | 155.79 |
| tx clock A | 125 | 151.22 | 158.70 | 164.55 | 167.42 | 153.42 | 153.26 |
| tx clock B | 125 | 145.45 | 156.45 | 160.31 | 165.10 | 167.93 | 155.42 |
| tcam_cap_clk | 100 | 554.32 | 469.92 | 344.47 | 373.69 | 340.83 | 317.06 |
| hold violations | | not parsed | 0 | 0 | 0 | 0 | 0 |

No seed meets every clock, so the release rule (the committed seed and one other) is not met. Seed 4 misses only
tcam_clk. Hold is 0 on every run by `flow/timing_summary.py`: the timing section is complete and carries no
`Hold/min time violations` line. nextpnr gives the global clock network no delay, so this hold check sees no
clock-tree skew.

## Worst paths of 7f5f876

```
core_clk, seed 1: g_link[1].u_req_core.u_alloc.u_copy1.state_q, 13.77 ns (voted allocator state)
core_clk, seed 4: u_regport.read_word, 13.21 ns; u_packer.u_copy1.state_own, 13.08 ns
tcam_clk, seeds 1 and 4: u_req_core.u_ret_fifo.mem DPRAM WD, 12.50 and 11.84 ns
  (the twin-coded retire word written into the retire FIFO's LUT RAM)
rx clock B, seed 1: u_packet.end_valid -> end_overflow -> room_data -> push -> queue_wr CE,
  8.11 ns, 1.29 ns logic and 6.82 ns routing
```

The core_clk misses are voted loops of the allocator, the packer and a register read mux, each within about
0.5 ns of the period. tcam_clk is now limited by the retire FIFO's write side, whose word carries the context twice
under two SECDED codes (review row C4) and is encoded and written in one cycle. Link B's receive clock varies with
placement: the packet commit decision is spread over a wide area on three of the four seeds.

## Other checks on 7f5f876 seed 1

- Voted paths (`make voted-paths`): all 11 units within their period; the tag tracker 9.532 of 10.000 ns, the
  allocators 10.144 and 10.044 of 13.333 ns, the packer 7.968 ns.
- Routed crossings (`make cdc-routed`): 101 crossings, 93 with a routed fabric path, all 93 within their bound;
  the other 8 are dual-clock block RAMs.
- Zone check: fails, as it must without the zone script (42,694 copy cells outside their zones on 860ba97).
- Output skew: `flow/output_skew.py` fails on this run (`tcam_par[2]: the SDF lacks an arc of its path`), so the
  skew across the 79 TCAM output registers is not reported from the routed design.
- `placement.png` is seed 1 of 7f5f876.

Not checked: the bitstream of these runs.

## tcam_clk pipelining, commit 411b71b

The retire word, the response buffer write, the tag map read address and the completion queue's empty flag were
registered (see `runs/tcam_ooc/`). Synthesis gives 54,294 LUT4, 3,087 CCU2C, 30,794 FF, 112 DP16KD and 459
DPR16X4, and TRELLIS_COMB 65,448 of 83,640 (78%) after packing. The same nextpnr command as above was run for seed
1, and seed 2 was added because seed 1 did not finish placement.

- Seed 1 with the static placer never left global placement. The RAM overlap stayed at 17.9% from the first few
  hundred iterations to iteration 9,418 (39 minutes), where the run was stopped. The run of 7f5f876 legalised at
  iteration 573 with 14.7%. The cause was not found.
- Seed 1 was then placed with HeAP (`--placer heap`, otherwise the same command). This is not the release flow,
  so its figures only show where the paths now end.

| clock | target | seed 1, HeAP | seed 2, static |
|---|---|---|---|
| core_clk | 75 | 84.06 | 74.90 |
| tcam_clk | 100 | 88.25 | 82.02 |
| rx clock A | 125 | 154.20 | 154.56 |
| rx clock B | 125 | 167.39 | 162.31 |
| tx clock A | 125 | 161.94 | 152.32 |
| tx clock B | 125 | 165.78 | 144.53 |
| tcam_cap_clk | 100 | 385.06 | 367.92 |
| hold violations | | 0 | 0 |

Against 7f5f876 (79.81 and 79.01 MHz on seeds 1 and 2) tcam_clk gained 2 to 8 MHz and still misses 100 MHz. The
retire FIFO and response buffer write paths are gone from the reports. The worst tcam_clk paths are now these:

- HeAP seed 1, 11.33 ns: a response buffer block RAM output (5.05 ns) routed across the die into the bank's depth
  multiplexer ahead of `q_dec`, the path that also limits the unit out of context.
- Static seed 2, 12.19 ns with 10.34 ns of routing: the tracker's voted read enable through the tag map's scrub
  arbitration (`scrub_rd`) into the synchronous reset of `scrub_due`, placed 85 columns away. The address
  register ahead of the tag map took this cone off the block RAM clock enable, but the scrubber's own state still
  ends it.

The zone check, voted paths and crossing report were not run on these netlists, and no other seed was run.

## Commit 69d587c, seeds 1 to 4

All branches of this round merged: the registered flush, read word and packet commit, the registered retire word
and response buffer write port, the protected small FIFOs, the two-word result path and the refusal rule. The RTL,
constraints and flow scripts are the same as in 2355e09. Synthesis gives 55,606 LUT4, 3,105 CCU2C, 32,486 FF,
112 DP16KD and 489 DPR16X4. Placement and router1 took about 22 minutes per seed, four seeds side by side.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 73.52 | 76.38 | 74.83 | 68.52 |
| tcam_clk | 100 | 80.00 | 83.14 | 77.31 | 86.58 |
| rx clock A | 125 | 181.62 | 170.30 | 159.29 | 159.01 |
| rx clock B | 125 | 158.63 | 169.43 | 166.28 | 180.47 |
| tx clock A | 125 | 137.68 | 131.25 | 142.47 | 147.95 |
| tx clock B | 125 | 152.84 | 147.17 | 146.82 | 144.63 |
| tcam_cap_clk | 100 | 303.40 | 390.62 | 344.59 | 341.88 |
| hold violations | | 0 | 0 | 0 | 0 |

Every receive and transmit clock is met on every seed, and link B's receive clock no longer varies with the seed.
No seed meets core_clk and tcam_clk together. The worst paths:

```
core_clk seed 4, 14.59 ns: u_packer.u_copy2.state_own -> head_behind -> flush_ready -> out vote ->
  g_link[1].u_req_core.flush_valid -> u_alloc.flush_par -> u_copy0.fv_unc -> u_copy0.state_q
core_clk seed 1, 13.60 ns: g_link[1].u_link_mgr.u_copy1.state_own -> u_packer.link_down -> link_flush ->
  g_link[1].u_req_core.u_rx_stage.count -> the packet FIFO's out_valid -> advance -> code_valid CE
tcam_clk seed 3, 12.94 ns: u_tcam_unit.u_tracker.u_copy0.rst_sync -> u_copy2 reset vote -> tm_re ->
  u_tag_map.scrub_rd -> u_tag_map.scrub_due LSR
```

On seed 1, `make voted-paths` puts every voted unit within its period (the allocators 11.722 and 12.255 of
13.333 ns, the tag tracker 9.184 of 10.000 ns, the packer 10.740 ns), and `make cdc-routed` finds 101 crossings, 93
with a routed path, all 93 within their bound. `flow/output_skew.py` passes its register check (77 command bits on
`tcam_core_clk`, the forwarded clock on `tcam_fwd_clk`, the reset pin from the fabric) and reports the skew as not
available, because the SDF has no clock-to-output or pad arc for I/O logic. `placement_69d587c.png` is seed 1.
The zone check was not run (these runs have no zones).

## Commit 47df653 (the registered flush handshake), seeds 1 to 4

The flush report and `flush_ready` between packer and allocators are registered at each consumer, and the receive
stage reads the packet FIFO in the flush cycle (review row C21). Synthesis: 56,058 LUT4, 3,105 CCU2C, 32,576 FF,
112 DP16KD, 489 DPR16X4.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 84.57 | 80.99 | 83.75 | 80.48 |
| tcam_clk | 100 | 83.80 | 84.51 | 80.42 | 73.18 |
| rx clock A | 125 | 143.45 | 154.04 | 164.61 | 158.55 |
| rx clock B | 125 | 176.12 | 169.75 | 155.55 | 181.39 |
| tx clock A | 125 | 133.39 | 141.76 | 134.16 | 141.24 |
| tx clock B | 125 | 158.15 | 156.20 | 152.88 | 145.88 |
| tcam_cap_clk | 100 | 343.29 | 423.01 | 342.82 | 417.36 |
| hold violations | | 0 | 0 | 0 | 0 |

core_clk now meets 75 MHz on all four seeds (68.52 to 76.38 MHz before). tcam_clk is the only clock missed. Its
worst path on seeds 1 and 4 runs from the retire FIFO's level register through its full compare (a carry chain)
and the splitter's pick into the completion queue's write pointer and the load of its output codeword register:

```
tcam_clk seed 4, 13.66 ns: g_link[1].u_req_core.u_ret_fifo.level_reg -> g_link[0] u_ret_fifo full compare ->
  u_tcam_unit.u_splitter.pick_valid -> g_cq[0].u_cq.wptr_next -> load -> g_registered.code CE
```

## Commit a2c818b (the split response buffer), taken back

The response buffer in 512-word parts with a register behind each block RAM, and the tag map's read request
registered ahead of its scrub arbitration (review row C22). Synthesis: 58,491 LUT4 and 34,803 FF, about 2,400 LUT4
and 2,200 FF more than 47df653. Seeds 2 to 4 routed (router1 1,232 to 1,507 s on a loaded machine); seed 1 was
still routing when the record was written.

| clock | target | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk | 75 | 81.98 | 73.63 | 72.15 |
| tcam_clk | 100 | 71.86 | 77.38 | 81.87 |
| hold violations | | 0 | 0 | 0 |

tcam_clk did not rise against 47df653 (73.18 to 84.51 MHz), and core_clk missed on two seeds, with long routes
between the packer and allocator B (`adm_grant`, 5.7 ns of route) and from allocator A into the credit unit's
event parity. The change was taken back, so the final RTL is that of 47df653 again.

## Checks on seed 1 of 47df653, the final RTL

- Voted paths (`make voted-paths`): all 11 units within their period; the allocators 10.633 and 9.995 of
  13.333 ns, the tag tracker 8.773 of 10.000 ns, the packer 9.716 ns, the receive state machines 5.549 and 5.403 of
  8.000 ns.
- Routed crossings (`make cdc-routed`): 101 crossings, 93 with a routed path, all 93 within their bound.
- `flow/output_skew.py`: 77 command bits from I/O registers on `tcam_core_clk`, the forwarded clock on
  `tcam_fwd_clk`, the reset pin from its fabric flop; skew not reported, because the SDF has no clock-to-output or
  pad arc for I/O logic.
- `ecppack --compress` of the run's configuration writes a bitstream of 1,514,787 bytes (not committed).
- `placement_47df653.png` is this seed. The zone check was not run (no zones).

## Splitter, tracker and response buffer fixes, commit 7de3ef5

The RTL of 7de3ef5 merges three sets of tcam_clk fixes on top of 47df653: the splitter picks each link in its own
slot of alternate cycles from a grant registered a cycle ahead, with a registered small FIFO full and five packets
per link in eight staging entries; the tag map read is issued from a register of each tracker copy and registered
again ahead of the scrub arbitration, with ecc_ram's scrub decoder flags and cdc_static's compare registered; the
response buffer write is encoded once and staged ahead of the banks, with its parity check in three registered
partial sums. The allocator flush queue tried alongside was not taken (see the README's known issues).

```
make synth
make pnr PNR_METHOD=unzoned SEED=n        # n = 1 to 5, side by side, build/pnr_unzoned/seedn
python3 flow/timing_summary.py --seeds build/pnr_unzoned/seed1 ... build/pnr_unzoned/seed5
```

Synthesis: 56,473 LUT4, 3,099 CCU2C, 32,875 FF, 112 DP16KD, 489 DPR16X4 (47df653: 56,058 LUT4, 32,576 FF).
After packing, TRELLIS_COMB 67,855 of 83,640 (81%). Every seed reached the strict legaliser near iteration 570;
router1 took 262 s on seed 2. The five seeds ran side by side.

| clock | target | 47df653 seed 1 / 2 / 3 / 4 | 7de3ef5 seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 84.57 / 80.99 / 83.75 / 80.48 | 81.38 | 84.44 | 82.10 | 77.95 | 78.02 |
| tcam_clk | 100 | 83.80 / 84.51 / 80.42 / 73.18 | 94.83 FAIL | 101.53 | 102.19 | 105.22 | 89.90 FAIL |
| rx clock A | 125 | met | 156.72 | 166.56 | 148.70 | 154.23 | 159.64 |
| rx clock B | 125 | met | 108.53 FAIL | 148.13 | 160.21 | 184.57 | 176.49 |
| tx clock A | 125 | met | 139.82 | 153.30 | 143.39 | 152.95 | 140.23 |
| tx clock B | 125 | met | 145.99 | 154.92 | 148.96 | 157.55 | 152.09 |
| tcam_cap_clk | 100 | met | 434.40 | 381.10 | 345.78 | 296.38 | 383.44 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |

Seeds 2, 3 and 4 meet every clock with setup and hold; seeds 1 and 5 do not. The zone check fails on every seed,
as it must for a run without zones (42,688 to 49,343 misplaced cells), so `make pnr` reports each seed as failed
on the zone check. The timing summary counts hold from a complete timing section with no `Hold/min time
violations` line, and nextpnr gives the global clock network no delay (see `runs/hold_check/`).

Misses, from `make clock-paths` (every failing capture pin from the routed SDF):

```
seed 1, tcam_clk: 2 endpoints. g_link[1].u_req_core.u_ret_fifo.level_reg -> u_tcam_unit.u_splitter.prefer_imm
  -0.545 ns and -> grant_cq -0.169 ns: the retire FIFO's level compare (carry chain, 2.27 ns), two LUTs, then
  4.18 ns of route from the request core to the splitter's grant logic
seed 1, rx clock B: the packet FIFO's synchronized Gray read pointer converted to binary in a chain of LUTs,
  with one 2.33 ns route from (97,19) to (118,36)
seed 5, tcam_clk: 1 endpoint. g_link[0].u_link_tx.u_fabric.u_store.scrub_due -> its own LSR through scrub_rd,
  -1.123 ns, 0.21 ns logic and two routes of 5.2 and 4.9 ns (the flop placed away from its LUT)
```

The retire FIFO's full compare was the worst tcam_clk path of 47df653 too. It can be taken off the path by
registering a conservative flag (level of depth less two) in the request core, which was not done in this round.

Other checks of seed 2 (from `make pnr`):

- Voted paths: all 11 units within their period; the tag tracker 8.586 of 10.000 ns, the allocators 10.004 and
  10.267 of 13.333 ns, the packer 9.442 ns, the receive state machines 5.626 and 5.796 of 8.000 ns.
- Routed crossings: 101 crossings, 93 with a routed path, all 93 within their bound, 23 nextpnr cross-domain
  paths.
- Output skew: not reported; the SDF has no clock-to-output or pad arc for the 78 command output registers, and
  every clock arrival at the I/O registers is 0.000 ns.
- Placement of seed 2 without zones: `placement_7de3ef5.png`.

Not checked on these runs: a bitstream (`make bit`), the netlist simulation and the full-length testbench runs.
Simulation of 7de3ef5: `make -f mk/tb.mk tb-short` 53 passed, 0 failed (seed 1, with the new `flush_timing`
test), `make tcam-test` 83,738 passed, 0 failed, `make unit-common`, `make core-test-ci` and `make packer-test`
pass.
