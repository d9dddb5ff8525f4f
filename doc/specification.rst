Kaimai search co-processor: specification
=========================================

The device sits between two network processors and one external TCAM. Each processor sends search requests and
table writes over its own source-synchronous LVDS link. The device checks and stores the keys, packs key segments
from many requests into four-lane compare commands, tracks which lane belongs to which context, and returns each
request's result to its own processor once every lane of that request is in.

The device is an LFE5U-85F-7BG554 (speed grade 7, CABGA554). The plan is about 45,600 LUT4s and about 120 of the
208 EBRs, with no multipliers. The formats at the pins and the register map are in the interface note
(``doc/interface.rst``). This note covers how the device meets its rates and bounds, and what it does in each
case. Every TCAM port figure is our assumption and is marked "assumed", since the supplied reference documents do
not define that port. Figures measured by place and route are not repeated here. They are in the run records under
``runs/``, which this note names where it needs them.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Quantity
     - Figure
     - Derivation
   * - TCAM command slots
     - 16.67 M/s
     - One six-beat command per 60 ns at 100 MHz (assumed TCAM rate)
   * - TCAM lanes
     - 66.67 M/s
     - Four lanes per command
   * - Lanes for searches
     - 65.33 M/s
     - Table writes take at most 2% of slots, one slot each
   * - Lanes needed
     - 52.8 M/s
     - 24 M requests/s at 2.2 lanes
   * - Fill needed
     - 80.8%
     - 52.8 / 65.33
   * - Link receive
     - 125 M words/s
     - 32-bit words, 8 pairs at 500 Mb/s, 4:1 gearing
   * - Link transmit
     - 125 M words/s
     - 20-bit words, 5 pairs at 500 Mb/s, 4:1 gearing

The requirements give only the mean of the reference mix, so the tests use this mix: 28% of requests have one
segment, 40% two, 16% three and 16% four (mean 2.20), a third of the multi-segment requests carry one 160-bit key
as an aligned pair, and table writes take 2% of command slots (0.33 M writes/s). Segments and lanes are the same
thing here, since a 160-bit key takes two lanes.

Words per request and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions of a link move 125 M words/s, so every result must take fewer transmit words than its request took
receive words, at every segment count. Otherwise a processor sending short requests at line rate would build an
unbounded result queue. The result packet is therefore bit-packed.

.. list-table::
   :header-rows: 1

   * - Segments
     - Request words (32 bit)
     - Result words (20 bit)
     - Result / request
   * - 1
     - 5
     - 4
     - 0.80
   * - 2
     - 7
     - 5
     - 0.71
   * - 3
     - 10
     - 6
     - 0.60
   * - 4
     - 12
     - 8
     - 0.67
   * - Table write, 80 / 160 bits
     - 8 / 13
     - 4 / 4
     - 0.50 / 0.31
   * - Refused or flushed request
     - 5 to 13
     - 2
     - 0.40 at most

A request is a header word, its segments packed at 80 bits into whole words and a CRC-32 word. A result is a
20-bit header, 28 bits per segment and a CRC-16, padded to whole words. At the reference mix a request averages
7.72 words, so one link carries at most 16.2 M requests/s, and the 24 M/s target needs 12 M/s on each link (74% of
the link). The results of that load average 5.36 words, 64 M words/s or 51% of the transmit link. One-segment
searches at line rate (25 M/s) need 100 M result words/s, 80% of the link and half of the splitter writer's
200 M words/s. Credit words add at most one word per
microsecond, under 1%. The 15.5 / 8.5 M/s split needs 120 M receive words/s on link A (96%) and 83 M result words/s.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``ref_clk``
     - 25 MHz
     - Board oscillator on ``ULC_GPLL0T_IN``
     - PLL reference
   * - ``tcam_clk``
     - 100 MHz
     - PLL_C CLKOP, divider 6, CPHASE 5 (the reference phase)
     - Command builder, TCAM port, tag tracker, response buffer, result splitter, result store of each link,
       read side of the key store and descriptor RAM
   * - ``core_clk``
     - 75 MHz
     - PLL_C CLKOS, divider 8, CPHASE 7
     - Parsers, context allocators, key store write side, packer, register port
   * - ``tcam_fwd_clk``
     - 100 MHz
     - PLL_C CLKOS2, divider 6, CPHASE 5 + 3, so 5.0 ns after ``tcam_clk``
     - Forwarded ``tcam_clk`` output only
   * - ``tcam_cap_clk``
     - 100 MHz
     - PLL_C CLKOS3, divider 6, CPHASE 5 + 5, so 8.33 ns after ``tcam_clk`` and one VCO step before its next
       rising edge
     - Response input registers and the stage behind them
   * - ``rx_a_eclk``, ``rx_a_clk``
     - 250, 125 MHz
     - ``lka_rx_clk`` pin, ECLKSYNCB, CLKDIVF 2.0
     - Link A receiver
   * - ``tx_a_eclk``, ``tx_a_clk``
     - 250, 125 MHz
     - PLL_L CLKOP, ECLKSYNCB, CLKDIVF 2.0
     - Link A transmitter
   * - ``rx_b_*``, ``tx_b_*``
     - 
     - Likewise from ``lkb_rx_clk`` and PLL_R
     - Link B

PLL_C runs its VCO at 600 MHz (CLKI 25 MHz, CLKI_DIV 1, CLKFB_DIV 4, feedback from CLKOP). A coarse phase equal to
the divider less one is the reference phase, and each step above it delays the output by one VCO period (1.667 ns).
The two offsets are the RTL parameters ``FWD_PHASE_STEPS`` = 3 and ``CAP_PHASE_STEPS`` = 5, set by the TCAM budget
below. PLL_L and PLL_R run their VCOs at 500 MHz (CLKFB_DIV 10, CLKOP_DIV 2) for the 250 MHz edge clocks. The PLL
sites are fixed in the RTL: PLL_C at the upper left (``EHXPLL_UL``), beside its dedicated input pin and the response
inputs, PLL_L at the lower left (``EHXPLL_LL``) beside link A's transmit pairs, and PLL_R at the lower right
(``EHXPLL_LR``). Without the fixed sites nextpnr placed PLL_C at the lower left and a link PLL at the upper left.
The four CLKDIVF of the device are all used.

The receive clocks come from the processors and drift against ours, so every crossing out of them is asynchronous.
We also treat ``core_clk`` and ``tcam_clk`` as asynchronous, although they share a PLL, because nextpnr only
reports the maximum delay of a path between two clocks and does not check it against their phases. The one
crossing that relies on a fixed phase is ``tcam_cap_clk`` to ``tcam_clk``, and its routed delay is checked against
its own bound. The result store of each link and both ports of the response buffer, the tag map and the result
store run on ``tcam_clk`` alone.

Gearbox start-up
~~~~~~~~~~~~~~~~

Each of the four gearbox pairs (an ECLKSYNCB and a CLKDIVF feeding the IDDRX2F or ODDRX2F of one link direction) is
started with the edge clock and divided clock synchronization that the ECP5 and ECP5-5G High-Speed I/O Interface
technical note gives for the generic DDR X2 gearing. Without it the divider can come out of reset, or resume after
its clock has stopped, in a phase against the edge clock that the gearbox's hand-over between the two clocks does
not allow for. The sequence stops the edge clock, resets the divider while the clock is stopped, lets the clock run
again and then releases the gearbox reset. The link logic on the divided clock leaves reset one step later.

Both sequences run in the link manager of the link, on ``core_clk``, because the sequence stops the divided clock
and logic on that clock cannot run it. ``core_clk`` comes from PLL_C, and loss of PLL_C lock resets the whole device,
so it runs whenever a sequence can be needed. One step is ``SYNC_STEP`` = 4 core cycles (53.3 ns, 13 edge clock
periods), and a sequence takes 6 steps (24 core cycles, 320 ns).

The table counts core cycles from the start of the sequence. Each control follows the count one cycle later,
because every copy registers it from the voted count, so the receiver reset request, which is part of the link
manager state, drops three cycles after the gearbox reset instead of four.

.. list-table:: Gearbox sequence, core cycles from its start
   :header-rows: 1
   :widths: 16 14 16 16 38

   * - Core cycles
     - ECLKSYNCB ``STOP``
     - CLKDIVF ``RST``
     - Gearbox ``RST``
     - Link logic
   * - 0 to 3
     - 0
     - 0
     - 1
     - In reset
   * - 4 to 7
     - 1
     - 0
     - 1
     - In reset, edge clock stopping
   * - 8 to 11
     - 1
     - 1
     - 1
     - In reset
   * - 12 to 15
     - 1
     - 0
     - 1
     - In reset
   * - 16 to 19
     - 0
     - 0
     - 1
     - In reset, clocks running from a known divider phase
   * - 20 to 23
     - 0
     - 0
     - 0
     - In reset
   * - 24 on
     - 0
     - 0
     - 0
     - Released (receiver reset request dropped, transmit hold dropped)

- Transmit pairs start on their PLL's lock, once their divided clock is seen running. Each link manager copy
  synchronizes the PLL_L or PLL_R lock and a clock-alive toggle of the transmitter with its own ``sync_2ff`` and
  votes the three. A count of the sequence, voted like the copy's state, leaves 0 when the voted lock is high and the
  transmit clock is alive, then runs to 24 and stays there. It returns to 0 whenever the lock falls, and also when
  the transmit clock is found stopped after the count has reached 24. A lock loss or a stop of the transmit clock
  therefore reruns the sequence when the clock comes back. The transmitter's own reset synchronizer is held by the
  transmit hold, as well as by the lock loss itself, until the count reaches 24.
- The transmit clock-alive check works like the receive one with a shorter limit, because the transmit clock comes
  from our own PLL and has no drift to allow for. The transmitter toggles a flop every four ``tx_clk`` cycles (only
  the device reset clears it), and the voted state of the link manager counts the core cycles since the toggle last
  changed. The clock is taken as stopped after ``TX_ALIVE_CYCLES`` = 12 core cycles (160 ns) without a change. A
  running clock changes the toggle every 32 ns, which the synchronizers show every two or three core cycles. The
  quiet count is held at zero while the sequence count is 4 to 16, because the sequence stops the clock itself. A
  stop shorter than about 160 ns is not seen, and the transmitter then runs on in whatever divider phase the clock
  comes back with.
- While the transmit clock is stopped with the PLL locked, the sequence count stays at 0, so the transmitter is held
  in reset and the splitter drops that link's results as it does during a lock loss. The other link is not
  affected.
- Receive pairs have no PLL, since their clocks come from the link clock pin. The link manager runs their sequence
  in its state SYNC, which lies between HOLD and TRAIN, so it runs whenever the clock-alive check has seen the receive
  clock return and before every retrain, also the first after the device reset. The receiver stays in reset until
  the sequence ends. The receive clock is stopped for 12 core cycles, well within the 75-cycle clock-alive limit, so
  the sequence always runs to its end, and a clock that is really gone is caught in TRAIN.
- Each copy registers its seven controls (stop, divider reset and gearbox reset of each direction, and the transmit
  hold) from its next state, and the link manager votes the three registers, so the controls do not glitch. The
  registers start at their reset values (``STOP`` and the divider resets low, the gearbox resets and the transmit
  hold high), so the controls are defined after configuration before ``core_clk`` runs.
- The controls reach the clock and gearbox primitives asynchronously to the edge clock. They are ordered by the
  steps, not timed. The divider reset changes only while the edge clock is stopped, and the gearbox and link logic
  resets are released after the clocks have run for a step. ``make cdc-check`` does not take these primitive
  inputs as captures, so their row in the crossing table below is kept by hand.
- The TCAM port uses ODDRX1F and IDDRX1F on PLL_C outputs without a divider, so it needs no sequence.

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is found in the synthesized netlist, not taken from a hand-kept list. ``make cdc-check`` traces
the clock of every flip-flop, block RAM port and I/O register back to its source (a PLL output, a CLKDIVF output
or a clock pin), and follows every data, clock-enable and reset input back through logic to the registers or RAM
that launch it. A crossing is any capture whose launch runs on another clock, and any capture of an asynchronous
input (a pin, a PLL lock or an output of the SED block). Each crossing must land on one of these structures, or
the check fails:

* the first flop of a ``sync_2ff`` (a level, a Gray count, a Gray pointer of ``async_fifo``, or the input of a
  ``cdc_static``),
* the flops of a ``reset_sync``, through their asynchronous reset,
* the ``dst_bus`` register of ``cdc_snapshot``, loaded only from that instance's ``hold`` register,
* the freed-count handshake of ``link_tx_fabric``: ``count_tx``, ``have_count`` and ``bad_snapshot``, loaded only
  from that instance's ``snapshot`` register, which the core side loads at the start of a handshake and then
  holds until the transmit side has taken it and dropped its request,
* the RAM output register (``ram_code``) of an ``async_fifo`` read from its own LUT RAM,
* the read port of a dual-clock block RAM inside ``ecc_ram`` or ``async_fifo``,
* the ``response_fall`` register of ``tcam_io``, on the falling edge of ``tcam_clk``, loaded from ``cap_stage`` on
  ``tcam_cap_clk``, an output of the same PLL at the same frequency.

The receiving flops of every synchronizer must carry ``async_reg``. The check also reports the number of logic
levels between the launching register and the synchronizer. Where there is one (a voter in front of a Gray count
or a reset request), it is a two-of-three vote of flops that change on the same edge. The vote is monotonic in its
inputs, so it moves once per change while the copies agree.

After place and route, ``make cdc-routed RUN=<directory>`` times every crossing on the routed design. The delays
are nextpnr's own: the check reads the SDF that nextpnr writes for the routed design and adds clock-to-output,
routing and logic delays from the launching register to the capture pin. For each pair of clocks it compares its
worst figure with the worst cross-domain path that nextpnr reports in its JSON report, and fails if the two
differ, so a crossing that the list misses cannot pass unseen. A crossing without a routed figure fails. nextpnr
does not check these paths itself. It reports them, and its cross-domain figure is not a constraint.

The bounds are:

* synchronizer inputs, Gray pointers, snapshot and handshake data: one period of the faster of the two clocks,
  and for a Gray bus the spread of arrival times across its bits, and across the three copies of a voted pointer
  or epoch, below the same period,
* ``tcam_cap_clk`` to ``tcam_clk``: the time from the launching ``tcam_cap_clk`` edge to the next falling edge of
  ``tcam_clk``, set by the PLL phases (6.67 ns with ``CAP_PHASE_STEPS`` = 5), less the setup of the capture flop,
* a dual-clock block RAM has no fabric path between its clocks. Its bound is the protocol: a word is read only
  after the pointer or descriptor that names it has crossed through a synchronizer, two or more read cycles
  after the write.

nextpnr models no write-clock to read-data delay for LUT RAM, so an ``async_fifo`` storage figure is its read
path from the RAM to the output register. The entry was written at least two read cycles earlier, because the
write pointer that exposes it crosses through a synchronizer.

.. list-table:: Clock crossings of the design
   :header-rows: 1
   :widths: 13 13 27 35 12

   * - From
     - To
     - Structure
     - Contents
     - Bound
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``core_clk``
     - EBR ``async_fifo``, three voted Gray write pointers
     - Checked request packets (512 x 72 per link)
     - 8 ns
   * - ``core_clk``
     - ``rx_a_clk``, ``rx_b_clk``
     - Three voted Gray read pointers
     - Packet FIFO read pointer
     - 8 ns
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``core_clk``
     - ``sync_2ff`` per link manager copy, Gray counts, one ``sync_2ff`` per link
     - In reset, alive, locked and lost into each copy. CRC, framing and drop counts. Lock for ``LINK_STATUS``.
     - 8 ns
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``core_clk``
     - ``cdc_static``
     - Receiver state for ``LINK_STATUS``
     - 8 ns
   * - ``rx_a_clk``, ``rx_b_clk``
     - ``core_clk``
     - ``cdc_snapshot``
     - Voter mismatch counts of the receiver state machine copies
     - 8 ns
   * - ``core_clk``
     - ``rx_a_clk``, ``rx_b_clk``
     - ``reset_sync`` (receiver and its three state machine copies)
     - Receiver reset request of the link manager
     - 8 ns
   * - Receiver reset request (``u_rst_freeze``)
     - ``rx_a_clk``, ``rx_b_clk``
     - Asynchronous hold of the packet FIFO sent pointer, one Gray bit per edge
     - Packet FIFO sent pointer
     - asynchronous
   * - ``core_clk``
     - ``tcam_clk``
     - LUT ``async_fifo``, three voted Gray pointers each way
     - Command descriptors (8 deep), immediate results of each link
     - 10 ns
   * - ``tcam_clk``
     - ``core_clk``
     - LUT ``async_fifo``, three voted Gray pointers each way
     - Slot releases and context retirements of each link (16 deep)
     - 10 ns
   * - ``core_clk``
     - ``tcam_clk``
     - Dual-clock EBR in ``ecc_ram``
     - Key store and descriptor RAM of each link
     - protocol
   * - ``tcam_clk``
     - ``core_clk``
     - ``sync_2ff``, Gray counts
     - Error events of the key store and descriptor RAM, command credits into each packer copy
     - 10 ns
   * - ``core_clk``
     - ``tcam_clk``
     - Three ``sync_2ff`` from three voted cells, voted
     - Epoch of each link (Gray code)
     - 10 ns
   * - ``core_clk``
     - ``tcam_clk``
     - ``cdc_static``
     - TCAM configuration registers, and ``SCRUB_INTERVAL`` into the scrubber of every RAM read on ``tcam_clk``
     - 10 ns
   * - ``tcam_clk``
     - ``core_clk``
     - ``cdc_snapshot``
     - TCAM counters for the register port
     - 10 ns
   * - ``tcam_clk``
     - ``tx_a_clk``, ``tx_b_clk``
     - ``async_fifo``, three voted Gray pointers each way
     - Result entries of each link (32 x 44) behind the result store
     - 8 ns
   * - ``tx_a_clk``, ``tx_b_clk``
     - ``tcam_clk``
     - Three ``sync_2ff`` from three reset synchronizers, voted
     - Transmitter in reset
     - 8 ns
   * - ``core_clk``
     - ``tx_a_clk``, ``tx_b_clk``
     - Four-phase handshake of ``link_tx_fabric``, ``sync_2ff`` for its acknowledge
     - Freed count with its parity (13 bits per link)
     - 8 ns
   * - ``tx_a_clk``, ``tx_b_clk``
     - ``core_clk``
     - ``sync_2ff``, Gray counts, ``sync_2ff`` per link manager copy
     - Freed-count request, result word and snapshot error counts. Clock-alive toggle into each copy.
     - 8 ns
   * - ``tcam_cap_clk``
     - ``tcam_clk``
     - Fixed phase (``tcam_io``)
     - Response beats (40 bits)
     - 6.67 ns less setup
   * - ``core_clk``
     - ``tx_a_clk``, ``tx_b_clk``
     - ``reset_sync`` (transmitter)
     - Transmit hold of the link manager, until the gearbox sequence ends
     - 8 ns
   * - ``core_clk``
     - edge clocks and divided clocks of every link
     - Voted registered controls, ordered by the steps of the gearbox sequence
     - ECLKSYNCB ``STOP``, CLKDIVF ``RST``, IDDRX2F and ODDRX2F ``RST`` of each direction
     - one step, 53.3 ns
   * - pins, PLL lock, SED block
     - every domain
     - ``reset_sync``, ``sync_2ff``
     - ``rst_n`` and PLL_C lock into every reset synchronizer, PLL_L and PLL_R lock (also into each link manager
       copy), SPI pins, ``SEDERR``, ``SEDDONE`` and ``SEDINPROG`` into ``core_clk``
     - asynchronous

The check writes the crossing table of each instance. The routed figures of the release, with the seeds that were
run, are in the place and route record (``runs/pnr/README.md``) and the crossing check record
(``runs/cdc/README.md``).

Resets
------

Every clock domain has its own reset synchronizer (asynchronous assert, release on its own clock, three flops).
A triplicated unit has one synchronizer per copy, and each copy uses the vote of the three synchronized resets as
a synchronous reset. No port accepts a transfer while the logic behind it is in reset: a FIFO whose far side is in
reset reads as empty or full, and the result splitter drops results for a transmitter in reset rather than wait.

Each transmitter registers the ``tcam_clk`` reset once more in three voted cells beside its result store, because
one synchronizer cannot sit near both transmitters. The result store and the write side of the result crossing
FIFO leave reset one ``tcam_clk`` cycle after the splitter, and the store shows full until they do.

.. list-table::
   :header-rows: 1
   :widths: 16 24 32 28

   * - Domain
     - Reset alone by
     - Clears
     - Keeps
   * - Whole device
     - ``rst_n`` low, or PLL_C losing lock
     - Every register and counter, every context to idle, every slot to free, freed and received counts, epochs,
       the configuration registers
     - TCAM contents
   * - Link receiver (rx)
     - Lock loss, ``link_*_enable`` cleared, or a retrain request of the link manager, held until the receive
       gearbox sequence has ended
     - Eye and word alignment, framing, the packet being assembled and any packet not yet sent across the
       packet FIFO, the IDDRX2F words and the divider phase. The lock and loss flags and the receiver state shown
       in ``LINK_STATUS`` clear asynchronously, so also with the receive clock stopped.
     - The packet FIFO pointers (frozen), packets already sent across the FIFO, which the core side discards
   * - Link transmitter (tx)
     - PLL_L or PLL_R losing lock, or its divided clock stopping while the PLL stays locked, held until the
       transmit gearbox sequence after the clock returns has ended
     - The word being sent, the output buffer, the credit word timers and the freed count it last took, the
       ODDRX2F words and the divider phase
     - The crossing FIFO read pointer (frozen). The result store on ``tcam_clk`` is emptied by the flush that
       follows. The freed count itself lives in the core domain.
   * - Core, TCAM
     - Only with the device
     - 
     - 

The TCAM reset pin (``tcam_rst_n``) is driven by a fabric flop with an asynchronous clear from the tcam domain
reset, not by an I/O cell register on ``tcam_clk``. It goes low as soon as the device reset asserts, also when PLL_C
has lost lock and ``tcam_clk`` has stopped, and it is released on a ``tcam_clk`` edge. No command leaves for
several cycles after the release, so the release is not timed against the forwarded clock.

``CONTROL.tcam_reset`` stops issue at a command boundary before the pin is asserted. The command builder starts no
new command from the cycle after it sees the bit, and a command already started leaves all six beats. The pin is
asserted once the bit has been set for the key store read latency plus 18 tcam cycles (21 in the device), longer
than a command takes from its start to its last beat at the output register. No beat leaves while the pin is low,
and no command is cut. When the bit is cleared the pin is released in the next cycle, and the first command can
follow no earlier than seven cycles later.

The tag tracker's copies hold their reset for eight tcam_clk edges after the device reset ends, against three
elsewhere. The five response stages from the input register to the tracker have no reset, so a beat captured
before a PLL_C relock has left them before the tracker takes beats again.

Registers without a reset (synchronizer stages, response capture stages, transmit gearbox words), the link event
counters, whose reset waits for the link clock, and the contents of every RAM start at zero after configuration, and
the RTL gives them that initial value. So do registers with a synchronous reset that enable a RAM write, so no RAM
is written at the first clock edge before the reset acts. A zero RAM word is a valid SECDED codeword, so a scrubber
reading a word that was never written counts nothing.

A context table, free list or other RAM does not clear on a reset signal. After the device reset the allocator
writes every context idle and refills the slot free list (4,096 core cycles, 55 us) before it takes the first
packet. Packets that arrive meanwhile wait in the packet FIFO, and those that do not fit are dropped, counted and
recovered by link control.

Crossing FIFOs
~~~~~~~~~~~~~~

Every crossing FIFO is an ``async_fifo``: Gray pointers through ``sync_2ff``, SECDED on every stored word, LUT RAM
up to 16 words and block RAM above. On the write side the synchronized read pointer is converted and registered
before use, and ``full`` and the level are registered. The level is therefore one cycle late and ``full`` is
conservative, never late. The output is show-ahead. The read side gives a level of its own (``rlevel``, the
published words not yet taken, the output word included), which the command builder reads on the descriptor FIFO.

A staged FIFO (every FIFO deeper than 16 words, the packet FIFO and the result crossing FIFO, the immediate
result FIFOs, whose words take the head context through its decoder, and the retire and release FIFOs, whose words
are encoded on their own first) registers the encoded word and its
address before the RAM write, registers the RAM output before the decoder, and converts the read pointer in a stage
of its own, so neither the encoder nor the decoder shares a cycle with the RAM. Its sent pointer follows the
published pointer one entry per write cycle and is registered once more before it crosses, so it changes in one bit
per write cycle even when a commit publishes several entries. The first entry of a commit reaches the output two
write cycles and one read cycle later than in an unstaged FIFO, and each further entry one write cycle after the one
before. ``full`` and the level are one more write cycle conservative. Both sides still move one word per cycle. The
encoder and the syndrome are built from balanced trees of four-input XOR groups, and the decoder's error flags come
from a table of the syndrome.

The retire and release words are registered ahead of their FIFOs, so each reaches its FIFO one ``tcam_clk`` cycle
after the splitter or the release skid gives it. Neither word is on the result path of the latency budgets. The
release FIFO's full flag is a register of its own, decided two cycles ahead of the write that it admits from the
level and the word in flight, and raised at a level of 15 of 16. The skid's read and the FIFO's write state
therefore never meet in one cycle, and a word accepted on a clear flag always finds the FIFO not full.

The result crossing FIFO, whose reader runs at 125 MHz, registers its read pointer compare in the read state
against the write pointer of the cycle before, so the compare is not in the loop of the read pointer. Its first word
after an idle spell is fetched one read cycle later than in the other FIFOs. The write pointer never moves back, so
the older pointer never lets a fetch pass the writer.

The control state of both sides is held in voted registers (``u_write_state``, ``u_read_state`` and, in a staged
FIFO, ``g_write_stage.u_write_stage``), listed under voted registers. Each side sends the Gray pointer of each of its three cells through a synchronizer of its
own, and the far side votes the three synchronized pointers before it converts or compares them. A single upset in
a pointer cell, a synchronizer stage, the settle count or a valid flag is therefore outvoted in the cycle it
happens, and no word is replayed, skipped or overwritten. The stored words, the RAM output and codeword registers
and the output register stay single, because each holds one word under its SECDED code or one word on its way
out.

A Gray pointer never jumps, because a pointer is never reset on one side alone. For the two FIFOs whose one side can
be reset alone (the packet FIFO, whose writer is the receiver, and the result crossing FIFO, whose reader is the
transmitter), that side's pointers see only the device reset of their own domain and the configuration (their
initial values). During a reset of that side alone its pointer is frozen, and a frozen writer also drops its
unpublished writes. The kept pointer state takes the freeze from a ``sync_2ff`` on its own clock (``u_freeze_sync``
in ``link_rx_packet`` and in ``link_tx_fabric``), so a reset asserted on a clock edge cannot split it. Only the sent
pointer of the packet FIFO is held by the receiver reset as it asserts, also while the receive clock is stopped, and
the writer returns to that held pointer, which is the pointer the core flushes to. Entries committed but not yet
sent are dropped with the unpublished ones, so a packet committed in the last receive cycles before the clock stops
is dropped with the link.

The other side then flushes by taking the frozen pointer, after the synchronized "far side in reset" flag has been
seen:

- Packet FIFO: the link manager requests the receiver reset, waits until the receiver's in-reset flag has crossed
  and four more core cycles, flushes the reader once (the core discards every packet that the receiver sent
  before its reset) and keeps the receiver in reset for at least 128 more cycles. The reader and the stage behind it
  are cleared in the flush cycle, and each allocator copy registers the flush and acts on it one core cycle
  (13.3 ns) later, to keep the route from the link manager off the allocator's voted loop. A word that the
  allocator takes from the stage in that cycle was read before the flush, so its packet is treated like any
  packet in progress at the flush (cut, and answered FLUSH). The packer sees the loss earlier, through its own
  synchronizers of ``link_up``, which falls at least six core cycles before the flush, and the credit counter
  counts only the allocator's events, so no other unit depends on the flush cycle.
- Result path: the splitter holds ``w_flush`` for as long as the synchronized transmitter-in-reset flag is set. The
  tcam-side result store is emptied, the crossing FIFO writer follows the frozen read pointer, and results for
  that link are dropped and counted.

After a flush or a freeze, that side reports full (writer) or empty (reader) for four more cycles while the
synchronizers settle. A packet writer publishes its pointer only at a good packet end. A discarded packet returns
the writer to its published pointer in one cycle, with no freeze and no settle cycles. FIFOs between ``core_clk``
and ``tcam_clk`` are reset on both sides together by the device reset. After the device reset the link manager runs
the same flush sequence before the link is used, so the pointers agree even if the receive clock was absent during
the device reset.

Pins and banks
--------------

Links A and B use the lower left and lower right banks (6 and 3) at 2.5 V. Each link has 10 receive pairs (8 data,
frame, and the clock on a PCLK input) and 7 transmit pairs (5 data, frame, clock), 34 pins in one bank. The TCAM
runs at 1.8 V and needs 79 outputs and 40 inputs, 119 pins, but the 1.8 V banks 0, 1 and 4 have only 86 user pins,
or 99 with configuration bank 8, which stays with the boot flash. The bank voltages and the TCAM pins are both
fixed, so these figures of the requirements contradict each other. We keep both and put the 40 response inputs in
the 2.5 V banks 7 and 6, because an output cannot drive 1.8 V from a 2.5 V bank while an input can be level
translated on the board.

- True LVDS drivers exist only on the A/B pair of a PIO group in the left and right banks (ECP5 and ECP5-5G sysIO
  Usage Guide, sysIO Buffer Overview). The transmit pairs take the seven lowest A/B pairs of their bank, nearest to
  the corner PLL. The receive pairs use the C/D pairs, with the clock on the C/D pair whose true pin is a PCLK
  input (PCLKT6_0, PCLKT3_0), which leaves A/B pairs free.
- nextpnr 0.11 accepts an LVDS output on a C pin and in a top bank, and an LVCMOS18 input in a 2.5 V bank, so
  ``flow/pinplan.py`` checks these rules itself. The script reads the Trellis database, writes the LPF and the
  table below, fails on any rule violation, and with ``--check`` places and routes a stub top level with the real
  clocking primitives on the planned sites.
- ``ref_clk`` is on ``ULC_GPLL0T_IN`` (C2) in bank 7. The complement pin C1 carries a response input.
- Banks 0 and 1 take 72 of the 79 TCAM outputs (``tcam_cmd[65:0]``, ``tcam_first``, ``tcam_valid``,
  ``tcam_par`` and ``tcam_clk``), every one of their pins, with ``tcam_clk`` in the middle of the row. Bank 4
  takes ``tcam_rst_n`` and ``tcam_cmd[71:66]``, so the skew between the top and bottom edges enters the TCAM
  budget.
- The register port, ``rst_n`` and ``alarm`` are in bank 2.

Response input standard
~~~~~~~~~~~~~~~~~~~~~~~

The ECP5 and ECP5-5G Family Data Sheet (DC and Switching Characteristics, sysI/O Single-Ended DC Electrical
Characteristics) gives LVCMOS18 input thresholds as fractions of VCCIO (VIL max 0.35 VCCIO, VIH min 0.65 VCCIO)
and fixed LVCMOS25 thresholds (VIL max 0.7 V, VIH min 1.7 V). The ECP5 and ECP5-5G sysIO Usage Guide (Mixed
Voltage Support in a Bank) lists the input standards that may share a bank with a given VCCIO. We take a ratioed
input's thresholds at the VCCIO of the bank it sits in, which is the conservative reading, and checked the
candidates against a 1.8 V LVCMOS driver in a bank at VCCIO 2.375 to 2.625 V. The driver is assumed to give VOH
min = VDDQ - 0.45 V at 2 mA with VDDQ min 1.71 V, so VOH min 1.26 V, and VOL max 0.45 V.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Input standard
     - VIH min
     - High margin
     - Verdict
   * - LVCMOS18 in a 2.5 V bank
     - 0.65 x 2.625 = 1.71 V
     - -0.45 V
     - No valid high level
   * - LVCMOS25
     - 1.7 V
     - -0.44 V
     - No valid high level
   * - SSTL18_I with VREF 0.9 V
     - VREF + 0.125 = 1.03 V
     - +0.23 V
     - Electrically usable, but nextpnr rejects a 1.8 V referenced input in a bank whose outputs are 2.5 V
       (``incompatible IO voltages 1V8 and 2V5``), so no image can be built with it

Changing only some of the inputs does not help either. A referenced input needs its bank's VREF pin, and in the
pin plan the VREF pins of banks 6 and 7 (N2 and H5) carry response bits themselves, while bank 7 has no spare pin
to move them to. Bank 6 also drives 2.5 V outputs, which nextpnr refuses beside a referenced 1.8 V input. At most
30 of the 40 inputs could be moved to a referenced standard, and the other ten would still need translators.

No standard that the flow can build gives margin, so the hand-off requires level translation on the 40 response
lines, from the TCAM's 1.8 V to 2.5 V. The inputs are LVCMOS25. A translator output at 2.5 V (VOH min 2.0 V and
VOL max 0.4 V at 100 uA, assumed translator figures) gives 0.3 V margin at both levels against VIH min 1.7 V and
VIL max 0.7 V. The translator delay enters the TCAM budget as an assumed figure.

Pin table
~~~~~~~~~

.. include:: pin_table.rst

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Unit
     - Copies
     - Clock
     - Interfaces and memories
   * - Link receiver: DELAYF and IDDRX2F per pair, eye and word alignment, framing, CRC-32, length check
     - 2
     - rx
     - Packet FIFO to core (512 x 72 EBR). Framing state machine triplicated.
   * - Link manager: clock-alive check, loss detection, epoch, retrain
     - 2, triplicated
     - core
     - Loss and epoch to packer, allocator and splitter
   * - Request parser and context allocator
     - 2, allocator triplicated
     - core
     - Context table 4,096 x 6 (busy, gen), profile table 16 x 36, slot free list 512, descriptor RAM 512 x 59
       with a core-side flush view. Admission request to the packer, ``pack_req`` after the keys are written.
   * - Pending key store
     - 2 halves
     - core write, tcam read
     - 2,048 x 88 per link, address ``{slot, segment}``
   * - Packer
     - 1, triplicated
     - core
     - Admission answers, request buffer of 16, command descriptors to the TCAM domain against 6 credits
   * - Command builder and TCAM port
     - 1
     - tcam
     - Reads descriptors and keys, builds six beats, releases slots, writes the tag map
   * - Tag tracker
     - 1, triplicated
     - tcam
     - Tag map of 512 lane entries in issue order, response checks, timeout, completions
   * - Response buffer
     - 1
     - tcam
     - 4 banks by segment, 8,192 rows (``{link, context}``) x 36 each, 64 EBR, read latency 3
   * - Result splitter
     - 1
     - tcam
     - Reads the four banks, builds result packets with CRC-16, merges immediate results, retires contexts
   * - Link transmitter
     - 2
     - tcam, tx
     - Result store 2048 x 27 (21 data bits with SECDED) on ``tcam_clk``, a 16-word crossing FIFO into the
       transmit domain, credit words, ODDRX2F per pair. The freed count (``link_credit``, core domain) is
       triplicated.
   * - Register port, scrub and counter collection
     - 1
     - core
     - SPI slave oversampled on ``core_clk``, register map of the interface note

The key store is split by link, so one link can neither fill nor corrupt the other's half. The response buffer is
indexed by link, context and segment, so it needs no allocation. The result store sits on ``tcam_clk`` because a
block RAM read on the transmit clock, with its SECDED decoder behind it, does not close at 125 MHz. Only a small
LUT FIFO crosses into the transmit domain, and a packet is published to it at its last word, so a packet in
progress never runs dry at the transmitter.

Protection
----------

Protected state is every RAM word, every register of a triplicated unit, every configuration register, and every
other register whose upset could outlast the item passing through it: pointers, counts, grants, valid flags and the
synchronizers that carry them. A single upset in protected state is corrected or outvoted and never changes a
result. No single upset may leave a context, key store slot, credit, pointer or link wrong until a device reset.

Triplicated units
~~~~~~~~~~~~~~~~~

Eleven units are triplicated. Each is a wrapper with three instances (``u_copy0`` to ``u_copy2``) of one copy
module.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 26

   * - Unit
     - Copy module, wrapper instance in ``kaimai_top``
     - Clock
     - Voter mismatch count
   * - Packer
     - ``packer_copy``, ``u_packer``
     - core
     - unit 0
   * - Context allocator A, B
     - ``alloc_copy``, ``g_link[l].u_req_core.u_alloc``
     - core
     - units 1, 2
   * - Tag tracker
     - ``tcam_tracker_copy``, ``u_tcam_unit.u_tracker``
     - tcam
     - unit 3
   * - Receiver state machine A, B
     - ``link_rx_fsm_copy``, ``g_link[l].u_link_rx.u_fabric.u_fsm``
     - rx
     - units 4, 5
   * - Link manager A, B
     - ``link_mgr_copy``, ``g_link[l].u_link_mgr``
     - core
     - units 6, 7
   * - Freed count A, B
     - ``link_credit_copy``, ``g_link[l].u_link_credit``
     - core
     - none, sets ``ALARM`` bit 1
   * - Register port configuration
     - ``regport_copy``, ``u_regport``
     - core
     - none, sets ``ALARM`` bit 1

Synthesis reads the RTL with ``read_slang --keep-hierarchy`` and sets ``keep_hierarchy`` on every module whose
name ends in ``_copy`` (read_slang names each elaborated module ``<module>$<instance path>``, so the pattern
``*_copy$*`` is needed as well). Without this read_slang flattens the design, and after flattening the three copies
compute the same function of the same voted inputs, so ``opt_merge`` folds them into one. ``flow/tmr_check.py``
runs on every synthesized netlist and fails unless each triplicated unit it finds has three distinct copy modules,
named ``u_copy0`` to ``u_copy2``, each with its own flip-flops. It lists one line per unit, and the netlist of the
design must give the eleven lines above.

- Each copy keeps its state in flip-flops, receives the other two copies' state, votes all three with its own
  voter and loads its next state from the voted state and the inputs. An upset therefore lasts one cycle.
- Each copy has its own reset synchronizer and its own synchronizer for every asynchronous status input. One
  shared synchronizer would let a single upset reset or mislead all three copies.
- Each copy exports its synchronizer outputs, and every copy votes the three synchronized values before any logic
  uses them. Without this, two status signals that change near one clock edge can resolve differently in each
  copy, the three copies choose three different next states, and a bitwise vote of three one-hot states is a state
  that no copy chose. With the vote first, all copies act on the same value in the same cycle.
- Transfers between a triplicated unit and a single unit carry even parity over ``{valid, data}``. A parity error
  on an input is counted and the transfer is dropped. A transfer between two triplicated units leaves each source
  copy and is voted in each sink copy (see "Unit boundaries" below), and its parity is checked after the vote. A bad
  admission answer counts as a refusal, so the request gets BUSY.
- Each copy counts the cycles in which any voted bit differed, in a 16-bit saturating counter. The counters of
  units with a number in the table above are read on the register port. A change of any counter to a value other
  than zero, and any disagreement of the register port's copies, which keep no counter, sets ``ALARM`` bit 1. The
  counters saturate, so an event never leaves one at zero, and the device reset, which clears them, raises no
  alarm however late the cleared value reaches the compare. The counters of the TCAM side cross from
  ``tcam_clk`` through a snapshot. When every change counted, short resets set a false alarm 2 cycles after the
  core domain left reset (the packer's counters clear a cycle after the others) and again 4 to 6 cycles after it,
  which matches the snapshot, so holding the compare in reset would not have been enough. ``reset_alarm``,
  ``reset_runt`` and the four-state run check it with resets of 2, 15 and 28 ns.

Copies hold control
~~~~~~~~~~~~~~~~~~~

A copy of the packer, of an allocator or of the tag tracker keeps and votes only what decides: states, pointers,
counts, flags, the context numbers that the allocator's bypass compares, the tag and lane keys that the tracker
matches, and the packer's selection state. A data word that the unit only carries (slot and context numbers held
for later use, segment databases, lane and beat data, issue times) is held once in the unit's wrapper, with
SECDED check bits formed before the first register that holds it. It is decoded where it is used and never
decoded and encoded again, so a single upset anywhere on its way is corrected at the decoder. The figures below
are per copy, from ``make unit-usage`` on the netlists of e82b3af and of the merged restructure, and from the
units' out-of-context netlists where marked.

.. list-table:: Voted bits and size per copy
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Voted state bits, before / after
     - Inputs voted in the copy, after
     - LUT sites, before / after
     - Flip-flops, before / after
   * - Allocator (per link)
     - 626 / 444
     - 30
     - 2,686 / 2,158
     - 876 / 697
   * - Packer
     - 150 / 150
     - 70
     - 3,367 to 3,392 / 2,400 to 2,416
     - 1,331 / 1,062
   * - Tag tracker
     - 331 / 298
     - 0
     - 2,314 / 1,955
     - 1,406 / 737

The wrappers grow to hold the data. The packer's wrapper takes 1,620 LUT sites and 764 flip-flops (124 and 65
before), the tracker's 1,110 and 1,035 (213 and 81), and each allocator's 769 LUT4 and 102 flip-flops out of
context (798 and 0). The allocator keeps its ready ring of three slots, every context number that the bypass
compares, the entry shape and the context table word of WB and its history voted, because a ready slot can wait
as long as the link is idle and would need a scrub of its own in a code word. The packer keeps the 11 decision
fields of each entry (link, segment count, pairs, write flag, time stamp) in every copy, because every copy reads
all 16 entries' links and stamps every cycle. The tracker keeps its tag and lane keys voted, because the first
three slots of each queue are compared pairwise every cycle, and a shorter key would let a late beat alias onto a
waiting lane.

.. list-table:: Registers held once with check bits
   :header-rows: 1
   :widths: 30 16 26 28

   * - Register
     - Bits
     - Encoded from
     - Decoded at
   * - ``u_alloc.op_slot[0..3]`` (RD to DEC)
     - 4 x 14
     - the voted ready ring, as the header is taken
     - copied unchanged into the queue entry
   * - ``u_alloc.entry_slot[0..3]``, ``entry_ctx[0..3]``
     - 4 x 14, 4 x 18
     - ``op_slot`` of DEC, the voted DEC context
     - the queue head (``head_slot_q``, ``head_ctx_q``)
   * - ``u_alloc.head_slot_q``, ``head_ctx_q``
     - 14 + 18
     - the entry at the voted head pointer, every cycle
     - slot state, free list, descriptor, immediate result and pack request writes
   * - ``u_alloc.key_slot_q``
     - 14
     - the header's slot code word
     - every key store write of the packet
   * - ``u_packer.g_bank[0..3].mem`` (distributed RAM)
     - 16 x 58
     - the allocator's slot and databases, before ``db_code_q``
     - ``window_code``, decoded before the lane selection
   * - ``u_packer.head_even``, ``head_odd`` (distributed RAM)
     - 14 per entry
     - the entry's slot
     - the three cells of ``u_head_reg``
   * - ``u_packer.stage_code``, ``db_code_q``, ``window_code``
     - 2 x 58, 2 x 4 x 11, 4 x 58
     - the pack request
     - moved as code words only
   * - ``u_tracker.lane_store``, 8 slots
     - 8 x 56
     - the tag map entry or name word
     - each copy's own decoder at the head lane
   * - ``u_tracker.time_store``, 8 slots
     - 8 x 22
     - the tag map entry's issue time
     - each copy's decoder, for the timeout scan
   * - ``u_tracker.beat_store``, 8 slots, and ``beat_code_taken``, ``beat_code_pushed``
     - 8 x 34, 2 x 34
     - the response beat, in the cycle its parity is checked
     - each copy's decoder at the head beat

A word whose decoder finds it uncorrectable where it is used is counted: the allocator adds it to ``EV_DROP``,
the packer to its store counts (not yet on the register port), and the tracker writes its lane with ECC_ERROR or
TCAM_ERROR status. The stores have no scrubber, because every word is written at arrival and read within the
life of its request, so two upsets in one word lie outside the single-upset model. The decoders of the
allocator's head words and of the packer's window are shared by the three copies, so an upset in their
configuration reaches all three; the upset model treats them as shared logic.

The flags that say whether the tracker's head lane may retire, whether it takes the head beat and whether the head
beat is dropped are voted state, formed in the cycle before for each of the four pop outcomes and picked by the
pops, so a pop is the vote and one LUT. Timeouts and skipped lanes enter the decision as a leave flag of each lane,
like a lane that waits for no beat. The tracker corrects its lane and beat words into registers and forms the
response word a cycle later, and the response buffer write leaves from the tracker's output register with no
register of the TCAM unit behind it.

Unit boundaries
~~~~~~~~~~~~~~~

No combinational path runs from one triplicated unit into a copy of another, or from a copy through another
unit's logic back into a copy. Every transfer leaves a register of each source copy and is voted inside each copy
of the sink, before any logic uses it. Where the sink registered the input on entry, it registers the three copies
and votes after the register, so no transfer gains a cycle. The admission answer is voted in each allocator copy in
the cycle it arrives, as the packer's shared vote did before, so the admission round trip keeps its length and the
latency budgets below are unchanged. Consumers that are not triplicated keep a vote in the unit's wrapper.

.. list-table:: Transfers between triplicated units
   :header-rows: 1
   :widths: 30 35 35

   * - Transfer
     - Source register, each copy
     - Voted in each sink copy
   * - Admission request and pack request, per link
     - allocator ``out_q``; the pack request's slot from the decoded ``head_slot_q``
     - packer, after ``adm_cq`` and ``pack_cq``
   * - ``flush_ready``, per link
     - allocator ``out_q``, formed from the copy's next state
     - packer, after ``flush_ready_cq``
   * - Admission answer, per link
     - packer ``ack``, ``grant``
     - allocator, in the cycle it arrives
   * - Flush report, per link
     - packer ``flush_valid`` (formed a cycle ahead from the copy's next head), slot from cell *k* of
       ``u_head_reg``
     - allocator, after its ``fl_offer`` register
   * - Link status (flush, up, epoch, parity)
     - link manager ``flags_own``, ``state_own.epoch``
     - allocator (``u_status_vote``)
   * - Link down
     - link manager ``flags_own``
     - packer, after each copy's own status synchronizer
   * - Receiver reset request
     - link manager ``state_own.request``
     - receiver state machine, ahead of each copy's own reset synchronizer
   * - Link enable, ``HOLD_LIMIT``, ``ADMIT_LIMIT``, ``SCRUB_INTERVAL``
     - register port copy state
     - link manager, packer and allocator
   * - Credit events and their parity
     - allocator ``out_q``
     - freed count (``u_events_vote``)
   * - Sent count (Gray, tcam_clk to core_clk)
     - tracker ``state_q.credit``
     - packer copy *k* synchronizes tracker copy *k*, then the packer copies vote

The parity bits of the admission answer and of the flush report are formed in the top level from the packer
copy's registers for the allocator's checks, and the pack request's slot parity is added from the decoded slot in
``req_core``. Those XOR gates and the slot decoder are logic between two units, and ``flow/boundary_check.py``
still reports the pairs they sit in (see the known issues of the README). The response timeout reaches the
tracker copies from the register port's vote through one ``cdc_static`` register, which is configuration that
never changes in operation.

``flow/boundary_check.py`` walks every combinational path into a copy on the synthesized netlist and fails on a
path from another unit's register or logic, and on a path from a copy through another unit's logic back into a
copy. It runs in CI against ``tests/cases/boundary/known_violations.list``, where every listed pair must still be
found and no other may appear, and its self-test plants each kind of path in a small netlist.

Voted registers
~~~~~~~~~~~~~~~

Outside the triplicated units, every register whose upset could outlast the item passing through is a voted
register (``tmr_reg``). It holds its value in three cells (``g_cell[0..2].u_cell``, module ``tmr_cell``), each a
module of its own with ``keep_hierarchy`` so that synthesis cannot merge them. The cells are voted bit by bit, the
next value is formed once from the vote, and all three cells load it in every cycle. The write state of the
packet FIFO is the exception. Its next value is formed three times (``g_write_next[0..2].u_next``, module
``async_fifo_write_next`` with ``keep_hierarchy``), each from a vote of its own, and each cell loads its own. Every
cell's flip-flops can then sit with the logic that loads them, so the loop at the link clock crosses the route
between the cells once instead of twice. An upset in one cell is
outvoted at once and gone after the next edge, so it never reaches the logic behind the register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Voted registers
   * - Every ``async_fifo``, write side
     - Pointer, published pointer and its Gray code, the registered far pointer (binary, and less one), level,
       full, settle count and flag. In a staged FIFO also the sent pointer (binary and Gray, in
       place of the published Gray code), one less than the published pointer, the step and new-word flags, the
       RAM write enable and address, the sent Gray pointer registered after them, its two conversion steps, the
       two delayed freeze flags and the converted far pointer.
   * - Every ``async_fifo``, read side
     - Pointer and its Gray code, settle count, the valid flags of the RAM output, codeword and output
       registers, and in the result crossing FIFO the registered pointer compare
   * - ``fifo_stage`` (receive, retire and release stages of each allocator)
     - Entry count. Held entries of the retire and release stages.
   * - Receiver write queue of each link (``link_rx_packet``)
     - Write and read pointers
   * - ``tcam_small_fifo`` (release skids, completion queues, emitter stages)
     - Pointers, full flag, and the output register with its two valid flags
   * - Command builder
     - Loss marks: the link epochs and their steps, the descriptor FIFO level and whether the current command
       stayed waiting, all of the cycle before, the marked-command count of each link, the marks of the frame being
       read, and the open request with its link, slot and mark
   * - Result splitter
     - Grants of each link and source, in-flight count of each link, slot phase, round robin of each link
   * - Result store of each link (``link_tx_fabric``, tcam domain)
     - Write, published and read pointers, level, full, read enable, read pipeline, crossing room, first flag and
       flush mark
   * - Transmit output buffer of each link
     - The flag that drops words left from before a transmitter reset
   * - TCAM unit
     - Epoch Gray code of each link, ahead of its synchronizers, and the decoded epochs behind them (``u_epoch``)

The data registers beside them stay single: the stored and registered FIFO words, which carry SECDED or a later
check, and the held entries of the receive stage, each one packet word. They are listed under unprotected
registers.

Where a voted register crosses into another clock domain, each cell feeds a synchronizer of its own, and the
receiving side votes the three synchronized values before any logic uses them. This holds for both Gray pointers
of every ``async_fifo`` (``g_sync[0..2].u_wptr_sync`` and ``g_sync[0..2].u_rptr_sync``) and for the epoch of each
link. The transmitter-in-reset flag of each link comes from three reset synchronizers in the transmit domain, one
per synchronizer on the tcam side. The three cells change on the same edge, so at a capture edge each synchronizer
holds either the old or the new Gray value, which differ in one bit, and the bitwise vote is one of the two. This
needs the arrival spread across the three copies below one period of the faster clock, as for the bits of one Gray
bus (see clock crossings).

The cells of a voted register are not copy instances and have no zone or domain. Their separation does not matter,
for this reason: the three cells share the logic that forms their next value and sit inside a unit that is not
triplicated. They mask an upset of the flip-flops themselves, which reaches one cell. A configuration upset in the
shared logic or routing, or in a slice that holds two of the cells, is a fault of that unit's logic like one
anywhere else in its data path, and placing the cells apart would not mask it. Its answer is the device's
configuration error detection and reconfiguration, as for the clock network. ``flow/tmr_check.py`` and the
floorplan see only the triplicated units of the table above. The voters of these registers count no mismatches.

Domains and the upset model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We protect against one configuration upset at a time, and the copies of a unit are placed so that one upset
cannot reach two of them. The die is divided into three domains, copy *k* of every triplicated unit is held to
domain *k*, and any two tiles of different domains have at least 2 tiles between them. That is enough for logic
and routing:

- A slice shares its clock, CE and LSR selection between its two flip-flops, and a tile's LUT and slice settings
  serve only that tile, so an upset in them reaches the cells of one tile.
- Routing is built of multiplexers. An upset changes which input one multiplexer output carries, so it moves one
  net onto another wire or cuts it, and it cannot join two nets. A copy that loses or gains one wrong input is
  outvoted.
- With 2 tiles between domains no tile holds cells or local routing of two copies.

The separation holds by construction between any two domains, so it covers every triplicated unit at once,
including those added later, and the check after routing reduces to every copy cell lying in its own domain.

Checkerboard
^^^^^^^^^^^^

The domains are laid out as a checkerboard of few large blocks, sized so that each copy of a big unit (the packer,
the context allocator of each link and the tag tracker) fits in one block:

- Block columns lie on whole column ranges of the six clock taps, read from ``globals.json`` of the LFE5U-85F in the
  Trellis database (X0-21, X22-43, X44-67, X68-86, X87-104, X105-126). A tap drives only its own column range, so
  no tap bit reaches two domains. Neighbouring block columns each give up one column to the 2-column gap between
  them.
- There are 4 block columns and 3 block rows, with 2 gap rows between block rows. Rows without slices (the block
  RAM and DSP rows Y10, Y22, Y34, Y46, Y58, Y70 and Y82) are not counted as logic rows, so a block may span them.
- Block (*b*, *c*), row *b* and column *c* counted from 0 at the top left, belongs to domain (*b* + *c*) mod 3.
  Neighbouring blocks belong to different domains, and all three domains meet across the gaps at every block
  corner.
- Copy *k* of a big unit, with the carry cells, LUT RAM write ports and DI partners that must share a slice or
  chain with its cells, is held to one block of domain *k*, its own nextpnr region. The three copies of a big unit
  take three blocks round one block corner: the two diagonal blocks and one of the anti-diagonal pair, which share
  a domain. The fourth block of each corner holds a copy of a neighbouring unit, so the corners interlock and the
  4 units fill the 12 blocks.
- Copy *k* of every other triplicated unit (link managers, receive state machines, freed counts, register port)
  and the cells that must share a slice with it may use any block of domain *k*. The shared logic of every unit
  (voters, RAMs, coders, crossing FIFOs) and every other cell may use blocks and gaps alike. Block RAMs, DSPs and
  I/O hold no copy cell, and ``flow/domains.py`` fails if one does.

``flow/domains.py`` chooses the column grouping, the row split and the corner of each unit from the copy sizes
measured on the packed netlist, by an exhaustive search: every grouping of the six tap ranges into 4 block
columns, every split of the 81 logic rows left after the gaps into 3 block rows of at least 15, and every
assignment of the units to corners. Only the corners (1, 1), (1, 3), (2, 1) and (2, 3) tile a 3 by 4 grid this
way, so the search tries 24 assignments per grid. Units that exchange a transfer every cycle (both allocators
with the packer, the packer with the tag tracker, whose command builder sits between them) must have corners at
most two blocks apart along either axis, which every assignment of these corners meets. The search keeps the grid
with the lowest worst fill of any copy in its block and bel type, then the smallest summed distance of the talking
units, then the most even rows. ``make domain-fill`` writes the result to the block table (``build/blocks/``) that
the place and route hooks and ``flow/domain_check.py`` read. On the netlist of e82b3af it gives this layout:

.. list-table:: Blocks (nextpnr tile coordinates, inclusive), netlist of e82b3af
   :header-rows: 1
   :widths: 12 18 14 10 20

   * - Block
     - Columns
     - Rows
     - Domain
     - Copy held
   * - 0, 0
     - X2-20
     - Y2-32
     - 0
     - allocator A, 0
   * - 0, 1
     - X23-42
     - Y2-32
     - 1
     - allocator A, 1
   * - 0, 2
     - X45-85
     - Y2-32
     - 2
     - allocator B, 2
   * - 0, 3
     - X88-124
     - Y2-32
     - 0
     - allocator B, 0
   * - 1, 0
     - X2-20
     - Y36-64
     - 1
     - tag tracker, 1
   * - 1, 1
     - X23-42
     - Y36-64
     - 2
     - allocator A, 2
   * - 1, 2
     - X45-85
     - Y36-64
     - 0
     - packer, 0
   * - 1, 3
     - X88-124
     - Y36-64
     - 1
     - allocator B, 1
   * - 2, 0
     - X2-20
     - Y67-93
     - 2
     - tag tracker, 2
   * - 2, 1
     - X23-42
     - Y67-93
     - 0
     - tag tracker, 0
   * - 2, 2
     - X45-85
     - Y67-93
     - 1
     - packer, 1
   * - 2, 3
     - X88-124
     - Y67-93
     - 2
     - packer, 2

The block rows hold 29, 27 and 25 logic rows. Allocator A is at corner (1, 1), whose fourth block (1, 0) holds
tag tracker copy 1. Allocator B is at (1, 3), with packer copy 0 in its fourth block (1, 2). The tag tracker is at
(2, 1), with allocator A copy 2 in (1, 1), and the packer at (2, 3), with allocator B copy 1 in (1, 3). The packer's
corner is one block row from allocator B's and two block columns from allocator A's and the tracker's.

The earlier layout (``KT_DOMAIN_LAYOUT=checker``) used 6 block columns, one per tap range, and block rows of 9
logic rows, 48 small blocks in all. A copy of a big unit then spread over 5 to 10 blocks of its domain that meet
only at corners, so its own next-state paths crossed the blocks of the other two domains, and the routed runs of
that layout missed core_clk and tcam_clk by 16 and 26 MHz at best.

Plain horizontal bands were rejected because they have no point where three domains meet, so the outer pair of
every voted bit would be at least *h* + 5 rows apart.

Block size and fill
^^^^^^^^^^^^^^^^^^^

Every copy of a big unit must fill at most 65% of its block's sites of every slice bel type (``TRELLIS_COMB``,
``TRELLIS_FF``, ``TRELLIS_RAMW``), counted on the packed netlist, where a CCU2C is two ``TRELLIS_COMB`` cells and
a distributed RAM one ``TRELLIS_RAMW`` and four ``TRELLIS_COMB`` cells. Every domain must also hold all its copies
in at most 65% of its sites. ``make domain-fill`` packs the netlist in nextpnr, searches the block table and prints
the fill of each domain and each block, and the pre-place hook of every place and route run checks the same fills
on its own netlist. A copy raised one cell over the limit in its block must fail the block fill check, and
``make domain-fill`` shows it failing.

.. list-table:: Fill of each block by its copy, netlist of e82b3af
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Block
     - Copy
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
   * - 0, 0
     - allocator A, 0
     - 2,801 of 4,408 (63.5%)
     - 878 of 4,408 (19.9%)
     - 0 of 551
   * - 0, 1
     - allocator A, 1
     - 2,801 of 4,640 (60.4%)
     - 878 of 4,640 (18.9%)
     - 0 of 580
   * - 0, 2
     - allocator B, 2
     - 2,815 of 9,512 (29.6%)
     - 878 of 9,512 (9.2%)
     - 0 of 1,189
   * - 0, 3
     - allocator B, 0
     - 2,795 of 8,584 (32.6%)
     - 878 of 8,584 (10.2%)
     - 0 of 1,073
   * - 1, 0
     - tag tracker, 1
     - 2,386 of 4,104 (58.1%)
     - 1,406 of 4,104 (34.3%)
     - 0 of 513
   * - 1, 1
     - allocator A, 2
     - 2,804 of 4,320 (64.9%)
     - 878 of 4,320 (20.3%)
     - 0 of 540
   * - 1, 2
     - packer, 0
     - 3,825 of 8,856 (43.2%)
     - 1,331 of 8,856 (15.0%)
     - 48 of 1,107 (4.3%)
   * - 1, 3
     - allocator B, 1
     - 2,795 of 7,992 (35.0%)
     - 878 of 7,992 (11.0%)
     - 0 of 999
   * - 2, 0
     - tag tracker, 2
     - 2,381 of 3,800 (62.7%)
     - 1,406 of 3,800 (37.0%)
     - 0 of 475
   * - 2, 1
     - tag tracker, 0
     - 2,382 of 4,000 (59.6%)
     - 1,406 of 4,000 (35.1%)
     - 0 of 500
   * - 2, 2
     - packer, 1
     - 3,823 of 8,200 (46.6%)
     - 1,331 of 8,200 (16.2%)
     - 48 of 1,025 (4.7%)
   * - 2, 3
     - packer, 2
     - 3,955 of 7,400 (53.4%)
     - 1,331 of 7,400 (18.0%)
     - 48 of 925 (5.2%)

The domains hold 52.5%, 54.4% and 54.8% of their LUT sites in copies, and the cells of no copy take 35,688 of the
42,797 LUT sites left (83.4%).

The grid has no margin for the allocators. Any grouping of six tap ranges into 4 block columns leaves at least two
columns of one range (16 to 22 tiles wide), whose 6 blocks must take 6 copies. Only allocator A and the tag tracker
fit there: an allocator copy of 2,804 LUT cells needs 27 rows of 20 columns and 29 of 19, a tracker copy 23 and 25,
and with the rows shared across the columns the three block rows need 29 + 27 + 25 = 81 logic rows, exactly what
there is. The worst block is therefore at 64.9%. The allocator synthesized out of context for its timing runs
comes out at 2,835 LUT cells, which fills block (1, 1) to 65.6%, so those runs report the fill check failed. The
restructured copies that hold control rather than data must bring the allocator well under this size before the
priority class adds its tenth.

On the restructured netlist of 6d6975d the search gives columns X2-42, X45-66, X69-103 and X106-124, block rows
Y2-29, Y32-60 and Y63-93, and corners allocator A (1, 1), allocator B (2, 3), packer (2, 1) and tag tracker (1, 3).
Its copies take 2,224 to 2,233 (allocators), 2,565 to 2,587 (packer) and 2,042 to 2,065 (tracker) LUT cells, and
the fullest block is at 51.8%, so the grid now has 13 points to spare for the priority class.

Placement and legalisation
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make pnr`` places with the static placer and one nextpnr region per block of a big unit's copy and per domain.
The placer's solve ignores the regions, but its strict legaliser and its annealing refinement both search round a
place clamped into the bounds of the cell's region. A block region is a rectangle, so the copies of the big units
are legalised into their own blocks and stay there. A domain region spans the whole die, and a small unit's copy
cell displaced deep into a block of another domain would search a small window for a bel of its region without
end, so the three domain regions also hold the first slice (and the LUT RAM write port) of one tile in every 3 by
3 square of the die, an escape lattice. The block regions get no lattice slice outside their block, because the
strict legaliser, searching round the solved place within the whole die, then ran out of attempts.
``flow/domain_legalise.py`` moves the few copy cells that the placer leaves on lattice slices of another region or
in slices of two copies into the nearest slices of their region: whole carry chains and LUT RAMs with their
offsets, single slices by a swap with a slice that may stand where it was, and the cells split from mixed slices
into free bels. A chain keeps only the riders whose region contains its own.

The earlier layout needed more, and its flow stays as ``PNR_METHOD=anneal``. There the static placer left 6,452 to
7,432 LUT and flip-flop pairs of the copies outside their domain, which ``flow/domain_anneal.py`` drew in by an
annealing legalisation of the pairs, weighed by wire length and by the routing demand of 3 by 3 tile bins, before
the legaliser and a refinement of the pairs from a low start (``flow/domain_refine.py``). These anneals take a
region code for every cell: a domain, or a block whose domain is its code modulo 3, so a block site also takes
cells that need only its domain. A stray that finds no site of its region in its window takes the nearest of a
sample of sites of the whole region. On the block layout the anneals are not used, because they ignore timing and
the placer leaves few strays: out of context the tag tracker reached 128.92 MHz with the legaliser alone and
114.23 MHz with the anneal and the refinement after it, seed 1 of the same netlist.

``flow/domain_check.py`` runs on every routed netlist. It fails unless every copy cell lies in its own domain,
every cell of a big unit's copy in its own block of the block table, and no two tiles holding different copies of
one unit have fewer than 2 tiles between them. Its self-test moves one copy cell into the nearest block of another
domain and one cell of a big unit's copy into the nearest other block of the same domain, and fails unless both
are caught.

Voted loops
^^^^^^^^^^^

Every voted loop crosses between domains once per cycle. The pattern guarantees that a bit's three copies can sit
at one block corner, each within 3 tiles of the others in both axes (a 2-tile gap and one tile on each side), so
the budget of a voted loop is its logic, its voter and a route of 3 tiles in X and 3 in Y, and ``make voted-paths``
reports the worst voted path of every unit on a routed run. The placer is free to put a loop's copies farther apart
than the corner, and the routed figure is what counts.

Clock network
^^^^^^^^^^^^^

The clock network is the one exception, because one bit there gates a clock over many tiles. A tap buffer bit
(``TAP_DRIVE`` tile, one per row and tap column) drives one global into the column range on one side of its tap in
one row. A spine buffer bit drives one global into the whole column range of its tap for the rows of one quadrant
half. A quadrant selection bit of the centre multiplexer chooses the source of one global for one quadrant. Two
copies stopped together agree and outvote the third until the configuration is repaired. In the checkerboard no
tap bit reaches two domains, but one spine bit reaches every domain in its strip, and a quadrant selection bit
and the clock's source reach every copy. The next subsection counts these bits for both layouts and gives the
system-level answer.

The per-unit zone table that came before the domains (one rectangle per copy, in ``flow/zones.py``) kept the big
units' copies in separate spine strips, but no layout of it routed on the current netlist. It is kept to repeat
the recorded runs.

Clock network exposure
^^^^^^^^^^^^^^^^^^^^^^

We count, per clock, the configuration bits of the clock network whose single upset stops or misroutes the clock
of two or more copies of one triplicated unit. A global reaches a tile through exactly one tap branch, one spine
and one quadrant selection, so the placement alone decides which of them serve two copies, and the router only
chooses which of the 16 globals carries the clock. ``flow/clock_exposure.py`` reads the reach of every bit from
``globals.json`` and ``tilegrid.json`` of the LFE5U-85F and the bit counts from the tiles' ``bits.db`` in the Trellis
database, and fails on a missing file or a line it cannot parse.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Bit
     - Tile
     - Bits per global
     - Reach
   * - Tap branch enable
     - ``TAP_DRIVE``, one per row and tap column
     - 1
     - The tile's own row, columns ``lx0`` to ``lx1`` (left branch) or ``rx0`` to ``rx1`` (right branch) of its tap
   * - Spine enable
     - ``EBR_SPINE`` at the spine site of ``globals.json``
     - 1
     - Columns ``lx0`` to ``rx1`` of its tap, every row of its quadrant
   * - Quadrant selection
     - ``CMUX_UL_0`` and the other three
     - 6
     - Every tile of its quadrant (``x0`` to ``x1``, ``y0`` to ``y1``)
   * - DCC enable and input selection
     - ``TMID``, ``LMID`` or ``RMID``
     - 1 + 3
     - Every tile on the clock
   * - Source settings
     - PLL tiles, ``CLKDIV`` and ``ECLKSYNC`` settings in ``ECLK_L`` or ``ECLK_R``
     - 167 (PLL_C), 4 (receive divider and edge clock sync)
     - Every tile on the clock

A tap branch and a spine have a single source each, so an upset there can only cut the clock. The quadrant
selection and the DCC input selection are encoded multiplexers, so an upset in any of their bits cuts the clock or
puts another clock onto the global, and we count every bit of a multiplexer in use. An unused branch or spine
enable that is set by an upset drives a wire that no tile selects, so it is not counted. The tile's own clock
multiplexer serves one tile, which never holds two copies.

We count two layouts:

- Domains. With block columns on the tap ranges every tap branch lies in one block, so no tap bit reaches two
  domains. No routed domain layout exists yet, so copy *k* is taken to use every domain *k* logic tile within 10
  tiles (one block period) of a cell of its unit in an unzoned static placement. Two placements of the RTL of
  7de3ef5 give the figures a and b below. On a run whose copies lie in their domains, ``make clock-exposure
  RUN=dir`` also counts the placed cells themselves.
- Zone table. Each copy fills its rectangle of ``flow/zones.py``.

.. list-table:: Clock network bits that stop two copies (domain footprints from two unzoned placements, a / b)
   :header-rows: 1
   :widths: 16 14 10 10 10 10 10 10 10

   * - Clock
     - Layout
     - Units with copies
     - Tap
     - Spine
     - Quadrant
     - DCC
     - Source
     - Total
   * - ``core_clk``
     - Domains
     - 8
     - 0
     - 12
     - 24
     - 4
     - 167
     - 207
   * - ``core_clk``
     - Zone table
     - 8
     - 0
     - 3
     - 18
     - 4
     - 167
     - 192
   * - ``tcam_clk``
     - Domains
     - 1
     - 0
     - 8 / 7
     - 18
     - 4
     - 167
     - 197 / 196
   * - ``tcam_clk``
     - Zone table
     - 1
     - 0
     - 0
     - 6
     - 4
     - 167
     - 177
   * - ``rx_a_clk``
     - Domains
     - 1
     - 0
     - 5
     - 12
     - 4
     - 4
     - 25
   * - ``rx_a_clk``
     - Zone table
     - 1
     - 0
     - 1
     - 6
     - 4
     - 4
     - 15
   * - ``rx_b_clk``
     - Domains
     - 1
     - 0
     - 4 / 3
     - 12 / 6
     - 4
     - 4
     - 24 / 17
   * - ``rx_b_clk``
     - Zone table
     - 1
     - 6
     - 1
     - 6
     - 4
     - 4
     - 21
   * - All clocks
     - Domains
     - 11
     - 0
     - 29 / 27
     - 66 / 60
     - 16
     - 175
     - 286 / 278
   * - All clocks
     - Zone table
     - 11
     - 6
     - 5
     - 36
     - 16
     - 175
     - 238

``tcam_fwd_clk``, ``tcam_cap_clk`` and both transmit clocks clock no copy, so none of their own bits counts.
They share PLL_C and PLL_L or PLL_R with the clocks above, and the totals count the 167 settings of PLL_C once.
The six tap bits of the zone table belong to receiver state machine B, whose copies 0 and 2 both reach X114 to X115
in rows 78 to 84, on the right branch of tap C114.

The domains remove the tap bits and keep the rest, because a spine strip and a quadrant hold blocks of all three
domains. Most of the count is the PLL's own settings, which every layout shares. What we could not derive from the
database:

- Wire spans. ``globals.json`` gives the tap column ranges, the spine sites and the quadrant extents, but no span of
  a branch or spine wire. We take a branch to serve the row of its ``TAP_DRIVE`` tile and a spine to serve the rows
  of its quadrant, as the tile names imply. The I/O rows at the top and bottom edge have no tap tile, and nextpnr
  clocks them from the branch of the next row inwards. On a routed netlist the script fails unless every global
  uses exactly the tap branches and spines that this gives for its clock sinks. That confirms the model against
  the nextpnr routing that ``ecppack`` turns into bits, not against the silicon. It was seen on a small routed case
  of three copies with output registers in both edge rows, and has not yet run on a routed layout of the device.
- Which PLL settings matter. All 167 settings of the PLL_C tiles (``PLL0_UL``, ``PLL1_UL``) are counted, including
  manufacturing test bits and the dividers of other outputs, whose effect the database does not give. The PLL's
  tiles are found as those next to its site that hold PLL divider settings, since the database has no table from
  site to tile.
- Constant inputs. The PLL's reset and standby inputs and the divider's and edge clock sync's control inputs are
  tied off through CIB multiplexers (``CIB_PLL*``, ``ECLK_*``). An upset there can stop a clock, but the database
  does not say which CIB input feeds which pin, so these bits are not counted. Neither are the receive clock pin's
  own I/O settings and the edge clock routing from the pin.

``make clock-exposure-selftest`` checks a two-copy case against its known count, routes a small three-copy case and
checks its reach, and fails on unplaced copies, no copies, a missing database, a damaged ``bits.db`` line and a
copy cell moved after routing.

These bits are configuration memory. An upset in them is found by the device's configuration error detection
(see below) and is repaired by reconfiguring the device. The voters of a unit with two stopped copies follow those
copies, so the device's results cannot be trusted from the upset until the reconfiguration ends, at most two
detection passes (487 ms, assumed) plus the processor's reaction and the configuration time.

Configuration error detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level instantiates the ECP5 soft error detection block (``SEDGA``, instance ``u_sed``). It reads the
configuration memory back in the background, computes its CRC and compares it with the CRC stored at
configuration. ``SEDENABLE`` and ``SEDSTART`` are tied high and ``CHECKALWAYS`` is enabled, so one pass follows
another from the end of configuration on. ``SEDFRCERR`` is tied low. ``SEDERR``, ``SEDDONE`` and ``SEDINPROG``
change on the block's own clock and each goes through a ``sync_2ff`` into ``core_clk``. The synchronized error
sets ``ALARM`` bit 3 in every cycle that it is high, and ``CONFIG_CHECK`` (0x000E) shows the three outputs, with
the rising edges of ``SEDDONE`` counted as completed passes. ``SEDCLKOUT`` is left open, because nextpnr has no
wire for it. The block checks configuration memory only: block RAM contents and LUT RAM are outside its CRC, and
they have SECDED and scrubbing of their own.

The detection period is the time for one pass over the configuration memory:

- The LFE5U-85F has 13,294 configuration frames of 1,136 bits, 15,101,984 bits in all (Trellis database, device
  table; ``ecpunpack -v`` reads the same 13,294 frames from a bitstream of the device).
- The block's clock is set by ``SED_CLK_FREQ``. The configuration fuses offer 2.4, 4.8, 9.7, 19.4, 38.8 and
  62.0 MHz (Trellis database, ``SED.CLK_FREQ`` of tile ``EFB2_PICB0``), and we set the fastest, 62.0 MHz.
- We assume that the block reads one bit per clock. The ECP5 document that gives the read width and the
  highest permitted SED clock (the ECP5 and ECP5-5G sysCONFIG usage guide and its soft error detection
  section) could not be read here, so both figures are assumed until checked against it.

One pass then takes 15,101,984 / 62.0 MHz = 243.6 ms. An upset just behind the read point is found at the end of
the next pass, so the worst detection time is two passes, 487 ms (assumed). At the slowest setting, 2.4 MHz, a
pass would take 6.29 s.

With the tools of this flow the block does not yet run in a bitstream. nextpnr 0.11.1 packs and places it (bel
``X4/Y94/SEDGA``) and routes its outputs, but its bitstream writer stops at the cell (``unsupported cell type``),
and ``ecppack`` writes no SED CRC into the bitstream, so there is nothing to compare against. ``make pnr``
therefore writes no text configuration and ``make bit`` stops with that reason. A processor can tell a
bitstream without the check from one with it by ``CONFIG_CHECK``: its pass count stays at zero.

The simulation model (``sim/ecp5/SEDGA.sv``) runs a pass of 1,024 block clocks (16.5 us at 62.0 MHz, or
``+sed_pass_clocks``), fails every pass that starts after its ``upset`` flag is set, and fails one pass after
``force_error`` is set, as ``SEDFRCERR`` does. The top-level test ``config_check`` checks that ``ALARM`` bit 3 is
clear after reset, is set within two model passes of a forced error, stays set after the next clean pass until it
is written 1, and is set again after a clear while an upset stays.

RAMs and scrubbing
~~~~~~~~~~~~~~~~~~

Every RAM is an ``ecc_ram``: SECDED (Hamming with an overall parity bit), one write port and one read port, so a
block RAM is used as a simple dual-port memory and a deep RAM takes half the EBRs that a true dual-port one would.
The scrubber reads through the read port, one word every ``SCRUB_INTERVAL`` + 1 cycles of the read clock, in a cycle
with no user read. The interval reaches the read clock through a ``cdc_static``. The scrub period is depth x
(interval + 1) x read clock period, stretched by any wait for a free read cycle.

- A corrected word is written back through the write port only where both ports share a clock, and only if no
  user write reached that word between the scrub read and the write-back.
- The key store and the descriptor RAM are written on ``core_clk`` and read on ``tcam_clk``, so they have no
  write-back (``SCRUB_WRITEBACK`` = 0). Their words live under 1.1 us, from admission to the key read for the
  command, and every user read corrects its word. The scrubber still reads and counts, so an upset in a stale word
  is seen.
- The tag map and the response buffer have no write-back either, although both ports share ``tcam_clk``. Every
  word that is used was written by the same request a few microseconds earlier (the tag map entry at issue, the
  response buffer row by the lane's own beat or timeout), and a write-back would put the decoder and a second
  encoder in one cycle behind the RAM. Their scrubbers read and count.
- The read latency is 2 cycles, or 3 where a register follows the block RAM (``READ_LATENCY`` = 3), because
  there the RAM's clock-to-output time, the output multiplexer of a deep RAM and the decoder do not fit in one
  cycle.
- The tag map and its name words also register the arbitrated read enable and address ahead of the block RAM
  (``READ_LATENCY`` = 4). The tracker's read enable and the scrub arbitration would otherwise drive the clock
  enable of block RAMs placed away from the tracker.
- The response buffer banks take their write enable, address and encoded word from registers
  (``WRITE_REGISTER`` = 1), so a write lands a cycle after it is presented. A RAM with this option must have no
  write-back, because the cancel window does not cover the extra cycle, and the RTL refuses the combination.
- Each RAM counts corrected and uncorrectable words found by the scrubber and by user reads. The events are
  registered, cross to the write clock as Gray counts, and the 16-bit saturating counters live there. A scrub
  write-back is decided a cycle after the decoder, and a user write to the word between the scrub read and the
  write-back cancels it.
- The decoder corrects on the syndrome alone, so a double error may change one data bit of a word that it flags
  uncorrectable. Every user of such a word acts on the flag, not on the data.
- Each stage of the scrub write-back, from the scrub read to the RAM write, carries a check bit, the parity of its
  valid bit and the address that was read. The corrected data is held twice, the twin inverted, and the user write
  history that cancels a write-back carries its own parity. A failed check drops the write-back and counts it as
  corrected, and the word keeps its single error until the next scrub pass. An upset in the held codeword writes
  the right word with one error, which the next read corrects.

The TCAM unit's small FIFOs keep their entries in LUT RAM: the release skid FIFOs (16 x 9), the completion queues
(64 x 23, a completion with its parity bit) and the emitter stages (4 x 164). Skid and queue entries carry SECDED. Their pointers and output register
are held in three separate cells, each loaded from the vote every cycle, so an upset in one copy is outvoted at once
and gone after the next edge. The head is read into a codeword register and decoded into the voted output register,
two cycles after the write. An uncorrectable entry is dropped inside the FIFO, so no reader sees it. A completion
queue checks each completion's parity in the same place and drops a bad one the same way, which keeps the parity
tree off its pointer updates, and the splitter counts it from a register. The grant for the next slot can
then find the queue empty, and that slot goes unused. The emitter
stages have no SECDED and no output register, because their packets carry the CRC-16 that the processor checks, but
their pointers are voted. These LUT RAMs have no scrubber: an entry lives for a bounded time, from the write to its
read. The release skids and completion queues count corrected and uncorrectable entries together in one
``RAM_ERRORS`` register (RAM 24 in the table below).

The command builder starts a frame only while both release skids hold at most five entries. The flag is registered
at each skid and again in the builder, so a start may meet six releases of earlier frames not yet counted and its
own four, and eleven free entries of sixteen cover them.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 9 10 13 20

   * - RAM
     - Words x bits
     - Write / read clock
     - Read latency
     - Write-back
     - Period at 64
     - Largest interval for 10 ms
   * - Context table, per link
     - 4,096 x 7
     - core / core
     - 3
     - yes
     - 3.55 ms
     - 182
   * - Profile table, per link
     - 16 x 36
     - core / core
     - 3
     - yes
     - 14 us
     - large
   * - Key store, per link
     - 2,048 x 88
     - core / tcam
     - 2
     - no
     - 1.33 ms
     - 487
   * - Descriptor RAM, per link
     - 512 x 59
     - core / tcam
     - 2
     - no
     - 0.33 ms
     - 1,952
   * - Descriptor naming codeword, per link
     - 512 x 27
     - core / tcam
     - 2
     - no
     - 0.33 ms
     - 1,952
   * - Descriptor flush view, per link
     - 512 x 21
     - core / core
     - 3
     - yes
     - 0.44 ms
     - 1,463
   * - Slot free list, per link
     - 512 x 14
     - core / core
     - 3
     - yes
     - 0.44 ms
     - 1,463
   * - Slot state table, per link
     - 512 x 6
     - core / core
     - 3
     - yes
     - 0.44 ms
     - 1,463
   * - Tag map
     - 512 x 84
     - tcam / tcam
     - 4
     - no
     - 0.33 ms
     - 1,952
   * - Tag map name words
     - 512 x 30
     - tcam / tcam
     - 4
     - no
     - 0.33 ms
     - 1,952
   * - Response buffer, per bank
     - 8,192 x 36
     - tcam / tcam
     - 3
     - no
     - 5.32 ms
     - 121
   * - Result store, per link
     - 2,048 x 27
     - tcam / tcam
     - 3
     - no
     - 1.33 ms
     - 487

Each scrub read takes the interval plus one cycle. The default interval of 64 visits every word within 5.33 ms
(measured for all 22 scrubbers by the ``scrub_period`` test). ``SCRUB_INTERVAL`` above 121 would break the 10 ms
period of the response buffer, so the register port clamps a larger value to 121. The value 0 turns the scrubbers
off and is meant for tests only.

The crossing FIFOs (packet, result, descriptor, immediate result, release and retire FIFOs) carry SECDED on every
word but have no scrubber. A word that will be used is read, and so checked and corrected, within its time in the
FIFO, which is bounded well below 10 ms (the packet FIFO drains in under 7 us). Words left behind by a flush are
rewritten before they are read again. The requirement asks for a scrubber on every RAM, and these FIFOs meet it
only in this sense: no word that is used waits longer than the scrub period.

Every FIFO with SECDED counts its errors on the register port like a RAM. An ``async_fifo`` counts a word a cycle
after it enters its output register, from flags registered with the word, one corrected event for a single error
and one uncorrectable event for a word that its decoder flags. A ``tcam_small_fifo`` counts a word as it leaves
the codeword register (or the head, without an output register), and an uncorrectable word there is the one it
drops. Each group below has one 16-bit saturating
counter of each kind in the clock domain that reads it, and reaches the register port as the RAM number shown.
Counts from ``tcam_clk`` cross in the snapshot of the TCAM counters, and counts from a transmit clock as Gray counts.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - RAM number
     - FIFOs
     - Counted on
   * - 7, 15
     - Packet FIFO, retire FIFO and release FIFO of link A, B
     - ``core_clk``
   * - 21
     - Descriptor FIFO (both parts) and the immediate result FIFOs of both links
     - ``tcam_clk``
   * - 22, 23
     - Result crossing FIFO of link A, B
     - ``tx_a_clk``, ``tx_b_clk``
   * - 24
     - Release skid FIFOs and completion queues of both links
     - ``tcam_clk``

A retire or release word carries its number twice under separate codes inside the FIFO word, so a word that the
FIFO's own code finds uncorrectable is counted here and usually still used (see uncorrectable errors).

Uncorrectable errors
~~~~~~~~~~~~~~~~~~~~

An uncorrectable word in a RAM or FIFO with a RAM number is counted against that number and sets ``ALARM`` bit 0.
An uncorrectable word of the result store or the result crossing FIFO taken by the transmitter is also counted in
the link's ``INTEGRITY`` register, and one in the packet FIFO in a count of the allocator that the register map does
not show.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Where
     - Effect
   * - Key store word
     - The lane is sent, and its lane status is ECC_ERROR.
   * - Response buffer word
     - The segment's lane status is ECC_ERROR.
   * - Context table word
     - The request is refused with DUPLICATE and nothing is written, so a bad word never admits a request. A
       later release of the context rewrites the word, or else the sweep marks it and releases it a pass later.
   * - Descriptor word
     - The context, generation, epoch, segment count, pair flags and type are kept twice, in the full word and in
       a naming codeword of their own, so an uncorrectable full word still names the request. A search lane,
       already announced in beat 0, is sent and answered ECC_ERROR, and a table write is completed ECC_ERROR
       without being sent, so no uncorrectable data or mask reaches the TCAM. The request completes and frees its
       context. Only when both codewords of a slot are uncorrectable is the lane left without a tag map entry
       (counted in the builder's lane drop count), and that request gets no result. Its context stays busy until
       the sweep releases it with RELEASED.
   * - Tag map entry
     - The lane completes at once with ECC_ERROR status from its name word, so the request gets its result and its
       context is retired. The lane's beat, if it comes, is discarded as late. An uncorrectable name word alone
       changes nothing. When both words of one lane are uncorrectable the lane is dropped and counted in
       ``RSP_DISCARDS`` bits 31:16, and the request keeps its context busy until the sweep releases it.
   * - Packet FIFO word
     - The request is answered BAD_REQUEST and takes no slot. If the bad word is the header, the answer can name
       the wrong context. An uncorrectable link control word is ignored, and the next one makes up for it.
   * - Result store or result FIFO word
     - The word is sent as read and counted, and the processor's CRC-16 check rejects the packet.
   * - Retire or release word
     - The context or slot number is carried twice in the FIFO word, each copy under its own SECDED code. When the
       FIFO's code finds the word uncorrectable, the copy that decodes is used (a clean copy before a corrected
       one) and the word is counted as a FIFO error. Only a word with both copies uncorrectable is dropped and
       counted as lost. A lost retire leaves its context busy and a lost release leaves its slot allocated until
       the sweep releases them. The credit of a lost release returns with the sweep's release of the slot.
   * - Profile word
     - Requests on that profile get BAD_REQUEST until the entry is rewritten.

Unprotected registers
~~~~~~~~~~~~~~~~~~~~~

A register may stay single only if an upset in it changes at most the one item passing through, which a check
downstream catches or which reaches the processor as one wrong or timed-out result. The registers below hold one
item for a bounded time. Every pointer, count, grant and valid flag that outlives its item is a voted register, and
the few registers that correct themselves are listed after this table with their recovery bound.

The words of the receive path have no check of their own between the receiver's CRC and the parser. A wrong
header word, or the tail of a split packet, can therefore parse as link control, and its ``sent_count`` then moves
the link's freed count by a wrong amount, which later link control packets do not repair. These rows do not yet
meet the rule above.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Registers
     - Exposure
     - Effect of an upset
   * - Receiver deserializer, CRC and packet assembly
     - 13 words, 104 ns
     - CRC fails, the packet is dropped and recovered by link control
   * - Receiver commit register and write queue entries, behind the CRC check
     - 2 to 17 rx cycles, longer while the packet FIFO is full
     - One word of one packet is wrong (the packet FIFO encodes what it is given). A flipped commit or discard
       flag splits or drops one packet, and the tail of a split packet is parsed as a packet of its own.
   * - Packet FIFO freeze synchronizer and discard flag of the receiver
     - one rx cycle, reloaded every cycle
     - The words of the packet being written so far are dropped, and its tail is published and parsed as a
       packet of its own. A flipped freeze stage also drops the entries committed but not yet sent, at most the
       rest of one packet, whose head is then parsed with the next packet.
   * - Receive stage entries of each allocator (``fifo_stage`` held words, not its count)
     - until the allocator takes the word
     - One packet word is wrong
   * - Parser gearbox and key store write data
     - under 10 core cycles
     - One key or field of one request is wrong (the key store encodes what it is given)
   * - FIFO data registers: the encoded word and RAM output of every ``async_fifo``, the codeword register of a
       ``tcam_small_fifo``
     - one or two cycles
     - None, the word's SECDED code corrects it
   * - FIFO output registers (``rdata`` and ``rerr`` of every ``async_fifo``)
     - until the word is read
     - One word of one item is wrong: a packet word, a descriptor, an immediate result or a result word. A retire
       or release word carries its number twice under its own codes, and a single upset there is corrected.
   * - Command builder read addresses, beats and the I/O output registers
     - 7 to 13 tcam cycles
     - ``tcam_par`` mismatch at the TCAM, or one wrong key
   * - Command builder current command (``cur``), with its lane databases, read decode, bad flag, and the open
       request's lane and the last lanes found as it was loaded
     - until its frame starts, longer while ``CONTROL.tcam_reset`` holds the frames
     - One command is read or sent wrong. A flipped slot or link field reads another slot's key and descriptor, and
       on a request's last lane releases that slot, which may still be in use. A flipped open-request flag or
       slot can make the loss marks follow another request. This row does not meet the rule above.
   * - Response input registers and the tag tracker's data path
     - 2 to 4 tcam cycles
     - Parity check discards the beat, the lane times out
   * - Response buffer write stage (bank select, row and parity partial sums; its codeword is SECDED coded and
       corrected on the read) and the write enable and address in each bank, behind the parity check
     - two tcam cycles
     - The lane's word is lost and reads as TIMEOUT by its generation, or it lands in another row, where it
       can change one segment of another request's result.
   * - Retired context number ahead of the retire FIFO encoders
     - one tcam cycle
     - A wrong context is retired. The right context stays busy until the sweep releases it, and a busy context may
       be freed early, so its next request can be admitted while its result is still pending.
   * - Splitter read and lane status pipeline, packet assembly, emitter and transmit serializer
     - under 16 tcam or tx cycles
     - CRC-16 fails at the processor, which times the context out
   * - Receive state code of each link, registered before its synchronizer to the core domain
     - one rx cycle, reloaded every cycle
     - The core sees a wrong link state for one cycle, which its own voted copies outlast
   * - Reset synchronizers of the domains that are not triplicated (``core_clk``, ``tcam_clk``, each receiver and
       transmitter)
     - one to three cycles
     - That domain resets alone. For the transmitter's own reset the tcam side sees no reset and writes no mark,
       so the link's results are dropped until the next transmitter reset. This row does not meet the rule above.
   * - Event counters and their Gray count synchronizers (RAM and FIFO error counts, link and TCAM counters, voter
       mismatch counts)
     - permanent
     - A count is off by up to 15 events, and an uncorrectable or mismatch count that changes to a value other
       than zero sets ``ALARM``. No request, context, slot or credit depends on a counter.
   * - Configuration check synchronizer and pass count (``u_sed_sync``, ``sed_passes``)
     - two core cycles, pass count permanent
     - An upset in the error bit sets ``ALARM`` bit 3 falsely, which the processor answers by reconfiguring. The
       pass count is off by the upset.

.. list-table:: Self-correcting registers
   :header-rows: 1
   :widths: 34 22 44

   * - Registers
     - Recovery bound
     - Effect meanwhile
   * - ``cdc_static`` held sample and output (TCAM configuration, ``SCRUB_INTERVAL`` on ``tcam_clk``, receiver
       state for ``LINK_STATUS``)
     - two destination cycles
     - The output is loaded only from two equal samples, so an upset in a synchronizer stage never reaches it.
       An upset in the held sample or the output shows a wrong value for at most two cycles: a lane can time out
       early, issue can pause, or a scrub read comes early or late.
   * - ``cdc_snapshot`` held bus, output and handshake toggles (TCAM counters into the core domain)
     - the next handshake, under 100 ns
     - A counter reads wrong once, and ``ALARM`` may be set. A toggle upset starts one handshake early, which the
       protocol absorbs.

Request lifecycle
-----------------

A context is idle, pending (keys stored, nothing issued), in flight (some lanes issued) or done (result sent and
context retired). A request reaches the context allocator once its packet has passed the CRC and length checks in
the receiver and crossed the packet FIFO.

Context table pipeline
~~~~~~~~~~~~~~~~~~~~~~

The context table is read, corrected, updated and written back over five core cycles: read (RD), block RAM
output register (RAM), SECDED (COR), decide (DEC) and write back (WB). The pipeline never stalls inside.
Retirements, including the local releases of a refused or flushed request, and the visits of the sweep (see below)
enter it with priority over the parser, and nothing else writes the table. At DEC each operation compares its context with the write now in WB and the
three writes before it, and takes the youngest match. These four are exactly the writes its own read may have
missed, since a read issued in cycle *t* can miss writes in cycles *t* to *t*\ +3. The compare against the write in
WB is made a cycle early, in COR, against the operation ahead. The profile lookup issued at RD also returns at
DEC. An admission writes ``{busy, gen+1, 0}``, a release writes
``{idle, gen, 0}``, and a refused admission writes nothing. The last bit is the sweep's age mark. A scrub write-back is cancelled by any write to its word between
the scrub read and the write-back.

The context table pipeline model checks this rule (see protocol models below).

Sweep of stranded contexts and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context or key store slot is stranded when the request that holds it can no longer end, so nothing would ever
release it. Each allocator runs a sweep that finds such entries and releases them. We cannot tell a stranded
context from a busy one by its busy flag and generation alone, because at the reference load a context is reused
about ten times per pass and a 1-bit generation repeats. Each entry therefore carries an age mark.

- The context table word is ``{busy, gen, age}``. Admission writes ``{busy, gen+1, 0}`` and every release writes
  ``{idle, gen, 0}``.
- Each link has a slot state table of 512 words ``{allocated, age}`` (SECDED, 512 x 6, core clock on both ports,
  scrubbed with write-back), kept beside the free list. A slot is written ``{allocated, 0}`` in the cycle after
  the packer grants its request, and ``{free, 0}`` when it is pushed onto the free list. A slot that is claimed by
  the parser but refused never becomes allocated.
- A sweep visit marks an entry that it finds busy or allocated, and releases an entry that it finds still marked.

The sweep takes a step every ``SCRUB_INTERVAL`` + 1 core cycles, the context table's scrub cadence. Step *k*
visits context *k* and, when *k* mod 8 is 7, slot *k* / 8. A pass of 4,096 steps visits every context and every
slot once, in 3.55 ms at the default interval of 64. A step starts only when the previous one has ended, which
takes 7 cycles when its slot write and its RELEASED result find the port and the FIFO free at once. The pass is
therefore longer only at intervals below 6, or while the slot write port or the immediate result FIFO is busy.
``SCRUB_INTERVAL`` = 0 stops the sweep with the scrubbers.

.. list-table:: Sweep visit
   :header-rows: 1
   :widths: 36 64

   * - Word found
     - Action
   * - Context idle
     - None
   * - Context busy, age clear
     - Write ``{busy, gen, 1}``
   * - Context busy, age set
     - Write ``{idle, gen, 0}`` and send RELEASED for the context
   * - Context word uncorrectable
     - Write ``{busy, 0, 1}`` and count it as a context word error, so the context is released a pass later
       unless a retirement rewrites it first
   * - Slot free
     - None
   * - Slot allocated, age clear
     - Write ``{allocated, 1}``
   * - Slot allocated, age set
     - Push the slot onto the free list, write ``{free, 0}`` and return its credit
   * - Slot word uncorrectable
     - None. The next admission or release of the slot rewrites the word.

A context visit is an operation of the context table pipeline. It enters RD ahead of every other operation except
the undo of a refused head, decides at DEC on the word that the bypass gives it, and its write passes WB and the
write history like any other. A visit and an admission, retirement or flush release of the same context are thus
ordered by the cycle in which they reach DEC, and each sees the others' writes. A slot visit reads the slot state
table (read latency 3) and then asks the free list push port, which takes one slot write per cycle in this order:
the admission's allocated write or the push of a refused head's slot (never both in one cycle), the sweep's write,
a flush push, a release push. A slot visit is dropped for the pass if any other writer of its slot waits for the
port or uses it between the visit's read and its own write, since the slot was then in use.

The sweep never releases a live entry:

- A live request ends within 3 us of admission outside the TCAM plus ``TCAM_TIMEOUT``, at most 720 tcam cycles
  (7.2 us), so within 10.2 us. Its slot returns earlier, at the key read of its marked lane.
- An entry is released only when the visit that marked it is followed a whole pass later by a visit that finds the
  mark, with no admission or allocation of that entry between them. A pass is at least
  4,096 x (``SCRUB_INTERVAL`` + 1) core cycles, 109 us at the smallest interval of 1 and 3.55 ms at the default,
  against the 10.2 us of a live request.

A stranded entry is released within two passes:

- The first visit after the entry is stranded marks it (unless an earlier visit already has), within one pass, and
  the next visit releases it.
- At the default interval the bound is 2 x 4,096 x 65 x 13.33 ns = 7.10 ms, plus the 3 us result path for the
  RELEASED result. At the largest interval of 121 a pass is 6.66 ms and the bound 13.33 ms.

The RELEASED result (status 6) has no fields and goes out as a search result (type 0) with ``nseg_minus1`` = 0,
because the context table does not hold the request's type or shape. It passes the immediate result FIFO ahead of
refusals and flush results and carries no credit. A stranded request's slot returns its own credit, either on its
normal release or through the sweep. A release word that is lost therefore returns no credit at once. The credit
follows when the sweep frees the slot, so the freed count never runs ahead of the slots actually free.

.. list-table:: Stranding cases and their recovery
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Stranded
     - Released by the sweep
   * - Retire word with both copies uncorrectable
     - Context (result already sent)
     - Context, RELEASED sent
   * - Release word with both copies uncorrectable, or a release skid entry with a double error
     - Slot
     - Slot and its credit
   * - Descriptor or tag map lane with both codewords uncorrectable, or a completion queue entry with a double
       error
     - Context (no result sent)
     - Context, RELEASED sent
   * - Retired context number upset ahead of the retire FIFO encoders
     - The right context (result already sent)
     - Context, RELEASED sent
   * - Context word uncorrectable with no request on it
     - Context (DUPLICATE for every request)
     - Context, RELEASED sent after one more pass

Two cases stay outside the sweep. A free list word found uncorrectable loses its slot, whose state reads free, until
the device reset. The context that a wrong retire frees early stays free, and its own retirement later finds it
idle.

A context released by the sweep can meet a late result or retirement of the request that held it only if that
request outlived a pass, which the bound above excludes. If it happens anyway, the first of the two to reach DEC
wins. A retirement that finds the context idle writes it idle again and changes nothing else, and a visit that
finds it idle does nothing. The processor may then see both the request's result and RELEASED for one request, in
either order.

The sweep's pointer, timer, pending RELEASED result and slot check are part of the allocator state, held in each of
the three copies and voted every cycle. The age marks and allocated flags live in SECDED RAMs with scrub
write-back, like the rest of the context table.

Admission
~~~~~~~~~

Admission counts quarter slots. The allocator asks the packer for admission with the request's charge (a lane per
key and one more per 160-bit pair, 1 to 6) or a write flag, and the packer answers one request per cycle with grant
or refusal. The charge of the pending set is the sum of its requests' charges (ten per table write), each counted
until the request's last command leaves the packer, plus four per command between the packer and the pins (at
most 6), counted until the command's beat 0 leaves them. A request is admitted if the charge with it included is
at most 4 x ``ADMIT_LIMIT``. A request is also refused while the packer holds 16 requests. With the priority class
built in, normal requests have a lower limit and two entries fewer (see priority searches below).

A refused request is not answered yet. It stays at the head of its link's admission queue, not admitted, and asks
again as soon as its previous answer is in, until it is granted or its link's wait budget is spent. Only then does
it get BUSY. The budget is ``ADMIT_WAIT`` = 24 core cycles (320 ns, ``core_pkg``) and is spent in every cycle in
which the head waits. It is filled again only in a cycle in which the link has nothing between its packet FIFO and
the packer (FIFO stage, parser, context pipeline and admission queue all empty), so the waits of one busy period of
a link add up to at most 24 cycles. The requests behind a waiting head stay in the admission queue, the context
pipeline and the packet FIFO.

- Nothing behind a waiting head asks, so its repeated requests are the only ones of its link and the answers keep
  their order.
- A refused head that may not wait gets BUSY, and the entry behind it asks in the same cycle.
- A head refused while the entry behind it had already asked waits for that answer before it asks again. If that
  entry was admitted, the head gets BUSY at once, because the requests of a link enter the packer in the order of
  their admission.
- An entry refused while it stood behind the head becomes a waiting head as soon as the head leaves. It spends the
  link's budget from that cycle and asks again like any refused head.
- An answer with bad parity is final, and that request gets BUSY without waiting.
- The link manager's flush empties the budget, so a head that waits when its link is lost gets BUSY with its next
  answer.

The budget and the entries' wait flags are part of the allocator state, which is triplicated and voted. A budget
changed in all copies could only lengthen or shorten the waits of one busy period, since the next refill sets it.

The thresholds are registered a cycle ahead and count the command that the current cycle's apply issues. In the
apply cycle a request is checked against its threshold plus the round's freed charge less four quarter slots per
issued command, and an admission in that cycle adds its charge less the freed charge. The packer answers one
request every cycle, except, with the priority class, in a cycle in which it offers a priority flush report. A
request of a link with nothing latched in the packer is answered from the packer's input register, a cycle
earlier than a latched one, against the limit less the uncredited commands, the round's slack and the charge. In
the same cycle the packer also refuses the other link's request when it is bad, over its threshold or finds the
buffer full, because that refusal would follow whatever the first answer and changes no count. The next
threshold is formed for each request that the link can hold next, and the answer only chooses among them, and the
room under the limit is compared with every possible need before the input vote picks one, so neither adder
follows the answer.

The packer may have at most six commands between itself and the pins. Its credit returns when beat 0 leaves the
pins, through a 3-bit Gray count that each packer copy synchronizes. With the loop from issue to beat 0 and back,
four credits would give 4.6% BUSY results at the reference load in the packer model, five 0.44% and six 0.22%.

The charge rests on the packer's issue rule. Keys are taken in order while they fit, and a command closes early
only on a key that does not fit. With keys one or two lanes wide, a closed command leaves at most one lane empty,
and only when the key that did not fit is a pair with three lanes taken. The search commands that carry a set of
keys therefore number at most (lanes + pairs) / 4, rounded up, so a single costs a quarter slot and a pair three
quarters. The exceptions are a write, which takes a command alone, and the command just before a write, which may
leave without the younger keys of the write's link. A write also leaves two tcam cycles later than a search would,
because it is sent only after its four key words were read and checked. A write with the short command before it
thus takes at most 60 + 80 = 140 ns of the port, and it is charged two and a half slots (150 ns). Alternating
one-lane searches and writes on one link therefore stay within the bound below.

Packer
~~~~~~

The packer keeps a buffer of up to 16 admitted requests in arrival order, link A first when both arrive in one
cycle. A decision round takes four core cycles (18.75 M rounds/s against at most 16.67 M commands/s). Each round it
looks at four entries from the oldest with work left, takes keys oldest first while the free
lanes can hold them (a pair needs a free aligned pair), and assigns lanes after selection (pairs first, lanes 0 and
1 and then 2 and 3, singles in the remaining lanes in age order). It issues the command when a credit is free and
one of these holds:

- four lanes are taken,
- a pending key could not be taken for lack of room, or more than four entries wait,
- the oldest entry has waited ``HOLD_LIMIT`` core cycles.

So a partly filled command waits only when nothing else is pending, which keeps the TCAM's search power down at
light load and costs no time under load. A table write takes a whole command alone, and writes and normal searches
of one link issue in arrival order: a write is eligible only when no older normal entry of its link remains, and no
younger normal entry of its link issues before it. Priority searches are selected by their own rule (below).

The packer marks, in each command, the last beat of every request that finishes in that command. Responses return
in lane order within a command, so the marked beat is the highest lane that the request holds in its last command,
not the lane of its last segment. For example, with request X in lane 0, request Y's 160-bit pair in lanes 2 and 3
and Y's last 80-bit segment in lane 1, Y's marked beat is lane 3. When the command builder reads the key of a
marked lane, it also releases the request's slot.

Hold and admission limits
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is that no key waits more than 1 us from its admission to beat 0 of its command at the pins. A
request admitted at time *t* has at most ``ADMIT_LIMIT`` - 1 commands of charge ahead of it. Every key ahead of it
is older, so by *t* + ``HOLD_LIMIT`` every command that holds older keys may issue without waiting. From then the
port drains one command per 60 ns. The wait is therefore at most

    t_write + max(``HOLD_LIMIT`` x 13.3 ns, (``ADMIT_LIMIT`` - 1) x 60 ns) + t_decide + t_build,

where t_write is admission to the packer buffer (3 core cycles plus one per segment, at most 93 ns, since each
packer copy registers the request before it decides), t_decide is one decision round (4 core cycles, 53 ns) and
t_build is descriptor to beat 0 at the pins with the port idle. Beat 0 of a search leaves from the descriptor FIFO
word, which carries the lanes' valid bits and database numbers, while the keys are read. We take t_build as 11 tcam
cycles (110 ns): 15 cycles were measured at the top level before beat 0 left from the FIFO word, that change saves
five, and the builder's registered read ports add one. The command builder's unit test measures 78 ns to its
output registers. The packer keeps ages in units of one decision round, so it rounds ``HOLD_LIMIT`` up to a multiple of
four cycles, up to a cap (interface note, register map). With ``ADMIT_LIMIT`` = 13 the bound is
93 + 720 + 53 + 110 = 976 ns for any ``HOLD_LIMIT`` up to 52 cycles. Larger values break the bound (1,003 ns for
53 to 56), and so does ``ADMIT_LIMIT`` = 14 (1,036 ns). The (``ADMIT_LIMIT`` - 1) x 60 ns term holds for a charge in
quarter slots because every command that the charge in the packer covers, writes and the command before each write
included, takes at most 60 ns of port time per slot charged. A write between the packer and the pins counts only
four quarter slots, yet with the command before it can take 140 ns of the port, 20 ns more than the eight quarter
slots of the two. At most three of the six commands between the packer and the pins are writes that follow a search.
They were issued before the request was admitted, so the port works through them while the request's own command
is decided and built, and that command then leaves 60 ns after the last command ahead of it instead of
t_decide + t_build (163 ns) after it. The 103 ns between the two cover the 3 x 20 ns.

Measured from the request's last word at the receiver pins, the bound is 1.27 us, because the receiver, the packet
FIFO crossing and the parser come before admission (first row of the latency budget table), and up to 413 ns more
when the request waited for admission (below). A test that times keys from the pins must use that figure, or take
the admission time from a probe.

The bound rests on the issue rule above. A partly filled command waits for the hold only when it holds every
pending key, so hold waiting and draining never add up. With a rule that held any command short of four lanes, a
single key followed by a run of pairs would wait the full hold with ``ADMIT_LIMIT`` commands behind it, and the
two terms would add.

The packer model (``model/cpp/packer_model.cpp``) runs the packer's decision rule cycle by cycle on the reference
mix, and reports fill, lanes used, wait, in-device time and BUSY count. It set the defaults ``HOLD_LIMIT`` = 20 core
cycles and ``ADMIT_LIMIT`` = 13 slots. With random arrival gaps at the reference load it gives 0.074% BUSY results
over three 20 ms runs with the admission wait, and 0.107% without it, with a worst packer wait of 807 ns
(``runs/packer_busy/``). The full-length run at the reference load must show no BUSY result, and it does not yet
(see the README's known issues). The packer buffer stays at 16 entries: with the charge in quarter slots it peaks
at 15 or 16 entries in the model, and 32 entries change BUSY by one or two requests in 20 ms.

The admission wait is not part of the 1 us bound, which starts at admission, but it is part of the 3 us in-device
budget. A request asks again as soon as its answer is in, and an answer arrives at most 6 core cycles (80 ns) after
its request: the allocator's output register, the packer's input register and pending state, one cycle for an
answer to the other link, the packer's answer register and the allocator's register of the answer. With the
priority class a cycle in which the packer offers a priority flush report adds one, 7 cycles (93 ns). A wait
therefore ends at most 24 cycles and one answer after the first refusal. Because the budget covers a whole busy
period of the link, every request of that period, including those held in the packet FIFO behind a waiting head,
is delayed by at most 320 + 93 = 413 ns in all, and the latency table below counts that once.

The queueing at the reference load, from the packer model (three 20 ms runs, 1,461,909 requests):

- 2,598 requests (0.18%) found the charge full when first answered and waited. A request refused at once meets 13
  slots of charge ahead of it. In 24 cycles the port drains 320 / 60 = 5.3 more commands, so a request that may
  wait the whole budget is refused only if about 18 slots of demand arrive within its wait.
- 1,860 of them (72%) were admitted, after 5.9 core cycles (79 ns) on average and 24 at most.
- BUSY results fell from 1,565 (0.107%) to 1,076 (0.074%). Of these, 687 went to heads whose entry behind had asked
  before the refusal came back and was admitted, 338 to requests whose link had spent the budget of its busy
  period, and 51 to requests that waited the whole budget.

Letting an admitted search go ahead of a waiting one would save most of the 687. In the model BUSY fell to 809
(0.055%), but the two swapped entries of the admission ring and its data cost about 3,600 LUT4s (60,415 against
56,821 for the whole design), so the swap was not kept.

While a head waits, its link keeps sending. At line rate 413 ns brings about 52 words, 26 of the packet FIFO's 512
entries. A request in the packet FIFO holds no key store slot yet, so the processor's credits only come back up to
413 ns later.

The 413 ns assume, like the rest of the latency table, that a link's packet FIFO drains when no head waits. Under
one-segment searches at line rate on both links, about twice what the packer can take, that does not hold. There the
worst in-device time of ``one_lane_both_long`` (40 us of traffic) is 1,386, 1,532, 1,322 and 1,265 ns at
``ADMIT_LIMIT`` = 1, 2, 3 and 13 on seed 1, and 1,370, 1,386 and 1,278 ns at 1, 2 and 13 on seed 2, the worse link
of each run. 120 us at ``ADMIT_LIMIT`` = 2 reach 1,882 ns (``TEST=one_lane_both_long SEED=n make -f mk/tb.mk
tb-run`` with ``+admit_limit``, commit ad55acd). Two refusals of a link take 5 core cycles, and two requests arrive
every 6 core cycles at line rate.

Priority searches
~~~~~~~~~~~~~~~~~

A priority search is a search (type 0) with header bit 29 set. It carries a control-plane lookup, which must not
wait for the packing window. The class exists only when ``kaimai_top`` is built with the parameter
``PRIORITY_CLASS`` = 1. With ``PRIORITY_CLASS`` = 0 the bit is ignored, every search is a normal one, the limits are
those given above, and synthesis gives the same logic as before the parameter existed. The image of release 1.1 is
built with ``PRIORITY_CLASS`` = 0 (Makefile variable ``PRIORITY_CLASS``, passed to synthesis like ``SED_BLOCK``),
because its layout is being closed on that netlist. Release 2.0 is to build with 1 and close the layout again. The
rest of this section describes ``PRIORITY_CLASS`` = 1.

A priority search has at most four lanes, so it always fits one command, and it is charged one whole slot (four
quarter slots) whatever its shape. Two slots are kept as the reserve of priority searches, and the normal limit is
lowered by the same two.

.. list-table:: Admission with ``PRIORITY_CLASS`` = 1
   :header-rows: 1
   :widths: 20 56 24

   * - Request
     - Admitted when
     - Otherwise
   * - Normal search or table write
     - The pending charge with it included is at most 4 x (``ADMIT_LIMIT`` - 2) quarter slots (44 at the default
       of 13), and the packer holds fewer than 14 requests.
     - Waits for admission as above, then BUSY
   * - Priority search
     - Fewer than two priority searches are pending, fewer than two were admitted in the last 75 core cycles, and
       the packer holds fewer than 16 requests.
     - BUSY at once

- The pending charge that normal requests are checked against includes every pending priority search, and four
  per command between the packer and the pins, as before.
- A priority search is pending from its admission until its command's beat 0 leaves the pins.
- The rate limit is two tokens. An admission takes a free token and holds it for 75 core cycles (1 us), so at most
  two priority searches are admitted in any 75 consecutive core cycles.
- A priority search neither waits for admission nor spends its link's ``ADMIT_WAIT`` budget. It is refused only when
  its reserve, its tokens or all 16 packer entries are spent, that is when priority searches come faster than the
  class allows or the packer is full, so it gets BUSY at once.
- A priority search may ask for admission past a normal head of its link that is waiting. Its grant never makes that
  head BUSY, and the head goes on waiting on its own budget. When the head and a priority search of its link ask in
  the same cycle, the packer answers the head first, so the head's answers keep their 93 ns bound. Only the
  entry directly behind the head asks past it. A priority search further back waits behind the head, for at most
  the head's 24-cycle budget.
- The cap of 14 counts every request in the packer, priority searches included, so a pending priority search
  lowers the room of normal requests by one entry while it stays in the buffer. The request lifecycle model shows
  that under this rule a priority admission can take a normal request's place (a five-step trace), which the class
  is meant to avoid. Counting normal entries alone against the cap is the intended rule and is not built yet.

The whole pending charge therefore stays within 44 + 2 x 4 = 52 quarter slots, the 13 slots of ``ADMIT_LIMIT``,
and the packer within 16 entries, which is what the completion queues, the result queue of the latency table and
the flush time of 1.92 us are sized for. The two entries kept for priority matter under one-segment searches at line
rate on both links. There the entries fill long before the charge (16 entries and six commands make 40 of 52
quarter slots), and the wait budget never refills, so without them every priority search would get BUSY.

In each decision round the packer selects the pending priority entries first, oldest first, and then normal keys
oldest first into the lanes left, by the rules above. When the oldest normal entry already has keys issued, a priority round carries no normal
keys, so the lanes left stay empty. A round that holds a priority key issues its command as soon
as a credit is free, full or not, without waiting for ``HOLD_LIMIT``. If no credit is free in that round, the next
round decides again with the priority entry first. Writes keep their order against the normal entries of their
link, and priority searches are ordered against no write. Flush, link loss and the sweep treat priority entries
like normal ones. The charge rule still holds, because the normal keys that ride in a priority command are the
oldest that fit, taken in order, so the normal keys left over pack as before, and the priority command is paid by
the priority search's own slot. At 1% of the reference load (0.24 M priority searches/s) priority commands leave
at most 3 lanes empty each, 0.72 M lanes/s, so the fill needed rises from 80.8% to 81.7%.

Normal bounds with priority traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No bound of normal traffic is eased. A normal request R admitted at *t* has at most
4 x (``ADMIT_LIMIT`` - 2) - 1 quarter slots of charge ahead of it, priority searches pending at *t* included, so
by the argument of the hold and admission limits at most ``ADMIT_LIMIT`` - 3 slots of port time come before its
command from that charge. A priority search admitted after *t* can take a command ahead of R only if it is admitted
before R's command issues, which is within 976 - 110 = 866 ns of *t*, less than the 75 core cycles that a token is
held. At most two priority commands therefore overtake R, at one 60 ns slot each, and the bound is

    93 + max(267, (13 - 3 + 2) x 60) + 53 + 110 = 976 ns,

the same as without the class. A steady priority stream passes R at most twice, because a third priority search
would need a token back within 75 core cycles of the first. The in-device total of the latency budgets below
holds as well. The completions that can queue ahead of R's result on its link are at most 44 one-segment normal
results (fewer while priority searches are pending) and the two priority results that overtake it, 8 words each,
192 words against the 208 of the queue figure, so the 900 ns queue figure stands.

Priority wait
^^^^^^^^^^^^^

A priority search P admitted at *t* is in the packer buffer by *a* = *t* + t_write. From then, at
most these commands can leave the pins ahead of it:

- the six commands between the packer and the pins,
- the command of the decision round under way at *a*, which may have read its window before P arrived,
- the command of the other pending priority search, when the two do not fit one command.

With the port busy, the first of them leaves within 60 ns of *a*, and the others and then P follow at 60 ns each, so
P's beat 0 leaves by *a* + 9 x 60 ns. A table write that follows a search leaves 20 ns late (the command builder's
unit test requires 8 tcam cycles from the search's beat 0 to the write's, and 6 behind another write), so each such
write among the first seven commands adds 20 ns, four at most. The wait from admission to beat 0 is therefore at
most

    t_write + 9 x 60 + 4 x 20 = 93 + 540 + 80 = 713 ns,

or 633 ns with no table write ahead. P's own round and t_build do not add to this. P takes a credit once three of the
commands ahead have left the pins, by *a* + 220 ns. The credit's way back (two tcam cycles in the tag tracker, the
packer's synchronizer and vote) and the next issue decision take about 140 ns, so P's beat 0 could leave by
*a* + 470 ns if the port allowed. That margin also covers a loss of the other link during the wait, which drops the
round under way (53 ns). If the port falls idle after *a*, let C be the command that ends the last gap before P. C
finds the port free, so it leaves t_build after its issue (20 ns more for a write), by *a* + 130 ns when it was issued
by *a*. Rounds are 53 ns apart, so at most two commands were issued between C and *a*, and with the round's and the
other priority search's at most four come between C and P, two of them writes after a search:
93 + 130 + 5 x 60 + 2 x 20 = 563 ns. A C issued after *a* has fewer commands behind it. The priority search thus
meets the 1 us packer bound too, and its in-device bound is the priority column of the latency budgets below.

The packer model at the reference load with 1% priority searches (three 20 ms runs, ``runs/packer_model/``) gives a
priority wait of 321 ns mean and 503 ns worst from admission to beat 0, within the 713 ns bound, and a normal wait
of 373 ns mean and 747 ns worst. Normal BUSY rises from 0.075% at the release 1.1 limits to 0.226% at the lowered
limit and 0.233% with the priority traffic, and 2.35% of priority searches get BUSY, almost all for want of a rate
token, since a random 1% stream brings a third search within 1 us about 2% of the time. The top-level tests of the class (``make tb-priority``, with the testbench built with ``PRIORITY_CLASS`` = 1) time
a normal request at the limit overtaken by two priority searches (``prio_burst_behind_normal``), send priority
searches under one-segment traffic at line rate on both links (``prio_one_segment_overload``), send a priority search
after a write's acknowledgement (``prio_after_write_ack``) and time priority searches from admission to beat 0
against the bound above (``prio_wait_bound``). All eleven pass on seed 1. In the full-length run at the reference
load with 1% priority searches the worst priority wait was 471 and 515 ns on seeds 1 and 2.

Responses and completion
~~~~~~~~~~~~~~~~~~~~~~~~

The command builder writes a tag map entry for every valid lane in issue order: link, context, segment,
generation, epoch, marked flag, write flag and issue time. The tag tracker expects the lanes in exactly that
order. Detection works per lane, not per tag, because responses arrive per lane: a beat lost from lane 0 while the
marked lane 1 of the same command arrives must still give segment 0 a timeout, rather than letting the splitter
read an old index from the row.

Beside each entry the tag map keeps a name word in a block RAM of its own, written and read with the entry: link,
context, segment, generation, epoch, last and write flags and segment count (24 bits, 30 with SECDED). It carries
what a completion needs, so a lane whose entry is uncorrectable can still be written with ECC_ERROR status and end
its request (see uncorrectable errors).

- A beat with bad parity is discarded and counted.
- A beat behind the expected position (late or duplicate) is discarded and counted. It leaves in the cycle it
  reaches the head of the queue, beside the head lane's own action, so beats whose lanes have already left never
  hold the tracker.
- A timeout scan reads the issue time of the oldest unmarked lane every cycle and marks its whole command missing
  once ``TCAM_TIMEOUT`` + 3 cycles have passed since its beat 0 left the TCAM unit, a cycle before the pins. Search
  and table write lanes both age from their command's beat 0. A lane that arrives from the tag map after its command
  expired is marked at once. The rule at the pins is in the interface note (TCAM port).
- A beat at the head of the queue that is classified ahead of the head lane marks every window lane in front of
  it at once, and while it stays ahead, every lane that enters the window in front of it is marked on arrival.
- Marked lanes retire one per cycle with TIMEOUT. The beats behind them wait in a queue of eight, backed by an
  overflow queue of 512 beats in block RAM whose key words carry SECDED and whose pointers are voted with the
  tracker state.

Each accepted beat or timeout writes the response buffer row ``{link, context}`` of bank ``segment``: generation,
lane status, hit and index. When the marked lane is written, the tracker sends a completion to the splitter. The
write passes one register, the response buffer's stage, where it is encoded once and its parity check is formed
as three registered partial sums, and the bank's own write register, so it lands at the end of the third tcam
cycle after the tracker's output. The completion passes one register, the completion queue and the splitter's
grant, which is decided a cycle ahead of its slot, so the splitter's read of the row comes two cycles after the
last write of the request at the earliest. The TCAM unit testbench checks at every read that no write to the
row is in flight anywhere between the tracker and the block RAMs, and fails on a planted read of a staged row. The splitter reads the four banks at that row, marks a segment TIMEOUT when its row's generation differs from the
request's, ECC_ERROR when the word is uncorrectable, and FLUSH when the request's epoch is stale. It builds the
result with CRC-16, writes it whole into the link's result store, and pushes a retirement to the allocator. If the
link's transmitter is in reset, or the store cannot take the whole packet, the result is dropped and counted and the
retirement still happens. The splitter never waits on a link.

A 160-bit key is one search spread over an aligned pair of lanes (segments 0 and 1, or 2 and 3), so its two halves
succeed or fail together. The command builder copies the request's pair flags into every tag map entry and name
word of the request, and the completion carries them to the splitter. When one half of a pair has a status other
than OK (TIMEOUT for a lost, late or bad-parity beat, TCAM_ERROR, ECC_ERROR, FLUSH) and the other half is OK, the
splitter gives the OK half the failed half's status with hit 0 and index 0. When both halves failed, each keeps its
own status. A result therefore never reports a hit from half a key.

Each link has a completion queue of 64 entries. The splitter lowers its ready flag while either queue holds 57 or
more. The flag is registered in the splitter and again in each tracker copy, so up to five more completions arrive
after it drops. While it is low the tracker holds a head lane that is its request's last lane, for both links, so
the queues are sized such that one link never holds the other. ``ADMIT_LIMIT`` = 13 commands charged to one link
are at most 52 one-segment requests, and their 52 completions stay below the threshold even with that link's
writer stopped.

Tags are 8 bits at the pins. Inside the tracker a tag carries two more bits, its round, which counts the wraps
of the tag counter. A lane takes the round in which the command builder gave out its tag, and the tag map keeps it.
A beat takes the round of the last command issued with its tag before the beat was sampled. The tag steps when a
command starts, ahead of its beat 0, so a beat whose tag equals the next tag belongs to the round before. Lanes
and beats are matched and ordered by tag and round, so a beat never completes a lane of a command issued after it
was sampled, however long it waited in the queues. The overflow queue keeps each copy's round of a beat beside its
key word, and the copies vote it when the beat is read back.

Tag and round tell apart commands less than 1,024 apart. A beat is at most 128 commands behind the next tag when it
is sampled. The 520 beats of the queues leave the head in at most three cycles each, apart from the splitter's
holds, and the lanes in front of a beat that is ahead of the head lane (at most 480) leave one per cycle, so a beat
waits at most about 2,040 cycles, 340 commands at the full rate. At most 120 more can be outstanding, so a beat and
a lane are always less than 600 commands apart, and a beat never matches a later command with its tag. The fast
path that drops a beat behind the head lane orders by the 8-bit tag alone, which agrees for a beat within 128
commands of the lane. An older beat leaves through the three-cycle classifier, which orders by the sign of the
difference of tag and round. That is right within 512 commands. A beat older than that is seen ahead of the next
tag and discarded as unexpected instead of late. A beat whose tag no command of the last 128 had when it was
sampled is discarded on intake and counted as unexpected.

The tracker accepts up to 120 outstanding tags, so at most 120 commands may be outstanding. A command leaves at
most every 60 ns, so ``TCAM_TIMEOUT`` is limited to 720 cycles (7.2 us).

A context can be reused as soon as the processor has its result. The retirement reaches the context table within
one tcam cycle and 8 core cycles (117 ns) of the result being committed to the result store. The tcam cycle is a
register that holds the retired context number ahead of the retire FIFO's two encoders. The splitter sees the
retire FIFO as full while it is full, and also while a word is in that register and the FIFO held 14 words or
more a cycle earlier. That level compare is registered, so it stays off the splitter's grant. The FIFO level
rises by at most one word per cycle, so a word accepted at a level of 13 a cycle earlier meets at most 15 words
when it is written, and a word in the register always finds room. The quickest round trip is longer: the
store read, the crossing into the transmit domain and the shortest result (over 100 ns), the shortest request
(40 ns), the receiver's deserializer, CRC and FIFO crossing (about 64 ns) and the parser (about 27 ns) add up to
more than 230 ns with no delay in the processor.

Result path
~~~~~~~~~~~

The splitter gives each link a slot in alternate tcam cycles and selects one completion or immediate result of that
link in its slot. The grant for a slot is decided from the link's own state in the cycle before and registered, so
the retire FIFO's level compare and the round robin between the two sources stay off the read enables. Up to five
packets of each link may be between selection and that link's emitter, in eight staging entries, which cover the
ten cycles from a pick to the grant that its departure frees. Each emitter writes two words per tcam cycle into its
link's result store. A packet starts in a new entry, so results of 4, 5, 6 and 8 words take 2, 3, 3 and 4 cycles,
and the writer moves at least 167 M words/s per link (5-word results) and 200 M words/s for every other length.
The result store holds 1,024 entries of two words and is read one entry per tcam cycle into a crossing FIFO of 32
entries. The transmit side takes one word per tx_clk cycle from the head entry, 125 M words/s.

.. list-table:: Rates at one-segment searches at line rate (25 M/s on one link)
   :header-rows: 1

   * - Stage
     - Capacity per link
     - Needed
     - Margin
   * - Splitter selection (one slot every two tcam cycles)
     - 50 M results/s
     - 25 M results/s
     - 100%
   * - Emitter into the result store
     - 200 M words/s
     - 100 M words/s
     - 100%
   * - Result store read and crossing FIFO
     - 200 M words/s
     - 100 M words/s
     - 100%
   * - Transmit link, less one credit word per microsecond
     - 124 M words/s
     - 100 M words/s
     - 24%

The architecture asks for at least 10% on every stage. The link itself is the narrowest stage, so a backlog
queues in the result store and drains at 24 M words/s under one-segment traffic at line rate. With the emitter
running, a completion queue drains at 50 M one-segment results/s, twice the line rate.

Credits
~~~~~~~

Each processor holds 512 credits, one per key store slot of its link. The device returns credits as an absolute
count (``freed_count``, modulo 4096) in credit words, so a lost credit word costs nothing once a later one arrives.
Released slots, refused requests and lost requests all count. Requests lost on the link would otherwise leak
credits: a request that fails its CRC, or arrives while the receiver is down, never takes a slot and is never
freed, and after 512 of them (43 us at 12 M/s) the link would be dead for good. The processor therefore sends its
own absolute count in link control packets, and the device adds the difference to ``freed_count``. Because packets
of one link are parsed in arrival order, the count in a link control packet covers exactly the packets before it.

The transmitter takes the freed count from the core domain through a four-phase handshake with parity, and sends
a credit word, between packets:

- first after leaving reset, once it holds a count,
- when the count has changed since the last credit word, at most once per 125 transmit cycles (1 us),
- when 1,250 transmit cycles (10 us) have passed since the last credit word, even if the count is unchanged
  (``CREDIT_REPEAT`` in ``link_tx_fabric``).

The repeat is needed because a credit word can be lost, to a bit error on the return link or while the processor's
receiver is still training after a transmitter reset. If that word carried the last change and the processor has
no credit left, nothing changes again and the link stalls for good. The repeat brings the count back within 10 us
at a cost of one word per 10 us.

The lifecycle model checks the rule as built. The repeat is a timer that can expire whenever the transmitter has
no credit word queued or on the line, and credit words are lost to bit errors and transmitter resets. With one
context, and with two contexts of one segment sharing two slots, every state can still return to full credit with
every context idle. Without the repeat the model finds the stall above. The model has no time, so it shows that the
repeat is needed and sufficient, not that 10 us is short enough.

Table writes
~~~~~~~~~~~~

A table write needs a second header word, because a 24-bit index and a 6-bit database do not fit in the first. It
is admitted like a search (context idle, two and a half slots charged), holds its data and mask in the key store,
takes a whole command and carries its index in beat 0. A write is sent only after its four key words were read and
corrected. One with an uncorrectable descriptor or key word is completed ECC_ERROR without being sent, so no
uncorrectable data or mask reaches the TCAM. Writes and normal searches of one link issue in arrival order. A
priority search is ordered against no write. A search of either class that is sent after the write's
acknowledgement sees the new entry, because the write's command has left the pins by then (assuming the TCAM applies
commands in order). The acknowledgement carries the written index in its segment field.

Link loss, flush and relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link manager declares link A lost when, while the link is up, it sees a framing loss or a clock-alive failure
(no receive clock edge seen for 1 us), or ``link_a_enable`` is cleared. It then holds the receiver in reset and
advances the link's epoch.

- The packer removes every link A request with no segment issued, in one idle cycle, and gives back its charge.
  The allocator releases its slot, retires its context and sends FLUSH without fields.
- Requests with some segment issued stay. Their remaining segments issue normally, so their marked beat still
  arrives, and they complete with FLUSH on every lane through the stale epoch, or through the command builder's
  loss mark when they waited through more losses than the epoch counts. This frees their charge and context, which
  would otherwise be stranded and block admission for both links.
- Link B is not affected. The splitter never waits on link A, and admission for link B only sees link A's charge
  fall.

At each epoch step of a link the command builder counts the commands waiting in the descriptor FIFO (its read
level) and in its current-command register, and marks that link's lanes of that many commands as they start. A
request split across a command already read is followed by its slot until its last lane starts. A marked lane
enters the tag map with the epoch before the link's present one.

The packer registers each allocator's ``flush_ready``, and a flushed head retires when its report meets the
``flush_ready`` of the cycle before. Each allocator copy registers the report and takes it a cycle later, with its
``flush_ready`` from two cycles back. Ready is low in the cycle a report is taken, and the packer never offers a
report directly after one it counted. One flushed entry is therefore reported every 9 core cycles (120 ns), and 16
entries take 1.92 us. The receive stage may read the packet FIFO in the flush cycle, because the late flush does not
hold that read off; the FIFO ignores it and the stage drops the word. FLUSH results of a lost link are not covered
by the latency budget below.

The link manager then brings the receiver back through the states below. Every path into TRAIN passes through
SYNC, so the receive gearbox sequence runs before each retrain, including the first one after the device reset.

.. list-table:: Link manager states (``LINK_STATUS`` bits 14:12)
   :header-rows: 1
   :widths: 16 54 30

   * - State
     - Receiver and exit
     - Core cycles
   * - RESET (0)
     - Reset requested. Leaves once the receiver's in-reset flag has crossed and 4 more cycles have passed.
     - about 7
   * - FLUSH (1)
     - Packet FIFO and link flush. The epoch advances by one only when the state before RESET was UP.
     - 1
   * - HOLD (2)
     - Held in reset. Leaves when the link is enabled, the clock-alive check sees the receive clock and 128
       cycles have passed since FLUSH.
     - at least 129
   * - SYNC (5)
     - Held in reset while the receive gearbox sequence runs.
     - 24
   * - TRAIN (3)
     - Reset released, training. Back to RESET on framing loss, a dead clock, the enable cleared or after
       2\ :sup:`17` cycles.
     - until lock
   * - UP (4)
     - Locked. Back to RESET on any loss.
     -

The hold spaces a link's epoch steps at least 2.1 us apart, so a lane sees at most six of them between its
descriptor read and its result (3 us plus ``TCAM_TIMEOUT``). The gearbox sequence adds 24 core cycles (320 ns) to
every relock and to the first lock. After a transmit PLL lock loss, the transmit hold drops 25 core cycles after the
returning lock has passed its synchronizers (two core cycles), or 26 core cycles after the first change of the
transmitter's clock-alive toggle has passed them if the clock comes back later than the lock. The transmitter's
reset synchronizer releases three transmit cycles later.

After the link relocks, the processor's next link control packet restores the credits of the packets lost on the
wire. The link resumes without a device reset.

Results without lanes
~~~~~~~~~~~~~~~~~~~~~

BUSY, DUPLICATE, BAD_REQUEST and FLUSH for unissued requests come from the core side through a small FIFO per link
to the splitter, which merges them with the TCAM results. They are sent as two-word results on the request's
context. A DUPLICATE leaves the context's owner untouched. Each entry carries an ``is_write`` flag, so a refused or
flushed table write goes out as result type 1, like its acknowledgement would, and a search as type 0.

Protocol models
---------------

Two Murphi models were checked before the allocator and tag tracker RTL was written. ``make model`` runs them
with rumur, outside CI. Each has fault constants that put back a rule of the plan, and each fault was seen to fail.

The context table pipeline model (``model/murphi/context_pipeline.m``) follows the table cycle by cycle with the
read latency (three cycles, as the context table has) and write timing of the ECC RAM, the four-entry bypass,
the retire-first entry rule, the scrubber and the sweep. It has two contexts, a 1-bit generation, the age mark and
a two-deep retire queue, and lets a release enter the cycle after the admission decides, which is tighter than any
real retirement. The retirement of context 0 may be lost, which strands it. The sweep may visit context 0 in any
cycle with no other visit in the pipeline, ahead of the retire queue, except that it may not visit again while the
owner that its previous visit saw is still live. Context 1 stays the bystander. That rule stands for the pass bound, since the model has no time. It checks that no context
is admitted twice, that every release returns its own context of its own generation, that the sweep releases only
a stranded context and never one twice, that the busy bit equals ownership whenever the pipeline is empty, and that
all contexts, stranded ones included, can always return to idle. The run with the sweep leaves the scrubber out,
and the run with the scrubber leaves the sweep out, because the two together gave over 20 M states and had not
finished their liveness check after 15 minutes. The scrub guard cancels a write-back on any write, a sweep write
included. The slot sweep is not modelled.

The request lifecycle model (``model/murphi/request_lifecycle.m``) has a processor with absolute credit counts and
link control, a lossy request wire, link loss and relock, the allocator, a packer that may choose any legal lane
placement and split a request over commands, the tag map and tracker, TCAM beats that may be delivered, lost,
corrupted or repeated late, the response buffer rows, the splitter, and results and credit words that may be lost.
It has two lanes, two tags, one or two segments per request, two slots and counts modulo 4. Any message that a
state does not expect is an assertion: a result for a context with no request, a second result, a result sent
before all its lanes returned, a result that carries another request's index, a slot or context released by a
request that does not hold it, a request sent without credit. Liveness asks that from every state the link can
return to full credit with every context idle and no tag outstanding.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Run
     - States
     - Result
   * - Context table pipeline with the scrubber, no sweep
     - 677,128
     - Pass, 81 s on two threads
   * - Context table pipeline with the sweep, no scrubber
     - 409,840
     - Pass, 39 s on two threads
   * - Lifecycle, one context, credits modelled
     - 518,112
     - Pass, 18 s
   * - Lifecycle, two contexts of one segment, credits modelled
     - 662,112
     - Pass, 33 s
   * - Lifecycle, two contexts, credits not modelled
     - 5,224,264
     - Pass, 271 s on two threads (over five minutes on one)
   * - Lifecycle, two contexts of two segments with credits
     - 
     - Ran past five minutes, cut down to the runs above

.. list-table:: Fault constants and the testbench case each counterexample became
   :header-rows: 1
   :widths: 30 36 34

   * - Fault
     - Counterexample
     - Testbench case
   * - No bypass, or a bypass of one, two or three writes
     - Two admissions on one context: back to back, after a one-cycle parser stall, after a two-cycle stall with
       a same-cycle read and write
     - Two requests on one context with 0, 1 and 2 cycles of packet FIFO stall (``r8_same_context``)
   * - Scrub write-back not cancelled by a write
     - The scrubber restores an idle word over an admission
     - Scrub write-back racing an admission (allocator unit test, and its planted fault with the guard removed)
   * - Sweep releases a busy context without the age mark
     - A context busy with a live request is released at its first visit
     - A context reused many times during a pass is never released (allocator unit test, and its planted fault
       without the age mark)
   * - Marked lane is that of the last segment
     - Result sent before lane 1 returned
     - Segments placed in lanes out of segment order, and the pair case of R2 (``r2_placement``)
   * - Skipped lanes detected per tag only
     - Result carries an old index, because a 1-bit generation wraps
     - Drop only the lane 0 beat of a two-lane command, on a reused context (``case1_lane_drop``)
   * - Link loss removes the rest of a part-issued request
     - Liveness fails, the context stays busy
     - Link loss between the two commands of one request (``case2_partial_flush``)
   * - No lost count in link control
     - Liveness fails after two requests lost to CRC errors
     - CRC errors, then link control restores the credits (``crc_errors``, ``case3_clock_fail``)
   * - Credit word only on a change or after a transmitter reset
     - Liveness fails when the last credit word is lost, with one context and with two. The repeat timer of the
       build removes it (see credits above).
     - Corrupt the last credit word with no further traffic (planned)

What the models settled:

- The generation check in the splitter never decides a result once every lane is written, by a beat or by a
  timeout, before the marked beat completes the request. A 1-bit generation wraps every second request, so the
  tracker's per-lane expectation is the real guard.
- The slot is freed at the key store read of the marked lane, and no key of the request is pending then.
- The model takes every beat to come back before its tag is reused. The RTL does not rely on this, because a beat
  is matched by its tag and round (tags section), so a beat that outlives the reuse of its tag is discarded as
  late.
- All returns of a context to idle, including a BUSY refusal after the context was marked, a flush on link
  loss and a sweep release, go through the pipeline as a release. Nothing else writes the table.

What the models leave out: table writes, 160-bit pairs (a pair is covered by the highest-lane rule), link B and
link isolation, BAD requests, ECC errors, the admission charge (BUSY is chosen freely instead), epoch wrap, the
latencies of the crossing FIFOs, and in the lifecycle model the pipeline of the context table.

Latency budgets
---------------

The bounds hold while the TCAM is out of reset (``CONTROL.tcam_reset`` = 0). Both exclude the time inside the
TCAM, counted from beat 0 of a command to the last response beat of that command, or to the timeout.

.. list-table:: From the last word of a request at the receiver pins to its result leaving the transmitter
   :header-rows: 1
   :widths: 56 16 16

   * - Step
     - Normal request
     - Priority search
   * - Deserializer, alignment, CRC and length check, packet commit, packet FIFO crossing and parser, to the
       packer's grant (measured on a lone one-segment search on an idle link, at every ``HOLD_LIMIT``)
     - 290 ns
     - 290 ns
   * - Admission wait of the link's busy period, ``ADMIT_WAIT`` and one answer
     - 413 ns
     - 413 ns
   * - Admission to beat 0 at the pins (bounds above)
     - 976 ns
     - 713 ns
   * - Response capture, the falling-edge and rising-edge stages, tag tracker
     - 45 ns
     - 45 ns
   * - Completion queue output register, splitter grant and slot, bank reads, SECDED, CRC-16, up to 4 entries
       of two words into the result store
     - 110 ns
     - 110 ns
   * - Result store read after the packet's last entry (up to 4 entries at read latency 3), crossing FIFO
       publish, the sent pointer's first step, synchronizer, the registered pointer compare, its three read stages
       and the output buffer
     - 176 ns
     - 176 ns
   * - Queue behind other results of the link
     - 900 ns
     - 900 ns
   * - Serializer and the result itself (8 words) and one credit word
     - 88 ns
     - 88 ns
   * - Total
     - 2,998 ns
     - 2,735 ns

The queue figure covers the worst burst of completions on one link. At most ``ADMIT_LIMIT`` = 13 commands are
charged, which is at most 52 one-segment requests. They complete at up to four per 60 ns, over 780 ns. The writer
puts two words per tcam cycle into the result store, 200 M words/s, so the queue forms behind the transmitter, which
sends 125 M words/s. The 208 words of the burst take 1,664 ns, and up to two credit words add 16 ns, so the last
result waits 900 ns behind the others. The 3 us bound therefore holds with 2 ns to spare for a burst that finds the
queue empty, and the 1 us packer bound holds with 24 ns to spare. Without the admission wait the total is 2,585 ns,
so the wait's 413 ns take all but 2 ns of that margin of 415 ns. The first step is measured at the top level, and
the others are counted from the register stages of the RTL. The tag tracker row counts no extra beat (duplicate,
late or stray). An extra beat ahead of a beat answered in time holds it one tracker cycle, 10 ns, which is more
than the 2 ns to spare, so the 3 us bound holds only while the TCAM sends no extra beat.

A priority search never waits for admission itself. It may ask past a waiting normal head, but not past the normal
requests queued behind that head, so it can sit in its link's packet FIFO, parser or admission queue behind them and
keeps the 413 ns of its link's busy period. Its wait to beat 0 is the 713 ns of the priority
section, and its result queues behind the same burst as a normal result. The normal column holds with the priority
class built in, as shown in the priority section.

TCAM port budget
----------------

Every figure in this section that describes the TCAM, the board or the level translators is assumed. The device
figures for I/O registers are assumed too, because the data sheet's output timing was not checked against the
routed design.

Commands leave from I/O registers on ``tcam_clk`` (an ODDRX1F per output with both data inputs equal).
``tcam_clk`` at the pin is an ODDRX1F on ``tcam_fwd_clk``, which PLL_C delays by three VCO steps (5.0 ns), so the
TCAM's sampling edge sits in the middle of the 10 ns data window.

The output skew across the 79 I/O registers cannot be taken from the routed design: nextpnr gives every arc of the
global clock network 0 ns in its timing model and SDF, so it reports no clock arrival difference between I/O cells
and its SDF carries no clock-to-output arc for I/O logic and no pad arc. ``flow/output_skew.py`` checks on each
run that the 77 command bits leave from I/O registers on ``tcam_core_clk`` and ``tcam_clk`` from one on
``tcam_fwd_clk``, with ``tcam_rst_n`` from its fabric flop, and states that the skew is not reported (its
``--self-test`` plants each register fault in a small design). The table below therefore keeps an assumed figure
for the skew.

.. list-table:: Command path, TCAM samples on the rising edge of ``tcam_clk``
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - Delay of the forwarded clock behind the data at the pins (forwarding phase)
     - 5.0 ns
   * - Output skew, data to forwarded clock, same bank (assumed)
     - 0.5 ns
   * - Extra skew of the bank 4 bits against the top banks (assumed)
     - 0.6 ns
   * - Board skew, clock to data (assumed)
     - 0.3 ns
   * - TCAM setup / hold (assumed)
     - 1.0 / 0.5 ns
   * - Setup margin: 5.0 - 0.5 - 0.6 - 0.3 - 1.0
     - 2.6 ns
   * - Hold margin: 10.0 - 5.0 - 0.5 - 0.6 - 0.3 - 0.5
     - 3.1 ns

.. list-table:: Response path, from the device's ``tcam_clk`` edge
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Min / max
   * - Forwarding phase plus output delay of ``tcam_clk`` (assumed 2.0 to 3.5 ns)
     - 7.0 / 8.5 ns
   * - Board to the TCAM and back (assumed 1.0 ns each way, +/- 0.1 ns)
     - 1.8 / 2.2 ns
   * - TCAM clock to output (assumed)
     - 1.0 / 3.0 ns
   * - Level translator, 1.8 V to 2.5 V (assumed)
     - 1.0 / 2.8 ns
   * - Beat valid at the device pins from / until
     - 16.5 / 20.8 ns
   * - Input register setup / hold (assumed)
     - 0.5 / 1.0 ns
   * - Capture window for the ``tcam_cap_clk`` edge
     - 17.0 to 19.8 ns

The capture edge is best at 18.3 ns, which leaves 1.3 ns on the setup side and 1.5 ns on the hold side.
``tcam_cap_clk`` is therefore CLKOS3 at CPHASE 5 + 5: five VCO steps (8.33 ns) after each ``tcam_clk`` edge, which
is one step (1.67 ns) before the next one. An IDDRX1F per input samples on that edge, and a register on
``tcam_cap_clk`` holds the beat.

A transfer from there to the next rising edge of ``tcam_clk`` would leave 1.67 ns less setup for the route out of
the I/O cells, which is too little to bound. ``tcam_io`` therefore moves the beat through a register on the falling
edge of ``tcam_clk`` and then one on its rising edge. The fixed-phase transfer, from ``cap_stage`` to
``response_fall``, then has 6.67 ns less setup, and the second transfer is an ordinary half-period path inside
``tcam_clk`` that nextpnr times. nextpnr only reports the first delay, so ``make cdc-routed`` compares it with its
bound (see clock crossings). The beat reaches the tag tracker two and a half ``tcam_clk`` cycles after capture.
The routed figure of the release is in the crossing check record (``runs/cdc/README.md``).

The device needs no latency setting: the tag tracker matches beats by order and tag, and only the timeout bounds
the wait. ``TCAM_LATENCY`` records the board's round trip for software and the testbench.

Link timing budget
------------------

The processor's figures in this section are assumed. One bit time is 2 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Receive figure
     - Value
   * - Sender skew, any data or frame pair to the clock pair (assumed)
     - +/- 0.20 ns
   * - Board skew between pairs (assumed)
     - +/- 0.10 ns
   * - Jitter, clock and data, peak to peak (assumed)
     - 0.30 ns
   * - IDDRX2F sampling window, setup plus hold (assumed)
     - 0.40 ns
   * - DELAYF step (assumed), residual centring error of one step
     - 0.025 ns
   * - Eye left after training: 2.0 - 0.3 - 0.4 - 0.05
     - 1.25 ns
   * - DELAYF range, 128 steps (assumed 25 ps)
     - 3.2 ns

The receiver centres each pair on its own, so the static skews are trained out, and the 3.2 ns delay range covers
one bit time plus the skew. What the margin must cover after training is drift of the clock-to-data phase with
temperature and voltage. The clock-alive check uses the 1 us figure and works at any link clock drift, since the
links are source synchronous. On transmit, every pair including the clock leaves an ODDRX2F on the same edge clock,
the clock pair carrying ``1010``, so the device's own pair-to-pair skew (assumed 0.2 ns) is what the processor sees.

Interface budgets
-----------------

This section puts the external interfaces side by side, each with its timing arithmetic and the figures that place
and route gives for the logic behind it. Figures of the processor, the TCAM, the board, the level translators and
the oscillator are assumed and marked so. The nextpnr figures come from the unzoned runs of the release RTL, commit
8c676d4, seeds 1 and 2 (``runs/full_final/``), unless another run is named. No domain layout of that RTL has routed
(``runs/domains/``), so these are not yet the figures of the release seed. They are the one place where this note
quotes routed figures, because a budget needs them beside its assumed figures.

nextpnr cannot report two things that every pin budget needs, so both stay assumed figures:

- Clock tree skew. nextpnr gives every arc of the global clock network 0 ns in its timing model and its SDF, so
  neither its setup and hold checks nor ``flow/output_skew.py`` see any difference in clock arrival between two
  registers, and the edge clocks of the links are treated the same way.
- I/O cell timing. Its SDF has no clock-to-output arc for an output register in an I/O cell and no pad arc, and
  the LPF gives no input or output delay, so no path from a pin to its first register, or from the last register
  to a pin, is timed. The output skew across the TCAM command bits and the input setup and hold at every pin are
  therefore not reported.

.. list-table:: nextpnr figures behind the interfaces, commit 8c676d4, unzoned seeds 1 / 2
   :header-rows: 1
   :widths: 26 14 60

   * - Clock
     - Target, MHz
     - Achieved, MHz
   * - ``rx_a_clk``
     - 125
     - 141.26 / 133.85
   * - ``rx_b_clk``
     - 125
     - 128.11 / 148.13
   * - ``tx_a_clk``
     - 125
     - 140.23 / 132.89
   * - ``tx_b_clk``
     - 125
     - 125.71 / 133.99
   * - ``tcam_clk``
     - 100
     - 104.85 / 106.84
   * - ``tcam_cap_clk``
     - 100
     - 389.71 / 255.49
   * - ``core_clk``
     - 75
     - 86.70 / 78.76

Every seed reports no hold violation. The edge clocks have no fabric path, so nextpnr reports no figure for them.

Receive links
~~~~~~~~~~~~~

Each receive pair is centred on its own eye by its DELAYF, so static skew is trained out and the link timing
budget above leaves 1.25 ns of eye after training, from assumed processor, board, jitter and sampling figures.
The same budget holds for link A and link B. What follows the IDDRX2F is ordinary logic on ``rx_a_clk`` or
``rx_b_clk`` at 125 MHz. Both links meet it on both seeds, link B with 2.5% to spare on seed 1. The eye itself cannot be checked by nextpnr, because the path from the pad
through the DELAYF to the IDDRX2F is not timed and the edge clock is given no delay.

Transmit links
~~~~~~~~~~~~~~

Every transmit pair, the clock pair included, leaves an ODDRX2F on the link's edge clock, so the processor
receives a forwarded clock with its data and can sample each pair where it likes.

.. list-table:: Transmit eye at the processor's pins, per link
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - Bit time at 500 Mb/s
     - 2.00 ns
   * - Device pair-to-pair skew, any pair to the clock pair (assumed)
     - 0.20 ns
   * - Board skew between pairs (assumed)
     - +/- 0.10 ns
   * - Jitter of PLL_L or PLL_R and the edge clock, peak to peak (assumed)
     - 0.30 ns
   * - Processor sampling window, setup plus hold (assumed)
     - 0.40 ns
   * - Eye left without training: 2.00 - 0.20 - 0.20 - 0.30 - 0.40
     - 0.90 ns

The processor may centre its sampling point on the clock pair, which carries ``1010``, so the whole 0.90 ns is
margin if it does not train per pair. The fabric behind the ODDRX2F runs on ``tx_a_clk`` or ``tx_b_clk`` and meets
125 MHz on every seed.

TCAM command bus and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command path table of the TCAM port budget gives 2.6 ns of setup margin and 3.1 ns of hold margin, all from
assumed figures except the 5.0 ns forwarding phase, which the PLL sets. The output skew that it assumes (0.5 ns in
a bank and 0.6 ns more for the bank 4 bits) is the figure that nextpnr cannot report. What the routed runs do show:

- every command bit leaves from an I/O register on ``tcam_core_clk``, ``tcam_clk`` from one on ``tcam_fwd_clk``
  and ``tcam_rst_n`` from its fabric flop, as ``flow/output_skew.py`` recorded on seed 1 of commit 47df653, and on
  seed 2 of 7de3ef5 it found every clock arrival at the output registers given as 0.000 ns,
- ``tcam_clk`` meets 100 MHz on both seeds (104.85 and 106.84 MHz). Its worst endpoints are the tag tracker's
  event register and the splitter's voted select state, not a path into the output registers.

TCAM response bus and level translators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response path table of the TCAM port budget places the ``tcam_cap_clk`` edge at 18.3 ns in a capture window of
17.0 to 19.8 ns, with 1.3 ns of setup and 1.5 ns of hold margin. Every figure of that window is assumed: the
output delay of ``tcam_clk``, the board, the TCAM's clock to output, the level translator delay (1.0 to 2.8 ns) and
the input register setup and hold. The translators add the largest spread of any stage.

Behind the IDDRX1F, nextpnr times the fixed-phase transfer from ``cap_stage`` to ``response_fall`` against
6.67 ns less setup through ``make cdc-routed``. Its one recorded figure is 1.295 ns on the run of commit aaf00f0
(``runs/cdc/``), and the seed 2 run of 7de3ef5 reports every crossing within its bound without naming this one.
The ``tcam_cap_clk`` domain itself reaches at least 255 MHz, and the half-period stage into ``tcam_clk`` is part of
the ``tcam_clk`` figures above.

Register port
~~~~~~~~~~~~~

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` pass through one two-flop synchronizer on ``core_clk`` (13.33 ns), so
the device sees a rising edge of ``spi_sclk`` one to two core cycles after it happens and takes ``spi_mosi`` from
the same sample. ``spi_miso`` changes 25 to 75 ns after the rising edge that sampled the bit before (interface
note, register port). At the port's limit of 10 MHz:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - ``spi_mosi`` setup before the ``spi_sclk`` rising edge, set by the master on the falling edge
     - 45.0 ns
   * - ``spi_mosi`` hold needed after the rising edge: two core cycles of detection
     - 26.7 ns
   * - Skew between ``spi_sclk`` and ``spi_mosi``, board and pin to synchronizer routes (assumed)
     - 2.0 ns
   * - ``spi_mosi`` hold margin: 45.0 - 26.7 - 2.0
     - 16.3 ns
   * - ``spi_miso`` valid before the master's next rising edge: 100 - 75
     - 25.0 ns
   * - Board delay, ``spi_sclk`` to the device and ``spi_miso`` back (assumed)
     - 2.0 ns
   * - Master setup / hold (assumed)
     - 5.0 / 2.0 ns
   * - ``spi_miso`` setup margin: 25.0 - 2.0 - 5.0
     - 18.0 ns
   * - ``spi_miso`` hold margin: 25 ns to the earliest change, less the master hold
     - 23.0 ns

The pins to the synchronizer are not timed by nextpnr, which is why the skew is assumed. The register port logic
meets 75 MHz with the rest of ``core_clk`` on every seed.

Reference clock
~~~~~~~~~~~~~~~

``ref_clk`` enters on ``ULC_GPLL0T_IN``, the dedicated input of PLL_C, and reaches PLL_L and PLL_R over fabric
routing. It clocks no register, so it has no setup or hold budget. The PLLs need its frequency within their input
range and its jitter below what they can track. We assume an oscillator of 25 MHz +/- 50 ppm with under 100 ps of
period jitter, which gives every derived clock the same relative error, and the link clocks drift against the
processors' clocks by at most that figure plus theirs. The receiver tolerates any drift, because the links are
source synchronous and each receive domain is crossed asynchronously. ``make pack`` checks that nextpnr constrains
``ref_clk`` to 25 MHz and derives every PLL output from it as the clock plan lists. nextpnr does not model PLL jitter
or the fabric route from the pin to PLL_L and PLL_R in any timing figure.
