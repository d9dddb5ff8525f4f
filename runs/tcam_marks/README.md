# Loss marks of the command builder at tcam_clk

In the full-device place and route without domains, every seed's worst tcam_clk path ended in the builder's voted
loss-mark register (`u_builder.u_marks`), at 91 to 96 MHz. We measured the TCAM unit out of context before and after
the change of 15d7aaf, on the RTL of 8b53c45 and of 15d7aaf.

```
make -f mk/tcam.mk tcam-unit-timing          # synthesis, then seeds 1 2 3 at 133 MHz side by side
# the same nextpnr run of each seed again, with its routed netlist and SDF
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 --seed N \
  --json build/tcam/unit/tcam_unit.json --write routed.json --sdf routed.sdf --log nextpnr.log
python3 flow/clock_paths.py --netlist build/tcam/unit/tcam_unit.json --top tcam_unit --run DIR \
  --sdf DIR/routed.sdf --clock "pin tcam_clk" --lpf LPF --margin 7.6 --paths 400
```

The LPF given to `clock_paths.py` holds only `FREQUENCY PORT "tcam_clk" 133 MHZ`, which sets the period of the
report (7.519 ns). The report gives the worst path into every endpoint, grouped by launch and capture register.

## Result

Slack is at 133 MHz. At the 10 ns of tcam_clk each figure is 2.48 ns larger.

| seed | tcam_clk before | tcam_clk after | worst into `u_marks` before | worst into `u_marks` after | rank of that group |
|---|---|---|---|---|---|
| 1 | 87.29 MHz | 88.73 MHz | -2.733 ns from `cur` | -0.915 ns from `u_epoch` | 17th, now 45th |
| 2 | 89.81 MHz | 89.58 MHz | -3.066 ns from `cur` | -0.856 ns from `u_marks` | 9th, now 44th |
| 3 | 93.19 MHz | 86.76 MHz | -3.212 ns from `cur` | -1.204 ns from `u_marks` | 1st, now 37th |

Before the change the next groups into `u_marks` were `f` (-2.272 ns, seed 1), the descriptor FIFO's write
pointer synchronizer (-1.914 ns, seed 2) and `room_q` (-0.579 ns, seed 3). After it, `room_q` reaches `u_marks` at
+0.034 / +0.495 / -0.747 ns and the write pointer synchronizer at +2.827 / +3.712 / +1.061 ns. The unit's own
frequency is set by the response buffer's block RAM to decoder paths (-3.6 to -4.0 ns) on every seed, and it moves
by several MHz between netlists with the same logic, so it does not measure this change.

## Cause and fix

- The lane compare that finds the request a command leaves open (and the lanes that close it) ran from `cur` in
  the cycle of the frame start, then through the open slot and its mark, about nine LUTs. It now runs on the
  descriptor as it is taken, and its result is held beside `cur` (`cur_split`, `cur_split_link`,
  `cur_split_slot`, `cur_ends`), loaded and cleared with it.
- The count of waiting commands was loaded in the cycle of an epoch step from the FIFO level plus `cur`, so the
  level's Gray decode and arithmetic ran on through two more adders and two multiplexers. The level, the steps and
  whether `cur` stayed waiting are now registered every cycle, and the step is counted a cycle later. The count in
  effect, the count less one and its zero test are formed from those registers, so every cycle sees the count
  that a load at the step would have left.
- Both next values of the marks are formed before the frame start is known. Kept nets hold the start on the last
  LUT: without them ABC merged the start into the count logic, three LUTs before the register.

## Equal behaviour

Neither check is kept in the repository, because both compare with the builder of 8b53c45.

- Random stimulus drove the builder of 8b53c45 and of 15d7aaf side by side (Verilator), with every output compared
  in every cycle: 10 million cycles for each read latency pair (2/2, 3/3, 2/3, 3/2) with FIFO levels 0 to 10, each
  with about 0.4 million epoch steps, 0.35 million starts with a split request and 0.85 million marked lane reads,
  and 0 mismatches. With a wrong `cur_stayed` the same run gave 78 mismatches in 1 million cycles. With levels up
  to 15 it gave 7,353 mismatches, because at a level of 15 plus `cur` the old sum wrapped to zero. The 8-word FIFO
  never reports more than 10.
- A bounded model check (SymbiYosys, yices) of both builders from reset to 10 cycles found no difference in the
  outputs for all four latency pairs (the tag map word compared when it is written).
- `make -f mk/tcam.mk tcam-test` passes (82,008 checks). `make -f mk/tb.mk tb-short` on seed 1 gives 70 passed,
  0 failed and the known miss `burst_at_limit`, as before. Its loss and epoch tests (`epoch_one_loss`, the six
  `cut_by_loss` runs, `lost_beats_at_rate`, `lost_beats_long`, `tcam_release_gap`, `tcam_pair_lane_lost`) also
  pass on their own.

## Not run

Full-device place and route was not run for this change. The equivalence is shown by simulation and a bounded
check, not proved for all depths: yosys `equiv_induct` closed for an earlier form of the change but not for the
committed one. The builder's other paths into `entry_buf`, `entry_head` and `fh_tag` (from the tracker's
`event_q` and from `rd_pipe`) stay at -1.3 to -1.9 ns at 133 MHz.
