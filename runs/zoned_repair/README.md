# Zoned placement by the static placer, with the strays moved back before routing

Netlist of commit 60ea2fd and zone table of commit a2478b4, as in `runs/zoned_heap/`. This is the method of
`make pnr` since commit 8789d5d.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed 1 --placer static --router router2 --pre-place flow/zones.py --pre-route flow/zone_repair.py ...
```

The static placer of nextpnr 0.11.1 spreads all cells without regard to the zones and applies them only in its
strict legaliser. With the new zone table it legalised seed 1, unlike seeds 2 and 3 of the old table in
`runs/fullchip_seed1/`. Its annealing refinement then moved 220 copy cells just outside their zones. flow/zone_repair.py
runs after placement and moves each stray back to the nearest free, valid room in its zone, with its whole carry
chain and with the LUT or flip-flop that shares its slice through DI. No other cell moves.

## Placement, seed 1

| step | HPWL | copy cells outside their zones | core_clk MHz | tcam_clk MHz |
|---|---|---|---|---|
| static placer with zones, legalised | 655,695 | | | |
| after refinement | 512,046 | 220 | 51.62 | 57.48 |
| after flow/zone_repair.py | | 0 | | |

The frequencies are nextpnr's estimates after placement. The zone repair was checked in a separate nextpnr run
that loaded the placed netlist, ran the repair and counted the cells in the context: 43,257 copy cells, 0 outside
their zones, 0 cells on a location that `isBelLocationValid` rejects. The repair moved 220 cells.

Against the copies bound from an unzoned placement (`runs/zoned_preplace/`), this placement has 21% less wire
length and a placed core_clk estimate of 51.6 MHz rather than 36.9 MHz, because the placer sees the other logic
and the copies together. Binding the copies from this placement and keeping every other cell on its bel, then
calling HeAP for the rest, crashed nextpnr (`std::out_of_range` right after `Placed 326 cells based on
constraints`) twice, and the SA placer in that role moved the bound cells (wire length 7.1M), so the repair is a
pre-route step instead.
