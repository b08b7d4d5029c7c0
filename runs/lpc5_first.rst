===================================
lpc5: first synthesis and layout
===================================

These runs took the 5-tap derivative ``lpc5`` (design_lpc5.json, TAPS = 5, ID
code 0x11) from its first synthesis to a routed GDS and the hand-off views, at
full size and with clk_core at 12.121 ns from the start. They fixed the outline,
checked the floorplan that the macro scripts now draw for seven banks and three
coefficient macros, and decided three clock-tree settings. The sign-off of the
result is in runs/lpc5_signoff.rst.

First synthesis
===============

``make synth-lpc5`` gave 42,595 cells, 7,910 of them registers, against the
plan's estimate of 43,000. Standard cells take 0.425 mm2 beside 2.564 mm2 of
macros. The same synthesis of ``lpc`` gives 38,354 cells (7,568 registers,
0.388 mm2), so the fifth tap costs 4,241 cells and 0.037 mm2. The sign-off
counts 42,585 cells in the same netlist, against the limits' setting of 86,000
and the size check's 1.5 times that.

The split by unit comes from ``make unit-cells``, which keeps the units apart.
Those builds are about 7% smaller than the flat ones, so the counts are shares.

.. list-table:: Cells by unit, units kept apart (registers in brackets)
   :header-rows: 1
   :widths: 30 22 22 26

   * - Unit
     - ``lpc``
     - ``lpc5``
     - Change
   * - lpc_resampler
     - 12,193 (1,313)
     - 14,647 (1,478)
     - +2,454, five MACs a lane
   * - lpc_predictor (scheduler, line select)
     - 3,426 (608)
     - 3,822 (626)
     - +396, 7-to-5 select
   * - lpc_bank_ring
     - 1,019 (226)
     - 1,381 (265)
     - +362, seven banks
   * - lpc_pix_intake (writer, bank status)
     - 4,482 (1,681)
     - 4,766 (1,769)
     - +284
   * - lpc_line_filter
     - 8,904 (1,204)
     - 9,211 (1,204)
     - +307, no change of RTL
   * - lpc_coef_table
     - 300 (130)
     - 352 (162)
     - +52, third macro
   * - other units and top
     - 5,339 (2,406)
     - 5,447 (2,406)
     - +108, no change of RTL
   * - total
     - 35,663
     - 39,626
     - +3,963

The line filter and the other units do not depend on TAPS, so their +415 cells
show how far synthesis moves between two runs of unchanged logic.

Outline
=======

scripts/derive_outline.tcl applies ``lpc``'s rule to a synthesized netlist:
macros, cells grown by 30% for repair, trees and hold buffers, the scan swap's
extra area, taps of one site every 28 um, 45% utilization, 1.4 times taller
than wide, the width rounded up to 10 um and ``lpc``'s core margins (11 sites,
two rows). On ``lpc``'s netlist it gives the frozen 2,090 x 2,926 um exactly.

.. code-block:: text

   Outline: 10 macros 2.5639 mm2, cells 0.4248 mm2, scan 0.0495 mm2, cells after growth 0.6018 mm2
   Outline: core 7.2042 mm2 wanted, die 2280.00 x 3192.00 um (7277760 um2)
   DIE_AREA = 0 0 2280.0 3192.0
   CORE_AREA = 5.06 5.44 2274.70 3185.12

The die of 7,277,760 um2 is 5% under the ceiling of 7,670,000 um2. The first
placement on it stood at 45.0% (make check-floorplan: cells and taps 683,397
um2, macros 2,563,907 um2, core 7,216,729 um2), so the outline was fixed as
derived, in flow/grades.mk.

Floorplan
=========

flow/macros.tcl draws the same plan for six banks and two coefficient macros
as before (``lpc``'s and ``lpc100``'s final DEFs are unchanged byte for byte)
and for seven and three:

- Bank rows from the 180 um south band up, bottoms at 191.46, 688.26, 1185.06
  and 1681.86 um, 80 um channels. The left column (R0) holds banks 0, 2, 4 and 6
  in all four rows, and the right column (MY) banks 1, 3 and 5 in the top three,
  so every read port faces the spine. The lower right corner is left to logic.
- Spine 673.0 um wide (483.0 um on ``lpc``), north band 569.2 um.
- Coefficient macros (MX, port 1 down) in one row above the banks. Macro 1
  stands straight over the spine's middle and macros 0 and 2 100 um either side,
  each gap under a soft blockage.
- Pass-through fences at 2,097 to 2,154 um and 1,036 to 1,096 um, a third and
  two thirds of the way down the 3,180 um core, so each segment is about 1.06 mm.
- clk_core and rst_core_n on the west edge at the bank channel below the top row
  (y near 1,642 um). Every pin keeps its side and its order.

scripts/read_buses.tcl measures the read buses on the routed layout, from the
port 1 pins through the read register and repair buffers to the farthest logic
cell. Before detailed routing only the congestion map below was judged; the
lengths were taken afterwards, from the wires that the router laid.

.. list-table:: Read buses, routed length (um)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus
     - ``lpc5`` longest
     - ``lpc5`` mean
     - ``lpc`` longest
   * - bank read data to the spine (worst bank)
     - 878.5 (bank 2)
     - 583.5
     - 1,244.0 (bank 1)
   * - coefficient macro 0, port 1 to the horizontal filter
     - 848.9
     - 576.6
     - 502.1
   * - coefficient macro 1
     - 335.4
     - 105.5
     - 282.2
   * - coefficient macro 2 (16 bits read)
     - 401.0
     - 303.7
     - none

Macro 2's port 1 lies 505 um from the centre of the horizontal filter, between
macro 1 (373 um) and macro 0 (952 um).

Global route and congestion
===========================

The global route ends with 143 tracks over the adjusted capacity on 95 gcell
edges, all with free tracks, against 96 on 83 for ``lpc``, and detailed routing
is clean. runs/lpc5_congestion.png shows the load in the north band over
coefficient macros 0 and 1 and in the upper two thirds of the spine, where the
seven read buses and the vertical lanes meet. The pass-through channel stays
separate, and its wires cross no read bus.

Clock trees
===========

The first tree run on the derived outline put clk_core's latest sink at 4.212 ns
at ss, 1.13 ns over ``lpc``'s 3.083 ns and 0.71 ns over the 3.5 ns target. The
plan had expected 0.15 to 0.25 ns more. Three causes showed in the paths:

- The placer kept the root gate (u_core_stop.u_root_gate) by the core-stop logic
  in the north band, at (519, 2,687) um, so the tree below it ran 2.9 ns down to
  the spine and the banks.
- The builder's default slew aim left stage slews near 0.3 ns and clk_core 14
  levels deep (3.84 ns by its own estimate).
- Once the gate was central and the slews sharper, the latest sinks were four
  flops of the stamp table behind a clkbuf_8 that drove 760 um, a wire whose
  delay the builder underestimated by about 0.25 ns.

.. list-table:: clk_core tree, ss_100C_1v60, functional mode
   :header-rows: 1
   :widths: 44 18 18 20

   * - Run
     - Builder (ns)
     - Insertion (ns)
     - Skew (ns)
   * - first tree, root gate where placed
     - 3.73 to 3.84
     - 4.212
     - 0.307
   * - root gate at the centre of its 3,935 sinks
     - 3.73 to 3.84
     - 4.305
     - 0.297
   * - and slew aim 0.15 ns
     - 2.95 to 3.05
     - 3.555
     - 0.447
   * - aim 0.15 ns, gate at the middle of the sinks' box
     - 3.58 to 3.66
     - 4.099
     - 0.281
   * - aim 0.15 ns, non-default rule on every level
     - 2.95 to 3.05
     - 3.603
     - 0.555
   * - aim 0.15 ns, cells on nets over 400 um at size 16 (kept)
     - 2.95 to 3.05
     - 3.382
     - 0.349

Aims of 0.12 and 0.10 ns gave 3.26 to 3.35 and 3.43 to 3.54 ns in the builder's
own estimate and were not taken further. The kept settings (flow/grades.mk:
_ROOT_GATE_CENTRED, _TREE_SLEW, _LONG_CLOCK_NET) apply to ``lpc5`` alone.

Every SRAM clock pin has its own leaf buffer, which the builder sizes for a
flop. flow/post_cts.tcl puts clkbuf_16 on those leaves (18 or 19 of 20; the rest
already were). The worst SRAM clock pin then reads 65 ps at tt_025C_1v80 against
150 ps, and 108 ps at ss. The clock-tree report fails make signoff when a
level's limit (_MACRO_CLOCK_SLEW, 0.150 ns on ``lpc5``) is exceeded at the
typical corner. It failed once, as it should, on ``lpc``'s release 1.4 layout,
where no limit is set because the sign-off counts register pins alone:

.. code-block:: text

   tt_025C_1v80  func   sram_clk      16     1.651      -      0.174          -  over  u_read_path.u_bank_ring.g_bank[5].u_bank.u_sram/clk0
   Error: clock_tree_report.tcl, 161 clock trees over their targets:
   tt_025C_1v80 func SRAM clock pins: slew 0.174 ns at u_read_path.u_bank_ring.g_bank[5].u_bank.u_sram/clk0 over 0.15 ns

.. list-table:: Clock trees of the kept layout (make clock-trees), ss_100C_1v60
   :header-rows: 1
   :widths: 20 14 16 14 18 18

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
     - Pin slew, ss (ns)
     - Pin slew, tt (ns)
   * - clk_core
     - 6,020
     - 3.382
     - 0.349
     - 0.149
     - 0.093
   * - SRAM clock pins
     - 20
     - 3.220
     -
     - 0.108
     - 0.065

Not done
========

The bottom of the spine and the lower right corner hold little logic, since the
placer pulls the intake toward the banks' read side. No run tried to use that
room. The builder's estimates missed the extracted insertion by 0.25 to 0.5 ns
in every run; only extraction decided between settings.
