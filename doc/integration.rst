=================
Integration notes
=================

The corrector is a hard sky130hd block of 2090 x 2926 um, or 2280 x 3192 um in
its 5-tap form. It sits between the detector front end on its west side and the
defect detector on its east side, and the statistics bus passes through it from
north to south. Signals use met1 to met4, and the power grid ends in met5 straps,
which are the block's supply pins.

The block comes in two speed grades, built from one RTL and one flow,
``lpc`` with clk_core at 82.5 MHz (12.121 ns) and ``lpc100`` at 100 MHz
(10.000 ns). Both grades share the outline, the signal pins and their order, and
the supply pins, so one footprint serves either. Their hand-off LEF files agree
on all 500 pins, and these are the pins of releases 1.1 and 1.2. The power grid
step draws the supply straps and pins out to the die edges itself, so there is
no supply ECO. Release 1.7 lays out every level anew from the RTL.

From release 1.5 the block also comes as ``lpc5``, a derivative with five taps in
each direction, seven line banks and three coefficient macros, at 82.5 MHz with
``lpc``'s constraints. It has the same signal pins on the same sides and in the
same order, but its own outline, pin positions and supply pins, so it needs a
slot of its own (section Placement and pins). Software tells it apart by the ID
register. ``lpc5`` carries spare cells for later changes made in metal alone.

Every figure on this page names the run or report that gave it. Figures measured on
a layout come from the sign-off runs of release 1.7 where the paragraph says so,
and otherwise from the runs of the release 1.3, 1.5 and 1.6 layouts that they name,
whose RTL release 1.7 repaired (runs/rtl_repairs.rst). The sign-off figures of
release 1.7 are in the README and runs/release_1_7.rst.


Hand-off views
==============

Each level's views are written under the same file names to a folder of its
own, and make reads them back one corner a session as the chip will.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Folder
     - Written by
   * - ``lpc``, 82.5 MHz
     - build/lpc/handoff/
     - make handoff
   * - ``lpc100``, 100 MHz
     - build/lpc100/handoff/
     - make handoff-lpc100
   * - ``lpc5``, 5 taps, 82.5 MHz
     - build/lpc5/handoff/
     - make handoff-lpc5

The run records stay with the block's repository under runs/, with one row each
in runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - File
     - Contents
     - Corners and source
   * - lpc.gds
     - the routed block with its metal fill in the top cell, the kit's SRAM
       layouts merged, and the pin shapes also drawn as metal so that a wire
       from the chip ends on metal
     - the level's final layout
   * - lpc.lef
     - outline, signal pins, the vccd1 and vssd1 straps, an obstruction over the
       whole outline on every layer up to met4, and on met5 everywhere but over
       the supply pins
     - the level's final layout, one footprint for ``lpc`` and ``lpc100`` and
       another for ``lpc5``
   * - lpc.v
     - final netlist of the routed block, scan chains stitched
     - the level's final layout
   * - lpc_ss_100C_1v60.lib, lpc_tt_025C_1v80.lib, lpc_ff_n40C_1v95.lib
     - extracted timing model of the functional mode at the grade's clk_core
       period
     - one corner each, with the SRAMs' typical view at all three
   * - lpc_ss_100C_1v60.spef, lpc_tt_025C_1v80.spef, lpc_ff_n40C_1v95.spef
     - parasitics of the routed block
     - RC max, nominal and min
   * - lpc_func.sdc, lpc_shift.sdc
     - each mode's constraints as the timer reads them with the trees built,
       lpc_func.sdc with the grade's clk_core period
     - written at ss
   * - xfer_pin_order.txt
     - the pass-through pins with their coordinates
     - written as the pins are placed

Each Liberty view and SPEF is written in a session that loads its corner alone,
so a view carries only that corner's delays. The timing models come from the
functional constraints without set_driving_cell, because the chip supplies the
real drivers, and scan_en and scan_mode have no arcs in them. For the shift mode
the chip times the block flat, from the netlist, the SPEF and lpc_shift.sdc.

The committed constraints call a helper of the sign-off to find the register at
each clock's mean arrival. The hand-off SDC files name that register as the
reference pin of each input and output delay instead, and need no helper at the
chip level.

make views-check reads the LEF and each Liberty view back, one corner a session,
as the chip will. They agree on all 498 signal pins at all three corners on every
level (build/lpc/views_check.rpt, build/lpc100/views_check.rpt and
build/lpc5/views_check.rpt). The sign-off of each level ran 236 DRC rules on the
GDS with no marker and found LVS clean, with the SRAMs as black boxes (sign-off,
drc and lvs). It did not check metal density, which the chip's check will be the
first to see. Note that ``lpc5``'s views carry the same file names as the others,
so a chip that takes them must keep the folders apart.


Placement and pins
==================

The block is taller than wide because the pass-through crosses it from north to
south. Pins are grouped by side next to the logic they serve, with met2 pins on
the north and south edges and met3 pins on the west and east edges. Positions are
pin centres in um from the block's south-west corner (hand-off LEF of each level).

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 22 22

   * - Side
     - Pins
     - Layer
     - ``lpc``, ``lpc100`` (um)
     - ``lpc5`` (um)
   * - west
     - rst_pix_n, clk_pix, pix_frame_start, pix_line_start, pix_valid,
       pix_data[15:0], at the intake in the south band
     - met3
     - y 57.5 to 139.1
     - y 57.5 to 139.1
   * - west
     - clk_core, rst_core_n, in the bank channel below the top row
     - met3
     - y 1142.7, 1146.8
     - y 1639.8, 1643.9
   * - north
     - clk_reg, rst_reg_n, reg_*
     - met2
     - x 538.0 to 821.3
     - x 343.9 to 627.2
   * - north
     - clk_ifm, rst_ifm_n, ifm_*
     - met2
     - x 1138.3 to 1381.2
     - x 943.7 to 1186.6
   * - north
     - xfer_in_ctrl[7:0], xfer_in_data[127:0], then clk_xfer and rst_xfer_n
     - met2
     - x 1946.5 to 2072.5
     - x 2136.5 to 2262.5
   * - east
     - out_*, between the top bank row and the coefficient macros
     - met3
     - y 1594.3 to 1728.9
     - y 2091.3 to 2226.0
   * - south
     - scan_en, scan_mode, scan_in[9:0], scan_out[9:0], below the spine
     - met2
     - x 911.5 to 1027.4
     - x 1007.2 to 1123.1
   * - south
     - xfer_out_ctrl[7:0], xfer_out_data[127:0]
     - met2
     - x 1946.5 to 2070.7
     - x 2136.5 to 2260.7

``lpc5`` keeps every one of the 498 signal pins on the same side and layer and in
the same order as ``lpc``. Only the positions move with the new outline and
floorplan. The pixel pins stay where they are. clk_core, rst_core_n and the out_*
group move up 497 um with the top bank row, the scan pins move 96 um east with the
spine's centre, and the register and interferometer groups sit about 194 um
further west. The north edge is at y = 3191.755 um and the east edge at
x = 2279.6 um (pin centres), against 2925.755 and 2089.6 um on ``lpc``.

The xfer pins lie in bit order from west to east on both edges, with the eight
control bits at the west end, and each output pin lies straight below its input
pin. The statistics bus therefore passes the block without a crossing. The pins
sit on every second met2 track, 0.92 um apart, and on every level the group ends
17.5 um from the east edge.

The pin placement writes xfer_pin_order.txt, and make handoff copies it beside
the LEF. After one comment line it has 272 lines, each with a pin name and the
pin centre in um: first the 136 north pins from west to east, then the 136 south
pins in the same order. For example, on ``lpc``:

.. code-block:: text

   xfer_in_ctrl[0] 1946.490 2925.755
   xfer_in_data[0] 1953.850 2925.755
   xfer_in_data[127] 2070.690 2925.755
   xfer_out_ctrl[0] 1946.490 0.245
   xfer_out_data[127] 2070.690 0.245

and on ``lpc5``:

.. code-block:: text

   xfer_in_ctrl[0] 2136.470 3191.755
   xfer_in_data[0] 2143.830 3191.755
   xfer_in_data[127] 2260.670 3191.755
   xfer_out_ctrl[0] 2136.470 0.245
   xfer_out_data[127] 2260.670 0.245

clk_xfer and rst_xfer_n follow the data at the east end of the north group
(x 2071.61 and 2072.53 on ``lpc``, 2261.59 and 2262.51 on ``lpc5``) and are not
in the file.


Power
=====

vccd1 and vssd1 are the only supply pins. The grid has met1 rails under the cells,
met4 straps running north to south and met5 straps running west to east, both at
a 150 um pitch and 1.6 um wide. Each full met5 strap runs from the west to the
east die edge (x = 0 to 2090 um, or to 2280 um on ``lpc5``) and is one pin shape.

.. list-table:: Supply pins (hand-off LEF of each level)
   :header-rows: 1
   :widths: 16 10 36 38

   * - Level
     - Net
     - Pin shapes, each from the west to the east edge
     - met5 wires that are not pins
   * - ``lpc``, ``lpc100``
     - vccd1
     - 19, lower edges from y = 117.14 to 2817.14 um at a 150 um pitch
     - one at y = 647.33 um from x = 5.06 to 1918.36 um
   * - ``lpc``, ``lpc100``
     - vssd1
     - 20, lower edges from y = 42.14 to 2892.14 um at a 150 um pitch
     - two at y = 1143.30 um, from x = 41.76 to 643.36 and from 1091.76 to
       1993.36 um
   * - ``lpc5``
     - vccd1
     - 21, lower edges from y = 117.14 to 3117.14 um at a 150 um pitch
     - one at y = 647.33 um from x = 5.06 to 868.36 um, and two at
       y = 2156.50 um, from x = 116.76 to 868.36 and from 1316.76 to 1918.36 um
   * - ``lpc5``
     - vssd1
     - 21, lower edges from y = 42.14 to 3042.14 um at a 150 um pitch
     - two at y = 1143.30 um and two at y = 1639.70 um, each pair from
       x = 41.76 to 643.36 and from 1391.76 to 2143.36 um

met5 is the kit's top metal, so the chip joins the pins with met5 wires that run
onto them from outside the outline, at either edge or both. The LEF obstructs
met5 over the whole outline except over each pin, grown by the met5 spacing of
1.6 um on both sides, so every pin is open along its whole length. The short
wires in the table (three on ``lpc``, seven on ``lpc5``) lie under the
obstruction. They are fed through met4 and need no connection from the chip. Note
that on every level the short vccd1 wire at y = 647.33 um lies 3.6 um above the
vssd1 pin at y = 642.14 um, inside the obstruction.

On the workload at tt_025C_1v80, ``lpc`` takes 121.0 mW, of which 81.9 mW are the
eight SRAMs as the sign-off counts them (their Liberty power and 6 mW each) and
39.1 mW the standard cells. ``lpc100`` takes 133.2 mW, of which 89.0 mW are the
SRAMs and 44.2 mW the standard cells (sign-off of each grade, power). It draws
12.2 mW more because it runs clk_core at 10 ns, so its clk_core registers and
macro ports switch 21% more often. ``lpc5`` takes 145.45 mW, of which 101.6 mW
are the ten SRAMs and 43.9 mW the standard cells (its sign-off, power). That is
about 67 mA on each rail at 1.80 V for ``lpc``, 74 mA for ``lpc100`` and 81 mA
for ``lpc5``. The sign-off feeds each
rail at both ends of every pin, on the die edge, and reads the current that
enters at each end from its drop analysis (scripts/edge_current.py on
ir/NET.current.csv):

.. list-table:: Current per edge, both edges fed (sign-off of each level, ir)
   :header-rows: 1
   :widths: 14 14 16 16 20 20

   * - Level
     - Rail
     - West (mA)
     - East (mA)
     - Feeds, west and east
     - Largest at one end (mA)
   * - ``lpc``
     - vccd1
     - 32.90
     - 34.31
     - 19 and 19
     - 3.73
   * - ``lpc``
     - vssd1
     - 35.54
     - 31.68
     - 20 and 20
     - 5.14
   * - ``lpc100``
     - vccd1
     - 36.25
     - 37.74
     - 19 and 19
     - 4.07
   * - ``lpc100``
     - vssd1
     - 39.17
     - 34.82
     - 20 and 20
     - 5.71
   * - ``lpc5``
     - vccd1
     - 42.62
     - 38.18
     - 21 and 21
     - 4.43
   * - ``lpc5``
     - vssd1
     - 45.15
     - 35.66
     - 21 and 21
     - 4.95

The largest current at one end is about a third of what a 1.6 um met5 strap may
carry (16.3 mA by the technology LEF's DCCURRENTDENSITY). With one edge fed, that
edge carries all 67, 74 or 81 mA, and the drop has not been measured for that
case. The feed points of ``lpc5`` are listed in
signoff/lpc5_sources.toml, 21 pin ends per rail on each edge, and those of the
other levels in signoff/lpc_sources.toml.

.. list-table:: Static drop, fed at the pin ends on both edges (sign-off, ir)
   :header-rows: 1
   :widths: 28 36 36

   * - Layout
     - vccd1
     - vssd1
   * - ``lpc``, release 1.3
     - 0.759% (13.7 mV), at a logic cell
     - 0.849% (15.3 mV), at an SRAM of the coefficient table
   * - ``lpc100``, release 1.3
     - 0.870% (15.7 mV), at a buffer of the gated clk_core tree
     - 0.929% (16.7 mV), at the same SRAM
   * - ``lpc5``, release 1.5
     - 1.143% (20.6 mV), at coefficient macro 1
     - 0.950% (17.1 mV), at the same SRAM
   * - ``lpc``, release 1.2, for comparison
     - 0.786% (14.2 mV)
     - 0.851% (15.3 mV)

The specification allows the block 3% per rail (54 mV). The chip's own drop up to
the die edge adds to the block's, and the chip's budget must leave the block its
share. The figures are static drop only. Dynamic drop was not analysed, current
density was read only at the feed points, and no chip-level route onto the pins
was tried.


Clocks
======

The five clocks are asynchronous to each other in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 46 28

   * - Clock
     - Period (ns)
     - At the chip level
     - Port budgets count from
   * - clk_core
     - 12.121 on ``lpc`` and ``lpc5``, 10.000 on ``lpc100``
     - never stopped, since the block stops its core logic itself behind a root
       gate on CONTROL.STOP
     - mean arrival
   * - clk_pix
     - 15.151 or longer
     - forwarded by the front end with pix_*, may stop at any time
     - the clk_pix pin
   * - clk_ifm
     - 50
     - may stop on beam loss
     - mean arrival
   * - clk_reg
     - 40
     - runs whenever the block is powered, since stop, restart and soft reset
       pass through it
     - mean arrival
   * - clk_xfer
     - 10
     - from the statistics block, may stop at any time
     - mean arrival

clk_core must keep running while the block is stopped, because the timebase, the
line-start stamps, the interferometer FIFO's read side and the east port registers
run on it ahead of the root gate.

Two figures describe each tree. The sign-off's clock arrival is the mean, over the
clock's flops, of the arrival midway between early and late timing, with the SRAM
clock pins and clock gates left out. The project's script, run by make
clock-trees on the final layout, takes every register clock pin of the clock,
the 16 SRAM clock pins of clk_core included. It reads the late arrival of the
clock edge at each pin, reports the latest as the insertion and the spread from
the earliest to the latest as the skew. The trees are the same in both modes, and
both runs give equal figures for func and shift at each corner. The table
therefore gives each once, with the port registers of the functional mode, as
``lpc`` / ``lpc100``.

.. list-table:: Clock trees, func and shift, ``lpc`` / ``lpc100``
   :header-rows: 1
   :widths: 12 16 18 18 16 20

   * - Clock
     - Corner
     - Mean arrival (ns), sign-off, clocks
     - Latest sink (ns), make clock-trees
     - Skew (ns), make clock-trees
     - Port registers off the mean (ns), func, sign-off, clocks
   * - clk_core
     - ss_100C_1v60
     - 2.765 / 2.768
     - 3.083 / 3.162
     - 0.289 / 0.312
     - 0.121 / 0.118
   * - clk_core
     - tt_025C_1v80
     - 1.571 / 1.562
     - 1.685 / 1.694
     - 0.173 / 0.149
     - 0.092 / 0.059
   * - clk_core
     - ff_n40C_1v95
     - 1.069 / 1.061
     - 1.121 / 1.119
     - 0.115 / 0.089
     - 0.056 / 0.032
   * - clk_pix
     - ss_100C_1v60
     - 2.093 / 1.707
     - 2.394 / 1.910
     - 0.213 / 0.137
     - 0.107 / 0.077
   * - clk_pix
     - tt_025C_1v80
     - 1.188 / 0.984
     - 1.302 / 1.036
     - 0.114 / 0.047
     - 0.077 / 0.043
   * - clk_pix
     - ff_n40C_1v95
     - 0.808 / 0.676
     - 0.860 / 0.691
     - 0.069 / 0.018
     - 0.049 / 0.015
   * - clk_ifm
     - ss_100C_1v60
     - 1.114 / 1.166
     - 1.209 / 1.248
     - 0.030 / 0.018
     - 0.008 / 0.022
   * - clk_ifm
     - tt_025C_1v80
     - 0.610 / 0.648
     - 0.658 / 0.689
     - 0.030 / 0.017
     - 0.017 / 0.020
   * - clk_ifm
     - ff_n40C_1v95
     - 0.408 / 0.439
     - 0.436 / 0.463
     - 0.020 / 0.010
     - 0.012 / 0.012
   * - clk_reg
     - ss_100C_1v60
     - 1.445 / 1.401
     - 1.638 / 1.545
     - 0.138 / 0.057
     - 0.061 / 0.044
   * - clk_reg
     - tt_025C_1v80
     - 0.813 / 0.784
     - 0.894 / 0.848
     - 0.068 / 0.037
     - 0.033 / 0.039
   * - clk_reg
     - ff_n40C_1v95
     - 0.551 / 0.533
     - 0.597 / 0.563
     - 0.047 / 0.019
     - 0.024 / 0.021
   * - clk_xfer
     - ss_100C_1v60
     - 1.446 / 1.513
     - 1.569 / 1.740
     - 0.015 / 0.016
     - 0.026 / 0.034
   * - clk_xfer
     - tt_025C_1v80
     - 0.838 / 0.883
     - 0.874 / 0.957
     - 0.023 / 0.019
     - 0.031 / 0.025
   * - clk_xfer
     - ff_n40C_1v95
     - 0.581 / 0.612
     - 0.595 / 0.645
     - 0.032 / 0.021
     - 0.034 / 0.021

The script counts 5,674 sinks on clk_core (5,658 flops and 16 SRAM clock pins),
647 on clk_pix, 347 on clk_ifm, 642 on clk_reg and 274 on clk_xfer, on both
grades. For clk_core at ss the latest sink is a flop on both grades, at 3.083 ns
on ``lpc`` and 3.162 ns on ``lpc100``. The script reads the latest arrival with
the 5% late derate on the hand-off parasitics, and the sign-off the mean over
flops without derate on its own extraction, so the two differ by about 0.32 ns
on ``lpc`` and 0.39 ns on ``lpc100`` (run record "Timing record of the release
1.3 layouts", section Clock trees). In the shift mode more registers sit on port
paths. Those of clk_core lie within 0.121 ns (``lpc``) and 0.118 ns (``lpc100``)
of the mean at ss, and those of clk_pix within 0.170 and 0.092 ns (sign-off,
clocks).

The chip balances each clock to the sign-off's mean arrival, because the port
budgets in both SDC files count from the register at that arrival. A chip
register that exchanges data with the block should see each edge when the block's
own port registers do, which is the mean arrival after the edge at the block's
pin (2.765 ns on ``lpc`` and 2.768 ns on ``lpc100`` for clk_core at ss). make
clock-trees holds the latest sink to the specification's insertion limits
(3.5 ns on clk_core and 3.0 ns on the others), which all five trees meet at all
three corners on both grades, but no port path starts or ends there. On the
clocks that the chip balances, the two grades' mean arrivals differ by at most
0.067 ns (clk_xfer at ss).

clk_pix is the exception. Its budget counts from the clk_pix pin, so the chip
routes clk_pix and pix_* from the front end with matched delays and does not
balance clk_pix at all.

``lpc5`` has trees of its own, which its larger floor needed three settings to
build (specification, section The 5-tap derivative). The script counts 6,020
sinks on clk_core (6,000 flops and 20 SRAM clock pins) and the same counts as on
``lpc`` on the other clocks. Every tree meets the insertion and skew limits at all
three corners in both modes, and the SRAM clock pins see at most 65 ps of slew at
tt_025C_1v80. The table gives the slow corner, with the figures taken as above.

.. list-table:: Clock trees of ``lpc5``, func and shift, ss_100C_1v60
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Mean arrival (ns), sign-off, clocks
     - Latest sink (ns), make clock-trees
     - Skew (ns), make clock-trees
     - Port registers off the mean (ns), func, sign-off, clocks
   * - clk_core
     - 3.031
     - 3.382
     - 0.349
     - 0.070
   * - clk_pix
     - 2.208
     - 2.488
     - 0.146
     - 0.111
   * - clk_ifm
     - 1.211
     - 1.318
     - 0.021
     - 0.014
   * - clk_reg
     - 1.380
     - 1.509
     - 0.179
     - 0.116
   * - clk_xfer
     - 1.431
     - 1.597
     - 0.084
     - 0.088

The mean arrival of clk_core on ``lpc5`` is 0.266 ns later than on ``lpc``, and
those of clk_ifm, clk_reg and clk_xfer differ by at most 0.097 ns. The chip
balances ``lpc5`` to its own figures.


Port timing
===========

The budgets below are the specification's limits, and the sign-off checks that
both SDC files keep to them at all corners (sign-off, sdc). Each input is taken
as driven by sky130_fd_sc_hd__buf_4, and each output as loading 20 fF. All
minimum delays are 0 ns. The setup uncertainty is 3% of each
clock's period and the hold uncertainty 50 ps, with a 5% derate early and late on
cells and nets and 10% on the SRAMs' own arcs.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - Interface
     - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Counts from
   * - west pixels
     - pix_data[15:0], pix_valid, pix_line_start, pix_frame_start
     - clk_pix
     - 7.0
     -
     - pin
   * - interferometer
     - ifm_x[31:0], ifm_y[31:0], ifm_valid
     - clk_ifm
     - 20.0
     -
     - mean
   * - register port
     - reg_req, reg_write, reg_addr[7:0], reg_wdata[31:0] in, reg_ack,
       reg_error, reg_rdata[31:0] out
     - clk_reg
     - 16.0
     - 18.0
     - mean
   * - east pixels
     - out_ready in, out_data[15:0], out_valid, out_line_start, out_line_end,
       out_frame_start, out_interrupted, out_line_index[11:0] out
     - clk_core
     - 6.0
     - 5.5
     - mean
   * - pass-through
     - xfer_in_data[127:0], xfer_in_ctrl[7:0] in, xfer_out_data[127:0],
       xfer_out_ctrl[7:0] out
     - clk_xfer
     - 5.0
     - 4.5
     - mean
   * - scan chains
     - scan_in[i], scan_out[i]
     - chain i's clock
     - 20% of the period
     - 20% of the period
     - mean
   * - scan controls
     - scan_en, scan_mode
     - clk_core
     - 2.424 on ``lpc`` and ``lpc5``, 2.000 on ``lpc100``
     -
     - mean

The input delay is the time from the clock edge to the data at the block's pin,
and the output delay the time the chip needs from the block's pin to its capture
register. "Mean" is the clock's mean arrival in the block, as in the clock table.
For the pixels the edge is the one at the clk_pix pin. pix_* must arrive at most
7.0 ns after the clk_pix edge at the block's pins and never before it.

The budgets are the same on every level. The east side keeps its 6.0 and
5.5 ns at the faster clk_core, so on ``lpc100`` the block's share of those
paths is 2.121 ns smaller. The table gives the worst slack of each interface in
the functional mode, setup at ss and hold at ff, from the sign-off's
per-endpoint table of each level (run record "Timing record of the release 1.3
layouts", section Port budgets, and for ``lpc5`` its recorded sign-off run).

.. list-table:: Worst slack by interface, functional mode (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface
     - Setup, ss, ``lpc``
     - Setup, ss, ``lpc100``
     - Setup, ss, ``lpc5``
     - Hold, ff, ``lpc``
     - Hold, ff, ``lpc100``
     - Hold, ff, ``lpc5``
   * - west pixels in
     - 4.521
     - 4.518
     - 4.670
     - 0.391
     - 0.333
     - 0.402
   * - interferometer in
     - 27.168
     - 27.178
     - 27.184
     - 0.091
     - 0.087
     - 0.094
   * - register port in
     - 14.860
     - 13.813
     - 13.735
     - 0.132
     - 0.139
     - 0.219
   * - register port out
     - 19.172
     - 19.092
     - 19.024
     - 0.247
     - 0.296
     - 0.254
   * - east pixels out
     - 4.312
     - 2.107
     - 4.654
     - 0.368
     - 0.318
     - 0.259
   * - east out_ready in
     - 2.220
     - 1.084
     - 1.942
     - 0.184
     - 0.202
     - 0.188
   * - pass-through in
     - 2.803
     - 3.025
     - 2.649
     - 0.105
     - 0.093
     - 0.171
   * - pass-through out
     - 2.971
     - 1.975
     - 2.880
     - 0.319
     - 0.397
     - 0.332
   * - scan in
     - 5.456
     - 5.683
     - 5.348
     - 0.085
     - 0.099
     - 0.138
   * - scan out
     - 3.967
     - 2.615
     - 4.158
     - 0.868
     - 0.951
     - 0.937

The tightest holds at ports are scan_in[3] (+0.085 ns) and ifm_valid
(+0.091 ns) on ``lpc``, and ifm_valid (+0.087 ns) and xfer_in_data[63]
(+0.093 ns) on ``lpc100``, and ifm_x[7] (+0.094 ns) and scan_in[3]
(+0.138 ns) on ``lpc5``, all at ff. The chip's paths to scan_in, ifm_* and
xfer_in_* must therefore not be faster than the 0 ns minimum. The tightest
output setup is at the pass-through, +2.971 ns at xfer_out_data[67] on ``lpc``,
+1.975 ns at xfer_out_ctrl[6] on ``lpc100`` and +2.880 ns at xfer_out_data[104]
on ``lpc5``, at ss (sign-off, slack).

The reset pins carry no budget in the functional mode. Each is asserted
asynchronously and reaches only its domain's synchronizer, and the constraints hold
the wire inside the block to 5.0 ns. In the shift mode each port, the reset pins
included, gets 10 ns of the 50 ns period each way against the mean arrival of its
own clock, with scan_en and scan_mode against clk_core.


Resets
======

Each domain has an active-low reset pin. It is asserted asynchronously and
released through the domain's two-stage synchronizer. The register port adds a
soft reset for the other four domains.

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Pin
     - Clock
     - Shortest assertion
     - Soft reset
     - Reported in STATUS
   * - rst_core_n
     - clk_core
     - 4 cycles, 48.5 ns on ``lpc`` and ``lpc5``, 40 ns on
       ``lpc100``
     - SOFT_RESET.CORE, bit 0
     - CORE_RESET, bit 1
   * - rst_pix_n
     - clk_pix
     - 4 cycles, 60.6 ns at 66 MHz
     - SOFT_RESET.PIX, bit 1
     - PIX_RESET, bit 2
   * - rst_ifm_n
     - clk_ifm
     - 4 cycles, 200 ns
     - SOFT_RESET.IFM, bit 2
     - IFM_RESET, bit 3
   * - rst_reg_n
     - clk_reg
     - 4 cycles, 160 ns
     - none
     - none
   * - rst_xfer_n
     - clk_xfer
     - 4 cycles, 40 ns
     - SOFT_RESET.XFER, bit 3
     - XFER_RESET, bit 4

A reset pin must be held low for at least four cycles of its clock, with that
clock running. The pins may be asserted and released in any order, because no
flop is cleared or released by another domain's reset and each crossing
recovers by itself after release. A soft reset bit must likewise be held for at
least four cycles of its domain's clock. Two register writes are at least two
clk_reg cycles (80 ns) apart, which covers clk_core, clk_xfer and clk_pix down to
50 MHz, but SOFT_RESET.IFM must stay set for five clk_reg cycles. The soft resets
are masked while scan_mode is 1.

What the chip sees at the ports during a reset of one domain alone is given in
the specification, section Resets. No port accepts a transfer while the logic
behind it is in reset, and a pixel or sample offered in the first cycle after its
domain's reset ends is taken. A core reset empties the output FIFO, and an output
line that it cuts ends without out_line_end. A reset of clk_xfer clears the
pass-through's control bits and holds its data.


Bring-up
========

1. Run clk_reg and clk_core, and hold every reset pin low for at least four cycles
   of its clock with that clock running. Release the pins in any order.
2. Poll STATUS until CORE_RESET and SETTINGS_BUSY are 0. After a reg reset the
   port sends the reset settings to the core, and a coefficient load ends with
   reg_error until the core has acknowledged them.
3. Read ID. Take the filter settings of the grade that bits 3:0 give (section
   Filter settings per grade) and the coefficient layout of the derivative that
   bits 7:4 give (section ID code).
4. With CONTROL.RUN at 0, write the geometry (LINE_PIXELS, FRAME_LINES), X0,
   PITCH, the four gains, X_ORIGIN, Y_ORIGIN and MAX_AGE.
5. Load the coefficient table one macro at a time: write COEF_INDEX with the
   macro in bits 9:8 and phase 0, then write COEF_DATA 256 times, once for each
   phase. The phase field counts itself. Macro m holds tap 2m in bits 15:0 and
   tap 2m + 1 in bits 31:16. The 4-tap levels have macros 0 and 1, and ``lpc5``
   also has macro 2, whose bits 31:16 are written as 0.
6. Poll STATUS until SETTINGS_BUSY is 0, then set CONTROL.RUN. The corrector
   starts at the next frame start.

A COEF_DATA write that ends with reg_error wrote nothing and left the phase where
it was. A coefficient load is refused while RUN is 1, while the core still holds
RUN = 1, and while the core is stopped or in reset, and software repeats it once
the cause has gone. To change settings later, clear RUN and wait for
SETTINGS_BUSY to return to 0. The geometry may change only while no frame is
arriving at the pixel pins, which means between scans.

One refusal does not go away. On ``lpc5`` a COEF_DATA write to a macro that
the level does not have (macro field 3) ends with reg_error in the cycle after
the request, however often it is sent. COEF_INDEX keeps the field, so a repeat is
refused again, and a driver that repeats a refused load until it is accepted
never gets past it. Such a refusal means that the driver has the wrong number of
macros, which it must take from ID bits 7:4. On the other levels the same write
is acknowledged without error, writes nothing and still steps the phase field
(Ports and registers, section Writes to a missing macro).

To stop clk_core while the corrector runs, write CONTROL = 0x3, which sets STOP
and keeps RUN, and poll STATUS until STOPPED is 1. The output line in progress
finishes first and must reach the 16-pixel output FIFO, so the defect detector
must keep taking pixels or the stop waits. The east port goes on running while
the core is stopped. Pixels that arrive meanwhile fill the pixel FIFO and are
then dropped, and the lines they belong to are flagged or missing. Write
CONTROL = 0x1 to restart. Core accesses end with reg_error from the STOP write
until STOPPED has returned to 0.

After a core reset, pin or soft, the macros keep the coefficient table. A load
that ended with reg_error during the reset may or may not have been written, and
software repeats it. After a reg reset all registers are back at their reset values,
with RUN and STOP at 0, which also restarts a stopped core. The coefficient table
is kept, so software repeats steps 2, 4 and 6.


Filter settings per grade
=========================

``lpc`` and ``lpc100`` run the same RTL, and the filter counts time in core
cycles (specification, section Line filter). A configuration written for ``lpc``
therefore gives a different filter on ``lpc100``, and four settings must be scaled
to keep the same behaviour for the same stage. MAX_AGE, GAIN_PITCH and GAIN_D grow
by 100/82.5, and GAIN_V shrinks by 82.5/100. Every other setting keeps its value.
Software reads the grade in ID bits 3:0 and loads the column of the table below
that belongs to it, 1 for ``lpc`` and ``lpc5`` and 2 for
``lpc100``. The 5-tap levels count the same core cycles as ``lpc`` and take
``lpc``'s column.

For example, MAX_AGE = 1,500 on ``lpc`` accepts samples up to 18.2 us old. The
same 18.2 us on ``lpc100`` is 1,500 x 100/82.5 = 1,818.2 cycles, and the register
takes 1,818. Written unscaled, 1,500 on ``lpc100`` means 15.0 us, so a 16 us
pause of the interferometer would flag lines on ``lpc100`` alone.

.. list-table:: Settings for the same stage and time constants
   :header-rows: 1
   :widths: 22 18 18 16 26

   * - Setting
     - ``lpc``
     - ``lpc100``
     - Rule
     - Exact value, rounding
   * - MAX_AGE
     - 1,500
     - 1,818
     - x 100/82.5
     - 1,818.18, 1.8 ns short
   * - MAX_AGE (reset value)
     - 8,192
     - 9,930
     - x 100/82.5
     - 9,929.70, 3.0 ns long
   * - GAIN_V
     - 4,096
     - 3,379
     - x 82.5/100
     - 3,379.20, -0.006%
   * - GAIN_PITCH
     - 10,240
     - 12,412
     - x 100/82.5
     - 12,412.12, -0.001%
   * - GAIN_D
     - 0x200000
     - 0x26C9B2
     - x 100/82.5
     - 2,542,002.42, below 10^-6
   * - GAIN_P
     - 0x400000
     - 0x400000
     - unchanged
     -
   * - LINE_PIXELS, FRAME_LINES, X0, PITCH, X_ORIGIN, Y_ORIGIN
     - any
     - the same
     - unchanged
     -

Each value is rounded to the nearest integer. The rounding errors are at most
half a core cycle on MAX_AGE, less than one step of the stamps, and below 0.01%
on the gains, so they do not matter.
GAIN_PITCH = 10,240 suits clk_pix at 66 MHz, since the pitch correction for a
moving stage is 2^13 times the pixel period over the core period.

Note the ranges. GAIN_PITCH and GAIN_D are signed 24-bit values, so ``lpc``
values above 6,920,601 have no ``lpc100`` equivalent, and the same holds for
MAX_AGE above 13,841,202. DELAY_ESTIMATE reads D in 1/256 of a core cycle on both
grades, so the same delay reads 100/82.5 times higher on ``lpc100``.


ID code
=======

ID (address 0x00) holds the block code 0x4C5043 in bits 31:8 and two fields in
bits 7:0. Bits 3:0 give the clock grade, which chooses the settings that count
core cycles (section Filter settings per grade). Bits 7:4 give the derivative,
which chooses the coefficient layout.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Level
     - Grade, bits 3:0
     - Derivative, bits 7:4
     - ID
   * - ``lpc``
     - 1, 82.5 MHz
     - 0, 4 taps
     - 0x4C504301
   * - ``lpc100``
     - 2, 100 MHz
     - 0, 4 taps
     - 0x4C504302
   * - ``lpc5``
     - 1, 82.5 MHz
     - 1, 5 taps
     - 0x4C504311

.. list-table:: Coefficient layout by derivative
   :header-rows: 1
   :widths: 16 16 68

   * - Derivative
     - Macros
     - COEF_DATA word of each phase
   * - 0
     - 0 and 1
     - macro 0 holds taps 0 and 1, macro 1 taps 2 and 3, the even tap in bits
       15:0 and the odd tap in bits 31:16
   * - 1
     - 0, 1 and 2
     - macros 0 and 1 as for derivative 0, and tap 4 in bits 15:0 of macro 2,
       whose bits 31:16 are written as 0 and never read

For example, ``lpc5`` reads 0x4C504311. Software loads ``lpc``'s filter settings
for grade 1 and writes 768 COEF_DATA words, 256 for each macro, with tap 4 of
phase p in bits 15:0 of word p of macro 2. Grade values other than 1 and 2 and
derivative values other than 0 and 1 are not used.

Software identifies the block by bits 31:8 and decodes the two fields
separately. A driver that compares the whole word would reject ``lpc100`` and
``lpc5``. One that takes every value other than 0x01 for the 100 MHz grade would
load ``lpc100``'s settings on ``lpc5``, which runs at 82.5 MHz. Its MAX_AGE of
1,818 cycles would then last 22 us in place of 18.2 us, and samples that should
be flagged as stale would be used.

``lpc100`` of release 1.3 reads 0x4C504301, the code of ``lpc``. On a chip that
still carries it, the grade must come from the chip's clock plan, since the ID
cannot tell. From release 1.4 ``lpc100`` reads 0x4C504302 (through ECO
``lpc100_eco1`` up to release 1.6, and from its own design description in release
1.7).


Writes to a missing macro on lpc5
=================================

On ``lpc5`` a COEF_DATA write to macro field 3, which names no macro on the 5-tap
block, ends with reg_error in the cycle after the request, starts no core access,
writes nothing and leaves COEF_INDEX as it was. Releases 1.6 (ECO ``lpc5_eco1``)
and 1.7 answer so; ``lpc5`` of release 1.5 acknowledged the write without error
and stepped the phase field. A driver that takes the number of macros from ID bits
7:4 never writes field 3. A driver that checks reg_error after every load should
treat the refusal as a fault of its own table rather than repeat the write
(section Bring-up).


Scan
====

Ten mux-D chains hold all flops and never mix clocks, 7,651 on ``lpc`` and
``lpc100``, with the same lengths on both, and 7,993 on ``lpc5`` (release 1.7).
The flow stitches them by location after the first global placement. Chain i runs
from scan_in[i] to scan_out[i].

.. list-table:: Chains (floorplan check of the release 1.7 layouts)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Chain
     - Clock
     - Flops, ``lpc`` and ``lpc100``
     - Flops, ``lpc5``
   * - 0 to 5
     - clk_core
     - 940 or 941 each
     - 998, 998, 997, 998, 998, 997
   * - 6
     - clk_pix
     - 707
     - 707
   * - 7
     - clk_ifm
     - 347
     - 347
   * - 8
     - clk_reg
     - 679
     - 679
   * - 9
     - clk_xfer
     - 274
     - 274

In test, scan_mode = 1 opens every clock gate, the root gate included, takes
every reset straight from its pin and masks the soft resets, and scan_en = 1
selects the shift path. The tester runs all five clocks at 20 MHz from one
source, and the shift constraints take them as aligned at the block's pins. A
full load of the longest chain takes 941 cycles, or 47.1 us, and 998 cycles, or
49.9 us, on ``lpc5``.

In the shift mode the release 1.7 layouts have +19.70 ns of setup slack at ss and +0.085 ns of hold slack
at ff on ``lpc``, +19.67 and +0.091 ns on ``lpc100``, and +19.98 and +0.057 ns on
``lpc5`` (sign-off, slack). Every
level has the same shift constraints. tools/scan_shift.sh on each level's final
layout shifted random bits through all ten chains of the final netlist without a
wrong bit, 3,769 on ``lpc`` and ``lpc100`` and 3,997 on ``lpc5`` (build/GRADE/scan_shift). The scan_out pins follow the last flop
of each chain in the functional mode too, and scan_en and scan_mode must be held
at 0 there, as the functional constraints assume.


Estimates
=========

The SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C), and the
block's timing uses it at all three corners. These figures rest on it and are
estimates:

* the workload power, the currents and the static drops above, where each macro
  counts its Liberty power plus the specification's 6 mW,
* setup and hold on the paths into and out of the SRAMs at ss and ff, and the
  minimum-period check at the SRAM clock pins, whose slack is 10.165 ns on
  ``lpc`` and ``lpc5`` and 8.044 ns on ``lpc100`` at all three corners, because
  the macros' limit does not follow the corner (sign-off, slack),
* the constraints inside the Liberty views wherever an SRAM path sets them (no
  port arc passes through an SRAM),
* the clk_core tree figures of make clock-trees, which take in the 16 SRAM clock
  pins (20 on ``lpc5``), loaded with the typical pin capacitance at all corners.
