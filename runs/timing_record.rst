========================================
Timing record of the release 1.3 layouts
========================================

This record lists every timing class of the two release 1.3 layouts with its
worst figure. Both are built from commit d7292ae, ``lpc`` with clk_core at
12.121 ns (build/lpc/final) and ``lpc100`` at 10.000 ns (build/lpc100/final).
Release 1.2's ``lpc`` figure, from the same reading of its sign-off run
(build/r12e/signoff), stands in parentheses where it helps. Every limit
here is a slack of at least 0, so the slack is the margin, except for the clock
trees and the electrical limits, whose limits are given with them. Figures on a
path into or out of an SRAM rest on the macros' typical-only Liberty and are
estimates.

The figures come from three sources:

* "sign-off" is the sign-off run of the grade with ``--record``
  (build/lpc/so-record/report.json and build/lpc100/so-record/report.json). We
  split its per-endpoint tables (timing/MODE/CORNER/sta.tsv) by clock pair,
  reset domain and port group where the report gives one figure per mode and
  corner.
* "script" is scripts/timing_record.tcl on the final database with the hand-off
  parasitics, one corner and mode a session (build/GRADE/timing_record). It
  covers the gates, the soft resets, the reset trees and the clock arrival at
  flops and SRAM pins.
* "clock-trees" is build/GRADE/clock_trees.rpt from make clock-trees.

Until commit 5da4320 the Makefile's timing-record, routed-timing and
clock-trees targets gave every grade constraints/lpc_MODE.sdc, so the first
make handoff of ``lpc100`` timed its func mode at 12.121 ns (core recovery at ss
7.782 ns, against 5.725 ns at 10 ns). Clock arrival, hold and removal do not
depend on the period, but setup, recovery, the gates' setup and the crossing
bounds do. The ``lpc100`` figures marked "script" below come from make
timing-record and make routed-timing of commit 5da4320 on the same layout,
which read constraints/lpc100_func.sdc.

Both sign-off runs pass every check:

.. code-block:: text

   SIGNOFF PASS lpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5.7006e+05 ... power_mw=120.99 period_ns=12.121 setup_slack_ns=2.0644 hold_slack_ns=0.085228
   SIGNOFF PASS lpc100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5.7698e+05 ... power_mw=133.18 period_ns=10 setup_slack_ns=1.0745 hold_slack_ns=0.087499

The script's clk_core setup at ss reads 1.918 ns on ``lpc`` and 0.925 ns on
``lpc100``, against 2.064 and 1.075 ns by the sign-off, because the hand-off
parasitics come from the router's extractor and the sign-off extracts its own.
Where both give a figure, the sign-off's counts.


Setup and hold by clock
=======================

Setup is judged at ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95. The
table gives the worst path of each clock's path group (sign-off,
timing/MODE/CORNER/setup.rpt and hold.rpt). Hold reads the same in both modes
for every clock.

.. csv-table:: Worst slack by clock (ns), sign-off
   :header: Clock, "Setup, func, ss, lpc (1.2)", "Setup, func, ss, lpc100", "Setup, shift, ss, lpc / lpc100", "Hold, ss, lpc / lpc100", "Hold, ff, lpc (1.2)", "Hold, ff, lpc100"
   :widths: 10 16 14 16 14 15 15

   clk_core, 2.064 (2.301), 1.075, 19.970 / 19.910, 0.383 / 0.440, 0.085 (0.120), 0.098
   clk_pix, 4.521 (4.505), 4.518, 33.127 / 33.532, 0.538 / 0.683, 0.100 (0.161), 0.162
   clk_ifm, 27.168 (27.158), 27.178, 33.740 / 34.124, 0.453 / 0.445, 0.091 (0.092), 0.087
   clk_reg, 14.860 (14.291), 13.813, 30.560 / 29.513, 0.590 / 0.600, 0.132 (0.155), 0.139
   clk_xfer, 2.803 (2.403), 1.975, 35.488 / 34.874, 0.438 / 0.388, 0.105 (0.173), 0.093

The block's figures are setup +2.064 ns and hold +0.085 ns on ``lpc``, and
setup +1.075 ns and hold +0.087 ns on ``lpc100`` (report.json, setup_slack_ns and
hold_slack_ns). ``lpc`` keeps 0.464 ns above the +1.6 ns that release 1.3
sets for it, and ``lpc100`` needs 0. The other slack items pass with room:

.. csv-table:: Other slack items (ns), sign-off
   :header: Item, lpc, lpc100, "Where (lpc, then lpc100)"
   :widths: 18 10 10 62

   "output setup, func, ss", 2.971, 1.975, "xfer_out_data[67], then xfer_out_ctrl[6]"
   "output hold, ff", 0.247, 0.296, "reg_rdata[17], then reg_rdata[19]"
   "pulse width, func, ss", 4.244, 3.856, "a clk_xfer flop, then bank 2 clk0"
   "minimum period, func", 10.165, 8.044, "the SRAM clock pins at every corner"

The SRAMs' minimum period is fixed in their Liberty, so ``lpc100`` loses the
2.121 ns of period there in full.


The worst paths
===============

.. csv-table:: Five worst clk_core setup paths, func, ss (sign-off, setup.rpt)
   :header: Grade, Slack (ns), Path
   :widths: 10 14 76

   lpc, "2.064, 2.098, 2.146, 2.153", "u_read_path.u_coef_table.horizontal_register[17] to u_read_path.u_resampler.u_horizontal.product[60], [56], [62] and [63]"
   lpc, 2.166, "coefficient macro 1 dout0[11] to u_read_path.u_coef_table.vertical_register[43] (estimate)"
   lpc100, "1.075, 1.086", "u_read_path.u_resampler.vertical_set[17] to g_lane[1].u_mac.product[62] and [63]"
   lpc100, 1.084, "out_ready to u_read_path.u_out_stage.read_pointer[2]"
   lpc100, "1.088, 1.090", "u_line_filter.multiplier_y[9] to u_multiplier_y.row_middle[28], multiplicand_x[0] to u_multiplier_x.row_high[38]"

On ``lpc`` the horizontal MAC is now the worst path, 0.237 ns below release 1.2's
worst, the coefficient macro read at +2.301 ns. On ``lpc100`` the five paths lie
within 0.016 ns of each other, and the vertical MAC row spends 3.05 ns in three
full adders:

.. code-block:: text

    2.8744 ^ u_read_path.u_resampler.vertical_set[17]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
    6.6371 v _58750_/COUT (sky130_fd_sc_hd__fa_1)
    7.7630 v _58751_/SUM (sky130_fd_sc_hd__fa_1)
    8.6415 v _58784_/COUT (sky130_fd_sc_hd__fa_2)
   11.0290 v u_read_path.u_resampler.g_lane[1].u_mac.product[62]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
    1.0745   slack (MET)

The worst hold paths at ff are input ports and a few short register hops:
scan_in[3] to a horizontal MAC product's SCD (0.085 ns), ifm_valid (0.091 ns)
and a pix pointer synchronizer stage (0.100 ns) on ``lpc``, and ifm_valid
(0.087 ns), xfer_in_data[63] (0.093 ns) and u_pix_intake.u_stamp.record[2] to
u_pix_intake.u_writer.bank_result[22] (0.098 ns) on ``lpc100`` (sign-off,
hold.rpt).


Crossings
=========

Every path between two of the five clocks carries a bound of one period of the
faster clock and no hold check. The clk_core pairs are therefore bounded by
12.121 ns on ``lpc`` and by 10.000 ns on ``lpc100``, as the design review's row
on the crossing bounds asks. The data rows come from the sign-off's
per-endpoint table in func at ss. The soft resets reach the receiving
synchronizer's clear pin, and the per-endpoint table lists only the reset pin
there, so their rows come from the script.

.. csv-table:: Crossings, func, ss (ns)
   :header: From, To, What crosses, "Bound, lpc", "Slack, lpc (1.2)", "Bound, lpc100", "Slack, lpc100"
   :widths: 9 9 30 10 14 10 14

   clk_pix, clk_core, "FIFO data, write pointer, line-start record, held level", 12.121, 7.965 (8.056), 10.000, 6.032
   clk_core, clk_pix, "read pointer, reset acknowledge", 12.121, 10.692 (10.358), 10.000, 8.140
   clk_ifm, clk_core, "sample FIFO data, write pointer, held level", 12.121, 9.846 (9.906), 10.000, 7.770
   clk_core, clk_ifm, "read pointer, reset acknowledge", 12.121, 10.708 (10.728), 10.000, 8.573
   clk_reg, clk_core, "settings and access toggles with data, stop request", 12.121, 7.523 (7.967), 10.000, 5.459
   clk_reg, clk_core, "core soft reset (script)", 12.121, 11.079 (10.869), 10.000, 8.851
   clk_core, clk_reg, "answer toggle with read data, stopped and held levels", 12.121, 9.187 (9.183), 10.000, 7.309
   clk_reg, clk_pix, "geometry", 15.151, 4.871 (5.402), 15.151, 4.476
   clk_reg, clk_pix, "pix soft reset (script)", 15.151, 12.782 (11.909), 15.151, 12.236
   clk_pix, clk_reg, "pix side in reset", 15.151, 11.957 (12.499), 15.151, 12.022
   clk_reg, clk_ifm, "ifm soft reset (script)", 40.000, 38.169 (38.485), 40.000, 37.846
   clk_ifm, clk_reg, "ifm side in reset", 40.000, 37.454 (37.721), 40.000, 37.710
   clk_reg, clk_xfer, "xfer soft reset (script)", 10.000, 8.918 (8.730), 10.000, 8.597
   clk_xfer, clk_reg, "xfer side in reset", 10.000, 7.629 (7.775), 10.000, 7.665

On ``lpc100`` the longest clk_core crossing path is the clk_reg access data into
u_reg_port.u_core.answer_data at 4.54 ns of its 10 ns bound, so two successive
pointer or toggle changes, 10 ns apart at the source, can never reach one edge
of the far clock together. At ff every crossing has at least 8.611 ns on
``lpc100`` and 9.265 ns on ``lpc``. In shift the clocks run at 50 ns and every
crossing keeps more than 37.9 ns.


Clock-gate enables
==================

Each lpc_clock_gate is an sdlclkp, and the timer checks its GATE pin against the
gate's own clock pin, which lies well ahead of the flops on the tree. The
sign-off's per-endpoint table lists these checks, and the script measures every
gate on its own.

.. csv-table:: Clock-gate enables, worst over the 12 gates (ns), sign-off
   :header: Check, lpc (1.2), lpc100, "Gate (lpc, then lpc100)"
   :widths: 20 14 12 54

   "setup, func, ss", 4.624 (4.024), 1.569, "settings gate, from pixel_valid[3], then from fetch_active"
   "setup, shift, ss", 31.532 (31.118), 31.856, "write gate, from reg_addr"
   "hold, func, ss", 2.057 (2.105), 1.827, "ifm storage gate, then answer gate"
   "hold, shift, ss", 1.185 (0.984), 1.074, "coefficient gate, from access_write (clk_reg)"
   "hold, func, ff", 0.637 (0.649), 0.588, "ifm storage gate, then answer gate"
   "hold, shift, ff", 0.266 (0.205), 0.261, "coefficient gate, from access_write (clk_reg)"

.. csv-table:: Each gate (ns), script
   :header: Gate, Clock, "Setup, func, ss, lpc / lpc100", "Hold, func, ff, lpc / lpc100", "Hold, shift, ff, lpc / lpc100"
   :widths: 34 10 20 18 18

   u_core_stop.u_root_gate, clk_core, 6.250 / 5.405, 1.599 / 1.242, 1.599 / 1.242
   u_line_filter.u_clock_gate, clk_core, 6.273 / 1.607, 0.779 / 0.902, 0.779 / 0.902
   u_pix_intake.u_stamp.u_record_gate, clk_core, 7.167 / 4.698, 0.920 / 1.132, 0.920 / 1.132
   u_pix_intake.u_stamp.g_table[0].u_gate, clk_core, 6.980 / 6.539, 0.976 / 0.696, 0.976 / 0.696
   u_pix_intake.u_stamp.g_table[1].u_gate, clk_core, 6.768 / 6.262, 1.118 / 0.742, 1.118 / 0.742
   u_reg_port.u_core.u_settings_gate, clk_core, 4.422 / 1.456, 0.696 / 0.837, 0.431 / 0.400
   u_reg_port.u_core.u_coef_gate, clk_core, 8.114 / 5.091, 0.762 / 0.725, 0.310 / 0.290
   u_reg_port.u_core.u_answer_gate, clk_core, 8.604 / 6.369, 0.671 / 0.590, 0.671 / 0.590
   u_pix_intake.u_fifo.u_storage_gate, clk_pix, 6.387 / 5.337, 0.776 / 0.949, 0.776 / 0.949
   u_ifm_capture.u_fifo.u_storage_gate, clk_ifm, 44.505 / 43.893, 0.636 / 0.687, 0.636 / 0.687
   u_reg_port.u_sent_gate, clk_reg, 34.663 / 34.376, 0.818 / 0.819, 0.818 / 0.819
   u_reg_port.u_write_gate, clk_reg, 15.702 / 16.054, 0.983 / 0.925, 1.033 / 0.952

On ``lpc100`` the settings gate and the filter's gate keep 1.456 and 1.607 ns.
Against the same layout timed at 12.121 ns (build/lpc100/timing_record) each
loses 2.058 ns, the period less the smaller uncertainty. The estimate from
release 1.2 was +1.85 ns for the settings gate (run record "Release 1.3: the 100
MHz speed grade"). The filter's gate is 2.6 ns lower than on ``lpc`` at the same
period, which comes from the layout and was not traced. In shift the coefficient
and settings gates take their enables from clk_reg registers, which keeps their
shift hold at ff near 0.3 ns in both grades.


Resets, recovery and removal
============================

The sign-off gives one recovery and one removal figure per mode and corner. We
split them by domain from its per-endpoint table, grouping the endpoints by the
synchronizer or reset pin that starts their path. In func each synchronizer's
output clears its domain. In shift scan_mode takes each reset pin straight to
its tree, so the pin starts every path. The pins are those of the reset trees
below (1,128, 83, 23, 347 and 16).

.. csv-table:: Recovery and removal at the tree pins, func (ns), sign-off
   :header: Domain, Grade, "Recovery, ss", "Removal, ss", "Recovery, ff", "Removal, ff"
   :widths: 10 10 20 20 20 20

   core, lpc, 7.479 (7.638), 1.909 (1.694), 10.249 (10.338), 0.646 (0.552)
   core, lpc100, 5.753, 1.998, 8.300, 0.681
   pix, lpc, 11.513 (12.430), 1.906 (1.331), 13.582 (13.876), 0.651 (0.445)
   pix, lpc100, 11.316, 2.213, 13.529, 0.743
   ifm, lpc, 47.234 (47.216), 0.622 (0.646), 48.069 (48.058), 0.197 (0.208)
   ifm, lpc100, 47.177, 0.628, 48.038, 0.199
   reg, lpc, 35.887 (35.672), 1.851 (2.103), 37.777 (37.691), 0.610 (0.718)
   reg, lpc100, 36.208, 1.582, 37.874, 0.537
   xfer, lpc, 6.351 (6.980), 1.810 (1.395), 8.505 (8.722), 0.610 (0.455)
   xfer, lpc100, 6.335, 1.793, 8.495, 0.606

.. csv-table:: Recovery and removal at the tree pins, shift (ns), sign-off
   :header: Domain, Grade, "Recovery, ss", "Removal, ss", "Recovery, ff", "Removal, ff"
   :widths: 10 10 20 20 20 20

   core, lpc, 33.138 (33.513), 2.704 (2.266), 36.597 (36.752), 0.921 (0.774)
   core, lpc100, 32.726, 3.396, 36.468, 1.154
   pix, lpc, 34.073 (35.756), 2.798 (1.573), 36.868 (37.484), 1.022 (0.542)
   pix, lpc100, 34.280, 2.840, 36.978, 1.005
   ifm, lpc, 36.025 (35.921), 1.552 (1.638), 37.642 (37.603), 0.518 (0.548)
   ifm, lpc100, 35.995, 1.523, 37.615, 0.510
   reg, lpc, 34.760 (34.840), 2.525 (2.503), 37.109 (37.170), 0.913 (0.885)
   reg, lpc100, 34.992, 2.327, 37.219, 0.818
   xfer, lpc, 34.466 (34.998), 2.312 (1.972), 37.036 (37.210), 0.808 (0.686)
   xfer, lpc100, 34.363, 2.316, 37.000, 0.805

Recovery is a next-edge check, so ``lpc100``'s core recovery in func is 1.726 ns
below ``lpc``'s at ss and 1.949 ns below at ff. The design review's release 1.3
rows estimated about +5.58 ns at ss, and the layout gives +5.753 ns. Every other
domain runs on a clock that the grade leaves alone and reads within 0.33 ns of
``lpc``.

Against release 1.2, ``lpc``'s recovery fell at the core, pix and xfer trees in
both modes, by 0.089 to 0.917 ns in func and 0.155 to 1.683 ns in shift (pix at
ss the most), and at the reg tree in shift by 0.080 ns. Removal fell in ifm in
both modes and in reg in func, by up to 0.252 ns, and every other figure rose.
The core, pix and xfer trees are one to three levels deeper, since the tree
builder now puts a repeater every 350 um where it put one every 700 um (next
section). We take that to be the cause of the lower recovery, but did not trace
the paths. The smallest margin of any reset check in func is ifm removal at ff,
0.197 ns on ``lpc`` and 0.199 ns on ``lpc100``.

The synchronizers' own clear comes from the reset pin, bounded to 5 ns by the
constraints, and for core, pix, ifm and xfer also from the register port's soft
reset, bounded as a crossing from clk_reg (previous section). Removal at the
synchronizers is not timed in func, since their first stage resolves the
release.

.. csv-table:: Synchronizer clear (ns)
   :header: Domain, Grade, "Pin bound, func, ss / ff (sign-off)", "Soft reset, func, ss / ff (script)", "Removal, shift, ss / ff (sign-off)"
   :widths: 10 10 27 27 26

   core, lpc, 3.376 / 4.442, 11.079 / 11.774, 0.885 / 0.278
   core, lpc100, 2.865 / 4.271, 8.851 / 9.625, 1.297 / 0.410
   pix, lpc, 3.479 / 4.398, 12.782 / 14.385, 0.622 / 0.257
   pix, lpc100, 3.607 / 4.481, 12.236 / 14.201, 0.642 / 0.243
   ifm, lpc, 3.744 / 4.558, 38.169 / 39.380, 0.662 / 0.212
   ifm, lpc100, 3.749 / 4.560, 37.846 / 39.289, 0.637 / 0.203
   reg, lpc, 4.116 / 4.617, no soft reset, 0.395 / 0.189
   reg, lpc100, 4.084 / 4.650, no soft reset, 0.395 / 0.143
   xfer, lpc, 3.707 / 4.542, 8.918 / 9.631, 0.681 / 0.252
   xfer, lpc100, 3.740 / 4.562, 8.597 / 9.531, 0.641 / 0.219

Release 1.2 read 3.507 / 4.485 ns on the core pin bound and 0.581 / 0.198 ns on
the reg removal in shift. The smallest reset margin of the block is that reg
removal at ff in shift, 0.189 ns on ``lpc`` and 0.143 ns on ``lpc100``, where the
tester drives rst_reg_n against clk_reg with a minimum input delay of 0.


Reset trees
===========

flow/reset_trees.tcl builds each tree behind its synchronizer's scan-mode mux in
the clock-tree stage, and prints one line for each. On ``lpc``:

.. code-block:: text

   reset tree core: 166 cells removed, 124 built, 1128 pins direct, 8 levels behind _37810_
   reset tree pix: 22 cells removed, 17 built, 83 pins inverted, 1 pins direct, 6 levels behind _36623_
   reset tree ifm: 7 cells removed, 6 built, 23 pins inverted, 1 pins direct, 4 levels behind _36627_
   reset tree reg: 46 cells removed, 32 built, 347 pins direct, 3 levels behind _35273_
   reset tree xfer: 10 cells removed, 14 built, 16 pins direct, 1 pins inverted, 8 levels behind _34820_

The script walks each synchronizer's output through buffers, inverters and the
bypass mux to the pins it clears, and counts a pin's level as the buffers and
inverters on its way. The trees read the same at every corner.

.. csv-table:: Reset trees (script), release 1.2 / lpc / lpc100
   :header: Domain, Pins cleared, Tree cells, Levels, Shortest branch
   :widths: 12 16 24 24 24

   core, "1,128", 121 / 125 / 129, 7 / 8 / 8, 5 / 6 / 6
   pix, 83, 12 / 13 / 16, 4 / 6 / 7, 4 / 5 / 7
   ifm, 23, 4 / 4 / 4, 2 / 2 / 2, 2 / 2 / 2
   reg, 347, 36 / 37 / 33, 7 / 7 / 5, 7 / 7 / 5
   xfer, 16, 10 / 15 / 15, 6 / 9 / 9, 5 / 7 / 7

The core tree keeps to release 1.2's target of at most 8 levels on both grades.
In reg the count includes inverters from timing repair between the synchronizer
and the bypass mux, four on ``lpc`` and two on ``lpc100``, which is why
``lpc100``'s reg tree is two levels shallower. The xfer tree repeats along the
1 mm between the two xfer stages and gained three levels with the shorter
repeater spacing.


Port budgets
============

Each row is the worst item of one interface in func, setup at ss and hold at
ff, from the sign-off's per-endpoint table. Budgets count from the mean clock
arrival at the registers, except the pixel inputs, which count from the clk_pix
pin.

.. csv-table:: Port budgets, func (ns), sign-off
   :header: Interface, Budget, "Setup, ss, lpc (1.2)", "Setup, ss, lpc100", "Hold, ff, lpc (1.2)", "Hold, ff, lpc100", "Worst setup item (lpc, then lpc100)"
   :widths: 10 10 14 12 14 12 28

   west in, 7.0, 4.521 (4.505), 4.518, 0.391 (0.386), 0.333, "pix_data[10], then pix_valid"
   north ifm in, 20, 27.168 (27.158), 27.178, 0.091 (0.092), 0.087, "ifm_x[19], then ifm_y[17]"
   north reg in, 16, 14.860 (14.291), 13.813, 0.132 (0.187), 0.139, "reg_addr to reg_rdata"
   north reg out, 18, 19.172 (19.106), 19.092, 0.247 (0.288), 0.296, reg_ack
   east out, 5.5, 4.312 (4.091), 2.107, 0.368 (0.362), 0.318, "out_interrupted, then out_data[15]"
   east in, 6.0, 2.220 (2.543), 1.084, 0.184 (0.149), 0.202, out_ready
   xfer in, 5.0, 2.803 (2.705), 3.025, 0.105 (0.192), 0.093, "xfer_in_data[30], then [26]"
   xfer out, 4.5, 2.971 (2.749), 1.975, 0.319 (0.366), 0.397, "xfer_out_data[67], then xfer_out_ctrl[6]"
   scan in, 20% of period, 5.456 (5.098), 5.683, 0.085 (0.144), 0.099, "scan_in[9], then scan_in[5]"
   scan out, 20% of period, 3.967 (2.403), 2.615, 0.868 (0.843), 0.951, "scan_out[4], then scan_out[2]"

The east side keeps its 5.5 and 6.0 ns of external delay at the faster clock, so
on ``lpc100`` it loses the 2.121 ns of period, less 0.064 ns of uncertainty. The
estimates from release 1.2 were +2.03 and +0.49 ns, and the layout gives +2.107
and +1.084 ns. The clk_core scan ports follow 20% of the period, 2.000 ns on
``lpc100``. In shift every port has 10 ns of the 50 ns period and more than 29
ns of setup. scan_en and scan_mode are held by case analysis in both modes. The
port registers lie within 0.121 ns of their clock's mean in func on ``lpc`` and
0.118 ns on ``lpc100`` (sign-off, clocks, port_skew), against 0.5 ns.


Slew, capacitance and fanout
============================

.. csv-table:: Electrical limits, worst over both modes (sign-off, electrical and clocks)
   :header: Class, "lpc (1.2)", lpc100, Limit, "Pin, corner (lpc, then lpc100)"
   :widths: 16 18 12 10 44

   max slew, 0.4023 ns (0.3527), 0.3646 ns, 0.5 ns, "bank 3 addr1[4], then bank 2 addr0[5], ss"
   max capacitance, 19.41 fF (23.14), 22.14 fF, 27.56 fF, "coefficient macro 0 dout1[11], then macro 1 dout1[0], ss"
   max fanout, 1 (1), 1, 4, "an SRAM dout1 pin, every corner"
   clock pin slew, 124.06 ps (148.86), 123.3 ps, 150 ps, "u_reg_port.settings_sent[242]/CLK, then u_read_path.u_predictor.u_line_select.plan_pitch[22]/CLK, tt"

The clock pin slew is the sign-off's clocks item slew/func/tt_025C_1v80 (and the
same in shift), which report.json also gives as clock_slew_ps. It covers the
7,568 register clock pins at tt. Release 1.2 had 1.14 ps of margin there, on a
clk_reg leaf behind the sent gate. Release 1.3 has 25.9 ps on ``lpc`` and 26.7 ps
on ``lpc100``. The SRAM clock pins are not in that count. Their slew at tt is the
clk_core sink slew of make clock-trees, 0.174 ns on ``lpc`` (bank 5 clk0) and
0.203 ns on ``lpc100`` (bank 0 clk0), and only the SDC's 0.5 ns holds them.

The 0.5 ns slew limit is the SDC's, and it stands in for the macros' own 0.04 ns
on their address and mask pins, which no cell meets. The SDC sets no fanout
limit, so only the macros' limit of 4 on their outputs applies.


Delay and hold cells
====================

We counted every cell in the final netlist that has a delay master (dlygate,
dlymetal, clkdlybuf) or that the hold repair named.

.. csv-table:: Delay and hold cells (final netlist)
   :header: Step, Release 1.2, lpc, lpc100
   :widths: 46 18 18 18

   "hold repair at the clock-tree stage, func", 29, 59, 22
   "hold repair at global route, func", 9, 49, 109
   shift hold repair, 8, 14, 20
   "input buffers and repair buffers on delay masters", 78, 68, 76
   total, 124, 190, 227

Release 1.2 set a target of no delay cells for shift alone, and both grades
miss it, as release 1.2 did. The shift repair found six endpoints on each
grade, the worst u_reset_reg.stage[1]/RESET_B at -0.540 ns on ``lpc`` and
-0.582 ns on ``lpc100`` before the repair (global-route estimate). The hold
repair at global route put in 109 cells for 16 endpoints on ``lpc100``, against
49 cells for 4 endpoints on ``lpc``, and we did not trace why.


Clock trees
===========

make clock-trees gives the same figures in func and shift at every corner,
because scan_mode only holds the clock gates open. The full table per corner is
in the integration notes (section Clocks). At ss:

.. csv-table:: Trees at ss_100C_1v60, func and shift
   :header: Clock, "Mean arrival, sign-off, lpc / lpc100", "Insertion, clock-trees, lpc (1.2) / lpc100", "Skew, clock-trees, lpc (1.2) / lpc100", Target
   :widths: 12 22 26 24 16

   clk_core, 2.765 / 2.768, 3.083 (3.035) / 3.162, 0.289 (0.248) / 0.312, "3.5, 0.6"
   clk_pix, 2.093 / 1.707, 2.394 (2.097) / 1.910, 0.213 (0.159) / 0.137, "3.0, 0.6"
   clk_ifm, 1.114 / 1.166, 1.209 (1.294) / 1.248, 0.030 (0.031) / 0.018, "3.0, 0.6"
   clk_reg, 1.445 / 1.401, 1.638 (1.720) / 1.545, 0.138 (0.173) / 0.057, "3.0, 0.6"
   clk_xfer, 1.446 / 1.513, 1.569 (1.379) / 1.740, 0.015 (0.033) / 0.016, "3.0, 0.6"

Every tree meets its targets at every corner. The closest is clk_core at ss,
0.417 ns under 3.5 ns on ``lpc`` and 0.338 ns on ``lpc100``, against 0.465 ns in
release 1.2.

The clock-tree report's insertion is the latest arrival, with the SDC's 5% late
derate, over every register and SRAM clock pin of the clock, on the hand-off
parasitics. The sign-off's clock arrival is the mean without derate over the
flops alone, on its own extraction. The script splits clk_core's arrival into
flops and SRAM clock pins:

.. csv-table:: clk_core arrival, derated, func (ns), script
   :header: Corner, Grade, "Flops (5,658), mean / min / max", "SRAM clock pins (16), mean / min / max", Skew
   :widths: 16 10 28 28 18

   ss_100C_1v60, lpc, 2.928 / 2.827 / 3.083, 2.947 / 2.793 / 3.065, 0.290
   ss_100C_1v60, lpc100, 2.940 / 2.885 / 3.162, 2.946 / 2.850 / 3.049, 0.312
   tt_025C_1v80, lpc, 1.601 / 1.550 / 1.685, 1.595 / 1.512 / 1.651, 0.173
   tt_025C_1v80, lpc100, 1.606 / 1.549 / 1.694, 1.594 / 1.545 / 1.653, 0.149
   ff_n40C_1v95, lpc, 1.076 / 1.026 / 1.121, 1.063 / 1.006 / 1.099, 0.115
   ff_n40C_1v95, lpc100, 1.078 / 1.030 / 1.119, 1.064 / 1.035 / 1.102, 0.089

The latest sink is a flop on both grades
(u_read_path.u_out_stage.read_pointer[4] on ``lpc``,
u_pix_intake.u_stamp.g_table[0].entry[5] on ``lpc100``), and the latest SRAM
clock pin lies 0.018 and 0.113 ns earlier. Without derate the flops' mean reads
2.788 ns on ``lpc`` and 2.800 ns on ``lpc100``, within 0.033 ns of the
sign-off's mean. The chip balances to the sign-off's mean, and the report's
figure is the one held against the specification's insertion.


Not checked
===========

* The ``lpc100`` outputs of make handoff (build/lpc100/timing_record and
  routed_timing.rpt) time func at 12.121 ns, because the Makefile's command
  lines name constraints/lpc_MODE.sdc for every grade. That fault of the flow
  stays open. This record uses a run of the script with the fast grade's own
  constraints in their place.
* SRAM paths (one of ``lpc``'s five worst setup paths and the worst shift setup
  path of both grades) rest on the typical-only Liberty and are estimates.
* The SRAM clock pins' slew at tt (0.174 and 0.203 ns) is not held to the
  sign-off's 150 ps, which counts register clock pins only.
* The script's figures rest on the hand-off parasitics, and were not compared
  with a run on the sign-off's parasitics in this release.
* The shift hold cells were not removed, and the recovery and removal figures
  of ``lpc`` that fell against release 1.2 were not traced path by path.
* Crosstalk is not analysed, as the flow turns the router's noise repairs off
  and the sign-off does not time it.
