========================================
Release 1.1: supply pins to the die edge
========================================

In release 1.0 the block's supply pins were its met5 straps, and none of them
could be reached. Each strap ended 5.06 um inside the west edge and 5.28 um inside
the east edge, and the abstract obstructed met5 over the whole outline, so the
chip's router had no legal way onto any pin. One vccd1 strap (y = 647.33 um)
reached only the west side, 3.6 um from a vssd1 strap, and two vssd1 pieces at
y = 1143.30 um reached neither side. The base layers of release 1.0 are frozen,
so the fix is a change on met5 alone, made on the routed database after fill.

The change
==========

eco/supply_pins.tcl reads the release 1.0 final database (build/lpc/final) and
replaces each of the 39 full straps, which run from core edge to core edge, by
one shape from x = 0 to 2090 um on its own track. The pin of each rail is rebuilt
from those shapes alone. The short vccd1 strap and the two vssd1 pieces stay as
wires, tied down by their own via4, and are no longer pin shapes. Carrying them
out would cross met5 fill and put the vccd1 end 3.6 um from a vssd1 end. No via4
is added or removed, and no other layer is touched. The met5 fill rows keep
3.1 um from every strap, and no fill lies between the core edge and the die edge,
so the new strap ends meet nothing.

The DEF of the change differs from release 1.0 in 168 lines, all of them met5
pin shapes or met5 strap segments of vccd1 and vssd1. It is streamed from a
results folder of its own (the flow's variant eco1), where the layer table finds
the LEFs, and the merge log shows the same two warnings as release 1.0's.

flow/view_block.tcl still writes the abstract with every occupied layer
obstructed over the outline. eco/open_supply_pins.py then replaces the met5
obstruction by the outline less each supply pin grown by the met5 spacing
(1.6 um), 40 rectangles, so each pin is open along its whole length from both
edges. make handoff writes that abstract as lpc.lef.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (lpc)
     - Release 1.1 (lpc_eco1)
   * - met5 pin shapes, vccd1 and vssd1
     - 20 and 22
     - 19 and 20
   * - pin shapes that touch both the west and the east edge
     - 0 of 42
     - 39 of 39
   * - met5 obstruction within 1.6 um of a supply pin
     - all 42 pin shapes covered
     - none
   * - feed points (pin ends at the outermost x), vccd1 west and east
     - 20 and 19, at x = 5.86 and 2083.92 um
     - 19 and 19, at x = 0.8 and 2089.2 um
   * - feed points, vssd1 west and east
     - 20 and 20
     - 20 and 20
   * - static drop, vccd1 (sign-off, ir)
     - 0.801% (14.4 mV)
     - 0.818% (14.7 mV)
   * - static drop, vssd1 (sign-off, ir)
     - 0.853% (15.4 mV)
     - 0.865% (15.6 mV)
   * - current in at the west and east edges, vccd1
     - 34.52 and 36.06 mA
     - 34.57 and 36.01 mA
   * - current in at the west and east edges, vssd1
     - 37.44 and 33.14 mA
     - 37.43 and 33.15 mA
   * - cells_added, cells_moved, nets_rerouted (sign-off, frozen)
     -
     - 0, 0, 2 (vccd1 and vssd1)
   * - setup and hold slack, worst corner
     - +1.942 ns, +0.086 ns
     - +1.942 ns, +0.086 ns
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The drop rises by 0.3 mV with the ECO. The feed moves 5 um further out on each
strap, and the short vccd1 strap, which release 1.0 fed at its west end, is now
fed only through met4. Both configurations feed the sign-off's drop analysis at
their pin ends (power.sources in signoff/lpc_sources.toml and
signoff/lpc_eco1_sources.toml, written by scripts/power_sources.py). The
currents per edge come from the analysis's ir/NET.current.csv, read by
scripts/edge_current.py. The largest current at one strap end is 5.4 mA, a third
of what a 1.6 um met5 strap may carry by the technology LEF.

Reports
=======

From the sign-off of lpc_eco1 on the ECO's layout (lock, frozen and ir in a first
run on commit 7d6037d; the release run of commit 53afcb7 gave the same lines and
figures):

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 193 s
           pass netlist: 0 changes
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass layer/met4: 0 changes
           pass layer/via4: 0 changes
   PASS  ir           2 of 2 items passed, 542 s
           pass drop/vccd1: 0.81828 % (at most 3), 14.7 mV at clkbuf_3_0_0_clk_pix (738.3, 1346.4)
           pass drop/vssd1: 0.8645 % (at most 3), 15.6 mV at u_read_path.u_coef_table.g_ram[1].u_ram.u_sram (1259.57, 1920.35)
           note: static, with ideal supplies: vccd1 at the 38 points of power.sources; vssd1 at the 40 points of power.sources
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2 ir_drop_pct=0.8645 ir_drop_mv=15.561

and from the sign-off of lpc, release 1.0 fed at its pin ends:

.. code-block:: text

   pass drop/vccd1: 0.80106 % (at most 3), 14.4 mV at clkbuf_3_0_0_clk_pix (738.3, 1346.4)
   pass drop/vssd1: 0.85306 % (at most 3), 15.4 mV at u_read_path.u_coef_table.g_ram[1].u_ram.u_sram (1259.57, 1920.35)
   note: static, with ideal supplies: vccd1 at the 39 points of power.sources; vssd1 at the 40 points of power.sources

Checks seen failing
===================

scripts/check_supply_pins.py passes on the hand-off abstract and failed on the
two abstracts that it must refuse:

.. code-block:: text

   release 1.0 abstract (flow/view_block.tcl on the release 1.0 layout)
   0 of 42 supply pin shapes touch both the west and the east edge
   42 obstruction shapes within 1.6 um of a supply pin
   supply pins: .../lpc.lef FAILS

   abstract of the ECO's layout as flow/view_block.tcl writes it
   39 of 39 supply pin shapes touch both the west and the east edge
   39 obstruction shapes within 1.6 um of a supply pin
   supply pins: .../lpc_obstructed.lef FAILS

   hand-off abstract
   39 of 39 supply pin shapes touch both the west and the east edge
   0 obstruction shapes within 1.6 um of a supply pin
   0 parts of met5 neither obstructed nor open for a pin
   supply pins: build/lpc/handoff/lpc.lef passes

make check-power-sources compares the committed feed lists with those written
from the two layouts. With one feed point deleted from signoff/lpc_sources.toml
it failed:

.. code-block:: text

   signoff/lpc_sources.toml is not the list of the current layout
   make: *** [Makefile:424: check-power-sources] Error 1

The full view of the ECO's layout (runs/lpc_eco1_routed.png) hides the grid and
looks like release 1.0's. runs/lpc_eco1_edge.png shows the west edge from
y = 625 to 735 um: the vssd1 strap at y = 642.94 um and the vccd1 strap at
y = 717.94 um run to x = 0, and the short vccd1 strap 5.2 um above the vssd1
strap still starts at the core edge.

Not checked
===========

No chip-level route onto the pins was tried. The drop is static, and the chip's
own drop up to the die edge adds to it. Current density was read only at the
feed points, and metal density not at all.
