Kaimai search co-processor: interfaces
======================================

This note gives everything that can be seen at the pins of ``kaimai_top`` and through its registers. It is
written so that a testbench can be built from it alone. Sizes, rates and the reasons behind them are in the
specification. Bits are numbered with 0 as the least significant bit, and every multi-bit field is sent most
significant bit first. Every figure of the TCAM port is our assumption, because the supplied reference documents
do not define that port, and each is marked "assumed".

Ports
-----

Sites, banks and pair partners of every port are in the pin table of the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Use
   * - ``ref_clk``
     - in
     - 1
     - 25 MHz board reference, LVCMOS25
   * - ``rst_n``
     - in
     - 1
     - Board reset, asserted low, asynchronous. Resets the whole device.
   * - ``lka_rx_clk``, ``lka_rx_frm``, ``lka_rx_d``
     - in
     - 1, 1, 8
     - Link A receive pairs (LVDS, 100 ohm on-chip termination): 250 MHz DDR clock, frame pair, data pairs
   * - ``lka_tx_clk``, ``lka_tx_frm``, ``lka_tx_d``
     - out
     - 1, 1, 5
     - Link A transmit pairs (LVDS): 250 MHz DDR clock, frame pair, data pairs
   * - ``lkb_*``
     - 
     - 
     - Link B, the same as link A
   * - ``tcam_cmd``
     - out
     - 72
     - TCAM command beat, LVCMOS18, from I/O registers
   * - ``tcam_first``, ``tcam_valid``
     - out
     - 1, 1
     - First beat of a command, valid beat
   * - ``tcam_par``
     - out
     - 3
     - Even parity: ``tcam_par[g]`` is the XOR of ``tcam_cmd[24g+23:24g]``
   * - ``tcam_rst_n``
     - out
     - 1
     - TCAM reset, asserted low
   * - ``tcam_clk``
     - out
     - 1
     - Forwarded 100 MHz TCAM clock
   * - ``tcam_rsp``
     - in
     - 40
     - TCAM response beat. The inputs are LVCMOS25, so the board must translate the TCAM's 1.8 V outputs to 2.5 V. The response budget assumes a translator delay of 1.0 to 2.8 ns.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1, 1, 1
     - Register port, SPI mode 0, LVCMOS25
   * - ``spi_miso``
     - out
     - 1
     - Register port read data. It is always driven and is low outside the data phase of a read.
   * - ``alarm``
     - out
     - 1
     - High while any bit of the ``ALARM`` register is set

Link physical layer
-------------------

Both directions of both links use the same framing. A link carries a clock pair at 250 MHz (DDR, so one bit time
is 2 ns), a frame pair and data pairs. The sender aligns every clock edge with a bit transition. The receiver
centres each pair on its own with an input delay line, so the sender need not match pair lengths beyond one bit
time.

- One word period is four bit times (125 MHz). A receive word has 32 bits on 8 data pairs, a transmit word 20 bits
  on 5 data pairs.
- Data pair *l* carries word bits 4\ *l*\ +3 down to 4\ *l*, bit 4\ *l*\ +3 in the first bit time.
- The frame pair carries one 4-bit symbol per word, first bit first: ``1000`` idle word, ``1110`` first word of a
  packet, ``1100`` any further word of a packet. Any other symbol is illegal. Every legal symbol begins with 1 and
  ends with 0, so the frame pair's 0-to-1 transition marks the word boundary.
- During idle words every data pair carries ``1010`` (receive word ``0xAAAAAAAA``, transmit word ``0xAAAAA``).
  The receiver trains its delay lines on this pattern, and only on runs of at least three idle words, so the
  sender must send idle words whenever it has no packet. Without such runs, locking is not guaranteed. A receiver
  that has not locked within 2\ :sup:`17` core cycles (1.75 ms) is reset and starts its training again.
- A packet is a run of words that begins with a ``1110`` word and continues with ``1100`` words. It ends at the
  next idle or first word. The last word of a request packet is its CRC word.

A receiver locks when its eye alignment is done and it has then seen 64 legal symbols in a row. It loses lock when
it sees 4 illegal symbols within any 16 words, or when the core domain sees no receive clock edge for 1 us. Lock
loss is handled as described under link loss below. The receiver keeps retraining while unlocked and relocks
without help from software.

Request packets
---------------

Request packets travel from a processor to the device in 32-bit words. The last word is a CRC-32/MPEG-2 over all
earlier words of the packet (polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, no final
XOR, word bit 31 first).

Header word 0:

=======  ==================================================================================
Bits     Field
=======  ==================================================================================
31:30    Type: 0 search, 1 table write, 2 link control, 3 reserved (answered BAD_REQUEST)
29       Priority: 1 makes a search (type 0) a priority search when the device is built with
         ``PRIORITY_CLASS`` = 1. Ignored for every other type, and for every type with
         ``PRIORITY_CLASS`` = 0.
28:27    Segment count minus 1
26:15    Context (12 bits)
14:11    Profile (4 bits, 16 profiles per link)
10:0     Reserved, send zero. Ignored.
=======  ==================================================================================

A search carries *n* segments of 80 bits (*n* = 1 to 4) after the header. The segments are packed into whole
words, segment 0 first and each segment from bit 79 down, and the last word is zero-padded. A table write has a
second header word and then its data and mask segments. A link control packet has only its header and CRC.

.. list-table:: Packet lengths in words, CRC included
   :header-rows: 1

   * - Type
     - Segment count field 0
     - 1
     - 2
     - 3
   * - Search, or reserved type 3
     - 5
     - 7
     - 10
     - 12
   * - Table write
     - 6
     - 8
     - 11
     - 13
   * - Link control
     - 2
     - 2
     - 2
     - 2

The receiver computes the length from the header word. A packet whose CRC fails, whose length differs from that
value, or which does not fit in the receiver's packet FIFO is dropped and counted. A packet with both a bad CRC and
a wrong length counts once, in ``CRC_ERRORS``. A packet longer than its header gives counts as a length mismatch in
``FRAMING_ERRORS`` bits 15:0, however long it is. A dropped packet takes no key store slot and gets no result. Its
credit comes back through the next link control packet.

Table write
~~~~~~~~~~~

Header word 1 of a table write is ``{2'b00, database[5:0], index[23:0]}``. The segment count field must be 1 for an
80-bit entry (segments: data, mask) or 3 for a 160-bit entry (segments: data high, data low, mask high, mask low).
The profile field is ignored. A mask bit of 1 means that the key bit must match. The context must be idle, as for
a search, and the write's acknowledgement comes back on it.

Link control
~~~~~~~~~~~~

Word 0 is ``{2'b10, 18'b0, sent_count[11:0]}``, where ``sent_count`` is the number of packets other than link
control (type 3 included) that the processor has sent on this link since the device reset, modulo 4096. The
processor sends one at least every 10 us, and as its first packet whenever it restarts the link. A link control
packet takes no credit and gets no result. On a good link control packet the device computes
``lost = sent_count - received_count`` (modulo 4096), where ``received_count`` counts the good packets other than
link control, adds ``lost`` to the freed count and sets ``received_count`` to ``sent_count``. A packet of type 3
must be counted on both sides, because it is answered BAD_REQUEST and its credit is returned like any refused
request.

Priority search
~~~~~~~~~~~~~~~

The device has a priority class for control-plane searches, built in only when ``kaimai_top`` has the parameter
``PRIORITY_CLASS`` = 1. The image of this release (1.1) is built with ``PRIORITY_CLASS`` = 0, in which header bit 29
is ignored and every search is handled as a normal one. Release 2.0 is to build the image with 1.
The rest of this subsection describes ``PRIORITY_CLASS`` = 1.

A priority search is a search packet with bit 29 set, the same in every other field and length, and it goes through
the same request checks. Its result has the format and statuses of any search result, on its own context. It is
admitted ahead of the packing window and its keys go into the next command, by these rules:

.. list-table:: Admission with ``PRIORITY_CLASS`` = 1
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - Normal search or table write
     - Priority search
   * - Charge counted against the limit
     - Its own charge, as with ``PRIORITY_CLASS`` = 0
     - One command slot, whatever its segments
   * - Charge limit
     - ``ADMIT_LIMIT`` - 2 slots for everything pending, priority searches included
     - None. Fewer than two priority searches may be pending (admitted, beat 0 of the command not yet sent).
   * - Rate
     - No limit
     - Fewer than two priority searches admitted in the last 75 core cycles (1 us)
   * - Requests held in the packer
     - Fewer than 14
     - Fewer than 16
   * - When a rule fails
     - Waits for admission, then BUSY (request checks below)
     - BUSY at once, without waiting

A priority search does not spend its link's admission wait. It may be admitted while a normal request ahead of it on
the same link waits for admission, and that request is then neither refused nor made BUSY because of it. A priority
search is not ordered against table writes, so to see a write it must be sent after the write's acknowledgement (see
where requests meet). The specification's section on priority searches gives the bound on its wait from admission to
beat 0, which is shorter than the normal one.

Request checks
~~~~~~~~~~~~~~

A good packet is answered at once without taking a slot when any of these holds. The checks are made in this
order, and the first that holds gives the status. A packet cut by a link loss is not checked. It is answered FLUSH
without fields, even when its header was taken before the loss.

#. BAD_REQUEST: the type is 3, or a table write's segment count field is 0 or 2, or a search's profile entry is not
   valid, or its segment count differs from the profile's, or a pair flag of the profile names a segment beyond the
   request's count (``pair01`` needs 2 or more segments, ``pair23`` needs 4), or the profile entry or a word of
   the packet was read with an uncorrectable error.
#. DUPLICATE: the context is not idle. The request that holds the context is not affected.
#. BUSY, for a normal request: the admission charge with this request included would exceed ``ADMIT_LIMIT``
   (``ADMIT_LIMIT`` - 2 with ``PRIORITY_CLASS`` = 1), or the packer already holds 16 requests (14 with
   ``PRIORITY_CLASS`` = 1), for the whole of the request's admission wait (at most 320 ns and one answer, shared by
   a busy period of the link, see the specification's admission section). For a priority search: two priority
   searches are pending, or two were admitted in the last 75 core cycles, or the packer holds 16 requests, when
   it asks, with no wait. For both: the link's key store half has no free slot (only possible if the processor
   overruns its credit).

Profile table
~~~~~~~~~~~~~

Each link has 16 profiles, written through the register port. A profile entry is 29 bits:

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
28       Valid
27:26    Segment count minus 1
25       ``pair01``: segments 0 and 1 form one 160-bit key
24       ``pair23``: segments 2 and 3 form one 160-bit key
23:18    Database of segment 3
17:12    Database of segment 2
11:6     Database of segment 1
5:0      Database of segment 0
=======  ==========================================================================

Segment *i* is searched in database ``db``\ *i*. A 160-bit key is searched in the database of its even segment,
with the even segment as the high half.

Result packets
--------------

Result packets travel from the device to a processor in 20-bit words. A packet is a bit stream cut into words,
stream bit 0 in word 0 bit 19. The stream is the header, one 28-bit field per segment where the status carries
segments, a CRC-16/CCITT-FALSE over all earlier bits of the stream (polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final XOR), and zero bits up to the end of the last word.

Header (20 bits): ``{type[19:18], context[17:6], status[5:2], nseg_minus1[1:0]}``. The type is 0 for a search
result, 1 for a table write acknowledgement and 2 for a credit word, and ``nseg_minus1`` repeats the request's
segment count field. A segment field is ``{lane_status[27:25], hit[24], index[23:0]}``.

.. list-table:: Request status
   :header-rows: 1
   :widths: 8 20 12 60

   * - Code
     - Name
     - Fields
     - Meaning
   * - 0
     - OK
     - one per segment
     - Every lane completed with lane status OK
   * - 1
     - BUSY
     - none
     - Refused by admission, nothing stored
   * - 2
     - DUPLICATE
     - none
     - The context was not idle
   * - 3
     - BAD_REQUEST
     - none
     - See request checks
   * - 4
     - FLUSH
     - none
     - The link was lost before any segment of the request was sent to the TCAM
   * - 5
     - LANE_ERROR
     - one per segment
     - At least one lane status is not OK
   * - 6
     - RELEASED
     - none
     - The request held its context for over a sweep pass without ending, and the device released the context
       (see below)

.. list-table:: Lane status
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - ``hit`` and ``index`` are the TCAM's answer
   * - 1
     - TIMEOUT
     - The response beat was missing, late, duplicated or had bad parity
   * - 2
     - TCAM_ERROR
     - The response beat had its error bit set
   * - 3
     - FLUSH
     - The request's link was lost after its admission
   * - 4
     - ECC_ERROR
     - Uncorrectable error in the key store or the response buffer word of this lane

When a search lane's status is not OK, ``hit`` and ``index`` are zero. Both segments of a 160-bit key report
the same lane status, hit and index. A write acknowledgement has ``hit`` = 0 and carries the written index when
its lane status is OK or TCAM_ERROR, and zero otherwise.

.. list-table:: Result lengths
   :header-rows: 1

   * - Packet
     - Stream bits
     - Words
   * - Search result, 1, 2, 3 or 4 segments
     - 64, 92, 120, 148
     - 4, 5, 6, 8
   * - Write acknowledgement (one field, ``index`` = written index, ``hit`` = 0)
     - 64
     - 4
   * - Result without fields (BUSY, DUPLICATE, BAD_REQUEST, FLUSH, RELEASED)
     - 36
     - 2
   * - Credit word
     - 20
     - 1

A write acknowledgement has status OK or LANE_ERROR and ``nseg_minus1`` = 0. A refused or flushed table write is
answered with type 1, the status and the write's own segment count field, without fields. A packet of type 3 is
answered as a search result (type 0) with status BAD_REQUEST and its own segment count field.

A RELEASED result always has type 0 and ``nseg_minus1`` = 0, whatever the request was, because the device no longer
knows it. It comes from the device's sweep, which releases a context that a request has held for over a whole
pass (3.55 ms at the default ``SCRUB_INTERVAL``), within two passes (7.10 ms) of the error that left the request
unable to end. A request that
ends normally always ends within 3 us plus ``TCAM_TIMEOUT``, so a processor sees RELEASED only for a request that it
has already timed out, and usually after DUPLICATE answers to its retries on that context. The context is idle when
RELEASED leaves. RELEASED carries no credit.

Credit words
~~~~~~~~~~~~

A credit word is a one-word packet ``{2'b10, freed_count[11:0], crc6[5:0]}``. ``crc6`` is a CRC over bits 19:6,
bit 19 first, with polynomial x\ :sup:`6` + x + 1 and initial value 0, no final XOR. ``freed_count`` is the number
of credits the device has returned on this link since the device reset, modulo 4096:

- key store slots released after the last segment of a request was read for the TCAM, or by the sweep when their
  release was lost,
- requests answered without a slot (BUSY, DUPLICATE, BAD_REQUEST, and FLUSH for a packet cut by a link loss),
- ``lost`` counts from link control packets.

The device sends a credit word:

- as the first packet after the transmitter leaves reset,
- when ``freed_count`` has changed since the last credit word, at most once per 125 transmit clock cycles (1 us),
- when 1,250 transmit clock cycles (10 us) have passed since the last credit word, with the count unchanged.

A credit word waits for the end of a packet in progress, so the spacing can grow by one result packet (8 words).
The last rule keeps a lost credit word from stalling the link. A credit word can be lost to a bit error or while
the processor's receiver is training, and if it carried the last change, the count never changes again. The next
repeat brings a fresh copy within 10 us. A link control packet is not answered by a credit word of its own.

Each processor starts with 512 credits after the device reset and spends one per packet other than link
control.
Packets are never interleaved, so a credit word always sits between two result packets.

Results are sent in the order in which requests complete, which is not the order of arrival.

Examples
~~~~~~~~

The packets below agree with the encoders of the reference model (``model/cpp/kt_formats.cpp``). The CRCs give the
usual check values on the ASCII string ``123456789``: ``0x0376E6E7`` for CRC-32/MPEG-2 and ``0x29B1`` for
CRC-16/CCITT-FALSE.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Packet
     - Words, first word first
   * - Search, context 0x123, profile 2, one segment ``0x0123456789ABCDEF0123``
     - ``00919000 01234567 89ABCDEF 01230000 B8C2ADE8``
   * - Its result: OK, hit, index 0xABC
     - ``048C0 1000A BC5E6 20000`` (CRC-16 ``0x5E62``)
   * - BUSY result on context 0x123, one segment
     - ``048C4 DD7C0``
   * - Link control, ``sent_count`` = 0x2A5
     - ``800002A5 27FA430C``
   * - Credit word, ``freed_count`` = 0x155
     - ``85570`` (``crc6`` = ``0x30``)

TCAM port
---------

The port runs on ``tcam_clk`` at 100 MHz (assumed TCAM limit). One beat moves per clock cycle, a command is six
beats, and the device starts at most one command every six cycles (assumed TCAM rate: one command per 60 ns).
``tcam_valid`` is high on all six beats and ``tcam_first`` on beat 0. Between commands ``tcam_valid`` is low and
``tcam_cmd`` and ``tcam_par`` are zero. Every output leaves from an I/O register on one clock.

Search command (assumed format), beat 0:

=======  ====================================================================
Bits     Field
=======  ====================================================================
71:68    Opcode ``0x1``
67:60    Tag: the command's sequence number, modulo 256
59:56    ``lane_valid[3:0]``
55       ``pair01``: lanes 0 and 1 carry one 160-bit key
54       ``pair23``: lanes 2 and 3 carry one 160-bit key
53:48    Database of lane 3
47:42    Database of lane 2
41:36    Database of lane 1
35:30    Database of lane 0
29:0     Zero
=======  ====================================================================

Beats 1 to 5 carry 360 bits: the keys of lanes 0 to 3, 80 bits each, lane 0 first and each key from bit 79 down,
then 40 zero bits. Key 0 is beat 1 bits 71:0 followed by beat 2 bits 71:64. A 160-bit key takes an aligned lane
pair with its high half in the even lane. The even lane's database field names the database, and the odd lane's
field repeats it. Invalid lanes carry zero keys and zero databases.

Write command (assumed format), beat 0: ``{opcode 0x2, tag[67:60], 4'b0001, wide[55], 1'b0, database[53:48],
index[47:24], 24'b0}``. Beats 1 to 5 carry the data and then the mask in the same bit stream (80 or 160 bits each,
``wide`` = 1 for 160), zero-filled. For an 80-bit entry the data sits where key 0 would and the mask where key 1
would.

Lookup rule (assumed): a key matches an entry when ``((key ^ data) & mask) == 0``, and the lowest matching index
wins. A search of a 160-bit database with one lane, or of an 80-bit database with a pair, returns the error bit.

Response beat (assumed format):

=======  ==================================================================
Bits     Field
=======  ==================================================================
39       Valid
38:31    Tag of the command
30:29    Lane
28       Hit
27:4     Index
3        Error
2        Write response
1        Zero
0        Parity: the XOR of bits 39:1 (even parity)
=======  ==================================================================

Response timing (assumed): the TCAM returns one beat per valid lane of a command, in lane order and on consecutive
cycles, and commands in issue order. The first beat of a command is sampled by the device exactly ``TCAM_LATENCY``
cycles after the cycle in which it drove beat 0. A pair returns a beat for each of its two lanes with the same hit
and index. A write returns one beat on lane 0 with the write bit set, hit 0 and the error bit as its status.

The device treats the responses as follows:

- A beat with bad parity is discarded and counted. Its lane later times out.
- The device expects every valid lane in order. Before it accepts a beat, it gives TIMEOUT to every lane that
  should have come earlier, including earlier lanes of the same command.
- A beat for a lane that is already complete or timed out (late or duplicate) is discarded and counted.
- Every lane of a command ages from the command's beat 0 at the pins, for searches and table writes alike. Once
  ``TCAM_TIMEOUT`` + 2 cycles have passed since beat 0, the lanes still without a beat are marked missing and get
  TIMEOUT, and a beat sampled after the mark is late. A beat sampled within ``TCAM_TIMEOUT`` - 4 cycles after beat 0
  is always taken while extra beats stay within the limits given below. The last lane of a four-lane command is sampled ``TCAM_LATENCY`` + 3 cycles after beat 0, so
  ``TCAM_TIMEOUT`` is at least ``TCAM_LATENCY`` + 8, which leaves one cycle to spare.
- The TIMEOUT write of lane *k* of a command without beats leaves the tag tracker ``TCAM_TIMEOUT`` + 9 + *k*
  cycles after beat 0 at the pins (49 to 52 cycles at ``TCAM_TIMEOUT`` = 40). When the lanes of many commands time
  out together, each write leaves within 8 cycles of that time.
- Beats wait for the tracker in a queue of eight, backed by an overflow queue of 512 beats in block RAM. A beat
  goes to the overflow queue while the queue of eight is full or the overflow queue holds beats, so beats stay in
  issue order. Lanes marked missing take no room in the queues and leave one per cycle. A beat that finds both
  queues full is discarded and counted, and its lane times out.
- A beat is the answer of the last command issued with its tag before the beat was sampled, and never of a command
  issued later, however long it waits in the queues. The device does not check the TCAM latency, so a beat of an old
  command that comes after the next command with its tag has been issued is taken as that command's answer. The
  tracker takes a beat answered in time in one cycle. A beat that comes before the oldest waiting lane (a duplicate,
  a late beat, or a stray whose tag had no recent command) is discarded in one cycle, the cycle it reaches the head
  of the queue, beside whatever that lane does. A beat after the oldest waiting lane is classified in three cycles
  and then passes the lanes in front of it, as described below.
- Extra beats wait in the same queues as the beats answered in time. The bus carries at most one beat per cycle
  and the tracker removes one per cycle, so extra beats alone never build a backlog. A backlog forms behind lost
  beats and while the splitter holds the tracker. While it lasts longer than ``TCAM_TIMEOUT`` - ``TCAM_LATENCY``
  - 7 cycles, beats answered in time reach the tracker after the timeout scan, their lanes are reported TIMEOUT,
  and results can leave later than the 3 us bound. At the full command rate of one command every six cycles the
  beats answered in time take four of every six tracker cycles, so the queues drain by a beat every three cycles.
  Their 520 beats therefore empty within 1,560 cycles, and from at most 1,560 + ``TCAM_TIMEOUT`` cycles after the
  last extra beat every lane answered in time completes OK again (18.2 us at the default ``TCAM_TIMEOUT`` of 256).
- When beats resume after an outage longer than the timeout window, up to about (``TCAM_TIMEOUT`` -
  ``TCAM_LATENCY``) x 2/3 lanes are still waiting. While the head beat is ahead of the head lane, each lane in
  front of it is marked missing as it enters the tracker, so these lanes leave one per cycle and the beats behind
  them wait in the overflow queue.

Example (checked against the reference model's encoder): a search with tag 0x14, lane 0 key
``0x0123456789ABCDEF0123`` in database 5 and lane 1 key ``0xFEDCBA9876543210FEDC`` in database 9 gives the beats
``114300009140000000``, ``0123456789ABCDEF01``, ``23FEDCBA9876543210``, ``FEDC00000000000000`` and two zero
beats, with ``tcam_par`` = ``100``, ``111``, ``111``, ``000``, ``000``, ``000``. A hit at index 0xABC on lane 1 of
that command returns the beat ``8A3000ABC0``.

``tcam_rst_n`` is low while the device is in reset, including while PLL_C has lost lock, and while
``CONTROL.tcam_reset`` is 1. Setting ``CONTROL.tcam_reset`` lets the command in progress leave whole, and the pin
falls at most 22 tcam cycles after the bit reaches the tcam domain, so no beat is sent while that hold keeps the pin
low. A device reset instead drops the pin at once, without waiting for ``tcam_clk``, and the command it cuts may show
up to two more valid beats after the pin falls. While the TCAM is held in reset no command is issued. Admitted
requests wait in the packer, new requests get BUSY once the admission charge is full and their admission wait is
over, and the latency bounds of the specification do not apply. Responses still outstanding when the hold starts
time out as usual.

Register port
-------------

The register port is an SPI slave in mode 0 (``spi_sclk`` idles low, both sides sample on the rising edge and
change on the falling edge), with ``spi_sclk`` up to 10 MHz. The device oversamples the port on the 75 MHz core
clock, so ``spi_sclk`` must stay high and low for at least 45 ns each, and ``spi_cs_n`` high for at least 45 ns
between frames. A frame whose ``spi_cs_n`` falls less than 100 ns after ``rst_n`` rises may be ignored whole,
because the port is still in reset then.

A frame starts when ``spi_cs_n`` goes low and is 56 bits long:

- an 8-bit command, bit 7 = 1 for a write, 0 for a read, bits 6:0 zero,
- a 16-bit word address,
- 32 bits of data.

For a write the data comes on ``spi_mosi``, and the register changes within 6 core cycles (80 ns) after the rising
edge of the last data bit. A write is discarded if ``spi_cs_n`` rises before the last data bit. For a read the
device decodes the address on the rising edge that samples its last bit and drives data bit 31 on ``spi_miso``. Each
further bit follows the rising edge that sampled the bit before it. Because of the oversampling, ``spi_miso``
changes between 25 ns and 75 ns after that rising edge, so at 10 MHz the master sees each bit at least 25 ns before
the next rising edge, where it samples it as in mode 0. A frame with a nonzero command bit in 6:0, or an address
that is not in the map, reads as zero and writes nothing. Writes to read-only registers are ignored. Raising
``spi_cs_n`` ends the frame at any point, and bits after the 56th are ignored.

Register map
~~~~~~~~~~~~

All registers are 32 bits and unused bits read as zero. Counters are 16 bits, saturate at 65535, are read-only
and are cleared only by the device reset. A counter read returns a value that was current at most 1 us before.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4B540001
     - Device and revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00000006
     - Bit 0 ``tcam_reset``: 1 holds the TCAM in reset. Bit 1 ``link_a_enable``, bit 2 ``link_b_enable``: 0
       holds that link's receiver in reset, which the device handles as a link loss.
   * - 0x0002
     - ``HOLD_LIMIT``
     - RW
     - 20, note 1
     - Bits 7:0. The packer issues a partly filled command when its oldest key has waited this many core cycles,
       rounded up to a multiple of 4. Values above 52 break the 1 us packer bound of the specification. A
       priority search does not wait for it.
   * - 0x0003
     - ``ADMIT_LIMIT``
     - RW
     - 13, note 1
     - Bits 5:0. Admission limit in command slots. With ``PRIORITY_CLASS`` = 1 normal requests are admitted up
       to ``ADMIT_LIMIT`` - 2 slots, so values of 2 or less refuse every normal request, and priority searches
       are admitted by their own rules. Values above 13 break the 1 us packer bound of the specification.
   * - 0x0004
     - ``TCAM_LATENCY``
     - RW
     - 16
     - Bits 6:0. The TCAM's response latency in TCAM cycles (assumed 8 to 64). The device itself works from
       response order and ``TCAM_TIMEOUT``, so this value is kept for software and the testbench.
   * - 0x0005
     - ``TCAM_TIMEOUT``
     - RW
     - 256
     - Bits 10:0. Lane timeout in TCAM cycles after beat 0, from ``TCAM_LATENCY`` + 8 to 720.
   * - 0x0006
     - ``SCRUB_INTERVAL``
     - RW
     - 64
     - Bits 23:0. Cycles of each RAM's read clock between its scrub reads, 0 = off (for tests). A write above
       121 is stored as 121, which keeps the response buffer's scrub period within 10 ms. The sweep of stranded
       contexts and slots takes one step per this many core cycles plus one, so a sweep pass is
       4,096 x (``SCRUB_INTERVAL`` + 1) core cycles (3.55 ms at 64) and 0 stops the sweep too.
   * - 0x0007
     - ``ALARM``
     - R, W1C
     - 0
     - Sticky. Bit 0 uncorrectable error in any RAM or FIFO that has a ``RAM_ERRORS`` register, bit 1 voter
       mismatch in any triplicated unit (the freed count and register port copies included), bit 2 PLL_L or PLL_R
       out of lock, bit 3 configuration error (see configuration errors below). Write 1 to clear a bit. A bit whose
       cause persists is set again. ``alarm`` is the OR of the bits.
   * - 0x0008
     - ``RSP_PARITY_ERRORS``
     - R
     - 0
     - TCAM response beats discarded for bad parity
   * - 0x0009
     - ``RSP_LATE``
     - R
     - 0
     - TCAM response beats discarded as late or duplicate. A beat belongs to the last command issued with its
       tag before the beat was sampled. It is late when no lane of that command waits for it any more, and a
       duplicate when its own lane is already complete or timed out.
   * - 0x000A
     - ``LANE_TIMEOUTS``
     - R
     - 0
     - Lanes that the tag tracker completed with TIMEOUT. The OK half of a pair that takes its other half's
       TIMEOUT is not counted.
   * - 0x000B
     - ``RSP_DISCARDS``
     - R
     - 0
     - Bits 15:0 response beats discarded because the tracker's beat queue was full. Bits 31:16 beats whose tag
       no command of the last 128 had when the beat was sampled (the tag less the next tag, modulo 256, below 128),
       and tag map entries dropped as uncorrectable.
   * - 0x000C
     - ``COMMANDS``
     - R
     - 0
     - Bits 31:0. Commands issued, wrapping.
   * - 0x000D
     - ``SEARCH_LANES``
     - R
     - 0
     - Bits 31:0. Valid search lanes issued, wrapping. Lane fill is ``SEARCH_LANES`` / (4 x search commands).
   * - 0x000E
     - ``CONFIG_CHECK``
     - R
     - 0
     - Bit 0 error output of the configuration check (the last pass failed), bit 1 pass in progress, bits 31:16
       passes completed since the device reset, wrapping. Each bit is synchronized to ``core_clk``, not latched.
   * - 0x0010, 0x0018
     - ``LINK_STATUS`` A, B
     - R
     - 0
     - Bit 0 receiver locked, bit 1 link up (link manager), bit 2 transmit PLL locked, bit 3 enabled, bits 6:4
       epoch, bits 10:8 receiver state (0 eye and word alignment, 1 retry, 2 counting legal symbols, 3 locked,
       4 lost), bits 14:12 link manager state (0 reset, 1 flush, 2 hold, 3 training, 4 up, 5 gearbox
       sequence), bits 27:16 ``freed_count``. While the receiver is held in reset, bit 0 reads 0 and bits
       10:8 read 1 (retry), also when its receive clock has stopped.
   * - 0x0011, 0x0019
     - ``CRC_ERRORS`` A, B
     - R
     - 0
     - Packets dropped for a bad CRC
   * - 0x0012, 0x001A
     - ``BUSY_COUNT`` A, B
     - R
     - 0
     - BUSY results
   * - 0x0013, 0x001B
     - ``DROPPED_RESULTS`` A, B
     - R
     - 0
     - Result packets dropped because the transmitter was in reset or its FIFO was full
   * - 0x0014, 0x001C
     - ``REJECTS`` A, B
     - R
     - 0
     - Bits 15:0 DUPLICATE results, bits 31:16 BAD_REQUEST results
   * - 0x0015, 0x001D
     - ``LINK_CONTROL`` A, B
     - R
     - 0
     - Bits 31:16 link control packets received. Bits 15:0 read zero in this release.
   * - 0x0016, 0x001E
     - ``FRAMING_ERRORS`` A, B
     - R
     - 0
     - Bits 15:0 illegal frame symbols and length mismatches, bits 31:16 packets dropped because the packet FIFO
       was full
   * - 0x0017, 0x001F
     - ``INTEGRITY`` A, B
     - R
     - 0
     - Four fields, each the low 8 bits of a 16-bit saturating count. Bits 7:0 parity errors on transfers into
       the context allocator (admission answers, flush reports, link status). Bits 15:8 event bundles dropped by
       the freed count for bad parity. Bits 23:16 uncorrectable result words at the transmitter. Bits 31:24
       freed-count snapshots dropped at the transmitter for bad parity.
   * - 0x0020 + *k*
     - ``RAM_ERRORS`` *k*
     - R
     - 0
     - Bits 15:0 corrected and bits 31:16 uncorrectable errors of RAM *k*, scrubber and readers together
   * - 0x0040 + 4\ *u* + *c*
     - ``VOTER_MISMATCH`` *u*, *c*
     - R
     - 0
     - Cycles in which copy *c* (0 to 2) of triplicated unit *u* saw any voted bit differ
   * - 0x0100 + *p*
     - ``PROFILE_A`` *p*
     - RW
     - 0 (invalid)
     - Bits 28:0 profile entry *p* (0 to 15) of link A
   * - 0x0110 + *p*
     - ``PROFILE_B`` *p*
     - RW
     - 0 (invalid)
     - Bits 28:0 profile entry *p* of link B

Note 1: the reset values of ``HOLD_LIMIT`` and ``ADMIT_LIMIT`` come from the packer model run at the reference
load: ``HOLD_LIMIT`` = 20 core cycles, ``ADMIT_LIMIT`` = 13 slots. ``HOLD_LIMIT`` values above 124 are stored as
written and act as 124.

.. list-table:: RAM numbers *k* (link B adds 8 to link A's number)
   :header-rows: 1

   * - *k*
     - RAM
     - *k*
     - RAM
   * - 0, 8
     - Profile table A, B
     - 4, 12
     - Descriptor flush view A, B
   * - 1, 9
     - Context table A, B
     - 5, 13
     - Slot free list A, B (free list and slot state table together)
   * - 2, 10
     - Key store A, B
     - 16
     - Tag map, entries and name words together
   * - 3, 11
     - Descriptor RAM A, B (full word and naming codeword together)
     - 17 to 20
     - Response buffer banks 0 to 3
   * - 6, 14
     - Result store A, B
     - 21
     - Descriptor FIFO and the immediate result FIFOs of both links
   * - 7, 15
     - Packet, retire and release FIFOs A, B
     - 22, 23
     - Result crossing FIFO A, B
   * -
     -
     - 24
     - Release skid FIFOs and completion queues of both links

Numbers 25 to 31 are unused and read as zero. A FIFO counts a word as it reaches the FIFO's output, so a word
that is never read is never counted. The emitter stages ahead of the result stores carry no SECDED and have no
number. Uncorrectable result words taken by the transmitter are also counted in ``INTEGRITY``.

.. list-table:: Triplicated unit numbers *u*
   :header-rows: 1

   * - *u*
     - Unit
     - *u*
     - Unit
   * - 0
     - Packer
     - 4, 5
     - Link A, B receiver state machine
   * - 1, 2
     - Context allocator A, B
     - 6, 7
     - Link A, B manager
   * - 3
     - Tag tracker
     - 
     - 

The freed count of each link and the configuration registers of the register port are triplicated too, but have
no number. A mismatch in them sets ``ALARM`` bit 1 only.

A profile write applies to every packet whose header the parser reads after the write. A packet already past the
parser keeps the profile it was checked against.

Configuration errors
~~~~~~~~~~~~~~~~~~~~

The device checks its own configuration memory in the background (the ECP5 soft error detection block, SED). Each
pass reads the whole configuration memory and compares its CRC with the one that configuration loaded, and passes
follow each other from the end of configuration on. A failed pass sets ``ALARM`` bit 3.

A configuration error is not a logic upset. The voters and SECDED codes mask an upset in a register or RAM word,
which the next write or scrub repairs, and ``ALARM`` bits 0 and 1 report those. An upset in the configuration
memory changes the circuit itself (a LUT, a routing multiplexer, a clock enable) and stays until the device is
configured again, because the device never rewrites its configuration. A device reset does not repair it. The
processor should therefore:

- take ``ALARM`` bit 3 as a request to reconfigure the device, and reconfigure it,
- treat every result received from two passes before the alarm up to the reconfiguration as suspect, since one
  configuration upset can stop two copies of a triplicated unit (see the specification, clock network exposure),
- expect bit 3 to come back after a clear while the upset is still in place, since every following pass fails.

``CONFIG_CHECK`` shows whether the check runs at all: its pass count must advance once per pass period after
configuration. A count that stays at zero means that the bitstream does not enable the block.

Link loss, relock and resets
----------------------------

Each link has a 3-bit epoch, visible in ``LINK_STATUS``. It is 0 after the device reset and advances by one only
when a link that was up is lost. A request records the epoch at admission. When link A is lost (lock loss, or
``link_a_enable`` cleared):

- link A's receiver is held in reset until it relocks, and packets in flight on the wire are lost,
- a packet cut by the loss counts once in ``CRC_ERRORS`` or as a length mismatch in ``FRAMING_ERRORS``, or not at
  all,
- packets still in link A's packet FIFO are discarded without a result, and their credits come back through the
  next link control packet,
- every link A request with no segment sent to the TCAM yet is removed and answered FLUSH without fields,
- every link A request with some segment sent completes with FLUSH on every lane, after any number of losses of
  its link and however long it waits (for example while ``CONTROL.tcam_reset`` holds the TCAM),
- link A's transmitter keeps running, so these results and the credit words reach processor A,
- link B is not affected.

After relock the processor sends a link control packet first, and the lost count restores its credits.

When the transmitter of a link is reset (its PLL lost lock, or its transmit clock stopped for more than 160 ns),
results for that link are dropped and counted while it is in reset, and their contexts and slots are released as
usual. Once the PLL has locked again and the clock runs, every transmit pair, the clock pair included, stays low for
about 21 core cycles (280 ns) while the gearbox sequence runs. On leaving reset it sends a credit word first.
A processor that waits on a dropped result times the context out itself. The device has released it, so the
context can be reused at once.

The device reset (``rst_n`` low, or PLL_C losing lock) returns every register to its reset value, every context to
idle, every count to zero and every credit to the processor. After it the transmitters send idle words until they
have a packet, starting with a credit word of count zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests on one context of one link
     - The first to reach the context table is admitted. The second gets DUPLICATE unless the first has already
       been retired. This holds for back-to-back requests and for any gap between them.
   * - A request on a context whose result the processor has received
     - Admitted. The context is retired within 8 core cycles of the result being committed to the transmitter,
       which is shorter than the quickest round trip through the processor.
   * - The same context number on both links
     - Independent. Contexts, slots and response buffer rows are per link.
   * - One key store slot
     - A slot is reused only after the last segment of its request was read for the TCAM. Its credit returns
       then, so a processor within its credit never finds the half full.
   * - One response buffer row (link, context, segment)
     - Written only by the lanes of the request that holds the context, and read once when that request
       completes. A beat of an earlier request on the same context is discarded as late.
   * - Table write and normal search on one entry, same link
     - Issued in arrival order. A search that arrives after the write sees the new entry, and one that arrives
       before sees the old entry.
   * - Table write and search on one entry, different links
     - The order is free. The search sees either the old or the new entry, whole.
   * - Two table writes on one entry
     - Same link: arrival order, the later write stays. Different links: the order is free.
   * - Scrub write-back and a write to the same RAM word
     - The write wins. A write-back is cancelled when its word was written after the scrub read. Only RAMs whose
       two ports share a clock write back at all.
   * - Keys of both links in one command
     - Allowed. Each lane's response goes to its own link and context. When requests of both links arrive in one
       core cycle, link A's enters the packing window first.
   * - Profile write and a packet using that profile
     - The order is free for a packet whose header the parser reads within 4 core cycles of the write.
   * - Link control packet and requests on the same link
     - Processed in arrival order, so ``sent_count`` covers every request received before it.
   * - Request arriving while its link is being flushed
     - Not possible, since its receiver is in reset. Packets received after relock belong to the new epoch.
   * - Table write and an earlier normal search of several segments, same link
     - The write issues only after every segment of every earlier normal request of its link has issued, so the
       search sees the old entry in all of its segments, even when they go in different commands.
   * - Priority search and a normal search, same link or different links
     - The order of their commands is free. A priority search usually takes the next command, ahead of normal
       searches admitted before it. Each gets its own result, and the normal search keeps its bounds of the
       specification. Results leave in completion order.
   * - Two priority searches
     - The older is selected first. Both go in one command when their lanes fit, otherwise the older issues first.
       A third that asks while two are pending, or within 75 core cycles of the older of two admissions, gets BUSY.
   * - Priority search and a table write on one entry admitted before it, same link or different links
     - The order is free. The search sees the old or the new entry, the same in all of its segments, since they
       go in one command. A search sent after the write's acknowledgement sees the new entry, because the write
       has left the pins by then. A search sent before it may see either.
   * - Priority search and a table write on one entry admitted after it
     - The order is free, on either link. A write that must not change the search's answer is sent after the
       search's result.
   * - Priority search and a normal request of its link waiting for admission
     - The priority search may be admitted first. The waiting request keeps its own admission wait and is
       admitted or gets BUSY as if the priority search had not come. A priority search queued behind other normal
       requests of that link waits behind them.
   * - Priority search and a loss of its own link
     - As for a normal search. If its command has not issued, it is removed and answered FLUSH without fields.
       If it has, the search completes with FLUSH on every lane.
   * - Priority search and a loss of the other link
     - Not affected, and its wait bound holds through the flush.
   * - Priority search and a sweep visit on its context
     - As for any request, ordered at the context table's decision stage. The admission clears the age mark, and
       the search ends long before a pass, so the sweep never releases it.
   * - Search with bit 29 set and ``PRIORITY_CLASS`` = 0
     - A normal search, with every rule of a normal search.
   * - Link loss and a late response of that link
     - A request with a segment already issued completes with FLUSH on every lane, whether its beats arrive, are
       lost or come after the lane's timeout. A beat after its lane's timeout is discarded and counted in
       ``RSP_LATE``. The context stays busy until that result is committed, so no beat of the old epoch can
       complete a request sent after relock.
   * - Link loss and a command already issued or handed to the TCAM side
     - The command leaves whole, with every lane it carries. Each request with a segment in it, or in any earlier
       command, stays, its remaining segments issue normally, and it completes with FLUSH on every lane. Only
       requests with no segment issued are removed, and they get FLUSH without fields.
   * - ``HOLD_LIMIT`` or ``ADMIT_LIMIT`` written under traffic
     - The packer uses the new value from its next decision after the write lands. Requests already admitted stay
       admitted when a lowered limit puts the charge above it, and a new request is admitted only when the charge
       with it included is within the new limit (less two slots for a normal request with ``PRIORITY_CLASS`` =
       1). Priority admission does not depend on ``ADMIT_LIMIT``.
   * - ``TCAM_TIMEOUT`` written under traffic
     - The new value crosses to ``tcam_clk`` as a whole and applies to every outstanding lane from then on,
       including lanes already waiting. The oldest waiting command is compared with it every cycle, and each
       lane also as it enters the tracker. A lane already marked leaves with TIMEOUT even if the value is raised
       meanwhile. A lowered value can time out a lane whose beat was still on its way.
   * - ``SCRUB_INTERVAL`` written under traffic
     - Each scrubber takes the new interval for its next scrub read. Results are not affected.
   * - ``CONTROL.tcam_reset`` set under traffic
     - Issue stops at a command boundary, no command is cut, and lanes already issued time out as usual. Requests
       wait in the packer or get BUSY while the bit is set.
   * - ``CONTROL.link_*_enable`` cleared or set under traffic
     - Clearing is a link loss of that link (see above). Setting lets the link manager train the link. The other
       link is not affected either way.
   * - ``ALARM`` cleared in the cycle of a new event
     - The event wins, and the bit stays set.
   * - Sweep visit and a request, retirement or flush on the same context
     - Ordered by the cycle in which each reaches the context table's decision stage, and each sees the writes of
       those before it. A request admitted before the visit clears the age mark, so the visit only marks it.
   * - RELEASED and a late result or retirement of the same request
     - Possible only for a request older than a sweep pass, which a request that can still end never is. The first
       to reach the context table wins. A retirement that finds the context idle leaves it idle, and a sweep visit
       that finds it idle sends nothing. The processor can receive both the result and RELEASED, in either order,
       and takes the first as the end of the request.
   * - Sweep release of a slot and a release of the same slot
     - A slot is released by the sweep only when it has stayed allocated for a whole pass, and the sweep drops its
       visit if any other write to the slot is made or waiting meanwhile. A slot that the sweep finds free is never pushed.
