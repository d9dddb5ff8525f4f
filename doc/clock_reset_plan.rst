Kaimai search co-processor: clock and reset plan
================================================

All internal clocks come from the 25 MHz board reference through three PLLs, except the two receive clocks, which
the processors send with their data. PLL_C in the upper left corner makes the core clock, the TCAM clock and the
two phase-shifted TCAM clocks. PLL_L and PLL_R in the lower corners make the 250 MHz edge clocks of the two
transmitters. Each link divides its own edge clocks by two for its fabric logic. The PLLs and the clock dividers
are instantiated in ``rtl/top/clock_reset.sv``, ``rtl/link/link_rx.sv`` and ``rtl/link/link_tx.sv``.

Every domain has its own reset synchronizer, and a triplicated unit has one per copy. The device reset comes from
``rst_n`` or a lock loss of PLL_C. A link's receiver and transmitter can also be reset alone, which is how a link
recovers without a device reset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 25 12 18

   * - Clock
     - Source
     - MHz
     - PLL or divider settings
     - Network
     - Serves
   * - ``ref_clk``
     - Board oscillator, pin C2 (``ULC_GPLL0T_IN``), LVCMOS25
     - 25
     - Reference of all three PLLs
     - Dedicated input to PLL_C, fabric route to PLL_L and PLL_R
     - PLLs only
   * - ``tcam_clk``
     - PLL_C CLKOP, also its feedback
     - 100
     - CLKI_DIV 1, CLKFB_DIV 4, VCO 600 MHz, CLKOP_DIV 6, CPHASE 5
     - Global
     - Command builder, TCAM port, tag tracker, response buffer, splitter, result stores, key store and
       descriptor RAM read side
   * - ``core_clk``
     - PLL_C CLKOS
     - 75
     - CLKOS_DIV 8, CPHASE 7
     - Global
     - Parsers, allocators, key store write side, packer, link managers, freed counts, register port
   * - ``tcam_fwd_clk``
     - PLL_C CLKOS2
     - 100
     - CLKOS2_DIV 6, CPHASE 5 + ``FWD_PHASE_STEPS`` (3), 5.0 ns after ``tcam_clk``
     - Global
     - ODDRX1F of the ``tcam_clk`` pin only
   * - ``tcam_cap_clk``
     - PLL_C CLKOS3
     - 100
     - CLKOS3_DIV 6, CPHASE 5 + ``CAP_PHASE_STEPS`` (5), 8.33 ns after ``tcam_clk``
     - Global
     - IDDRX1F of the 40 response inputs and the ``cap_stage`` register
   * - ``tx_a_eclk``, ``tx_b_eclk``
     - PLL_L (link A) or PLL_R (link B) CLKOP, ECLKSYNCB
     - 250
     - CLKI_DIV 1, CLKFB_DIV 10, VCO 500 MHz, CLKOP_DIV 2, CPHASE 1
     - Bank edge clock ECLK0 (bank 6 or 3)
     - ODDRX2F of the seven transmit pairs
   * - ``tx_a_clk``, ``tx_b_clk``
     - CLKDIVF of the transmit edge clock
     - 125
     - DIV 2.0
     - Global
     - Transmit fabric: crossing FIFO reader, credit words, serializer words
   * - ``rx_a_eclk``, ``rx_b_eclk``
     - Pin ``lka_rx_clk`` (H2, PCLKT6_0) or ``lkb_rx_clk`` (H25, PCLKT3_0), ECLKSYNCB
     - 250
     - None, the processor's clock
     - Bank edge clock ECLK1 (bank 6 or 3)
     - IDDRX2F of the nine receive data and frame pairs
   * - ``rx_a_clk``, ``rx_b_clk``
     - CLKDIVF of the receive edge clock
     - 125
     - DIV 2.0
     - Global
     - Receiver: alignment, framing state machine, CRC, packet FIFO writer

A coarse phase equal to the divider less one is the reference phase, and each step above it delays the output by
one VCO period (1.667 ns for PLL_C). The two TCAM phase offsets are derived in the specification's TCAM port
budget. The PLL sites are fixed with ``BEL`` attributes (``EHXPLL_UL``, ``EHXPLL_LL``, ``EHXPLL_LR``), and the
device has no fourth CLKDIVF, so the four dividers are all used. The design uses eight of the 56 global clock
buffers (DCCA) and four of the eight bank edge clocks.

Clock constraints
~~~~~~~~~~~~~~~~~

The LPF constrains ``ref_clk`` to 25 MHz and both receive clock pins to 250 MHz, and nextpnr derives every other
constraint from the PLL and divider settings. ``make pack`` compares every constraint in nextpnr's packing log
with this table and fails on a missing, extra or different one (``flow/pack_check.py``). A copy of an edge clock
that nextpnr makes for a second bank buffer (``$eclk`` in its name) must carry the frequency of its net.

.. table:: Clock nets and their constraints

   ==============================  =====
   nextpnr net                     MHz
   ==============================  =====
   ref_clk                         25
   lka_rx_clk                      250
   lkb_rx_clk                      250
   tcam_core_clk                   100
   core_clk                        75
   tcam_fwd_clk                    100
   tcam_cap_clk                    100
   tx_pll_clk[0]                   250
   tx_pll_clk[1]                   250
   g_link[0].u_link_tx.tx_eclk     250
   g_link[1].u_link_tx.tx_eclk     250
   g_link[0].u_link_tx.tx_clk      125
   g_link[1].u_link_tx.tx_clk      125
   g_link[0].u_link_rx.rx_eclk     250
   g_link[1].u_link_rx.rx_eclk     250
   g_link[0].u_link_rx.rx_clk      125
   g_link[1].u_link_rx.rx_clk      125
   ==============================  =====

``tcam_core_clk`` is the name of ``tcam_clk`` inside the device, since the top-level port ``tcam_clk`` is the
forwarded copy at the pin.

Clock crossings
~~~~~~~~~~~~~~~

The receive clocks drift against ours, and ``core_clk`` and ``tcam_clk`` are treated as asynchronous although
they share PLL_C. Every crossing therefore goes through a synchronizer, a Gray-coded FIFO, a snapshot or a
handshake, except ``tcam_cap_clk`` to the falling edge of ``tcam_clk``, which relies on the fixed phase of two
outputs of PLL_C. The specification lists every crossing with its structure and bound, ``make cdc-check`` finds
them in the synthesized netlist and ``make cdc-routed`` times them on a routed run.

Resets
------

The device reset ``device_arst`` is asserted while ``rst_n`` is low or PLL_C is unlocked. It is asynchronous and
reaches every synchronizer of the device. Every synchronizer asserts its output at once and releases it after the
third rising edge of its own clock with the reset input low (``reset_sync``, three flops with ``async_reg``). The
tag tracker's copies use eight flops, so the five response stages ahead of the tracker, which have no reset, are
empty before the tracker takes beats.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Reset
     - Source
     - Clock
     - Synchronizers
   * - Core domain
     - ``device_arst``
     - ``core_clk``
     - ``u_clocks.u_core_rst`` for the units that are not triplicated, and one in each copy of the packer, both
       allocators, both link managers, both freed counts and the register port
   * - TCAM domain
     - ``device_arst``
     - ``tcam_clk``
     - ``u_clocks.u_tcam_rst``, one in each tag tracker copy (eight flops), and ``u_tcam_io.u_pin_rst`` for the
       ``tcam_rst_n`` pin flop
   * - Receiver of each link
     - ``device_arst``, or the receiver reset request of the link manager
     - ``rx_clk`` of the link
     - ``u_rst_link``, ``u_rst_align``, ``u_rst_packet`` and ``u_rst_freeze``, one per block, one in each framing
       state machine copy, and ``u_rst_dev`` (device reset alone) for the error counters and the packet FIFO
       pointers
   * - Transmitter of each link
     - ``device_arst``, the lock loss of PLL_L (link A) or PLL_R (link B), or the transmit hold of the link manager
     - ``tx_clk`` of the link
     - ``u_rst`` and ``u_rst_flag`` (the in-reset flag to the splitter), and ``u_rst_dev`` (device reset alone)
       for the error counters and the crossing FIFO read pointer
   * - TCAM pin ``tcam_rst_n``
     - The TCAM domain reset, or ``CONTROL.tcam_reset``
     - ``tcam_clk``
     - Driven by a fabric flop with an asynchronous clear, so it falls with the device reset even while
       ``tcam_clk`` is stopped

Release order
~~~~~~~~~~~~~

After configuration, or after ``rst_n`` rises with PLL_C locked, the domains leave reset in this order:

#. ``device_arst`` falls. The core and TCAM domains release after three edges of their clocks, and the tag
   tracker after eight. ``tcam_rst_n`` rises with the TCAM domain.
#. Each transmitter releases three ``tx_clk`` edges after the transmit hold drops, which is once its PLL is
   locked, its divided clock is seen running and the transmit gearbox sequence has ended. It sends a credit word of
   count zero first and then idle words until it has a packet.
#. Each allocator writes every context idle and refills the slot free list (4,096 core cycles, 55 us) before it
   takes the first packet.
#. Each link manager holds its receiver in reset, waits for the receiver's in-reset flag and four more core
   cycles, flushes the packet FIFO reader once and keeps the receiver in reset for at least 128 more cycles. It
   then releases the receiver once the link is enabled (``CONTROL``) and the clock-alive check sees the receive
   clock. The receiver trains and locks, and the link is up.

Packets that arrive before the allocator has finished wait in the packet FIFO, and those that do not fit are
dropped and counted. No port accepts a transfer while the logic behind it is in reset. A FIFO whose far side is in
reset reads as empty or full, and the splitter drops results for a transmitter in reset rather than wait.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Domain
     - Reset alone by
     - Effect
   * - Receiver of one link
     - Framing loss, clock-alive failure (no receive clock edge for 1 us), ``link_*_enable`` cleared, or a failed
       training (2^17 core cycles)
     - The receiver loses its alignment, framing and the packet in assembly, and frozen packet FIFO pointers drop
       every packet not yet sent across the FIFO. The core flushes the packets already sent, the link's epoch
       advances if the link was up, and its requests end with FLUSH. The other link, the TCAM side and this link's
       transmitter run on.
   * - Transmitter of one link
     - Lock loss of PLL_L or PLL_R, or its divided clock stopping for more than 160 ns with the PLL locked
     - The word being sent, the output buffer and the credit word timers are cleared and the crossing FIFO read
       pointer freezes. The splitter drops and counts this link's results while the synchronized in-reset flag
       is set, and still retires their contexts and slots. The transmitter sends a credit word first when it
       leaves reset. The freed count lives in the core domain and is kept.
   * - Core domain
     - Only with the device
     - 
   * - TCAM domain
     - Only with the device
     - 
   * - TCAM device
     - ``CONTROL.tcam_reset``
     - Issue stops at a command boundary, and the pin falls once the last started command has left. The
       specification gives the cycle counts.

A reset of the whole device clears every register and counter, every context to idle and every slot to free, and
keeps only the TCAM contents.

Link start-up
~~~~~~~~~~~~~

Each gearbox pair of edge clock and divided clock is started by the synchronization sequence of the
specification's gearbox start-up section, run by the link manager copies from ``core_clk`` with voted, registered
controls. In steps of 4 core cycles (24 cycles, 320 ns in all) the ECLKSYNCB ``STOP`` rises, the CLKDIVF ``RST``
pulses while the edge clock is stopped, ``STOP`` falls, and then the IDDRX2F or ODDRX2F ``RST`` is released, after
which the link logic leaves reset. The transmit pairs run it after each lock of their PLL, and again whenever the
link manager's transmit clock-alive check sees their divided clock return after a stop, with the transmitter held
in reset from the stop until the sequence ends. The receive pairs have no PLL, so the link manager runs their
sequence in its SYNC state whenever the clock-alive check sees the receive clock return and before each retrain,
with the receiver held in reset until it ends. The TCAM command bus uses ODDRX1F on PLL_C outputs without a divider
and needs no sequence.
