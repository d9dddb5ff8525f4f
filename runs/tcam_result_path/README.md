# One-link result bursts and uncorrectable tag map words in the unit testbench

Two cases were added to tb/unit/tcam/tb_tcam_unit.sv and run against the design before and after their fixes,
with Icarus (`iverilog -g2012`, then `vvp -n`) and the default latencies of the testbench.

## One-segment burst at the admission limit

Thirteen full commands of one-segment searches of link A (52 requests, the most that `ADMIT_LIMIT` = 13 lets
into one link at once) go out back to back, with one link B search behind them. The TCAM model answers every
lane, and the link's emitter writes one word per cycle, so completions arrive at four per six cycles and leave
at one per four cycles.

| completion queue | tracker held back | beat queue overflow | link B result after its command reached the TCAM | wrong results |
|---|---|---|---|---|
| 32 entries, ready below 24 (commit 3df15c4 with the old splitter, build copy) | 35 cycles | yes | 274 cycles | 4 (3 of link A, 1 of link B, TIMEOUT) |
| 64 entries, ready below 57 (commit 23af014) | 0 cycles | no | under 50 cycles | 0 |

With the old queue the splitter dropped ready after 24 completions. The tracker then held its head lane, beats
kept arriving, the beat queue overflowed and the lanes whose beats were lost timed out on both links. A burst of
52 now stays below the threshold even with the emitter stopped.

This does not give the result path its margin. At the one-segment line rate the emitter, the result store and
the crossing FIFO in the transmitter all run at exactly 100 M words/s, so a backlog left by one burst does not
drain while that load lasts. The queue term of the 3 us budget, computed with the writer's six words per 60 ns,
is 1,300 ns for a burst that finds the queue empty.

## Uncorrectable tag map words

Two bits are flipped in a tag map entry, in its name word or in both, in the cycle after the builder writes them.

| design | entry bad | name word bad | both bad |
|---|---|---|---|
| tracker ignoring the name word (as before commit 7b4291a, build copy) | lane dropped, request never completes | result correct | lane dropped, counted |
| commit 7b4291a and later | ECC_ERROR in that lane, result sent, context retired, beat counted late | result correct | lane dropped, counted |

With the name word ignored the run reported `327 passed, 8 failed`: two requests never completed, so every
later wait for all requests failed (five checks), the drop count rose for entries with a good name word (two
checks) and two retirements were missing. The same cut is now part of `make -f mk/tcam.mk tcam-selftest`, which
requires tb_tcam_unit to fail with it.

## Not checked

The burst was run with an empty completion queue at its start and with the result FIFO never full. A second burst
on top of a backlog, and the 3 us bound at the one-segment line rate, were not run. The top-level testbench was
not run on these commits.
