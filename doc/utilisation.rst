Kaimai search co-processor: utilisation
=======================================

The design synthesizes to 63,930 LUT4s, 4,245 CCU2Cs, 38,844 flip-flops, 116 DP16KD block RAMs and 439
TRELLIS_DPR16X4 distributed RAMs, with no multiplier (``make synth`` on commit aea0c33). That is 72,420 LUT sites
and 116 of the 208 block RAMs (56%). The requirements estimated 45,600 LUTs and 122 block RAMs, so we use 59% more
LUT sites and 6 fewer block RAMs than that estimate. The defect mends below and the restructures of their paths
added 4,147 LUT4s and 2 block RAMs to the 59,783 LUT4s of f0f0fd2.

The per-unit table below is older. It comes from ``make synth`` on the RTL of commit 8c676d4 and ``make unit-usage`` (``flow/unit_usage.py``),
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

Triplicated units per copy
--------------------------

Each of the 11 triplicated units holds three copies, kept as modules of their own through synthesis, and some
shared logic around them (the output voters, and whatever else sits in the unit's instance outside the copies).
The table gives, per copy and for the shared logic, the bits that the copy votes, its LUT4s and CCU2Cs, its LUT
sites, flip-flops and LUT RAMs. It comes from ``make synth`` on the RTL of commit e82b3af (the same netlist as
8c676d4) and the second table of ``make unit-usage`` (``flow/unit_usage.py --copies``). These are the figures
before the copies are cut down to control state. The figures after it are printed beside them by
``make unit-usage UNIT_USAGE_BEFORE=<netlist of e82b3af>``.

The counting rules are these:

- A voted bit is a bit of a ``tmr_vote`` instance whose three inputs come from three different flip-flops. The
  declared width also counts the bits that synthesis left constant. The voters of a copy are those inside its
  module; those of the shared logic vote the copies' outputs.
- LUT sites are LUT4s plus two per CCU2C, as in the table above. A LUT RAM (DPR16X4) is listed apart. When packed,
  it takes four LUT sites and one write port cell.
- A copy's cells are the cells of its kept module. A shared cell is one outside the copies whose name carries the
  unit's instance path, by the rule of the table above. The 553 shared LUT sites of link B's manager are mostly
  cells named after its ``enable`` input (506 of 517), a configuration bit that logic elsewhere also reads.

.. table:: Voted bits and cells of each copy and of the shared logic (RTL of commit e82b3af)

   ================================================  ======  =====  ========  =====  =====  =========  =====  =======
   Unit                                              Part    Voted  Declared  LUT4   CCU2C  LUT sites  FF     DPR16X4
   ================================================  ======  =====  ========  =====  =====  =========  =====  =======
   g_link[0].u_link_credit (link_credit)             copy 0  41     41        183    28     239        60     0
   g_link[0].u_link_credit (link_credit)             copy 1  41     41        183    28     239        60     0
   g_link[0].u_link_credit (link_credit)             copy 2  41     41        183    28     239        60     0
   g_link[0].u_link_credit (link_credit)             shared  40     40        32     6      44         0      0
   g_link[0].u_link_mgr (link_mgr)                   copy 0  50     50        247    33     313        82     0
   g_link[0].u_link_mgr (link_mgr)                   copy 1  50     50        247    33     313        82     0
   g_link[0].u_link_mgr (link_mgr)                   copy 2  50     50        247    33     313        82     0
   g_link[0].u_link_mgr (link_mgr)                   shared  14     14        11     0      11         0      0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 0  35     35        145    14     173        60     0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 1  35     35        145    14     173        60     0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 2  35     35        145    14     173        60     0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  shared  4      4         3      0      3          3      0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          copy 0  621    627       2,673  46     2,765      878    0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          copy 1  621    627       2,673  46     2,765      878    0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          copy 2  621    627       2,673  46     2,765      878    0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          shared  784    794       17     0      17         0      0
   g_link[1].u_link_credit (link_credit)             copy 0  41     41        183    28     239        60     0
   g_link[1].u_link_credit (link_credit)             copy 1  41     41        183    28     239        60     0
   g_link[1].u_link_credit (link_credit)             copy 2  41     41        183    28     239        60     0
   g_link[1].u_link_credit (link_credit)             shared  40     40        29     6      41         0      0
   g_link[1].u_link_mgr (link_mgr)                   copy 0  50     50        247    33     313        82     0
   g_link[1].u_link_mgr (link_mgr)                   copy 1  50     50        247    33     313        82     0
   g_link[1].u_link_mgr (link_mgr)                   copy 2  50     50        247    33     313        82     0
   g_link[1].u_link_mgr (link_mgr)                   shared  14     14        481    36     553        0      0
   g_link[1].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 0  35     35        145    14     173        60     0
   g_link[1].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 1  35     35        145    14     173        60     0
   g_link[1].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 2  35     35        145    14     173        60     0
   g_link[1].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  shared  4      4         3      0      3          3      0
   g_link[1].u_req_core.u_alloc (ctx_alloc)          copy 0  621    627       2,667  46     2,759      878    0
   g_link[1].u_req_core.u_alloc (ctx_alloc)          copy 1  621    627       2,667  46     2,759      878    0
   g_link[1].u_req_core.u_alloc (ctx_alloc)          copy 2  621    627       2,667  46     2,759      878    0
   g_link[1].u_req_core.u_alloc (ctx_alloc)          shared  784    794       14     0      14         0      0
   u_packer (packer)                                 copy 0  150    150       3,117  126    3,369      1,331  48
   u_packer (packer)                                 copy 1  150    150       3,115  126    3,367      1,331  48
   u_packer (packer)                                 copy 2  150    150       3,140  126    3,392      1,331  48
   u_packer (packer)                                 shared  107    114       92     16     124        65     0
   u_regport (regport)                               copy 0  63     63        206    0      206        65     0
   u_regport (regport)                               copy 1  63     63        206    0      206        65     0
   u_regport (regport)                               copy 2  63     63        206    0      206        65     0
   u_regport (regport)                               shared  62     62        1,151  27     1,205      277    0
   u_tcam_unit.u_tracker (tcam_tracker)              copy 0  332    332       2,146  84     2,314      1,406  0
   u_tcam_unit.u_tracker (tcam_tracker)              copy 1  332    332       2,145  84     2,313      1,406  0
   u_tcam_unit.u_tracker (tcam_tracker)              copy 2  332    332       2,145  84     2,313      1,406  0
   u_tcam_unit.u_tracker (tcam_tracker)              shared  89     124       133    40     213        81     0
   ================================================  ======  =====  ========  =====  =====  =========  =====  =======

The plan's figures of 626 voted bits per allocator copy, 331 per tag tracker copy and 82 per packer copy are the
widths of each copy's state voter alone. The allocator's state voter is 626 bits wide, and six of them are constant
after synthesis, which leaves 620. Its reset vote adds one. The tracker votes its state in 21 chunks (20 of 16 bits
and one of 11), and its reset vote adds one. Each packer copy votes its flags (32 bits), its window read (30) and
the link status (5) besides its state (82) and reset (1), 150 bits in all.

The plan's copy sizes of about 3,609 (packer), 2,835 (allocator) and 2,376 (tracker) LUT sites count packed
``TRELLIS_COMB`` cells. The allocator and tracker figures are from their out-of-context runs on the domain
checkerboard (``runs/core_ooc/``, ``runs/tcam_ooc/``), whose netlists are synthesized apart from the design and
whose domain counts include the carry chain and flip-flop partners drawn into each copy's domain. In the whole
design, copy 0 of an allocator takes 2,765 LUT sites (2,759 on link B) and copy 0 of the tracker 2,314, and
``make pack`` gives each the same number of ``TRELLIS_COMB`` cells. Copy 0 of the packer takes 3,369 LUT sites and 48 LUT
RAMs. Packed, it holds 3,117 LUT, 252 carry, 192 LUT RAM and 96 blocked ``TRELLIS_COMB`` cells and 48
``TRELLIS_RAMW`` write port cells. The figure of 3,609 is 3,117 + 252 + 192 + 48, so it counts each LUT RAM as its
four LUTs and its write port.

After the restructure
---------------------

The copies of the packer, the allocators and the tag tracker now hold control only, and every transfer between
triplicated units is voted in the sink copy (specification, "Copies hold control" and "Unit boundaries"). The
table gives copy 0 and the shared logic of every unit of link A, before (e82b3af) and after (RTL of 6d6975d), from
``make unit-usage UNIT_USAGE_BEFORE=<netlist of e82b3af>``. The voted bits after include the inputs from other
units that each copy now votes itself (24 per allocator copy, 68 per packer copy, 17 per freed count copy). Link
B's units give the same figures within a few LUT sites.

.. table:: Copy 0 and shared logic, before / after

   ================================================  ======  =========  =============  =============  =======
   Unit                                              Part    Voted      LUT sites      FF             DPR16X4
   ================================================  ======  =========  =============  =============  =======
   g_link[0].u_link_credit (link_credit)             copy 0  41 / 58    239 / 257      60 / 60        0 / 0
   g_link[0].u_link_credit (link_credit)             shared  40 / 40    44 / 37        0 / 0          0 / 0
   g_link[0].u_link_mgr (link_mgr)                   copy 0  50 / 51    313 / 312      82 / 86        0 / 0
   g_link[0].u_link_mgr (link_mgr)                   shared  14 / 14    11 / 9         0 / 0          0 / 0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  copy 0  35 / 36    173 / 175      60 / 60        0 / 0
   g_link[0].u_link_rx.u_fabric.u_fsm (link_rx_fsm)  shared  4 / 4      3 / 3          3 / 3          0 / 0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          copy 0  621 / 468  2,765 / 2,184  878 / 699      0 / 0
   g_link[0].u_req_core.u_alloc (ctx_alloc)          shared  784 / 566  17 / 151       0 / 99         0 / 9
   u_packer (packer)                                 copy 0  150 / 218  3,369 / 2,423  1,331 / 1,062  48 / 0
   u_packer (packer)                                 shared  107 / 254  124 / 1,622    65 / 808       0 / 68
   u_regport (regport)                               copy 0  63 / 64    206 / 210      65 / 66        0 / 0
   u_regport (regport)                               shared  62 / 63    1,205 / 1,248  277 / 277      0 / 0
   u_tcam_unit.u_tracker (tcam_tracker)              copy 0  332 / 294  2,314 / 1,953  1,406 / 737    0 / 0
   u_tcam_unit.u_tracker (tcam_tracker)              shared  89 / 102   213 / 1,104    81 / 1,035     0 / 0
   ================================================  ======  =========  =============  =============  =======

The design falls from 63,967 to 59,504 LUT4 and from 37,828 to 35,795 flip-flops, with 3,567 CCU2C (3,540), 114
DP16KD and 431 DPR16X4 (489). The copies of the three big units shrink by 581 (allocator), 946 (packer) and 361
(tracker) LUT sites each, and their wrappers grow by 134 to 1,498 LUT sites to hold the data words and decoders,
so the three big units take 4,417 LUT sites less than before, of which 3,282 leave the copies.

Defect mends
------------

The mends of the receive path, admission, tag tracker and start values (``runs/defects/``) took the netlist from
59,783 LUT4s (f0f0fd2) to 61,648 (bc1423d) and then to 62,349 (7146935). The last step
gave the tag tracker a 512-entry beat overflow queue in two DP16KD and shorter decision paths, the packer a direct
answer from its input register, and every register and RAM without a reset a start value. The table compares the
copies of the big units on d9335fe (same RTL as bc1423d) and 7146935 (``make unit-usage
UNIT_USAGE_BEFORE=<netlist of d9335fe>``).

.. table:: Copy 0 of each big unit, d9335fe / 7146935

   ==========================================  =============  =============  ============  ===========
   Unit                                        LUT4           CCU2C          LUT sites     Flip-flops
   ==========================================  =============  =============  ============  ===========
   g_link[0].u_req_core.u_alloc (ctx_alloc)    2,108 / 2,079  52 / 52        2,212 / 2,183  700 / 700
   g_link[1].u_req_core.u_alloc (ctx_alloc)    2,095 / 2,091  52 / 52        2,199 / 2,195  700 / 700
   u_packer (packer)                           2,215 / 2,237  135 / 161      2,485 / 2,559  1,069 / 1,076
   u_tcam_unit.u_tracker (tcam_tracker)        2,010 / 2,244  140 / 176      2,290 / 2,596  812 / 913
   ==========================================  =============  =============  ============  ===========

The tracker's shared logic grows from 1,110 to 1,244 LUT sites and from 1,035 to 1,282 flip-flops with the overflow
queue's pointers, key words and read stage.

The restructure of 8dc0384 (``runs/recovery/``) adds 357 LUT4s. Each packer copy grows from 2,557 to 2,647 LUT
sites with the thresholds formed for every place of the pending request and the room compared with every need,
and the completion queues take 8 more DPR16X4 for the parity bit they now keep.

The closure of the reference layout (``runs/closure/``, 974d4f5) adds 598 LUT4s and 901 flip-flops, mostly in the
write and read stages of the staged immediate, retire and release FIFOs and in the command builder's registered
loss-mark inputs. The copies of the triplicated units keep their size.

The tag tracker's rounds and its one-cycle discard of late beats (``runs/tracker_rounds/``) and the registered
tcam_clk paths of 6b62cc8 (``runs/tcam_clk/``) add 626 LUT4s and 267 flip-flops on aea0c33. Each tracker copy
grows from 2,595 to 2,843 LUT sites and votes 370 bits of state.

Priority class
--------------

The priority class is built with ``PRIORITY_CLASS=1``. The image of this release is still synthesized with
``PRIORITY_CLASS=0``, which gives the netlist of release 1.1 in function: the packer, each allocator and the parser
built with 0 were proved equivalent to those of 75c3666 (yosys ``equiv_make`` and ``equiv_induct`` on each
flattened unit, every equivalence point proven). Synthesis maps them a little differently, so the design takes
59,783 LUT4s with 0 against 59,504 on 75c3666, with the same 35,795 flip-flops.

The table compares the two settings on the RTL of commit c249fc8 (``make synth PRIORITY_CLASS=0`` and ``=1`` in two
build folders, then ``make unit-usage UNIT_USAGE_BEFORE=<netlist with 0>``). A unit's LUT sites are its three copies
and its shared logic.

.. table:: LUT sites of the units that the priority class changes, PRIORITY_CLASS 0 / 1 (RTL of commit c249fc8)

   ==================================================  ============  =============  ===============  ======
   Unit                                                Voted, copy   Copy 0         Unit             Growth
   ==================================================  ============  =============  ===============  ======
   u_packer (packer)                                   218 / 265     2,427 / 2,788  8,882 / 10,382   16.9%
   g_link[0].u_req_core.u_alloc (ctx_alloc)            468 / 485     2,201 / 2,433  6,760 / 7,477    10.6%
   g_link[1].u_req_core.u_alloc (ctx_alloc)            468 / 485     2,213 / 2,462  6,783 / 7,574    11.7%
   Request parser and context allocator, both links                                 24,698 / 26,134  5.8%
   ==================================================  ============  =============  ===============  ======

The whole design goes from 59,783 to 62,495 LUT4s, from 3,567 to 3,657 CCU2Cs and from 35,795 to 36,309 flip-flops.

The requirements allow the packer and each allocator to grow by less than a tenth. The packer misses that by a wide
margin and each allocator by a little, while the allocator row of the requirements' estimate grows by 5.8%. We
synthesized the packer alone on the RTL of c0db87e with one part of the priority class taken out at a time, which
puts its growth here:

- the shared logic (433 LUT sites) holds the two priority entries' slot and database codewords and puts the one of
  a priority round into the window in place of the bank before the first normal entry;
- in each copy, voting and comparing the 47 bits of priority state takes about 155 LUT sites, the two rate tokens
  about 58, the tracking of priority commands until they leave the pins about 48, the flush report of a priority
  entry about 31 and the retire counts behind a priority entry about 19.

In each allocator copy the growth is the priority flags along the context pipeline and the admission queue, the
permutation of the queue's data entries that lets a priority entry leave from behind a waiting head, and that
entry's leaving with its pack request or its BUSY result.
