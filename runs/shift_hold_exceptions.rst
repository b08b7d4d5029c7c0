============================================
Shift hold on functional inputs left untimed
============================================

In scan shift the five clocks run at 20 MHz from one source and are timed
against each other. The clk_core tree is about 3 ns long and the other trees
are shorter, so a path from a clk_reg, clk_ifm or clk_pix register into a
clk_core flop has to be about 3 ns slow to meet hold against the later clk_core
edge. The shift hold repair on the global routes (flow/shift_hold.tcl) did
this in release 1.1, although every scan flop loads SCD while shifting
and its D pin is never captured. The delay cells stayed on the functional paths
and cost setup in func.

.. code-block:: text

   release 1.1, 5_1_shift_hold.log
   [INFO RSZ-0046] Found 451 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.380 | -294.306 | u_ifm_capture.u_fifo.g_pointer_sync\[2\].u_write_gray_sync.stage\[0\]$_DFF_P_/D
   [INFO RSZ-0132] Resized 432 instances.
   [INFO RSZ-0032] Inserted 1802 hold buffers.

What the padding was for
========================

We counted the delay and hold cells of the release 1.1 layout (dlygate,
dlymetal and every buffer named by the hold repair) in a timing session with
the hand-off parasitics at ss and ff. Of 1,908 such cells, 1,906 sit on paths
into the D pins of scan flops. For each one we took the worst hold path through
it that would stay timed and subtracted the delay of the padding on that path.
1,822 cells are needed by no such path in either mode at either corner, with
the flow's 0.1 ns margin kept. They serve only paths from another clock's
registers, mostly into clk_core (clk_reg 1,134, clk_ifm 418, clk_pix 136 by
their worst path at ff). The other 84 are needed by input ports (pix_data,
ifm_x, ifm_y), none by a path within one clock. On the worst clk_core path of
release 1.1 (the clk_ifm sample registers, read in clk_core) 3.29 ns of the
path was padding.

The fix
=======

The shift constraints now take hold off the paths from the registers of each
clock to the D pins of the other clocks' scan flops (sdf and sedf masters). The
launching registers are named by their clock pins, because -from a clock would
also take the ports timed against that clock, such as ifm_y[2] whose hold is
the tightest in the block. Ports, paths within one clock, SCD, reset pins,
non-scan flops and the macros keep their hold checks. The queries return
nothing before the scan swap, and the exception is then left out, so the
synthesized netlist reads the file cleanly under the strict constraints check.

scripts/check_hold_exceptions.tcl judges the exceptions as the timer holds
them. It writes the constraints back out, reads the written file with every
query turned into its objects, and checks each excepted pin: a D pin of a scan
flop whose SCE comes from scan_en through buffers and inverter pairs, with no
clock shared between launch and capture. Anything else named by an exception,
and any constraint it does not know, fails the check. It runs in a plain router
session (the Makefile's PNR) with LPC_ODB, LPC_LIBS (the slow cell Liberty and
the SRAM views), LPC_SDC and LPC_REPORT set. On the final database of this run
it printed

.. code-block:: text

   hold exceptions: pass, 5 commands, 7568 excepted pins on 7568 scan flops, 7584 launch pins, 0 misses, 0 unparsed

and failed, with exit 1, on these inputs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - one exception from every register to every scan D pin
     - 7,568 misses, "launch and capture share clk_core" (and the other clocks)
   * - -from ifm_y[2], -from clk_reg, -to RESET_B and SCD of the core
       synchronizer, -to addr0 of a coefficient macro, -to reg_ack, and a
       set_clock_groups, each added to the new file
     - 24 misses, one kind for each
   * - the release 1.1 shift constraints, which have no exception
     - fail, 0 commands

Results
=======

The flow ran from synthesis to the final database in build/lpc with the
release 1.1 RTL (the netlist is identical), then the hand-off parasitics, the
routed timing, the timing record and the sign-off's slack, constrained and
exceptions checks. The functional repairs before the shift stage are the same
in both runs (30 hold buffers at the clock tree stage and 21 at global route).

.. code-block:: text

   this run, 5_1_shift_hold.log
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.563 |  -1.758 | u_reset_reg.stage\[1\]$_DFF_PN0_/RESET_B
   [INFO RSZ-0132] Resized 2 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.

The six new cells serve the removal check of the clk_reg reset synchronizer
and five pix_data input paths, which stay timed. With the release 1.1 shift
constraints read on the new layout, no delay or hold cell carries a path from
another clock's register, because each one's worst hold path starts at a port
or in its own clock.

.. list-table:: Release 1.1 and this run (func setup at ss_100C_1v60)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - This run
   * - shift hold repair: endpoints, cells inserted, cells resized
     - 451, 1,802, 432
     - 5, 6, 2
   * - delay and hold cells in the layout, on scan D paths
     - 1,908, 1,906
     - 94, 92
   * - cells there for paths from another clock only
     - 1,822
     - 0
   * - clk_core setup, sign-off slack check
     - +1.942 ns
     - +1.932 ns
   * - clk_core setup, routed timing with the hand-off parasitics
     - +1.740 ns (ifm sample registers)
     - +1.788 ns (horizontal filter)
   * - ifm sample registers (u_ifm_capture.sample_*)
     - +1.740 ns
     - +4.521 ns
   * - settings shadows (u_reg_port.u_core.settings), clk_core paths
     - +1.820 ns, 3.09 ns of it padding
     - +3.842 ns
   * - settings shadows, crossing bound from clk_reg
     - +3.097 ns
     - +6.775 ns
   * - clk_core endpoints under 2.5 ns of slack
     - 427
     - 199
   * - hold in shift, ss and ff (sign-off)
     - +0.411 ns, +0.086 ns (ifm_y[2])
     - +0.411 ns, +0.086 ns (ifm_y[2])
   * - removal in shift, ss and ff (sign-off)
     - +0.217 ns, +0.113 ns (rst_reg_n)
     - +0.218 ns, +0.114 ns (rst_reg_n)
   * - standard cells without taps and fill
     - 62,940 cells, 0.602 mm2
     - 61,145 cells, 0.585 mm2
   * - router violations
     - 0
     - 0

The worst clk_core path did not gain the 3 ns, because once the padding is
gone the next path, from the coefficient register to the horizontal products,
holds the figure. That path has no padding and is the one that sign-off
already reported in release 1.1. The sign-off's slack, constrained and
exceptions checks pass in both modes at all three corners, and the exception
carries its written reason.

Not checked
===========

Power at the workload was not measured, so the saving of the delay cells stands
only as area here. The full sign-off, the equivalence proof, the scan shift
simulation and the hand-off views of this layout were not run. The check on the
exceptions is not yet a make target. The shift constraints time shift alone. A
capture cycle that pulses two clocks together is not covered by them, and
would need these paths timed.
