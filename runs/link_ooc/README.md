# Link receiver and transmitter out of context

The receiver fabric (`link_rx_fabric`, with its 512-word packet FIFO and the triplicated state machine) and the
transmitter fabric (`link_tx_fabric`, with its result store and 32-word crossing FIFO) are synthesized alone and
placed and routed out of context on the LFE5U-85F. The clocks are a third above their running frequencies:
rx_clk and tx_clk 167 MHz, core_clk 100 MHz, tcam_clk 133 MHz. The receiver's state machine copies are held in the
rx_fsm_a zones of `mk/link_zones.py`, three rectangles of 7 x 6 tiles in a triangle with 2 tiles between copies. The
transmitter has no triplicated logic of its own. The final figures are from the tree committed as 009e831.

```
make -k -j2 -f mk/link.mk LINK_BUILD=build/seeds7 link-ooc     # seeds 1 2 3, two at a time
# per seed, for example seed 1:
yosys -p "read_slang --keep-hierarchy <common and link RTL> --top link_rx_fabric; \
  synth_ecp5 -top link_rx_fabric -nowidelut -abc9 -json link_rx_fabric.json; stat"
KT_LINK_OOC_TOP=link_rx_fabric KT_LINK_ZONE_UNIT=rx_fsm_a nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --out-of-context --json link_rx_fabric.json --pre-pack mk/link_clocks.py --pre-place mk/link_zones.py --seed 1
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json link_tx_fabric.json \
  --pre-pack mk/link_clocks.py --seed 1
```

## Result

At 009e831 every clock met its target on all three seeds. The packet FIFO mends that followed put the receiver
below its rx_clk target on every seed (see "Receiver after the packet FIFO mends" below), and the figures in
this section are those of 009e831.

| seed | rx_clk MHz | core_clk MHz (receiver) | tx_clk MHz | tcam_clk MHz | core_clk MHz (transmitter) |
|---|---|---|---|---|---|
| 1 | 181.23 | 143.53 | 189.21 | 152.65 | 481.70 |
| 2 | 182.02 | 142.61 | 186.01 | 148.90 | 498.01 |
| 3 | 187.58 | 143.31 | 178.51 | 145.20 | 512.56 |

```
Info: Max frequency for clock   'rx_clk': 181.23 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 143.53 MHz (PASS at 100.00 MHz)
zones: rx_fsm_a copies 231 231 231 cells
```

The receiver holds 2,858 TRELLIS_COMB, 1,741 flip-flops, 2 DP16KD and 17 LUT RAM cells, and the transmitter
1,248 TRELLIS_COMB, 862 flip-flops, 3 DP16KD and 16 LUT RAM cells (seed 1).

The worst paths left are these:

- rx_clk: on seeds 1 and 3 (5.52 and 5.33 ns) a state bit of copy 2 crosses the gap to copy 0 (1.35 ns) and goes
  through the vote and the error window logic into copy 0's state. On seed 2 (5.49 ns) the read pointer less one
  goes through the full compare into the full flag.
- core_clk: the packet FIFO's block RAM output into its decoder input register, 4.85 to 5.05 ns clock to output
  and about 2 ns of route (7.01 ns at most). The decoder now follows that register.
- tcam_clk: the result store's block RAM output through the cascade multiplexer into its output register, 6.9 ns
  at most.
- tx_clk: the crossing FIFO's decoder into its output register, 5.6 ns at most.

## Cause and fix

The committed tree (60ea2fd) reached 123.08 MHz on rx_clk and 80.12 MHz on core_clk (seed 1, no zones). The rx
path ran from the packet word register through a seven-LUT SECDED encoder into the block RAM data input. The core
path ran from the block RAM output (5.05 ns) through the decoder into the output register (12.48 ns in all). On the
transmitter, tcam_clk reached 130.82 MHz, from the result store's decoder into its uncorrectable-event counter.

- A FIFO deeper than 16 words registers the encoded word, its address and the published pointer once more before
  the block RAM write, so the reader never sees an entry before it is written. Its read side takes the block RAM
  output into a plain register before the decoder. Both keep one word per cycle and the show-ahead output.
- The encoder is built from kept four-input XORs, over groups of four data bits and then over blocks of four
  groups. Without the second level synthesis still chained the overall parity four LUTs deep.
- The decoder flips a data bit on its syndrome alone, and takes its flags from the syndrome's range instead of an
  OR of every position compare. It forms the syndrome with the encoder's kept trees, and the range is a table
  lookup rather than a carry-chain compare.
- The deep FIFO converts the synchronized read pointer in a register stage of its own and keeps the read pointer
  less one in a register, so the level after a push needs no second adder. Full compares the pointers for a level
  of exactly the depth, or one less with a push.
- The ECC RAM registers its corrected and uncorrectable events before the counters, and its corrected scrub word
  before it is encoded again, with the cancel window extended by that cycle.
- With the FIFO fixed, the state machine's voted loop was the limit. It now keeps one flag per state, counts its
  error window without a carry chain, and registers the aligner and framing flags in each copy's zone. It sees
  them a cycle later than before, which the four retry cycles cover.

| tree | zones | seeds | rx_clk MHz | core_clk MHz | worst rx path |
|---|---|---|---|---|---|
| 60ea2fd | none | 1 | 123.08 | 80.12 | encoder into the block RAM |
| FIFO stages, first encoder | none | 1, 2, 3 | 176.68, 171.38, 177.68 | 142.69, 141.76, 144.07 | encoder into its register |
| same | 2-tile triangle | 1, 2 | 169.00, 169.20 | 141.24, 143.86 | encoder, six LUTs |
| encoder in kept groups of four | 2-tile | 1 | 160.59 | 143.76 | pointer increment and subtract to the level |
| read pointer less one registered | 2-tile | 1 | 166.31 | 134.81 | Gray conversion chain into the decrement |
| read pointer conversion staged | 2-tile | 1, 2, 3 | 173.31, 179.50, 162.60 | 141.62, 142.31, 142.05 | subtract and AND tree into full |
| full by pointer compare | 2-tile | 1, 2, 3 | 160.62, 173.58, 174.22 | 140.37, 140.27, 143.18 | state machine error count |
| error count without carry chain | 2-tile | 1, 2, 3 | 156.94, 167.39, 168.95 | 140.39, 141.14, 142.88 | state decode in the voted loop |
| one flag per state | 2-tile | 1, 2, 3 | 162.47, 162.68, 171.44 | 142.55, 141.92, 139.68 | state output decode, framing flag route |
| flags registered per copy (2b92c51) | 2-tile | 1, 2, 3 | 167.93, 186.19, 174.06 | 141.20, 142.84, 139.90 | voted loop across the gap |
| state code registered for its crossing (4d60c31) | 2-tile | 1, 2, 3 | 171.35, 187.23, 190.19 | 142.25, 136.50, 140.92 | CRC match, pointer conversion, voted loop |
| decoder syndrome from balanced trees (009e831) | 2-tile | 1, 2, 3 | 181.23, 182.02, 187.58 | 143.53, 142.61, 143.31 | voted loop, full compare |

| tree | seed | tx_clk MHz | tcam_clk MHz |
|---|---|---|---|
| 60ea2fd | 1 | 178.92 | 130.82 |
| FIFO stages, first encoder | 1 | 186.99 | 152.65 |
| 2b92c51 and 4d60c31 | 1, 2, 3 | 188.75, 187.23, 193.91 | 145.20, 146.28, 148.90 |
| 009e831 | 1, 2, 3 | 189.21, 186.01, 178.51 | 152.65, 148.90, 145.20 |

## Receiver after the packet FIFO mends

The receiver misses 167 MHz on rx_clk on every seed of the current tree. Each run below is the zoned receiver
run of `make -f mk/link.mk link-ooc`, one synthesis shared by the seeds:

```
make -f mk/link.mk LINK_BUILD=build/base build/base/ooc/link_rx_fabric.json
# copied to build/base/seedN/ooc/, then for N = 1 2 3 side by side:
make -f mk/link.mk LINK_BUILD=build/base/seedN LINK_SEED=N build/base/seedN/ooc_zoned/link_rx_fabric.rx_fsm_a.timing
```

The stand-in runs set `LINK_COMMON` to the list of `LINK_STANDIN` (the register-only `async_fifo` of
`tb/unit/link`), so they time the link logic without the FIFO.

| tree | FIFO | seeds | rx_clk MHz | core_clk MHz | worst rx path |
|---|---|---|---|---|---|
| d9335fe | real | 1, 2, 3 | 150.13, 153.56, 145.58 | 136.86, 139.14, 132.52 | FIFO write stage and write state (below) |
| 1b76f9d | stand-in | 1, 2, 3 | 167.42, 171.76, 167.08 | 856.16, 771.60, 754.15 | write queue pointer loop (1, 2), state machine vote across the gap (3) |
| 2640514 | stand-in | 1, 2, 3 | 171.53, 179.44, 168.44 | 757.58, 762.78, 769.82 | write queue pointer loop (1), state machine vote across the gap (2, 3) |
| 2640514 | real | 1, 2, 3 | 161.21, 140.96, 140.57 | 135.04, 138.01, 134.84 | FIFO write state (1, 2), write queue pointer loop (3) |

Every worst path of d9335fe lies in the FIFO (`async_fifo`), not in the link RTL:

- Seed 1 (6.66 ns): the synchronized read pointer goes through its vote and a Gray to binary conversion that the
  synthesis chained six LUTs deep into the write stage register.
- Seeds 2 and 3 (6.51 and 6.87 ns): the stage's voted return flag (`w_return`, 1.42 ns of route from its cell)
  goes into one write state copy's next value, through full and the push into the published pointer.

```
Info:   clk-to-q  0.46  0.46 Source u_packet.u_fifo.g_write_stage.u_write_stage.g_cell[0].u_cell.q_TRELLIS_FF_Q_9.Q
Info:    routing  1.42  1.88 Net u_packet.u_fifo.g_write_stage.stage_cells[10] (10,19) -> (10,7)
...
Info: 1.71 ns logic, 4.80 ns routing
```

With the register-only stand-in the link logic meets 167 MHz on all three seeds, by a small margin. Its worst
path is the write queue's pointer loop: the voted read pointer addresses the LUT RAM, the head entry's flags
and the FIFO's room decide the pop, and the pop selects the next pointer. The FIFO's full flag and room flag
were registered apart and combined in that loop. Since 2640514 they are one registered flag (`write_room`),
loaded from the same outputs in the same cycle and cleared by the same reset, so the queue pops in the same
cycles as before.

With the real FIFO the seeds scatter by 20 MHz around the FIFO's write state, and on seed 3 the queue loop ran
7.11 ns, 5.61 ns of it route, with the LUT RAM placed 15 columns from its pointers.

Three changes to the FIFO were built on 07aaabe, timed and left out. The first two change `async_fifo`, which the
request core, the TCAM unit and the transmitter share. The third gives the packet FIFO's write state one next value
again, the form whose write state path ran 11.56 ns in the whole device before each cell formed its own:

| change | seeds | rx_clk MHz | worst rx path |
|---|---|---|---|
| read pointer converted through kept groups of four, each write state copy takes its own stage cell's return flag | 1, 2 | 156.01, 154.01 | full and settle vote to the push, five LUTs to the pointer (1), pointer increment carry into the published pointer (2) |
| the same, next state formed for both values of the push | 1, 2 | 151.06, 152.39 | pointer increment carry into the kept outcome |
| one next value for the packet FIFO (`WRITE_OWN_NEXT` 0) | 1, 2 | 157.11, 162.28 | voted return flag to the push |

None meets 167 MHz. What remains is the write state's loop itself: each copy votes 97 bits and forms its next
value in about 350 cells, which the placer spreads over 10 to 15 columns, so 4.1 to 5.4 ns of each 6.2 to 7.1 ns
path is route.

## ECC RAM users

The ECC RAM keeps its read latencies, so its users were not changed. Its error events and its scrub write-back
decision are registered, and it shares the new decoder. The request core of one link (`make -f mk/core.mk
core-timing CORE_SEED=1`, the context table at read latency 2, the key store and descriptor RAM at 3) was timed
with the committed tree and with this one:

| tree | core_clk MHz | worst core_clk path | tcam_clk MHz | worst tcam_clk path |
|---|---|---|---|---|
| 60ea2fd | 87.55 | context table block RAM, decoder, uncorrectable counter enable, 11.42 ns | 114.90 | key store decoder to its uncorrectable counter enable, 8.70 ns |
| 4d60c31 | 87.92 | allocator copy 2 through copy 1's vote, 11.37 ns | 126.84 | key store decoder to its uncorrectable flag, 7.88 ns |
| 009e831 | 92.45 | allocator voted loop, 10.82 ns | 137.97 | key store block RAM into its decoder register, 7.25 ns |

At read latency 2 the decoder still follows the block RAM output directly, because a register there would add
a cycle that every user must absorb. A user that needs the time takes READ_LATENCY 3, which exists already.

## Transmit path rate

One-segment searches at the full receive rate need 100 M result words/s per link. The transmit testbench writes
500 four-word results back to back, one word per tcam cycle (99.94 MHz in the testbench), and reads them back at
the pins:

```
line rate: 500 results back to back, 0 dropped, 100.0 M words/s at the pins, store level at most 19
```

The result store takes one word per tcam cycle and the crossing FIFO one per tcam cycle, so the path takes in at
most 100 M words/s. The transmit side can send 125 M words/s less the credit words. The path keeps up with the
case exactly, with no margin: it cannot take the 10% above that rate which the plan asks for, because its write
port, like the splitter's writer, moves one 20-bit word per 10 ns.

## Zones

`mk/link_zones.py` keeps copy 0 of each link unit where the flow's zone table has it and draws copies 1 and 2 in
to a 2-tile gap, in a triangle. The flow's table for the whole device (`flow/zones.py`) still keeps 8 tiles, so
these rows are checked for their own gaps only. They overlap other units' zones of that table (rx_fsm_a copy 2
lies inside the allocator's copy 0 zone), so they are for out-of-context timing only. The zone edges were not
placed on clock tap strip boundaries.

The link manager and credit counter, each triplicated on core_clk, meet their 100 MHz with these zones on seed
1 with the tree of 4d60c31 (`make -f mk/link.mk <build>/ooc_zoned/link_mgr.link_mgr_a.timing`, and the same for
link_credit_a):

| unit | cells per copy | core_clk MHz |
|---|---|---|
| link manager, link A zones | 299 | 136.37 |
| credit counter, link A zones | 299 | 173.52 |

## Tests

On 009e831, `make unit-common` gives 30 passed, 0 failed under Verilator and Icarus, and `make -f mk/link.mk
link-test` passes (lint, both simulators, and the three runs built to fail). The new checks were each seen to fail
once on a changed copy of the RTL (the encoder and decoder on 009e831, the FIFO and RAM on cbb1b6a, the
transmitter on 4d60c31): an encoder with the wrong overall parity mask (8 failures), a decoder range one
short (single errors at the top position), a reader flush that keeps its decoder stage (stale word delivered), a
write-back without its last cancel (5 of 6 user writes kept), a write address one ahead (1,500 bad words), and a
crossing FIFO room threshold of 12 instead of 26 in the transmitter (80.0 M words/s at the pins).

`make synth` of the whole design on 009e831 gives 48,901 LUT4, 2,819 CCU2C, 28,869 flip-flops, 109 DP16KD and
257 LUT RAMs, against 48,244, 2,827, 28,088, 109 and 257 for 60ea2fd, and `flow/tmr_check.py` passes (11 units).
`make cdc-check` on that netlist finds 94 crossings, all on allowed structures, and `make cdc-selftest` catches
its three bad inputs. The first netlist after the state machine change failed cdc-check, because the state code
reached the status synchronizer through logic; 4d60c31 registers it.

## Not checked

- The receiver after the packet FIFO mends meets rx_clk only with the FIFO stood in. The FIFO changes in its
  section were timed on two seeds and not simulated.
- The merged room flag was simulated (`make -f mk/link.mk link-test`, and `crc_errors`, `relock_while_sending`,
  `bad_crc_run`, the four `commit_before_stop` runs and `status_without_clock` of the short suite, seed 1, all
  passing), but no test fills the packet FIFO to its room limit. A bounded yosys comparison of the receiver
  before and after, with the stand-in FIFO and every register starting at zero, found no difference in 10 cycles
  after a reset; its induction did not close, so it is no proof.
- `make cdc-check` was not run, since neither change touches a crossing.

- The link manager and credit counter were timed with the 2-tile zones on seed 1 only (above).
- Hold time is not reported out of context.
- The receiver logic outside the state machine is placed freely here, away from the pins it has in the device, so
  the routes from the framing logic into the zones are longer or shorter than they will be.
- The baseline was run on seed 1 only, and the request core on seed 1 only.
- The ordering of a published pointer behind its word is a timing argument (the pointer crosses through two flops
  after the word is written), not a simulated failure: the testbench cannot show a reader overtaking the write.
