# Reference layout closure

The reference place and route without domains of 8dc0384 missed core_clk on all four seeds (69.63 to 74.53 MHz
against 75), tcam_clk (91.17 to 96.09 against 100) and a transmit clock on three seeds (`runs/recovery/`). This
record covers the changes that followed, each made on the paths that the reports named, and the reference runs of
each step. Behaviour is unchanged except where noted: the short suite and the unit suites pass on every step.

## Causes and fixes

- **Core reset into the stage reads (c5f2691).** `fifo_stage` held its read off with `rst`, so the core reset
  register's 6.3 ns route led the pop of the receive packet FIFO and the retire FIFO (core_clk seeds 2 to 4 of
  8dc0384). Every source FIFO resets its read side with the same `rst`, which overrides the read, so the term is
  gone.
- **Crossing FIFO read loop (c5f2691).** The fetch is formed from the stage flags and the pop directly, and the
  pointer's successor and its Gray code apart from the fetch.
- **Immediate FIFO write (c5f2691).** The head context's SECDED decoder and the FIFO's encoder ended at a LUT RAM
  write port (core_clk seed 1). `STAGED` is now a parameter and the immediate result FIFOs are staged.
- **Transmit read loop (5a60bb2).** After the above the transmit clocks still ended in the result FIFO's read
  loop, from the voted Gray pointer through the compare with the synchronized write pointer. With `COMPARE_STAGE`
  the compare is registered in the voted read state against the write pointer of the cycle before. Its first word
  after an idle spell leaves one transmit cycle later, and the latency budget's total grows from 2,990 to 2,998 ns.
- **Register port lookup (d99b0fd).** core_clk seed 4 of c5f2691 ended in the status multiplexer, 3.8 ns of route
  from the header register. The multiplexer reads a copy of the address taken a cycle earlier; two header shifts
  are at least two cycles apart, because an SCLK rise is detected from a low and a high sample.
- **Builder loss marks (15d7aaf).** The lane that a search leaves open and its last lanes are found as the
  descriptor is taken, the FIFO level and epoch steps are registered in the marks, and the start chooses last.
  Random stimulus against the previous builder (10 million cycles for each of four read latency pairs) gave no
  mismatch, and a bounded check from reset to 10 cycles passes.
- **Completion queue parity, retire and release FIFOs, receiver mismatch count (3471f29).** The splitter queues
  took the parity of the corrected word after the decoder (10.05 / 10.24 ns on seeds 1 / 4 of d99b0fd); the parity
  is now taken over the stored bits and turned by the syndrome. The retire word's encoder and the retire FIFO's
  were in series into LUT RAM (10.21 ns, seed 4); both FIFOs are staged. Receive A seed 3 of d99b0fd (118.11 MHz)
  ended in a state machine copy's voter mismatch count, whose enable held a 16-bit compare; a flag marks the top.
- **Staged FIFOs without a freeze (974d4f5).** Staging put the release FIFO's delayed freeze flags into its write
  loop (tcam_clk 90.15 to 95.27 MHz on f1568b1, 11.09 ns on seed 3). The immediate, retire and release FIFOs tie
  the freeze low, and `WRITE_FREEZE` = 0 makes the flags constant.

## Reference runs without domains

`make pnr PNR_METHOD=unzoned SEED=n`, MHz. Targets: core_clk 75, tcam_clk 100, receive and transmit 125.

| netlist | seed | core_clk | tcam_clk | receive A / B | transmit A / B |
|---|---|---|---|---|---|
| 8dc0384 | 1 / 2 / 3 / 4 | 74.53 / 69.63 / 73.29 / 73.65 | 95.53 / 94.21 / 96.09 / 91.17 | 148.04 / 163.80, 147.84 / 110.88, 151.61 / 159.41, 159.36 / 160.31 | 124.12 / 136.89, 131.15 / 116.16, 133.82 / 130.89, 131.32 / 120.05 |
| c5f2691 | 1 / 2 / 3 / 4 | 83.12 / 76.54 / 79.93 / 73.62 | 94.63 / 94.41 / 95.27 / 89.76 | 147.08 / 155.11, 147.45 / 150.44, 146.82 / 161.19, 156.45 / 154.68 | 123.05 / 118.82, 123.43 / 132.33, 122.96 / 129.05, 118.34 / 120.77 |
| d99b0fd | 1 / 2 / 3 / 4 | 79.51 / 82.92 / 77.81 / 80.27 | 90.44 / 93.88 / 96.12 / 97.39 | 160.26 / 152.04, 151.54 / 161.16, 118.11 / 163.99, 156.86 / 147.25 | 136.67 / 135.74, 125.22 / 127.93, 137.93 / 125.55, 129.99 / 128.57 |
| f1568b1 | 2 / 3 / 4 | 81.42 / 80.62 / 81.43 | 95.27 / 90.15 / 95.06 | 142.73 / 161.47, 146.58 / 142.21, 150.51 / 159.77 | 136.35 / 136.22, 136.91 / 134.41, 135.39 / 143.06 |
| 974d4f5 | 1 / 2 / 3 / 4 | **77.39 / 78.86 / 81.53 / 78.68** | **80.69 / 93.83 / 98.75 / 92.66** | 152.98 / 153.66, 143.39 / 154.66, 147.67 / 137.23, 155.71 / 146.05 | 135.01 / 136.80, 140.10 / 132.31, 129.27 / 145.86, 141.18 / 143.35 |

Seed 1 of f1568b1 did not place: the static placer's block RAM overlap stayed at 17.2% and `flow/pnr_watch.sh`
stopped it after 3,017 iterations. The checks of seeds 3 and 4 of c5f2691 are void, because their make rebuilt the
netlist from a later commit before the checks ran; their timing figures are nextpnr's own and stand.

On 974d4f5 (63,304 LUT4, 4,079 CCU2C, 38,577 FF, 116 DP16KD, 439 DPR16X4) every seed has hold met, every voted path
within its period and 165 of 165 routed crossings within bound. core_clk, both receive clocks and both transmit
clocks are met on all four seeds, core_clk with 3.2 to 8.7% to spare. tcam_clk misses on all four, so the
reference run's timing check still fails. Placement picture of seed 2: `placement_unzoned_seed2.png`.

## What limits tcam_clk now

| seed | worst slack | group |
|---|---|---|
| 1 | -2.393 ns (78 endpoints) | release FIFO write state to itself, through full, the push and the next state |
| 1 | -1.264 ns (58) | the transmitter's tcam-side reset register into the result FIFO's write state |
| 2 | -0.658 ns (11) | release FIFO write state to itself |
| 3 | -0.127 ns (1) | the builder's release room register through the frame start into a tracker copy's event register |
| 4 | -0.792 ns (45) | the transmitter's tcam-side reset register into the result FIFO's write state |

```
seed 2: g_link[1].u_req_core.u_rel_fifo.u_write_state ... Q_51.Q   0.460 clk-to-q
        u_rel_fifo.w_push_LUT4_Z.D                                 4.579 route (2.6 ns)
        u_rel_fifo.g_write_next[0].u_next.wcommit_LUT4_C.C          6.979 route (2.2 ns)
        u_rel_fifo.u_write_state.g_cell[1].u_cell.q_TRELLIS_FF_Q_38.M  10.658
```

The release FIFO's push LUT sits by the source of `rel_we`, far from the write state, so the loop crosses that
route twice. Registering the release write ahead of the FIFO, with the builder's release room leaving one more
entry, or forming the write state's next value in each cell (`WRITE_OWN_NEXT`) would take the route out of the loop;
neither was built. The reset path is a route from one register to the write state of both result FIFOs; a reset
register by each FIFO would shorten it. Seed 1 of 974d4f5 is the slowest seed of this netlist at tcam_clk, where
seed 1 of 8dc0384 was the fastest, so the table above does not order the steps by seed 1 alone.

## Checks on 974d4f5

- `make ci` in a clean worktree: 28 passed, 0 failed (1,517 s beside the four runs above). The short suite gives
  70 passed, 1 known miss (`burst_at_limit`); the priority suite 9 passed; the TCAM unit suite 82,008 checks.
- `make -f mk/tb.mk tb-icarus`: 32 checks passed. `make -f mk/tb.mk tb-netlist`: 22 checks passed.
- Not run on 974d4f5: the full-length runs, line coverage, the planted upset runs, a block layout and a bitstream.
