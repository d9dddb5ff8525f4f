# Zoned full-size runs with zone fill checked and cores reserved

Netlist: `make synth` of commit 7f5f876 (the registered request and read ports), the same file for every run
below. Flow: `make pnr SEED=n`, static placer, `flow/zone_repair.py` before routing, router1 unless noted.
nextpnr-ecp5 0.11.1. The machine was shared, with a load of 25 to 35 on 15 cores, so wall times are long.

## Why the strict legaliser did not finish

We read the static placer of nextpnr (`common/place/placer_static.cc`) and its SA refinement
(`common/place/placer1.cc`). The analytic solve ignores the regions. The strict legaliser then takes cells one at
a time, draws random tiles around the cell's solved position in a growing radius, and keeps only bels of the
cell's region. Beyond a rip-up radius it takes the first legal bel it draws even if another cell holds it, and
queues that cell again. The rip-up radius doubles each time the queue has been worked through once, and the
placer stops with `Unable to find legal placement for all cells` after eight placements per cell.

A zone is therefore filled by its copy, which must come in from wherever it was solved, plus the cells of no
copy that were solved inside it. Packed, the design has 65,327 `TRELLIS_COMB` cells on 83,640 sites (78%), and
28,284 of them (43%) belong to no copy, so roughly a third of every zone's sites is solved full of them. Where
copy and intruders exceed the zone, cells rip each other up until the limit is hit.

The old check in `flow/zones.py` counted LUT4 plus twice the CCU2C of the synthesized netlist. The packed count
is higher (the packer's own carry cells and the distributed RAMs), and on this netlist the table of commit
860ba97 fills:

```
zones: packer_zone1     TRELLIS_COMB 3800/4896 77.6%, TRELLIS_FF 1263/4896 25.8%, TRELLIS_RAMW 48/612 7.8%, longest chain 3 tiles
zones: packer_zone2     TRELLIS_COMB 3805/4712 80.8%, TRELLIS_FF 1263/4712 26.8%, TRELLIS_RAMW 48/589 8.1%, longest chain 3 tiles
zones: alloc_b_zone1    TRELLIS_COMB 2308/2880 80.1%, TRELLIS_FF 680/2880 23.6%, longest chain 3 tiles
```

`flow/zones.py --netlist` now packs the netlist in nextpnr and checks every zone and bel type against 65%, and
every zone's width against its longest carry chain. Carry chains run along one row, eight cells a tile (the
routed run of the previous table has chains of up to 36 cells, five tiles), and no copy on this netlist has a
chain longer than three tiles. On the table of 860ba97 the check fails, as it must:

```
FAIL: packer_zone1 (89, 9, 106, 46) holds 3800 TRELLIS_COMB cells in 4896 sites, over the limit of 65%
FAIL: packer_zone2 (68, 49, 86, 82) holds 3805 TRELLIS_COMB cells in 4712 sites, over the limit of 65%
FAIL: alloc_b_zone1 (87, 49, 104, 70) holds 2308 TRELLIS_COMB cells in 2880 sites, over the limit of 65%
FAIL: link_credit_b_zone1 (95, 88, 102, 93) holds 255 TRELLIS_COMB cells in 384 sites, over the limit of 65%
FAIL: link_credit_b_zone2 (95, 79, 102, 85) holds 255 TRELLIS_COMB cells in 384 sites, over the limit of 65%
zone table: 11 units, 5 problems
```

The new table (commit 1a31c3a) fills every zone to 40-61% of its `TRELLIS_COMB` sites and passes, on this
netlist and on that of main at 5f0cacd. The width check was seen to fail by calling `capacity_report` on a zone
two tiles wide with a 24-cell chain (`is 2 tiles wide, its longest carry chain needs 3`), and the limit on the
region of the cells of no copy failed on a first draft of the cores that left them 92.0% of their sites.

## Runs

| run | commit | seeds | result |
|---|---|---|---|
| new table alone | 1a31c3a | 1-4 | seed 2 stopped 2 min into strict legalisation with `Unable to find legal placement for all cells`; seeds 1, 3 and 4 were still legalising after 17, 17 and 29 min and were stopped |
| cores reserved, solid | 5ff1634 | 1-3 | every seed legalised in seconds (HPWL 1,333,939 to 1,355,596); the SA refinement then made no progress for 22 min and was stopped |
| HeAP with cores, `--parallel-refine` | 5ff1634 | 1 | HeAP iteration 4 stopped with `Unable to find legal placement for cell 'g_link[0].u_req_core.pack_db_LUT4_Z_11'` |
| cores with one open tile in every 3 by 3 | 938a1e3 | 1-4 | every seed legalised in seconds and refined; seeds 1 and 2 routing with router1, seed 4 with router2 (stopped), seed 3 stopped in refinement to free its core |
| as above, one open tile in every 2 by 2 | 938a1e3 with `OPEN_PITCH = 2` | 1 | legal HPWL 1,354,170, 813,515 at refinement iteration 15 against 769,330 for the 3 by 3 pitch; no gain, stopped |
| as above, cores that hold the copy at 95% of their reserved sites instead of 82% | 20a35e9 (938a1e3 with `CORE_FILL = 0.95`) | 1 (7f5f876), 2 (5f0cacd) | legalised within about 2 min on both; seed 1 legal HPWL 1,060,873, refined 671,860 in 428 s, placed core_clk 46.65, tcam_clk 56.36, link clocks 87.02 to 144.59 MHz; seed 2 legal 1,069,357, refined 668,018 in 496 s, core_clk 46.66, tcam_clk 49.46, link clocks 99.10 to 152.88 MHz; both transmit clocks above 125 MHz on both seeds, both receive clocks below; now the flow's setting |
| as above, cores only in the zones of the four big units | 938a1e3 with the small zones unreserved | 1 | still in strict legalisation after 4 min, where every run with all cores took seconds; stopped |

With solid cores, gdb on the refining process showed one cell searching the 7 by 7 tiles around X120/Y62, all
inside the core of allocator B copy 0, for a bel of its own region. The SA refinement swaps two cells after
checking only the moving cell's region, so a cell of no copy can be pushed into a core, and its next move then
never finds a bel. One open tile in every 3 by 3 block of a core gives every such window an exit.

## Placement with porous cores (938a1e3)

| seed | legal HPWL | refined HPWL | refinement | copy cells repaired | placed core_clk / tcam_clk MHz | placed link clocks MHz |
|---|---|---|---|---|---|---|
| 1 | 1,332,820 | 740,912 | 612 s | 1,424 | 45.76 / 57.26 | 86.76 to 120.32 |
| 2 | 1,367,845 | 777,615 | 542 s | 1,294 | 41.57 / 54.23 | 93.77 to 109.99 |
| 4 | 1,377,237 | 764,853 | 654 s | 1,546 | 36.70 / 50.54 | 84.85 to 111.61 |
| previous table, seed 2 (`runs/full_zoned/`, RTL of 77e7cdc) | 686,676 | 562,148 | 379 s | 231 | 50.69 / 53.76 | 129.92 to 185.19 |

From the start of `make pnr` to the first routed arc took about 20 minutes per seed on the loaded machine
(analytic solve about 8 minutes, strict legalisation seconds, refinement 9 to 11 minutes). The zone repair moved
no other cell, because the open tiles leave room in every zone.

The reserved cores cost about a third more wire length than the previous zoned placement. The legaliser moves
the cells of no copy that were solved inside a core to open bels that are often several tiles away, and the
refinement, which moves cells at most a few tiles, does not bring them back. The placed estimates of all four
link clocks fell below their 125 MHz target, where the previous zoned placement had them at 130 to 185 MHz.
The RTL differs (this one has the registered ports of 7f5f876), so the comparison is only indicative.

Seed 3 of the same setting on the netlist of main at 5f0cacd legalised in seconds (HPWL 1,273,355), refined to
728,287 in 551 s, and the repair moved 1,604 copy cells; its placed estimates were core_clk 39.49, tcam_clk
44.05 and link clocks 83.24 to 114.67 MHz. It was stopped 5 minutes into routing.

## Routing

No seed of this flow finished routing. Router1 on seeds 1 and 2 (938a1e3, cores at 82%) was far slower than on
the previous table's placement, and both runs were stopped to leave the cores to the release runs:

| run | arcs | after 475 s | after about 2,850 s | total |
|---|---|---|---|---|
| previous table, seed 2 (`runs/full_zoned/`) | | 168,331 left | 81,134 left (3,044 s) | 6,504 s |
| seed 1 | 259,790 | 219,185 left (307 s) | 181,207 left (2,876 s) | stopped at 3,338 s, 178,345 left |
| seed 2 | 260,074 | 220,060 left (326 s) | 189,483 left (2,840 s) | stopped at 3,235 s, 188,032 left |

```
Info:     314000 |   117387     196612 |  425   575 |    178345|      18.16    3337.64|
```

Router2 on seed 4 did not converge: the overused wires went 117,531, 87,378, 73,441, 68,240, 68,372 and 70,688
in its first six iterations (about 25 minutes), and it was stopped.

```
Info:     iter=6 wires=1342474 overused=70688 overuse=75264 archfail=NA
```

The machine was loaded to 25-35 on 15 cores throughout, against a lighter load for the previous table's run, so
part of the slowdown is the load. The rest follows the wire length, which the 95% cores reduce by about a tenth.
Whether router1 finishes on the 95% cores, and in what time, was not measured.

## Not checked

Routed timing, hold, voted paths, routed crossings, output skew and the zone check of the routed design, for
every seed of this flow. The zone check of the repaired placement was not run separately either; the repair
reported every stray moved and no other cell displaced.

## Release runs of 69d587c, cores at 95%

`make pnr SEED=1` and `SEED=2` on the netlist of 69d587c (the RTL of 2355e09), started side by side with the
four unzoned seeds of `runs/full_unzoned/`. Both legalised at once and the repair moved the strays in:

```
Info: HPWL after legalise: 1215024.000000 (delta: 500269.812500)        seed 1
zone repair: 919 cells moved into their zones, 10 other cells moved out to make room
zone repair: 973 cells moved into their zones, 22 other cells moved out to make room   seed 2
```

| seed | placed estimate core_clk / tcam_clk / link clocks MHz | router1 after about 4,200 s | state |
|---|---|---|---|
| 1 | 41.31 / 53.27 / 85.19-133.71 | 190,823 of 266,580 arcs left | stopped at 4,196 s |
| 2 | 40.60 / 41.57 / 91.85-112.37 | 173,763 of 266,318 arcs left | stopped at 4,346 s |

At that rate neither seed would have finished within the session, and the placed estimates are about half of the
unzoned figures of the same netlist, so both were stopped. With the cores reserved, every copy lands in its zone,
but the cells of no copy are pushed around the cores, the wire length grows to about twice the unzoned placement,
and routing becomes the limit. No routed zoned run of this RTL exists.

## Release run of 47df653, seed 1

`make pnr SEED=1` on the netlist of 47df653, run alone on the machine apart from short simulations. The placement
legalised with the reserved cores as before, and router1 went from about 234,000 arcs left at 307 s to 204,297 of
about 267,000 left at 6,025 s, the last reading taken. The machine was then shut down, which ended the run; its log
was lost with the build folder. A zoned run of 7de3ef5 (seeds 1 and 2) was started and stopped within a minute
for want of session time. No routed zoned run of the RTL of 47df653 or later exists.
