==============================
Static drop with the edge feed
==============================

The sign-off's ir check feeds each rail over all its met5 pin shapes along their
whole length, and reads 0.20% on vccd1 and 0.19% on vssd1. met5 is the kit's top
metal, so the chip cannot run a grid over the block. It can join the straps only
at their ends on the west and east edges, and the current of the whole block then
runs along the straps from there. ``make ir-edge`` measures the drop with that
feed (scripts/ir_edge.tcl), and ``make signoff`` runs it with the other scripts.
Both rails stay under 1.2%, well inside the specification's 3%.

This record is of release 1.0. From release 1.1 on, the sign-off's own ir check
is fed at the pin ends (runs/eco1_supply_pins.rst), and scripts/ir_edge.tcl and
its activity run were removed; commit 965b50e is the last that has them. On the
same release 1.0 layout the sign-off reads 0.801% and 0.853% with the strap ends
fed, against this script's 1.133% and 1.063%.

Method
======

The workload (tb/lpc_tb.sv, ``+test=workload``) ran on the final netlist in the
simulator, zero delay and four-state, with the kit's cell models and the SRAM
models, and wrote the activity of every cell pin. It passed with all 12 lines
compared bit for bit and ``FIGURE line_cycles 1044``, and took 11.5 minutes. The
router's session then reads the final database, the typical SPEF, the functional
SDC and that activity at tt_025C_1v80 and 1.80 V. Each SRAM counts its Liberty
power at this activity plus the specification's 6 mW, as in the sign-off. Layer
and via resistances are the database's, which are the kit's. The analysis of
both rails took 13 seconds.

The sources are found by query. Every met5 shape of a rail that ends within
10 um of a die edge gets a source of the strap's width at that end. The straps
stop at the core boundary, 5.06 um inside the west edge and 5.28 um inside the
east edge, and the chip's met5 must run in that far. Those 5 um are not modelled.
They add about 0.09 ohm to a strap end, which is 0.2 mV at 2 mA.

The current that enters at each edge is read from the analysis' own file of wire
currents. It is the sum over the wire pieces that leave a source. The script
fails unless the edges together carry the load current within 1%, and it fails
when a rail has no source, is not connected, has no activity file, or has more
than 5% of its pins without activity from the simulation.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Kind
     - This run (mW)
     - Sign-off (mW)
   * - standard cells, Liberty at the workload's activity
     - 45.70
     - 45.19
   * - eight SRAMs, Liberty at the workload's activity
     - 33.80
     - 81.85 with the next row
   * - eight SRAMs, the specification's 6 mW each
     - 48.00
     -
   * - total
     - 127.46
     - 127.04

214,363 of 214,464 pins (99.95%) have their activity from the simulation. The
load current is 70.81 mA on each rail. The figures rest on the SRAMs'
typical-only Liberty, so they are estimates.

Results
=======

.. list-table:: Static drop at tt_025C_1v80, limit 3% (54 mV)
   :header-rows: 1
   :widths: 40 22 22 16

   * - Feed
     - vccd1
     - vssd1
     - Run
   * - all pin shapes, whole length
     - 0.197% (3.54 mV)
     - 0.188% (3.39 mV)
     - sign-off, ir
   * - all pin shapes, whole length
     - 0.442% (7.95 mV)
     - 0.483% (8.70 mV)
     - make ir-edge
   * - strap ends on the west and east edges
     - 1.133% (20.39 mV)
     - 1.063% (19.13 mV)
     - make ir-edge

.. code-block:: text

   rail     edge mV  edge %   pins mV  pins %  straps sources  verdict  worst pin (um)
   vccd1      20.39   1.133      7.95   0.442      20      39  pass     u_read_path.u_bank_ring.g_bank\[1\].u_bank.u_sram/vccd1 at (1552.7, 1393.3)
   vssd1      19.13   1.063      8.70   0.483      22      40  pass     u_read_path.u_bank_ring.g_bank\[3\].u_bank.u_sram/vssd1 at (1552.7, 896.5)

   rail   edge    ends    gap (um) current (mA)
   vccd1  west      20        5.06        33.66
   vccd1  east      19        5.28        37.14
   vssd1  west      20        5.06        35.87
   vssd1  east      20        5.28        34.93

vccd1 has 20 strap ends on the west edge and 19 on the east edge, because the
short strap at y = 647.33 has a west end only. vssd1 has 20 on each, and its two
pieces at y = 1143.30 reach neither edge and are fed through met4. Each edge
carries about half of the load, near 1.8 mA per strap end. The largest current
in one wire piece is 3.25 mA on vccd1 and 3.39 mA on vssd1.

The worst pin on both rails is the supply terminal of a bank, which draws
10.6 mW in one instance. Among the standard cells the drop is highest in the
spine between banks 0 and 1, which is the part of the core farthest from both
edges. runs/lpc_ir_edge.png shows the worst drop
of the pins in each square of two cell rows on vccd1, blue for none and red for
20.4 mV, with the macros outlined. The dots inside the macros are their supply
terminals.

The router's analysis reads higher than OpenROAD's, which the sign-off runs. On
the same layout with the default activity and 10.6 mW for each macro, vccd1 read
7.97 mV with all pin shapes and 35.2 mV with the edge feed in the router, and
3.92 mV and 25.9 mV in OpenROAD (from the DEF, with the kit's via resistances
set, since the technology LEF gives none). That is why this script's figure with
all pin shapes is twice the sign-off's. We keep the higher figure for the
verdict.

Failing case
============

A copy of the final layout, made in a scratch folder by a short script that is
not kept, had every met5 strap of both rails cut 30 um short of the west and east
edges, pin shapes included. With every strap cut, the run stopped:

.. code-block:: text

   Error: ir_edge.tcl, no strap of vccd1 on met5 ends within 10.0 um of the die edge

With the two outermost straps of each rail (at the north and south ends) left
whole, ``make ir-edge`` on that layout failed and kept no report:

.. code-block:: text

   rail     edge mV  edge %   pins mV  pins %  straps sources  verdict  worst pin (um)
   vccd1     173.70   9.650      7.95   0.442      20       4  FAIL     u_read_path.u_bank_ring.g_bank\[0\].u_bank.u_sram/vccd1 at (386.6, 1393.3)
   vssd1     164.92   9.162      8.70   0.483      22       4  FAIL     u_read_path.u_bank_ring.g_bank\[1\].u_bank.u_sram/vssd1 at (1552.7, 1393.3)
   Error: ir_edge.tcl, IR drop over the limit: vccd1 9.65% over 3.0%, vssd1 9.16% over 3.0%
   make: *** [Makefile:373: build/h-ir/lpc_bad/ir_edge.rpt] Error 1

The share of pins with activity was seen to fail once as well, when the same
script read the layout from its DEF in OpenROAD, which matched no instance whose
name holds a bracket:

.. code-block:: text

   Error: ir_edge.tcl, 18.93% of 214571 pins have no activity from the simulation, over 5.0%

A missing activity file gave ``Error: ir_edge.tcl, no activity file at ...``.

Not checked
===========

* The chip's own drop up to the strap ends, which adds to the block's. The
  chip's budget must leave the block its share of the 3%.
* The 5 um of met5 between the die edge and each strap end, as above.
* Dynamic drop, other corners, and current density in the grid.
* Glitch power, since the activity comes from a run without cell delays.
* The SRAMs' own power, which rests on their typical Liberty and the 6 mW figure.
* ``make signoff`` from a clean checkout with this target. The target ran on the
  committed flow's final layout and hand-off SPEF from a build folder of its own.
