# Clock recovery after the defect mends

The defect mends of 7146935 slowed core_clk below 75 MHz and tcam_clk further below 100 MHz. Without domains,
seed 1 of the mended netlist reached 72.73 MHz and 81.78 MHz, where the netlist before the mends (f0f0fd2) reached
84.05 and 94.21. The mends had put long paths into four places. This record covers the restructure of 8dc0384 and
the reference runs of its netlist. Every behaviour of the mends is kept: the unit suites and the short top-level
suite pass as before.

## Causes and fixes

- **Packer threshold.** The next admission threshold (the limit less the uncredited commands and the need of the
  request pending next cycle) was summed after the answer had picked where that request comes from, so the
  threshold's adder followed the slack register, the room sums, their compare and the answer. It is now formed
  for each place the request can come from (held, second slot, input register) and the answer only chooses.
- **Packer room compare.** The room under the limit was compared with the input request's need in a third carry
  chain after the input vote and the need decode. The room is now compared with every need value from 0 to 15
  as a table of constants, and the vote picks one result.
- **Builder loss marks.** The count of commands still waiting at a link loss was decremented after the frame start
  decision. Both counts are now formed first and the start chooses.
- **Epoch into the builder.** The synchronizers' vote and the Gray decode of the link epochs sat in front of the
  tag map entry logic. The decoded epochs are now held in a voted register in the TCAM unit.
- **Completion queue parity.** The splitter's parity check of each completion from the tag tracker's output vote
  gated the queue's write, so the parity tree sat in front of the voted pointer and full updates. The queue now
  stores the parity bit and checks it on the way to its head, where an uncorrectable word is already dropped; the
  splitter counts bad completions from a register. A grant for the next slot can then meet an empty queue, which
  the splitter already tolerated for uncorrectable words. The splitter testbench's check of grants on empty queues
  excuses one such grant per bad completion.

## Packer out of context on the blocks

`make -f mk/packer.mk packer-ooc-blocks` with the block table of the 7146935 netlist:

| packer RTL | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| d9335fe (before the direct answer) | 105.69 MHz | 107.30 MHz | 106.67 MHz |
| 7146935 | 79.61 MHz | 77.98 MHz | 83.79 MHz |
| 8dc0384 | 96.02 MHz | 97.92 MHz | 96.29 MHz |

The worst path still runs from the slack register through the two carry chains of the room sum and the answer
into the threshold select (10.2 ns on seed 2). The tag tracker, which did not change, gives 134.68 / 134.37 /
131.11 MHz against 133 (`make -f mk/tcam.mk tcam-tracker-timing-unzoned`), with six LUT levels and 5.7 to 5.9 ns of
routing on its worst path.

## Reference without domains

`make pnr PNR_METHOD=unzoned` on the netlist of 8dc0384 (62,706 LUT4, 4,043 CCU2C, 37,676 FF, 116 DP16KD, 439
DPR16X4), seeds 1 and 2 beside the four block seeds (router1 659 s and 859 s), seeds 3 and 4 after them. Every
seed has hold met, every voted path within its period and 165 of 165 routed crossings within bound. Their domain
checks fail, as they must without domains.

| clock | target MHz | f0f0fd2 seed 1 | 7146935 seed 1 | 8dc0384 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| core_clk | 75 | 84.05 | 72.73 | **74.53** | **69.63** | **73.29** | **73.65** |
| tcam_clk | 100 | 94.21 | 81.78 | **95.53** | **94.21** | **96.09** | **91.17** |
| receive A / B | 125 | 147.15 / 147.32 | 157.65 / 157.83 | 148.04 / 163.80 | 147.84 / **110.88** | 151.61 / 159.41 | 159.36 / 160.31 |
| transmit A / B | 125 | 131.54 / 138.56 | 132.82 / 125.71 | **124.12** / 136.89 | 131.15 / **116.16** | 133.82 / 130.89 | 131.32 / **120.05** |

Seed 1:

```
latest endpoints of posedge $glbnet$core_clk:
     13.42 ns  g_link[1].u_req_core.u_imm_fifo.mem.0.5$DPRAM_COMB3.WD
latest endpoints of posedge $glbnet$tcam_core_clk:
     10.47 ns  u_tcam_unit.u_builder.u_marks.g_cell[1].u_cell.q_TRELLIS_FF_Q_27.M
latest endpoints of posedge $glbnet$g_link[0].u_link_tx.tx_clk:
      8.06 ns  g_link[0].u_link_tx.u_fabric.u_fifo.u_read_state.g_cell[0].u_cell.q_TRELLIS_FF_Q_9.M
```

Seed 2:

```
latest endpoints of posedge $glbnet$core_clk:
     14.36 ns  g_link[1].u_link_rx.u_fabric.u_packet.u_fifo.u_read_state.g_cell[0].u_cell.q_TRELLIS_FF_Q_12.M
latest endpoints of posedge $glbnet$g_link[1].u_link_rx.rx_clk:
      9.02 ns  g_link[1].u_link_rx.u_fabric.u_packet.u_queue_pointers.g_cell[0].u_cell.q_TRELLIS_FF_Q.M
latest endpoints of posedge $glbnet$g_link[1].u_link_tx.tx_clk:
      8.61 ns  g_link[1].u_link_tx.u_fabric.u_fifo.u_read_state.g_cell[0].u_cell.q_TRELLIS_FF_Q_7.M
```

The paths of the packer, the builder's start and the splitter queues are gone from the top of both seeds, and
tcam_clk is back above the netlist before the mends on seed 1. The misses that remain are paths that the
restructure did not touch:

- core_clk on seed 1 (0.09 ns) runs from the allocator's head context codeword through its SECDED decoder and the
  immediate FIFO's encoder into a LUT RAM write port, with one route of 4.5 ns.
- core_clk on seeds 2, 3 and 4 (1.03, 0.27 and 0.20 ns) and every transmit miss run through the read state of a
  crossing FIFO
  (`async_fifo`): the reader's pop, the advance and load of the output stages, the fetch, and the pointer
  increment back into the voted state. On seed 2's core_clk the pop comes from the request core's stage counter,
  which takes the core reset register with a 6.3 ns route from its fanout. The FIFOs are the receive packet FIFOs
  on seeds 2 and 4, a retire FIFO of the request core on seed 3 and the transmit FIFOs.
- receive B on seed 2 runs through the packet write queue's voted pointers.
- tcam_clk on every seed (0.41 to 0.96 ns) ends in the loss marks again, now on the path from the current
  command's lanes through the split detection, which compares every lane's link and slot with every other's, into
  the open request's slot. The split could be formed when the command is loaded.

The reference run's timing check therefore still fails on seed 1, by 0.09 ns on core_clk and by 0.06 ns on
transmit A. The clock path report counted no LUT RAM write port as a capture pin and
so showed no core_clk miss on seed 1; it now does (1c47535).

Placement pictures: `placement_unzoned_seed1.png`.

## Layout on the blocks

`make domain-fill` and `make pnr-seeds` on the netlist of 8dc0384 (fullest copy block 54.5%), four seeds side by
side, started with the reference runs and sharing the machine with CI dry runs, the unit suites, the short suite,
line coverage and the full-length runs (load average 10 to 45). Every seed was placed, legalised and refined on the
blocks (refinement wire length -12.7% to -14.1%), and router1 started about 2,600 s after the start. Placer
estimates (MHz):

| seed | core_clk | tcam_clk | receive A / B | transmit A / B |
|---|---|---|---|---|
| 1 | 56.78 | 60.96 | 116.21 / 80.39 | 115.06 / 124.18 |
| 2 | 58.64 | 64.55 | 113.34 / 91.80 | 104.45 / 88.35 |
| 3 | 55.63 | 57.71 | 95.03 / 85.22 | 106.37 / 128.90 |
| 4 | 54.35 | 59.63 | 105.80 / 94.26 | 108.00 / 136.39 |

tcam_clk's estimates are about 10 MHz above those of 7146935 (48.37 to 50.27), core_clk's about the same. Router1,
arcs left of about 295,500:

| routing time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1,200 s | 196,755 | 211,847 | 208,753 | 201,191 |
| 2,400 s | 165,816 | 178,599 | 170,899 | 164,793 |
| 3,600 s | 141,968 | 158,119 | 147,776 | 141,089 |
| 4,800 s | 124,856 | 144,512 | 129,312 | 123,666 |
| 6,000 s | 109,248 | 131,289 | 115,010 | 110,888 |
| 7,200 s | 96,867 | 121,295 | 100,311 | 97,240 |
| 8,400 s | 89,918 | 113,249 | 89,968 | 90,755 |

The seeds were stopped at about 9,220 s with 85,449 / 110,697 / 82,139 / 85,639 arcs left. At 7,200 s the seeds
of 7146935 had 46,965 to 64,153 left and seed 3 routed in 9,581 s, so these routed about half as fast; the machine
was busier this time, and the cause was not separated from the netlist's. No seed routed, so no check of
`make pnr`, no routed figure and no bitstream exist for this netlist on the blocks, and the release rule was not
evaluated.

## Not run or not examined

- The async FIFO read state, the immediate FIFO write path and the core reset fanout were not restructured,
  because the layout of 8dc0384 was already running and a change would have needed a new one.
- The reference runs of seeds 3 and 4 ran after the block seeds were stopped, on a less loaded machine; load does
  not change nextpnr's result, only its run time.
