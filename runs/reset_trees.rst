====================================
Release 1.2: reset trees by location
====================================

In release 1.1 no step of the flow built the five synchronized resets as trees.
The repairs buffered them net by net, at placement and after the clock trees,
and pairs of inverters from timing repair ended up spread through them. The
core reset ran through 23 buffers and inverters (24 levels in the timing record,
which counted the bypass mux), took 8.3 ns of the 12.121 ns period at ss, and
left recovery at 2.713 ns. Its shortest branch had 2 levels, which set removal
at 0.152 ns at ff.

How the trees are built
=======================

flow/reset_trees.tcl runs in the clock tree stage, after the constraints are
read again and before repair_design and timing repair. For each domain it finds
the bypass mux behind u_reset_DOMAIN.stage[1] and walks the mux output through
buffers and inverters to every pin behind them, noting for each pin whether it
sees the mux output inverted. Those buffers and inverters (266 cells over the
five domains in this run) are deleted by name and their nets with them. The
mux, and anything ahead of it, is left as synthesis and repair made it.

The pins are then grouped bottom up. Starting from single pins, the nearest
groups are merged in pairs as long as a group has at most 16 pins and its driver
at the centroid carries at most 0.17 pF, counting the spanning tree of the pins
at 0.2 fF/um and the pin capacitance. Each group gets a buffer at its centroid,
and the same merging runs again over those buffers until a top cell placed beside
the mux can drive what is left. A connection longer than 700 um gets repeaters,
and a driver whose group still exceeds the budget gets a repeater on each
connection at its share of the wire. Where the pins see the mux output
inverted (pix and ifm, whose mux2i inverts), the top cell is an inverter. The
few pins of the other polarity (the held-in-reset level into each clk_reg
synchronizer) get their own small tree behind that top cell, so the mux drives a
single input.

After detailed_placement, leaves and branches take the smallest buf that keeps
the slew at their loads within 0.3 ns at both corners. Repeaters and top cells
take, among the sizes that keep 0.3 ns, the one with the earliest arrival at
their output, because a larger input would slow the weak mux or the long wire
ahead. The script then walks each tree again and stops the flow unless every pin
is reached with its old polarity through the new cells alone. With the polarity
of the top cell flipped on purpose it stopped with
``reset tree core does not reach its 1128 pins as before``.

Every tree cell, every tree net and the mux output net are set dont_touch, so
that timing repair, the repairs at global route, the hold repair in shift and
the coming sizing recovery leave the trees alone. We build the trees before
repair_design so that it does not buffer nets that are about to be rebuilt, and
so that it still sizes the mux and the logic around the trees. Routing did not
need the flags released: global route, antenna repair and detailed route ran
with them set, with 0 antenna violations and 0 DRC markers, and the flags stay
on in the final database.

.. code-block:: text

   reset tree core: 183 cells removed, 118 built, 1128 pins direct, 6 levels behind _37448_
   reset tree pix: 23 cells removed, 13 built, 83 pins inverted, 1 pins direct, 5 levels behind _36433_
   reset tree ifm: 6 cells removed, 4 built, 23 pins inverted, 1 pins direct, 2 levels behind _36437_
   reset tree reg: 43 cells removed, 31 built, 347 pins direct, 4 levels behind _35515_
   reset tree xfer: 11 cells removed, 9 built, 16 pins direct, 1 pins inverted, 5 levels behind _34692_

Results
=======

The run built the release 1.1 netlist to GDS with ``make final`` and wrote the
views, the clock-tree report, the routed timing and the timing record on the
hand-off parasitics. scripts/timing_record.tcl now counts a tree's levels as the
buffers and inverters between the synchronizer and a cleared pin, without the
mux, and gives the shortest branch too. Its tree cells are those on the way to
a cleared pin, so the repeaters of a scan chain that leaves the synchronizer no
longer count (ifm read 15 levels before for that reason). The release 1.1
figures below were read with the same script on the release 1.1 layout.

.. list-table:: Trees (timing record; cells include the bypass mux and any cell ahead of it)
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - Domain
     - Pins cleared
     - Release 1.1 cells, levels (shortest)
     - Release 1.2 cells, levels (shortest)
     - Release 1.2 tree cells by size
   * - core
     - 1,128
     - 181, 23 (2)
     - 119, 6 (5)
     - buf_2 4, buf_4 46, buf_6 50, buf_8 7, buf_12 11
   * - pix
     - 83
     - 19, 11 (3)
     - 12, 5 (4)
     - buf_2 1, buf_4 3, buf_6 3, buf_8 3, buf_16 1, inv_12 1, inv_16 1
   * - ifm
     - 23
     - 5, 4 (2)
     - 4, 2 (2)
     - buf_4 1, buf_6 1, inv_6 1, inv_16 1
   * - reg
     - 347
     - 48, 11 (3)
     - 32, 4 (4)
     - buf_4 11, buf_6 20
   * - xfer
     - 16
     - 12, 11 (7)
     - 10, 6 (5)
     - buf_4 2, buf_8 1, buf_12 3, buf_16 2, inv_12 1

The xfer tree is deep for its 16 pins because its two register stages sit on
the east edge at a third and two thirds of the height, about 1.3 and 2.2 mm from
the synchronizer, and the repeaters on that distance are levels too.

.. list-table:: Recovery and removal by domain (ns, script, hand-off parasitics), release 1.1 to 1.2
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Domain
     - Check
     - func, ss
     - func, ff
     - shift, ss
     - shift, ff
   * - core
     - recovery
     - 2.713 to 8.479
     - 8.512 to 10.657
     - 28.042 to 33.930
     - 34.769 to 36.936
   * - core
     - removal
     - 0.552 to 1.689
     - 0.152 to 0.533
     - 1.477 to 2.674
     - 0.461 to 0.864
   * - pix
     - recovery
     - 10.198 to 12.029
     - 13.105 to 13.761
     - 33.315 to 34.932
     - 36.643 to 37.246
   * - pix
     - removal
     - 0.880 to 1.562
     - 0.267 to 0.533
     - 1.245 to 2.142
     - 0.412 to 0.734
   * - ifm
     - recovery
     - 46.437 to 47.031
     - 47.791 to 47.989
     - 35.730 to 36.408
     - 37.507 to 37.742
   * - ifm
     - removal
     - 0.633 to 0.826
     - 0.178 to 0.268
     - 1.204 to 1.321
     - 0.407 to 0.464
   * - reg
     - recovery
     - 34.652 to 36.175
     - 37.310 to 37.910
     - 33.913 to 35.168
     - 36.781 to 37.309
   * - reg
     - removal
     - 0.876 to 1.744
     - 0.274 to 0.552
     - 1.199 to 2.296
     - 0.452 to 0.783
   * - xfer
     - recovery
     - 6.193 to 6.982
     - 8.551 to 8.789
     - 34.075 to 34.631
     - 36.991 to 37.181
   * - xfer
     - removal
     - 1.451 to 1.566
     - 0.425 to 0.478
     - 2.112 to 2.436
     - 0.691 to 0.787

Every tree figure rose. The core recovery path now spends 2.74 ns between the
synchronizer's Q and the cleared pin (script). In release 1.1 the sign-off's
worst path spent 8.29 ns there.

.. code-block:: text

   3.596 ^ u_reset_core.stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   3.926 ^ _37448_/X (sky130_fd_sc_hd__mux2_1)
   4.322 ^ reset_core_tree_117/X (sky130_fd_sc_hd__buf_12)
   4.702 ^ reset_core_tree_112/X (sky130_fd_sc_hd__buf_12)
   5.008 ^ reset_core_tree_110/X (sky130_fd_sc_hd__buf_12)
   5.432 ^ reset_core_tree_109/X (sky130_fd_sc_hd__buf_2)
   5.900 ^ reset_core_tree_95/X (sky130_fd_sc_hd__buf_4)
   6.333 ^ reset_core_tree_19/X (sky130_fd_sc_hd__buf_4)
   6.338 ^ u_read_path.u_out_stage.lines_flagged[29]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
   8.479   slack (MET)

At the tree stage (4_cts.odb, placement estimates, both corners in one
session) the same order held before routing: core recovery 2.707 to 8.532 ns at
ss and removal 0.175 to 0.629 ns at ff, xfer recovery 6.232 to 7.113 ns.

No hold cell went onto a reset pin. The removal checks were above the hold
margin in both modes after the trees, and the trees are dont_touch, so the timing
record lists no hold or antenna cell in any tree.

Other figures of the run
========================

.. list-table:: Release 1.1 layout against this run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - This run
   * - clk_core setup, func, ss (script)
     - +1.740 ns
     - +1.535 ns
   * - clk_xfer setup, func, ss (script)
     - +2.525 ns
     - +2.571 ns
   * - hold, worst of both modes at ff (script)
     - +0.089 ns
     - +0.093 ns
   * - standard-cell area without taps, fill and decap
     - 602,124 um2
     - 604,448 um2
   * - reset tree cells and their area
     - 264, 1,727 um2
     - 175, 1,941 um2
   * - delay cells from the hold repair in shift
     - 1,802
     - 1,859
   * - worst slew at a tree pin, ss
     - not measured
     - 0.396 ns (reset_pix_tree_8 loads)
   * - global route overflow
     - 47 gcell edges, 57 tracks
     - 55 gcell edges, 72 tracks
   * - global route wire length
     - 4,131,892 um
     - 4,125,117 um
   * - clock trees, all corners and modes
     - ok
     - ok (clk_core insertion 3.103 ns, skew 0.255 ns at ss)

The trees themselves cost 214 um2 more than the repair buffers they replace,
because their cells are larger. The rest of the area change comes from timing
repair and the hold repair in shift.

The clk_core setup slack fell on a vertical multiplier of the resampler
(1.535 ns) and on the sample path of the ifm capture (1.558 ns), where no tree
cell lies. At the tree stage, runs that differed only in tree details read
+1.264 ns and +1.569 ns there, and this one +1.585 ns, against +1.616 ns for
release 1.1. So the figure follows the spread of timing repair rather than the
trees, and it must be checked against +1.6 ns in the sign-off run. Congestion
moved little: the tightest gcell is now at (1173, 1090) um at 108%, against
106% before.

What failed on the way
======================

* Splitting the pins at the median by count gave leaves of up to 1.26 mm and
  branch nets of 1.65 mm, with load slews of 0.54 to 0.64 ns on buf_16. The
  grouping by load budget replaced it.
* The first complete trees left xfer recovery at 6.084 ns at the tree stage,
  below the 7.040 ns of release 1.1 at the same stage. The mux2i_1 was driving
  both top cells, and repeaters sized for slew alone added 0.5 ns each. Hanging
  the second polarity behind the first top cell and sizing repeaters and top
  cells for arrival brought it to 7.113 ns.
* With a budget of 0.2 pF the core top net and a pix branch net read 0.428 and
  0.400 ns of slew after extraction, against 0.33 ns in the estimate. A budget
  of 0.15 pF made the core tree 8 levels deep. At 0.17 pF the core tree has 6
  levels and the worst tree slew is 0.396 ns.

Not checked
===========

* The sign-off command was not run on this layout. All figures above come from
  the project's scripts on the hand-off parasitics.
* The synchronizers' own clear, from the reset pin through the soft-reset gate,
  is not part of the trees and was rebuilt by timing repair. Some of its figures
  fell, all of them positive: removal in shift at u_reset_pix from 0.385 to
  0.237 ns at ss and from 0.125 to 0.102 ns at ff, at u_reset_core from 0.747 to
  0.617 ns and from 0.228 to 0.183 ns, and the pin bound of u_reset_reg in func
  at ss from 4.350 to 4.093 ns.
* Two pins outside the trees read 0.50 ns of slew at ss on the hand-off
  parasitics (remap35152/Y and _52700_/CIN), at the limit. The release 1.1
  layout had none.
* The clock tree stage's stamp in the Makefile does not list
  flow/reset_trees.tcl, so a change to that file alone does not redo the stage.
* The layout pictures in runs/ were not drawn again.
