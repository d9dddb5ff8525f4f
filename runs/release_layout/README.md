# Reference layout of the release netlist

The netlist of aea0c33 holds the tag tracker's rounds and one-cycle discard of late beats
(`runs/tracker_rounds/`) and the registered tcam_clk paths of 6b62cc8 (`runs/tcam_clk/`). The RTL of the tree
after it is the same (the request cores' registered reset of 9d06b49 was reverted, see below). We placed and routed
it without domains on the four seeds of the release rule.

```
make synth                                   # 63,930 LUT4, 4,245 CCU2C, 38,844 FF, 116 DP16KD
make build/blocks/table.json
make pnr PNR_METHOD=unzoned SEED=n           # n = 1 2 3 4, side by side
make bit PNR_METHOD=unzoned SEED=1
```

## Result

MHz, with the period's target in the header.

| seed | tcam_clk 100 | core_clk 75 | rx A 125 | rx B 125 | tx A 125 | tx B 125 | checks of `make pnr` |
|---|---|---|---|---|---|---|---|
| 1 | **104.70** | 83.88 | 148.88 | 158.00 | 129.52 | 136.93 | all but the domain check |
| 2 | **105.12** | 79.01 | 153.78 | 154.08 | 127.23 | 142.92 | all but the domain check |
| 3 | 99.80 | 81.45 | 146.82 | 158.88 | 125.33 | 133.80 | timing and nextpnr exit fail, domain check |
| 4 | **102.98** | 79.47 | 157.63 | 147.65 | 134.50 | 133.00 | all but the domain check |

Every seed has 0 hold violations, every voted path within its period (the packer's worst 10.27 to 11.44 ns of
13.33) and 165 of 165 routed crossings within bound. The domain check fails on this method by design, because
nothing keeps the copies apart. 78,176 of 83,640 `TRELLIS_COMB` are placed (93%). The bitstream of seed 1 packs
(`ecppack`, not committed).

| netlist | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 6d6975d, before the defect mends | 93.47 | 103.64 | | |
| 974d4f5 | 80.69 | 93.83 | 98.75 | 92.66 |
| 6b62cc8, without the tracker rounds | 107.83 | 107.99 | 103.89 | 107.87 |
| aea0c33 | 104.70 | 105.12 | 99.80 | 102.98 |

tcam_clk in MHz.

## What limits tcam_clk

```
Info: clk-to-q 0.46 0.46 Source g_link[0].u_link_tx.tcam_rst_TRELLIS_FF_Q.Q
Info: routing 6.40 6.86 Net tcam_rst (28,33) -> (102,90)
...
Info: routing 0.44 10.02 Net g_link[0].u_req_core.u_rel_fifo.ws_next[42] (101,87) -> (101,87)
```

On seed 3 the device reset's one synchronizer (merged by synthesis with a transmitter's register) reaches link A's
release FIFO write state across the die, the cause that 6b62cc8 mended for the transmitters' result stores. The
same three voted cells in each request core (9d06b49) made the short suite's `pll_c_loss` fail: the cells take
the reset on tcam_clk, so they cannot assert while PLL_C is lost and the clock stands, and the credit words then
freed 7 contexts with none outstanding on both links. The change was reverted. The other seeds end in the response
buffer's decoder (seed 1, 9.55 ns), the builder's frame counter into the descriptor FIFO's read state (seed 2,
9.51 ns) and a transmitter's result store state (seed 4, 9.71 ns). The tracker's event counters, whose count of
unexpected beats now adds the strays discarded on intake, reach 9.41 ns on seed 2.

## Layout on the blocks

`make pnr-seeds` on the same netlist (`PNR_METHOD=spread`, the blocks sized to the units) placed, legalised and
refined all four seeds. The placer estimated core_clk at 54.59 / 57.76 / 61.24 / 60.75 MHz and tcam_clk at 52.53 /
54.10 / 55.24 / 52.14 MHz on seeds 1 to 4. router1 then had these arcs of 303,291 left when the runs were stopped
so that the work could land, with the full-length, coverage and CI runs on the same machine:

| seed | arcs left | routing time |
|---|---|---|
| 1 | 117,025 | 3,938 s |
| 2 | 110,687 | 3,918 s |
| 3 | 128,424 | 3,976 s |
| 4 | 123,805 | 3,900 s |

Between about 860 s and 3,900 s of routing the remaining arcs fell from 193,000 to 211,000 to these figures, by
a few arcs per second at the end. No seed routed, so no check of `make pnr` ran on them, no bitstream of a
block seed was made and the release rule was not evaluated.

## Not met

The domain check cannot pass without domains, and no block seed of this netlist routed.
