==========
Floorplan
==========

Design
======

The floorplan is made mainly of hard blocks. Before placement,
``flow/floorplan.py`` (run by nextpnr as its pre-place script) binds every
EBR and multiplier of a unit to the free site nearest that unit's anchor in
``constraints/floorplan.csv``. The timing-driven static placer then puts the
unit's logic around its hard blocks. Logic is constrained in a few places
only, all for grade 7 (section Grade 7): the MAC transmit core and the
descriptor FIFO are held to regions, the registers behind the deframer EBRs
stay next to their EBRs, and the capture logic is bound beside the ADC pins.
The LPF holds no placement constraint.

The LFE5U-85F has seven hard-block rows of 52 sites each: multipliers in rows
10, 34 and 58 and EBRs in rows 22, 46, 70 and 82, with rows counted from the
top edge. The anchors place each link's units in a column of their own, the
two subtractors in the middle of the die and the correction and the host
block near the top edge:

* link k sits at x = 17 + 31 k, with pass 3 at the top and the estimator at
  the bottom: pass 3 demodulator (y 16), stage 2 remodulator (28), pass 2
  demodulator (40), stage 1 remodulator (52), pass 1 demodulator (64) and
  estimator (80),
* deframer k sits eight tiles right of its link column in the EBR row 22,
* subtractor 1 is at (62, 76) and subtractor 2 at (62, 34), between the
  columns of links 1 and 2,
* the correction is at (80, 16) and the host block, with the snapshot, at
  (96, 16), near the top edge where banks 0 and 1 are.

The sample FIFO and the crossings have no hard blocks and no anchor, and the
placer puts them freely. The MAC transmit core and the descriptor FIFO are
held to regions, and the capture logic is bound beside the ADC pins before
placement (section Grade 7). The ADC lanes and the
RGMII lines keep their I/O registers in the I/O ring of their pins (*Pin and
bank plan*, section I/O settings).

Every stream into and out of a subtractor is registered at both ends, because
a subtractor's 16 delay-line EBRs spread over two rows and its remodulators
over four columns.

Anchors and hard blocks
=======================

The table gives every anchor of ``constraints/floorplan.csv`` with the
number of hard blocks bound to it and the distance from the anchor to the
farthest of them, on seed 1 at commit b108629 (run record *Clock loads,
crossings and hard-block placement of the grade 8 merged image*). The binding
is made before placement from the anchors alone, so it should not change with
the seed, but only seed 1 was read.

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 14 18

   * - Unit
     - Anchor (x, y)
     - EBRs
     - Multipliers
     - Farthest (tiles)
   * - demodulator, link 0, pass 3
     - 17, 16
     - 7
     - 7
     - 14.3
   * - remodulator, link 0, stage 2
     - 17, 28
     - 6
     - 4
     - 20.1
   * - demodulator, link 0, pass 2
     - 17, 40
     - 7
     - 8
     - 14.3
   * - remodulator, link 0, stage 1
     - 17, 52
     - 6
     - 4
     - 22.2
   * - demodulator, link 0, pass 1
     - 17, 64
     - 7
     - 8
     - 19.3
   * - estimator, link 0
     - 17, 80
     - 5
     - 2
     - 26.6
   * - deframer 0
     - 25, 22
     - 2
     - 0
     - 3.0
   * - demodulator, link 1, pass 3
     - 48, 16
     - 7
     - 7
     - 16.2
   * - remodulator, link 1, stage 2
     - 48, 28
     - 6
     - 4
     - 26.9
   * - demodulator, link 1, pass 2
     - 48, 40
     - 7
     - 8
     - 36.1
   * - remodulator, link 1, stage 1
     - 48, 52
     - 6
     - 4
     - 28.4
   * - demodulator, link 1, pass 1
     - 48, 64
     - 7
     - 8
     - 24.8
   * - estimator, link 1
     - 48, 80
     - 5
     - 2
     - 24.6
   * - deframer 1
     - 56, 22
     - 2
     - 0
     - 5.0
   * - demodulator, link 2, pass 3
     - 79, 16
     - 7
     - 7
     - 17.1
   * - remodulator, link 2, stage 2
     - 79, 28
     - 6
     - 4
     - 21.6
   * - demodulator, link 2, pass 2
     - 79, 40
     - 7
     - 8
     - 30.4
   * - remodulator, link 2, stage 1
     - 79, 52
     - 6
     - 4
     - 22.2
   * - demodulator, link 2, pass 1
     - 79, 64
     - 7
     - 8
     - 24.8
   * - estimator, link 2
     - 79, 80
     - 5
     - 2
     - 22.0
   * - deframer 2
     - 87, 22
     - 2
     - 0
     - 25.6
   * - demodulator, link 3, pass 3
     - 110, 16
     - 7
     - 7
     - 11.7
   * - remodulator, link 3, stage 2
     - 110, 28
     - 6
     - 4
     - 20.6
   * - demodulator, link 3, pass 2
     - 110, 40
     - 7
     - 8
     - 33.1
   * - remodulator, link 3, stage 1
     - 110, 52
     - 6
     - 4
     - 19.0
   * - demodulator, link 3, pass 1
     - 110, 64
     - 7
     - 8
     - 21.6
   * - estimator, link 3
     - 110, 80
     - 5
     - 2
     - 29.1
   * - deframer 3
     - 118, 22
     - 2
     - 0
     - 24.1
   * - subtractor, stage 1
     - 62, 76
     - 16
     - 0
     - 19.0
   * - subtractor, stage 2
     - 62, 34
     - 16
     - 0
     - 20.0
   * - correction (``u_correction``)
     - 80, 16
     - 0
     - 4
     - 13.4
   * - host block (``u_host``)
     - 96, 16
     - 12
     - 0
     - 30.1

The unit names in the table stand for the instance paths of the anchor file,
for example ``u_core.g_link[1].g_pass[2].u_demodulator`` and
``u_core.g_stage[2].g_remodulator[3].u_remodulator``. A pass 3 demodulator has
one multiplier fewer than the others after synthesis.

Use per row
-----------

The image uses 204 of the 208 EBRs and 136 of the 156 multipliers, so the
EBR rows are full and a unit's blocks spill into the next row. This is why a
unit's farthest block lies up to 36 tiles from its anchor.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Row
     - Kind
     - Used of 52
     - Units
   * - 10
     - multipliers
     - 34
     - pass 3 demodulators (28), correction (4), stage 2 remodulators (2)
   * - 22
     - EBRs
     - 52
     - pass 3 demodulators (28), host block (11), stage 2 remodulators (5),
       deframers 0 and 1 (4), subtractor 2 (4)
   * - 34
     - multipliers
     - 50
     - pass 2 demodulators (32), stage 2 remodulators (14), stage 1
       remodulators (4)
   * - 46
     - EBRs
     - 52
     - stage 2 remodulators (19), pass 2 demodulators (15), subtractor 2
       (12), deframers 2 and 3 (4), stage 1 remodulators (1), host block (1)
   * - 58
     - multipliers
     - 52
     - pass 1 demodulators (32), stage 1 remodulators (12), estimators (8)
   * - 70
     - EBRs
     - 52
     - stage 1 remodulators (23), pass 2 demodulators (13), pass 1
       demodulators (12), subtractor 1 (4)
   * - 82
     - EBRs
     - 48
     - estimators (20), pass 1 demodulators (16), subtractor 1 (12)

Why closure depends on it
=========================

Left to itself, the placer without timing drive scattered a demodulator's
hard blocks over all seven hard-block rows, which put routes of 6 ns and more
inside units that close alone at 107 MHz. Without the floorplan,
timing-driven placement left router1 unfinished on every seed tried, each
stopped after two to 3.3 hours of routing, and placement without timing
drive routed at 58.35 MHz on dsp against 80 (run record
*Grade 8 routing with router1*). With the hard blocks bound, the
timing-driven placement routed and met every clock (run record *Grade 8 with
a hard-block floorplan*).

.. list-table:: dsp clock of the whole image on grade 8
   :header-rows: 1
   :widths: 44 28 28

   * - Flow
     - dsp (MHz)
     - Router1
   * - no floorplan, timing-driven placement, commits 5d2c2e3 and 1d3e33d,
       seeds 1 to 4
     - not routed
     - stopped after 2 to 3.3 h
   * - no floorplan, no timing drive, commit 5d2c2e3, seed 1
     - 58.35
     - 6,160 s
   * - floorplan, timing-driven, commit 2ae5e0f, seed 1
     - 84.67
     - 1,639 s
   * - floorplan, timing-driven, commit b108629, seeds 1 to 4
     - 86.97, 91.01, 84.49, 88.98
     - 2,757 to 4,796 s

Each unit is timed alone out of context and left about a third faster than
its clock (107 MHz for dsp units). In the whole image the dsp clock keeps
5.6 % (seed 3) to 13.8 % (seed 2) of margin at b108629, and 8.7 % on the
committed seed. The worst dsp paths differ by seed and are mostly routing
(run record *Grade 8 with the snapshot, the MDIO master and the dsp hold
legs*):

* seeds 1 and 2: the correction's index and strobe registers across the die
  to the pass 1 demodulator of link 0, 11.50 ns of 12.5 on seed 1, of which
  7.38 ns is routing,
* seed 3: a pass 3 demodulator's block-engine divider, 8.29 ns of routing,
* seed 4: an estimator's launch chain, 8.54 ns of routing.

The correction's anchor at (80, 16) is far from both the ADC pins (left
edge, rows 38 to 53) and the pass 1 demodulators in row 64, and its
composite reaches all four pass 1 demodulators and subtractor 1. A register
stage where those outputs reach the pass 1 demodulators would shorten the
seed 1 and 2 paths, and has not been tried.

The twelve demodulator loops are the hard part of the dsp clock. Their
pipeline depth is chosen once and their gains are derived for that delay,
so later retiming never changes their dynamics silently.

Placement picture
=================

.. figure:: ../runs/2026-12-23-grade8-merged-placement.png
   :alt: Placement of seed 1 at commit b108629

   Placement of seed 1 at commit b108629, one square per tile, top edge at
   the top. Red is demodulators, blue remodulators, orange estimators, cyan
   subtractors, purple deframers, green the MAC, olive the host block, pink
   the capture, sample FIFO and correction, and grey the rest.

The picture shows the three demodulator bands of the link columns filling
most of the die, the remodulators between them, the estimators along the
bottom edge, and the host block and the MAC near the top, right of the
middle. The dotted white rows are the hard-block rows, where only the EBR
and multiplier sites hold cells.

Grade 7
=======

On grade 7 the release 1.0 image routes at 75.83 to 77.48 MHz on dsp and
120.86 to 137.97 MHz on eth_tx (run record *Grade 7 baseline of release
1.0*). The register changes that close it are planned in the specification,
section Grade 7 timing. Two of the worst paths are long because of where
their logic lands, and the floorplan changes for them as follows.

* The block engine of the pass 3 demodulator of link 2 is the worst dsp
  path on every seed. Row 22 is full, so the unit's EBRs spill into row 46,
  and its logic follows them. On seed 3 the path crosses 47 tiles from
  ``power`` at (83,40) to the division at (97,7), 3.07 ns, and 39 tiles
  from the shared adder at (95,7) back to ``weight_re`` at (85,36), 2.67 ns.
  On the other seeds it starts at the block accumulator near (103,9) and
  ends at a weight register 41 to 48 tiles away. The register at the output
  of the shared adder chain puts that last net into a path of about 4.3 ns,
  and the rest ends at 10.34 ns at most, so no box is planned for the block
  engine. If a routed seed shows the first part above 11 ns, the next step
  is a register where the scale term enters the chain, not a box.
* The MAC transmit core has no hard block and no anchor, and the placer
  spreads it from about x = 47 to x = 108 and y = 2 to 32, from near the
  descriptor FIFO at about (43,2) to ``header_shift`` at (99,43) and (48,6).
  On seed 3 the ``start_send`` decode crosses 30 and 55 tiles (2.07 and
  3.29 ns). The MAC transmit core (``u_link_layer.mac.core``) is constrained
  to the region x = 60 to 90, y = 2 to 28, which holds the sequencer's
  placement on seeds 1, 3 and 4 and lies under the deframer EBRs of row 22.
* The descriptor FIFO (``u_link_layer.path.fifo``) stays one instance. Its
  memory is distributed RAM, not an EBR, and its two Gray pointers, both
  synchronizers and the RAM lie within x = 41 to 61, y = 2 to 14 on all four
  seeds. It is constrained to the box x = 40 to 61, y = 2 to 14, which
  touches the MAC region, so that the MAC region cannot pull its read side
  away. Every crossing net of the FIFO then spans at most 21 + 12 = 33
  tiles, about 2.3 ns at 0.069 ns per tile, against its bounds of 8.00 ns
  (write pointer) and 12.50 ns (read pointer) in *Clock and reset plan*. The
  routed figures are 1.08 to 1.41 ns today.

The regions are made by ``flow/floorplan.py``, the pre-place script that
binds the hard blocks, with nextpnr's ``createRectangularRegion`` and
``constrainCellToRegion``. Each row of ``constraints/regions.csv`` gives an
instance prefix, the source file of its module and a box of tiles that is
inclusive at both ends.

.. list-table::
   :header-rows: 1

   * - Instance
     - Source
     - x
     - y
     - Cells bound after packing
   * - ``u_link_layer.mac.core``
     - ``rtl/mac/mac_tx_core.sv``
     - 60 to 90
     - 2 to 28
     - 2,086 by name, 25 by source file
   * - ``u_link_layer.path.fifo``
     - ``rtl/mac/descriptor_fifo.sv``
     - 40 to 61
     - 2 to 14
     - 276 by name

Yosys names some cells after a neighbouring net of another unit. In the
MAC core this applies to the time-out counter, which is named after
``u_sync_phy_held.meta``, to one register of the sequencer and to one of
the FCS and line registers. A cell that no prefix names is therefore also
bound when its ``src`` attribute names the region's source file. A LUT
carries only the techmap file in ``src``, so a LUT named after another
unit's net stays unbound, and the placer can pull it out of the box. The script stops before
placement when a prefix names no cell, when a box lies off the device
(logic tiles x = 0 to 124, y = 0 to 93) or when a box holds no logic tile.
A region binds only the cells it names, and the placer can move any other
cell out of it.

The MAC region has 25 logic rows of 31 tiles (rows 10 and 22 hold hard
blocks), 6,200 logic cells. On the four grade 7 seeds it already holds
4,609 to 4,697 of them:

.. list-table::
   :header-rows: 1

   * - Occupant
     - Logic cells in the region now
   * - Pass 3 demodulator of link 2 (anchor (79,16))
     - 1,794 to 1,918
   * - Host interface (anchor (96,16))
     - 833 to 901
   * - MAC transmit core, of 977 in the image
     - 666 to 738
   * - Correction (anchor (80,16))
     - 324 to 358
   * - Sample FIFO, stage 2 remodulator of link 2, deframers, descriptor
       arbiter, capture, estimator of link 2, ARP receiver, clocks and
       glue logic
     - under 100 each, 887 to 921 together

With the rest of the MAC transmit core moved in (239 to 311 cells) the
region would hold 4,920 to 4,940 cells, 79 to 80 %, if nothing else moved
out. The ARP request record is not in the
region, so the eth_rx to eth_tx crossing keeps its placement (2.99 ns of
8.00 at worst). The block engine has no box, so nothing overlaps the MAC
region. The FIFO box (22 tiles by 12 logic rows, 2,112 cells) holds 1,639 to
1,687 cells now, the FIFO's 232 among the deframers and the pass 3
demodulator of link 1, and only the FIFO is bound to it.

The correction stays at (80, 16). Its composite reaches the pass 1
demodulators in row 64 and subtractor 1, but the multiplier rows 34 and 58
are full (50 and 52 of 52), so its four multipliers cannot move nearer.
One copy of its strobe and index registers per pass 1 link takes the place
of a move, and the placer is expected to put each copy next to the
demodulator it feeds, as it did on grade 8 (3.6 ns from the copy of link 0,
where the shared register took 7.2 ns). The subtractors give each residual its own copy in the same way. No
planned change adds an EBR or a multiplier, so the binding of every other
unit stays as in the table above.

After grade 7 the estimators and the remodulator NCOs gain Doppler-rate
tracking and the image is closed again on grade 7.

Changing the floorplan
======================

* A unit that gains a hard block needs no change, because its instance path
  already matches its anchor. A new instance with hard blocks needs a row in
  ``constraints/floorplan.csv``, or nextpnr stops before placement with
  "hard cells have no anchor in the floorplan table" (exit 125 with the
  ``u_host`` row removed, run record *Grade 8 with a hard-block floorplan*).
* The script binds the longest matching instance path, so a nested unit can
  have an anchor of its own.
* Only 4 EBR sites are left, all in row 82, so a unit that grows by more
  than four EBRs does not fit.

Deframer buffer outputs
-----------------------

The frame buffers of the four deframers are EBRs in rows 22 and 46, read on eth_tx
without the EBR output register. On grade 7 the EBR output comes 5.05 ns
after the clock, so the net to the register behind it has about 2.5 ns. On
seed 3 of the first release 2.0 run the placer pulled that register next to the MAC, 55
tiles from the EBR of deframer 3 (3.19 ns), and eth_tx reached only
121.34 MHz.

The pre-place script therefore keeps every flip-flop fed straight from a
DO pin of a deframer EBR within 3 tiles of the EBR it belongs to, after the
EBRs are bound. It makes one region per EBR, holds the 32 flip-flops to
their regions and binds them there itself, two of one EBR to a slice, in
the free slices nearest the EBR. It stops before placement when it finds no
such flip-flop or no legal site for one. The net then spans at most
about 6 tiles.

The region alone was not enough. nextpnr's legaliser places single cells
one at a time and searches a held cell's box until it finds a legal site. A
flip-flop is legal only in a slice whose other flip-flop has the same
clock, set/reset and enable, and on grade 7 seeds 1 and 2 of the 20c63a2
netlist every slice near the EBRs of deframer 3 (x = 118 and 120, y = 46)
already held flip-flops of other units, so the legaliser searched for ever
with 27 or 28 of the 32 registers still unplaced. With the registers bound
first, all eight seeds placed of the same netlist passed legalisation
(run record *Legalisation stall*). With the rule, grade 7 eth_tx reaches 142.76 to 155.67 MHz
on the four seeds (run record *Deframer EBR output registers*).

Capture beside its pins
-----------------------

On grade 7 seed 4 of release 2.0 one LUT of the capture's word alignment lay
41 tiles from the rest, and capture kept only 3.1 % of margin. A region box
at the ADC pins did not help, because the static placer spreads cells
without regard to regions and its legaliser never brought the capture cells
back into the box (run record *ADC capture region*).

The pre-place script therefore binds every LUT and flip-flop of each
instance in ``constraints/pinned.csv`` itself, nearest the given point
first and in the order of the instance's nets, and holds the whole instance
to the row's box, so that its carry chains are legalised inside it. A
flip-flop fed on DI sits in the slice of its LUT, so the two are bound as a
pair. The only row is ``u_capture``, with the box x = 2 to 13, y = 36 to 55
and the point (2, 45) beside the ADC pins. The script stops before placement
when a prefix names no cell or when a cell finds no legal site in its box.

The 478 capture cells then lie within x = 2 to 8, y = 38 to 50, and capture
reaches 163.32 to 166.56 MHz on the grade 7 seeds that routed and 173.04 to
192.60 MHz on grade 8. Grade 7 seeds 1 and 2 stopped in routing, for a cause
not yet found (run record *ADC capture bound beside its pins*).
