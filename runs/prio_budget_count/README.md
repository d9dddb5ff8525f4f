# Admission wait budget count of the priority class

With the priority class built in, `prio_one_segment_overload` and `prio_reset_device` failed the check that no
admission wait budget is spent while no normal head waits. They failed by 4 and 1 cycles on seed 1 (and the
overload test by 1 on seed 2) since the packer's direct answer, and both were listed misses of `make tb-priority`.
We traced them on the RTL of 8dc0384 with a temporary per-cycle trace of each link. It showed the admission
queue's head and the entry behind it, the asks and answers, `wait_left` and the monitor's state, dumped around every
counted cycle. The trace was not committed.

## Cause

Every counted cycle, in both tests and on both seeds, comes from the same sequence. The head asks, and the entry
behind it asks before the head's answer is in. Both are refused. The head waits for the second answer, asks again and
is granted. The entry behind is then the head with its refusal already in, so it waits. It spends the budget and
asks again, as the specification's admission section requires. The monitor cleared its waiting flag on the head's
grant, so it counted that spending as budget spent with no head waiting. The allocator is right and the RTL is
unchanged.

Link B of `prio_one_segment_overload`, seed 1, with core cycles counted from reset and values as the monitor samples
them (H is the head, S the entry behind it):

| cycle | ask | answer | wait_left | monitor before the mend |
|---|---|---|---|---|
| 12658 | S, first | H refused | 11 | waiting |
| 12660 | | S refused | 10 | waiting |
| 12662 | H, again | | 8 | waiting |
| 12664 | | H granted | 6 | not waiting |
| 12666 | S, again | | 4 | not waiting |
| 12667 to 12669 | | S granted at 12668 | 3, 2, 1 | counted |

Link A of the same run (cycles 12612 to 12621) and link A of `prio_reset_device` (cycles 27844 to 27851) show the
same steps.

## Mend

The monitor now keeps every normal request that has asked in a line per link until the request is granted or gets
BUSY, and pairs each answer with its own request. A link's head waits while any request in its line is refused.

Two earlier forms of this mend still failed, because they took the entry's first ask for the head's second one.
That ask reached the monitor in the same cycle as the head's refusal in the overload test, and in the cycle after
it in `prio_reference_load_full` (seed 2, link B, cycles 32950 to 32961, 2 cycles counted). The allocator acts on
a refusal from its registered answer, so a refused head asks again or gets BUSY two cycles after the refusal is
seen at the earliest. The monitor now gives an ask or a BUSY result to the refused head only from then on, and it
takes the answer of a cycle after that cycle's asks and BUSY results.

The specification's admission section now says that a refused entry behind the head waits once the head leaves.

The summary count of waiting heads BUSY with budget left now includes heads that get BUSY because the entry behind
them was admitted. It is 3 and 5 in the overload test on seeds 1 and 2, and 16 and 19 in the full-length run. The
old monitor had dropped those heads at the entry's grant. The checked count, heads made BUSY after a priority
admission, stays 0.

## Runs

| run | before (8dc0384) | after |
|---|---|---|
| `prio_one_segment_overload`, seed 1 | fails, 4 cycles | passes, 0 |
| `prio_one_segment_overload`, seed 2 | fails, 1 cycle | passes, 0 |
| `prio_reset_device`, seed 1 | fails, 1 cycle | passes, 0 |
| `prio_reset_device`, seed 2 | not run | passes, 0 |
| `prio_burst_behind_normal`, seed 2 | fails, 1 cycle (not traced) | passes, 0 |
| `make tb-priority`, seed 1 | not run | 11 passed, 0 failed, no known misses |
| `make tb-priority`, seed 2 | not run | 10 passed, `prio_upsets` fails its copy agreement check (known issue) |
| `prio_reference_load_full`, seeds 1 and 2 | fails, 12 and 6 cycles (`make tb-full` on 4fd630b, RTL of 8dc0384) | budget check passes, 0 cycles on both; `no BUSY result to a normal request` fails (31 and 35 normal BUSY, known issue of the lowered normal limit) |
| planted `budget_no_wait` | | caught, 144 cycles counted |

The new planted fault `budget_no_wait` spends the budget in every cycle that a normal head is at the queue,
waiting or not. `prio_one_segment_overload` fails the budget check with it. `make -f mk/tb.mk tb-priority-plant`
caught `reserve_spent`, `normal_limit`, `budget_no_wait` and `head_budget`. The row of `no_rate_limit` no longer
matched its line after the packer's priority state was renamed `prio_own`. It now follows the line and is caught
by `prio_reserve_spent`.

## Not checked

- No run showed an answer whose request had already left the line. That happens when a head that may not wait gets
  BUSY after the entry behind it has asked, and the monitor then gives the answer to the entry.
