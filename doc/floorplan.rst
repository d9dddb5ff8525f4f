Kaimai search co-processor: floorplan
=====================================

The three copies of every triplicated unit sit in three domains that cover the whole die as a checkerboard of
blocks. Copy *k* of the packer, both context allocators, the tag tracker, both link managers, both receive state
machines, both freed counts and the register port is held to domain *k*, and every other cell may use any tile.
Any two tiles of different domains have at least 2 tiles between them, so one configuration upset in logic or
local routing reaches at most one copy. The rules, the fill arithmetic and the upset model are in the
specification's section on domains and the upset model, and this note gives the figures that the hand-off needs.

Blocks
------

.. list-table:: Blocks (nextpnr tile coordinates, inclusive)
   :header-rows: 1
   :widths: 20 80

   * - Axis
     - Blocks
   * - Columns (one per clock tap range, 2 gap columns between)
     - X2-20, X23-42, X45-66, X69-85, X88-103, X106-124
   * - Rows (9 logic rows each, 2 gap rows between; block RAM and DSP rows not counted)
     - Y2-11, Y14-23, Y26-35, Y38-47, Y50-59, Y62-71, Y74-83, Y86-93

Block (*b*, *c*), row *b* and column *c* counted from 0 at the top left, belongs to domain (*b* + *c*) mod 3.
``flow/domains.py`` builds the layout from ``globals.json`` of the Trellis database, and ``make domain-fill``
prints it.

Fill per domain
---------------

On the packed netlist of the release RTL (commits 8c676d4 and e82b3af, one netlist) the copies fill their domains as follows, against the
specification's limit of 65% for every slice bel type.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Domain
     - ``TRELLIS_COMB`` (LUT sites)
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
   * - 0
     - 13,563 of 21,488 (63.1%)
     - 4,962 of 21,488 (23.1%)
     - 48 of 2,686 (1.8%)
   * - 1
     - 13,565 of 21,168 (64.1%)
     - 4,962 of 21,168 (23.4%)
     - 48 of 2,646 (1.8%)
   * - 2
     - 13,715 of 21,528 (63.7%)
     - 4,962 of 21,528 (23.0%)
     - 48 of 2,691 (1.8%)

The cells of no copy take 35,688 of the 42,797 LUT sites left (83.4%). The whole device uses 76,531 of its 83,640
LUT sites (91.5%) after the unzoned placement of seed 1. On the netlist of f951c1b the fullest domain was at 63.8%
and the cells of no copy at 78.4%.

Placement
---------

``make pnr`` places with the static placer and three nextpnr regions, one per domain, each with an escape lattice
(the first slice of one tile in every 3 by 3 square, open to every region) that keeps the annealing refinement from
searching without end. On seeds 1 to 4 the placer leaves 6,452 to 7,432 LUT and flip-flop pairs of the copies
outside their domain, most of them on lattice slices.

``flow/domain_anneal.py`` then anneals the LUT and flip-flop pairs of the whole die. A pair of copy *k* that lies in
domain *k* stays there, a pair left outside may only move into domain *k*, and pairs of no copy go anywhere, gaps
included. Each stray costs a penalty that grows with every temperature step, so the strays are drawn in while the
placement rearranges round them, and a last pass puts any that remain in the cheapest of a sample of sites in
their domain. The cost also counts the routing demand of each bin of 3 by 3 tiles above 1.3 times the mean, the
demand of a net being its half perimeter spread evenly over the bins of its box. A pair whose LUT and flip-flop
belong to two copies first sends one of them to a free bel of its own domain nearby. Carry chains, LUT RAMs and
the pairs that found no such bel are left to ``flow/domain_legalise.py``, which moves them whole into the nearest
slices of their domain, 385 to 568 cells on seeds 1 to 4. ``flow/domain_refine.py`` then anneals the pairs within their domains once
more from a low start (5 tiles), under the same control set rules of the tile and the slice, before routing.
``flow/domain_check.py`` checks the routed netlist. The placement pictures and the run figures are in
``runs/domains/``, with the domains shaded and the copies coloured.

Clock network exposure
----------------------

No tap bit reaches two domains, but a spine bit reaches every domain in its strip and a quadrant selection bit every
domain in its quadrant. Counted from the Trellis database on unzoned placements of 7de3ef5 with the domain
footprints, the configuration bits whose single upset stops the clock of two copies of a unit are 207 for
``core_clk``, 197 for ``tcam_clk`` and 25 and 24 for the two receive clocks, 167 of them each time the settings of
the PLL that sources the clock (``runs/clock_exposure/``). These bits are answered by configuration error detection
and reconfiguration. The image does not yet instantiate the soft error detection block.
