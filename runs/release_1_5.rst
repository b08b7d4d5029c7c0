===========
Release 1.5
===========

Release 1.5 adds the 5-tap derivative ``lpc5`` beside ``lpc`` and the 100 MHz
ECO ``lpc100_eco1``. A fresh clone of commit f3f4d51, with an empty HOME and 8
threads, sat beside the project's working tree, so the lock check compared the
limits of all three levels and the locked model and pending list. ``make
signoff`` there rebuilt all four configurations from the committed files. It
passed ``lpc``, ``lpc100`` and ``lpc5`` with every project script, and then
stopped the ECO at its floorplan check, before the ECO's sign-off ran:

.. code-block:: text

   Error: check_floorplan.tcl, 61 no fixed outline for lpc100_eco1
   make[1]: *** [Makefile:318: check-floorplan] Error 1
   make: *** [Makefile:586: signoff] Error 1

The check had learnt each level's outline in this release but was handed the
ECO's name, which has no outline of its own. Commit 7361fe6 gives it the base
level whose placement it reads. The changes from f3f4d51 to 7361fe6 are that
make rule, make equivalence's design description (make test only) and
documents, so no build input moved. The same clone, checked out at 7361fe6, ran
the ECO's part of make signoff (``make signoff-lpc100_eco1``) again.

``make release`` runs ``signoff run --release`` on each of ``lpc``,
``lpc100_eco1`` and ``lpc5`` in turn. To fit the session the three ran as ``make
release-LEVEL`` in the same clone, each once its level's layout stood, partly
beside make signoff. The ECO's layout for its release was built with ``make
final-lpc100_eco1`` (the same rule that make signoff uses), and make signoff then
found it in place.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command (commit)
     - Time
     - Result
   * - ``make signoff`` (f3f4d51)
     - 116 min
     - SIGNOFF PASS on lpc, lpc100 and lpc5 (30 checks each, record 16 of 16),
       every project script passing on all three; the ECO stopped at its
       floorplan check, exit 2
   * - ``make signoff-lpc100_eco1`` (7361fe6)
     - 36 min
     - SIGNOFF PASS (31 checks with the frozen check, record 17 of 17), every
       project script passing; exit 0
   * - ``make release-lpc`` (f3f4d51)
     - 26 min
     - SIGNOFF PASS at the release bars (30 checks)
   * - ``make release-lpc100_eco1`` (f3f4d51)
     - 28 min
     - SIGNOFF PASS at the release bars (31 checks, the frozen check included)
   * - ``make release-lpc5`` (f3f4d51)
     - 32 min
     - SIGNOFF PASS at the release bars (30 checks)

Neither released layout moved. The clone's final DEFs:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - sha256 of the final DEF
     - Against
   * - ``lpc``
     - 070898333d78f34febaf6de27ce4c9f63a05352b5e2400bbb32016f4f0128dfa
     - release 1.4, equal (make signoff's check)
   * - ``lpc100``
     - 91cc4c31455aad685db49ac808ca11e8e44e3e804218f2a2e2883a16b0100f70
     - release 1.3, equal (the ECO's start check)
   * - ``lpc100_eco1``
     - 59c0c1d08614b00d90aff950cf966ab503029c069837d0201b68930df0f0cdc5
     - release 1.4, equal (make signoff's check)
   * - ``lpc5``
     - bcc3d49dc055d8c7bf5875f89ee8aca10ad3e4e003324c4d76c003ba7382c114
     - the working tree's layout of the record run, equal

So the defines build the released layouts, the ECO stays, and ``lpc100`` keeps
code 0x01 in its own description as the ECO's start. Release 1.4 stays buildable
from b549b76.

The verdict lines of ``make signoff``:

.. code-block:: text

   released: build/lpc/final/lpc.def is the released layout (released/lpc_release_1_4.sha256)
   signoff 1.6d: lpc (block, sky130hd); logs in build/lpc/signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: lpc100 (block, sky130hd); logs in build/lpc100/signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc100: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: lpc5 (block, sky130hd); logs in build/lpc5/signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1045 synth_cells=42585 die_area_um2=7.2778e+06 ... power_mw=145.45 period_ns=12.121 setup_slack_ns=1.4091 hold_slack_ns=0.078669 ...
   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults

   released: build/lpc100_eco1/final/lpc.def is the released layout (released/lpc100_eco1_release_1_4.sha256)
   signoff 1.6d: lpc100_eco1 (block, sky130hd); logs in build/lpc100_eco1/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 381 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lpc100_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts in make signoff gave, for lpc, lpc100 and lpc5: the
floorplan and scan targets hold, every supply pin shape touches both edges (39
of 39, 39 of 39, 42 of 42), the feed points equal the committed lists, the
shift hold exceptions cover every scan flop with 0 misses (7,568, 7,568 and
7,910 pins), the footprint is lpc's on lpc100 and its own on lpc5, equivalence
PASS, scan shift PASS (3,872, 3,872 and 4,100 bits through ten chains) and every
four-state reset run passes. The grade bench passed on lpc100, and the ID bench
on lpc's RTL and routed netlist (0x4C504301) and on lpc5's (0x4C504311).

On the ECO, at 7361fe6, the floorplan check on its base's placement, the supply
pins (39 of 39), feed points, hold exceptions (7,568 pins, 0 misses), footprint
(lpc's), equivalence with the RTL at code 0x02, scan shift, the four-state runs,
the grade bench and the ID bench on its RTL and routed netlist (0x4C504302) all
passed.

The verdict lines of the release runs:

.. code-block:: text

   signoff 1.6d: lpc (block, sky130hd); logs in build/lpc/release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1594 s
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: lpc100_eco1 (block, sky130hd); logs in build/lpc100_eco1/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  drc          3 of 3 items passed, 1711 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lpc100_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: lpc5 (block, sky130hd); logs in build/lpc5/release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1960 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release draws counted the top-level testbench alone: 29 of 30 mutants over
all modules on each level, and in control logic 16 of 20 on ``lpc`` and the ECO
and 15 of 20 on ``lpc5`` (survivors 99, 100, 101, 106 and 108, and 16 over all modules).

Not done in this release: one uninterrupted ``make signoff`` of the final commit
that passes all four configurations, and ``make release`` as one command.
