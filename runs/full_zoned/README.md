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
allocator B's 72 to 79% of their LUT sites.

| seed | placement | zone repair | routing (router1) |
|---|---|---|---|
| 1 | strict legalisation still running after 50 minutes | not reached | not reached |
| 2 | legalised, refined; estimate core_clk 50.69 MHz, tcam_clk 53.76 MHz, every rx and tx clock above 125 MHz | 231 cells moved into their zones, 50 other cells moved out to make room | 259,050 arcs at the start, 92,701 left after 2,491 s, still converging when this record was written |

```
zone repair: 231 cells moved into their zones, 50 other cells moved out to make room
Info:     451000 |   141299     309135 |  417   578 |     92701|       6.21    2491.11|
```

Both runs were still going when the session's work had to land, so no zoned run of the final RTL has routed, and
there are no routed timing, hold, voted-path or crossing figures of the zoned layout. The placement estimates of seed
2 (50.69 and 53.76 MHz) are close to those of the unzoned run of the same netlist (44.03 and 52.03 MHz after
placement, 61.52 and 64.47 MHz after routing, `runs/full_unzoned/`), so on this seed the zones cost little placement
quality. What they cost is routing time: router1 needed 270 to 290 s unzoned and had not finished after 41 minutes
zoned.
