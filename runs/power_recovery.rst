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
