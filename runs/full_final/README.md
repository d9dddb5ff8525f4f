# Full place and route of the final RTL without domains

## RTL of 8c676d4

The timing round on top of f951c1b: error events of the FIFOs from their output register a cycle later, each cell
of the packet FIFO's voted write state loading its own next value from its own vote, the receive write queue's read
pointer held next to its successor, the command builder's release room registered by the frame start, the register
port's read multiplexer split at its last address bit, the alarm compare per count, the sweep interval registered in
each allocator copy, and the transmit clock-alive check of the link manager. A registered packer answer in each
allocator copy (8693290) met core_clk at full size as well but added a core cycle to every admission round trip, so
`one_lane_both` rose to 5,247 ns in the device and `one_lane_both_long` to 14,461 ns against the 3 us bound; it was
taken out again (9258f4c). `make synth` gives 63,967 LUT4, 3,540 CCU2C, 37,828 FF, 114 DP16KD and 489 DPR16X4.
Flow: `make pnr PNR_METHOD=unzoned SEED=n` (static placer, router1), next to the domain seeds on a shared machine.

```
Info: 	        TRELLIS_COMB:   76531/  83640    91%
Info: Router1 time 501.30s
Info: Max frequency for clock              '$glbnet$tcam_core_clk': 104.85 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 86.70 MHz (PASS at 75.00 MHz)
cdc routed: 173 crossings, 165 with a routed path, 165 of them met, 23 nextpnr cross-domain paths
```

| clock | target (MHz) | f951c1b seed 1 / 2 | 8c676d4 seed 1 | 8c676d4 seed 2 |
|---|---|---|---|---|
| core_clk | 75 | 71.94 / 73.45 | 86.70 | 78.76 |
| tcam_clk | 100 | 99.62 / 92.62 | 104.85 | 106.84 |
| link A receive | 125 | 86.47 / 124.25 | 141.26 | 133.85 |
| link B receive | 125 | 149.39 / 142.59 | 128.11 | 148.13 |
| link A transmit | 125 | 125.98 / 127.26 | 140.23 | 132.89 |
| link B transmit | 125 | 125.20 / 128.37 | 125.71 | 133.99 |
| hold violations | | 0 / 0 | 0 | 0 |
| router1 | | 448 / 436 s | 501 s | 615 s |

On both seeds every voted path is within its period (worst: allocator A, 11.14 ns of 13.33 ns on seed 1, copy 1
state into copy 2's output register; allocator B 11.23 ns on seed 2; tag tracker 8.94 / 8.32 ns of 10 ns), and every
routed crossing is within its bound (165 of the 173 crossings of the netlist have a routed path, all met). The domain check
fails, as it must on an unzoned placement. The margins are thin on seed 1's link B transmit clock (125.71 MHz) and
receive clock (128.11 MHz).

![placement of seed 1 of 8c676d4](placement_unzoned_seed1_8c676d4.png)

## RTL of f951c1b

RTL of commit f951c1b (the voted registers, the sweep, the admission wait, the gearbox start-up sequence and the
tcam_clk and allocator fixes on top of 7de3ef5). `make synth` gives 62,024 LUT4, 3,457 CCU2C, 37,559 FF, 114 DP16KD
and 489 DPR16X4. Flow: `make pnr PNR_METHOD=unzoned SEED=n` (static placer, router1), run next to the domain seeds
on a shared machine.

### Seeds 1 and 2

```
Info:      Total DFFs:     37559/83640    44%
Info: Router1 time 447.81s
ERROR: Max frequency for clock              '$glbnet$tcam_core_clk': 99.62 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock '$glbnet$g_link[0].u_link_rx.rx_clk': 86.47 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$core_clk': 71.94 MHz (FAIL at 75.00 MHz)
```

| clock | target (MHz) | 7de3ef5 seeds 1 to 5 | f951c1b seed 1 | f951c1b seed 2 |
|---|---|---|---|---|
| core_clk | 75 | 77.95 to 84.44 | 71.94 | 73.45 |
| tcam_clk | 100 | 89.90 to 105.22 | 99.62 | 92.62 |
| link A receive | 125 | met | 86.47 | 124.25 |
| link B receive | 125 | 108.53 on seed 1, else met | 149.39 | 142.59 |
| link A / B transmit | 125 | met | 125.98 / 125.20 | 127.26 / 128.37 |
| hold | | 0 | 0 | 0 |
| router1 | | 262 to 1,507 s | 448 s | 436 s |

74,354 of the 83,640 `TRELLIS_COMB` sites are used (88.9%, 81% on 7de3ef5). Every voted path is within its period
(worst slack 1.10 ns, allocator A), and every routed crossing is within its bound once the link manager's gearbox
resets into the I/O logic are checked against one sequence step (`make cdc-routed`, 159 of 159 met).

The worst endpoints name the causes:

- core_clk, 13.90 ns: the allocator copies' output register, behind the header accept, which the sweep's extra
  pipeline entry input and the admission wait both lengthen.
- Link A receive, 11.56 ns: the voted write state of the packet FIFO (`u_packet.u_fifo.u_write_state`). The vote of
  three cells sits between the pointer and its next value, where one register stood before.
- tcam_clk, 10.04 ns: the uncorrectable event flag of the descriptor FIFO's new error count.

These are paths added by the protection of this round, and each needs a register stage or a vote moved off the
loop. None was fixed in this session.

![placement of seed 1](placement_unzoned_f951c1b.png)
