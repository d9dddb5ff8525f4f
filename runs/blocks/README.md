# Blocks sized to the units: block table, out-of-context runs and full-size runs

The checkerboard of 48 small blocks (`runs/domains/`) is replaced by 12 large blocks, 4 block columns on whole tap
ranges and 3 block rows, block (b, c) in domain (b + c) mod 3. Copy k of the packer, of each context allocator and
of the tag tracker is held to one block of domain k (its own nextpnr region), and the three copies of each of these
units take three blocks round one block corner. The other triplicated units keep the domain-wide rule.
`flow/domains.py` searches the column grouping, the row split and the corners from the copy sizes of the packed
netlist, and the place and route hooks and `flow/domain_check.py` read the block table that it writes.

All runs below are on the RTL of e82b3af (the full netlist is the synthesized netlist of that commit; the
out-of-context netlists are synthesized from the same RTL by the targets named). Flow commits are named per row.

## Block table

`make domain-fill` (commit 72093a4), 10 column groupings, 703 row splits with block rows of at least 15 logic
rows, 24 corner assignments each:

```
domains: allocator A copies 2801/878/0, 2801/878/0, 2804/878/0 (TRELLIS_COMB/TRELLIS_FF/TRELLIS_RAMW)
domains: allocator B copies 2795/878/0, 2795/878/0, 2815/878/0 (TRELLIS_COMB/TRELLIS_FF/TRELLIS_RAMW)
domains: packer copies 3825/1331/48, 3823/1331/48, 3955/1331/48 (TRELLIS_COMB/TRELLIS_FF/TRELLIS_RAMW)
domains: tag tracker copies 2382/1406/0, 2386/1406/0, 2381/1406/0 (TRELLIS_COMB/TRELLIS_FF/TRELLIS_RAMW)
domains: 24 corner tilings searched, worst copy fill 64.9%, talking units 5 blocks apart in all
domains: corners allocator A 1,1, allocator B 1,3, packer 2,3, tag tracker 2,1
domains: block fill self-test caught: allocator A copy 2 raised from 2804 to 2809 TRELLIS_COMB cells in 4320 sites
```

| block | columns | rows | domain | copy | `TRELLIS_COMB` | `TRELLIS_FF` | `TRELLIS_RAMW` |
|---|---|---|---|---|---|---|---|
| 0,0 | X2-20 | Y2-32 | 0 | allocator A 0 | 2,801 / 4,408 (63.5%) | 878 / 4,408 (19.9%) | 0 / 551 |
| 0,1 | X23-42 | Y2-32 | 1 | allocator A 1 | 2,801 / 4,640 (60.4%) | 878 / 4,640 (18.9%) | 0 / 580 |
| 0,2 | X45-85 | Y2-32 | 2 | allocator B 2 | 2,815 / 9,512 (29.6%) | 878 / 9,512 (9.2%) | 0 / 1,189 |
| 0,3 | X88-124 | Y2-32 | 0 | allocator B 0 | 2,795 / 8,584 (32.6%) | 878 / 8,584 (10.2%) | 0 / 1,073 |
| 1,0 | X2-20 | Y36-64 | 1 | tag tracker 1 | 2,386 / 4,104 (58.1%) | 1,406 / 4,104 (34.3%) | 0 / 513 |
| 1,1 | X23-42 | Y36-64 | 2 | allocator A 2 | 2,804 / 4,320 (64.9%) | 878 / 4,320 (20.3%) | 0 / 540 |
| 1,2 | X45-85 | Y36-64 | 0 | packer 0 | 3,825 / 8,856 (43.2%) | 1,331 / 8,856 (15.0%) | 48 / 1,107 (4.3%) |
| 1,3 | X88-124 | Y36-64 | 1 | allocator B 1 | 2,795 / 7,992 (35.0%) | 878 / 7,992 (11.0%) | 0 / 999 |
| 2,0 | X2-20 | Y67-93 | 2 | tag tracker 2 | 2,381 / 3,800 (62.7%) | 1,406 / 3,800 (37.0%) | 0 / 475 |
| 2,1 | X23-42 | Y67-93 | 0 | tag tracker 0 | 2,382 / 4,000 (59.6%) | 1,406 / 4,000 (35.1%) | 0 / 500 |
| 2,2 | X45-85 | Y67-93 | 1 | packer 1 | 3,823 / 8,200 (46.6%) | 1,331 / 8,200 (16.2%) | 48 / 1,025 (4.7%) |
| 2,3 | X88-124 | Y67-93 | 2 | packer 2 | 3,955 / 7,400 (53.4%) | 1,331 / 7,400 (18.0%) | 48 / 925 (5.2%) |

Block rows of 29, 27 and 25 logic rows. Domains 0, 1 and 2 hold 52.5%, 54.4% and 54.8% of their LUT sites in copies.

The worst block is at 64.9%, 0.1 point under the limit, not the quarter to spare that the amendment expected. Any
grouping of the six tap ranges into 4 columns leaves at least two single-range columns (19 and 20 tiles wide here),
whose 6 blocks can only take allocator A and the tracker, and their rows then need all 81 logic rows. The request
core synthesized out of context (`mk/core.mk`) has 2,835 LUT cells per allocator copy, 65.6% of block 1,1, so every
out-of-context core run reports the fill check failed (it runs on with `KT_FILL_PROBLEMS=report` and the target
fails at the end).

## Placement method

The static placer's strict legaliser and its refinement search round a place clamped into the bounds of a cell's
region. With the escape lattice in the block regions the region bounds became the whole die and the strict
legaliser stopped ("Unable to find legal placement for all cells") on seed 1. Block regions without the lattice
(the domain regions keep it) legalise every big copy into its own block. Tried on the full netlist, seed 1:

| placer regions | after the static placer | next stage | result |
|---|---|---|---|
| domain regions only, anneal draws the big copies into their blocks | 803,971 | `flow/domain_anneal.py`, 22,221 strays | 2,379,059 (+196%), 1,352 strays left, stopped |
| none (unzoned), same anneal (`PNR_METHOD=free`, since removed) | 422,956 (anneal's figure) | 29,044 strays | 1,498,477 (+254%), legaliser failed |
| block regions (`make pnr`) | 683,382 to 688,062 on seeds 1 to 4 | `flow/domain_legalise.py` | 5,615 to 6,026 cells moved by 15.3 to 15.8 tiles |

The anneal sends a cell of no copy to wherever the stray copy cell came from, so tens of thousands of strays wreck
the placement. Out of context the tag tracker (seed 1, block regions) reached 128.92 MHz with the legaliser alone and
114.23 MHz with the anneal and the refinement after it, so `make pnr` now runs the legaliser only
(`PNR_METHOD=anneal` keeps the earlier chain for the checkerboard). Seed 1 first stopped in the legaliser on 6 slices
of allocator A copy 0 that found no free slice in block 0,0 (63.5% full); since 4fb6a8e such a slice takes the bels
of cells of no copy in a slice of its block.

## Out of context

Targets: core_clk 100 MHz and tcam_clk 133 MHz for the request core, 133 MHz for the tag tracker and 100 MHz for
the packer. Static placer with the block regions and `flow/domain_legalise.py`, router1, one thread. Tracker seed 1
ran on the tree of 72093a4 and seeds 2 and 3 on 4fb6a8e, whose legaliser change did not act on them (no copy slice
was left without a free slice). The tracker and packer copies pass the block fill check.

| unit | flow | seed | core_clk | tcam_clk / clk | router1 | domain check |
|---|---|---|---|---|---|---|
| request core | blocks (`make -f mk/core.mk core-timing-seeds`, 72093a4) | 1 | 87.96 | 130.45 | 3,641 s | passes, both self-tests caught; fill check fails (65.6%) |
| request core | same | 2 | 87.52 | 138.24 (met) | 4,305 s | same |
| request core | checkerboard (`runs/core_ooc/`) | 1 to 3 | 63.90 to 66.57 | 139.70 to 145.79 | 38 to 41 s | passes |
| request core | no domains (`runs/core_ooc/`) | 1 to 3 | 94.65 to 99.75 | 138.77 to 147.95 | 27 to 34 s | not held |
| tag tracker | blocks (`make -f mk/tcam.mk tcam-tracker-timing`) | 1 | | 128.92 | 39 s | passes, both self-tests caught |
| tag tracker | same | 2 | | 128.42 | 36 s | same |
| tag tracker | same | 3 | | 122.85 | 32 s | same |
| tag tracker | checkerboard (`runs/tcam_ooc/`) | 1 to 3 | | 87.04 to 94.98 | 15 to 21 s | passes |
| tag tracker | no domains (`runs/tcam_ooc/`) | 1 to 3 | | 118.18 to 125.68 | | not held |
| packer | blocks (`make -f mk/packer.mk packer-ooc-blocks`, 4fb6a8e) | 1 | 107.55 (met) | | 33 s | passes, both self-tests caught, fill check passes |
| packer | same | 2 | 110.88 (met) | | 33 s | same |
| packer | same | 3 | 109.84 (met) | | 37 s | same |
| packer | own zones (`runs/packer_ooc/`, RTL of 6115378) | 1 to 3 | 106.54 to 115.61 | | about 30 s (router2) | zone check passes |

The blocks gain 21 to 24 MHz on core_clk over the checkerboard, and the tracker beats its own unzoned runs, but
neither meets its target. The packer meets 100 MHz on all three seeds in its wide blocks (44% to 53% full on its own
netlist, whose copies have 3,890 to 3,922 LUT cells); no packer run on the checkerboard or unzoned exists for this
RTL, and the zoned figures are of older RTL.

The worst core_clk path of the request core, seed 1, is a voted bit of allocator copy 0 in block 0,0 read by copy 2
in block 1,1, the diagonal pair of the corner:

```
Info:   clk-to-q  0.46  0.46 Source u_alloc.u_copy0.state_q_TRELLIS_FF_Q_589.Q
Info:    routing  3.04  3.50 Net u_alloc.state_q[1281] (14,18) -> (35,44)
...
Info:      setup  0.00 11.37 Source u_alloc.u_copy2.out_q_TRELLIS_FF_Q_63.DI
Info: 2.33 ns logic, 9.04 ns routing
```

The tracker's worst path is of the same kind (`state[40]`, copy 0 at X28/Y80 to copy 1's logic at X16/Y64, 2.57 ns of
6.05 ns routing). The placer puts a copy's voted registers anywhere in its block, not at the corner.

Routing the request core took 3,641 and 4,305 s against 27 to 41 s for the same netlist unzoned or on the
checkerboard. The placement picture of seed 1 shows why: the strict legaliser packs each allocator copy solid
against the side of its block nearest its solved place (every tile of that part full), with the cells of no copy
beside it, while the rest of the die is empty.

![request core out of context, seed 1, block layout](placement_core_ooc_seed1.png)

Two variants on the same static placement (seed 3 and seed 1 of the request core): the refinement with its demand
term after the legaliser (`CORE_HOOKS="--pre-route flow/domain_legalise.py --pre-route flow/domain_refine.py"`) cut the
hot bins from 126 to 33 and their excess demand from 89,464 to 845 for 3.2% more wire, and routed 32,000 arcs in
303 s against 17,000 in 390 s, but needed 4,189 s in all and reached only 78.08 MHz on core_clk and 132.42 MHz on
tcam_clk, so the demand term neither routes the core in reasonable time nor keeps its timing. HeAP (`CORE_PLACER=heap`, seed 1) routed 44,000 in 292 s but still had 25,018 arcs
left at 2,007 s, when it was stopped (placed estimate core_clk 71.92 MHz, tcam_clk 92.02 MHz).

## Full size

`make pnr-seeds` (commit 72093a4; seed 1 again after 4fb6a8e), router1 on one thread each, up to seven runs of this
task and others' work on the 15-core machine. Seeds 3 and 4 were stopped and placed again with
`PNR_METHOD=spread` (the refinement with the demand term after the legaliser, commit a57e254).

| seed | method | static placer | legaliser | refinement | state at the end of this record |
|---|---|---|---|---|---|
| 1 | `make pnr` | 688,062 | 6,026 cells, 15.62 tiles a cell | none | routing, 225,835 arcs left at 6,251 s |
| 2 | `make pnr` | 683,382 | 5,615 cells, 15.79 tiles a cell | none | routing, 228,339 arcs left at 8,855 s |
| 3 | `make pnr` | 686,456 | 5,812 cells, 15.31 tiles a cell | none | stopped, 236,880 arcs left at 2,458 s |
| 4 | `make pnr` | 686,188 | 5,893 cells, 15.75 tiles a cell | none | stopped, 235,402 arcs left at 2,559 s |
| 3 | `PNR_METHOD=spread` | same | same | 848,424 to 720,197, hot bins 310 to 82 | routing, 195,771 arcs left at 4,837 s |
| 4 | `PNR_METHOD=spread` | same | same | 856,556 to 724,487, hot bins 307 to 82 | routing, 203,681 arcs left at 4,852 s |

Router1, arcs left of about 303,000 against routing time:

| routing time | seed 1 | seed 2 | seed 3 | seed 4 | spread, seed 3 | spread, seed 4 | checkerboard, `make pnr` seeds 1 to 4 (`runs/domains/`) |
|---|---|---|---|---|---|---|---|
| 600 s | 253,319 | 257,177 | 253,716 | 251,620 | 241,537 | 241,361 | 118,862 to 156,395 |
| 1,200 s | 245,174 | 249,862 | 244,791 | 244,381 | 226,664 | 228,936 | 76,833 to 109,848 |
| 2,400 s | 237,528 | 242,036 | 236,977 | 235,839 | 213,759 | 219,187 | 41,317 to 74,466 |
| 3,600 s | 233,744 | 237,897 | | | | | 21,262 to 54,019 |
| 6,000 s | | 233,293 | | | | | seed 2 routed, 10,972 to 36,443 |

No full-size run of the block layout has routed, so there is no clock, hold, voted path, crossing or routed domain
check figure for it yet, to set against the checkerboard (core_clk 56.31 to 58.61 MHz, tcam_clk 57.01 to 73.71 MHz)
and the unzoned runs of the same netlist (`runs/full_final/`: core_clk 86.70 / 78.76 MHz, tcam_clk 104.85 / 106.84
MHz). The placed estimates of seed 2 before routing were 46.35 MHz for core_clk and 63.08 MHz for tcam_clk. The
domain check on the placement of seed 2 after the legaliser (placement dump, same command with `--seed 2`) passes:

```
48127 cells of big units' copies checked against their blocks
domain check: 0 cells outside their domain, 0 tiles too close to another copy, 0 problems
```

Router1 falls from about 255,000 arcs at 600 s to about 226,000 to 228,000 at 6,250 to 8,850 s, where the checkerboard was half
routed at 1,200 s. The refinement with the demand term gains about 20,000 arcs at the same time but falls at a
similar rate. The cause is the one seen out of context: the strict legaliser packs every copy into its block from
the side nearest its solved place, so the copies and the cells of no copy that surround them leave little routing
in the copy areas, and each allocator votes 626 bits across the gaps of its corner. On the full device this meets a
netlist that fills 91.5% of the LUT sites, so there is no empty area for the router to use. Counted on the
placement of seed 2 after the legaliser, 87.9% of the 10,083 tiles holding LUTs have all 8 LUTs used, against 73.3%
of 10,444 tiles in the routed unzoned seed 1 of the same netlist (`make pnr PNR_METHOD=unzoned` of the main tree).

## Not done and open

- No full-size block run has routed; seeds 1, 2 and both spread seeds were left routing.
- The request core was run on seeds 1 and 2 only with the target's flow (seed 3 was stopped for the demand-term
  variant), and every core run fails the block fill check because its allocator copy is 31 LUT cells larger than in
  the full netlist.
- The voted registers are not drawn to the block corner, so a voted bit can cross a whole block (the worst
  core_clk path above), and no stage of the flow weighs timing after the static placer.
- The recorded checkerboard runs used the legalising anneal before its stray pick was changed (920feba), so
  `KT_DOMAIN_LAYOUT=checker PNR_METHOD=anneal` repeats their flow but not their exact placements.

## Restructured netlist

`make pnr SEED=1` and `SEED=2` on the main tree at 17bd119 (RTL of 6d6975d, copies that hold control only), side
by side, router1. `make domain-fill` gives the block table of that netlist: columns X2-42, X45-66, X69-103 and
X106-124, rows Y2-29, Y32-60 and Y63-93, corners allocator A (1,1), allocator B (2,3), packer (2,1) and tracker
(1,3), the fullest block 51.8% (tracker copy 1 in block 1,3), against 64.9% on e82b3af.

| | seed 1 | seed 2 | e82b3af, seeds 1 / 2 |
|---|---|---|---|
| legaliser | 5,060 cells, 14.15 tiles a cell | 4,964 cells, 14.53 tiles a cell | 6,026 / 5,615 cells, 15.62 / 15.79 tiles |
| arcs to route | 280,061 | 279,996 | about 303,000 |
| arcs left after about 900 s | 180,108 (927 s) | 185,716 (885 s) | 253,319 / 257,177 at 600 s |
| arcs left after about 1,400 s | 165,586 (1,393 s) | 173,251 (1,361 s) | 245,174 / 249,862 at 1,200 s |
| placed estimate, core_clk / tcam_clk | 55.02 / 69.63 MHz | 59.71 / 71.76 MHz | 46.35 / 63.08 MHz (seed 2) |

The smaller copies route about twice as many arcs in the first 1,400 s, but router1 still falls by only about
30 arcs a second at the end of that time, far slower than the checkerboard runs (`runs/domains/`), and both runs
were stopped before they routed. The placed estimates stay far below the clocks, because, as on e82b3af, the
static placer and the legaliser weigh no timing and a copy's voted registers lie anywhere in its block.

## Out of context on the restructured RTL

The same targets as above on the RTL of 6d6975d, with the block table of its full netlist (`make domain-fill` on
75c3666). The request core now routes in 160 s on the blocks, against 3,641 s on e82b3af.

| unit | target | seed 1 | seed 2 | seed 3 | router1, seed 1 |
|---|---|---|---|---|---|
| request core, core_clk (100 MHz) | `make -f mk/core.mk core-timing-seed-N` | 92.70 | 95.11 | 92.00 | 160 s |
| request core, tcam_clk (133 MHz) | same | 137.16 | 140.73 | 143.70 | |
| tag tracker (133 MHz) | `make -f mk/tcam.mk tcam-tracker-timing` | 120.71 | 119.85 | 120.26 | |
| packer (100 MHz) | `make -f mk/packer.mk packer-ooc-blocks` | 104.74 | 104.28 | 104.77 | |

Every run passes the domain check with both self-tests. The packer meets its target, and the core and tracker
miss by 5 to 8 and 12 to 13 MHz. Without domains the same RTL gave 98.18 to 100.44 (core) and 137.10 to 139.57 MHz
(tracker), so the blocks cost the core about 5 MHz and the tracker about 17 MHz. The tracker's worst path runs from
a voted state bit of copy 1 (X106/Y35) to the held-once lane and time words decoded in the shared logic 26 rows
away (X105/Y9) and back into copy 1, 8.28 ns of which 6.99 ns is routing.

## Voted registers fixed at the block corner

The static placer's solve ignores the regions (`clamp_loc` keeps a cell on the die, not in its region), and the
region acts only in its strict legaliser, which searches outward from the solved place for a bel of the region.
This is why the copies are packed solid along the block edge nearest their solved place. `flow/block_anchor.py`
(`PNR_METHOD=anchor`, a pre-place hook after `flow/domains.py`) fixes every voted register of the big units'
copies, with the LUT that feeds it on DI, on tiles of its block ordered outward from the unit's corner, the
three registers of one voted bit on mirrored tiles, four pairs a tile. The solve then draws each copy's other
cells towards its own registers.

```
block anchor: allocator A corner (1, 1), 439 voted bits (0 registers in no triple), 1317 registers fixed with their DI LUTs in 126/126/126 tiles, 0 not placed
block anchor: packer corner (2, 1), 133 voted bits (0 registers in no triple), 399 registers fixed with their DI LUTs in 48/48/48 tiles, 0 not placed
block anchor: tag tracker corner (1, 3), 253 voted bits (0 registers in no triple), 759 registers fixed with their DI LUTs in 67/67/67 tiles, 0 not placed
```

| run | without anchors | with anchors |
|---|---|---|
| tag tracker out of context, seeds 1 / 2 / 3 | 120.71 / 119.85 / 120.26 MHz | 109.22 / 106.84 / 107.98 MHz |
| request core out of context, seed 1 | routed in 160 s, core_clk 92.70 MHz | 18,385 arcs left at 1,289 s, stopped |
| full size, seed 1, placed estimate core_clk / tcam_clk | 55.02 / 69.63 MHz | 49.57 / 63.41 MHz |
| full size, seed 1, arcs left after about 950 s | 160,027 of 280,061 at 1,025 s | 190,799 of 281,220 at 943 s |
| full size, seed 2, arcs left after about 950 s | 167,764 at 988 s | 202,835 at 980 s, stopped |

The anchors made every figure worse. Out of context the tracker's shared logic is no longer drawn to the corner
with the copy logic, so the copy-to-shared-to-copy loop grows. The request core shows the cost for routing: every
voted bit is read by the voters of all three copies, so fixing the three registers of each bit round one corner
gathers about 2,600 voter nets of each allocator through the few tiles where the diagonal copies meet. The hook is
kept as `PNR_METHOD=anchor` for the record and is not used by `make pnr`.

HeAP, whose solve does clamp a cell into its region, placed the request core out of context with the same blocks
(`CORE_PLACER=heap`, seed 1). It routed in 775 s (12,435 arcs were left at 421 s) where the static
placement had routed in 160 s, and reached 89.67 MHz on core_clk and 134.68 MHz on tcam_clk against 92.70 and
137.16 MHz.

## First full-size route of the blocks: the demand-term refinement

On the restructured netlist the refinement with its routing demand term (`PNR_METHOD=spread`, the legaliser and
then `flow/domain_refine.py`) routes. Seed 4 of `make pnr PNR_METHOD=spread` on the tree of dff8015 (netlist of
6d6975d) is the first block layout at full size that routes:

```
domain refine: bins of 3 tiles above capacity 721.7: 308 to 116, excess 37895 to 1915
domain refine: wire length 729568 to 643039 (-11.9%), 57573 LUT and flip-flop pairs and 84888 cells moved, 248 s
Info: Router1 time 5402.41s
domain check: 0 cells outside their domain, 0 tiles too close to another copy, 0 problems
cdc routed: 173 crossings, 165 with a routed path, 165 of them met, 23 nextpnr cross-domain paths
```

Router1, arcs left against routing time (about 280,000 arcs):

| routing time | `make pnr`, seed 1 | `make pnr`, seed 2 | `PNR_METHOD=spread`, seed 4 |
|---|---|---|---|
| 600 s | 169,259 | 176,889 | 129,393 |
| 1,200 s | 157,111 | 163,996 | 88,200 |
| 2,400 s | 134,637 | 142,312 | 53,571 |
| 3,600 s | 122,547 | 128,676 | about 33,000 |
| 4,800 s | 114,702 | 120,326 | about 9,000 |
| end | 113,744 at 5,371 s, stopped | 117,038 at 5,343 s, stopped | routed at 5,402 s |

Seeds 1, 2 and 3 of the same flow routed too (5,067, 7,049 and 5,798 s). Every routed seed passes the domain check with both
self-tests and has no hold violation, and each misses every clock but the transmit clock of link A:

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 61.12 | 55.74 | 57.07 | 43.58 |
| tcam_clk | 100 | 79.11 | 80.74 | 82.86 | 81.85 |
| receive A / B | 125 | 65.91 / 78.58 | 67.25 / 60.05 | 51.27 / 68.92 | 69.08 / 70.02 |
| transmit A / B | 125 | 130.60 / 122.46 | 132.33 / 124.32 | 127.71 / 114.35 | 137.76 / 121.76 |
| routed crossings within bound | | 165 of 165 | 110 of 165 | 110 of 165 | 165 of 165 |

The bitstream of seed 1 packs (`ecppack`, 1,662,294 bytes, not committed). The worst voted paths
(`flow/voted_paths.py`) show where the time goes:

| unit | period | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| link manager A / B | 13.33 ns | 13.35 / 15.22 ns | 12.33 / 12.70 ns | 15.17 / 12.57 ns | 22.40 / 12.44 ns |
| link credit A / B | 13.33 ns | 13.47 / 12.65 ns | 15.31 / 14.81 ns | 15.54 / 15.27 ns | 15.54 / 12.55 ns |
| allocator A / B | 13.33 ns | 13.44 / 13.25 ns | 13.91 / 13.36 ns | 14.26 / 13.29 ns | 14.64 / 14.90 ns |
| packer | 13.33 ns | 12.59 ns | 12.63 ns | 13.02 ns | 13.48 ns |
| receive state machine A / B | 8.00 ns | 14.35 / 11.67 ns | 13.81 / 13.88 ns | 17.88 / 13.18 ns | 13.11 / 13.37 ns |
| tag tracker | 10.00 ns | 10.36 ns | 9.26 ns | 9.84 ns | 9.66 ns |
| register port | 13.33 ns | 9.20 ns | 8.69 ns | 8.92 ns | 9.51 ns |

The big units come within about 1.5 ns of their periods, and the packer meets its period on seeds 1 to 3. The
small units and the shared logic set the clocks.

The small triplicated units (link credit, link manager and receive state machine of each link, register port)
were held to their domain only, and a domain is four blocks that can lie across the die, so their copies were
placed up to the whole die apart (link manager A, 22.94 ns, the worst core_clk endpoint). The worst tcam_clk path is
the splitter's voted write pointer, whose cells belong to no copy and were spread over 35 columns and 30 rows
by the copies packed round them. The picture shows every copy packed against its corner:

![full size, blocks sized to the units, demand-term refinement, seed 4](placement_spread_seed4.png)

The worst core_clk path of seed 1 (16.36 ns) runs from the alarm logic of the register port through LUTs at X11/Y78
and X95/Y61 to `u_regport.lookup_pair`: cells of no copy, drawn apart by the copies packed round them. The worst
tcam_clk path of seed 4 is the splitter's voted write pointer, spread the same way.

## Small units on a corner

The next run holds each small triplicated unit's copies to the three blocks of one interior corner
(`KT_SMALL_CORNERS=1`, `flow/domains.py`; off by default, so that `make pnr` repeats the routed seeds above): the corner nearest the I/O cells its logic reaches within six nets, or for a unit
that reaches none, that of a unit of its own link. Link A's units take the packer's corner (2, 1), link B's
allocator B's corner (2, 3) and the register port the tracker's corner (1, 3):

```
domains: small unit g_link[0].u_link_rx.u_fabric.u_fsm held to corner (2, 1), 9 I/O cells reached at 0, 74
domains: small unit g_link[1].u_link_credit held to corner (2, 3), 0 I/O cells reached at 126, 77
domains: small unit u_regport held to corner (1, 3), 1 I/O cells reached at 126, 11
```

The placed estimates of the receive clocks rose from 62.81 / 64.52 MHz (seed 4 above) to 119.16 / 121.21 MHz and
core_clk from 46.01 to 57.67 MHz (seed 1), while tcam_clk fell from 73.69 to 65.78 MHz. Seeds 1 to 4
(`make pnr KT_SMALL_CORNERS=1`, netlist of 6d6975d) route more slowly than the seeds above, on a machine that also
ran two CI dry runs: about 160,000 arcs were left after 1,100 s against 88,200 at 1,200 s on seed 4. When this
work stopped they had 71,788, 66,213, 52,125 and 51,520 arcs left after 5,524, 5,394, 5,401 and 5,546 s of
routing (seeds 1 to 4), where the seeds without the corner rule had routed in 5,067 to 7,049 s, so no clock figure
of this variant exists. Gathering the small units' copies at the big units' corners adds their voter nets to the
busiest tiles of the die, which is the likely cause, and was not examined further.
