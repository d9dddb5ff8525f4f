# BUSY results at the reference load

At the reference load the build refused about 0.1 to 0.25% of requests with BUSY. Three changes were tried in
turn, each measured with the packer model and with the top-level testbench, and the third is the one that stands.

- Beat 0 of a search now leaves from the descriptor FIFO word. The packer keeps each request's segment
  databases and writes the lane databases beside the lane fields, so the command builder no longer waits for the
  descriptor RAM before it sends beat 0. Descriptor push to beat 0 with the port idle fell by five TCAM cycles.
  Table writes stay on the checked path and leave only after their four key words were read and decoded.
- The admission charge counts quarter slots: a lane per key and one more per 160-bit pair, instead of a third
  of a slot per lane. Keys are taken in order while they fit, so a command leaves a lane empty only when the key
  that did not fit is a pair with three lanes taken. Singles, most of the reference mix, now cost a quarter slot.
- A table write starts its reads two cycles early, while the frame ahead is still assembled, decides as its last
  key word returns, and the search behind it follows its last beat without a gap. A write then leaves two TCAM
  cycles later than a search would, and is charged two and a half slots.

The first change alone made BUSY worse. The checked path cost each write eight TCAM cycles of port time (five of
latency that no frame could overlap, three of gap behind it), and at 84% port occupancy that outweighed the
shorter build. The packer model first charged that delay only when the port was idle and missed it. Its
`--write-loss` option now delays a write's beat 0 behind the command before it, and it reproduces the regression.

## Commands

```
make -f mk/packer.mk packer-model                                    # defaults: quarter slots, build 10, write loss 2
build/packer/model/packer_model --us 20000 --seed 2                  # seeds 1 to 3 summed below
build/packer/model/packer_model --us 20000 --seed 1 --thirds --build 15 --write-loss 0     # before
make -f mk/tb.mk tb-build VL_JOBS=2
build/tb/vtop/tb_top +test=full_reference +seed=1 +run_us=1000      # and +seed=2
```

Top-level runs are 1,000 us of traffic (24,407 requests on seed 1, 24,458 on seed 2), each on the tree of its
row. Worst key wait is from
admission to beat 0 at the pins (check_key_waits, bound 1 us), in-device time from the last request word to the
result leaving, without the TCAM.

## Results

| attempt | model BUSY, 3 x 20 ms | model worst wait / in-device, seed 1 | testbench BUSY, seed 1 / 2 | testbench worst wait, seed 1 / 2 | testbench in-device max, seed 1 / 2 |
|---|---|---|---|---|---|
| before, commit 60ea2fd | 3,509 (0.240%) | 717 / 1,052 ns | 28 (0.115%) / 58 (0.237%) | 715 / 711 ns | 1,415 / 1,458 ns |
| beat 0 from the FIFO word, commit fde9b65 | 6,645 (0.455%) | 933 / 1,270 ns | 50 (0.205%) / 113 (0.462%) | 895 / 838 ns | 1,548 / 1,535 ns |
| and quarter slots (a write two slots), no gap behind a write, a tree between fde9b65 and 0db5358 that was not committed | 2,443 (0.167%) | 837 / 1,190 ns | 16 (0.066%) / 56 (0.229%) | 785 / 831 ns | 1,502 / 1,556 ns |
| and early write start, write charged 2.5 slots, commit 723cbcb | 1,565 (0.107%) | 767 / 1,112 ns | 11 (0.045%) / 39 (0.159%) | 751 / 778 ns | 1,480 / 1,511 ns |

Model settings of the rows: `--thirds --build 15 --write-loss 0`, `--thirds --write-loss 8`,
`--write-loss 5 --write-charge 8`, and the defaults. The model runs 1,461,909 requests over the three seeds. No key
waited more than 1 us in any run. Fill stays at 96.4 to 96.5%.

Commit c6c9796 first carried the early write start with a fault: a write that started at frame count 5 read
its lanes out of order. Its two runs gave 1,028 and 238 failed checks (results on the wrong context), the
short suite failed 10 of 26 tests, and its BUSY counts are not used. Commit 723cbcb fixes it, and the last row
is that commit.

A few lines of the last top-level run, seed 1:

```
[1173650000] FAIL reference load: no BUSY result (A 5, B 6)
[1173650000] PASS reference load: 52959 keys reached beat 0 within 1000 ns of admission (max 751 ns, mean 365 ns, 0 over; from the pins max 1009 ns; 0 unmatched, 0 admissions unmatched)
[1173650000] PASS in-device time outside the TCAM at most 3000 ns (A 1475 ns over 12241, B 1480 ns over 12166)
test full_reference seed 1: 24 checks passed, 1 failed
```

## Buffer depth

With the model's defaults (the last row) the buffer of 16 entries peaks at 15 entries, and a buffer of 32 entries
changes the BUSY count by at most three in 20 ms per seed (500 against 499, 515 against 512, 550 against 550 on
seeds 1 to 3, `--depth 32`). Admission is limited by the charge, not by the buffer, so the buffer stays at 16
entries and the 32-entry buffer was not built.

## Size and timing of the packer

The lane databases add 24 bits per entry to each copy. Kept in the flip-flop payload store, they grew a copy to
3,852 LUT4s and 1,709 flip-flops, and nextpnr could not place the packer in its zones ("Unable to find legal
placement"). In distributed RAM a copy synthesizes to 3,200 LUT4s, 126 CCU2C, 48 TRELLIS_DPR16X4 and 1,163
flip-flops (2,685 to 2,733 LUT4s and 1,095 flip-flops before), and the packer to 10,002 LUT4s, 144
TRELLIS_DPR16X4 and 3,601 flip-flops. Out of context at 100 MHz with its zones, seed 1 (one thread), it routes
at 98.26 MHz against 109.18 MHz before, on a selection path (window remaining lanes to the next first segment)
that the change did not touch but that the fuller zones lengthened, and flow/zone_check.py finds one cell of
copy 0 a tile outside its zone. Seeds 2 and 3 were not run.

## Not covered

- Descriptor push to beat 0 was measured in the command builder's unit test (68 ns at read latency 3, 58 ns at
  read latency 2, Verilator), at the builder's output registers. The top level adds the I/O output register and
  the packer's push register, and was not measured again. The model uses 10 TCAM cycles, the 15 measured before
  less the five saved.
- Two seeds of 1 ms are too few to separate the attempts by BUSY count alone. The model figures decide the order,
  and the testbench confirms the direction and the worst waits.
- The top-level short suite passed 26 of 26 tests on commit 723cbcb (`make -f mk/tb.mk tb-short TB_JOBS=2`). It
  was not run on fde9b65 or 0db5358, whose reference runs passed every check but BUSY.
- The descriptor RAM's naming codeword adds a block RAM per link by its width (25 bits beside 58); the whole
  design was not synthesized again, so the block RAM count is not confirmed.
- The bound of 1 us is not at risk in these runs (worst wait 895 ns in the regressed attempt); its proof is in
  the specification's section on hold and admission limits.
