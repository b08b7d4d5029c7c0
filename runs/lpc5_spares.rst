=====================================
lpc5: spare-cell islands and the base
=====================================

Release 1.6 gives ``lpc5`` spare-cell islands so that later fixes can be made
in metal, rebuilds its layout with them as the base of ECO ``lpc5_eco1``, and
tries the fix on that base before taking it as final. Every figure below is
from the working tree at the commits named; the base's sign-off is in
runs/lpc5_eco1.rst.

Reach and pitch
===============

A fix extends an existing net from its driver to the nearest island, so the
pitch follows how far a weak driver can carry a few more loads at ss within the
0.5 ns slew limit. scripts/spare_reach.py takes each size-1 driver's output slew
from the ss Liberty with 0.5 ns at its input, subtracts the driver's median load
on release 1.5's routed ``lpc5`` and the heaviest spare input pin, and divides
the rest by the wire capacitance:

.. code-block:: text

   Wire: met1 0.172 (H), met2 0.136 (V), met3 0.215 (H), met4 0.148 (V) fF/um, route at 0.1815 fF/um
   Spare input: 4.86 fF (a21oi_2 A2), the heaviest of the island
   driver          limit fF  typical fF  budget fF  reach um
   sdfxtp_1 Q          33.1        12.0       16.3      89.6
   sdfrtp_1 Q          37.2        13.8       18.6     102.3
   nand2_1 Y           29.6         5.3       19.4     106.9
   inv_1 Y             38.7         6.6       27.2     150.0
   buf_1 X             26.2         7.9       13.4      74.0  (not counted)
   o21ai_1 Y           13.7         4.7        4.1      22.6  (not counted)
   Reach: 89.6 um, set by sdfxtp_1 Q

The worst point of a square grid lies half a pitch away in x and in y, so the
pitch could equal the reach. Legalization moves island cells by 4 um (median)
and up to 16 um, and at 85 um one cell still lay 89.8 um from an island, so the
pitch is 80 um. Size-1 complex gates reach only 20 to 30 um, which no grid
serves. The plan's 125 um pitch left out the drivers' own loads.

Islands
=======

Each square of the grid that has free rows gets one island, clear of macros and
their halos, blockages, the pass-through fences and taps: buf_4, inv_2, nand2_2
and nor2_2, three cells in turn from and2_2, or2_2, a21oi_2, o21ai_2, mux2_2,
xor2_1 and diode_2, and a conb_1 with a free site on each side whose LO output
holds every spare input. An island and its four neighbours hold every function.

.. code-block:: text

   Spare cells: 728 islands on a 80.0 um grid of 27 x 40 points (352 with no room), 5824 cells, 36822 um2

That is 5.0% of the standard-cell area against the plan's 2%, because the pitch
is 80 um and not 125 um. No island holds a register, so a fix that needs a new
register cannot be made in metal on this base.

Where the islands join the flow
===============================

Created after global placement, fixed after detailed placement, as planned, the
islands moved clk_core's insertion at ss past its 3.5 ns target in five of six
island rules (build of each rule through make clock-trees):

.. list-table::
   :header-rows: 1

   * - Islands
     - Builder's latency (ns)
     - Insertion at ss (ns)
   * - none (release 1.5's layout)
     - 2.953 to 3.049
     - 3.382
   * - 89 um, fixed after placement
     - 3.460 to 3.522
     - 3.961
   * - 89 um on the free rows, fixed after the tree
     - 2.913 to 2.991
     - 3.496
   * - 85 um
     - 3.106 to 3.226
     - 3.572
   * - 85 um, clear of taps, centred in their rows, diode pin open
     - 3.006 to 3.070
     - 3.473
   * - the same with the diode pin tied
     - 3.638 to 3.723
     - 3.861
   * - 80 um
     - 3.667 to 3.741
     - 4.121

The sinks moved by 3.2 um (median). The tree builder changed its topology
instead (759 leaf buffers against 591, two more levels), and on one fixed
placement it reacted to the islands' fixed status, to whether the spares were
connected, and to the diode pin's tie. No keep-out band around the root gate or
the spine helped consistently.

The islands now join after the tree (flow/post_cts.tcl): they are made on the
placement that the tree was built on, legalized with the repairs there, which
keep the tie padding, and then fixed. The tree is the one of the layout without
islands:

.. list-table:: lpc5 without and with islands behind the tree
   :header-rows: 1

   * - Figure
     - release 1.5
     - release 1.6 base
   * - clk_core insertion and skew at ss (make clock-trees)
     - 3.382, 0.349 ns
     - 3.405, 0.374 ns
   * - final setup and hold (flow report)
     - +1.317, +0.098 ns
     - +1.222, +0.091 ns
   * - global-route overflow
     - 145 tracks
     - 147 tracks
   * - final utilization
     - 45.24%
     - 45.69%

The check
=========

make check-spares runs scripts/check_spares.tcl on the final layout, since the
islands come after the placed design that the floorplan check reads:

.. code-block:: text

   Spare islands: 728 islands, 5824 cells, 36822 um2 (5.0% of the cell area), pitch 79.9 x 78.9 um (set 80, derived 80),
   farthest logic cell 81.2 um against a reach of 89.6 um (0 cells beyond it, and 1514 in blockages, fences and the
   pass-through channel), 778 of 778 ties with a free site each side
   Spare-cell targets hold

The 1,514 cells out of reach stand where no island may: the pass-through
channel's buffers and stage registers, and repair buffers between the
coefficient macros (up to 245 um away). A fix that touches them must use a
buffer island at the channel's edge. With one cell slid against a tie
(tests/cases/spare_tie_gap.tcl), the check fails:

.. code-block:: text

   FAULT: 1 tie cells have no free site on each side, such as spare_x00y00_tie beside spare_x00y00_and2

Trial of the fix on the base
============================

The fix (runs/lpc5_eco1.rst) was mapped, routed and extracted on the rebuilt
base before its checksum went into released/. The first mapping put the new
term on the run-term side of the refusal nand (nand2, o21ai and inverter). It
extended keep_n, whose driver is an o21bai_1 54 um from the nearest island, and
core_write_n, from a buf_1 (scripts/net_slew.tcl, extracted at the slow rules):

.. code-block:: text

   net           driver                 loads length_um   load_ff   slew_ns
   _00791_       _37771_/Y o21bai_1         1      84.4     22.54     0.775
   net10139      rebuffer10139/X buf_1      3     116.2     32.26     0.607

The island rule cannot bring a size-1 complex gate within its 20 to 30 um
reach. The mapping moved to the refusal nand's other input, which a buf_2
drives, and keep_n stays as it is. The second trial's nets all stay under the
limit (worst 0.426 ns, table in runs/lpc5_eco1.rst), the routed netlist is equal
to the patched RTL, and the proof against the unpatched RTL fails at the 50
expected registers. The base's final DEF (sha256 f7d4b150...) went into
released/lpc5_release_1_6.sha256.

Not done: islands after global placement within the insertion target, and the
plan's 2% area at a reach-derived pitch.
