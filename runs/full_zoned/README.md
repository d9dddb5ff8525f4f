# Zoned full-size runs of the final RTL

The RTL of commit 77e7cdc (identical to 860ba97 in everything but the zone table, and before the registered request and read ports of 7f5f876) was placed with the
zoned flow of `make pnr`, on two zone tables, and with the bound-copies method. This record keeps what each gave;
the unzoned run of the same netlist is in `runs/full_unzoned/`.

## Enlarged zone table (commit 860ba97), `make pnr-seeds`, seeds 1 to 4

The allocator and packer copies grew with this round's pipelining, so the zones of allocator A, allocator B copies
0 and 2, the packer and the tracker's copy 2 were enlarged and one receiver state machine copy per link moved
(commit 860ba97). The static placer spread the design normally, with overlap down to the usual level after 602
iterations on seed 1, and then entered its strict legalisation with the zones:

```
Info: overlap: COMB=17.3%, FF=2.8%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 67433 cells...
```

None of the four seeds left strict legalisation within 55 minutes (about 47 minutes of CPU each); they were
stopped. The same netlist with the previous zone table had legalised seed 1 in about 13 minutes (an earlier
netlist of this round, 99ee29d, whose seeds 2 and 3 failed with `Unable to find legal placement for all cells`
under that table). What in the enlarged table keeps the legaliser searching was not found.

## Copies bound from the unzoned placement, seed 1

```
KT_SEED_PLACEMENT=<runs/full_unzoned placement> nextpnr-ecp5 ... --placer heap --router router1 \
  --pre-place flow/zones.py --pre-place flow/preplace.py
```

HeAP placed the rest in 62 s (legal wire length 800,720 against 344,126 for the unzoned placement). Router1 then
stopped at once on a LUT RAM pair:

```
Warning: Failed to find a route for arc 2 of net u_packer.u_copy1.db_even.0.2$RAMW_SLICE$conn$WADO1.
ERROR: Routing design failed.
```

`flow/preplace.py` binds each copy cell to its own free site, so a distributed RAM's RAMW slice and its DPRAM
slices, which must share a tile, can be separated. The packer's lane-database RAMs are new in this round. The
method was not repaired, because it had already doubled the wire length and failed to route on the smaller netlist
(`runs/zoned_preplace/`).

## Previous zone table (commit 77e7cdc), `make pnr SEED=1` and `SEED=2`

The same netlist with the zone table as it was before the enlargement, in which allocator A's copies fill 75% and
allocator B's 72 to 79% of their LUT sites. Seed 1 was still in strict legalisation after 110 minutes when the
session's work had to land. Seed 2 legalised, the repair moved 231 copy cells into their zones (and 50 other cells
out of full zones to make room), and router1 routed it in 6,504 s:

```
zone repair: 231 cells moved into their zones, 50 other cells moved out to make room
Info:     720000 |   250925     466174 |  427   573 |     15899|       9.59    5948.50|
Info: Router1 time 6503.63s
zone check: 0 misplaced cells, 0 problems
```

This is the first zoned full-size run that routed: every cell of every copy lies in its zone. `placement_seed2.png` in this folder shows the three
copies of each unit in red, blue and green.

| clock | target MHz | zoned, seed 2 | unzoned, seed 1 (860ba97, same RTL) |
|---|---|---|---|
| core_clk | 75 | 63.16 | 61.52 |
| tcam_clk | 100 | 62.71 | 64.47 |
| rx clock A / B | 125 | 150.20 / 153.52 | 136.44 / 151.47 |
| tx clock A / B | 125 | 171.94 / 163.03 | 158.70 / 156.45 |
| tcam_cap_clk | 100 | 519.75 | 469.92 |
| hold violations | | 0 | 0 |

- Voted paths (`make voted-paths`, run by `make pnr`): all 11 units within their period, the allocators 12.464 and
  12.171 of 13.333 ns, the tag tracker 9.375 of 10.000 ns, the packer 9.047 ns.
- Routed crossings (`make cdc-routed`): 101 crossings, 93 with a routed fabric path, all 93 within their bound.
- Worst tcam_clk endpoints: the retire FIFOs' LUT RAM write data (15.95 ns), as in the unzoned runs.
- `make pnr` reports the run as failed, on the two clocks and on `flow/output_skew.py`, which cannot find an SDF
  arc of the `tcam_par[2]` path.

The RTL of this run predates the registered request and read ports of 7f5f876, which took the unzoned core_clk
from 61.52 to 72.60-76.07 MHz and tcam_clk from 64.47 to 74.12-84.47 MHz. No zoned run of that RTL was made, and
only one seed of this one routed, so the release rule of four seeds is not met with zones either.
