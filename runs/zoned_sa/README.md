# Zoned placement with simulated annealing, seed 1

Netlist of commit 60ea2fd and zone table of commit a2478b4, as in `runs/zoned_heap/`. The SA placer keeps every
constrained cell inside its region from the first move, so it cannot leave a copy outside its zone.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed 1 --placer sa --pre-place flow/zones.py --router router2 ...
```

The run was stopped after 21 min 37 s, still annealing. Its wire length had fallen by 2% from the random start,
while the static placer reaches a legal placement of the same netlist, unzoned, in 13 min 37 s.

| placer | after | iteration | wire length |
|---|---|---|---|
| sa, zoned | 6 s (random start) | 1 | 5,579,462 |
| sa, zoned | about 21 min | 35 | 5,464,498 |
| static, unzoned | 13 min 37 s (legal, refined) | | 322,031 |

```
Info:   at iteration #1: temp = 1.000000, timing cost = 10882, wirelen = 5579462
Info:   at iteration #35: temp = 0.002411, timing cost = 11967, wirelen = 5464498
```

At this rate the annealer needs many hours for one seed at full size, so we do not use it. Its end result was not
measured, and no routing was attempted.
