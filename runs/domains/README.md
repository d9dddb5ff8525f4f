# Domain checkerboard: placement methods and routed seeds

The per-unit zone table is replaced by three domains for the whole die (`flow/domains.py`): block columns on the
six tap ranges with 2 gap columns, block rows of 8 (trials) or 9 (final) logic rows with 2 gap rows, block (b, c)
in domain (b + c) mod 3. Copy k of every triplicated unit, with the chain, LUT RAM and DI partners of its cells,
is held to domain k.

## Fill

`make domain-fill` on the packed netlist, fullest domain, `TRELLIS_COMB`:

| netlist | blocks | domain 0 | domain 1 | domain 2 |
|---|---|---|---|---|
| 7de3ef5 (trials) | 8 rows | 59.9% | 60.4% | 60.6% |
| final RTL (f951c1b) | 8 rows | 64.8% | 65.2%, over the limit | 65.4%, over the limit |
| final RTL (f951c1b) | 9 rows | 62.9% | 63.8% | 63.3% |

The window check over each big unit's footprint in the unzoned placement of seed 1 of 7de3ef5
(`python3 flow/domains.py --placed ...`) fails as expected: the worst 3 by 3 block windows of the packer, the tag
tracker and both allocators fill one domain to 100.5% to 101.1%. Every big unit has to spread beyond its unzoned
footprint.

## Methods on one netlist (RTL of 7de3ef5, 8-row blocks)

Both methods of the plan, and the two variants that the first one needed, on seeds 1 and 2 (and 3, 4 for the swap),
against the unzoned placement of the same netlist. Wire length is nextpnr's placer figure.

| method | after strict legalisation | after refinement | legalisation moves | routing |
|---|---|---|---|---|
| unzoned static placer (reference) | 456,567 / 441,520 | 375,604 / 365,521 (372 / 426 s) | none | 270 to 290 s unloaded (earlier records) |
| static placer with the domain regions | 878,469 / 921,868 | no progress: still at iteration 1 after 30 minutes | not reached | not reached |
| HeAP with the domain regions | 824,144 / 854,774 at iteration 21 | no progress after 15 minutes | not reached | not reached |
| unzoned static placer, then the swap legaliser (`PNR_METHOD=swap`) | as unzoned | as unzoned | 35,257 to 36,898 cells, 14.9 to 16.1 tiles a cell | 210,426 to 233,361 of about 270,100 arcs left after 2,038 to 3,342 s, stopped |
| static placer with the domain regions and a lattice of whole tiles, then the swap legaliser | 834,867 (seed 1) | 468,884 (459 s) | 14,229 cells, 13.2 tiles a cell | see below |

The static placer's refinement checks the region of the cell it moves but not of the cell it displaces. A copy
cell displaced deep into a block of another domain then searches a small window for a bel of its own region
without end, which is why both region runs stalled. The escape lattice (one tile in every 3 by 3 open to every
region) ends that, and the legaliser then moves the copy cells left on lattice tiles of another domain.

The swap legaliser alone keeps the unzoned wire length until it moves a third of the copy slices by 15 tiles on
average, and router1 makes little headway on the result. Its first version stopped on 17 slices whose control
set (clock and LSR, which a tile shares) no free slice of their domain could take; they now swap with a slice of
their own copy in a tile they fit, which then finds a place of its own.

## Final RTL (f951c1b, 9-row blocks)

`make pnr-seeds` (seeds 1 to 4, static placer with the domain regions and the escape lattice of first slices,
`flow/domain_legalise.py`, router1), seeds 5 and 6 with whole lattice tiles (`KT_DOMAIN_LATTICE_TILES=whole`), and
seed 7 with router2 on 4 threads (`PNR_ROUTER=router2 PNR_THREADS=4`), side by side with the unzoned seeds of
`runs/full_final/` on a shared machine. The unzoned placement of the same netlist reaches a wire length of 427,537
(seed 1) and router1 routes it in 436 to 448 s.

| seed | lattice | wire length after refinement | legaliser | routing | state when stopped |
|---|---|---|---|---|---|
| 1 | first slice | 586,361 | 10,596 cells, 15.07 tiles a cell | router1, 293,951 arcs | 228,992 left after 2,636 s |
| 2 | first slice | 599,470 | 10,475 cells, 16.55 tiles a cell | router1, 294,124 arcs | 230,948 left after 2,611 s |
| 3 | first slice | 602,698 | 9,962 cells, 14.31 tiles a cell | router1, 293,930 arcs | 174,628 left after 4,411 s |
| 4 | first slice | 613,230 | 10,265 cells, 14.93 tiles a cell | router1, 294,116 arcs | 214,793 left after 2,605 s |
| 5 | whole tiles | 547,081 | 17,047 cells, 18.16 tiles a cell | router1, 294,051 arcs | 256,359 left after 1,477 s |
| 6 | whole tiles | | stopped: one LUT and flip-flop pair of allocator A's copy 2 found no slice of its domain whose tile takes its control set | not reached | |
| 7 | first slice | 594,881 | 10,097 cells, 14.76 tiles a cell | router2, 4 threads | 109,620 overused wires after iteration 4 |

The trial of the whole-tile lattice on the netlist of 7de3ef5 (seed 1, router1, 270,112 arcs) still had 83,304
arcs to route after 5,842 s.

No domain seed of the final RTL routed in the session, so no clock, voted path or crossing figure exists for the
domain layout. Router1's count of arcs left fell by only 65,000 to 79,000 in about 2,600 s, and router2's
overused wires stopped falling (144,747, 118,409, 109,304 and 109,620 in its first four iterations, about three minutes each). The wire length is 1.37 to
1.43 times the unzoned figure, on a device whose LUT sites are 89% used, where the same placer's unzoned result
routes in about 7 minutes. The cause is the spreading that the domains force: in the unzoned solve every big unit
stacks its three copies, where each domain has only a third of the sites, so a third to a half of each copy must
leave that footprint, and the cells of no copy that it displaces go with it. The design being 8 points fuller than
the 7de3ef5 netlist, whose lattice trial was routing faster, adds to it.

Causes worth taking up next: a placer that spreads each copy within its domain before legalisation rather than
after (the solve itself ignores the regions), fewer LUTs in the voted registers and the allocator, and a timing
closure of the unzoned final RTL first, since it misses three clocks by itself.

The domain check fails on every unzoned netlist, as it must (seed 2: 37,723 copy cells outside their domain), and
its self-test moves one copy cell that sits in its own domain into the nearest block of the next domain and counts
it caught by the rise in misplaced cells.

## Placement picture

Seed 8 of the final RTL, placed with the domain regions and the escape lattice (`--no-route`, so before the
legaliser), domains shaded and copies coloured (copy 0 red, copy 1 blue, copy 2 green). The checkerboard of the
copies is plain; the 8,074 copy cells that the picture shows off their domain sit on lattice slices or in slices
shared with another copy, and `flow/domain_check.py` fails on this netlist for them, as it must. The legaliser,
run alone on this placement (`--run flow/domain_legalise.py`), stopped on one receive state machine LUT of copy 2
near X6/Y90 for which it found no free slice of its domain; on seeds 1 to 5 and 7 it placed every copy cell.

![domain placement, seed 8](placement_domains_seed8_f951c1b.png)

## Refinement after the legaliser

The legaliser leaves every copy cell in its domain but moves about 10,600 of them by some 15 tiles, and the wire
length (sum of net bounding boxes in tiles, without the global clocks) rises to 1,036,149 on seed 1 of the final
RTL. `flow/domain_refine.py` runs after it as a second pre-route hook. It writes the logic sites, the domain that
their cells require, their flip-flop control sets and the nets to a file, and `build/domain_refine` (from
`flow/domain_refine.cpp`) anneals them at low temperature with incremental bounding boxes, swapping two units'
contents when each may stand at the other's place. A copy unit stays in its own domain, and a unit of no copy may
go anywhere, gaps and lattice tiles included. A unit with a carry chain cell, every unit of a LUT RAM tile and a
cell with a bel constraint stay put. The hook then rebinds each moved cell to the same bel in its new place,
refuses a permutation that puts a copy unit outside its domain, and fails unless `isBelLocationValid` holds for
every bel of every tile it touched.

Three unit sizes were tried, all on the legalised placement of seed 1 (`--no-place`, the placement loaded by
`flow/placement_load.py`):

| unit | units movable | wire length after | change | anneal | hook in all |
|---|---|---|---|---|---|
| whole logic tile (4 moves a unit and step) | 8,630 of 10,455 | 961,816 | -7.2% | 16 s | 46 s |
| slice | 31,196 of 41,820 | 814,584 | -21.4% | 76 s | 107 s |
| LUT and flip-flop pair (the default) | 60,074 of 83,640 | 713,435 | -31.1% | 132 to 166 s | 171 to 212 s |

Every run used the seed 1 of the optimiser and the same schedule (start at 1% uphill acceptance, 10 moves a unit
and temperature step, window of 12 tiles shrinking with the acceptance rate), and two runs of the pair unit on the
same input reached the same cost. The time depends on the load of the machine.

A whole tile mixes the copy slices that the legaliser placed with unrelated cells, so moving it helps one slice and
hurts the others. A slice or a pair may only enter a tile whose flip-flops have the same clock and set or reset net,
inversion and asynchronous mode, and a pair must also share the clock enable and global set or reset with the other
pair of its slice, which is the tile and slice rule of nextpnr-ecp5. The bel check found no illegal bel in any of
the three runs. A hotter start does not help: with the slice unit, starting at 30% uphill acceptance melts the
placement first and ends at -8.2%, and twice or 2.5 times the moves per step gains one or two points more.

Router1 (one thread, on a shared machine) on the same placement, arcs left against routing time:

| routing time | unrefined | tiles | slices | pairs |
|---|---|---|---|---|
| 300 s | 249,746 | 236,040 | 203,636 | 193,385 |
| 600 s | 242,410 | 227,059 | 183,778 | 163,812 |
| 900 s | 237,657 | 219,965 | 171,347 | 139,778 |
| 1,200 s | 234,804 | 216,544 | 162,162 | 128,688 |
| 1,800 s | 230,779 | stopped at 1,425 s (215,108) | stopped at 1,365 s (157,263) | 107,366 |
| 2,400 s | 228,709 | | | 88,008 |
| 3,000 s | 226,063 | | | 78,141 |
| 3,600 s | 223,109 at 3,871 s, stopped | | | 68,236 at 3,582 s |

The refined pairs route about three times as fast as the unrefined placement in the first hour, but neither is
routed at an hour. Router2 on 2 threads with the refined pairs brought the overused wires down from 116,639 to
41,362 in six iterations, where the unrefined placement of seed 7 stayed at about 110,000, and then rose again
every iteration to 64,843 at the thirteenth, where it was stopped.

Seed 2 through `make pnr SEED=2` (static placer 599,470, legaliser 10,475 cells moved 16.55 tiles a cell, then the
refinement of pairs from 1,102,842 to 762,152, -30.9%, in 130 s) had 132,165 arcs left after 882 s of router1,
close to seed 1, and 84,808 after 2,101 s, when it was stopped. Seed 1's refined pairs were left routing past the
hour and had 33,458 arcs left at 6,348 s, when they were stopped too.

Not done: the refinement of the swap method's placement. Its legaliser (35,000 cells to move on this netlist) was
still running after 105 minutes and was stopped, so no figure exists for it. The refinement ignores timing and
congestion, and no refined layout has routed, so there is no domain check, clock or voted path figure of one yet.

## Where the wire goes

Seed 1 of the final RTL of f951c1b, placed twice with `--threads 4`: unzoned, and with the domain regions and the
escape lattice, with placement dumps before and after `flow/domain_legalise.py`. `flow/wire_classes.py` sums the
net bounding boxes of the synthesized netlist (fanout up to 200) by class of net:

| placement | all | free cells only | one copy | between copies of a unit | copy and free |
|---|---|---|---|---|---|
| unzoned | 386,560 | 198,776 | 118,395 | 59,085 | 10,304 |
| domain regions, before the legaliser | 536,637 | 178,390 | 196,636 | 144,518 | 17,093 |
| after the legaliser of 7aae5b3 | 978,465 | 393,977 | 293,408 | 263,364 | 27,716 |
| after the legaliser of 26456b0 | 861,358 | 311,444 | 278,652 | 246,663 | 24,599 |

The regions themselves cost 39%, most of it in the nets between the copies of a unit (each copy's voted state
drives the voters of all three copies, 626 bits per allocator copy, 331 per tag tracker copy, 82 per packer copy).
The legaliser then nearly doubled the total. It moved 4,268 stray slices by about 15 tiles to the nearest slice of
their domain that it could take, and a swap sent that slice's cells of no copy the same distance the other way.
The legaliser of 26456b0 first tries to put a stray slice, pair by pair, into free LUT and flip-flop bels of its
own domain within 16 tiles, and returns the cells of no copy that a swap sent away to free bels within 12 tiles of
where they were, while a count of the free LUT bels of each domain keeps room for the cells split from slices of
two copies. That gives back 117,000 tiles (12%) on the same input. Wider hole searches (24 tiles) gain nothing
more, and placing the split cells first loses 6%.

Router2's congestion maps (`--router2-heatmap`, first iteration, same two placements) show the cause as routing
demand. The domain layout uses about twice the length-6 wires of the unzoned one (H06 54,790 against 26,026, V06
60,632 against 25,620), their overuse rises from 5,208 to 23,413 (H06) and from 2,439 to 19,890 (V06), and 2,494
tiles are above 40 in the congestion map against 167. The hot tiles form one region in the left centre of the die,
around the big triplicated units, while the right third stays cool. Router2 on the unzoned placement fell from
91,331 overused wires to 325 at its thirtieth iteration but never reached zero in 65, where router1 routes the same
placement in about 7 minutes.

## Release seeds of 8c676d4

`make pnr SEED=n PNR_THREADS=2` (the flow that is now `PNR_METHOD=greedy`) for seeds 1 to 4 on the netlist of 8c676d4 (identical to that of e82b3af): static
placer with the domain regions and the escape lattice, the legaliser with the pair placement and the return of
cells of no copy, the refinement of pairs, router1, side by side with the unzoned seeds 1 and 2 and the release
simulations on a shared machine. Seeds 3 and 4 first stopped in the legaliser, where a cell split from a mixed slice
found no free bel of domain 2 ("no free slice of domain 2 ... (0 slices with the bels free)"); since dd3e50a such
a cell takes the bels of cells of no copy in a slice of its domain, and those move to free bels nearby (197, 189 and
18 groups on seeds 2, 3 and 4). Seed 2 was ended by a stray signal during placement and run again with seeds 3 and
4. Seed 1 ran the legaliser before that change and never reached the new path, so its placement is the one the
final legaliser gives for the same input.

Wire length (nextpnr's figure after its refinement, then the hook's own figure, which counts the same nets):

| seed | static placer with regions | after the legaliser | after the refinement | unzoned, same netlist |
|---|---|---|---|---|
| 1 | 619,688 | 1,038,956 | 780,744 (-24.9%) | 424,990 |
| 2 | 641,910 | 1,117,828 | 801,905 (-28.3%) | 434,917 |
| 3 | 627,504 | 1,008,889 | 758,829 (-24.8%) | |
| 4 | 630,757 | 1,145,219 | 824,780 (-28.0%) | |

Router1, arcs left of about 303,300, against routing time (one thread each):

| routing time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 600 s | 189,194 | 200,969 | 181,336 | 213,905 |
| 1,200 s | 163,820 | 177,873 | 146,474 | 192,404 |
| 1,800 s | 146,704 | 163,524 | 123,413 | 180,268 |
| 2,400 s | 140,318 | 149,507 | 110,673 | 169,325 |
| 3,600 s | 120,372 | 135,165 | 94,279 | 152,349 |
| 4,800 s | 106,840 | 118,444 | 76,886 | 137,370 |
| 6,000 s | 97,344 | 108,409 | 66,671 | 126,345 |
| 7,200 s | 86,388 |  |  |  |
| last reading | 80,567 at 8,483 s | 108,016 at 6,026 s | 65,851 at 6,097 s | 125,499 at 6,046 s |

None of the four had routed when the session ended, and the runs were stopped with it, so the domain check of a
routed netlist, the clocks, hold, voted paths and routed crossings of the domain layout, and the bitstream of the
committed seed do not exist for this RTL. The legaliser moved 16,393 to 18,666 cells by 11.2 to 13.1 tiles, about
as many as before its change, because a netlist 91.5% full leaves the domains almost no free LUT bels (the count of
spare LUT bels is below the reserve on every seed, so the pair placement took only a few hundred slices).

## Annealing legalisation with the demand term

The greedy legaliser above moves 16,000 to 18,700 cells by 11 to 13 tiles, and the refinement after it starts from
a temperature sampled from the mean uphill step of its moves, which melts the placement: on seed 3 of the release
netlist its first step accepts 29% of the moves and raises the cost from 980,324 to 1,284,673 before it cools to
731,093. The refinement then has to find a new placement rather than mend the old one.

`flow/domain_anneal.py` runs the same optimiser in a legalising mode on the placer's own result, before the
legaliser. A pair of copy k that lies in domain k stays there, a pair left outside (6,452 to 7,432 pairs, most of
them on lattice slices) may only move into domain k, and pairs of no copy go anywhere. Every stray costs a penalty
that starts at one mean uphill step and grows by 15% per temperature step, and a last pass puts any stray that is
left in the cheapest of 64 sampled sites of its domain. A pair whose LUT and flip-flop belong to two copies (265 to
317 per seed) first sends one of them to a free bel of its own domain nearby. The cost also counts the routing
demand of each bin of 3 by 3 tiles above 1.3 times the mean, the demand of a net being its half perimeter plus two
spread evenly over the bins of its box (nets of up to 64 pins and 100 bins). The legaliser is left with the carry
chains, LUT RAMs and split pairs, 385 to 568 cells moved by about 8 tiles, and the refinement after it starts at 5
tiles. Both anneals take twice to two and a half times the moves per step of the earlier refinement.

The demand figure is set against the unzoned placement of seed 1 (`runs/full_final/`), which router1 routes in
501 s: no 3 by 3 bin holds a demand above 977 there. Measured with the same formula on the placement that router1
was given (placement dumps of the runs below, nets of up to 64 pins, same netlist):

| placement | seed | half perimeter | mean bin demand | 99th percentile | worst bin | bins above 1,000 |
|---|---|---|---|---|---|---|
| unzoned | 1 | 413,290 | 468 | 763 | 977 | 0 |
| static placer with the regions, strays left in place | 3 | 614,389 | 601 | 1,152 | 1,363 | 45 |
| greedy legaliser and melted refinement | 3 | 743,131 | 672 | 1,309 | 1,577 | 124 |
| greedy legaliser and melted refinement | 1 | 764,712 | 673 | 1,205 | 1,456 | 105 |
| annealing legalisation without the demand term | 3 | 657,937 | 630 | 1,239 | 1,465 | 100 |
| annealing legalisation with the demand term, melted refinement | 1 | 686,758 | 613 | 960 | 1,115 | 7 |
| same, with twice and a half the moves | 3 | 662,974 | 589 | 920 | 1,017 | 1 |
| `make pnr` (demand term, refinement from 5 tiles) | 1 | 657,193 | 599 | 946 | 1,052 | 4 |
| `make pnr` | 2 | 679,246 | 608 | 965 | 1,042 | 5 |
| `make pnr` | 3 | 672,451 | 591 | 932 | 1,028 | 3 |
| `make pnr` | 4 | 680,467 | 603 | 976 | 1,057 | 10 |

The demand term costs 2% of wire length and takes the worst bins down to the unzoned figure. The total demand
stays about 30% above the unzoned one, because a copy spreads over the blocks of its own domain, which meet only at
their corners.

Standalone runs of the optimiser on the files that the hooks wrote (`build/domain_refine UNITS MOVES`, seed 3)
give the start temperatures: on the annealed and legalised placement (806,890) a start at 1, 3 and 5 tiles ends
at 701,571, 692,336 and 688,369 against 726,971 from the sampled start, while on the greedy legaliser's output
(980,324) a start at 3 tiles ends at 746,594 against 731,093 sampled, so only the greedy output needs the melt. A
cold legalising anneal, with the penalty growing from 0.5 to 2 tiles, leaves most strays to the last pass and ends
at 860,618 to 886,535.

## Routed domain layouts

`make pnr SEED=2 PNR_THREADS=2` and `SEED=4` on commit 49ddbd7, whose netlist is that of e82b3af and 8c676d4.
Seeds 1 and 3 took the static placer's result of the same command from a placement dump and ran the same hooks
with the same options (`PNR_METHOD=load`), since the static placer gives the same placement for the same seed and
thread count (the dumps of seed 3 from two runs were identical). The variants ran the same way from the static
placement of their seed. Up to ten router1 runs shared the 15 cores of the machine, so the times are long by an
unknown factor. All clocks in MHz; core_clk 75, tcam_clk 100, the link clocks 125.

| method | seed | wire length | routed in | core_clk | tcam_clk | rx A | rx B | tx A | tx B | hold | domain check | voted paths over their period | crossings met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `make pnr` | 1 | 672,747 | 11,808 s | 58.61 | 57.01 | 122.23 | 99.56 | 124.33 | 119.20 | 0 | passes | 4 of 11 | 165 of 165 |
| `make pnr` | 2 | 694,566 | 4,680 s | 56.55 | 65.53 | 109.39 | 113.44 | 110.64 | 121.79 | 0 | passes | 5 of 11 | 165 of 165 |
| `make pnr` | 3 | 687,459 | 6,635 s | 56.31 | 61.64 | 93.84 | 114.00 | 133.46 | 129.28 | 0 | passes | 6 of 11 | 165 of 165 |
| `make pnr` | 4 | 695,888 | 14,844 s | 56.79 | 64.03 | 98.97 | 108.68 | 117.58 | 113.88 | 0 | passes | 4 of 11 | 165 of 165 |
| annealing legalisation without the demand term | 3 | 673,076 | 6,877 s | 56.72 | 73.71 | 111.19 | 119.19 | 117.97 | 121.64 | 0 | passes | 6 of 11 | 165 of 165 |
| same with the demand term and two and a half times the moves | 3 | 678,105 | 4,179 s | 50.73 | 67.39 | 99.93 | 119.46 | 129.53 | 122.70 | 0 | passes | 6 of 11 | 165 of 165 |
| unzoned (`runs/full_final/`) | 1 / 2 | 424,990 / 434,917 (nextpnr) | 501 / 615 s | 86.70 / 78.76 | 104.85 / 106.84 | 141.26 / 133.85 | 128.11 / 148.13 | 140.23 / 132.89 | 125.71 / 133.99 | 0 | fails by design | 0 | 165 of 165 |

Router1, arcs left of about 303,300 against routing time:

| routing time | greedy, seed 3 | greedy, seed 1 | no demand term, seed 3 | demand term, melted refinement, seed 1 | `make pnr` 1 | `make pnr` 2 | `make pnr` 3 | `make pnr` 4 | longer anneal, seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| 600 s | 181,409 | 205,414 | 153,154 | 165,942 | 143,666 | 118,862 | 138,224 | 156,395 | 112,018 |
| 1,200 s | 146,567 | 172,931 | 107,307 | 128,500 | 95,830 | 76,833 | 94,923 | 109,848 | 72,473 |
| 2,400 s | 111,633 | 142,731 | 69,252 | 92,196 | 57,134 | 41,317 | 56,184 | 74,466 | 37,944 |
| 3,600 s | 94,022 | 124,714 | 40,474 | 68,064 | 40,876 | 21,262 | 32,587 | 54,019 | 16,229 |
| 6,000 s | 66,360 | stopped at 4,839 s (109,692) | 11,282 | 43,618 | 22,987 | routed | 10,972 | 36,443 | routed |
| end | 28,988 at 10,942 s | | routed | 24,474 at 9,780 s | 11,808 s | 4,680 s | 6,635 s | 14,844 s | 4,179 s |

A domain layout of the release netlist now routes, every copy cell in its domain and no two copies closer than the
gap, with hold met and every routed crossing within its bound, but no clock of the core or the TCAM side comes
near its target. The best figures are core_clk 58.61 MHz (`make pnr` seed 1) against 75 and tcam_clk 73.71 MHz
(seed 3 without the demand term) against 100, and each link clock misses on some seed. The voted loops of both
allocators (15.8 to 17.6 ns), the packer (13.4 to 15.3 ns) and the tag tracker (13.0 to 14.7 ns, period 10 ns)
exceed their periods.

The cause is routing delay. The worst core_clk path of seed 2 has 1.92 ns of logic and 15.77 ns of routing, the
worst tcam_clk path 1.29 ns and 13.97 ns, where the unzoned seed 1 has 2.33 and 9.20 ns, and 1.92 and 7.62 ns. A
copy of a big unit spreads over several blocks of its domain, which meet only at their corners, so its own
next-state paths cross blocks of the other two domains, as the out-of-context runs show at a smaller scale
(`runs/core_ooc/`). None of the anneals weighs timing: nextpnr 0.11.1 gives a Python hook no criticality (its
timing result holds only the clock frequencies), so the pair moves undo the static placer's timing-driven
placement. The static placer with the regions and the lattice alone reaches 619,688 to 641,910 on seeds 1 to 4 (strays left in place).

Variants that were stopped: HeAP with the regions and the lattice, then the same hooks (seed 1, wire length
651,022): 182,569 arcs left at 600 s, behind every static start, stopped at 1,028 s. Router2 on 4 threads on the
greedy placement of seed 3 and on the demand-term placement of seed 1 brought the overused wires down to 47,436 and
40,356 at its sixth and seventh iteration and then up again every iteration, and both were stopped. The first runs
of the legalising mode failed: one moved a flip-flop into the pair of a carry cell, whose data input router1 could
not reach ("Failed to find a route for arc 0 of net g_link[0].u_link_tx.u_fabric.bad_snapshot_TRELLIS_FF_Q_DI"),
and the split of mixed pairs now leaves every pair with a carry, LUT RAM or DI partner cell to the legaliser.

Routed placement of seed 2, domains shaded and copies coloured as above. The copies fill their blocks over the
upper two thirds of the die, and the cells of no copy (grey) take the gaps and most of the lower rows.

![routed domain placement, seed 2](placement_domains_seed2_49ddbd7.png)

Not done: a timing-driven refinement (it would need the criticalities computed in the hook), a bitstream of the
committed seed, and the clock network exposure count on a routed domain layout (`make clock-exposure` was last run
on unzoned placements).
