# Defect mends of the receive path, admission, tag tracker and start values

Twelve defects were found in the laid-out design: packets lost or parsed after a flush, wrong result status, a
tag tracker that timed out missing lanes too slowly, results over 3 us at line rate, crossing FIFO pointers that
could split, register start values that the specification promised but the RTL did not give, and a release rule
that ignored the routed crossing check. Each mend has a test that failed before it and passes after it. The
before figures are from the RTL of f0f0fd2, the after figures from the merged RTL (commit named per row).

## Mends

- **Bad-CRC runs.** A discarded packet froze the packet FIFO writer, which then settled for four cycles and held the
  write queue three more, so a run of short bad packets filled the 16-entry write queue and the next good packet was
  dropped as overflowing. A discard now returns the writer to its published pointer in one cycle.
- **Split kept pointers.** The packet FIFO's write state and the transmit crossing FIFO's read state took the
  asynchronously asserted freeze straight into their next-state logic. Both now take it from a two-flop
  synchronizer on their own clock; only the packet FIFO's sent pointer is held at once, and it steps one entry per
  cycle so it changes in one Gray bit per edge. The crossing check now treats an asynchronously set or cleared
  flop that feeds another flop's next state as a crossing (planted case `aset`).
- **Commit before the clock stops.** The deep FIFO's sent pointer followed the commit one write edge later, so a
  commit at the last edge was published when the clock returned, after the core's flush. The hold now keeps it
  unsent, and it is dropped with the link.
- **Cut search answered BAD_REQUEST.** A header taken in the flush cycle could read its profile from the cleared
  stage. The admission head now answers any cut request FLUSH before it looks at the disposition.
- **Eight losses.** The 3-bit epoch wrapped while the TCAM hold kept a request waiting. The command builder now
  marks the lanes of every command still waiting at a loss, and the link manager holds a lost link 128 cycles, so a
  lane sees at most six epoch steps after its read.
- **Tag tracker timeouts.** Missing lanes left at about one per five tcam cycles. A timeout scan now marks a whole
  expired command, a beat ahead of the head marks the lanes in front of it, and marked lanes retire one per cycle.
  After an outage longer than the timeout window, up to (TCAM_TIMEOUT - TCAM_LATENCY) x 2/3 missing lanes are
  still waiting when beats resume, and with one response buffer write port they clear at one per cycle while the
  beats behind them pile up, about 200 at TCAM_TIMEOUT 256. No retire rate fits that into the 8-entry beat
  queue, so a 512-entry overflow queue in block RAM (2 DP16KD, SECDED key words, voted pointers) now sits behind
  it in issue order, and while the head beat is ahead of the head lane every lane arriving in front of it is
  marked on arrival. Fewer than 120 tags are outstanding, so 510 entries hold every beat answered in time.
- **Release gap, result fields, write ages.** Frame starts are held 7 - KS_LATENCY cycles after CONTROL.tcam_reset
  falls; failed lanes carry no hit or index, a TIMEOUT write acknowledgement no index; write lanes age from
  their beat 0 like search lanes.
- **Admission answers.** The packer now answers in every cycle of a decision round. At `ADMIT_LIMIT` 1 and 2 most
  one-segment searches are refused, and a link's two refusals took 7 core cycles against 6 between two arrivals.
  A link with nothing latched is now answered from the packer's input register a cycle earlier, the other link's
  request is refused in the same cycle when it would be refused whatever the first answer, and the entry behind a
  head that gets BUSY asks at once. Two refusals now take 5 cycles. The same-cycle refusal was needed: without it
  limit 2 passed at 40 us (2,794 ns) but reached 3,952 ns at 120 us. The allocator's part was not timed apart
  from the rest at the top level.
- **Receiver status without a clock.** Lock, loss and the receiver state code are cleared asynchronously by the
  receiver reset; the packet logic keeps a lock flag of its own without that clear.
- **Start values.** Every flip-flop without a reset and every RAM now has a zero start value in the RTL, as a
  configured device has. `make init-check` elaborates the design as synthesis does and fails on any `$dff`,
  `$dffe`, `$ff` or `$dlatch` without an init value and any memory without a defined INIT (planted case in
  `tests/cases/init/`, `make init-selftest`). On d9335fe it listed 38 registers and 44 RAMs; on 7146935 it passes
  (5,067 flip-flop cells, 2,964 with a reset, 2,103 with a start value, 93 RAMs).
- **Release rule.** `make pnr` writes a verdict file per seed and the seed table counts a seed only when every check
  passed on that routed design (`release-rule-selftest`).
- **Known misses.** A listed miss excuses only the failure lines it names (`tb-runner-selftest`).

## Tests

| defect | test | before (f0f0fd2) | after |
|---|---|---|---|
| bad-CRC runs | `bad_crc_run` | after 20, 100, 300 bad packets 2, 1, 2 of 3 good searches answered, FRAMING_ERRORS 31:16 counts 1, 2, 1 | passes |
| bad-CRC runs | `tb_link_rx` | 4354 passed, 11 failed | 4365 passed, 0 failed |
| split pointers | `make cdc-check` (new rule) | exit 1, 24 unsynchronized crossings | passes |
| commit before stop | `commit_before_stop` (4 runs) | FLUSH 20.83 to 20.86 us after the search's end at 82 to 90 ns | passes |
| cut search | `tb_req_core` flush at the header | 5981 passed, 2 failed (status 3) | 5983 passed, 0 failed; planted `cut_checked` caught |
| cut search | `cut_by_loss` (6 runs) | passes (not reproduced at the top level) | passes |
| eight losses | `epoch_many_losses` (full-length list) | 18 requests complete OK | not rerun on the merged RTL |
| eight losses | `tb_tcam_unit` eight losses in the hold | 3 failures | 775 passed, 0 failed |
| tracker timeouts | `lost_beats_at_rate` | LANE_TIMEOUTS 128 for 8 lost lanes, RSP_DISCARDS 120 | passes |
| tracker timeouts | `timeout_hold_release` | LANE_TIMEOUTS 1,988 for 99 lost lanes, 1,889 discards | 101 for 101, 0 discards, results at most 2,170 ns against 10,200 (b926854, seeds 1 and 2 pass) |
| tracker timeouts | `lost_beats_long` | 1,349 timeouts for 513 lost lanes, results up to 22.5 us | 800 for 800, 0 discards, results at most 4,041 ns against 5,560 (b926854, seeds 1 and 2 pass) |
| release gap | `tcam_release_gap` | 5 cycles on 6 of 6 releases | passes |
| fields and write ages | `response_fields` | 5000013, 2001234, write TIMEOUT at latency 32 | passes |
| admission | `one_lane_small_limit` (20 us per limit) | 3,222 / 4,395 / 4,121 ns at `ADMIT_LIMIT` 1 / 2 / 3 | 2,310 / 2,350 / 2,393 ns, passes |
| admission | `one_lane_both_long` 40 us, `ADMIT_LIMIT` 1 and 2 | 5,306 and 7,887 ns | 1,386 and 1,532 ns, passes (ad55acd; 1,370 and 1,386 on seed 2) |
| admission | `tb_packer` lone request answered within 2 cycles, answer rate at most 2.5 cycles | 70 of 70 late, mean 3.00 cycles (d9335fe) | 2.00 cycles, passes |
| status without clock | `status_without_clock` | LINK_STATUS 0000231d (locked, state 3) | passes |
| start values | `power_up_scrub` with random start values | RAM_ERRORS in 16 RAMs, ALARM 1 | passes |

The suite figures of the first mends are of `make ci` on 610f546. On the final tree the CI dry run of 990038f
passes every check (28 passed, 0 failed, 3,386 s beside four place-and-route runs), and its short suite gives 85
passed with one known miss (`burst_at_limit`).

## What is still open

- The layout of the mended netlist on the blocks did not finish routing (below), so the routed checks and the
  release rule have not been run on it.
- Without domains the mended netlist misses core_clk and tcam_clk (reference run below).
- The packer's direct answer costs it its out-of-context target (below).
- The tag tracker out of context without domains reaches 137.55 / 121.30 / 132.36 MHz against 133 (b926854), with
  copies of 2,223 to 2,244 LUT4, 176 CCU2C and 913 FF.
- The receiver out of context reaches 140.57 to 161.21 MHz against 167, limited by the packet FIFO's write state
  loop (`runs/link_ooc/`).
- With the priority class built in, two tests failed a wait budget count since the packer's direct answer. The
  count was later found to be the testbench's, and both tests pass with its mend (`runs/prio_budget_count/`).

## Out of context after the last mends

The packer's direct answer costs it its timing target. `make -f mk/packer.mk packer-ooc-blocks` with the block
table of the final netlist (`make domain-fill` on 7146935), seeds 1 to 3 side by side:

| packer RTL | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| d9335fe | 105.69 MHz | 107.30 MHz | 106.67 MHz |
| 7146935 (direct answer) | 79.61 MHz | 77.98 MHz | 83.79 MHz |

The worst path of every seed runs from the round's slack register through the two carry chains that form the room
left under the limit (headroom plus slack less the charge), its compare with the input request's need, and the
admission decision into the next state. Forming the two sums side by side, headroom plus slack against the charge plus
the need (tried on a branch of 2263414, not merged), gives 85.42 / 84.88 / 83.86 MHz; its worst path then starts at
the copy input registers and runs through their vote and the need decode into the charge sum. A mend would form
the compare for every possible need from registers and select it after the vote; that was not built, because the
layout of 7146935 was already running. The tag tracker and link
receiver figures are in the README's known issues.

## Reference without domains

`make pnr PNR_METHOD=unzoned SEED=1` on the netlist of 7146935 (static placer, router1 585 s, 30 minutes in all,
beside the four block seeds) routes with hold met, every voted path within its period and 165 of 165 routed
crossings within bound, but misses core_clk and tcam_clk. Its domain check fails, as it must without domains.
75,927 of 83,640 `TRELLIS_COMB` sites are used (90.8%). Placement picture: `placement_unzoned_seed1.png`.

| clock | target MHz | 7146935 seed 1 | 6d6975d seeds 1 / 2 |
|---|---|---|---|
| core_clk | 75 | 72.73 | 83.07 / 80.91 |
| tcam_clk | 100 | 81.78 | 93.47 / 103.64 |
| receive A / B | 125 | 157.65 / 157.83 | 149.90 / 148.99, 134.08 / 151.06 |
| transmit A / B | 125 | 132.82 / 125.71 | 130.99 / 135.46, 140.13 / 128.42 |

```
latest endpoints of posedge $glbnet$core_clk:
     13.75 ns  u_packer.u_copy1.threshold[0]_TRELLIS_FF_Q_17.DI
latest endpoints of posedge $glbnet$tcam_core_clk:
     11.95 ns  u_tcam_unit.u_builder.u_marks.g_cell[1].u_cell.q_TRELLIS_FF_Q_20.M
     11.90 ns  u_tcam_unit.u_splitter.g_cq[1].u_cq.mem.0.7$DPRAM_COMB3.WRE
```

core_clk ends in the packer's thresholds, behind the direct answer above. tcam_clk ends in the command builder's
loss marks and a splitter completion queue write enable; those paths were not examined further.

## Layout of the mended netlist

`make pnr-seeds` on 7146935 (62,349 LUT4, `PNR_METHOD=spread`, block table of `make domain-fill` on that netlist,
corners allocator A 2,1, allocator B 1,1, packer 1,3, tag tracker 2,3, worst copy fill 54.5%), four seeds side by
side, with the CI dry runs, the full-length runs and an unzoned reference sharing the machine. Every seed was
placed, legalised and refined on the blocks. Seed 3 routed (router1 9,581 s) and `make pnr` ran every check on it;
seeds 1, 2 and 4 were still routing when this work stopped, so the release rule (the committed seed and one other
passing every check) is not met and `make bit` of seed 1 was not run. The configuration of seed 3 packs
(`ecppack --compress`, the command of `make bit`, 1,706,171 bytes, not committed). Placement picture:
`placement_spread_seed3.png`.

Seed 3's verdict file:

```
zone-check pass
placement-png pass
voted-paths fail
cdc-routed fail
clock-paths-core_clk pass
clock-paths-tcam_clk pass
output-skew pass
timing fail
nextpnr-exit fail
```

| clock | target MHz | seed 3 of 7146935 | best seed of 6d6975d |
|---|---|---|---|
| core_clk | 75 | 63.48 | 61.12 |
| tcam_clk | 100 | 67.24 | 82.86 |
| receive A / B | 125 | 74.83 / 104.34 | 69.08 / 78.58 |
| transmit A / B | 125 | 77.11 / 118.91 | 137.76 / 124.32 |

Hold is met and the domain check passes with both self-tests (0 cells outside their domain, 38,720 cells of the
big units' copies in their blocks). 164 of 165 routed crossings are within bound; the miss is link B's transmit
handshake from core_clk (8.364 ns against 8.000). Six voted paths exceed their period: receive state machine A
12.320 ns and B 9.584 ns of 8, allocator A 13.427, credit counter B 14.626 and link manager B 14.147 ns of 13.333,
and the tag tracker 10.528 of 10.

```
latest endpoints of posedge $glbnet$core_clk:
     15.75 ns  u_packer.u_copy2.threshold[0]_TRELLIS_FF_Q_17.DI
latest endpoints of posedge $glbnet$tcam_core_clk:
     14.30 ns  u_tcam_unit.u_splitter.drop_count_TRELLIS_FF_Q_6.CE
latest endpoints of posedge $glbnet$g_link[0].u_link_rx.rx_clk:
     13.36 ns  g_link[0].u_link_rx.u_fabric.u_fsm.u_copy2.state_own_TRELLIS_FF_Q_13.DI
```

core_clk ends in the packer's thresholds, as without domains. The other worst paths were not examined.

| seed | placer estimate core_clk / tcam_clk / rx A (MHz) | LUT and flip-flop pairs in use of 83,640 | refinement wire length | last router line (arcs left) |
|---|---|---|---|---|
| 1 | 58.24 / 50.27 / 75.64 | 76,895 | 732,539 to 637,399 (-13.0%) | 25,171 at 10,670 s |
| 2 | 55.86 / 49.56 / 87.96 | 76,973 | 727,453 to 636,230 (-12.5%) | 18,833 at 10,506 s |
| 3 | 52.38 / 48.37 / 90.17 | 77,030 | 721,264 to 635,714 (-11.9%) | 0 at 9,581 s |
| 4 | 53.78 / 50.09 / 95.04 | 76,962 | 711,881 to 625,644 (-12.1%) | 11,313 at 10,711 s |

Router1, arcs left of 294,862:

| routing time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1,200 s | 181,911 | 188,592 | 189,085 | 181,487 |
| 2,400 s | 138,461 | 137,458 | 139,792 | 141,358 |
| 3,600 s | 108,531 | 112,848 | 107,798 | 118,406 |
| 4,800 s | 91,834 | 95,331 | 85,981 | 98,302 |
| 6,000 s | 76,300 | 80,879 | 65,498 | 84,387 |
| 7,200 s | 64,743 | 62,896 | 46,965 | 64,153 |
| 8,400 s | 50,678 | 47,774 | 26,509 | 53,002 |
| 9,600 s | 40,362 | 31,051 |  | 37,110 |

The runs before it went the same way. The netlist of bc1423d (61,648 LUT4, the same RTL as d9335fe) had 123,119
to 140,836 arcs left after about 2,420 s when the previous work stopped, and a new run of d9335fe at the start of
this work had 103,415 to 123,714 arcs left after about 4,500 s, when it was stopped for the final netlist. The routed
seeds of the 6d6975d netlist (59,504 LUT4) routed in 5,067 to 7,049 s, its seed 4 with 53,571 arcs left at 2,400 s,
so the mended netlists route more slowly on the same blocks (seed 3 here in 9,581 s). The cause was not isolated; the netlist is 4.8%
larger and fills 76,895 to 77,030 of 83,640 LUT and flip-flop pairs.

## Testbench fixes found on the way

- The four-state testbench had not elaborated under Icarus since the priority tests came in (bit select of a
  function result, an associative array with a longint index, a flag declared after its use); it passes again on
  c53c4e2 (32 checks).
- The receive link testbench's new clock-stop phase waited on `wire_queue.size()`, and with that wait anywhere in
  the test Icarus 13 made no progress after the framing loss; a loop on the queue fixes it (de062be, 670 passed
  with 40 packets).
