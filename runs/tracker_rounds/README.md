# Tag tracker past the extra-beat limit

With the port saturated by four-lane searches and a burst of about 130 duplicated beats in the free bus cycles,
the tag tracker completed hundreds of lanes OK with the hit and index of an earlier command that had the same tag,
and it did not recover while the load lasted, nor after the device had been idle.

## Cause

- A queued beat kept only its 8-bit tag and lane, and was judged when it reached the head of the queue against
  whichever lanes then held its tag. The beat queue and its overflow queue hold 520 beats at up to three cycles
  each, longer than the 1,536 cycles in which the 256 tags come round at one command every six cycles, so an old
  beat was taken by the next command with its tag.
- A duplicate beat, or a beat answered in time that reached the head after its lane was marked missing, took the
  three-cycle classifier meant for rare faults. With its lane's own cycle, a four-lane command then cost the
  tracker about 16 cycles against the six it has, so the queue never drained under load.

## Fix

- Inside the tracker a tag carries two round bits, the wraps of the tag counter. The command builder writes the
  round into the tag map with the tag. A beat takes the round of the last command issued with its tag before it
  was sampled, so it can never match a command issued after it. The overflow queue keeps each copy's round beside
  the key word, and the copies vote it on read.
- A beat whose tag no command of the last 128 had is discarded on intake and counted as unexpected.
- Pairwise order compares of the first three lane and beat slots, prepared like the match flags, let a beat
  behind the head lane leave in the cycle it reaches the head, beside the lane's own action (`beat_free` in the
  voted extension state). Only a beat ahead of the head lane still goes through the classifier.
- The larger copies slowed the tracker out of context, so the timeout scan now picks its candidate by a tree of
  two-way selects and the extension state is voted in chunks whose mismatch flags are registered.

## Test

`extra_beats_past_limit` in the short suite judges every search lane against the TCAM table's answer to its own
key. Its phases are the steady load, the copies with an 18.2 us recovery window, 100 us after that, and 20 us
after an idle spell.

```
build/tb/vtop/tb_top +test=extra_beats_past_limit +seed=1 [+copies=N]
```

| run | copies | OK, another command's answer (window / after / after idle) | TIMEOUT | RSP_LATE |
|---|---|---|---|---|
| a2a0fba, seed 1 | 128 | 95 / 2,183 / 437 | 1,208 / 3,134 / 897 | 636 |
| a2a0fba, seed 1 | 130 | 100 / 2,179 / 434 | | |
| 772765b, seed 1 | 128 | 0 / 0 / 0 | 0 | 128 |
| 772765b, seed 2 | 128 | 0 / 0 / 0 | 0 | 128 |
| 772765b, seed 1 | 400 | 0 / 0 / 0 | 0 | 400 |

On a2a0fba the test passes with 0, 40, 96 and 112 copies, so the old tracker broke between 112 and 128.

## Out of context

`make -f mk/tcam.mk tcam-tracker-timing-unzoned TCAM_TRACKER_SEEDS="1 2 3 4 5 6"`, 133 MHz target, same tools.

| RTL | seed 1 | 2 | 3 | 4 | 5 | 6 | mean |
|---|---|---|---|---|---|---|---|
| a2a0fba | 134.68 | 134.37 | 131.11 | 137.74 | 133.53 | 131.41 | 133.8 |
| rounds, three bits, first form | 123.72 | 131.10 | 133.24 | 137.23 | 130.17 | 128.19 | 130.6 |
| f42b9e1 (two bits) | 131.18 | 129.89 | 129.90 | 128.44 | 129.28 | 136.30 | 130.8 |
| 4513359 | 136.41 | 131.22 | 136.84 | 134.03 | 135.92 | 129.45 | 134.0 |

The copies grew from 2,225 LUT4, 176 CCU2C and 913 flip-flops to about 2,540, 228 and 1,014 with three round
bits, and to 2,388 to 2,400, 225 and 976 on 4513359. The worst paths of every run are paths that were there before (the timeout scan's candidate select, the
shared lane store read, the pop into the tag map read decision), with 5.6 to 6.5 ns of their 7.3 to 8.1 ns in
route. The figures of 137.10 to 139.57 MHz that the README gave for the tracker come from c16a01a and were not
reached by a2a0fba either on these tools.

## Not run

The full-length runs, coverage and the planted upset runs were not run on this RTL.
