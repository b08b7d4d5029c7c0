====
Runs
====

Each row is one run that decided something. Setup figures are the functional
mode at ss_100C_1v60, hold the worst of both modes at any corner. Areas are the
standard cells without taps and fill. The records beside this table give the
reports and the changes that followed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 8 10 10 8 18

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - synthesis_cells.rst
     - synthesis
     - (estimate)
     -
     -
     -
     -
     - 0.400
   * - placement_first.rst
     - detailed placement
     - +0.848
     - 0
     - not judged
     -
     -
     - 0.563
   * - layout_first.rst, gap 40 um
     - global route
     -
     -
     -
     - 3,210
     -
     -
   * - layout_first.rst, gap 100 um
     - GDS
     - +0.626
     - 0
     - +0.080
     - 0
     - 0
     - 0.575
   * - signoff_first.rst
     - full sign-off
     - +0.836
     - 0
     - +0.086
     - 0
     - 0
     - 0.585
   * - signoff_second.rst
     - SIGNOFF PASS
     - +0.886
     - 0
     - +0.073
     - 0
     - 0
     - 0.575
   * - signoff_clean.rst (commit 33616a8)
     - SIGNOFF FAIL (mutants)
     - +0.886
     - 0
     - +0.073
     - 0
     - 0
     - 0.575
   * - signoff_third.rst (commit eafcef8)
     - SIGNOFF PASS
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - outline_frozen.rst
     - detailed placement, same DEF
     - +0.982
     - 0
     - not judged
     -
     -
     -
   * - timing_record.rst (layout of eafcef8)
     - every timing class read
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - release_first.rst (commit 869eb2f)
     - SIGNOFF PASS, then release FAIL (mutants)
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - release_1_0.rst (commit 8c6b42e)
     - SIGNOFF PASS, and at the release bars
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - stop_restart.rst (RTL of ec14780, testbench of 529e24e)
     - stop and reset runs, all pass
     -
     -
     -
     -
     -
     -
   * - ir_edge.rst (layout of eafcef8)
     - static drop, edge feed 1.133%
     -
     -
     -
     -
     -
     - 0.602
   * - eco1_supply_pins.rst (commit 7d6037d and later)
     - release 1.1 supply ECO, sign-off ir 0.865%
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - release_1_1.rst (commit 53afcb7)
     - SIGNOFF PASS on lpc and lpc_eco1, and at the release bars
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - power_recovery.rst, release 1.1 part (commit 53afcb7)
     - power and area breakdown, 45.19 mW of standard cells
     - +1.942
     - 0
     - +0.086
     - 0
     - 0
     - 0.602
   * - shift_hold_exceptions.rst (release 1.1 netlist)
     - shift hold cells 6 instead of 1,802
     - +1.932
     - 0
     - +0.086
     - 0
     - 0
     - 0.585
   * - supply_pins_flow.rst (release 1.1 netlist)
     - grid with full met5 straps, layout and decks pass
     -
     -
     -
     -
     - 0
     -
   * - reset_trees.rst (release 1.1 netlist)
     - core reset tree 6 levels
     - +1.535 (own script)
     - 0
     -
     -
     - 0
     - 0.604
   * - power_recovery.rst, release 1.2 part, and timing_record.rst (flow of
       commit 1ddff35)
     - every sign-off check passes but record; 39.47 mW of standard cells
     - +2.301
     - 0
     - +0.092
     - 0
     - 0
     - 0.576
   * - release_1_2.rst (commit af40220)
     - SIGNOFF PASS, and at the release bars
     - +2.301
     - 0
     - +0.092
     - 0
     - 0
     - 0.576
   * - speed_grade.rst, ``lpc100`` first placement (release 1.2 netlist)
     - detailed placement at 10 ns
     - -0.080
     - -0.247
     -
     -
     -
     - 0.564 (movable)
   * - speed_grade.rst, ``lpc100`` (commit d7292ae)
     - sign-off slack and electrical
     - +1.074
     - 0
     - +0.087
     -
     -
     - 0.577
   * - speed_grade.rst, ``lpc`` (commit d7292ae)
     - sign-off slack and electrical
     - +2.064
     - 0
     - +0.085
     -
     -
     - 0.570
   * - eco_grade_id.rst, ``lpc100_eco1`` first layout (working tree after 81b066a)
     - ECO, sign-off
     - +1.074
     - 0
     - +0.087
     -
     - 0
     - 0.577 (slew 1.333 ns at ss on one new net)
   * - eco_grade_id.rst, ``lpc100_eco1`` second layout (commit d3352be)
     - ECO, sign-off stopped after the electrical check
     - met
     - 0
     - met
     -
     -
     - 0.577 (slew 0.573 ns at ss on four start nets)
   * - eco_grade_id.rst, ``lpc100_eco1`` (commit 1e58a5e)
     - ECO, sign-off with --record
     - +1.074
     - 0
     - +0.087
     -
     - 0
     - 0.577
   * - release_1_4.rst, ``lpc`` (commit b549b76)
     - SIGNOFF PASS, and at the release bars
     - +2.064
     - 0
     - +0.085
     -
     - 0
     - 0.570
   * - release_1_4.rst, ``lpc100_eco1`` (commit b549b76)
     - SIGNOFF PASS, and at the release bars
     - +1.074
     - 0
     - +0.087
     -
     - 0
     - 0.577
   * - lpc5_first.rst, ``lpc5`` first synthesis (commit 0d9a623)
     - synthesis, 42,595 cells
     - (estimate)
     -
     -
     -
     -
     - 0.425
   * - lpc5_first.rst, ``lpc5`` first tree (working tree after 0d9a623)
     - hand-off views; clk_core insertion 4.212 ns at ss
     -
     -
     -
     - 132 tracks, free
     - 0
     -
   * - lpc5_signoff.rst, ``lpc5`` first sign-off (working tree after 0e1980c)
     - sign-off; 4 slew misses on the pix reset tree
     - +1.346
     - 0
     - +0.075
     -
     - 0
     - 0.617
   * - lpc5_signoff.rst, ``lpc5`` kept layout (commit f3f4d51)
     - SIGNOFF PASS with --record
     - +1.409
     - 0
     - +0.079
     - 143 tracks, free
     - 0
     - 0.626
   * - bench_5tap.rst, top-level testbench on ``lpc5``, ``lpc`` and the ECO
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - release_1_5.rst, ``lpc`` and ``lpc100`` (fresh clone of f3f4d51)
     - SIGNOFF PASS; ``lpc`` also at the release bars
     - +2.064, +1.074
     - 0
     - +0.085, +0.087
     -
     - 0
     - 0.570, 0.577
   * - release_1_5.rst, ``lpc100_eco1`` (fresh clone, f3f4d51 and 7361fe6)
     - floorplan check fault at f3f4d51; SIGNOFF PASS at 7361fe6 and at the release bars
     - +1.074
     - 0
     - +0.087
     -
     - 0
     - 0.577
   * - release_1_5.rst, ``lpc5`` (fresh clone of f3f4d51)
     - SIGNOFF PASS, and at the release bars
     - +1.409
     - 0
     - +0.079
     -
     - 0
     - 0.626
   * - lpc5_spares.rst, islands after global placement, six rules (working tree)
     - route and make clock-trees; clk_core insertion 3.473 to 4.121 ns
     - +1.189 (80 um rule, flow)
     -
     - +0.106
     - 140
     - 0
     -
   * - lpc5_spares.rst, islands behind the tree (commit d0e21cf)
     - route and make clock-trees; clk_core insertion 3.405 ns
     - +1.222 (flow)
     -
     - +0.091
     - 147
     - 0
     - 0.658
   * - lpc5_eco1.rst, ``lpc5`` base record run (17cc7a8)
     - SIGNOFF PASS, every script
     - +1.399
     - 0
     - +0.074
     -
     - 0
     - 0.658
   * - lpc5_eco1.rst, ``lpc5_eco1`` record run (17cc7a8)
     - SIGNOFF PASS, frozen 8 of 8, 9 nets rerouted, every script
     - +1.399
     - 0
     - +0.074
     -
     - 0
     - 0.658
   * - release_1_6.rst, ``lpc``, ``lpc100``, ``lpc100_eco1`` (fresh clone of 55fbc8e)
     - SIGNOFF PASS each, every script; ``lpc`` and ``lpc100_eco1`` at the release bars
     - as release 1.4
     - 0
     - as release 1.4
     -
     - 0
     - as release 1.4
   * - release_1_6.rst, ``lpc5``, ``lpc5_eco1`` (fresh clone of 55fbc8e)
     - SIGNOFF PASS each, every script; ``lpc5_eco1`` at the release bars
     - +1.399
     - 0
     - +0.074
     -
     - 0
     - 0.658
   * - release_1_7.rst, ``lpc`` trial of the repaired RTL, builder's tree defaults
     - make clock-trees failed: clk_core 3.603 ns over 3.5 ns
     - +2.06 (flow)
     - 0
     -
     -
     -
     -
   * - release_1_7.rst, the same with slew aim 0.15 ns and size 16 on long clock nets
     - make clock-trees: clk_core 3.300 ns (kept); with the root gate centred 3.333 ns
     - +1.93 (flow)
     - 0
     -
     -
     -
     -
   * - release_1_7.rst, ``lpc`` record run (layouts of 8b12b8d)
     - SIGNOFF PASS, every script, then the release bars
     - +1.900
     - 0
     - +0.085
     -
     - 0
     - 0.577
   * - release_1_7.rst, ``lpc100`` record run (layouts of 8b12b8d)
     - SIGNOFF PASS, every script, then the release bars
     - +0.874
     - 0
     - +0.091
     -
     - 0
     - 0.587
   * - release_1_7.rst, ``lpc5`` record run (layouts of 8b12b8d)
     - SIGNOFF PASS, every script, then the release bars
     - +1.456
     - 0
     - +0.057
     -
     - 0
     - 0.656
   * - release_1_8.rst, ``lpc`` first layout of the repaired RTL
     - crossings and slack passed; make clock-trees failed: clk_core 3.516 ns
     - +2.418
     - 0
     - +0.081
     -
     -
     -
   * - release_1_8.rst, ``lpc5`` first layout of the repaired RTL
     - crossings and slack passed; make clock-trees failed: clk_core 3.798 ns
     - +1.149
     - 0
     - +0.100
     -
     -
     -
   * - release_1_8.rst, ``lpc100`` first layout, record run
     - SIGNOFF FAIL: electrical, rst_pix_n meets logic with no buffer
     - +0.912
     - 0
     - +0.089
     -
     - 0
     - 0.570
   * - release_1_8.rst, ``lpc5`` tree trials (eleven settings)
     - make clock-trees: 3.446 ns with the root gate in its sinks' box, 0.12 ns, 250 um (kept)
     -
     -
     -
     -
     -
     -
   * - release_1_8.rst, ``lpc`` and ``lpc100`` figure checks after the tree and port changes
     - slack failed: hold at ff -0.020 and -0.009 ns from scan_in[2]
     -
     -
     - -0.020
     -
     -
     -
   * - release_1_8.rst, ``lpc`` record of the figure checks (layouts of bb9734e)
     - 8 checks passed (bench, size, placement, routing, power, slack, constrained, exceptions)
     - +2.293
     - 0
     - +0.087
     -
     -
     - 0.584
   * - release_1_8.rst, ``lpc100`` record of the figure checks (layouts of bb9734e)
     - 8 checks passed
     - +0.955
     - 0
     - +0.094
     -
     -
     - 0.571
   * - release_1_8.rst, ``lpc5`` record of the figure checks (layouts of bb9734e)
     - 8 checks passed
     - +1.195
     - 0
     - +0.101
     -
     -
     - 0.657
   * - release_1_8.rst, ``lpc5`` release run (layouts of bb9734e, unchanged at 4989f80)
     - SIGNOFF PASS at the release bars, every project script
     - +1.195
     - 0
     - +0.101
     -
     - 0
     - 0.657
   * - release_1_8.rst, ``lpc100`` release run (layouts of bb9734e)
     - SIGNOFF FAIL: clocks, typical clock-pin slew 158.95 ps on seven flops
     -
     -
     -
     -
     -
     -
   * - release_1_8.rst, ``lpc`` release run (layouts of bb9734e)
     - make signoff stopped at the floorplan check: chain 6 ends on a geometry-copy flop
     -
     -
     -
     -
     -
     -
   * - release_1_8.rst, ``lpc`` record (figure and clock checks, layouts of 4989f80)
     - 9 checks passed
     - +1.918
     - 0
     - +0.087
     -
     -
     - 0.579
   * - release_1_8.rst, ``lpc100`` record (figure and clock checks, layouts of 4989f80)
     - 9 checks passed
     - +0.930
     - 0
     - +0.093
     -
     -
     - 0.571
   * - release_1_8.rst, ``lpc100`` release run (layouts of 4989f80)
     - SIGNOFF PASS at the release bars, every project script
     - +0.930
     - 0
     - +0.093
     -
     - 0
     - 0.571
   * - release_1_8.rst, ``lpc`` release run (layouts of 4989f80)
     - every project script passed; the sign-off was killed in its DRC when memory ran out beside a landing-check run
     -
     -
     -
     -
     -
     -
   * - release_1_8.rst, ``lpc`` release sign-off run again alone (layouts of 4989f80)
     - SIGNOFF PASS at the release bars
     - +1.918
     - 0
     - +0.087
     -
     - 0
     - 0.579

The first sign-off ran on the layout of an earlier flow state, before the final
hold and tree settings of layout_first.rst. signoff_second.rst is the run on the
layout that the committed flow builds. signoff_clean.rst is the first whole
make signoff from a clean checkout, and signoff_third.rst the run after the one
RTL change that followed the freeze.

ir_edge.rst records the project's own edge-fed drop script of release 1.0. That
script left the build at release 1.1, when the sign-off's ir check took over the
chip's feed points, so the record stays only as history. The pictures are
lpc_placed.png, lpc_congestion.png and lpc_routed.png of the release 1.0 flow,
lpc_eco1_routed.png of release 1.1 (the same view, since it hides the grid),
lpc_eco1_edge.png of the release 1.1 straps at the west edge, and lpc_ir_edge.png
of the old script's drop map. From release 1.2 on, lpc_congestion.png,
lpc_routed.png and lpc_edge.png show the layout of the current release (make
handoff writes them), and lpc_placed.png the placement of the last make place.
The lpc100_*.png pictures are the same views of the 100 MHz grade (make
handoff-lpc100). lpc100_eco1_routed.png and lpc100_eco1_edge.png show the layout
of ECO lpc100_eco1 (make handoff-lpc100_eco1), and lpc100_eco1_cone.png its new
cells in the rebuilt cone of reg_rdata bits 1 and 0 (eco/cone_image.tcl). The
lpc5_*.png pictures are the same views of the 5-tap level (make place-lpc5 and
make handoff-lpc5). lpc5_spares.png shows the islands of release 1.6, and
lpc5_eco1_cells.png the three spares that ECO lpc5_eco1 takes and its six
signal nets (scripts/spare_image.tcl, make handoff of release 1.6). From release
1.8 the routed, congestion and spare pictures of every level show its release
1.8 layout, and the eco pictures stay as records of the ECOs. rtl_repairs.rst
and rtl_repairs_1_8.rst hold the runs of the RTL repairs of releases 1.7 and
1.8. open_items.rst keeps the items carried from releases 1.2 to 1.7 and those
noticed in release 1.8 that fail no check.

