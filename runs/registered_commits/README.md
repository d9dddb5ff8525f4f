# Registered flush, read word and packet commit

The unzoned full-size runs of commit 7f5f876 (`runs/full_unzoned/`) missed core_clk on seeds 1 and 2 and link B's
receive clock on seeds 1 to 3. The worst paths were a combinational flush from the link manager into the
allocator's voted loop, the register port's read multiplexer and link B's packet commit. This round registers
each of them at its consumer, shortens three paths found out of context on the way, and repeats the unzoned run
on seed 1.

```
make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/kaimai_top.json --lpf constraints/kaimai_top.lpf \
  --seed 1 --placer static --router router1 --report build/pnr_unzoned/report.json --detailed-timing-report \
  > build/pnr_unzoned/nextpnr.log
python3 flow/timing_summary.py build/pnr_unzoned
make -f mk/core.mk core-timing-seeds CORE_SEEDS=n       # allocator out of context, floorplan zones of link A
# packer out of context, seed 1, as in runs/packer_ooc/ but with --threads 1
```

## Cause and fix

- Link flush. The link manager's voted state was decoded into `link_flush`, routed across the die (arriving at
  5.8 to 7.1 ns) and used in the allocator's body and header accept, the packet marks and the next state. Each
  allocator copy now registers the flush in its own state field and acts on it one core cycle after the packet
  FIFO and its stage are cleared. Words taken in that cycle were read before the flush, so their packet is cut
  and answered FLUSH like any packet in progress at the flush. Before, a header in the stage at the flush was
  dropped without a result. The packer already sees the loss through its own synchronizers of `link_up`,
  several cycles earlier.
- Read word. The read multiplexer of the register port gets a register, so bit 31 of a read leaves one core cycle
  later. The register port testbench now reads words with bit 31 set, so that change is timed too: the latest MISO
  change is 66.6 ns after the SCLK rise (53.3 ns before), inside the 75 ns of the interface note.
- Packet commit. The receiver registers the push decision and entry before its write queue, and the queue grows
  from 8 to 16 entries (one LUT RAM deep) so the extra push in flight does not drop packets. With 8 entries and the
  tighter room flags the receiver testbench lost a packet under back-pressure. The packet commit step of the 3 us
  budget grows from 48 to 56 ns.
- Out of context, three more paths were shortened. The allocator copies compared their state in 32-bit groups,
  which synthesis built as LUT chains ten deep behind the route from the other copies; the groups are now 8 bits.
  The admission charge and its parity are formed when an entry is pushed, not at the output. The packer forms its
  two window pair sums with the snapshot and stages its lane database writes for a cycle.
- The first full run of this round lost link B's receive clock to the packet FIFO's Gray-to-binary conversion, a
  nine-deep XOR chain spread over 24 columns. The conversion is now one XOR per bit.

## Full size, seed 1, unzoned

| clock | target MHz | 7f5f876 | 4254a5c | 5da4902 |
|---|---|---|---|---|
| core_clk | 75 | 72.60 | 78.38 | 77.88 |
| tcam_clk | 100 | 79.81 | 73.61 | 78.38 |
| rx clock A | 125 | 152.00 | 164.69 | 165.76 |
| rx clock B | 125 | 123.23 | 105.51 | 146.37 |
| tx clock A | 125 | 164.55 | 151.98 | 161.34 |
| tx clock B | 125 | 160.31 | 160.23 | 170.21 |
| tcam_cap_clk | 100 | 344.47 | 428.08 | 383.14 |
| hold violations | | 0 | 0 | 0 |

Synthesis of 4254a5c: 54,036 LUT4, 3,089 CCU2C, 31,331 FF, 112 DP16KD, 459 DPR16X4, every triplicated unit with
three distinct copies (11 passed). The flip-flops grow by 781 over 986d048, for the allocators' finer mismatch groups and new state fields, the
packer's staged database writes and the receivers' commit registers.

```
4254a5c core_clk: u_packer.u_copy1.head_tag -> ... -> g_link[1].u_req_core.u_alloc.u_copy2.state_q, 12.76 ns
4254a5c tcam_clk: u_tcam_unit.u_splitter.g_cq[0].u_cq.rptr -> g_link[1].u_req_core.u_ret_fifo.mem WD, 13.59 ns
4254a5c rx clock B: u_packet.u_fifo.u_rptr_sync.stage -> to_bin chain -> g_rptr_stage.rptr_bin, 9.48 ns
  (2.33 ns logic, 7.15 ns routing)
5da4902 core_clk: g_link[0].u_req_core.u_alloc state -> flush_ready -> u_packer.u_copy2 pending count -> state_own,
  12.84 ns (2.56 ns logic, 10.28 ns routing)
5da4902 tcam_clk: u_tcam_unit.u_splitter.g_cq[1].u_cq.wptr -> g_link[0].u_req_core.u_ret_fifo.mem WD, 12.76 ns
5da4902 rx clock B: u_packet.u_fifo.u_rptr_sync.stage -> rptr_bin, 6.83 ns (1.92 ns logic)
```

On 5da4902 every clock but tcam_clk meets its target on seed 1, and hold is clean (`flow/timing_summary.py`: the
timing section is complete and has no hold violation line). tcam_clk is limited by the retire FIFO's write side, which
this round did not touch. The worst core_clk path is now the allocator's flush-ready strobe, decoded from its voted
state and used by the packer in the same cycle, with 0.49 ns of slack. Synthesis of 5da4902: 54,016 LUT4, the rest
as 4254a5c; TRELLIS_COMB 65,174 of 83,640 (78%) after packing.

## Tests of 5da4902

Unit testbenches: `core-test-ci` (3,277 checks in each of three builds), `packer-test`, `link-test` (bad inputs
caught) and `regport-test` (planted faults caught) pass, and `make lint` is clean. The top-level testbench, built at
-O0, passes smoke, r1_one_lane, r3_four_lane, rx_reset, crc_errors, register_port and upsets_short on seed 1. The
reference load for 200 us (`+test=full_reference +run_us=200`, seed 1) gives 11.91 and 11.89 M results/s, fill
96.3%, worst key wait 755 ns from admission (1,034 ns from the pins), in-device time at most 1,502 and 1,486 ns,
and 3 BUSY results of 4,892 (A 2, B 1), which fails only the check that asks for none, as before.

## Out of context

| unit | tree | seed | core_clk MHz (target 100) | tcam_clk MHz (target 133) | worst core_clk path |
|---|---|---|---|---|---|
| allocator | f82b981 | 1 | 96.65 | 143.37 | state of copy 1 -> copy 2's 32-bit mismatch OR chain, 10.35 ns |
| allocator | f82b981 | 2 | 96.04 | 142.78 | state of copy 2 -> vote in copy 0 -> head -> admission charge and parity -> output register, 10.41 ns |
| allocator | a8ce3fa | 3 | 98.96 | 145.79 | state of copy 2 -> vote in copy 0 -> admission answer flags -> next state, 10.10 ns |
| allocator | 4254a5c | 1 | 96.05 | 134.26 | state of copy 1 -> vote in copy 2 -> header accept -> output register, 10.41 ns |
| packer | e55a914 | 1 | 87.44 | | pack request parity -> lane database LUT RAM write, 11.44 ns |
| packer | 8be4772 | 1 | 96.52 | | key pair flags -> lane assignment -> last-lane marks, 10.36 ns |

Receiver (`link_rx_fabric` with its zoned state machine, `mk/link.mk` zoned target, floorplan zones of link A):

| tree | seed 1 rx / core MHz | seed 2 | seed 3 |
|---|---|---|---|
| b10683f (before the commit register) | 168.89 / 143.12 | 167.20 / 145.39 | 168.66 / 143.12 |
| 5da4902 | 162.79 / 143.86 | 173.79 / 147.60 | 177.59 / 143.58 |

Targets are 167 and 100 MHz. On every run of both trees the worst rx path is the state machine's voted loop or its
mismatch flag, from one copy's zone into another's (5.63 to 6.14 ns), not the packet commit. Seed 1 of 5da4902
misses 167 MHz on that loop by 0.2 ns.

The allocator runs use the floorplan zones of link A (`tb/unit/core/req_core_zones.py`), because the old 2-tile
triangle shares two clock spine strips and the zone table now refuses it. Every core_clk path crosses from one
copy's zone into another's, with 1.75 to 2.9 ns of route for the first hop and about 80% of the path in routing.

## Not met or not checked

- The allocator misses 100 MHz out of context on all four runs (96.04 to 98.96 MHz), and the packer on its one
  run (96.52 MHz). The key store side meets 133 MHz on all four runs.
- The zone check fails on every allocator run (76 to 114 carry and LUT cells just outside a zone) and on the packer
  run (2 cells of copy 1 one column outside), as before in the out-of-context flow.
- The out-of-context runs are of the trees named, not all of the final one; 5da4902 changes only the Gray
  conversion in the common FIFO, which the allocator runs include.
- One seed of the full design was run; seeds 2 to 4 and the zoned flow were not. Voted paths, routed crossings and
  output skew were not run on these netlists.
- The receiver out of context misses 167 MHz on seed 1 (162.79 MHz, state machine loop) and cannot be compared
  with `runs/link_ooc/` (181 to 188 MHz), whose 7 x 6 zones the zone table now refuses (three copies in one clock
  spine strip). `mk/link_zones.py` now takes the floorplan zones, and both trees above were run with them. The
  transmitter was not run again.
