=====================================================
ECO lpc100_eco1: the grade code in the ID register
=====================================================

Release 1.4 makes ``lpc100`` read ID 0x4C504302, so that software can tell it
from ``lpc`` (0x4C504301) and load the filter settings of its own grade
(specification, section Grade in the ID register). ``lpc100`` of release 1.3 is
signed off, so the change is an ECO on its routed database. The RTL, the
constraints and the flow of release 1.3 are unchanged, and make rebuilds that
database before the ECO stage starts.

The patch
=========

eco/grade_id.patch changes one line of the package, ID_VALUE from 32'h4c50_4301
to 32'h4c50_4302, in a copy that make writes to build/lpc100_eco1/rtl. The ECO's
design description, design_lpc100_eco1.json, lists that copy in place of
rtl/lpc_pkg.sv and passes LPC_GRADE_ID = 32'h4C504302 to the ID bench. Synthesis
of the copy with ``lpc100``'s constraints gave 41,097 cells (40,519 for release
1.3), and that netlist is the sign-off's synthesized netlist of the ECO.

The start
=========

A clean clone of commit 5da4320, built with an empty HOME and 8 threads
(``make handoff-lpc100``), gave a final DEF with sha256
91cc4c31455aad685db49ac808ca11e8e44e3e804218f2a2e2883a16b0100f70, the same as
the working tree's build/lpc100. That value is committed in
eco/lpc100_release_1_3.sha256, and the ECO stage compares it with the start DEF
before anything else. Given a copy with one diode moved, the stage stopped:

.. code-block:: text

   ECO: build/eco-dev/changed.def has sha256 151e6e4be6a8466e6eee1fbc8f9796e9cdf6464dc0006cea320eb11bd95bae10,
   not the released 91cc4c31455aad685db49ac808ca11e8e44e3e804218f2a2e2883a16b0100f70; stopping
   make[1]: *** [Makefile:281: build/lpc100_eco1/stamps/start.sha] Error 1

The cone
========

eco/cone_patch.py compares the data input of each of the 9,187 register pins of
the start netlist with the register of the same name in the new netlist, by
simulating both over register outputs, ports and macro outputs (8,192 random
patterns, scan_en and scan_mode at 0). Exactly two differ, the D inputs of
u_reg_port.reg_rdata bits 0 and 1, and the stage stops on any other set. The new
cone of each is rebuilt in the start netlist from the register back, and cut at
every net that a start net computes as well. Each such pair was proved equal by
z3 over the shared leaves; 37 cuts were used. Among equal start nets the cut
takes those of the old cone first, which stand behind its input and hold
buffers, and then the one nearest the old cone.

The buffers between the old cone and the D pins (antbuf42740 on bit 1 and
rebuffer28905 on bit 0) stay, and the new cone drives their input nets under the
old names. After the edits the script simulates the patched start netlist again
and requires every register input and output port to agree with the new
netlist. That self-check failed once during the work, when the sweep removed a
gate whose net a new cell read, and it was seen to fail on a variant that left
the new root undriven.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Change
     - Cells
     - Notes
   * - cone cells from the new netlist
     - 23
     - eco_id_1 to eco_id_23, sized for the wires they drive (25 and 100 um
       steps), 14 of them raised
   * - buffers next to far start drivers
     - 20
     - eco_id_24 to eco_id_43, where a start net had to reach a new cell more
       than 80 um from its driver
   * - old cone cells removed
     - 31
     - listed by name in the [frozen] table of signoff/lpc100_eco1.toml
   * - antenna diode from global route
     - 1
     - eco_id_ANTENNA_117
   * - filler cells
     - 58 out, 81 in
     - the new fillers are eco_id_fill_* and eco_id_FILLER_ANT_*

No start cell is moved or resized, and no register is added or removed, so the
scan chains and the clock trees keep their cells. The new cells sit in filler
sites or in the sites of the removed cells next to their neighbours, with every
start cell held, and the picture runs/lpc100_eco1_cone.png shows them
highlighted.

Wires
=====

eco/route.tcl destroys the wires of the 110 nets that the edits touch and routes
them again with the flow's layers and capacities, incremental global routing and
then detailed routing on met1 to met4. The router ends with 0 violations and 0
antenna violations. It also moved the wires of 45 neighbours, two clk_core leaf
nets and four reset tree nets among them, so the frozen check counts 155 nets
rerouted. met5 and via4 are unchanged.

The metal fill of release 1.3 stays. In a trial with the fill in place, no fill
shape came within 0.3 um of a rerouted wire, so the router keeps its spacing to
fill as to any other shape, and the sign-off's DRC found nothing.

Timing of the rebuilt cone
==========================

Worst slack at the two D pins before (release 1.3) and after the ECO, from the
extracted views of each layout with the functional constraints of ``lpc100``
(scripts/cone_timing.tcl, without the sign-off's 5% derate). The clk_core rows
are the crossing paths from answer_data, which the constraints bound at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 14 14 13 13

   * - Corner
     - Register
     - From
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ss_100C_1v60
     - reg_rdata[0]
     - clk_core
     - 7.297
     - 7.476
     - none
     - none
   * - ss_100C_1v60
     - reg_rdata[0]
     - clk_reg
     - 15.664
     - 16.119
     - 2.556
     - 2.147
   * - ss_100C_1v60
     - reg_rdata[1]
     - clk_core
     - 7.789
     - 7.871
     - none
     - none
   * - ss_100C_1v60
     - reg_rdata[1]
     - clk_reg
     - 16.375
     - 16.109
     - 2.057
     - 2.247
   * - ff_n40C_1v95
     - reg_rdata[0]
     - clk_core
     - 9.190
     - 9.243
     - none
     - none
   * - ff_n40C_1v95
     - reg_rdata[0]
     - clk_reg
     - 20.677
     - 20.815
     - 0.736
     - 0.606
   * - ff_n40C_1v95
     - reg_rdata[1]
     - clk_core
     - 9.350
     - 9.369
     - none
     - none
   * - ff_n40C_1v95
     - reg_rdata[1]
     - clk_reg
     - 20.891
     - 20.850
     - 0.578
     - 0.653

The crossings check passes on the ECO layout (8 of 8 items), with the same
entries as ``lpc100``.

Runs that failed
================

The first ECO layout missed the sign-off's slew limit on the 220 um net from the
new root of bit 1 into antbuf42740 (1.333 ns at ss against 0.5 ns), because
synthesis had sized the cone without wires. With drive strengths set by the
driven span, the second missed it by up to 0.073 ns on four start nets that now
had to reach new cells 80 to 140 um away, and the buffers next to far start
drivers followed. In both, every other check passed.

The ID bench (tb/id) with the package patched to 0x4C504303
(tests/cases/id_third_value.patch) and the grade's value 0x4C504302 failed on all
ten reads, while the locked testbench passed its registers run on the same RTL:

.. code-block:: text

   id read after power-up: read 4c504303, expected 4c504302
   id bench: FAIL (RTL of third_0303.json, LPC_GRADE_ID 32'h4C504302, exit 1, BENCH FAIL 10 errors)
   signoff run ... --only bench (test=registers, seed 13, 9.95 ns, third-value package)
   PASS  bench        8 of 8 items passed, 78 s

The proof of the routed ECO netlist against the unpatched RTL
(tools/equivalence.sh with design_lpc100.json) failed at exactly two points, the
data inputs of u_reg_port.reg_rdata bits 0 and 1, which are what the patch
changes, and nowhere else. Its counterexample is an ID read (reg_addr 0x00,
reg_req 1, reg_write 0), in which the unpatched RTL gives bits 1:0 = 0,1 and the
layout 1,0, and the first output that differs is reg_rdata[1]. The proof's own
report is kept with the tools' notes (Tools, section Log excerpts).

Sign-off
========

The sign-off of the final ECO layout ran with --record, which wrote the ECO's
rows into runs/signoff.csv (the record check of that run is therefore not
applicable). Every other check passed, with the lock compared:

.. code-block:: text

   signoff 1.6d: lpc100_eco1 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 350 s
   PASS  frozen       10 of 10 items passed, 355 s
   PASS  electrical   19 of 19 items passed, 374 s
   PASS  slack        48 of 48 items passed, 377 s
   PASS  clocks       34 of 34 items passed, 549 s
   PASS  lvs          11 of 11 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=5.7713e+05 wire_length_um=3.1684e+06 power_mw=133.18 period_ns=10
            setup_slack_ns=1.0745 hold_slack_ns=0.087499 ... cells_changed=74
   SIGNOFF PASS lpc100_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check gives cells_added 43, cells_removed 31, cells_resized 0,
cells_moved 0 and nets_rerouted 155, and its goals (cells_moved 0, 74 of the 100
changes allowed, 155 of the 200 nets) pass. Against ``lpc100``'s record of
release 1.3 the figures hold:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``lpc100`` (release 1.3)
     - ``lpc100_eco1``
     - Change
   * - setup slack at ss, func (ns)
     - +1.0745
     - +1.0745
     - 0
   * - hold slack, worst corner and mode (ns)
     - +0.0875
     - +0.0875
     - 0
   * - cell area (um2)
     - 576,978
     - 577,130
     - +152 (0.03%)
   * - wire length (um)
     - 3,165,390
     - 3,168,400
     - +0.10%
   * - workload power at tt (mW)
     - 133.18
     - 133.18
     - 0
   * - IR drop vccd1, vssd1
     - 0.870%, 0.929%
     - 0.870%, 0.929%
     - 0
   * - clk_core insertion and skew at ss (ns)
     - 3.162, 0.312
     - 3.165, 0.315
     - +0.003, +0.003
   * - clock-pin slew at tt (ps)
     - 123.3
     - 123.3
     - 0
   * - synthesized cells
     - 40,519
     - 41,097
     - the patched copy's own synthesis

The project's scripts passed on the ECO layout: the supply pins (39 of 39), the
feed points, the shift hold exceptions (7,568 pins, 0 misses), the footprint
against ``lpc`` (500 pins), the equivalence proof against the patched RTL, the
scan shift through all ten chains, the floorplan check on the base placement,
and the ID bench on the routed netlist (ten reads of 0x4C504302). The four-state
reset runs (0 of 728 signals unknown after any reset) and the grade bench (24 of
24 lines) are RTL runs of the patched copy.

Not checked
===========

* The router moved two clk_core leaf nets and four reset tree nets. The clock
  trees keep their cells, and the clock-tree report and the sign-off's clocks
  check judge the result, but no wire of a clock was held.
* Metal fill is not generated again. The fill of release 1.3 stays wherever the
  router left it in place.
* The cut rests on z3 proofs of each used pair, with a limit of 4,000 gates a
  cone and 60 s a proof; a pair that fails either is not used. The equivalence
  proof of the whole routed netlist judges the result.
* The ID bench runs in the simulator only, not in Verilator, and is not an extra
  bench of the sign-off.
