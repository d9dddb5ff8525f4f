Kaimai search co-processor: design review
=========================================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported the faults they could show. Findings R1 to R10 come from that review, and
cases S1 to S5 from a second review of the plan. Findings P1 to P4 came up while the formats and pins were fixed,
and B1 to B12 while the design was built, each of which changed the plan. Each fix is described in the
specification. Testbench tests are named as in ``tb/tb_tests.svh`` (run with ``+test=NAME``, the CI list is
``tests/cases/tb_short.list``, and the short-suite tests of 400 us or more simulated run outside CI from
``tests/cases/tb_long.list``). A test marked "planned" does not exist yet, and a fix marked "open" is not in the
RTL yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Results were longer than their requests (word-aligned fields, CRC-32, credits inside results). Link A at
       15.5 M requests/s, or one-lane searches at line rate, needed more than 125 M transmit words/s, so the result
       queue grew without bound, results passed 3 us and the shared splitter stalled link B.
     - High
     - Bit-packed results of 4, 5, 6 and 8 words against requests of 5, 7, 10 and 12. Credits in their own
       one-word packets, at most one per microsecond.
     - Words table in the specification. Tests ``r1_split`` and ``r1_one_lane`` (result store peak and the 3 us
       bound on both links).
   * - R2
     - The packer marked the lane of a request's last segment as its completion. With X in lane 0, Y's pair in
       lanes 2 and 3 and Y's last single in lane 1, Y completed on beat 1, and the splitter read
       banks 0 and 1 (Y's pair) before lanes 2 and 3 had returned, so Y got the previous request's indices.
     - High
     - The marked beat is the request's highest lane in its last command, since responses return in lane order.
     - Lifecycle model (fails with the old marking rule). Test ``r2_placement`` (81 ordered pairs of nine request
       shapes, against the reference model).
   * - R3
     - Admission counted lanes held in the packer, which could push full descriptors into a 512-deep FIFO. Both
       links sending four-lane requests at line rate (83 M lanes/s against 65 M) built the queue after the packer
       and keys waited over 1 us.
     - High
     - The packer issues against credits, with at most four commands between it and the pins. Admission is
       charged in command slots and the limit follows from the 1 us bound (976 ns with 13 slots since A3 and C11).
     - Tests ``r3_four_lane``, ``r3_three_lane`` and ``r3_writes`` (every admitted key reaches beat 0 within
       1 us), ``full_reference`` (no BUSY, see B12). Packer model run at the reference load
       (``runs/packer_model/README.md``).
   * - R4
     - A table write to a 160-bit database had no room for its 24-bit index in the 32-bit header or in TCAM
       beat 0.
     - High
     - A second header word carries database and index. One command per entry carries the index in beat 0 and
       data and mask in beats 1 to 5.
     - Field widths in the interface note. Test ``r4_wide_write``.
   * - R5
     - Framing loss reset link A's packet FIFO write pointer from Gray 442 to 0. The core could capture a torn
       pointer and, after relock, parse 727 stale entries. A PLL_L loss did the same to the result FIFO.
     - High
     - A pointer is cleared only by configuration or the device reset. A domain reset alone freezes its side, and
       the other side follows the frozen pointer by flushing.
     - Test ``r5_fifo_reset`` (framing loss with the write pointer near 300, relock, then a PLL_L drop with
       results queued, no packet parsed twice).
   * - R6
     - Credits came back only inside results. A PLL_L loss dropped link A's results and credits, processor A spent
       its 512 credits in 43 us, and after relock it could send nothing.
     - High
     - Absolute freed count in credit words, sent on change, after a transmitter reset and repeated every 10 us
       (see P1).
     - Test ``r6_pll_load`` (100 us drop in the full run, link A back above 11 M/s), ``tx_reset``.
   * - R7
     - One reset synchronizer per domain fed all three copies of the packer and allocators. An upset in its last
       flop reset all three copies. One shared status synchronizer could flush a healthy link.
     - High
     - Each copy has its own reset synchronizer and its own status synchronizers, in its own zone.
     - Test ``r7_upsets`` (one-cycle upsets on one copy's reset and status synchronizer outputs in mid-traffic).
   * - R8
     - The context table read, update and write-back take several core cycles. Two requests on context 17 a few
       cycles apart both read the context idle and were both admitted.
     - High
     - Every admission compares with the write in WB and the two writes before it and takes the youngest.
     - Context table pipeline model (passes, and fails with a shorter bypass). Test ``r8_same_context``.
   * - R9
     - The TCAM needs 119 pins at 1.8 V and banks 0, 1 and 4 have 86, so 40 response inputs sit in 2.5 V banks. If
       LVCMOS18 thresholds track VCCIO, a 1.8 V driver has no valid high level.
     - High
     - The arithmetic is recorded. No input standard the flow accepts gives margin, so the hand-off requires level
       translation to 2.5 V and the inputs are LVCMOS25.
     - ``flow/pinplan.py --self-test`` (11 bad plans rejected), ``--check`` (stub place and route with the LPF),
       and ``make lpf-check`` (LPF matches its generator).
   * - R10
     - Every voted loop crosses from the farthest zone each cycle. With zones a third of the die apart, the packer
       kept about 7 ns at 75 MHz, and a link state machine with a copy 80 columns away lost its whole period.
     - High
     - Each triplicated unit has three zones of its own near its logic, with gaps of at least 8 tiles. Each voted
       loop is budgeted with its measured route, and the packer is timed out of context with its zones.
     - Release place and route with ``flow/zones.py`` (zones for all eleven units), ``make voted-paths`` and
       ``flow/zone_check.py`` on the routed design (``runs/pnr/README.md``). The packer out of context with its
       zones did not meet 100 MHz (``runs/packer_ooc/README.md``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Context 9 holds index 500 in bank 0 from an earlier request. A new two-segment request goes out in lanes 0
       and 1 of tag 20, lane 1 marked. The lane 0 beat is lost or fails parity, lane 1 arrives, no tag was skipped
       and no timer ran out, so segment 0 returned index 500 as a good result.
     - High
     - The tag tracker expects every valid lane in order and writes TIMEOUT for each lane skipped, within the same
       command too.
     - Lifecycle model (fails with per-tag detection). Test ``case1_lane_drop``.
   * - S2
     - A four-segment request on link A had segments 0 and 1 issued in tag 7 when link A lost framing. The packer
       removed segments 2 and 3, so no marked beat ever came, the context was never retired and its charge never
       returned. A few such losses left both links with only BUSY results.
     - High
     - On loss, only requests with no segment issued are removed (FLUSH without fields). Part-issued requests
       issue the rest and complete with FLUSH lanes through the stale epoch.
     - Lifecycle model (liveness fails with the old rule). Tests ``case2_partial_flush`` and ``rx_reset``.
   * - S3
     - Requests lost on the link (CRC errors, or sent while the receiver was down) never took a slot and were never
       freed. After 512 of them, about 43 us at 12 M/s, the processor had no credit and the link stayed dead after
       relock.
     - High
     - Link control packets carry the processor's absolute request count. The device adds the difference to the
       freed count.
     - Lifecycle model (liveness fails without the lost count). Tests ``case3_clock_fail`` and ``crc_errors``.
   * - S4
     - Charging each request its own worst case (one slot per key, 1.96 slots on average) needed a mean hold under
       276 ns at 24 M/s. Two four-key requests per link within 192 ns were charged 16 slots, so the last was
       refused though they fill four commands.
     - High
     - Charge the pending set. Since the amendments the charge counts quarter slots: a lane per key and one more
       per pair, four per command between the packer and the pins, ten per write (see A3).
     - Test ``case4_burst``. Packer model and ``full_reference`` at the reference load, no BUSY.
   * - S5
     - Two status inputs of a triplicated one-hot state machine change near one clock edge. The per-copy
       synchronizers resolve differently, the copies choose 010, 100 and 001, and the bitwise vote 000 is loaded by
       all three and cannot be repaired.
     - High
     - Each copy votes the three copies' synchronizer outputs before any logic uses them.
     - Test ``case5_sync_split``.

Found while fixing the formats and pins
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan sends a credit word only on a change of the count or after a transmitter reset. A credit word lost
       to a bit error, or sent while the processor's receiver is still training, can carry the last change. With
       no credit left, the processor sends nothing more, the count never changes and the link stalls.
     - High
     - The transmitter repeats an unchanged count every 1,250 transmit cycles (10 us), besides sending on a
       change (at most every 125 cycles) and after its reset.
     - Lifecycle model with the periodic repeat passes with one and two contexts and fails without it (liveness).
       Transmitter unit test (credit word spacing, no unchanged count repeated within 1,250 words). Tests
       ``tx_reset`` (credit word after a transmitter reset) and ``credit_repeat`` (credit words lost with no further
       traffic, count restored 8.55 to 8.70 us after the losses stop).
   * - P2
     - Without fixed sites, nextpnr put the PLL fed by ``ref_clk`` at the lower left and a link PLL at the upper
       left, away from their input pin and their pairs.
     - Medium
     - The RTL fixes each PLL site.
     - ``flow/pinplan.py --check`` (stub place and route with the PLL sites fixed).
   * - P3
     - A packer that holds any command short of four lanes can wait its full hold with a full admission charge
       queued behind it, so hold and drain add (about 1.4 us with a 40-cycle hold and 13 slots).
     - High
     - The packer holds a command only when it contains every pending key. The bound is then 976 ns (see A3 and C11).
     - Packer unit test (a lone single waits its hold, a full request leaves at once). Test ``single_then_pairs``
       (a single key then a run of pairs on both links: never more than one command under three lanes per round,
       key waits at most 465 ns).
   * - P4
     - A write takes a command alone and the search before it on its link may have to leave alone too. Charging
       one slot per write, alternating one-lane searches and writes on one link fill the 13-slot charge with about
       19 commands, which take 1.17 us to drain.
     - High
     - A write is charged two and a half slots (ten quarter slots, see A3).
     - Test ``search_write_alternate`` (alternating one-lane searches and writes on one link at line rate: searches
       at most 701 ns, writes at most 695 ns to beat 0).

Found while building the design
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With two commands allowed between the packer and the pins, the credit loop (descriptor write, FIFO
       crossing, key store read, beat 0, synchronizer back, next decision) takes about 200 ns, so the port issues
       at most about 9.4 M commands/s against the 14 M/s that the reference load needs. The packer model gave
       149,549 BUSY results in 20 ms.
     - High
     - Four credits. The uncredited commands (0 to 4) stay in the admission charge, so the 1 us bound and
       ``ADMIT_LIMIT`` = 13 are unchanged.
     - Packer model, default and 2 and 3 credit variants (``runs/packer_model/README.md``). Tests ``r3_*`` and
       ``full_reference``.
   * - B2
     - The capture edge that the TCAM budget gives (one VCO step before a ``tcam_clk`` edge) left the transfer
       from the response capture registers to the next rising edge of ``tcam_clk`` 1.67 ns less setup, too
       little for a route out of the I/O cells to be bounded. A capture edge on the ``tcam_clk`` phase itself
       lies outside the capture window.
     - High
     - ``tcam_cap_clk`` is CLKOS3 at CPHASE 5 + 5 (the same instant, five steps after the previous edge), and
       ``tcam_io`` moves the beat through a register on the falling edge of ``tcam_clk`` and then one on the
       rising edge. The fixed-phase transfer has 6.67 ns less setup.
     - ``make cdc-check`` (the fixed-phase stage is an allowed structure only from ``cap_stage`` to
       ``response_fall``) and ``make cdc-routed`` on the release run (``runs/cdc/README.md``). Every testbench
       test runs the TCAM model through these registers.
   * - B3
     - A 2048-word result FIFO in block RAM read on the transmit clock did not close at 125 MHz out of context:
       the RAM's clock-to-output time and the SECDED decoder come before the framing logic in one 8 ns cycle.
     - Medium
     - The result store stays on ``tcam_clk`` (2048 x 27, read latency 3), and a 16-word LUT ``async_fifo``
       carries whole packets into the transmit domain, published at each packet's last word.
     - Transmitter unit test. Tests ``r1_split``, ``r1_one_lane`` (result store peak and the 3 us bound),
       ``tx_reset`` and ``r5_fifo_reset``. ``make cdc-check`` lists the new crossing.
   * - B4
     - The ECC RAM read its scrub words through a port of its own, so an 8,192-word response bank took 32 EBRs
       instead of 16. With the scrubber moved to the read port, the scrub write-back of the key store and
       descriptor RAM ran on ``core_clk`` from a read on ``tcam_clk``, with no synchronizer.
     - High
     - One write and one read port. The scrubber reads through the read port in idle read cycles and writes back
       only where both ports share a clock (``SCRUB_WRITEBACK`` = 0 on the key store and descriptor RAM, whose
       words live under 1.1 us and are corrected on every read).
     - ``make cdc-check``. Allocator unit test with its planted fault (write-back guard removed). EBR count in the
       synthesis report.
   * - B5
     - A deep ECC RAM's read path (block RAM clock-to-output, output multiplexer, SECDED decoder, error counters)
       did not fit in one ``tcam_clk`` cycle for the response banks, nor the decode and re-encode of the scrub
       write-back in one ``core_clk`` cycle for the free list.
     - Medium
     - ``READ_LATENCY`` = 3 puts a register behind the RAM. It is used by the response banks, the result store,
       the free list and the descriptor flush view. The context table keeps 2, the latency that its model checked.
     - Allocator unit test with the key store and descriptor RAM at read latency 2 and 3, TCAM-side unit test.
       Release place and route (``runs/pnr/README.md``).
   * - B6
     - The scrubbers of the key store and descriptor RAM count ``SCRUB_INTERVAL`` on ``tcam_clk`` but took the
       register straight from ``core_clk``.
     - Medium
     - The interval enters every ``ecc_ram`` through a ``cdc_static`` on its read clock.
     - ``make cdc-check`` (fails on the unsynchronized interval).
   * - B7
     - The register port and the alarm compare read the voter mismatch counts of the receiver state machine
       copies, and the receiver's lock flag, straight from the receive clock domain.
     - Medium
     - A ``cdc_snapshot`` per link for the counts and a ``sync_2ff`` for the lock flag.
     - ``make cdc-check``.
   * - B8
     - read_slang dropped ``async_reg`` from the unpacked stage array of ``sync_2ff``, so no synchronizer flop in
       the netlist was marked as one.
     - Medium
     - The stages are one packed vector.
     - ``make cdc-check`` fails on any synchronizer without ``async_reg``, and ``make cdc-selftest``.
   * - B9
     - read_slang flattens the design unless told otherwise, and names elaborated modules
       ``<module>$<instance path>``, so ``setattr`` on ``*_copy`` matched nothing. After flattening,
       ``opt_merge`` merged the three copies' reset synchronizer flops and could share logic between copies.
     - High
     - ``read_slang --keep-hierarchy`` and ``keep_hierarchy`` on ``*_copy`` and ``*_copy$*``.
       ``flow/tmr_check.py`` checks every synthesized netlist.
     - ``make synth`` (``flow/tmr_check.py``, one line per unit, eleven units).
   * - B10
     - A table write refused with BUSY, DUPLICATE or BAD_REQUEST, or flushed, went out as result type 0, so the
       processor could not tell it from a refused search on the same context.
     - Medium
     - Immediate results carry ``is_write``, and such writes are answered with type 1.
     - Tests with writes in the mix (``crc_errors``, ``tx_reset``, ``rx_reset``, ``r3_writes``) against the
       reference model.
   * - B11
     - A packet of the reserved type 3 was counted as a refusal in the freed count and again as lost by the next
       link control packet, because ``received_count`` left it out. The freed count ran ahead of the packets sent
       (203 freed for 200 sent with no CRC errors).
     - High
     - Type 3 packets count in ``received_count``, as the processor counts them in ``sent_count``.
     - Test ``crc_errors`` (freed count equals packets sent at the end), ``case3_clock_fail``.
   * - B12
     - The packer model at the reference load with random arrivals refuses 0.11% of requests with BUSY (1,639 of
       1,461,909 in three 20 ms runs) at ``ADMIT_LIMIT`` = 13. No limit and buffer depth in the model meets both
       the plan's "no BUSY at the reference load" and the requirement's 1 us packer bound.
     - High
     - None found. The 1 us bound is the requirement and is kept, so ``ADMIT_LIMIT`` stays at 13. A 32-entry
       buffer would cut BUSY to 0.009% at a worst wait of 957 ns but takes the packer past its LUT budget.
       Open.
     - Packer model (``runs/packer_model/README.md``). ``full_reference`` counts BUSY results.

Review of the amendments
------------------------

The plan's amendments after the first full-size build were reviewed against the requirements, the amended plan and
the run records of that build.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Clock-network upsets reach two copies. Packer copies 0 and 1 side by side with a 2-tile gap inside one clock
       tap strip: one flipped spine or tap buffer bit stops ``core_clk`` over both, and the two frozen copies agree
       and outvote copy 2 until reconfiguration. The old 8-tile gap fails the same way.
     - High
     - Zone edges on the spine strip boundaries read from the Trellis database. The packer, tag tracker and both
       allocators share no spine strip. The seven small units keep one pair of copies in one strip, in different
       rows, listed in the zone table, and pairs in one quadrant stay exposed to its selection bit. Configuration
       error detection and reconfiguration answer the remaining exposure. The zone gap is 2 tiles, from the upset
       model in the specification, in place of the plan's 8.
     - ``python3 flow/zones.py`` (strip and quadrant sharing per unit, fails on an unlisted shared strip).
       Specification, zones and the upset model.
   * - A2
     - Three zones in a row exceed the voted-route budget. Packer zones of 24 tiles in a row put copy 2 about 29
       tiles from copy 0 at the nearest, about 3.9 ns of route by nextpnr's grade-7 estimate against about 4 ns of
       budget.
     - Medium
     - Each big unit is a triangle around a strip boundary and the Y46/Y47 quadrant row boundary, so every pair of
       copies faces across one 2-tile gap.
     - ``make voted-paths`` on the routed zoned run (``runs/full_zoned/``, seed 2 of 77e7cdc): every unit within
       its period, the allocators 12.464 and 12.171 of 13.333 ns.
   * - A3
     - Beat 0 could not leave early. It took the lanes' valid bits and database numbers from the descriptor RAM,
       read with the key store's latency, so descriptor to beat 0 was 147 ns and the 1 us bound at ``ADMIT_LIMIT``
       13 was exactly 1,000 ns. Launching beat 0 early would also have sent a write whose data or mask word is
       uncorrectable.
     - Medium
     - The database numbers travel in the descriptor FIFO word and beat 0 of a search leaves while the keys are
       read. Writes stay on the checked path and start their reads early. The charge is counted in quarter slots
       and a write is charged two and a half slots. Bound 953 ns, and 976 ns since the registered request ports
       of C11. The first form, with writes costing eight tcam cycles of port time, raised BUSY to 50 and 113 of
       about 24,400 requests, which the packer model showed once it modelled that loss.
     - ``tb_cmd_builder`` (push to beat 0 in 68 ns, 78 ns since C11, write spacing, uncorrectable descriptor cases), ``tb_desc_ram``,
       ``runs/packer_busy/``.
   * - A4
     - Result path margin held only for the old charge. A command-count charge lets 13 commands of four one-segment
       searches of one link in at once. With 32-entry completion queues and a threshold of 24 their 52 completions
       held the shared tag tracker: in the unit testbench the tracker was held for 35 cycles, its beat queue
       overflowed and four lanes, one of them link B's, came back TIMEOUT. The 3 us table also assumed 7.5 words
       per 60 ns where the writer makes 6, and at one-segment line rate the writer, the result store and its
       crossing FIFO ran at exactly 100 M words/s.
     - Medium
     - Completion queues of 64 entries with a threshold of 57, and the 3 us budget recomputed with the writer's
       six words per 60 ns. The writer, the result store and its crossing FIFO now move two words per tcam cycle,
       200 M words/s per link against the 100 M needed, and the budget is 2.46 us (C9).
     - ``tb_tcam_unit`` one-segment burst at the admission limit on one link (queue peak 20, drained to 0, where
       one word per cycle kept 47). Tests ``burst_at_limit``, ``r1_one_lane`` and ``one_lane_both``.
   * - A5
     - A referenced 1.8 V input standard for the response bus does not fit the pin plan. The VREF pins of banks 6
       and 7 (N2, H5) carry response bits, bank 7 has no spare pin, and nextpnr refuses a referenced 1.8 V input
       in bank 6, which has 2.5 V outputs. At most 30 inputs could change, and ten would still need translators.
     - Medium
     - The 40 inputs stay LVCMOS25 with level translators on the board. The translator delay (1.0 to 2.8 ns,
       assumed) is in the response budget.
     - Specification, response input standard and TCAM port budget. ``make lpf-check``.

Found while closing the full-size build
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The packet FIFO's block RAM output (5.05 ns) fed the SECDED decoder in the same cycle, and the encoder sat
       between the word register and the block RAM. ``core_clk`` reached 63.88 of 75 MHz and link A's receive
       clock 108.85 of 125 MHz in the first full-size build.
     - High
     - FIFOs deeper than 16 words register both sides of the block RAM and publish the pointer a cycle after its
       word, one entry per cycle.
       Balanced XOR trees in the encoder and the syndrome. ECC RAM error events and scrub write-back registered.
     - ``runs/link_ooc/`` (receiver 181 to 188 MHz against 167 on three seeds), 512-word FIFO test in
       ``tb_common``.
   * - C2
     - The context table and profile lookup read the block RAM straight into the decoder and the bypass compare,
       so the allocator reached 83 to 90 MHz out of context against 100.
     - Medium
     - A register behind the RAM, so the pipeline is RD, RAM, COR, DEC, WB with a four-write bypass. The Murphi
       model follows (677,128 states, pass, and a three-write bypass fails). The compare against WB is made a
       cycle early.
     - ``runs/core_ooc/``, ``make model``, ``r8_same_context``.
   * - C3
     - A double-bit error in a tag map entry dropped the lane: its request got no result and its context stayed
       busy until reset, which the requirements' "never a hang" rules out.
     - Medium
     - A name word per lane in a block RAM of its own, so the lane completes with ECC_ERROR. Both words bad stays
       a counted residual.
     - ``tb_tcam_unit`` uncorrectable tag map words, the name-word fault in ``tcam-selftest``, test
       ``ecc_tag_map``.
   * - C4
     - A double-bit error in a descriptor word left the context busy until reset. The same held for a retire word,
       and a release word lost its slot.
     - Medium
     - The naming fields of the descriptor (with the pair flags) and the retire or release number are kept twice
       under separate SECDED codes. Both copies bad stays a counted residual.
     - ``tb_desc_ram``, ``tb_cmd_builder`` uncorrectable descriptor cases, the allocator unit test with planted
       double flips and its ``first_copy_only`` fault, tests ``ecc_descriptor`` and ``ecc_retire``.
   * - C5
     - A 160-bit key in lanes 0 and 1 loses the beat of lane 0 (or it is late, has bad parity or an uncorrectable
       tag map entry). Segment 0 reported TIMEOUT and segment 1 OK with the index of half a key. Found by the
       top-level fault tests.
     - High
     - The tag map entry, name word and completion carry the request's pair flags, and the splitter gives the OK
       half the failed half's status with no hit.
     - ``tb_tcam_unit`` pair cases (10, each failing with the rule cut out), ``tb_splitter`` pair cases, the pair
       fault in ``tcam-selftest``, tests ``tcam_pair_lane_lost`` and ``upsets_double``.
   * - C6
     - PLL_C loses lock: ``tcam_clk`` stops and the reset pin's ODDRX1F holds its last level, so the TCAM stays out
       of reset while the device is in reset. Found by the top-level PLL_C test.
     - Medium
     - The pin is driven by a fabric flop cleared through its own reset synchronizer, which asserts without a
       clock.
     - ``tb_tcam_io`` (fails with the old pin register), test ``pll_c_loss``.
   * - C7
     - ``CONTROL.tcam_reset`` set while a command is assembled: the rest of its six beats left with ``tcam_rst_n``
       low, and the TCAM lost the command. Found by the top-level TCAM hold test.
     - Medium
     - The pin is asserted only after the bit has been set for the key store read latency plus 16 cycles.
     - ``tb_tcam_unit`` sweep over 24 offsets of a command (118 beats with the pin low and 26 lost commands before
       the fix), test ``tcam_hold``.
   * - C8
     - nextpnr's static placer applies zone regions only in its legaliser and left a few hundred copy cells
       outside their zones. HeAP with the zones failed its first legalisation on a small zone and then on a voter
       LUT, and with no attempt limit was still legalising after 17 minutes. The SA placer cut wire length only
       from 5.58 M to 5.46 M in 21.5 minutes. Binding the copy cells in their zones from an unzoned placement
       doubled the wire length (651 k against 322 k) and did not route.
     - High
     - The static placer with the zones, then ``flow/zone_repair.py`` moves each stray cell, with its carry chain
       and RAM partner, into a free legal site of its zone before routing. Zones were enlarged for the grown
       allocator and packer copies.
     - ``runs/zoned_heap/``, ``runs/zoned_sa/``, ``runs/zoned_preplace/``, ``runs/zoned_repair/``, and the
       zoned release runs named in the README.
   * - C9
     - The two-word result path of 88a495b made the one-segment line-rate test keep results 3,888 ns in the
       device, with link A's packet FIFO at 120 entries and 95 credits in use (reproduced on 88a495b, seed 1). The
       results did not wait in the result path. Admission answered one link's one-segment requests at just under
       the line rate: that allocator let three requests wait for the packer's answer, and a retirement takes the
       allocator's entry slot ahead of a request header.
     - Medium
     - The allocator's admission queue of four (C2) gives admission its margin, and with it the same two-word path
       keeps ``r1_one_lane`` at 1,136 ns. The two-word path is back, and the transmit link (124 M words/s) is now
       the narrowest stage of the result path, at 24% margin.
     - ``r1_one_lane`` (1,115 to 1,139 ns over 40 us on seeds 1 to 3, packet FIFO peak 7), ``burst_at_limit``,
       ``tb_tcam_unit`` and ``tb_link_tx`` line rate.
   * - C10
     - ``SCRUB_INTERVAL`` 122, the limit the specification gave, scrubs the response buffer in 10.08 ms, because each
       scrub read takes the interval plus one cycle, and the register port accepted any value up to 16,777,215
       (1,374 s). Found by the top-level scrub tests.
     - Medium
     - The register port clamps a write above 121 to 121, and the RAM table counts interval + 1 cycles.
     - Tests ``scrub_limit`` and ``scrub_period`` (all 22 scrubbers, 5.33 ms at the default), register port unit
       test.
   * - C11
     - In the unzoned full-size run of 860ba97 the pack request route from the allocators at the die edges to the
       packer's lane-database LUT RAM took 16.25 ns on ``core_clk`` (14.13 ns of it routing), and the key store
       read enable reached the scrubber through ten LUT levels of the command builder (15.51 ns on ``tcam_clk``).
     - High
     - Each packer copy registers the pack and admission requests before any logic, and the command builder drives
       the key store and descriptor read ports from a register, with the TCAM hold and release room registered.
       The 1 us bound grows to 976 ns.
     - ``runs/full_unzoned/`` (before and after), ``tb_tcam_unit`` release back-pressure case.
   * - C12
     - The four-state run showed unknown control outputs after reset. The alarm change flags compared counts that
       had not loaded yet, the scrubbers read never-written RAM words, the transmit FIFO flushed before its staged
       pointers had filled, the response path is deeper than the three-edge TCAM domain reset, and the transmit
       gearboxes loaded unknown words before their first clock edge.
     - Medium
     - The alarm change flags are held in reset, and RAM contents, synchronizer stages, response capture stages
       and gearbox words start at zero, the value configuration gives them. The testbench's pin checks test the
       reduction against x, because Icarus 13 reports some known expressions narrower than 32 bits as unknown.
     - ``make tb-icarus`` (test ``fourstate``, 20 of 20 checks on seeds 1 and 2).
   * - C13
     - In the unzoned runs of 7f5f876 the link flush was decoded from the link manager's voted state and routed
       into the allocator's next-state logic (13.77 ns on ``core_clk``), the register read multiplexer took
       13.21 ns, and link B's packet commit 8.11 ns on its receive clock. The first run after those fixes showed a
       nine-deep Gray-to-binary chain at 105.51 MHz on link B's receive clock.
     - High
     - The flush is registered in each allocator copy and acts one core cycle later, the read word is registered,
       the packet commit is registered with a 16-entry write queue, and Gray-to-binary is one XOR per bit.
     - ``runs/registered_commits/``, tests ``rx_reset`` and ``register_port``, ``tb_link_rx``, ``tb_regport``
       (MISO change at most 75 ns).
   * - C14
     - In the unzoned runs of 7f5f876 the splitter's pick chose the retired context, encoded it twice and wrote
       the retire FIFO's LUT RAM in one cycle (13.49 ns on ``tcam_clk``), and the response buffer's parity verdict
       and encoder drove the block RAM write enable (12.53 ns).
     - High
     - The retire word is registered ahead of its encoders, with the full flag counting the word in flight. The
       bank write port and the tag map read address come from registers.
     - ``tb_req_core`` retire burst against a held reader, ``tb_common`` option tests, ``runs/tcam_ooc/``.
   * - C15
     - Both links send one-segment searches at line rate (50 M requests/s) for 40 us. The packer answered no
       request in the apply cycle of a decision round or the cycle after it, so it answered about 47 M/s. Each
       packet FIFO grew by about 3 entries per microsecond to 124, and results stayed up to 3,811 ns in the
       device.
     - Medium
     - The packer answers one request in every cycle. Its thresholds count the command that the current cycle's
       apply issues, and in the apply cycle a request is checked against the charge that the round leaves.
       ``ADMIT_LIMIT`` of 1 to 3 breaks the 3 us bound under this load (open).
     - Test ``one_lane_both_long`` in the short suite (in-device time at most 1,999, 2,322 and 1,871 ns on seeds 1
       to 3 at 6bbcd74, ``runs/packer_busy/answer_rate.md``), answer rate cases of ``packer-test``.
   * - C16
     - The release skid FIFOs and completion queues kept their entries in LUT RAM without SECDED and their
       pointers in plain registers. One upset in an entry frees the wrong slot, and one in a pointer replays or
       skips releases or completions until the device reset.
     - High
     - SECDED entries, pointers and output register in three cells voted every cycle, and an uncorrectable entry
       dropped and counted inside the FIFO.
     - ``tb_small_fifo`` in ``tcam-test`` (every stored, pointer and head bit flipped in mid-traffic), its planted
       double upsets and the pointer-vote fault.
   * - C17
     - An upset in the scrub write-back address, pending bit, data or the stage registers before them writes a
       valid codeword into the wrong word, or stale data over newer data.
     - High
     - A check bit on every stage from the scrub read to the write, an inverted twin of the data and a parity on
       the write history. A failed check drops the write-back.
     - ``tb_common`` guard tests and their two faults in ``unit-common``.
   * - C18
     - With the zone table of 860ba97 the packer copies filled 77.6% and 80.8% and allocator B copy 1 80.1% of
       their packed LUT sites (the table's own count gave 68 to 79%), and about a third of each zone was solved
       full of cells of no copy before the legaliser moved the copy in. The strict legaliser ran for more than 55
       minutes on four seeds. With solid reserved cores the refinement then swapped a cell of no copy into a core,
       where its next move searched for ever.
     - High
     - A new table with every zone at 65% or less per bel type on the packed design, checked in nextpnr and with
       ``--netlist``, and a core inside each zone reserved for its copy, with one open tile in every 3 by 3 block.
       Every seed now legalises in minutes. Routing of this placement is slower than before (C19).
     - ``python3 flow/zones.py --netlist`` fails on the old table, ``runs/zoned_cores/``.
   * - C19
     - Zoned placements with reserved cores have about a fifth more wire length than the earlier zoned one, and
       router1 had routed about 31% of the arcs of seeds 1 and 2 after 55 minutes. router2 stalled at 68,000 to
       71,000 overused wires.
     - High
     - Open. The zoned release runs are recorded with their state in ``runs/zoned_cores/``.
     - ``make pnr SEED=n``.
   * - C20
     - With the two-word result path, ``tx_reset_isolation`` (seed 1) saw a result as the first packet after a
       transmit reset, where the interface promises a credit word. The packet had begun before the transmit
       clock stopped, and its last words left the I/O pipeline when the clock returned. Two changes to the
       transmitter (no packet before the first credit word, and a credit gap of idle words after the reset) did
       not change the failure, which showed the cause was in the check.
     - Low
     - The processor model takes for the first packet only one whose first word arrives after the check is
       armed. The transmitter is unchanged.
     - Test ``tx_reset_isolation`` (seeds 1 to 4).
   * - C21
     - In the unzoned runs of 69d587c the flush handshake between packer and allocators (``flush_ready`` into the
       packer's head loop and the packer's report into the allocator's next state) took 13.36 and 14.59 ns, and the
       link flush held the receive stage's read of the packet FIFO off through its output stages (13.60 ns).
     - High
     - Each side registers what it takes from the other, and the stage reads in the flush cycle and drops the word.
       A flushed entry is reported every 9 core cycles instead of 7.
     - ``tb_req_core`` report in the first ready cycle, ``tb_packer`` ready model with its assertion, tests
       ``rx_reset``, ``case2_partial_flush``, ``framing_loss_a`` (seeds 1 and 2), ``runs/full_unzoned/``.
   * - C22
     - The response buffer's block RAM output (5.05 ns) was routed across the die into the bank's depth multiplexer,
       10.7 to 11.2 ns at 133 MHz out of context.
     - Medium
     - Tried and taken back. Banks in 512-word parts with a register each and an OR tree (read latency 4) took the
       unit out of context from 84 to 91 MHz to 94 to 99 MHz on one tree, but cost about 2,400 LUT4s. At full size
       tcam_clk did not improve (77.38 and 81.87 MHz on seeds 3 and 4) and core_clk fell to 73.63 and 72.15 MHz,
       where the tree without it met 75 MHz on all four seeds.
     - ``runs/tcam_ooc/``, ``runs/full_unzoned/``.
   * - C23
     - On the unzoned runs of 47df653 the worst tcam_clk path ran from the retire FIFO's level register through its
       full compare and the splitter's pick into the completion queue's write pointer (13.66 ns on seed 4), and the
       tag map's decoder and scrub flags and the response buffer's write parity and encoder lay on long routes.
     - High
     - The splitter picks each link in its own slot of alternate cycles from a grant registered a cycle ahead,
       with a registered small FIFO full; the tag map read is issued from a register of each tracker copy and
       registered again ahead of the scrub arbitration; the response buffer write is encoded once and staged.
       Without zones tcam_clk reaches 101.53 to 105.22 MHz on three of five seeds of 7de3ef5, and 94.83 and
       89.90 MHz on the other two. Each link now has 50 M results/s of selection against 25 M needed, and the
       result path budget grows by 10 ns to 2.47 us.
     - ``tb_tcam_unit`` row race check with a planted race, ``tcam-test`` planted retire gate fault, tests
       ``one_lane_both_long`` and ``r1_one_lane``, ``runs/full_unzoned/``.
   * - C24
     - FLUSH results after a link loss were not timed. With a flushed entry reported every 9 core cycles (C21), the
       last of 16 FLUSH results left the device 2,868 to 2,889 ns after the loss on seeds 1 to 3 of the RTL of
       47df653, against 3 us.
     - Medium
     - Test ``flush_timing`` times every FLUSH result, and fails on a planted bound. A flush queue in each
       allocator brought the worst to about 1.7 us but cost about 3,000 LUT4s, so it was not taken, and the margin
       is listed as a known issue (2,716 ns on seed 1 of 7de3ef5).
     - Test ``flush_timing``.
   * - C25
     - nextpnr's static placer stalled on some seeds before its strict legaliser, with the block RAM overlap held
       at 18 to 21% for thousands of iterations, where it legalises only below 15%.
     - Low
     - ``flow/pnr_watch.sh`` stops a run past 3,000 iterations without legalisation with exit status 3.
     - ``make pnr-watch-selftest`` (in CI).

Review of the second round's amendments
---------------------------------------

The amendments after the second full-size round were read against the requirements, the amended plan and the run
records of the per-unit zones. Findings D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Plain row bands have no point where three domains meet, so the outer pair of every voted bit is at least
       *h* + 5 rows apart, about 2.0 to 2.4 ns, where the tag tracker has 0.5 ns of slack and the worst allocator
       loop 0.8 ns.
     - High
     - A checkerboard of blocks, block (*b*, *c*) in domain (*b* + *c*) mod 3, block columns on the tap ranges,
       so all three domains meet at every block corner. Each voted loop is budgeted from a route of 3 tiles in X
       and 3 in Y.
     - ``make voted-paths`` on the routed domain seeds of 49ddbd7 (``runs/domains/``): the allocators, the packer
       and the tag tracker exceed their periods (13.0 to 17.6 ns), mostly on routing inside one copy; open.
   * - D2
     - The domain fill is a die average, and a unit stacked by the solve overflows its domain locally: copy *k*
       needs about 100% of its domain's sites in its footprint.
     - High
     - The 65% rule per domain on the packed netlist (``make domain-fill``), and per domain in windows of 3 by 3
       blocks over each big unit's unzoned footprint (``flow/domains.py --placed``), which shows the spread the
       legalisation has to make. Both methods were tried on one netlist: the static placer with the domain
       regions, and an unzoned placement followed by the project's swap legalisation. ``make pnr`` now draws the
       strays into their domains with an annealing legalisation of LUT and flip-flop pairs that also weighs the
       routing demand of each 3 by 3 tile bin, and leaves only carry chains and LUT RAMs to the legaliser.
     - ``runs/domains/``: fill and window figures, wire length by class of net, bin demand of each method, and
       routing progress; ``make pnr`` seeds 1 to 4 of 49ddbd7 route with the domain check passing, and miss
       core_clk and tcam_clk.
   * - D3
     - A sweep on busy flag and generation releases live contexts, since at the reference load a context is
       reused about ten times per scrub pass.
     - High
     - An age mark per context and per allocated slot, cleared by admission or allocation and set by the sweep,
       released only after a whole pass; a slot state table; the sweep writes through the context table
       pipeline. Bound: two passes, 7.10 ms at the default interval.
     - Allocator unit test of the sweep and planted fault ``no_age_mark``; top-level tests ``sweep_context``,
       ``sweep_context_word``, ``sweep_slot`` and ``sweep_live`` with planted faults ``no_age_mark`` and
       ``no_sweep`` (``runs/sweep_top/``); the pipeline Murphi model with the sweep, and with the age mark
       removed (``runs/model/``).
   * - D4
     - The receive gearboxes have no PLL, so a sequence run on PLL lock never runs for them, and the sequence
       stops the divided clock, so logic on it cannot run it.
     - Medium
     - The link manager copies run the receive sequence from core_clk before every retrain, after the clock-alive
       check sees the clock, with the receiver in reset. The transmit pairs run it on each PLL lock and, through a
       transmit clock-alive check of the same kind, whenever their divided clock returns after a stop, with the
       transmitter in reset. The behavioural divider loses its phase when its clock stops and the gearboxes
       scramble data until the sequence.
     - Tests ``rx_clock_restart``, ``tx_clock_restart`` and ``ref_clock_stop`` in the short suite, which fail
       without the sequence. ``burst_at_limit`` stops the transmit edge clock with the PLL locked, after which
       link A must answer a new search, which fails with planted fault ``no_tx_restart``. It stays a listed miss,
       because the link A results that drain during the stop are dropped.
   * - D5
     - A request that finds the admission charge full is refused at once, although the in-device budget has
       about 530 ns to spare.
     - Medium
     - A refused request waits at the head of its admission queue for up to 24 core cycles per busy period of
       its link before BUSY (413 ns in the latency table, 2.99 us in all). The no-BUSY check stays and fails.
     - Packer model 0.107% to 0.074% BUSY (``runs/packer_busy/``); ``full_reference`` on seeds 1 and 2; unit
       tests with planted faults ``no_admission_wait`` and ``wait_past_link_loss``.

Review of the third round's amendments
--------------------------------------

The amendments after the third full-size round and the priority class of the later release were read against the
requirements and the run records of the domain checkerboard. Findings E1 to E5. E1 to E3 concern the priority class,
which is built behind the parameter ``PRIORITY_CLASS`` and left off (0) in the image of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A normal request admitted with 12 slots of charge ahead of it reaches beat 0 at 976 ns. Two four-segment
       priority searches admitted after it each take a command ahead of it, so its beat 0 leaves at 1,096 ns, and
       as the last result of a 52-result burst it leaves the device at about 3.03 us. With a reserve alone, a
       steady priority stream overtakes it without limit, because the reserve refills each time a priority command
       leaves.
     - High
     - The normal limit is ``ADMIT_LIMIT`` - 2 slots, so the two reserve slots come out of the same 13, and two
       tokens held for 75 core cycles admit at most two priority searches in any 1 us. A normal request then has
       at most 10 slots ahead plus two overtaking commands, 976 ns as before, and the in-device table keeps its
       2.90 us.
     - Specification, priority searches and latency table. Top-level test ``prio_burst_behind_normal``
       (``make tb-priority``) passes on seeds 1 and 2. Seed 2 failed the wait budget check by one cycle until the
       testbench counted a request refused behind the head as waiting once the head left, and that cycle was not
       traced. The packer model run with 1% priority searches (``runs/packer_model/``) gives a worst normal
       wait of 747 ns. Open, because the class is not in the image.
   * - E2
     - One-segment searches at line rate on both links fill the packer's 16 entries while the charge is at 40 of
       52 quarter slots, and the wait budget never refills under that overload, so a priority search is refused
       at its first answer with both reserve slots free. At the reference load a priority search granted behind a
       waiting normal head would make that head BUSY, under the rule that a head gives up once the entry behind it
       is admitted.
     - High
     - Normal requests are capped at 14 entries, so two stay free for priority and the flush of 16 entries does
       not grow. A priority search skips the wait budget, gets BUSY at once when refused, and may ask past a
       waiting normal head without making it BUSY.
     - Top-level test ``prio_one_segment_overload``, the packer model run with 1% priority searches at cap 14
       (``runs/packer_model/``) and the priority admission check of the request lifecycle Murphi model pass. The
       lifecycle model also shows that a cap of 14 that counts priority entries lets a priority admission take a
       normal request's place, and the RTL counts them. Open.
   * - E3
     - When a priority search is decided, up to six commands stand between the packer and the pins, so its wait is
       several command times rather than one round and a credit (about 560 ns by a count of those six). Ordered
       behind an older table write of its link admitted at the limit, it leaves at about 0.95 us, and the ordering
       buys nothing, because a search that must see a write is sent only after the write's acknowledgement.
     - Medium
     - Priority searches are not ordered against writes. The bound from admission to beat 0 counts the six
       commands, the round under way, the other reserve search and the later start of a write behind a search:
       713 ns, 633 ns with no write ahead (specification, priority wait).
     - Top-level tests ``prio_after_write_ack`` and ``prio_wait_bound``, and the priority wait in the packer model
       run with 1% priority searches (``runs/packer_model/``, worst 503 ns) pass; the full-length top-level run
       saw at most 515 ns. In ``prio_after_write_ack`` every search sent before the acknowledgement saw the old
       entry, which is allowed, so the other outcome was not seen. Open, because the class is not in the image.
   * - E4
     - Blocks round one corner per unit cannot hold the copies of the third round. The packed copies take about
       3,609 (packer), 2,835 (allocator) and 2,376 (tracker) LUT sites, so with a private 2 by 2 corner per unit the
       allocators either side of the packer and the tracker above it need 110 logic rows against 85.
     - High
     - Interlocking corners in a grid of 3 block rows and 4 block columns on tap edges, the fourth block of one
       corner holding a neighbour's copy, shared logic in the gaps and the spare part of the blocks, and the copies
       cut to control state.
     - The block table with the fill of every block on the packed netlist (``flow/domains.py``, specification
       "Block size and fill"), the domain and block check on every routed layout (``flow/domain_check.py``), and
       ``make unit-usage`` for the copies before and after.
   * - E5
     - The tag tracker reaches 118.18 to 125.68 MHz out of context with no domains, so no floorplan lets it reach
       133 MHz on its block corner.
     - Medium
     - The tracker's six-LUT retire loop is retimed: the retire, take and drop flags are voted state formed a cycle
       ahead for each pop outcome. Full-size runs may go ahead with the reason stated while a unit misses.
     - ``make -f mk/tcam.mk tcam-tracker-timing-unzoned``: 137.10 to 139.57 MHz on seeds 1 to 3, and
       ``tcam-tracker-timing`` on the checkerboard, 92.70 to 101.09 MHz (``runs/tcam_ooc/``). The block corner run
       is in ``runs/domains/``.
