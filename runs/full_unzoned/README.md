# Full-size place and route without zones, commit 860ba97

The RTL of commit 860ba97 (all timing work of this round merged, the two-word result path taken back) placed and
routed without the zone script, to see the full-size timing of the build apart from the zones. The zoned runs of
the same netlist are recorded in `runs/full_zoned/`.

```
make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed 1 --placer static --router router1 --write routed.json --report report.json --detailed-timing-report --sdf routed.sdf
python3 flow/timing_summary.py RUN --worst 5
make voted-paths RUN=... ; make cdc-routed RUN=... ; python3 flow/zone_check.py RUN/routed.json
```

Placement took about 11 minutes and router1 279 s. TRELLIS_COMB 65,245 of 83,640 (78%), TRELLIS_FF 30,176, 112
DP16KD, 459 TRELLIS_RAMW.

| clock | target MHz | aaf00f0 (`runs/pnr/`) | 860ba97 |
|---|---|---|---|
| core_clk | 75 | 63.88 | 61.52 |
| tcam_clk | 100 | 55.56 | 64.47 |
| rx clock A / B | 125 | 108.85 / 128.49 | 136.44 / 151.47 |
| tx clock A / B | 125 | 151.22 / 145.45 | 158.70 / 156.45 |
| tcam_cap_clk | 100 | 554.32 | 469.92 |

Hold: no `Hold/min time violations` line in a complete timing section, so 0 by `flow/timing_summary.py`.

Both receive clocks now meet 125 MHz at full size. The two clocks that fail have new worst paths:

```
core_clk 16.25 ns, 2.12 ns logic, 14.13 ns routing
  g_link[0].u_req_core.u_alloc.u_copy2.out_q -> pack_valid, pack_req -> u_packer.u_copy1 input parity
  -> pack_valid -> pack_error -> db_even.3.1 DPRAM WAD1 (the packer's lane-database LUT RAM)
tcam_clk 15.51 ns, 3.10 ns logic, 12.41 ns routing, ten LUT levels
  u_tcam_unit.g_release[1].u_skid.wptr -> u_builder.cur_bad -> tcam_hold -> u_builder.k_now -> rd_now
  -> g_link[0].u_req_core.ks_re -> u_keys.u_ram.scrub_rd -> scrub_due LSR (4.20 ns on the last net)
```

The first comes from the allocators' admission requests, which leave link A's allocator at the left edge and
drive the packer's new lane-database RAM in the middle of the die in the same cycle. The second is the command
builder's read decision, which now includes the write start and the TCAM reset drain, feeding the key store's
scrubber. Both are new with the work of this round and need a register each.

Voted paths (`make voted-paths`): every unit within its period, the worst being the tag tracker at 9.588 of
10.000 ns and the allocators at 11.250 and 10.986 of 13.333 ns. Routed crossings (`make cdc-routed`): 101
crossings, 93 with a routed fabric path, all 93 within their bound; the other 8 are dual-clock block RAMs.

The zone check fails, as it must without the zone script: 42,694 copy cells lie outside their zones.

Not checked here: other seeds, and the bitstream.
