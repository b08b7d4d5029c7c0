===========
Release 1.6
===========

Release 1.6 gives ``lpc5`` spare-cell islands, rebuilt as the base of metal-only
fixes, and makes the first such fix, ECO ``lpc5_eco1`` (runs/lpc5_spares.rst,
runs/lpc5_eco1.rst). ``lpc``, ``lpc100`` and ``lpc100_eco1`` stay as released,
and make signoff compares their final DEFs with release 1.4's by sha256.

Fresh-clone run
===============

A clone of commit 55fbc8e, with an empty HOME and 8 threads a run, beside the
lock so that it was compared, ran make signoff and then make release from the
committed files alone. The levels ran in two chains side by side, ``lpc``,
``lpc100``, ``lpc100_eco1`` in one and ``lpc5``, ``lpc5_eco1`` in the other
(make signoff RUN_GRADES=... in each). Each chain's make signoff ran uninterrupted.
For the release bars, the first chain's make release was stopped at its start and
replaced by make release-lpc at once and make release-lpc100_eco1 when the second
chain's make release had ended, so that two sign-offs ran at a time.

.. list-table::
   :header-rows: 1

   * - Command
     - Levels
     - Result
     - Time
   * - make signoff
     - ``lpc``, ``lpc100``, ``lpc100_eco1``
     - exit 0
     - 99 min
   * - make signoff
     - ``lpc5``, ``lpc5_eco1``
     - exit 0
     - 80 min
   * - make release
     - ``lpc5_eco1`` (``lpc5`` at the normal bars only)
     - exit 0
     - 30 min
   * - make release-lpc
     - ``lpc``
     - exit 0
     - 27 min
   * - make release-lpc100_eco1
     - ``lpc100_eco1``
     - killed for memory after 24 min, a CI run having started beside it
     - 24 min
   * - make release-lpc100_eco1, again, alone
     - ``lpc100_eco1``
     - exit 0
     - 31 min

.. code-block:: text

   released: build/lpc/final/lpc.def is the released layout (released/lpc_release_1_4.sha256)
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   released: build/lpc100_eco1/final/lpc.def is the released layout (released/lpc100_eco1_release_1_4.sha256)
   SIGNOFF PASS lpc100_eco1: 31 passed; not applicable: rebuilt, levels, faults
   Spare-cell targets hold
   released: build/lpc5/final/lpc.def is the released layout (released/lpc5_release_1_6.sha256)
   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc5_eco1: 31 passed; not applicable: rebuilt, levels, faults
   changed registers: 50 found, 50 expected
   refusal bench: passes (netlist .../lpc5_eco1/final/lpc.v)

   (release bars)
   SIGNOFF PASS lpc5_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc100_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every project script passed on every level (supply pins, feed points, shift hold
exceptions, footprint, equivalence, scan shift, four-state resets, the grade,
ID and refusal benches, the spare-cell check with its failing case, and the
proof against the unpatched RTL). The record check compared every level's
figures with runs/signoff.csv.

.. list-table:: Final DEFs of the fresh clone
   :header-rows: 1

   * - Level
     - sha256
     - Equal to
   * - ``lpc``
     - 070898333d78f34f...
     - release 1.4 (released/lpc_release_1_4.sha256)
   * - ``lpc100``
     - 91cc4c31455aad68...
     - release 1.3, the start of ``lpc100_eco1``
   * - ``lpc100_eco1``
     - 59c0c1d08614b00d...
     - release 1.4 (released/lpc100_eco1_release_1_4.sha256)
   * - ``lpc5``
     - f7d4b150ff3192b4...
     - the base recorded in released/lpc5_release_1_6.sha256
   * - ``lpc5_eco1``
     - d7ff05831210eb7a...
     - the working tree's record run; now released/lpc5_eco1_release_1_6.sha256

Memory
======

Sampled every 20 s while both chains ran, the machine's used memory peaked at
42.9 GB of 47 GB (two sign-offs in their DRC and LVS steps). The largest single
make's peak resident set was 17.2 GB (the second chain's make signoff), and
15.0 GB for its make release. A CI run beside sign-offs pushed the machine over
twice in this release: beside two working-tree record runs (both killed, rerun)
and beside the fresh clone's release of ``lpc100_eco1`` (killed after 24 min,
rerun alone). Each killed process was a sign-off run of 11 to 12 GB. At most
two sign-offs may run side by side, and nothing else beside them.
