===========
Release 1.2
===========

Release 1.2 is commit af40220. A fresh clone of that commit, with an empty HOME
and 8 threads, ran ``make signoff`` and then ``make release`` on the layout that
the first built. The clone sat beside the project's working tree, so the lock
check compared the limits and the locked testbench, reference model and pending
list with their copies. A run of the landing checks (.ci/run, 5.5 minutes) on
another clone shared the machine during ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Command
     - Time
     - Result
   * - ``make signoff``
     - 27.4 min
     - SIGNOFF PASS on lpc, 30 checks, and every script of the project passed;
       exit 0
   * - ``make release``
     - 22.1 min
     - SIGNOFF PASS on lpc at the release bars, 30 checks; exit 0

The whole run took 50 minutes, from synthesis to the release verdict. The DEF
that it built is byte for byte the one of the candidate run that the records of
this release read (runs/power_recovery.rst, runs/timing_record.rst), and every
sign-off figure came out the same.

The verdict lines:

.. code-block:: text

   make signoff, signoff/lpc.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 373 s
   PASS  power        7 of 7 items passed, 385 s
   PASS  clocks       34 of 34 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 484 s
           note: survivor 15 (all): rtl/lpc_core_stop.sv:71: u_core_stop.gate_enable is never reset
           note: survivor 99 (control): rtl/lpc_core_stop.sv:45: ... 'state_next = HOLDING;' ...
           note: survivor 100 (control): rtl/lpc_line_writer.sv:179: '|bank_available' stuck at 1 ...
           note: survivor 105 (control): rtl/lpc_pix_fifo.sv:189: ... read_held stuck at 0 in '!read_held' ...
   PASS  ir           2 of 2 items passed, 559 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=5.7625e+05 ... power_mw=121.32 period_ns=12.121 setup_slack_ns=2.3011 hold_slack_ns=0.091673 ...
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release draw counted the top-level testbench alone: 29 of 30 mutants over all
modules (96.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%), the same
four survivors as in release 1.1 under new numbers, each with its reason in the
README.

The project's scripts in ``make signoff`` gave:

.. code-block:: text

   Outline: die 0.0 0.0 2090.0 2926.0, core 5.06 5.44 2084.72 2918.56
   Floorplan and scan targets hold
   39 of 39 supply pin shapes touch both the west and the east edge
   0 obstruction shapes within 1.6 um of a supply pin
   0 parts of met5 neither obstructed nor open for a pin
   vccd1: 19 pin shapes, 38 feed points (19 west, 19 east)
   vssd1: 20 pin shapes, 40 feed points (20 west, 20 east)
   hold exceptions: pass, 5 commands, 7568 excepted pins on 7568 scan flops, 7584 launch pins, 0 misses, 0 unparsed
   equivalence: PASS
   SCAN PASS 3872 bits through 10 chains
   fourstate: rst_core_n falls at 155420.798 ns; 0 of 728 block signals once known went unknown after it
   (the same for rst_pix_n, rst_ifm_n, rst_reg_n, rst_xfer_n and the transfer,
   resets and short runs; 730 signals in the resets run)

The layout is runs/lpc_routed.png, and runs/lpc_edge.png shows the supply straps
at the west edge.

Not run in this record: the unit testbenches (tb/unit/README.rst gives their
last runs), the reset sweeps beyond the top-level testbench's runs, and any
chip-level check. The release targets that stay open are listed in the README.
