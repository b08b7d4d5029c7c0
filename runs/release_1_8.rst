===========
Release 1.8
===========

Release 1.8 repairs two faults of release 1.7's RTL and a third found while
mending them (runs/rtl_repairs_1_8.rst), and lays out ``lpc``, ``lpc100`` and
``lpc5`` anew from it. The same release corrects the specification's Run control
(a RUN = 0 finishes the output lines whose fetch has begun, at most two) and the
interface's row for that case.

Layout
======

The first layouts of the repaired RTL (commit 6a7cf28) passed a crossing and
slack run on ``lpc`` and ``lpc5``, but three project checks failed on them, and
each was mended in the flow.

The sign-off of ``lpc100`` failed its electrical check: "port_buffers: 1 ports
meet logic with no buffer or pad between: rst_pix_n". The placement's repair had
taken out the port's input buffer, which fed a single a21boi of the reset gating,
and ``lpc`` had the same net after the clock trees (a hold delay cell came in front
of it later). The clock-tree stage now gives every input port other than the
clocks and the scan ports that still meets a gate a tree of its own, which later
repairs keep (flow/post_cts.tcl). rst_pix_n is the only such port on every level
("rst_pix_n tree: 1 built of 11 um2, 1 pins").

make clock-trees failed on ``lpc5`` (clk_core 3.798 ns at ss against 3.5 ns) and
on ``lpc`` (3.516 ns), with the settings that gave 3.139 and 3.300 ns in release
1.7. On ``lpc5`` every clk_core sink lay between 3.3 and 3.8 ns, behind a tree
that the builder made 14 to 19 levels deep and reported at 3.24 to 3.34 ns before
routing. The latest sinks were the south-west banks, reached from a root gate
placed at the mean of its sinks (1,149, 1,934 um), which lies 267 um north of the
middle of their box. The settings tried on ``lpc5``, each a copy of the placed
database run through the clock tree, routing and extraction:

.. list-table:: clk_core insertion and skew at ss_100C_1v60, functional mode
   :header-rows: 1
   :widths: 60 20 20

   * - Tree settings
     - Insertion (ns)
     - Skew (ns)
   * - release 1.7's: slew aim 0.15 ns, size 16 over 400 um, root gate at the mean
     - 3.798
     - 0.449
   * - size 16 over 250 um
     - 3.723
     - 0.444
   * - and slew aim 0.12 ns
     - 3.616
     -
   * - size 16 over 250 um, non-default rules on every tree level
     - 3.637
     - 0.355
   * - 0.12 ns, 250 um, inverters at SRAM clock pins at size 16
     - 3.618
     - 0.288
   * - 0.10 ns, 250 um (also with a 0.3 ns skew bound)
     - 3.832
     - 0.382
   * - 0.10 ns, 200 um
     - 3.842
     - 0.432
   * - 0.12 ns, buffers only
     - 5.496
     -
   * - 0.15 ns, 300 um between tree cells
     - 4.998
     - 0.733
   * - root gate in the middle of its sinks' box, 0.15 ns, 400 um
     - 3.856
     -
   * - root gate in the middle of its sinks' box, 0.12 ns, 250 um (kept)
     - 3.446
     - 0.273

The builder's result moves by several tenths of a nanosecond with small changes,
as the spare islands showed in release 1.5, so the table ranks settings on this
netlist only. The root gate now goes to the middle of its sinks' box on every
level that centres it (flow/cts.tcl), and ``lpc`` centres it too: 3.248 ns
against 3.516 ns. ``lpc100`` keeps its settings (3.325 ns).

A run of the figure checks on these layouts then failed hold at ff on ``lpc``
(-0.020 ns) and ``lpc100`` (-0.009 ns), both from scan_in[2] to the SCD pin of
the first flop of its chain, which had lost 0.12 ns between the clock-tree
stage's estimate and the routed extraction. The clock-tree stage now repairs hold
from the scan inputs with 0.15 ns more in hand (flow/post_cts.tcl). The port rule
above had also built trees for scan_in[2] and scan_in[3] on ``lpc`` and
scan_in[1] and scan_in[2] on ``lpc100``, whose input buffers were gone as well,
and the power check then stopped: "the parasitics do not fit the layout
(instance scan_in\[2\]_tree_1:A not found)". Port-tree cells are now named
without the bus brackets (scan_in_2__tree_1).

The first release runs then found two more. ``lpc``'s floorplan check stopped
make signoff: "chain 6 ends on u_pix_intake.line_pixels[3]$_DFF_P_, the first
stage of a synchronizer". The pixel side's geometry copy takes its data from
clk_reg registers, and the stitch by location had put one of its flops last on
the clk_pix chain. The stitch now moves the nearest flop that takes its data from
its own clock to the end of any chain that would end on such a flop
(flow/scan_stitch.tcl); the other levels' chains did not end on one and are
unchanged. ``lpc100``'s sign-off failed the typical clock-pin slew: 158.95 ps
against 150 ps on seven flops behind a clkbuf_2 leaf whose net spanned 84 um,
after the repairs had moved one of them 57 um away. A level that gives a span
(``lpc100``, 60 um) now has every size-2 leaf driver of a longer net take size 4
at the end of the clock-tree stage.

Sign-off
========

The record of each level came from the sign-off with --record on the figure
checks alone (bench, size, placement, routing, power, slack, constrained,
exceptions, and on ``lpc`` and ``lpc100`` clocks), each SIGNOFF PARTIAL with all
of them passed, on the layouts that commit 4989f80 builds (``lpc5``'s is also
that of bb9734e, with the same final DEF). Each level then ran make signoff with
SIGNOFF_OPTIONS=--release on the working tree at 8 threads, at most two at a
time: the hand-off views, the comparison of the final DEF with its released
checksum, the sign-off at the release bars, and every project script. A full
make signoff with --record was not run. The first such run of ``lpc`` lost its
sign-off to the out-of-memory killer during the DRC, when a landing-check run
was started beside it (the landing checks lost a compile the same way); its
project scripts all passed, and the sign-off at the release bars was then run
again alone.

.. code-block:: text

   SIGNOFF PASS lpc5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed on every level: the spare-cell check and its failing
case on ``lpc5``, supply pins, feed points, shift hold exceptions (7,576 and 7,918
scan flops, 0 misses), footprint (``lpc100`` against ``lpc``: 500 pins with the
same shapes), routed netlist equivalence, scan shift (3,864, 3,844 and 4,072 bits), four-state
resets at the level's period (0 of 742 to 746 signals gone unknown), the grade
bench on ``lpc100``, the ID bench on the RTL and the routed netlist, and the
refusal bench on ``lpc5``'s routed netlist.

.. list-table:: Figures of the release runs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lpc``
     - ``lpc100``
     - ``lpc5``
   * - setup slack at ss, func
     - +1.918 ns
     - +0.930 ns
     - +1.195 ns
   * - hold slack, worst corner and mode
     - +0.087 ns
     - +0.093 ns
     - +0.101 ns
   * - clk_core insertion and skew at ss
     - 3.332, 0.346 ns
     - 3.302, 0.253 ns
     - 3.435, 0.274 ns
   * - standard-cell area
     - 579,399 um2
     - 571,353 um2
     - 657,365 um2
   * - synthesized cells, registers
     - 39,518, 7,576
     - 40,722, 7,576
     - 42,144, 7,918
   * - workload power at tt (cells, total)
     - 40.94, 122.79 mW
     - 43.49, 132.48 mW
     - 44.35, 145.94 mW
   * - IR drop, vccd1 and vssd1
     - 0.747%, 0.856%
     - 0.864%, 0.919%
     - 1.143%, 0.949%
   * - mutants caught (all, control)
     - 96.7%, 85.0%
     - 96.7%, 80.0%
     - 96.7%, 75.0%

``lpc``'s cell area is over its 570,000 um2 target and its cells draw more than
the 40 mW target (README, Open items). Its cell area moved between 579,399 and
589,804 um2 over the three layouts of this release that were measured (before
and after the port-tree naming and the stitch change), with the same RTL and tree
settings, as the repairs after the tree came out differently.

Not run
=======

* A make signoff or make release of the final commit on a fresh clone. The
  landing checks (.ci/run) passed on a clean clone of commit 093c5b2 with an
  empty HOME in 10.8 min, alone on the machine; the later commits change run
  records and the README only.
* A design review of the release 1.8 changes before the work.

