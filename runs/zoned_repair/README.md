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

## Routing, seed 1

| run | router | time routing | state |
|---|---|---|---|
| `make pnr SEED=1` at commit 8789d5d | router2 | about 30 min, 13 iterations | 85,172 overused wires after iteration 1, 12,714 at best (iteration 10), 13,412 at iteration 13; stopped |
| same placement loaded from the placed netlist, repaired and routed in one `--run` script | router1 | about 52 min | 230,704 arcs at the start, 98,314 after 20 min, 23,052 when stopped at the end of the session |

```
Info:     iter=1 wires=994002 overused=85172 overuse=101212 archfail=NA
Info:     iter=10 wires=1099925 overused=12714 overuse=12868 archfail=NA
Info:     iter=13 wires=1114452 overused=13412 overuse=13598 archfail=NA
```

Router2 made good progress for ten iterations and then stalled, while router1 kept reducing the arcs left on the
same placement, so `make pnr` now routes with router1. Router1 was still converging, at about 1,000 arcs a minute,
when it was stopped, so no zoned run of this session routed. The routed timing, hold, voted paths, routed
crossings, placement picture and output skew of the zoned design were therefore not produced, and `make pnr` with
router1 was not run to its end.

## Other seeds

| seed | static placer with zones | copy cells left outside | zone repair |
|---|---|---|---|
| 2 | legalised, 12 min 53 s, placed core_clk 50.51 MHz, tcam_clk 55.66 MHz | 190 | 190 moved, none needed room made; router2 stopped at iteration 1 (84,219 overused) to free the core |
| 3 | legalised (HPWL 632,529, 499,107 refined) | 218 | first failed: no room in link_mgr_a zone 2 (X36-43 Y87-93). With the room-making step of ba53380 (`make pnr SEED=3`): 218 moved, 16 other cells moved out of full zones; router1 stopped at the end of the session |
