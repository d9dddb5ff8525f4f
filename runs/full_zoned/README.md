# Zoned full-size runs of the final RTL

The RTL of commit 77e7cdc (identical to 860ba97 and later in everything but the zone table) was placed with the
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

## Previous zone table (commit 77e7cdc), seeds 1 and 2

See the section below, added when the runs ended.
