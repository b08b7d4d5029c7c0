=====================================
Release 1.3: the 100 MHz speed grade
=====================================

``lpc100`` is the same RTL, outline and pins as ``lpc`` with clk_core at
10.000 ns. Its constraints are ``lpc``'s with the period changed
(constraints/lpc100_func.sdc), so the setup uncertainty, the crossing bounds and
the func scan budgets follow it. The grade's settings are in flow/grades.mk. The
worst paths below come from scripts/path_classes.tcl, which reports the worst
clk_core setup slack of each path class at ss in func: on a placed layout with
ideal clocks and estimated wires, or on the routed layout with the sign-off's
own ss extraction and propagated clocks.

First placed run
================

The first run placed the release 1.2 netlist (synthesized for 12.121 ns) with
the fast grade's constraints, in build/lpc100-first. After placement and its
repair, clk_core missed by 0.080 ns on five endpoints:

.. code-block:: text

   group             period   worst (ns)   TNS (ns)    failing
   clk_core          10.000       -0.080     -0.247          5

.. list-table:: Worst setup slack by class at 10 ns, ss, func (ns)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Class
     - Release 1.2 netlist, placed
     - Own netlist, placed
     - Own netlist, routed
     - Plan's estimate from release 1.2
   * - coefficient macro read (falling edge)
     - +2.778
     - +2.694
     - +2.678
     - +1.30
   * - bank macro read
     - +2.652
     - +1.841
     - +1.675
     -
   * - filter multiplier rows
     - +0.128
     - +0.700
     - +1.087
     - +0.37
   * - vertical MAC
     - +0.001
     - +0.712
     - +1.074
     -
   * - horizontal MAC
     - -0.080
     - +0.606
     - +1.139
     - +1.04
   * - east out, 5.5 ns output delay
     - +1.237
     - +2.100
     - +1.882
     - +2.03
   * - east in, out_ready at 6.0 ns
     - +0.409
     - +0.892
     - +1.099
     - +0.49
   * - clock-gate enables (worst gate, on clk_pix)
     - +6.768
     - +6.531
     - +5.524
     - +1.85 (settings gate)
   * - crossings into clk_core
     - +8.585
     - +8.651
     - +8.879
     -
   * - crossings out of clk_core
     - +7.517
     - +7.659
     - +7.309
     -
   * - core recovery
     - +2.037
     - +2.104
     - +2.865
     - +5.58

The placed columns have ideal clocks, so the falling-edge launch of the macro
reads and the gates' own clock arrival show only once the trees stand. The
recovery row of the placed runs is the rst_core_n pin into its synchronizer
against the pin's 5.0 ns bound, which the plan's estimate leaves out.

Cause and fix
=============

The misses were on the horizontal and vertical MAC and the filter multiplier,
full-cycle arithmetic paths that synthesis had sized for 12.121 ns. The fix is
cell choice: each grade is synthesized with its own functional constraints,
which is what the flow does once the grade is a variable. At 10 ns synthesis
gives 40,527 cells against 38,354 and 3,400 um2 more cell area at placement,
and every class is positive at placement. No placement change and no RTL
change was needed, so ``lpc`` keeps its RTL and netlist.

The margin
==========

The tree stage repairs setup to a margin above what the sign-off needs, because
its estimate and the sign-off disagree. Over the runs of this release and the
release 1.2 run, the sign-off read between 0.007 ns below and 0.117 ns above the
tree stage's final worst slack:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Tree stage (ns)
     - Sign-off (ns)
     - Difference
   * - release 1.2, ``lpc``, margin 1.9
     - +2.308
     - +2.301
     - -0.007
   * - ``lpc100``, margin 0.3
     - +0.863
     - +1.074
     - +0.211
   * - ``lpc``, margin 1.7, repair limited to failing paths
     - +1.467
     - +1.562
     - +0.095
   * - ``lpc``, margin 1.7 (release 1.3)
     - +1.947
     - +2.064
     - +0.117

The ``lpc100`` row includes the repair at global route (+0.914 ns there), which
``lpc`` does not allow on paths that meet. ``lpc100`` needs 0 ns at sign-off, so
0.3 ns covers more than twice the largest estimate error, and its area is only
recorded. It closed at +1.074 ns with the first full run at that margin.

Both grades at sign-off
=======================

.. list-table:: Slow-corner setup and fast-corner hold, sign-off slack check
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lpc``
     - ``lpc100``
   * - clk_core setup at ss, func
     - +2.064 ns
     - +1.074 ns
   * - hold at ff
     - +0.085 ns
     - +0.087 ns
   * - standard-cell area, no taps or fill
     - 570,063 um2
     - 576,978 um2
   * - synthesis cells
     - 38,346
     - 40,527

The figures come from ``signoff run --only slack,electrical`` on the layouts of
commit d7292ae (build/lpc and build/lpc100), and the areas from the same
layouts with taps and fill left out.

lpc's area
==========

Release 1.2 missed 570,000 um2 by 6,245 um2 with a tree-stage margin of 1.9 ns.
Each row below is one full run on ``lpc``'s unchanged netlist:

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Flow
     - Area (um2)
     - Setup (ns)
     - Hold (ns)
   * - release 1.2 (margin 1.9)
     - 576,245
     - +2.301
     - +0.092
   * - margin 1.7 at every stage
     - 586,825 movable at global route, not taken further
     - not run
     - not run
   * - margin 1.7, global route repairs failing paths only
     - 577,667
     - +2.167
     - +0.092, slew over by 0.053 ns
   * - as above, with a scan-enable tree (fanout 16, 0.3 ns): 722 cells of
       7,336 um2 in place of 1,063 of 7,219 um2
     - 584,908 movable at global route, not taken further
     - not run
     - not run
   * - margin 1.7, global route failing paths only, scan_mode tree in place of
       a 35% repair of every net
     - 573,872
     - +1.980
     - +0.087, slew over by 0.031 ns
   * - as above, reset and port trees repeated every 350 um (release 1.3)
     - 570,063
     - +2.064
     - +0.085
   * - release 1.3, no margin at the floorplan sizing
     - 585,117
     - +1.800
     - -0.026
   * - release 1.3, port trees sized for slew alone
     - 582,604
     - +2.226
     - +0.082
   * - release 1.3, tree-stage repair limited to failing paths
     - 569,867
     - +1.562
     - +0.092

The setup repair at the tree stage sizes every cell for slack and area, and its
result moves by 12,000 um2 or more on a change of a few cells ahead of it: a
scan_mode tree 26 um2 smaller gave 582,604 um2. At global route the same repair
resized 4,671 cells of paths that met (+10,176 um2) with any margin, 0 and
-0.01 ns included, so release 1.3 limits it there to failing paths. Limited to
failing paths at the tree stage too, the area meets 570,000 um2 but setup ends
at +1.562 ns, below the specification's +1.6 ns. The release keeps the run that
meets setup, 63 um2 over the area limit. The scan-enable tree stays off, because
its trial was larger than the chains it replaced.

The repair of every net with a 35% slew margin and 400 um wires after the clock
trees was meant for scan_mode alone. It added 2,266 buffers in 2,099 nets at
``lpc``'s tree stage. scan_mode now gets its own tree from the reset-tree
builder (47 cells, 444 um2, for 26 pins), and the rest of the design gets a
plain repair (82 buffers).

The two routed slew misses above were the same reset-tree net, from
reset_core_tree_115 (buf_16) to reset_core_tree_111, 670 um by the builder's
spanning tree and 1,370 um as routed between the macro columns. Repeaters every
350 um in place of 700 um cleared it in both grades.

What was not checked
====================

* The path classes are the worst path of each class only; a class can hide a
  second path that is nearly as bad.
* The plan's estimate for the coefficient macro read assumed a falling-edge
  launch that loses half the period. At 10 ns the routed path has +2.678 ns,
  and the difference from the estimate was not traced.
* Each area and setup figure is one run. The chaotic response of the repair to
  small changes means another small change of the flow can move ``lpc``'s area
  by several thousand um2 either way.
