==========================================
lpc5_eco1: refusal of a missing macro, in metal
==========================================

``lpc5`` acknowledged a COEF_DATA write to macro field 3, which names no
coefficient macro on a 5-tap level, wrote nothing and stepped the phase field
of COEF_INDEX. ``lpc5_eco1`` refuses that write with reg_error and leaves
COEF_INDEX as it was, made on the release 1.6 base of ``lpc5``
(runs/lpc5_spares.rst) with its spare cells and new wires alone. make builds it
as a stage on the base's final DEF, which must match released/lpc5_release_1_6.sha256.
The figures below are from the working tree at commit b2910b7 and the sign-off
runs named in each section.

Changed registers
=================

The patched RTL (eco/lpc5_eco1.patch) adds one term to core_refused. The stage
proves the base's routed netlist against it, register by register, and the proof
must fail at exactly the 50 data inputs of eco/lpc5_eco1_registers.txt:

.. code-block:: text

   changed registers: 50 found, 50 expected
   changed registers: as expected

They are reg_ack, reg_error, access_state[1:0], access_toggle, access_write,
access_select[1:0], access_index[9:0] and access_data[31:0]. The new term needs
about 21 inputs at one value at once, so random patterns would almost never
have found it. Given a wrong expected list, the stage stops (50 found, 1
expected), which is the check seen failing.

The cut
=======

In the base one nand forms core_refused = !(keep_n & clear). keep_n, the run
term, comes from an o21bai_1 (_37771_), and clear, every other refusal term,
from a buf_2 (rebuffer10143). The new logic goes on the clear side:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output net
   * - spare_x07y33_nand2 (nand2_2), by the select flops
     - !(coef_select[9] & coef_select[8])
     - eco1_macro_present
   * - spare_x06y34_or2 (or2_2), nearest the refusal nand
     - core_write_n | macro_present
     - eco1_write_allowed
   * - spare_x06y34_and2 (and2_2), nearest the refusal nand
     - clear & write_allowed
     - eco1_clear_checked, into the refusal nand

The first trial on the base put the term on the keep_n side, which extended the
o21bai_1's net by 84 um and the buf_1's by 74 um. Extracted at ss they read
0.775 and 0.607 ns, over the 0.5 ns limit (runs/lpc5_spares.rst).

Route
=====

eco/metal_route.tcl unroutes the touched nets and routes them on met1 to met4 in
a session in which the other 68,319 nets are special wiring (1,005,362 boxes),
and the wiring is spliced into the patched DEF:

.. code-block:: text

   ECO: 9 nets routed, 0 routing violations, 0 antenna violations
   compare: 9 nets rerouted, 68319 other nets unchanged
   compare: PASS, only the touched nets differ
   ECO: final layout has 0 routing violations, 0 antenna violations on the routed nets

eco/compare_wires.py holds every other net, every component, pin, special net
and fill shape to the base. Shifting one met2 wire of another net by one track
(tests/cases/eco_wire_shift.py) makes it fail with "1 differences outside the
touched nets".

.. list-table:: Nets rerouted, with their slew at ss after extraction (scripts/net_slew.tcl)
   :header-rows: 1

   * - Net
     - Class
     - Driver
     - Length (um)
     - Slew before (ns)
     - Slew after (ns)
   * - eco1_macro_present
     - new
     - spare nand2_2
     - 160.1
     -
     - 0.313
   * - eco1_write_allowed
     - new
     - spare or2_2
     - 4.8
     -
     - 0.111
   * - eco1_clear_checked
     - new
     - spare and2_2
     - 61.4
     -
     - 0.163
   * - u_reg_port.coef_select[9]
     - signal, one load more
     - sdfrtp_1
     - 74.1
     - 0.296
     - 0.424
   * - u_reg_port.coef_select[8]
     - signal, one load more
     - sdfrtp_1
     - 50.4
     - 0.274
     - 0.354
   * - net10139 (core_write_n)
     - signal, one load more
     - buf_1
     - 76.8
     - 0.242
     - 0.426
   * - net10143 (clear)
     - signal, its load moved
     - buf_2
     - 45.9
     - 0.086
     - 0.103
   * - spare_x07y33_tie_lo
     - spare tie, two loads fewer
     - conb_1
     - 39.0
     - 0.001
     - 0.001
   * - spare_x06y34_tie_lo
     - spare tie, four loads fewer
     - conb_1
     - 14.7
     - 0.001
     - 0.001

No clock or reset net is among them. No cell was added, removed, resized or
moved.

Equivalence and benches
=======================

The ECO's routed netlist is equal to the patched RTL (tools/equivalence.sh in
make signoff), and against the unpatched RTL the proof fails at the same 50
registers (make signoff holds it to eco/lpc5_eco1_registers.txt). COEF_INDEX is
not among them, because its difference shows a cycle later, so the refusal
bench covers it. The bench (tb/eco/lpc_refusal_tb.sv) fails on ``lpc5``'s RTL
and on its routed netlist with the same six errors:

.. code-block:: text

   refusal bench ERROR 239349.984 ns: COEF_DATA macro field 3 phase 255 RUN 0: reg_error 0, expected a refusal
   refusal bench ERROR 239349.984 ns: COEF_DATA macro field 3 phase 255 RUN 0: answer in cycle 6, a refusal answers in cycle 1
   refusal bench: FAIL (netlist .../lpc5/final/lpc.v, exit 1, BENCH FAIL 6 errors)

and passes on the patched RTL and on ``lpc5_eco1``'s routed netlist (16 writes,
10 refused, 12 of 12 lines equal to the model bit for bit).

Sign-off
========

Both record runs ran in the working tree at commit 17cc7a8, with make
signoff-LEVEL SIGNOFF_OPTIONS=--record (every project script behind the sign-off,
all passing), and their figures went into runs/signoff.csv at 55fbc8e. The base
first:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 523 s
   PASS  slack        48 of 48 items passed, 595 s
   PASS  drc          3 of 3 items passed, 1808 s
   SIGNOFF PASS lpc5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

then the ECO, with the base's DEF as the frozen start:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 468 s
   PASS  goals        7 of 7 items passed, 0 s
           nets_rerouted 9 (at most 40), cells_added, cells_removed, cells_resized, cells_moved 0 (at most 0)
   PASS  electrical   19 of 19 items passed
   PASS  lvs          11 of 11 items passed, 1100 s
   SIGNOFF PASS lpc5_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Base and ECO at sign-off
   :header-rows: 1

   * - Figure
     - ``lpc5`` (release 1.6 base)
     - ``lpc5_eco1``
   * - clk_core setup slack at ss, func
     - +1.399 ns
     - +1.399 ns
   * - worst hold slack (ff, func)
     - +0.074 ns
     - +0.074 ns
   * - clk_core insertion and skew at ss (make clock-trees)
     - 3.405 ns, 0.374 ns
     - 3.403 ns, 0.372 ns
   * - workload power at tt
     - 145.96 mW
     - 145.96 mW
   * - drop vccd1, vssd1
     - 1.144%, 0.951%
     - 1.144%, 0.951%
   * - standard cells after synthesis
     - 42,585
     - 42,152 (patched RTL, the equivalence reference)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

A first pair of these runs was killed for memory in its DRC step, with a CI
run of the landing checks going beside the two sign-offs (three python3
processes of 11 to 12 GB each in the kernel's log). The pair was run again
alone.
