# Zoned placement with HeAP, seed 1

The netlist is `make synth` of commit 60ea2fd (48,244 LUT4, 2,827 CCU2C, 28,088 flip-flops, 109 DP16KD;
`flow/tmr_check.py` 11 passed). The zone table is that of commit a2478b4: 2-tile gaps, edges on the clock spine
strips, and the register port next to the SPI pins of bank 2. flow/zones.py already puts every carry chain that a
copy roots into that copy's zone, the cause of the first HeAP failure in `runs/fullchip_seed1/`.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed 1 --placer heap --pre-place flow/zones.py --router router2 ...
```

None of the three attempts got past HeAP's first strict legalisation.

| attempt | change | result | wall time |
|---|---|---|---|
| 1 | zone table alone | no legal bel for a LUT of link_credit_b copy 1 (zone of 48 tiles) | 1 min 36 s |
| 2 | every other logic cell held in a region outside the zones | no legal bel for a LUT of the tracker's output voter, which is outside the zones | 1 min 24 s |
| 3 | as 1, with `--placer-heap-cell-placement-timeout 0` (no attempt limit) | still in the first legalisation when stopped | 17 min 14 s |

```
ERROR: Unable to find legal placement for cell 'g_link[1].u_link_credit.u_copy1.next_LUT4_Z_28' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
ERROR: Unable to find legal placement for cell 'u_tcam_unit.u_tracker.u_out_vote.y_LUT4_Z_47' of type
'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The strict legaliser of nextpnr 0.11.1 places one cell at a time near its solved position and draws random bels
in a growing radius, keeping only bels of the cell's region. A zoned cell whose solved position lies far from its
small zone, or an outside cell solved inside a zone in attempt 2, runs out of attempts. In attempt 1 the other logic
can also take the free bels of a small zone before its copy arrives, which attempt 2 ruled out and which did not
help. The regions enter only the legaliser, not the analytic solve, so no attempt limit makes this converge in
useful time. We did not pursue HeAP with zones further; `runs/zoned_preplace/` binds the zoned cells before HeAP
runs instead.

Attempt 2 used a temporary region in flow/zones.py, removed afterwards because no flow uses it.
