Kaimai search co-processor: utilisation
=======================================

The design synthesizes to 63,967 LUT4s, 3,540 CCU2Cs, 37,828 flip-flops, 114 DP16KD block RAMs and 489
TRELLIS_DPR16X4 distributed RAMs, with no multiplier. After placement, nextpnr fills 76,531 of the 83,640
TRELLIS_COMB sites (91.5%, seed 1) and 114 of the 208 block RAMs (55%). The requirements estimated 45,600 LUTs and 122
block RAMs. We use 56% more LUTs and 8 fewer block RAMs than that estimate.

The table comes from ``make synth`` on the RTL of commit 8c676d4 and ``make unit-usage`` (``flow/unit_usage.py``),
and the packed fill from the unzoned place and route of that RTL (``runs/full_final/``). The breakdown of the
units above their estimate was taken on the RTL of 7de3ef5 (56,473 LUT4s). Since then the voted registers of every
FIFO pointer, stage count and crossing synchronizer, the sweep with its slot state tables and the admission wait
added 5,551 LUT4s and 4,684 flip-flops (RTL of f951c1b), most of it in the request parser and allocator row (3,921
LUT4s) and the link receiver (809). The timing round of 8c676d4 added 1,943 LUT4s more, most of them (2,032) in the
link receiver, whose packet FIFO now gives each cell of its voted write state its own next value from its own vote.

Counting rules
--------------

- A unit's LUTs are its LUT4s plus two per CCU2C, the LUT sites that the unit takes. The estimate counts LUTs of
  the same kind.
- Synthesis keeps the hierarchy of every triplicated copy and flattens the rest. A cell of a flattened block keeps
  the instance path of the net that it drives in its name, and the cell is counted in the unit whose instance
  prefix that path carries (``UNITS`` in ``flow/unit_usage.py``). A LUT named after a net of a neighbouring block is
  counted there. For example, the 351 LUTs that carry the name of the ``rx_locked`` synchronizer of each link are
  core logic that reads it, and they are counted with the link receiver.
- Scrubbers, SECDED coders and error counters sit inside each RAM and are counted with the unit that owns the RAM.
  The last row therefore holds only the register port, the counter collection and the top-level glue.
- The link manager goes with the link receiver, the freed count (``link_credit``) with the transmitter, and the
  key store (``u_req_core.u_keys``) is taken out of the request core into its own row.

Utilisation by unit
-------------------

.. table:: Synthesized cells by unit against the requirements' estimate (RTL of commit 8c676d4)

   =========================================================  =====  ======  =====  ======  ========  =====  ======  ======  ========  =======
   Unit                                                       Count  LUT4    CCU2C  LUTs    Estimate  Ratio  FF      DP16KD  Estimate  DPR16X4
   =========================================================  =====  ======  =====  ======  ========  =====  ======  ======  ========  =======
   Link receiver, deskew, framing, CRC                        2      8,959   642    10,243  3,600     2.85   4,866   4       4         34
   Pending key store, 1,024 requests, ECC                     1      1,334   200    1,734   3,500     0.50   645     20      24        0
   Request parser and context allocator, 4,096 contexts each  2      25,099  1,076  27,251  5,200     5.24   12,566  16      16        88
   Packer control, triplicated                                3      9,464   394    10,252  10,200    1.01   4,058   0       0         144
   Banked response buffer and result splitter                 1      3,229   138    3,505   5,500     0.64   2,674   64      64        138
   Lane crossbar, command builder, TCAM port, tag tracker     1      9,687   635    10,957  10,000    1.10   7,387   4       4         33
   Result assembler and link transmitter                      2      3,599   428    4,455   3,200     1.39   3,155   6       8         52
   Scrubbers, upset counters, serial register port            1      2,596   27     2,650   4,400     0.60   2,477   0       2         0
   Total                                                             63,967  3,540  71,047  45,600    1.56   37,828  114     122       489
   =========================================================  =====  ======  =====  ======  ========  =====  ======  ======  ========  =======

A count of 2 means both links together, and a count of 3 the three copies together. The estimate of each row is
that of the requirements, for the same count.

Units above their estimate
--------------------------

Two units are well above their estimate. Both carry the protection that the requirements ask for around state
that the estimate counted only once.

**Request parser and context allocator, 5.24 times (4.43 on 7de3ef5).** The allocator holds the context table pipeline, its
four-write bypass, the admission and release paths and the flush, and all of it is triplicated. Its six copies
(three per link) take 13,914 LUTs, which alone is 2.7 times the row's estimate. For both links together, the rest
of the row is the RAMs with their SECDED coders and scrubbers (context table 1,370, descriptor RAM 1,404, its
flush view 748 and naming codeword 617, slot free list 656 and profile table 1,042 LUTs), the retire, release and
immediate result crossing FIFOs with SECDED on every word and the retire and release words coded twice (about
1,490 LUTs), the parser (618) and the request core's own stages (997).

**Link receiver, deskew, framing, CRC, 2.85 times (1.98 on 7de3ef5).** Per link, the packet path (deserialized words, CRC-32,
length check and the block RAM crossing FIFO with its registered encoder, decoder and Gray pointers) takes 1,192
LUTs and the eye and word alignment of nine pairs 789. The triplicated framing state machine (522) and link
manager (711) and the Gray-coded error counters were not in the estimate, nor the per-cell next value of the
packet FIFO's voted write state (about 1,000 LUTs per link on 8c676d4).

The transmitter is 39% above its estimate (21% on 7de3ef5), mostly for its result store with SECDED and scrubber and the 16-word
crossing FIFO (792 LUTs per link) and the triplicated freed count (717 per link). The packer and the TCAM side are
within 6% of theirs.

Units below their estimate
--------------------------

- The key store's crossbar steering is in the command builder, so its row holds only the SECDED coder, scrubber and
  read ports of its block RAMs (1,247 LUTs for both halves).
- The response buffer and splitter take 3,493 LUTs against 5,500. The four banks share one encoder in the write
  stage, and each bank carries only its decoder and scrubber.
- The scrubbers and counters that the last row expected are counted with the RAMs that they serve (see the
  counting rules).

Block RAMs
----------

The key store uses 20 block RAMs against 24, because its 2,048 words of 88 bits per link fit ten DP16KDs in
2,048 x 9 mode, used as a simple dual-port memory. The request core uses 14 against 16: for both links, the
context table and the descriptor RAM take 4 each, and the flush view, the naming codeword and the slot free list 2
each. The profile tables sit in distributed RAM, so the 2 block RAMs that the last row of the estimate held for
them are not used. The transmitter holds its result stores in 6 block RAMs against 8. The response buffer takes
its 64 and the tag map and its name words 4, as estimated.

Distributed RAM
---------------

The 489 DPR16X4 cells (16 words of 4 bits each) hold the shallow crossing FIFOs (descriptor, immediate result,
release, retire and result FIFOs), the TCAM unit's release skid FIFOs, completion queues and emitter stages, the
profile tables and each packer copy's request buffer (48 per copy). They were not in the estimate.
