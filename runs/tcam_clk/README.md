# tcam_clk in the reference layout

On 974d4f5 the reference place and route without domains met every clock but tcam_clk, which reached 80.69 to
98.75 MHz of 100 (`runs/closure/`). Three groups of paths set it, and each got a change of its own. The runs below
are `make pnr PNR_METHOD=unzoned SEED=n` for seeds 1 to 4 side by side on the netlist of 6b62cc8 (nextpnr 0.11.1,
Yosys 0.69, 63,417 LUT4, 4,093 CCU2C, 38,617 FF, 116 DP16KD, 439 DPR16X4).

## Causes and fixes

- **Release FIFO write loop (9cfa7e2).** The voted write state of each allocator's release FIFO fed `full` to
  the TCAM unit, where the skid queue formed `rel_we`, and `rel_we` returned to the push and the next state. The
  push LUT sat by the skid, so the loop crossed the same 2.2 to 2.6 ns route twice (-2.39 ns on seed 1). The
  release word is now encoded and registered ahead of the FIFO, and `rel_full` is a register decided two cycles
  ahead of the write, raised at a level of 15 counting the word in flight. The unit testbench gained a release
  burst against a held reader and a check that no registered word meets a full FIFO. With the threshold planted
  above the depth that check failed 21 times in `make -f mk/core.mk core-test-verilator`.
- **Reset into both result stores (34a98ed).** One reset synchronizer drove the write state of both transmitters'
  result stores and crossing FIFOs, on opposite sides of the die (-1.26 ns on seed 1, -0.79 ns on seed 4). Each
  transmitter now takes the reset into three voted cells of its own. The store and the crossing FIFO's write side
  leave reset a cycle after the splitter, and `res_full` is held through that cycle.
- **Release room into the frame start (6b62cc8).** `room_q` in the builder loaded from the skid levels' vote,
  subtractor and compare, so it was placed by the skids, and its route to the frame start ended a path into a
  tracker copy's `event_q` (-0.127 ns on seed 3). Each skid now registers its own room flag at five entries or
  fewer, one less than before because the flag is judged a cycle later.

## Reference runs without domains

MHz. Targets: core_clk 75, tcam_clk 100, receive and transmit 125.

| netlist | seed | core_clk | tcam_clk | receive A / B | transmit A / B |
|---|---|---|---|---|---|
| 974d4f5 | 1 | 77.39 | 80.69 | 152.98 / 153.66 | 135.01 / 136.80 |
| 974d4f5 | 2 | 78.86 | 93.83 | 143.39 / 154.66 | 140.10 / 132.31 |
| 974d4f5 | 3 | 81.53 | 98.75 | 147.67 / 137.23 | 129.27 / 145.86 |
| 974d4f5 | 4 | 78.68 | 92.66 | 155.71 / 146.05 | 141.18 / 143.35 |
| 6b62cc8 | 1 | 80.00 | **107.83** | 156.64 / 163.67 | 132.33 / 137.12 |
| 6b62cc8 | 2 | 81.29 | **107.99** | 149.70 / 160.08 | 138.95 / 130.65 |
| 6b62cc8 | 3 | 79.60 | **103.89** | 161.42 / 140.79 | 136.09 / 135.56 |
| 6b62cc8 | 4 | 83.86 | **107.87** | 147.47 / 137.74 | 145.01 / 143.20 |

On 6b62cc8 every seed meets every clock, nextpnr exits 0, hold shows no violation, every voted path is within its
period and 165 of 165 routed crossings are within bound. tcam_cap_clk runs at 352 to 421 MHz. Every check of
`make pnr` passes except the domain check, which fails on this method as it must. core_clk of seed 3 is 1.93 MHz
below its figure on 974d4f5 and still 6% above its target.

## What limits tcam_clk now

From `flow/clock_paths.py --margin 2.5` on each routed run, the worst group of each seed:

| seed | worst slack | group |
|---|---|---|
| 1 | 0.726 ns (16 endpoints) | transmitter-down synchronizer through `res_w_flush` and the emitter room into the splitter's `drop_count` enable |
| 2 | 0.740 ns (8) | splitter `built` to `packed_bits` |
| 3 | 0.374 ns (27) | builder `f` through `cur_bad` and the descriptor database FIFO's read enable into its read state |
| 4 | 0.730 ns (26) | as seed 3 |

```
seed 3: u_builder.f_TRELLIS_FF_Q_1.Q                          0.46 clk-to-q
        u_db_fifo.re_LUT4_Z_D_LUT4_Z.D                        3.34
        u_db_fifo.fetch_LUT4_Z.D                              6.71
        u_db_fifo.u_read_state.g_cell[1].u_cell.q.M           9.63   1.92 ns logic, 7.71 ns routing
```

The release FIFO's write state is no longer among the groups within 2 ns, and the new reset cells reach the store
state with 2.15 ns to spare on seed 3. `room_q` still ends at the tracker copies' `event_q`, at 1.27 to 1.81 ns of
slack on seeds 2 and 4.

## Checks on 6b62cc8

- `make lint` passes. `make -f mk/core.mk core-test-ci`: 6,058, 6,038 and 6,089 checks passed, 0 failed.
  `make -f mk/tcam.mk tcam-test`: 82,008 passed. `make -f mk/link.mk link-test` passes.
- `make -f mk/tb.mk tb-short`: 70 passed, 0 failed, and the known miss `burst_at_limit`.
- `make -f mk/tb.mk tb-icarus`: 32 checks passed. `make -f mk/tb.mk tb-netlist` on this netlist: 22 checks passed.
- Not run: `make ci`, the full-length runs, line coverage, the upset runs, a layout with domains and a bitstream.
