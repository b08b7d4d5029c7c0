===========
Release 1.1
===========

Release 1.1 is commit 53afcb7. A fresh clone of that commit, with an empty HOME
and 8 threads, ran ``make signoff`` and then ``make release`` on the layouts that
the first built. The clone sat beside the project's working tree, so the lock
check compared the limits with the locked copy. A run of the landing checks
(.ci/run, 6 minutes) shared the machine for the first minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 59.6 min
     - SIGNOFF PASS on lpc (release 1.0, 30 checks) and on lpc_eco1 (release
       1.1, 31 checks), and every script of the project passed; exit 0
   * - ``make release``
     - 27.5 min
     - SIGNOFF PASS on lpc_eco1 at the release bars, 31 checks; exit 0

The whole run took 87 minutes, from synthesis to the release verdict.

The verdict lines:

.. code-block:: text

   make signoff, signoff/lpc.toml
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make signoff, signoff/lpc_eco1.toml
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       19 of 19 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 446 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc_eco1: 31 passed; not applicable: rebuilt, levels, faults

   make release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       19 of 19 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 451 s
           note: survivor 14 (all): rtl/lpc_core_stop.sv:71: u_core_stop.gate_enable is never reset
           note: survivor 30 (all): rtl/lpc_clock_gate.sv:9: u_line_filter.u_clock_gate.enable stuck at 1 ...
           note: survivor 97 (control): rtl/lpc_filter_sequencer.sv:41: ... u_line_filter.u_sequencer.clock_enable
           note: survivor 98 (control): rtl/lpc_core_stop.sv:45: ... 'state_next = HOLDING;' ...
           note: survivor 99 (control): rtl/lpc_line_writer.sv:179: '|bank_available' stuck at 1 ...
           note: survivor 104 (control): rtl/lpc_pix_fifo.sv:179: ... read_held stuck at 0 in '!read_held' ...
   PASS  ir           2 of 2 items passed, 654 s
   PASS  drc          3 of 3 items passed, 1637 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release draw counted the top-level testbench alone: 28 of 30 mutants over all
modules (93.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%), the same
survivors as in release 1.0, each with its reason in the README.

The project's scripts in ``make signoff`` gave:

.. code-block:: text

   Outline: die 0.0 0.0 2090.0 2926.0, core 5.06 5.44 2084.72 2918.56
   Floorplan and scan targets hold
   39 of 39 supply pin shapes touch both the west and the east edge
   0 obstruction shapes within 1.6 um of a supply pin
   0 parts of met5 neither obstructed nor open for a pin
   supply pins: build/lpc/handoff/lpc.lef passes
   (feed-point lists equal to those of both layouts)
   equivalence: PASS
   scan shift: PASS
   fourstate: core run passes        (and pix, ifm, reg, xfer, transfer, resets,
                                      short; 0 of 669 block signals went unknown,
                                      0 of 671 in resets)

The clock-tree figures, the views read-back and the timing record's measurements
ran in the same target, on the release 1.1 layout, and passed.

.. list-table:: Main figures of lpc_eco1 (release 1.1)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - synthesized cells
     - 39,710
   * - setup slack, ss, func
     - +1.942 ns
   * - hold slack, worst
     - +0.086 ns (ff)
   * - die area
     - 6,115,340 um2 (goal at most 6,120,000)
   * - workload power
     - 127.0 mW (estimate)
   * - static drop fed at the pin ends on both edges, vccd1 and vssd1
     - 0.818% and 0.865% (estimates; release 1.0 fed 5 um inside: 0.801% and
       0.853%)
   * - frozen against release 1.0
     - 19 of 19 items unchanged; cells_added 0, cells_moved 0, nets_rerouted 2
   * - DRC markers, LVS, router violations
     - 0, clean, 0
   * - lines and branches covered
     - 99.0% and 98.3%
   * - RTL simulation of all 11 runs
     - 8.7 s (limit 40 s)

Not run in this release: the reset cases listed as not run under Stop and
restart in the README, and any route of the chip onto the new supply pins.
