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

## Priority class

The model takes the priority class with `--priority`: header bit 29 of a search makes it a priority search, and
the traffic generator sets the bit on a share of searches (`--priority-share`, drawn from a random stream of its
own so that the rest of the traffic is unchanged). Normal requests are admitted while the pending charge with them
is at most 4 x (ADMIT_LIMIT - 2) = 44 quarter slots and the packer holds fewer than 14 requests. A priority search
is charged one slot and admitted while fewer than two priority searches are pending (admission until beat 0 of
its last command is seen at the pins), a rate token is free (two tokens, each busy for 75 core cycles after the
admission that took it) and the packer holds fewer than 16 requests. It gets BUSY at once when refused, never
spends its link's wait budget, may ask past a waiting normal head and does not end that head's wait. In each
decision round the two oldest pending priority searches are selected before the window, and a round that takes a
priority key issues as soon as a credit is free. Without `--priority` the bit is ignored and the model gives the
figures above exactly.

The runs below are on commit 0bcc508, three seeds of 20 ms each (1,442,223 searches at the reference load,
2,999,994 in the overload). Waits run from the admission request to beat 0 at the pins, per key. BUSY shares are of
the searches of that class.

```
make -f mk/cppmodel.mk build/model/packer_model
build/model/packer_model --us 20000 --seed 1                                            # release 1.1 limits
build/model/packer_model --us 20000 --seed 1 --priority                                 # lowered limit, no priority
build/model/packer_model --us 20000 --seed 1 --priority --priority-share 0.01           # 1% priority searches
build/model/packer_model --us 20000 --seed 1 --priority --priority-share 0.01 --traffic one-lane-both
```

| run | normal wait mean / max | normal BUSY | priority wait mean / max | priority BUSY (reserve, tokens, entries) | in-device max |
|---|---|---|---|---|---|
| release 1.1 limits, no priority | 378 / 807 ns | 1,076 (0.075%) | | | 1,335 ns |
| lowered limit, no priority | 373 / 680 ns | 3,255 (0.226%) | | | 1,244 ns |
| lowered limit, 1% priority (14,593) | 373 / 747 ns | 3,331 (0.233%) | 321 / 503 ns | 343 (2.35%): 48, 295, 0 | 1,244 ns |
| the same, normal cap counting normal entries alone | 373 / 747 ns | 3,330 (0.233%) | 321 / 503 ns | 343 (2.35%): 48, 295, 0 | 1,244 ns |
| overload, release 1.1 limits, no priority | 333 / 420 ns | 749,967 (25.0%) | | | 980 ns |
| overload, 1% priority (30,158) | 335 / 460 ns | 747,690 (25.2%) | 292 / 340 ns | 2,283 (7.57%): 233, 2,050, 0 | 980 ns |
| overload, 1% priority, reserve open to normal requests | 335 / 440 ns | 741,320 (25.0%) | 296 / 340 ns | 8,647 (28.7%): 157, 1,304, 7,186 | 980 ns |

Normal wait means are of the three seeds (the same to 2 ns). In the overload, one-segment searches at line rate on
both links, arrivals are back to back, so the three seeds differ only in their keys and priority draws.

```
priority class on, share 0.0100: 4911 priority searches, 475247 normal searches
normal wait per key: mean 373 ns, max 740 ns; busy 1084 (0.2281%)
priority wait per key: mean 320 ns, max 500 ns; busy 107 (2.1788%): reserve 16, tokens 91, entries 0
priority admitted past a waiting head 16; most priority admissions in 75 cycles 2, most pending 2; most normal entries 14
```

### Findings

- Lowering the normal limit by two slots triples the normal BUSY share at the reference load, from 0.075% to
  0.226%, while the worst normal wait falls from 807 to 680 ns. The 1% priority searches add 76 BUSY results on top
  (0.233%). The no-BUSY target at the reference load stays unmet and further from being met.
- Priority searches wait 321 ns on average and 503 ns at worst at the reference load, within the 560 ns of the
  design review's arithmetic. At a share of 10% the worst of three seeds was 547 ns.
- 2.35% of the priority searches get BUSY at the reference load, 86% of them for want of a rate token. The
  generator spreads priority searches at random (0.24 M/s), and a third one arrives within 1 us of two admitted
  ones about that often. In the overload the priority rate doubles (0.5 M/s) and 7.6% are refused, again mostly
  for tokens. A processor that sends priority searches at random must expect to repeat a few percent of them. Spacing
  them well over 500 ns apart should avoid the rate limit, which was not run.
- In the overload every refused priority search found its reserve or its tokens spent. None was refused for the
  packer's 16 entries. With the reserve open to normal requests (`--plant reserve`, normal cap 16 and limit 52),
  7,186 were refused because normal requests held all 16 entries, which is the failure that the reserve removes.
- Counting only normal entries against the cap of 14 changes one BUSY result in three runs.

### Priority rules

`make -f mk/cppmodel.mk packer-model-test` (part of `model-test`) runs `packer_model --selftest`, seven checks on
short runs, and then each planted fault, which must fail its own check and no other.

```
PASS class off ignores the bit: 490 marked searches, busy 22 against 22
PASS normal keys within 1 us at the reference load: max 683 ns
PASS priority keys within 560 ns at the reference load: max 496 ns
PASS at most two priority admissions in 75 cycles: most 2, 7767 refused for tokens
PASS normal keys within 1 us under priority searches at the token rate: max 653 ns
PASS priority admitted from its reserve under overload: 909 admitted, refused for reserve 10, tokens 69, entries 0, most normal entries 14
PASS a priority admission never ends a waiting head: 36 passed, 0 ended
7 passed, 0 failed
planted fault reserve caught: FAIL priority admitted from its reserve under overload: 713 admitted, refused for reserve 5, tokens 39, entries 231, most normal entries 16
planted fault rate caught: FAIL at most two priority admissions in 75 cycles: most 6, 0 refused for tokens
planted fault yield caught: FAIL a priority admission never ends a waiting head: 0 passed, 35 ended
```

With the rate tokens taken out, the normal wait stayed within 1 us (700 ns at a 25% priority share), so only the
count of admissions per window catches that fault in these runs.

### Lifecycle model

`make model MODEL_THREADS=4` on commit 2797121 ended with `model: 21 passed, 0 failed`. The lifecycle model's
priority runs have three contexts, one segment per request, one tag, the processor sending only into a free slot
and a packer of three entries (normal cap 1, two reserved). The earlier runs kept their state counts.

| Constants | States | Time | Result |
|---|---|---|---|
| PRIORITY=true | 1,297,860 | 29 s | no error, liveness holds |
| PRIORITY=true, KEEP_HEAD=false | 77 | <1 s | "priority admission made a waiting head BUSY" |
| PRIORITY=true, NORMAL_CAP_OWN=false | 98 | <1 s | "priority entry took a normal entry's place" |
| PRIORITY=true, RESERVE_KEPT=false | 70 | <1 s | invariant "normal requests stay out of the reserved entries" failed |

With two tags the passing run reached 6,251,976 states in 164 s on four threads, too close to the 300 s limit on
fewer threads, so the kept run has one tag.

NORMAL_CAP_OWN=false counts every entry, priority ones too, against the normal cap, which is one reading of "the
packer holds fewer than 14 requests". Its counterexample is five steps long: a priority search and then a normal
request arrive, both ask, the priority search is admitted and the normal request, whose charge fits, is refused
because the priority entry fills the scaled cap. At full size, a packer holding 13 normal requests and one priority
search refuses a normal request that would have fitted. The packer model shows no difference at the reference load
(one BUSY result in three runs), so the cost is small, but the reserve is then not kept apart from the normal
entries.

### Not covered

- The packer model keeps a finished priority entry in the buffer until every older entry has left, as the buffer
  retires in order. Such an entry is no longer pending but still counts against the 16 entries, so a priority
  search can in principle be refused for entries with its reserve and tokens free. No run showed it (priority
  shares of 1 to 25% in the overload), and the lifecycle model leaves the entry at the issue of its last key.
- Table writes with priority searches, and link loss with priority entries pending, were not run in the packer
  model. The E1 case of a normal request admitted at the limit and then overtaken by two four-segment priority
  searches was not set up as a directed run, only met at random.
