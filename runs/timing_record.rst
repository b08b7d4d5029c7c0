=================================
Timing record of the final layout
=================================

This record lists every timing class of the release 1.2 layout with its worst
figure and margin, and sets release 1.1's figure beside it wherever release 1.2
is held to it. The layout is the one built from commit 1ddff35
(build/r12e/final), and the figures come from two sources:

* the sign-off run whose report is build/r12e/signoff/report.json (its timing
  folder holds the path reports and a per-endpoint table for each mode and
  corner, all read here), called "sign-off" below;
* scripts/timing_record.tcl, for what the sign-off does not break down: the
  clock-gate enables, recovery and removal per reset domain, the build of each
  reset tree, the port budgets by interface, and the clock arrival at flops and
  at SRAM clock pins. It reads the final database with the hand-off parasitics
  of one corner and the constraints of one mode, in the router's plain session.
  Its figures are marked "script".

``make timing-record BUILD=build/r12e`` wrote build/r12e/timing_record. The
clock-gate section of the script is new in this release and was added after
that run, so the script ran again with the Makefile's command lines into
build/r12e_record, where every other line came out the same. Release 1.1's
figures are those of its own timing record or, where that record gives none, the
same reading of its sign-off run (build/lpc/signoff on build/lpc/final). Its
reset trees we counted again with the current script on that layout and its own
constraints (build/r11_record).

The sign-off report's verdict line reads FAIL, on the record check alone. Its
recorded figures are still release 1.1's, and six of them moved (cell area,
synthesized cells, power, setup slack, exceptions 31 against 30 and excepted
endpoints 2,408 against 2,260). Every timing check in it passed: slack (48
items), clocks (34), electrical (19), sdc, constrained, exceptions, corners and
parasitics.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 267 s
   PASS  clocks       34 of 34 items passed, 405 s
   FAIL  record       10 of 16 items passed, 0 s
           fail setup_slack_ns: 2.3011, recorded as 1.9417 (within 0.242)
   SIGNOFF FAIL lpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The hand-off parasitics come from the router's extractor, and the sign-off
extracts its own. In this layout the two agree more closely than in release 1.1
(clk_core setup at ss reads 2.176 ns by the script against 2.301 ns by the
sign-off, and the mean clk_core arrival differs by 0.002 ns). Where both give a
figure, the sign-off's counts. Run on the sign-off's own parasitics
(build/r12e_record/signoff_parasitics), the script reproduces the sign-off's
clock arrival and its clock-gate figures within a picosecond.

Every limit here is a slack of at least 0, so the margin is the slack itself,
except for the clock trees, whose limits are given there. Figures on a path into
or out of an SRAM rest on the macros' typical-only Liberty and are estimates.


Setup and hold by clock
=======================

Setup is judged at ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95. The
table gives the sign-off's worst path of each clock's path group (timing/MODE/
CORNER/setup.rpt and hold.rpt), with release 1.1's figure in parentheses. Hold
reads the same in both modes at both corners for every clock, so it is given
once.

.. list-table:: Worst slack by clock (ns), sign-off, release 1.2 (release 1.1)
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - Clock
     - Setup, func, ss
     - Setup, shift, ss
     - Hold, ss
     - Hold, ff
     - Worst path of the row's smallest figure
   * - clk_core
     - 2.301 (1.942)
     - 20.104 (20.101)
     - 0.551 (0.425)
     - 0.120 (0.088)
     - hold: u_ifm_capture.sample_x[21] to u_pix_intake.u_stamp.record[85]/D
   * - clk_pix
     - 4.505 (5.024)
     - 33.407 (34.256)
     - 0.657 (0.725)
     - 0.161 (0.176)
     - hold: u_pix_intake.u_fifo.storage[10][6] to write_held/SCD
   * - clk_ifm
     - 27.158 (26.779)
     - 33.031 (32.033)
     - 0.468 (0.411)
     - 0.092 (0.086)
     - hold: ifm_valid to u_ifm_capture.pin_valid/D
   * - clk_reg
     - 14.291 (14.095)
     - 29.991 (29.795)
     - 0.675 (0.719)
     - 0.155 (0.185)
     - hold: u_reg_port.settings_sent[208] to u_reg_port.access_data[16]/SCD
   * - clk_xfer
     - 2.403 (2.567)
     - 33.203 (33.565)
     - 0.681 (0.481)
     - 0.173 (0.123)
     - hold: u_reset_xfer.stage[0] to stage[1]

The block's figures are setup +2.301 ns (func, ss) and hold +0.092 ns (ff, both
modes), as in report.json (setup_slack_ns, hold_slack_ns). clk_core setup is
0.701 ns above the +1.6 ns target of release 1.2 (run record "Release 1.2: power
and area recovery", section Targets). The other slack items of the sign-off pass
with room: output setup +2.403 ns (scan_out[9] from the xfer reset
synchronizer, func, ss), output hold +0.288 ns (reg_rdata[21], ff), pulse width
+4.083 ns (a clk_xfer flop) and minimum period +10.165 ns (the SRAM clock
pins).

clk_xfer setup in func lost 0.164 ns to release 1.1. Its worst path is the scan
output of the xfer chain, whose last flop is u_reset_xfer.stage[1], and the
xfer inputs follow at 2.705 ns. No figure of the release 1.2 target table
covers clk_xfer.


Clock-gate enables
==================

Each lpc_clock_gate is a sky130 sdlclkp, and the timer checks setup and hold of
its GATE pin against the gate's own clock pin, which sits well ahead of the
flops on the tree (1.61 ns at the settings gate against 2.94 ns at the flop that
launches its enable, at ss). The
sign-off times these checks inside its setup and hold items, and they appear in
its per-endpoint table as setup and hold at the GATE pins, but it reports no
class of its own for them. We therefore took them from that table and measured
them again with the script's new section, which runs report_checks and
find_timing_paths on every sdlclkp GATE pin, and stops if one of them carries no
setup or no hold check. The two agree within 0.17 ns, and within a picosecond on
the sign-off's parasitics.

.. list-table:: Clock-gate enables, worst over the 12 gates (ns)
   :header-rows: 1
   :widths: 14 12 12 62

   * - Check
     - Sign-off
     - Script
     - Gate, and where its worst path starts
   * - setup, func, ss
     - 4.024
     - 3.908
     - u_reg_port.u_core.u_settings_gate, from
       u_read_path.u_predictor.u_scheduler.fetch_active
   * - setup, shift, ss
     - 31.118
     - 30.954
     - u_reg_port.u_write_gate, from reg_addr[1]
   * - hold, func, ss
     - 2.105
     - 2.128
     - u_reg_port.u_core.u_answer_gate, from
       u_reg_port.u_core.u_access_receive.toggle_seen
   * - hold, shift, ss
     - 0.984
     - 1.075
     - u_reg_port.u_core.u_coef_gate, from u_reg_port.access_write (clk_reg)
   * - hold, func, ff
     - 0.649
     - 0.642
     - u_reg_port.u_core.u_answer_gate, as at ss
   * - hold, shift, ff
     - 0.205
     - 0.258
     - u_reg_port.u_core.u_coef_gate, from u_reg_port.access_write (clk_reg)

.. list-table:: Each gate, script (ns)
   :header-rows: 1
   :widths: 44 12 14 15 15

   * - Gate
     - Clock
     - Setup, func, ss
     - Hold, func, ff
     - Hold, shift, ff
   * - u_core_stop.u_root_gate
     - clk_core
     - 7.688
     - 1.130
     - 1.130
   * - u_line_filter.u_clock_gate
     - clk_core
     - 5.056
     - 0.836
     - 0.836
   * - u_pix_intake.u_stamp.u_record_gate
     - clk_core
     - 8.050
     - 0.701
     - 0.701
   * - u_pix_intake.u_stamp.g_table[0].u_gate
     - clk_core
     - 8.273
     - 0.786
     - 0.786
   * - u_pix_intake.u_stamp.g_table[1].u_gate
     - clk_core
     - 8.111
     - 0.778
     - 0.778
   * - u_reg_port.u_core.u_settings_gate
     - clk_core
     - 3.908
     - 0.772
     - 0.453
   * - u_reg_port.u_core.u_coef_gate
     - clk_core
     - 7.690
     - 0.759
     - 0.258
   * - u_reg_port.u_core.u_answer_gate
     - clk_core
     - 8.422
     - 0.642
     - 0.642
   * - u_pix_intake.u_fifo.u_storage_gate
     - clk_pix
     - 6.209
     - 0.928
     - 0.928
   * - u_ifm_capture.u_fifo.u_storage_gate
     - clk_ifm
     - 44.352
     - 0.653
     - 0.653
   * - u_reg_port.u_sent_gate
     - clk_reg
     - 34.629
     - 0.780
     - 0.780
   * - u_reg_port.u_write_gate
     - clk_reg
     - 15.254
     - 0.981
     - 0.981

The settings gate has the smallest setup margin, because its enable decodes the
read scheduler's idle state through an or4_1 (1.38 ns at ss) and the gate's
clock pin is 1.33 ns earlier than the scheduler's flop:

.. code-block:: text

   2.939    2.939   clock network delay (propagated)
   0.885    3.824 v u_read_path.u_predictor.u_scheduler.fetch_active$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
   1.382    6.587 v _34066_/X (sky130_fd_sc_hd__or4_1)
   0.002    9.233 ^ u_reg_port.u_core.u_settings_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
   1.606   13.727   clock network delay (propagated)
  -0.293   13.140   library setup time
            3.908   slack (MET)

In shift the coefficient and settings gates of the free clk_core see their
enables change from clk_reg registers (u_reg_port.access_write and
settings_sent), and the shift constraints keep hold on those paths because GATE
is not a D pin. They give the smallest gate holds at ff, 0.205 ns at the
coefficient gate and 0.404 ns at the settings gate (sign-off). In release 1.1
only the root gate and the filter's gate existed, with setup of 6.405 and
6.462 ns at ss and hold of 0.939 ns at ff (sign-off).


Resets, recovery and removal
============================

The sign-off reports one recovery and one removal figure per mode and corner.
We split them by domain from its per-endpoint table (timing/MODE/CORNER/sta.tsv),
grouping the endpoints by the synchronizer or reset pin that starts their path,
and checked the split with the script. In func each synchronizer's output
clears its domain. In shift scan_mode passes each reset pin straight to its
tree, so the pin starts every path. Release 1.1's shift figures come from the
same split of its sign-off's table.

.. list-table:: Recovery and removal by domain, func (ns), sign-off, release 1.2 (release 1.1)
   :header-rows: 1
   :widths: 10 8 20 20 21 21

   * - Domain
     - Pins
     - Recovery, ss
     - Removal, ss
     - Recovery, ff
     - Removal, ff
   * - core
     - 1,128
     - 7.638 (2.957)
     - 1.694 (0.526)
     - 10.338 (8.537)
     - 0.552 (0.151)
   * - pix
     - 83
     - 12.430 (10.341)
     - 1.331 (0.839)
     - 13.876 (13.125)
     - 0.445 (0.252)
   * - ifm
     - 23
     - 47.216 (46.498)
     - 0.646 (0.597)
     - 48.058 (47.804)
     - 0.208 (0.167)
   * - reg
     - 347
     - 35.672 (34.750)
     - 2.103 (0.852)
     - 37.691 (37.318)
     - 0.718 (0.278)
   * - xfer
     - 16
     - 6.980 (6.485)
     - 1.395 (1.280)
     - 8.722 (8.587)
     - 0.455 (0.403)

.. list-table:: Recovery and removal by domain, shift (ns), sign-off, release 1.2 (release 1.1)
   :header-rows: 1
   :widths: 10 8 20 20 21 21

   * - Domain
     - Pins
     - Recovery, ss
     - Removal, ss
     - Recovery, ff
     - Removal, ff
   * - core
     - 1,128
     - 33.513 (28.419)
     - 2.266 (1.332)
     - 36.752 (34.804)
     - 0.774 (0.439)
   * - pix
     - 83
     - 35.756 (33.466)
     - 1.573 (1.208)
     - 37.484 (36.645)
     - 0.542 (0.409)
   * - ifm
     - 23
     - 35.921 (35.782)
     - 1.638 (1.166)
     - 37.603 (37.507)
     - 0.548 (0.399)
   * - reg
     - 347
     - 34.840 (34.012)
     - 2.503 (1.173)
     - 37.170 (36.793)
     - 0.885 (0.451)
   * - xfer
     - 16
     - 34.998 (34.375)
     - 1.972 (1.939)
     - 37.210 (36.998)
     - 0.686 (0.690)

Release 1.2 is held to recovery and removal no lower than release 1.1's in every
domain, mode and corner. At the tree pins every figure rose except one. xfer
removal in shift at ff is 0.004 ns lower, on rst_xfer_n to
u_xfer_pipe.u_stage1.ctrl_out[7]/RESET_B. In shift that path runs from the pin
through the bypass mux and the tree. Behind the mux the new tree has four
buffers where release 1.1 had six repair inverters, so the release reaches the
pin 0.13 ns sooner, while the shorter clk_xfer tree brings the capture edge only
0.11 ns sooner (script, ff).

The synchronizers' own clear comes from the reset pin and, for core, pix, ifm
and xfer, from the register port's soft reset. In func the pin is held to 5 ns
by set_max_delay, and the soft reset to one period of the receiving clock,
because it is a crossing from clk_reg. Removal at the synchronizers is not timed
in func, since their first stage resolves the release.

.. list-table:: Synchronizer clear (ns), release 1.2 (release 1.1)
   :header-rows: 1
   :widths: 8 16 16 16 16 14 14

   * - Domain
     - Pin bound, func, ss (sign-off)
     - Pin bound, func, ff (sign-off)
     - Soft reset, func, ss (script)
     - Soft reset, func, ff (script)
     - Removal, shift, ss (sign-off)
     - Removal, shift, ff (sign-off)
   * - core
     - 3.507 (3.577)
     - 4.485 (4.488)
     - 10.869 (10.730)
     - 11.715 (11.650)
     - 0.657 (0.629)
     - 0.211 (0.205)
   * - pix
     - 3.458 (4.063)
     - 4.448 (4.647)
     - 11.909 (13.152)
     - 14.069 (14.483)
     - 0.789 (0.379)
     - 0.253 (0.124)
   * - ifm
     - 3.623 (4.180)
     - 4.515 (4.679)
     - 38.485 (37.635)
     - 39.464 (39.206)
     - 0.743 (0.309)
     - 0.237 (0.123)
   * - reg
     - 3.903 (4.356)
     - 4.587 (4.711)
     - no soft reset
     - no soft reset
     - 0.581 (0.217)
     - 0.198 (0.113)
   * - xfer
     - 3.723 (3.577)
     - 4.536 (4.488)
     - 8.730 (8.795)
     - 9.590 (9.584)
     - 0.688 (0.769)
     - 0.245 (0.298)

Here more figures are lower than in release 1.1, and all of them keep a wide
margin:

* The pin bound in func is lower in core (by 0.070 ns at ss and 0.003 ns at ff),
  pix (0.605, 0.199), ifm (0.557, 0.164) and reg (0.453, 0.124), on
  rst_DOMAIN_n to u_reset_DOMAIN.stage[0] or stage[1]/RESET_B.
* The soft reset of pix is lower by 1.243 ns at ss and 0.414 ns at ff, on
  u_reg_port.soft_reset[1] to u_reset_pix.stage[1]/RESET_B, and that of xfer by
  0.065 ns at ss, on u_reg_port.soft_reset[3] to u_reset_xfer.stage[0]/RESET_B.
* Removal in shift at the xfer synchronizer is lower by 0.081 ns at ss and
  0.053 ns at ff, on rst_xfer_n to u_reset_xfer.stage[0]/RESET_B.
* Recovery in shift at the core, pix, ifm and reg synchronizers is lower by
  0.002 to 0.586 ns, at figures of 36.79 ns or more.

In pix, ifm and reg the cause is the shift hold repair, which put two delay
cells between each of these pins and its synchronizer (section on delay and
hold cells). They raise removal in shift, as intended, and cost the same time
in every recovery check through them, and the pix pair sits behind the gate
that joins the pin and the soft reset, so it slows both:

.. code-block:: text

   0.078    0.078 ^ rst_pix_n (in)
   0.367    1.018 ^ _36620_/Y (sky130_fd_sc_hd__a21boi_4)
   0.456    1.475 ^ hold49727/X (sky130_fd_sc_hd__dlygate4sd2_1)
   0.476    1.951 ^ hold49724/X (sky130_fd_sc_hd__dlygate4sd2_1)
   0.000    1.951 ^ u_reset_pix.stage[1]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
   5.000    5.000   max_delay
            3.433   slack (MET)

The core and xfer differences have no delay cell behind them and come from the
buffering of the pin nets. The smallest reset margins of the block are now
removal at ff, 0.198 ns at u_reset_reg.stage[1] in shift, where the tester
drives rst_reg_n against clk_reg, and 0.208 ns on the ifm tree in func.


Reset trees
===========

flow/reset_trees.tcl builds each tree behind its synchronizer's scan-mode mux
in the clock-tree stage (runs record "Release 1.2: reset trees by location"),
and the flow log lists each one:

.. code-block:: text

   reset tree core: 179 cells removed, 120 built, 1128 pins direct, 7 levels behind _37810_
   reset tree pix: 19 cells removed, 14 built, 83 pins inverted, 1 pins direct, 4 levels behind _36623_
   reset tree ifm: 6 cells removed, 5 built, 23 pins inverted, 1 pins direct, 3 levels behind _36627_
   reset tree reg: 48 cells removed, 31 built, 347 pins direct, 3 levels behind _35273_
   reset tree xfer: 10 cells removed, 9 built, 16 pins direct, 1 pins inverted, 5 levels behind _34820_

The script walks each synchronizer's output through buffers, inverters and the
scan bypass mux to the pins it clears. A pin's level is the number of buffers
and inverters on its way, so the mux does not count, and only cells on the way
to a cleared pin count as tree cells. Release 1.1's record gave 24, 12, 15, 12
and 12 levels by an older count, which took in the mux and the repeaters of scan
chains that leave a synchronizer. Both releases are counted the current way
below, and the figures are the same at every corner.

.. list-table:: Reset trees (script), release 1.1 to release 1.2
   :header-rows: 1
   :widths: 8 9 13 11 13 46

   * - Domain
     - Pins cleared
     - Tree cells
     - Levels
     - Shortest branch
     - Cells by step, release 1.2
   * - core
     - 1,128
     - 181 to 121
     - 23 to 7
     - 2 to 5
     - reset tree 120, bypass mux 1
   * - pix
     - 83
     - 19 to 12
     - 11 to 4
     - 3 to 4
     - reset tree 11, inverting bypass mux 1
   * - ifm
     - 23
     - 5 to 4
     - 4 to 2
     - 2 to 2
     - reset tree 3, inverting bypass mux 1
   * - reg
     - 347
     - 48 to 36
     - 11 to 7
     - 3 to 7
     - reset tree 31, rebuffer 4, bypass mux 1
   * - xfer
     - 16
     - 12 to 10
     - 11 to 6
     - 7 to 5
     - reset tree 8, inverter and inverting bypass mux 2

The core tree has 7 levels against the target of at most 8. Its worst recovery
path at ss now takes 3.53 ns from the synchronizer's output to the pin, where
release 1.1's 24 levels took 8.3 ns. Its seven tree buffers take 0.38 to
0.55 ns each:

.. code-block:: text

   3.7341 ^ u_reset_core.stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   4.1219 ^ _37810_/X (sky130_fd_sc_hd__mux2_1)
   4.5036 ^ reset_core_tree_119/X (sky130_fd_sc_hd__buf_12)
   ...
   7.2570 ^ reset_core_tree_39/X (sky130_fd_sc_hd__buf_4)
   7.2625 ^ u_pix_intake.u_writer.bank_index[67]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
   7.5645   slack (MET)

Three trees read differently from the flow log. In reg, four inverters from
timing repair (rebuffer29854, rebuffer21877, rebuffer21878 and rebuffer29855)
sit between u_reset_reg.stage[1] and the bypass mux, where the tree step does
not reach, so every reg pin is 7 levels deep although the built tree has 3.
They feed the write gate's enable too, and they cost about 0.9 ns that the
40 ns clk_reg period does not miss. In xfer, the count includes the inverter
ahead of the mux. In ifm, the log counts the small tree to the one pin of the
other polarity (u_reg_port.u_ifm_reset_sync.stage[0]/D), which is a level
deeper than the 23 cleared pins. The xfer tree reaches its 16 pins through
chains of buf_12 and buf_16 with one load each, the repeaters that the tree step
puts on wires over 700 um, since the two xfer stages lie a third of the height
apart.

The pin counts add up to 1,597, which is the sign-off's count of removal
endpoints in func (1,607 recovery endpoints, the other 10 being the
synchronizer stages). The soft resets have no tree of their own. Each of
u_reg_port.soft_reset[0] to [3] reaches its synchronizer's clear input through
the gate that joins it to the reset pin.


Port budgets
============

The table gives the worst item of each interface in func, setup at ss and hold
at ff, from the sign-off's per-endpoint table, with release 1.1's figure in
parentheses. The script gives the same endpoints within 0.3 ns. Budgets count
from the mean clock arrival at the registers, except the pixel inputs, which
count from the clk_pix pin.

.. list-table:: Port budgets, func (ns), sign-off, release 1.2 (release 1.1)
   :header-rows: 1
   :widths: 12 12 14 24 14 24

   * - Interface
     - Budget
     - Setup, ss
     - Worst setup item
     - Hold, ff
     - Worst hold item
   * - west in
     - 7.0
     - 4.505 (5.024)
     - pix_valid
     - 0.386 (0.253)
     - pix_frame_start
   * - north ifm in
     - 20
     - 27.158 (26.778)
     - ifm_y[11]
     - 0.092 (0.086)
     - ifm_valid
   * - north reg in
     - 16
     - 14.291 (14.095)
     - reg_addr[3] to reg_rdata[19]
     - 0.187 (0.188)
     - reg_wdata[29]
   * - north reg out
     - 18
     - 19.106 (19.114)
     - reg_ack
     - 0.288 (0.280)
     - reg_rdata[21]
   * - east out
     - 5.5
     - 4.091 (4.479)
     - out_interrupted
     - 0.362 (0.280)
     - out_valid
   * - east in
     - 6.0
     - 2.543 (2.525)
     - out_ready
     - 0.149 (0.191)
     - out_ready
   * - xfer in
     - 5.0
     - 2.705 (2.567)
     - xfer_in_data[41]
     - 0.192 (0.123)
     - xfer_in_data[58]
   * - xfer out
     - 4.5
     - 2.749 (2.591)
     - xfer_out_data[4]
     - 0.366 (0.390)
     - xfer_out_data[94]
   * - scan in
     - 20% of period
     - 5.098 (4.257)
     - scan_in[9]
     - 0.144 (0.088)
     - scan_in[3]
   * - scan out
     - 20% of period
     - 2.403 (2.765)
     - scan_out[9]
     - 0.843 (0.957)
     - scan_out[6]

pix_valid loses setup to a delay cell that hold repair put on it (hold49717,
1.18 ns at ss), because the clk_pix tree is now 2.1 ns long and the pixel inputs
count from the pin. In shift every budget is 10 ns of the 50 ns period, every
setup item has more than 29 ns, and hold reads as in func except the pixel
inputs (1.055 ns) and rst_reg_n (removal 0.198 ns, above). scan_en and scan_mode
are held by case analysis in both modes, so no path is timed from them. The
registers on port paths lie within 0.126 ns of their clock's mean in both modes
(sign-off, clocks, port_skew, clk_pix at ss), against 0.058 ns in func in
release 1.1. The limit is 0.5 ns.


Slew, capacitance and fanout
============================

.. list-table:: Electrical limits, worst over both modes (sign-off, electrical and clocks)
   :header-rows: 1
   :widths: 16 18 12 12 42

   * - Class
     - Worst (release 1.1)
     - Limit
     - Margin
     - Pin, corner
   * - max slew
     - 0.3527 ns (0.4425)
     - 0.5 ns
     - 0.147 ns
     - bank 2 u_sram/addr0[7], ss
   * - max capacitance
     - 23.14 fF (15.65)
     - 27.56 fF
     - 4.42 fF
     - bank 2 u_sram/dout1[7], ss
   * - max fanout
     - 1 (1)
     - 4
     - 3
     - bank 2 u_sram/dout1[22], every corner
   * - clock pin slew
     - 148.86 ps (116.0)
     - 150 ps
     - 1.14 ps
     - u_reg_port.settings_sent[246]/CLK, tt

The clock pin slew is the closest margin of the block. settings_sent[246] and
[250] hang on one leaf of the clk_reg tree behind u_reg_port.u_sent_gate
(clkbuf_leaf_7__00519_, a clkbuf_16 at x = 933 um), with the flops at y = 2,137
and 1,707 um and the leaf between them, so 0.13 pF of wire sets the slew. The
clock-tree report reads 0.141 ns at tt on the hand-off parasitics. The slew
limit is the SDC's 0.5 ns, which stands in for the macros' own 0.04 ns on their
address and mask pins (the configuration lists those pins, and the raw
max_slew.rpt still prints them as violations of 0.04 ns). The SDC sets no fanout
limit, so only the macros' Liberty limit of 4 on their outputs applies.


The worst paths
===============

The five worst clk_core setup paths at ss in func (sign-off, setup.rpt) lie
within 0.133 ns of each other. Four of them are SRAM reads and estimates.

.. list-table:: clk_core setup at ss_100C_1v60, func, sign-off
   :header-rows: 1
   :widths: 8 38 28 26

   * - Slack
     - Path
     - Bound by
     - First thing to try
   * - 2.301, 2.368, 2.373
     - coefficient macro 1 dout0[29], [18] and [14] to
       u_read_path.u_coef_table.vertical_register[61], [50] and [46]
     - the port 0 read, launched at the falling edge, and the wire from the
       macro to the vertical registers (eight repeaters, 1.83 ns)
     - place the vertical registers next to the macro's port 0 pins
   * - 2.427
     - u_line_filter.multiplicand_x[5] to
       u_line_filter.u_multiplier_x.row_middle[14]
     - four full adders (fa_1, 0.90 to 1.18 ns each at ss) of the middle row's
       adder tree in one cycle
     - fa_2 on that row, then a split of the row
   * - 2.434
     - coefficient macro 0 dout0[15] to vertical_register[15]
     - as the first row
     - as the first row

.. code-block:: text

    9.0608 v u_read_path.u_coef_table.g_ram[1].u_ram.u_sram/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
    9.4590 v u_read_path.u_coef_table.g_ram[1].u_ram.u_sram/dout0[29] (sky130_sram_1kbyte_1rw1r_32x256_8)
    9.5713 ^ rebuffer3708/Y (sky130_fd_sc_hd__inv_2)
    ...
   11.2905 v rebuffer3710/Y (sky130_fd_sc_hd__inv_6)
   11.7156 v _59136_/X (sky130_fd_sc_hd__a22o_1)
    2.3011   slack (MET)

The same read was 2.474 ns in release 1.1, hidden behind the horizontal
multiplier (1.942 ns, now 3.096 ns) and the settings inputs (1.951 ns, now
10.726 ns). The settings shadow is now a gated group without its load mux, and
the shift exceptions took its 3.05 ns of padding away. In shift the worst
clk_core setup path is the same read (20.104 ns).

The worst hold paths at ff are the same in both modes, apart from the removal
rows (sign-off, hold.rpt):

.. list-table:: Hold at ff_n40C_1v95, func and shift, sign-off
   :header-rows: 1
   :widths: 8 40 26 26

   * - Slack
     - Path
     - Bound by
     - First thing to try
   * - 0.092
     - ifm_valid to u_ifm_capture.pin_valid/D
     - input buffer and short wire to a port register, min input delay 0 from
       the mean arrival, hold repair stopping at its 0.1 ns margin on the
       router's parasitics
     - a larger HOLD_SLACK_MARGIN in the flow
   * - 0.120
     - u_ifm_capture.sample_x[21] to u_pix_intake.u_stamp.record[85]/D
     - a direct Q to D connection, and the record flops 0.10 ns later behind
       the record gate
     - a delay cell on the record's data input
   * - 0.144
     - scan_in[3] to u_read_path.u_resampler.g_lane[1].u_mac.product[122]/SCD
     - scan input port, as the first row
     - as the first row
   * - 0.155
     - u_reg_port.settings_sent[208] to u_reg_port.access_data[16]/SCD
     - a scan-chain hop with no logic, the capture flop 0.07 ns later on its
       clock
     - none needed
   * - 0.198
     - rst_reg_n to u_reset_reg.stage[1]/RESET_B (shift, removal)
     - reset pin timed as an input in shift with 0 min input delay, padded by
       two cells of the shift hold repair
     - none needed
   * - 0.208
     - u_reset_ifm.stage[1] to u_ifm_capture.u_fifo.read_view[1]/RESET_B (func,
       removal)
     - the ifm tree's two levels
     - a delay cell at the head of that branch


Delay and hold cells
====================

We counted every cell with a delay master (dlygate, dlymetal and clkdlybuf) and
every cell that the hold repair named, in the final netlist, and walked each one
through buffers and inverters to the pins it reaches. Release 1.2 has 124 such
cells, against 1,935 in release 1.1 by the same count.

.. list-table:: Delay and hold cells, release 1.2 (final netlist)
   :header-rows: 1
   :widths: 32 10 58

   * - Step that put them in
     - Cells
     - Pins
   * - hold repair at the clock-tree stage, func
     - 29
     - fifteen pix_data bits (all but [1]) at their capture flops' D (27),
       ifm_valid (1), one SCD (1)
   * - hold repair at global route, func (the repair's padding of narrow
       margins)
     - 9
     - pix_data[1], [9], [11], [13], pix_valid and pix_frame_start at D (6),
       three SCD (3)
   * - shift hold repair
     - 8
     - rst_pix_n, rst_ifm_n and rst_reg_n on their way to the synchronizers'
       clear (two each), pix_data[9] and pix_line_start at D (one each)
   * - input buffers sized to delay masters by the clock-tree stage's hold
       repair
     - 66
     - ifm_x and ifm_y (64), pix_data (2)
   * - repair buffers that took a delay master
     - 12
     - D pins of functional paths

Shift alone needed 8 cells, where the target is 0 and release 1.1 had 1,802.
The shift hold exceptions took every cross-clock path to a functional D pin out
of the repair, and what it still mended are checks that stay timed by design
(design review, row 28), the removal of three reset pins at their synchronizers
and two pixel inputs:

.. code-block:: text

   5_1_shift_hold.log
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.585 |  -1.887 | u_reset_reg.stage\[0\]$_DFF_PN0_/RESET_B
       final |       4 |       8 |            0 |    +0.0% |   0.106 |   0.000 | u_ifm_capture.pin_sample\[19\]$_DFF_P_/D
   [INFO RSZ-0132] Resized 4 instances.
   [INFO RSZ-0032] Inserted 8 hold buffers.

The cells are hold49724 to hold49731. Before the repair the worst of the six
endpoints, u_reset_reg.stage[0]/RESET_B, stood at -0.585 ns on the global-route
estimate. The first run with the exceptions already needed six cells, for the
clk_reg synchronizer's removal and five pix_data inputs (runs record "Shift
hold on functional inputs left untimed"), so the target of 0 is missed on checks
that stay timed. Meeting it would need a change of constraints or of the trees,
such as a min input delay on the reset pins in shift that the tester honours, or
a shorter clk_pix tree for the pixel inputs. Neither was tried.


Clock trees
===========

The project's clock-tree report (build/r12e/clock_trees.rpt, from
scripts/clock_tree_report.tcl) gives the same figures in func and shift at
every corner, because scan_mode only holds the clock gates open. The sign-off's
clock_arrival figures are also equal in both modes. Release 1.1's insertion and
skew are in parentheses.

.. code-block:: text

   corner        mode   clock      sinks insertion   skew  sink slew  tree slew  verdict
   ss_100C_1v60  func   clk_core    5674     3.035  0.248      0.278      0.466  ok
   ss_100C_1v60  func   clk_pix      647     2.097  0.159      0.148      0.331  ok
   ss_100C_1v60  func   clk_reg      642     1.720  0.173      0.239      0.348  ok

.. list-table:: Trees, func and shift (ns)
   :header-rows: 1
   :widths: 11 14 15 15 22 23

   * - Clock
     - Corner
     - Mean arrival, sign-off
     - Port registers off the mean, sign-off
     - Insertion, clock-tree report
     - Skew, clock-tree report
   * - clk_core
     - ss_100C_1v60
     - 2.770
     - 0.123
     - 3.035 (3.088)
     - 0.248 (0.241)
   * - clk_core
     - tt_025C_1v80
     - 1.572
     - 0.077
     - 1.658 (1.689)
     - 0.128 (0.136)
   * - clk_core
     - ff_n40C_1v95
     - 1.074
     - 0.039
     - 1.115 (1.131)
     - 0.083 (0.096)
   * - clk_pix
     - ss_100C_1v60
     - 1.810
     - 0.126
     - 2.097 (1.723)
     - 0.159 (0.094)
   * - clk_pix
     - tt_025C_1v80
     - 1.028
     - 0.092
     - 1.155 (0.943)
     - 0.092 (0.044)
   * - clk_pix
     - ff_n40C_1v95
     - 0.702
     - 0.053
     - 0.769 (0.636)
     - 0.050 (0.029)
   * - clk_ifm
     - ss_100C_1v60
     - 1.184
     - 0.027
     - 1.294 (0.712)
     - 0.031 (0.014)
   * - clk_ifm
     - tt_025C_1v80
     - 0.652
     - 0.026
     - 0.704 (0.411)
     - 0.026 (0.014)
   * - clk_ifm
     - ff_n40C_1v95
     - 0.437
     - 0.018
     - 0.467 (0.286)
     - 0.016 (0.011)
   * - clk_reg
     - ss_100C_1v60
     - 1.467
     - 0.073
     - 1.720 (0.956)
     - 0.173 (0.019)
   * - clk_reg
     - tt_025C_1v80
     - 0.813
     - 0.033
     - 0.931 (0.552)
     - 0.094 (0.020)
   * - clk_reg
     - ff_n40C_1v95
     - 0.550
     - 0.018
     - 0.619 (0.390)
     - 0.058 (0.017)
   * - clk_xfer
     - ss_100C_1v60
     - 1.273
     - 0.036
     - 1.379 (1.807)
     - 0.033 (0.074)
   * - clk_xfer
     - tt_025C_1v80
     - 0.729
     - 0.025
     - 0.765 (0.965)
     - 0.015 (0.025)
   * - clk_xfer
     - ff_n40C_1v95
     - 0.507
     - 0.025
     - 0.525 (0.646)
     - 0.017 (0.036)

Every tree meets its targets, with the largest skew 0.248 ns against 0.6 ns and
the largest insertion outside clk_core 2.097 ns (clk_pix) against 3.0 ns. The
gates lengthened the pix, ifm and reg trees by 0.37 to 0.76 ns, because each adds
its own delay and a tree of its own below it. clk_xfer has no gate and came out
0.43 ns shorter. The sign-off's clock_skew_ns (0.204 ns) is the spread of
clk_core's flop arrivals at ss, and its clock_slew_ps (148.86 ps at tt) is the
clock pin slew above.

Why 3.035 and 2.770 differ
--------------------------

The clock-tree report takes, for each clock, every register clock pin that
all_registers gives, which for clk_core is 5,658 flops and the 16 SRAM clock
pins. It reads the late arrival of the active edge, with the 5% late derate of
the SDC, on the hand-off parasitics, and calls the latest one the insertion.
The sign-off's clock arrival is the mean without derate over the flops, without
the SRAM clock pins, and the script reproduces it on the sign-off's parasitics
for every clock and at ss and ff (2.769 ns for clk_core at ss).

.. list-table:: clk_core at ss_100C_1v60, from the sign-off's figure to the report's (script)
   :header-rows: 1
   :widths: 18 44 14 12

   * - Parasitics
     - Measure
     - Arrival (ns)
     - Step (ns)
   * - sign-off's
     - mean over 5,658 flops, no derate (the sign-off's clock_arrival)
     - 2.770
     -
   * - hand-off
     - the same
     - 2.772
     - +0.002
   * - hand-off
     - latest flop, no derate
     - 2.891
     - +0.119
   * - hand-off
     - latest of flops and SRAM pins, no derate
     - 2.891
     - +0.000
   * - hand-off
     - the same, late derate 1.05 (the clock-tree report's insertion)
     - 3.035
     - +0.144

The latest sink is now a flop, u_pix_intake.u_stamp.record[141] behind the new
record gate, and the SRAM clock pins lie a little earlier (latest 3.027 ns
derated, bank 3 clk1 the earliest sink at 2.787 ns). On the sign-off's
parasitics the report's measure reads 3.037 ns.

The chip must balance to the mean, 2.770 ns at ss. The port budgets in both SDC
files count from the register at the mean arrival, and the port registers lie
within 0.123 ns of it. The report's 3.035 ns is the figure to hold against the
specification's 3.5 ns insertion, because it covers every sink with its derate.
Its margin is 0.465 ns, 0.053 ns more than release 1.1's, so the new gates on
the free clock cost no insertion. The margin is larger than the 0.25 ns that the
sign-off's figure moved between netlists before release 1.0 (2.95 ns at the
second sign-off, 2.70 ns at the third), by 0.215 ns.


The script
==========

scripts/timing_record.tcl writes timing_record_CORNER_MODE.txt and a .paths
file with the full reports into the folder that LPC_OUT names, from LPC_ODB,
LPC_LIBS, LPC_SPEF, LPC_SDC, LPC_CORNER and LPC_MODE. It ran at all three
corners in both modes on the final layout, once more in func at ss and ff on the
sign-off's parasitics, and at all corners and modes on release 1.1's layout. It
stops with an error, and writes no report, when a variable is missing, when one
of the five clocks is not defined or reaches no register, when a driver with
loads has no parasitics, when no clock gate is found or a gate's enable carries
no setup or no hold check, when a synchronizer or a port group is not found, or
when a section comes out short.

We saw the new gate section fail once. With the functional constraints and one
more line, set_false_path -to the settings gate's GATE pin, it exited 1 with
``u_reg_port.u_core.u_settings_gate.u_cell/GATE carries no setup or no hold
check``.


Not checked
===========

* SRAM paths (the five worst clk_core setup paths but one, and the worst shift
  setup paths) rest on the typical-only Liberty and are estimates.
* The script's figures rest on the hand-off parasitics. It was run on the
  sign-off's parasitics in func only, and not at tt.
* The clock pin slew at tt has 1.14 ps of margin. We did not check whether the
  sent gate's leaf would stay under 150 ps after any further change near the
  register port.
* The eight shift hold cells were not removed, and neither remedy named above
  was tried. Nor was the xfer removal that fell by 0.004 ns followed further.
* Crosstalk is not analysed, as the flow turns the router's noise repairs off
  and the sign-off does not time it.
