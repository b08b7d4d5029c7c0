===========
Release 1.7
===========

Release 1.7 repairs four faults of release 1.6's RTL (runs/rtl_repairs.rst) and
lays out every level anew from it: ``lpc``, ``lpc100`` and ``lpc5``. ``lpc100``
takes its grade code 0x02 and ``lpc5`` its refusal of a coefficient write to
macro field 3 from their design descriptions, so the ECOs ``lpc100_eco1`` and
``lpc5_eco1`` leave the build; they build at commit ed339fc. ``lpc5`` keeps its
spare islands.

Layout
======

The flow ran to GDS in 4 to 5 minutes a level at 8 threads. Two things stopped
it on the repaired RTL, and each was mended in the flow.

Synthesis of one intermediate RTL (the read side's and the line store's repairs,
before the pixel side's) gave the core reset synchronizer two bypass muxes, one
selecting rst_core_n and one the unsimplified pin term, each driving part of the
reset pins, and the reset-tree stage stopped ("u_reset_core.stage[1] reaches 2
bypass muxes"). A copy that selects on the same scan_mode source and takes the
same synchronizer on A0 gives the same reset in either mode, so the stage now
moves its pins to the first mux and removes the copy (flow/reset_trees.tcl). The
final RTL gives one mux on every level, and the stage's stop on two muxes that
differ was not seen to fail on a bad input.

On ``lpc`` make clock-trees failed with clk_core at 3.603 ns at ss against 3.5 ns.
The latest sinks were stamp-table flops behind their clock gate, whose 81 sinks
spread over 250 x 810 um, four levels below a root path of 2.445 ns whose stages
ran at 0.32 to 0.39 ns of slew. ``lpc5`` met the same case in release 1.5
(runs/lpc5_first.rst), and its slew aim and size-16 cells on clock nets over
400 um were tried on ``lpc``:

.. list-table:: clk_core of ``lpc`` at ss_100C_1v60, functional mode
   :header-rows: 1
   :widths: 50 16 16 18

   * - Tree settings
     - Insertion (ns)
     - Skew (ns)
     - Flow setup slack (ns)
   * - builder's defaults
     - 3.603
     - 0.327
     - +2.06
   * - slew aim 0.15 ns, size 16 on nets over 400 um (kept)
     - 3.300
     - 0.261
     - +1.93
   * - and the root gate centred
     - 3.333
     - 0.293
     - not read

The kept settings cost about 1.8 mW of tree power (11.79 mW of clock power on
the workload against about 10 mW on the release 1.4 layout), and ``lpc``'s
standard cells now draw 41.13 mW against the 40 mW target.

Sign-off
========

Each level ran make signoff with SIGNOFF_OPTIONS=--record on the working tree
at 8 threads, two levels at a time (53, 55 and 47 min for ``lpc100``, ``lpc5``
and ``lpc``), and then make release-LEVEL, two at a time (40, 48 and 40 min). A
first chain of ``lpc5`` with --record and --release together ended in SIGNOFF
ERROR before any check ("CI and releases compare figures with the record; write
it in a run of your own"), while its project scripts ran and passed, so the two
were run apart.

.. code-block:: text

   SIGNOFF PASS lpc5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lpc100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   (release bars)
   SIGNOFF PASS lpc100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed on every level: the spare-cell check and its failing
case on ``lpc5``, supply pins, feed points, shift hold exceptions (7,651 and 7,993
scan flops, 0 misses), footprint (``lpc100`` against ``lpc``: 500 pins with the
same shapes), routed netlist equivalence, scan shift (3,769, 3,769 and 3,997
bits), four-state resets at the level's period (0 of 788 to 792 signals gone
unknown), the grade bench on ``lpc100``, the ID bench on the RTL and the routed
netlist, and the refusal bench on ``lpc5``'s routed netlist.

.. list-table:: Figures of the record runs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lpc``
     - ``lpc100``
     - ``lpc5``
   * - setup slack at ss, func
     - +1.900 ns
     - +0.874 ns
     - +1.456 ns
   * - hold slack, worst corner and mode
     - +0.085 ns
     - +0.091 ns
     - +0.057 ns
   * - clk_core insertion and skew at ss
     - 3.300, 0.261 ns
     - 2.856, 0.260 ns
     - 3.139, 0.250 ns
   * - standard-cell area
     - 576,578 um2
     - 587,443 um2
     - 655,794 um2
   * - synthesized cells, registers
     - 39,418, 7,651
     - 41,934, 7,651
     - 42,352, 7,993
   * - workload power at tt (cells, total)
     - 41.13, 122.97 mW
     - 45.16, 134.14 mW
     - 43.28, 144.87 mW
   * - IR drop, vccd1 and vssd1
     - 0.767%, 0.852%
     - 0.850%, 0.926%
     - 1.139%, 0.945%
   * - mutants caught, all and control
     - 93.3%, 80.0%
     - 93.3%, 80.0%
     - 93.3%, 75.0%

The final DEFs are released as released/lpc_release_1_7.sha256 (4a736cb3...),
released/lpc100_release_1_7.sha256 (0377abe2...) and
released/lpc5_release_1_7.sha256 (8e19e8cd...), which make signoff compares.

What was not run
================

* make signoff and make release from a fresh clone of the released commit; the
  runs above used the working tree's build folders, whose layouts the committed
  flow rebuilds (the flow is deterministic at 8 threads).
* A second layout of ``lpc`` with other tree rules or a placement of the stamp
  table, which might bring back the 40 mW of cells.
