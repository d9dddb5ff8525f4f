# Admission answer rate under one-segment searches at line rate

With one-segment searches at line rate on both links, results spent more than 3 us in the device at small
values of `ADMIT_LIMIT`, and at the default limits the worst result came within about 250 ns of the bound.
The packet FIFOs grew because admission answers came slower than requests arrived.

## Cause in the packer

The admission thresholds are registered a cycle ahead. The threshold of the cycle after a round's apply was
built from the issued count before the apply, and in the apply cycle itself the charge and the uncredited count
were both about to change. The packer therefore answered nothing in those two cycles unless its buffer was full.
A refusal for the charge, which is what a small `ADMIT_LIMIT` gives, waited up to two cycles, so an answer took 5
to 6 cycles from the request instead of 3.

The packer now answers in every cycle. The threshold register counts the command that the current cycle's apply
issues. In the apply cycle the request is checked against the threshold plus the round's slack (the charge that
the round frees, less four quarter slots per issued command), which is a local register loaded with the decision
and zero in every other cycle. An admission in the apply cycle adds its need less the freed charge. RTL at
6bbcd74, model at fedd996.

## Unit test

`make -f mk/packer.mk packer-test-verilator`, answer rate cases (two requests outstanding per link, one
one-segment search every three cycles on each link, refusals final):

| limits | before (f0f0fd2 RTL) | after (6bbcd74) |
|---|---|---|
| `ADMIT_LIMIT` 1, 2, 3, `HOLD_LIMIT` 20 | 5, 5, 6 cycles from asking | 3 cycles |
| `ADMIT_LIMIT` 13 with `HOLD_LIMIT` 20 and 124, `ADMIT_LIMIT` 2 with `HOLD_LIMIT` 1 | 6, 6, 7 cycles | 3 cycles |

## Top level

`TEST=one_lane_both_long SEED=n make -f mk/tb.mk tb-run` with `PLUSARGS=+admit_limit=n` where given, 40 us of
traffic, worst in-device time outside the TCAM of the worse link:

| `ADMIT_LIMIT` | seed | before (f0f0fd2) | after (6bbcd74) | BUSY after, A / B |
|---|---|---|---|---|
| 13 | 1 | 2,745 ns | 1,999 ns | 230 / 239 of 1,022 |
| 13 | 2 | 2,842 ns | 2,322 ns | 200 / 264 |
| 13 | 3 | 2,767 ns | 1,871 ns | 256 / 218 |
| 3 | 1 | not run | 3,410 ns (FAIL) | 332 / 333 |
| 2 | 1 | 7,887 ns (FAIL) | 3,818 ns (FAIL) | 552 / 556 |
| 1 | 1 | 5,306 ns (FAIL) | 3,823 ns (FAIL) | 787 / 786 |

```
[215000000] PASS one lane on both links: processors sent 24.93 and 24.93 M requests/s (bound 23)
[221400000] PASS in-device time outside the TCAM at most 3000 ns (A 1776 ns over 1022, B 1999 ns over 1022)
[223000000] FAIL in-device time outside the TCAM at most 3000 ns (A 3818 ns over 1022, B 3767 ns over 1022)
```

The packer model at the reference load (`make -f mk/packer.mk packer-model`, seed 1, 20 ms) gives 334 BUSY
against 327 before, a worst packer wait of 767 ns against 783 ns, and at most 16 entries and 43 quarter slots of
charge.

## What is still missed

Small limits still fail. A probe of the admission handshake (not committed) shows that the packet FIFOs still
grow there, so the requests are still answered slower than they arrive, now for reasons outside the packer's
cycles:

- The allocator asks for at most two requests of a link at a time and the third asks only when the second has
  become the head. A granted head leaves in the cycle its answer arrives, a refused one a cycle later, and an
  entry behind a refused head does not ask. With the packer's 3-cycle answer, two granted requests take 5 core
  cycles and two refused ones 7, against 6 for 25 M requests/s at 75 MHz. Small limits refuse most requests.
- The packer answers one request per cycle for both links, so asks of the two links that arrive together delay
  one of them by a cycle.

At the default limits the steps from the receiver pins to the answer measure about 290 ns against the 197 ns of
the latency table (probe on `smoke`, f0f0fd2, link A means): pins to packet commit 82 ns, commit to the parser's
header accept 117 ns (158 ns worst), header to the admission request 68 ns, request to answer 52 ns (80 ns worst,
40 to 53 ns after the change). The receiver and the FIFO crossing hold most of the excess.
