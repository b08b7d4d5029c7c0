=====================================
Release 1.2: power and area recovery
=====================================

Release 1.1 takes 127.0 mW on the workload as the sign-off counts it, and its
standard cells take 0.602 mm2. Release 1.2 removes what the function does not
need. Every change is chosen from the breakdown below, and its after figures are
set beside it.

Release 1.1 breakdown
=====================

The run is the sign-off's power check on the release 1.1 layout (commit 53afcb7,
build/lpc/eco1), with the workload run of the top-level testbench as activity,
mode func and corner tt_025C_1v80:

.. code-block:: text

   signoff run signoff/lpc_eco1.toml --only power --out OUT
   PASS  power        7 of 7 items passed, 206 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=127.04

The power check needs none of the other checks, and make signoff leaves the
same files in its own sign-off folder. Its report gives macro_power_mw 81.846,
clock_power_mw 11.771, sequential_power_mw 20.245 and combinational_power_mw
13.175. The standard cells therefore take 127.04 - 81.85 = 45.19 mW. The macros'
81.85 mW is 33.85 mW of Liberty power and the 6.0 mW that the sign-off adds for
each of the eight macros.

Two scripts split these figures. scripts/power_split.tcl is a plain session of
the router on the layout (LPC_ODB, LPC_LIBS at tt_025C_1v80, and the sign-off's
parasitics and activity in LPC_SPEF and LPC_ACTIVITY). It writes every
register's clock pin power to the folder LPC_OUT. scripts/power_breakdown.py
reads the sign-off folder, the layout's netlist and that folder, and prints the
tables below:

.. code-block:: text

   python3 scripts/power_breakdown.py OUT build/lpc/eco1/lpc.v LPC_OUT

By class
--------

A cell is a clock tree buffer when it lies on a clock's path from its pin to the
register clock pins. The tree is traced through the netlist from each clock pin,
and a clock gate starts a tree of its own. A reset or scan-enable tree buffer
lies between a register's reset or scan-enable pin and the first cell before it
that is not a buffer. Delay and hold cells are the flow's hold cells and every
dlygate or clkdlybuf cell elsewhere. The remaining buffers carry the repair's
names (rebuffer, load_slew, max_length, antbuf, antload, max_cap), and the port
buffers are named input or output.

.. list-table:: Standard cells by class, release 1.1, workload
   :header-rows: 1
   :widths: 40 12 14 14 10

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - clock tree buffers, clk_core free
     - 91
     - 1,390
     - 2.139
     - 4.7%
   * - clock tree buffers, clk_core under the root gate
     - 462
     - 4,727
     - 6.972
     - 15.4%
   * - clock tree buffers, clk_core under the filter's gate
     - 133
     - 1,743
     - 0.016
     - 0.0%
   * - clock tree buffers, clk_pix
     - 67
     - 1,176
     - 1.317
     - 2.9%
   * - clock tree buffers, clk_ifm
     - 19
     - 432
     - 0.136
     - 0.3%
   * - clock tree buffers, clk_reg
     - 45
     - 1,174
     - 0.415
     - 0.9%
   * - clock tree buffers, clk_xfer
     - 22
     - 469
     - 0.765
     - 1.7%
   * - clock gates
     - 2
     - 45
     - 0.011
     - 0.0%
   * - register clock pins
     - 7,568 registers
     -
     - 19.002
     - 42.0%
   * - registers, other power
     -
     - 209,802
     - 1.243
     - 2.8%
   * - combinational logic
     - 34,153
     - 253,658
     - 2.335
     - 5.2%
   * - delay and hold cells
     - 1,935
     - 17,806
     - 0.090
     - 0.2%
   * - reset tree buffers
     - 264
     - 1,724
     - 0.000
     - 0.0%
   * - scan-enable tree buffers
     - 1,045
     - 7,171
     - 0.000
     - 0.0%
   * - repair buffers, other
     - 16,990
     - 100,149
     - 10.722
     - 23.7%
   * - port buffers
     - 85
     - 405
     - 0.029
     - 0.1%
   * - standard cells
     - 62,881
     - 601,871
     - 45.191
     - 100%
   * - taps, fill and antenna diodes (area only)
     - 471,576
     - 3,247,239
     -
     -

With the 101 antenna diodes (253 um2) the cells take 602,124 um2, which is the
sign-off's cell_area_um2 of release 1.1. The sign-off's own three groups agree
with these classes. Its clock power is the trees and the gates, its sequential
power is the registers, and its combinational power (13.175 mW) is the logic
and every buffer and delay cell outside the clock trees.

The clock costs most. The trees and the register clock pins together take
30.8 mW, 68% of the standard-cell power, while every register's other power and
all the logic take 3.6 mW. Of the 7,568 registers only the 1,196 behind the
filter's own gate stop between uses, and their clock pins take 0.03 mW. The
3,573 registers under the root gate spend 11.9 mW at their clock pins and 7.0 mW
in their tree, although the read path is busy for only about a third of the
workload (the horizontal coefficient port is selected in 35% of the cycles).

.. list-table:: Clock trees and register clock pins by domain
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Domain
     - Tree cells
     - Tree (mW)
     - Registers
     - Clock pins (mW)
     - Together (mW)
   * - clk_core free
     - 91
     - 2.139
     - 889
     - 3.220
     - 5.359
   * - clk_core under the root gate (and the 16 SRAM clock pins)
     - 462
     - 6.972
     - 3,573
     - 11.935
     - 18.906
   * - clk_core under the filter's gate
     - 133
     - 0.016
     - 1,196
     - 0.027
     - 0.043
   * - clk_pix
     - 67
     - 1.317
     - 647
     - 1.737
     - 3.054
   * - clk_ifm
     - 19
     - 0.136
     - 347
     - 0.279
     - 0.415
   * - clk_reg
     - 45
     - 0.415
     - 642
     - 0.701
     - 1.116
   * - clk_xfer
     - 22
     - 0.765
     - 274
     - 1.103
     - 1.867

The repair buffers are the second cost, and 7.5 mW of their 10.7 mW sits in the
pass-through. Its 136 bits change on every other clk_xfer edge in the workload
and cross the full height in 1 mm segments, so this power belongs to the
function and recovery can only resize it. The repair buffers also hold a sixth
of the cell area (100,149 um2), which is where most of the area target's
32,000 um2 must come from. The 1,935 delay and hold cells take 17,806 um2 and
hardly any power, because they sit on paths that the workload seldom switches.

The reset and scan-enable trees are still at rest in the workload and cost area
only (8,895 um2). The core reset reaches its deepest pin, a filter register,
through 23 buffers and inverters after the scan-mode mux behind its synchronizer.
The pixel and register resets take 11 levels, the pass-through's 10 and the
interferometer's 4.

Register clock pins were measured, not estimated. scripts/power_split.tcl loads
the layout with the sign-off's parasitics and activity and first recomputes
every standard cell. It gives 79.0369 mW against the sign-off's 79.0368 mW for
the same cells and macros, and no cell differs by more than 5 nW. It then
stops every register pin except CLK (activity 0, duty kept), so each register's
remaining internal power is what its clock pin spends. Those 19.002 mW agree
with the Liberty CLK tables of each cell, taken at each pin's own slew and
clock rate, to within 0.0001%. The method's error is therefore that of the
Liberty tables themselves, which are typical and count no glitches.

By unit
-------

A cell's unit is the first name of its instance (the second below u_read_path).
Cells whose names give no unit, which are most logic, repair and hold cells,
take the unit that most of their loads belong to, through the logic after them.
Cells that drive only ports take the unit of their drivers. Clock, reset and
scan-enable tree buffers are rows of their own.

.. list-table:: Standard cells by unit, release 1.1, workload
   :header-rows: 1
   :widths: 24 9 11 10 11 12 11 10 8

   * - Unit
     - Cells
     - Area (um2)
     - Registers
     - Clock pins (mW)
     - Other registers and logic (mW)
     - Delay, repair and port buffers (mW)
     - Total (mW)
     - Share
   * - clock trees
     - 839
     - 11,111
     -
     -
     -
     -
     - 11.760
     - 26.0%
   * - u_xfer_pipe
     - 2,061
     - 20,032
     - 272
     - 1.093
     - 0.680
     - 7.537
     - 9.310
     - 20.6%
   * - u_resampler
     - 20,982
     - 174,962
     - 1,313
     - 4.315
     - 2.207
     - 1.352
     - 7.874
     - 17.4%
   * - u_pix_intake
     - 6,787
     - 78,632
     - 1,681
     - 5.248
     - 0.185
     - 0.391
     - 5.824
     - 12.9%
   * - u_out_stage
     - 2,695
     - 31,516
     - 637
     - 2.165
     - 0.106
     - 0.129
     - 2.401
     - 5.3%
   * - u_predictor
     - 4,795
     - 42,990
     - 608
     - 2.025
     - 0.122
     - 0.023
     - 2.171
     - 4.8%
   * - u_reg_port
     - 4,784
     - 58,749
     - 984
     - 2.015
     - 0.009
     - 0.022
     - 2.047
     - 4.5%
   * - u_bank_ring
     - 2,094
     - 19,352
     - 226
     - 0.746
     - 0.089
     - 0.970
     - 1.805
     - 4.0%
   * - u_ifm_capture
     - 1,883
     - 23,548
     - 462
     - 0.721
     - 0.075
     - 0.157
     - 0.954
     - 2.1%
   * - u_coef_table
     - 986
     - 10,002
     - 130
     - 0.428
     - 0.082
     - 0.233
     - 0.743
     - 1.6%
   * - u_timebase
     - 120
     - 1,524
     - 33
     - 0.128
     - 0.014
     - 0.001
     - 0.144
     - 0.3%
   * - u_line_filter (gate included)
     - 13,391
     - 118,957
     - 1,204
     - 0.057
     - 0.009
     - 0.005
     - 0.073
     - 0.2%
   * - u_reset_core, _pix, _ifm, _reg, _xfer
     - 68
     - 737
     - 10
     - 0.028
     - 0.000
     - 0.019
     - 0.046
     - 0.1%
   * - u_core_stop (root gate included)
     - 41
     - 488
     - 8
     - 0.031
     - 0.009
     - 0.000
     - 0.040
     - 0.1%
   * - reset and scan-enable trees
     - 1,355
     - 9,273
     -
     -
     -
     -
     - 0.000
     - 0.0%

The filter shows what a gate does. It is the second largest unit by area and
costs 0.07 mW, while the pixel intake, with 40% more registers and two thirds
of its area, costs 5.8 mW, nearly all of it at clock pins.

Registers that rarely change
----------------------------

A register counts as quiet when its Q pin changes on fewer than 1% of the cycles
of its own clock pin in the workload. 4,467 of the 7,568 registers are quiet,
and 4,042 of them have a load enable (the flops that synthesis named $_DFFE_),
so a gate can take the place of their load mux.

.. list-table:: Quiet registers by unit
   :header-rows: 1
   :widths: 22 13 13 17 17 18

   * - Unit
     - Registers
     - Quiet
     - Quiet with load enable
     - Power of the quiet ones (mW)
     - Of it with load enable (mW)
   * - u_pix_intake
     - 1,681
     - 1,267
     - 1,203
     - 4.068
     - 3.836
   * - u_resampler
     - 1,313
     - 666
     - 578
     - 2.202
     - 1.911
   * - u_reg_port
     - 984
     - 948
     - 882
     - 1.958
     - 1.848
   * - u_predictor
     - 608
     - 528
     - 431
     - 1.757
     - 1.430
   * - u_out_stage
     - 637
     - 350
     - 350
     - 1.205
     - 1.205
   * - u_ifm_capture
     - 462
     - 233
     - 192
     - 0.392
     - 0.345
   * - u_coef_table
     - 130
     - 92
     - 90
     - 0.308
     - 0.300
   * - u_bank_ring
     - 226
     - 59
     - 32
     - 0.194
     - 0.105
   * - u_timebase
     - 33
     - 26
     - 16
     - 0.101
     - 0.062
   * - u_line_filter
     - 1,204
     - 280
     - 268
     - 0.037
     - 0.033
   * - u_core_stop and the reset synchronizers
     - 18
     - 18
     - 0
     - 0.059
     - 0.000
   * - u_xfer_pipe
     - 272
     - 0
     - 0
     - 0.000
     - 0.000
   * - all
     - 7,568
     - 4,467
     - 4,042
     - 12.280
     - 11.075

Of the quiet registers' 12.28 mW, 12.26 mW is spent at their clock pins. The
groups below are the candidates for clock gates, named by unit and signal
prefix, with the clock that each must keep.

.. list-table:: Quiet register groups, largest first
   :header-rows: 1
   :widths: 42 24 9 9 16

   * - Group
     - Clock
     - Flops
     - Quiet
     - Power of the quiet ones (mW)
   * - u_read_path.u_resampler.u_buffer.column
     - clk_core under the root gate
     - 512
     - 512
     - 1.693
   * - u_pix_intake.u_writer.bank_result
     - clk_core under the root gate
     - 402
     - 402
     - 1.318
   * - u_reg_port.u_core.settings
     - clk_core free
     - 248
     - 248
     - 0.963
   * - u_read_path.u_out_stage.entry
     - clk_core under the root gate
     - 512
     - 256
     - 0.840
   * - u_pix_intake.u_fifo.storage
     - clk_pix
     - 544
     - 288
     - 0.755
   * - u_pix_intake.u_stamp.table_result
     - clk_core free
     - 162
     - 162
     - 0.531
   * - u_pix_intake.u_stamp.record
     - clk_core free
     - 144
     - 144
     - 0.472
   * - u_reg_port.control
     - clk_reg
     - 264
     - 264
     - 0.311
   * - u_read_path.u_predictor.u_line_select (product, x0) and pitch
     - clk_core under the root gate
     - 92
     - 92
     - 0.303
   * - u_pix_intake.u_writer.bank_index
     - clk_core under the root gate
     - 72
     - 72
     - 0.280
   * - u_read_path.u_out_stage.lines_flagged and lines_done
     - clk_core under the root gate
     - 64
     - 64
     - 0.250
   * - u_reg_port.settings_sent
     - clk_reg
     - 248
     - 248
     - 0.246
   * - u_reg_port.u_core.coef_data and answer_data
     - clk_core free
     - 64
     - 64
     - 0.230
   * - u_read_path.u_resampler.vertical_set
     - clk_core under the root gate
     - 64
     - 64
     - 0.210
   * - u_read_path.u_coef_table.vertical_register
     - clk_core under the root gate
     - 64
     - 64
     - 0.210
   * - u_ifm_capture.u_fifo.storage
     - clk_ifm
     - 256
     - 128
     - 0.102

Every group above has a load enable on all its quiet flops. The first eight
rows hold 2,276 quiet flops and 6.9 mW, more than the 5.2 mW by which the
standard cells must fall to meet the release 1.2 target of 40 mW. The saving will be smaller, because a gate opens
whenever its enable is high and Q activity gives only a lower bound on that. The
first gated tree run measures it. The column buffer and the output FIFO entries
load one entry at a time, so a gate per entry would be a leaf among 32 flops.
They need a gate per half or per whole buffer, with the entry's load mux kept
where the gate is shared.

Three quiet groups are not candidates. The upper bits of u_timebase.count change
seldom because it is a counter. u_read_path.u_resampler.pixel_tag (64 flops,
0.21 mW) has no load enable. The stop machine and the reset synchronizers (18
flops) must never be gated.

Macros
------

.. list-table:: Macro power by port, Liberty only (share of the time the port is selected)
   :header-rows: 1
   :widths: 44 17 17 12 10

   * - Macro
     - clk0 (mW)
     - clk1 (mW)
     - Output and leakage (mW)
     - Total (mW)
   * - u_read_path.u_bank_ring.g_bank[0].u_bank.u_sram
     - 2.278 (4%)
     - 2.278 (13%)
     - 0.023
     - 4.579
   * - g_bank[1]
     - 2.278 (4%)
     - 2.278 (12%)
     - 0.023
     - 4.579
   * - g_bank[2]
     - 2.278 (3%)
     - 2.278 (10%)
     - 0.022
     - 4.578
   * - g_bank[3]
     - 2.278 (3%)
     - 2.278 (12%)
     - 0.022
     - 4.578
   * - g_bank[4]
     - 2.278 (3%)
     - 2.278 (12%)
     - 0.022
     - 4.578
   * - g_bank[5]
     - 2.278 (0%)
     - 2.278 (0%)
     - 0.018
     - 4.574
   * - u_read_path.u_coef_table.g_ram[0].u_ram.u_sram
     - 1.582 (1%)
     - 1.582 (35%)
     - 0.028
     - 3.192
   * - g_ram[1]
     - 1.582 (1%)
     - 1.582 (35%)
     - 0.023
     - 3.187
   * - Liberty, eight macros
     -
     -
     -
     - 33.846
   * - added by the sign-off (power.macro_mw, 6.0 mW a macro)
     -
     -
     -
     - 48.000
   * - macros as the sign-off counts them
     -
     -
     -
     - 81.846

The sign-off's power table gives each macro's Liberty power whole. The split by
port comes from the Liberty energies and the activity at each clock pin, and
adds up to each macro's internal power. All 16 clock pins run under the root
gate at the full clk_core rate whenever the core runs.

The macros' typical Liberty charges a deselected port with a running clock
exactly what it charges a selected one. Each clock pin has one internal_power
group per state of its port, and all carry the same energy. On clk1 of the
512 x 32 macro, the group with when "csb1" (deselected) has rise_power and
fall_power of 13.8084, the same as the group with when "!csb1". The four groups
of clk0 ("!csb0 & !web0", "csb0 & !web0", "!csb0 & web0", "csb0 & web0") all
give 13.8084 too, and the 256 x 32 macro gives 9.589466 in each group. A port
therefore costs 2 x 13.8 pJ a cycle, 2.28 mW at 82.5 MHz, whether it is used or
not. In the workload the ports are deselected for most of the time, so 30.8 mW
of the 33.8 mW is spent by idle ports. Bank 5 is never selected and still
counts 4.57 mW. Only a stopped clock saves this, and the sign-off's 6 mW a
macro stays whatever the clock does.

Failed and not checked
----------------------

scripts/power_breakdown.py must stop on input it cannot read. It failed as
intended on four bad inputs:

.. code-block:: text

   power_breakdown: missing file .../nofile/power/instances.tsv
   power_breakdown: .../nocolumn/power/instances.tsv has no column switching_w
   power_breakdown: u_xfer_pipe.spare_cell (sky130_fd_sc_hd__nand2_1) is in the power table but not in the netlist
   power_breakdown: register u_core_stop.gate_enable$_DFF_PP1_ has no traced clock

The last came from a copy of the netlist in which one register's clock pin was
moved to an undriven net. Each exited with 1.

The workload covers 12 lines in 424 us, and the read path is idle for about
two thirds of it, so the shares of the read path's registers and of the SRAM
ports are those of this workload and not of continuous scanning. Glitch power is
not counted. The SRAM figures rest on their typical-only Liberty and are
estimates. The unit of a cell without a unit name is a majority vote over its
loads, so logic shared by two units falls wholly to one of them.


Release 1.2
===========

The same breakdown ran on the release 1.2 layout, built from commit 1ddff35 in
build/r12e, with that layout's full sign-off run as its source (build/r12e/signoff,
the same workload, mode func and corner tt_025C_1v80). The Makefile now runs
both scripts on a sign-off folder:

.. code-block:: text

   make power-breakdown BUILD=build/r12e THREADS=4

From the sign-off run:

.. code-block:: text

   PASS  power        7 of 7 items passed, 421 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 550 s
   FAIL  record       10 of 16 items passed, 0 s
           fail cell_area_um2: 5.7625e+05, recorded as 6.0212e+05 (within 1.2e+04)
           fail power_mw: 121.32, recorded as 127.04 (within 2.54)
           fail setup_slack_ns: 2.3011, recorded as 1.9417 (within 0.242)
   SIGNOFF FAIL lpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its report gives power_mw 121.320, macro_power_mw 81.853, clock_power_mw 9.992,
sequential_power_mw 16.539 and combinational_power_mw 12.936. The standard cells
therefore take 121.32 - 81.85 = 39.47 mW, and the breakdown's cells add up to
the same figure. The record check fails only because runs/signoff.csv still
holds the figures of release 1.1, and six of them have moved past their
tolerance. Every other check passed.

Targets
-------

.. list-table:: Release 1.2 targets, workload, sign-off
   :header-rows: 1
   :widths: 30 15 20 20 15

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
     - Result
   * - standard-cell power (power_mw minus macro_power_mw)
     - 45.191 mW
     - 39.467 mW
     - at most 40 mW
     - met
   * - total power as the sign-off counts it
     - 127.037 mW
     - 121.320 mW, lower by 5.717 mW
     - lower by at least the standard-cell saving of 5.723 mW
     - missed by 0.006 mW
   * - standard-cell area without taps and fill (cell_area_um2)
     - 602,124 um2
     - 576,245 um2
     - at most 570,000 um2
     - missed by 6,245 um2
   * - delay cells put in for shift alone (5_1_shift_hold.log)
     - 1,802
     - 8, none on a path from another clock's registers
     - 0
     - missed as the log counts them
   * - levels of the core reset tree (timing record)
     - 23 (24 with the bypass mux)
     - 7 (shortest branch 5)
     - at most 8
     - met
   * - clk_core setup slack at ss, func
     - +1.942 ns
     - +2.301 ns
     - at least +1.6 ns
     - met

The total misses because the macros' Liberty power rose from 33.846 to
33.853 mW while the standard cells fell. The rise is switching power on the
nets that the macros drive, which are buffered differently in this layout
(bank 0 went from 0.005 to 0.007 mW). The macros are otherwise the same, so the
total fell by 0.006 mW less than the standard cells.

By class
--------

The classes are those of release 1.1. The trees behind the ten new gates are
listed by the clock that feeds their gate.

.. list-table:: Standard cells by class, release 1.1 and 1.2, workload
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class
     - Cells, 1.1
     - Cells, 1.2
     - Area, 1.1 (um2)
     - Area, 1.2 (um2)
     - Power, 1.1 (mW)
     - Power, 1.2 (mW)
   * - clock tree buffers, clk_core free
     - 91
     - 56
     - 1,390
     - 752
     - 2.139
     - 1.130
   * - clock tree buffers, clk_core under the root gate
     - 462
     - 196
     - 4,727
     - 4,612
     - 6.972
     - 6.836
   * - clock tree buffers, clk_core under the filter's gate
     - 133
     - 97
     - 1,743
     - 1,355
     - 0.016
     - 0.015
   * - clock tree buffers, clk_core under the six new gates
     -
     - 72
     -
     - 1,189
     -
     - 0.002
   * - clock tree buffers, clk_pix
     - 67
     - 31
     - 1,176
     - 609
     - 1.317
     - 0.617
   * - clock tree buffers, clk_pix under the storage gate
     -
     - 22
     -
     - 602
     -
     - 0.291
   * - clock tree buffers, clk_ifm
     - 19
     - 8
     - 432
     - 183
     - 0.136
     - 0.052
   * - clock tree buffers, clk_ifm under the storage gate
     -
     - 15
     -
     - 362
     -
     - 0.070
   * - clock tree buffers, clk_reg
     - 45
     - 25
     - 1,174
     - 407
     - 0.415
     - 0.139
   * - clock tree buffers, clk_reg under the two new gates
     -
     - 37
     -
     - 901
     -
     - 0.009
   * - clock tree buffers, clk_xfer
     - 22
     - 25
     - 469
     - 483
     - 0.765
     - 0.790
   * - clock gates
     - 2
     - 12
     - 45
     - 258
     - 0.011
     - 0.041
   * - register clock pins (7,568 registers)
     -
     -
     -
     -
     - 19.002
     - 15.335
   * - registers, other power
     -
     -
     - 209,802
     - 209,490
     - 1.243
     - 1.204
   * - combinational logic
     - 34,153
     - 36,033
     - 253,658
     - 250,734
     - 2.335
     - 2.426
   * - delay and hold cells
     - 1,935
     - 124
     - 17,806
     - 1,172
     - 0.090
     - 0.037
   * - reset tree buffers
     - 264
     - 175
     - 1,724
     - 1,929
     - 0.000
     - 0.000
   * - scan-enable tree buffers
     - 1,045
     - 1,041
     - 7,171
     - 7,184
     - 0.000
     - 0.000
   * - repair buffers, other
     - 16,990
     - 16,203
     - 100,149
     - 93,309
     - 10.722
     - 10.435
   * - port buffers
     - 85
     - 79
     - 405
     - 399
     - 0.029
     - 0.038
   * - standard cells
     - 62,881
     - 61,819
     - 601,871
     - 575,932
     - 45.191
     - 39.467
   * - taps, fill and antenna diodes (area only)
     - 471,576
     - 475,503
     - 3,247,239
     - 3,273,178
     -
     -

With its 125 antenna diodes (313 um2) release 1.2 takes 576,245 um2, the
sign-off's cell_area_um2. The clock-only run again matches the Liberty CLK
tables (15.335 mW both ways).

Of the 5.72 mW saved, 5.47 mW comes from the clock trees and the register clock
pins together (30.76 to 25.29 mW). The repair buffers give 0.29 mW and the delay
cells 0.05 mW, while the logic takes 0.09 mW more and the ten new gates 0.03 mW.
The area fell by 25,939 um2, and 16,634 um2 of that is the delay cells.

.. list-table:: Clock trees and register clock pins by domain, release 1.1 and 1.2
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Domain
     - Registers, 1.1
     - Registers, 1.2
     - Tree and clock pins, 1.1 (mW)
     - Tree and clock pins, 1.2 (mW)
   * - clk_core free
     - 889
     - 260
     - 5.359
     - 2.113
   * - clk_core under the six new gates
     -
     - 629
     -
     - 0.008
   * - clk_core under the root gate (and the 16 SRAM clock pins)
     - 3,573
     - 3,573
     - 18.906
     - 18.767
   * - clk_core under the filter's gate
     - 1,196
     - 1,196
     - 0.043
     - 0.041
   * - clk_pix, storage gate included
     - 647
     - 647
     - 3.054
     - 1.846
   * - clk_ifm, storage gate included
     - 347
     - 347
     - 0.415
     - 0.328
   * - clk_reg, both gates included
     - 642
     - 642
     - 1.116
     - 0.291
   * - clk_xfer
     - 274
     - 274
     - 1.867
     - 1.893
   * - all
     - 7,568
     - 7,568
     - 30.760
     - 25.287

By unit
-------

.. list-table:: Standard cells by unit, release 1.1 and 1.2, workload
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Area, 1.1 (um2)
     - Area, 1.2 (um2)
     - Clock pins, 1.1 (mW)
     - Clock pins, 1.2 (mW)
     - Total, 1.1 (mW)
     - Total, 1.2 (mW)
   * - clock trees
     - 11,111
     - 11,456
     -
     -
     - 11.760
     - 9.952
   * - u_xfer_pipe
     - 20,032
     - 19,633
     - 1.093
     - 1.093
     - 9.310
     - 9.153
   * - u_resampler
     - 174,962
     - 177,648
     - 4.315
     - 4.313
     - 7.874
     - 7.886
   * - u_pix_intake
     - 78,632
     - 75,081
     - 5.248
     - 3.446
     - 5.824
     - 4.006
   * - u_out_stage
     - 31,516
     - 31,039
     - 2.165
     - 2.165
     - 2.401
     - 2.395
   * - u_predictor
     - 42,990
     - 42,188
     - 2.025
     - 2.025
     - 2.171
     - 2.172
   * - u_bank_ring
     - 19,352
     - 18,434
     - 0.746
     - 0.746
     - 1.805
     - 1.757
   * - u_ifm_capture
     - 23,548
     - 19,663
     - 0.721
     - 0.648
     - 0.954
     - 0.837
   * - u_coef_table
     - 10,002
     - 9,716
     - 0.428
     - 0.427
     - 0.743
     - 0.733
   * - u_reg_port
     - 58,749
     - 40,972
     - 2.015
     - 0.227
     - 2.047
     - 0.262
   * - u_timebase
     - 1,524
     - 1,544
     - 0.128
     - 0.128
     - 0.144
     - 0.142
   * - u_line_filter (gate included)
     - 118,957
     - 118,073
     - 0.057
     - 0.057
     - 0.073
     - 0.073
   * - u_reset_core, _pix, _ifm, _reg, _xfer
     - 737
     - 786
     - 0.028
     - 0.028
     - 0.046
     - 0.052
   * - u_core_stop (root gate included)
     - 488
     - 365
     - 0.031
     - 0.031
     - 0.040
     - 0.047
   * - reset and scan-enable trees
     - 9,273
     - 9,336
     -
     -
     - 0.000
     - 0.000

The register port and the pixel intake carry the saving, 1.79 and 1.82 mW. The
register port also lost 17,777 um2, and 11,661 um2 of it was the shift padding
on the settings paths. The read path is where it was, because nothing under the root
gate changed.

Registers that rarely change
----------------------------

A register behind a gate that stays closed through the workload has no clock
edge and no longer counts as quiet, so the count falls from 4,467 to 4,099.

.. list-table:: Quiet registers by unit, release 1.1 and 1.2
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Registers
     - Quiet, 1.1
     - Quiet, 1.2
     - Power of the quiet ones, 1.1 (mW)
     - Power of the quiet ones, 1.2 (mW)
   * - u_pix_intake
     - 1,681
     - 1,267
     - 1,051
     - 4.068
     - 2.641
   * - u_resampler
     - 1,313
     - 666
     - 666
     - 2.202
     - 2.201
   * - u_predictor
     - 608
     - 528
     - 528
     - 1.757
     - 1.756
   * - u_out_stage
     - 637
     - 350
     - 350
     - 1.205
     - 1.205
   * - u_ifm_capture
     - 462
     - 233
     - 173
     - 0.392
     - 0.324
   * - u_coef_table
     - 130
     - 92
     - 92
     - 0.308
     - 0.308
   * - u_bank_ring
     - 226
     - 59
     - 59
     - 0.194
     - 0.194
   * - u_reg_port
     - 984
     - 948
     - 856
     - 1.958
     - 0.174
   * - u_timebase
     - 33
     - 26
     - 26
     - 0.101
     - 0.101
   * - u_line_filter
     - 1,204
     - 280
     - 280
     - 0.037
     - 0.037
   * - u_core_stop and the reset synchronizers
     - 18
     - 18
     - 18
     - 0.059
     - 0.059
   * - u_xfer_pipe
     - 272
     - 0
     - 0
     - 0.000
     - 0.000
   * - all
     - 7,568
     - 4,467
     - 4,099
     - 12.280
     - 9.001

Of the 9.00 mW left, 7.70 mW is spent by 2,284 quiet registers under the root
gate. The largest groups are the ones that led the release 1.1 list: the column
buffer (512 flops, 1.69 mW), the bank results (402 flops, 1.32 mW), the output
FIFO entries (256 quiet of 512, 0.84 mW) and the bank index (72 flops,
0.28 mW). The pixel FIFO storage still shows 288 quiet flops at 0.33 mW behind
its gate, because one gate clocks the whole array whenever a word is written.

Macros
------

.. list-table:: Macro power, Liberty only, release 1.1 and 1.2
   :header-rows: 1
   :widths: 50 25 25

   * - Macro
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - u_read_path.u_bank_ring.g_bank[0].u_bank.u_sram
     - 4.579
     - 4.581
   * - g_bank[1]
     - 4.579
     - 4.579
   * - g_bank[2]
     - 4.578
     - 4.579
   * - g_bank[3]
     - 4.578
     - 4.579
   * - g_bank[4]
     - 4.578
     - 4.580
   * - g_bank[5]
     - 4.574
     - 4.574
   * - u_read_path.u_coef_table.g_ram[0].u_ram.u_sram
     - 3.192
     - 3.192
   * - g_ram[1]
     - 3.187
     - 3.188
   * - Liberty, eight macros
     - 33.846
     - 33.853
   * - macros as the sign-off counts them (6.0 mW a macro added)
     - 81.846
     - 81.853

The ports are selected for the same share of the time as before, and 30.79 mW
of the Liberty power is still spent by deselected ports with a running clock.

Causes and fixes
----------------

**Clock gates.** Ten gates were added, each on the clock that its flops used in
release 1.1 (the specification, section Clock gates). Six sit on the free
clk_core, for the settings shadow, the coefficient word, the answer word, the
line-start record and the two result table entries. They take 629 flops off the
free clock, which fell from 5.36 to 2.11 mW, while the gated groups and their
trees take 0.008 mW. Two gates on clk_reg (the register-write block and the
settings copy in flight) brought that domain from 1.12 to 0.29 mW. The two FIFO
storage gates took clk_pix from 3.05 to 1.85 mW and clk_ifm from 0.42 to
0.33 mW. The load muxes went with the gates, and synthesis gives 38,346 cells
against 39,710.

No gate sits under the root gate. The settings shadow and the line-start stamp
must keep working during a core stop, so they stay on the free clock, and the
sample FIFO storage is on clk_ifm (design review, Release 1.2 recovery, row 26).
The groups that are under the root gate were tried with gates per entry and per
array (column buffer, output FIFO, bank results, read registers). Each put
clk_core's insertion 0.3 to 0.4 ns later at the tree stage, past the room that
the 3.5 ns limit leaves (row 27), so they stay ungated. The root gate's domain
therefore still takes 18.77 mW, and it holds 7.70 of the 9.00 mW that quiet
registers spend.

**Shift hold exceptions.** The shift constraints no longer time hold from
another clock's registers to the functional D pins of scan flops, because D is
never captured while shifting. Ports, paths within one clock, scan inputs,
reset pins and non-scan flops stay timed (row 28). The shift hold repair went
from 1,802 delay cells to 8:

.. code-block:: text

   release 1.1, 5_1_shift_hold.log
   [INFO RSZ-0046] Found 451 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1802 hold buffers.

   release 1.2, 5_1_shift_hold.log
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.585 |  -1.887 | u_reset_reg.stage\[0\]$_DFF_PN0_/RESET_B
   [INFO RSZ-0132] Resized 4 instances.
   [INFO RSZ-0032] Inserted 8 hold buffers.

We traced the eight cells (hold49724 to hold49731) through the netlist. They sit
on the clears of the pix and ifm reset synchronizers, on rst_reg_n after its
pin, and on pix_data[9] and pix_line_start, all checks that stay timed in shift.
None is on a path from another clock's registers. scripts/check_hold_exceptions.tcl
passed on the final database:

.. code-block:: text

   hold exceptions: pass, 5 commands, 7568 excepted pins on 7568 scan flops, 7584 launch pins, 0 misses, 0 unparsed

The delay and hold cells fell from 17,806 to 1,172 um2. They cost almost no
power in either release, since the paths they sat on seldom switch in the
workload.

**Reset trees.** Each synchronized reset is now built as a buffer tree after the
clock trees and before timing repair, and its cells are kept out of later
repair. The clock tree stage logged

.. code-block:: text

   reset tree core: 179 cells removed, 120 built, 1128 pins direct, 7 levels behind _37810_
   reset tree reg: 48 cells removed, 31 built, 347 pins direct, 3 levels behind _35273_

The timing record counts 7 levels on the core tree, without the bypass mux, and
5 on its shortest branch. Release 1.1 had 23 and 2 by the same count.
Core recovery at ss in func went from 2.713 to 7.564 ns and core removal at ff
from 0.152 to 0.555 ns (timing record, hand-off parasitics). The reset tree
buffers cost 205 um2 more than the repair buffers they replace, and no power,
since no reset changes during the workload.

**Setup repaired to 1.9 ns.** The first full run of this netlist, before the
setup margin, read +1.314 ns on clk_core at ss against the +1.6 ns target, on
the coefficient register's path to the horizontal products. The flow now
repairs setup to 1.9 ns at the tree stage, whose estimate reads within 0.1 ns
of the sign-off. In this run that repair worked on 497 endpoints, resized
33,335 instances (21,570 up) and removed 6,821 buffers for 4,148 new ones:

.. code-block:: text

   4_1_cts.log
   [INFO RSZ-0094] Found 497 endpoints with setup violations.
       final |    6821 |   33335 |     4148 |      0 |   819 |    +0.1% |    2.308 |        0.0 |      0 | u_line_filter.u_multiplier_y.sum\[52\]$_DFF_P_/D

The sign-off now reads +2.301 ns, on the read data of coefficient macro 1 into
vertical_register[61]. The same scripts on the first run's layout give
559,110 um2 of cells and 39.397 mW, so the repair cost about 17,100 um2 and
0.07 mW. Most of the area is logic in u_resampler (165,623 to 177,648 um2) and
u_line_filter (111,882 to 118,073 um2). The first run met the area target and
missed setup, and this run does the reverse. No margin between 0 and 1.9 ns was
tried.

**Clock tree from size-2 cells.** In the first full run the tree builder put a
size-1 inverter on the long branch to the clk0 pin of bank 2 as delay. Once
extracted, that branch came 0.47 ns late, and make clock-trees read clk_core
at 3.465 ns insertion and 0.643 ns skew at ss, over the 0.6 ns limit. The
builder now takes clock buffers and inverters of size 2 and up, and the tree
reads 3.035 ns and 0.248 ns:

.. code-block:: text

   corner        mode   clock      sinks insertion   skew  sink slew  tree slew  verdict
   ss_100C_1v60  func   clk_core    5674     3.035  0.248      0.278      0.466  ok

The clock trees went from 839 to 584 cells and from 11.76 to 9.95 mW, and their
area rose from 11,111 to 11,456 um2. Most of the power came off with the gated
flops. The tree under the root gate went from 462 to 196 cells and took
6.84 mW against 6.97 mW.

Failed and not checked
----------------------

* The standard-cell area misses its target by 6,245 um2, and the total power
  misses its target by 0.006 mW (see Targets).
* Gates under the root gate, per entry and per array, put clk_core's insertion
  0.3 to 0.4 ns later at the tree stage and were dropped. The 18.8 mW of that
  domain is untouched.
* Sizing recovery was tried once, as repair with -recover_power after the
  timing repair. It cost 0.6 ns of worst setup slack at the tree stage and gave
  no area, so it is not used (design review, row 29). The repair buffers are
  therefore still 93,309 um2, where the release 1.1 breakdown expected most of
  the area saving.
* The SRAM clocks are not gated, although their Liberty charges a deselected
  port with a running clock as much as a selected one (30.79 mW). No tree run
  with such a gate was made. The 16 SRAM clock pins arrive at 2.787 to 3.027 ns
  at ss (hand-off parasitics, 5% late derate), so a gate of about 0.45 ns would
  leave 0.02 to 0.26 ns under 3.5 ns, less than the 0.25 ns that the latest
  sink has moved between netlists on all but the earliest pins. The latest
  clk_core sink is now the line-start record behind its gate on the free clock
  (3.035 ns), no longer an SRAM pin. The sign-off's 6 mW a macro would stay in
  any case.
* The eight shift hold cells were traced by hand through the netlist, and no
  script checks that the shift repair adds nothing on an excepted path.
* The first full run that these figures are compared with (build/r12t) is the
  same netlist built before commits ea78656 and 1ddff35, with setup repaired to
  0 ns and the builder's own cell list. Its breakdown was run by hand and is not
  kept.
* The sign-off ends in SIGNOFF FAIL on its record check until runs/signoff.csv
  takes the release 1.2 figures.
* As in release 1.1, glitch power is not counted, the SRAM figures rest on
  their typical-only Liberty and are estimates, and the shares of the read path
  are those of a workload in which it is idle for about two thirds of the time.
