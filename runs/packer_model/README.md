# Packer model at the reference load

The packer model (model/cpp/packer_model.cpp) runs the packer control cycle by cycle with the same decision
rounds, admission rule, buffer depth and credit count as rtl/core/packer_copy.sv: both links' pack requests enter
the buffer in the cycle they arrive, the window is read in the apply cycle of the round before, and finished
entries leave the buffer at most every other cycle. Around it sit a simple allocator (admission request 8 core
cycles plus one cycle per segment after the last request word, at most two admission requests outstanding per
link, pack request three cycles after the grant) and a TCAM port that takes one command per six TCAM cycles,
15 TCAM cycles after the descriptor is written (the top-level testbench measured 147 ns from the descriptor push to
beat 0 with the port idle), and returns the credit through a two-flop synchronizer. The packer builds six credits
and charges a table write two slots (six lanes). Traffic is the reference mix of the traffic generator:
12 M searches/s per link with random gaps, 28/40/16/16% of one to four lanes, a third of the multi-lane requests
with a 160-bit pair, and table writes at 2% of the command slots.

Packer wait runs from the admission request to beat 0 of the command that carries the key. The in-device figure
adds an assumed 200 ns from beat 0 to the result leaving, without the TCAM latency, to the time from the last
request word to beat 0.

The defaults of the model changed later (charge in quarter slots, descriptor to beat 0 in 10 TCAM cycles, table
writes two cycles late, see runs/packer_busy/). The figures below are those of `--thirds --build 15 --write-loss 0`.

```
make -f mk/packer.mk packer-model        # build/packer/model/packer_model --traffic reference --us 20000
build/packer/model/packer_model --us 20000 --seed 2
build/packer/model/packer_model --us 20000 --seed 1 --depth 32 --admit 18 --csv
```

## Results with the defaults (HOLD_LIMIT 20 cycles, ADMIT_LIMIT 13 slots, 16 entries, 6 credits), 20 ms

| seed | requests | commands | fill | lanes per search command | packer wait mean / max | in-device mean / max | busy |
|---|---|---|---|---|---|---|---|
| 1 | 486,694 | 279,487 | 96.5% | 3.86 | 417 / 717 ns | 775 / 1052 ns | 1,093 |
| 2 | 486,613 | 279,153 | 96.5% | 3.86 | 417 / 697 ns | 774 / 1053 ns | 1,189 |
| 3 | 488,602 | 280,472 | 96.5% | 3.86 | 418 / 713 ns | 775 / 1051 ns | 1,227 |

Lanes per search command, seed 1: 1,437 with one lane, 2,056 with two, 30,216 with three, 239,419 with four.
The buffer peaked at 14 entries and the charge at 28 lanes.

## Admission limit against buffer depth, seeds 1 to 3 together (1,461,909 requests), 20 ms each

| entries | ADMIT_LIMIT | busy | busy share | packer wait max | wait mean |
|---|---|---|---|---|---|
| 16 | 13 | 3,509 | 0.24% | 717 ns | 417 ns |
| 16 | 14 | 2,021 | 0.14% | 757 ns | 420 ns |
| 16 | 16 | 794 | 0.054% | 847 ns | 423 ns |
| 16 | 18 | 614 | 0.042% | 927 ns | 424 ns |
| 16 | 20 | 625 | 0.043% | 997 ns | 424 ns |
| 16 | 24 | 632 | 0.043% | 1107 ns | 424 ns |
| 32 | 16 | 731 | 0.050% | 847 ns | 423 ns |
| 32 | 18 | 276 | 0.019% | 937 ns | 424 ns |
| 32 | 20 | 104 | 0.007% | 1033 ns | 425 ns |
| 32 | 24 | 17 | | 1227 ns | 425 ns |
| 64, no limit (63) | 63 | 0 | 0 | 1363 ns | 425 ns |

The last row is seed 1 alone. Fill stays at 96.4 to 96.5% in every row.

## Variants, seed 1, 20 ms

| change | fill | wait mean / max | busy |
|---|---|---|---|
| 4 credits | 96.6% | 547 / 873 ns | 22,427 |
| 5 credits | 96.5% | 425 / 727 ns | 2,150 |
| descriptor to beat 0 in 8 TCAM cycles, as first assumed | 96.5% | 351 / 693 ns | 469 |
| HOLD_LIMIT 10 | 94.7% | 413 / 717 ns | 1,074 |
| HOLD_LIMIT 40 | 96.6% | 418 / 837 ns | 1,093 |
| quarter load | 82.1% | 398 / 610 ns | 0 |
| credit count seen one core cycle later (4 credits, 8 TCAM cycles) | 96.5% | 350 / 743 ns | 1,186 against 507 |

The last row, run before the credit count and build latency were raised, is why the packer takes the
synchronized credit count into its admission thresholds without the extra register that the link status gets.

## Findings

- The requirement of no busy result at the reference load together with every key at beat 0 within 1 µs of
  admission is not met, and no setting of the model meets both. With no admission limit and a buffer deep enough
  never to refuse, the worst key waits 1363 ns in 20 ms. The TCAM command bus runs at 84% occupancy
  (14.0 M commands/s of 16.67 M/s), and random arrivals queue past 1 µs now and then. Any limit that keeps the
  worst wait under 1 µs must refuse those requests.
- We keep ADMIT_LIMIT at 13 slots, the limit that the 1 µs bound less the fixed latencies gives for the
  worst-case packing of three lanes per slot. The model's worst wait stays at 717 ns, and 0.24% of requests get a
  busy result. A limit of 16 cuts the busy results to 0.054% with a worst wait of 847 ns at the reference mix,
  but it no longer bounds the wait for traffic that packs three lanes per command, so it is not the default.
- A 32-entry buffer with a limit of 18 would cut busy results to 0.019% at 937 ns, but it grows each copy by
  about 1,200 LUT4s (synthesized), which takes the unit past its 10,200 LUT budget. The buffer
  stays at 16 entries, where it limits admissions above 18 slots.
- The credit loop sets the busy rate. With the measured 15 TCAM cycles from descriptor to beat 0, four credits
  give 22,427 busy results (4.6%), five give 2,150 and six give 1,093. We build six. Every core cycle in this loop
  costs admissions.
- The hold limit hardly matters at full load, where 86% of commands leave full. It sets the wait at light load and
  costs fill below 20 cycles. We keep 20 cycles (267 ns).

## Not covered

The allocator and TCAM port timings are the assumed figures above, not the RTL's. Link loss, relock and credit
stalls are covered by the unit test, not by this run.
