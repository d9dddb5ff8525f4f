# Zoned placement by binding the copies first, seed 1

Netlist of commit 60ea2fd and zone table of commit a2478b4, as in `runs/zoned_heap/`. flow/preplace.py runs inside
nextpnr after flow/zones.py, before placement. It reads the placed netlist of an unzoned run of the same seed
(`--placer static --no-route`, 13 min 37 s), and binds every cell of every copy, with user strength, to a free
bel of its zone. Each copy's spread in the unzoned placement is scaled onto its zone, and each cell goes to the
nearest room from its scaled position. A carry chain moves as one block, a slice's cells move together, a
flip-flop fed on DI moves with its LUT, and every bind is checked with `isBelLocationValid`. HeAP then places the
rest.

```
KT_SEED_PLACEMENT=unzoned.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json kaimai_top.json \
  --lpf constraints/kaimai_top.lpf --seed 1 --placer heap --router router2 \
  --pre-place flow/zones.py --pre-place flow/preplace.py ...
```

## Placement

All 44,402 zoned cells were bound in their zones in about a minute, with no slice split, and HeAP placed the
other cells in 104 s. Every copy is therefore inside its zone before routing starts.

The first attempt moved flip-flops away from the LUTs that feed them on DI, and router2 stopped on the first such
arc (`Failed to route arc 0.0 of net 'u_tcam_unit.u_tracker.u_copy1.mismatch_count_TRELLIS_FF_Q_DI[5]', from
X65/Y45/F7_SLICE to X67/Y45/DI1_SLICE`). Since then a DI pair, and the flip-flops of a carry chain, move with
their LUTs.

| placement, seed 1 | HPWL after legalising | core_clk MHz | tcam_clk MHz | rx A MHz | copies outside zones |
|---|---|---|---|---|---|
| static, no zones | 377,468 (322,031 refined) | 48.42 | 56.44 | 116.50 | 41,839 |
| static with zones | 655,695 (512,046 refined) | 51.62 | 57.48 | | 220 |
| copies bound, HeAP for the rest | 688,823 (651,239 refined) | 36.88 | 49.87 | 111.05 | 0 |
| copies bound, other logic held outside the zones | 1,088,263 | | | | 0 |

The frequencies are nextpnr's estimates after placement.

## Routing

Routing did not converge, and every run was stopped.

| run | router | after | state when stopped |
|---|---|---|---|
| seed 1 | router2 | 46 min, 8 iterations | 41,191 overused wires (98,121 after iteration 1, 39,440 at best) |
| seed 4 (`make pnr SEED=4`) | router2 | 7 iterations | 34,335 overused wires |
| seeds 2 and 3 (`make pnr`) | router2 | 4 to 5 iterations | 38,000 to 41,000 overused wires, stopped to free cores |
| seed 1 | router1 | 36 min | 160,578 of 230,704 arcs left |

The router2 congestion map after its second iteration (`--router2-heatmap`) puts the overuse in the zones: 16.4
overused wires per tile inside them against 5.2 outside, with alloc_a's zones at 22.6 and the tracker's at 20.0.
We think HeAP fills the free sites of each zone with other logic, on top of the voted nets of all three copies
that meet at the zone edges; this was not measured separately. Holding the other logic outside the zones, through a region built of every bel outside them, left the zones
free but doubled the wire length (legal HPWL 1,088,263) and dropped the placed core_clk estimate to 18.71 MHz, so
it was not routed.

Not checked on this method: routed timing, hold, voted paths, crossings and output skew, since no run routed.
