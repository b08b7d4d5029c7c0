==========================================
Testbench of the coefficient macro refusal
==========================================

``lpc5`` keeps its five taps in three coefficient macros, so the macro field of
COEF_INDEX (bits 9:8) has one value, 3, that names no macro. ``lpc5`` refuses a
COEF_DATA write with that field the way it refuses one while RUN is 1
(LPC_REFUSE_MISSING_MACRO in its design description). The write ends with
reg_error in the cycle after the request, nothing is written and COEF_INDEX
keeps its value. make runs the bench on ``lpc5``'s RTL in CI and on its routed
netlist in make signoff, and the sign-off runs it as an extra bench of ``lpc5``.

lpc_refusal_tb checks this at the pins. Its expected outcomes are typed from the
interface description (sections Register access, Writes to a missing macro and
Where accesses meet), and the coefficients it expects come from its own table,
never from the design. It imports lpc_pkg only for the reference model's types
and sizes, and it stops at once when the package does not give ``lpc5``'s five
taps and three macros.

How it works
============

The bench drives every input of ``lpc`` (instance dut) with the five clocks
running, scan_en, scan_mode and scan_in at 0, and the east port always ready.
After power-up it writes the geometry and filter settings, then loads the
interpolation table of the top-level testbench through the port with RUN = 0,
256 words into each of macros 0 to 2. After each macro COEF_INDEX must read the
macro with phase 0 again, since the phase field wraps.

It then makes 16 COEF_DATA writes, one for each macro field 0 to 3, at phase 0
and at phase 255, first with RUN = 0 and then with RUN = 1. Before each write it
sets COEF_INDEX and reads it back, and after it reads COEF_INDEX again. Every
register answer must come exactly once, and a write's reg_rdata must be 0.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 10 16 30

   * - Macro field
     - RUN
     - reg_ack
     - reg_error
     - Word
     - COEF_INDEX afterwards
   * - 0, 1, 2
     - 0
     - within 12 cycles
     - 0
     - written
     - phase plus one, 255 wrapping to 0, field kept
   * - 3
     - 0
     - cycle 1
     - 1
     - not written
     - unchanged
   * - 0 to 3
     - 1
     - cycle 1
     - 1
     - not written
     - unchanged

A written word moves its two taps by 512 from the table (tap 4 alone in macro 2,
whose high half stays 0), and the bench puts it into its own table. A refused
word is 0x7FF0 minus the phase in the high half and 0x8010 plus the field in the
low half, far outside any interpolation table, so it would spoil every line that
reads it.

Last, with RUN still 1, two frames of six random 256-pixel lines pass through the
block. The interferometer holds the stage still, with Y set so that every line of
the first frame has vertical phase 255 and every line of the second phase 0. X0
starts each line at phase 200, and PITCH (1 + 1/256) steps one phase per pixel,
so each line reads all 256 phases horizontally, with 255 and 0 at pixels 55 and
56. Every line must be unflagged and equal, bit for bit, to the reference
model's resampling with the bench's table. Because the velocities stay 0, the
model's filter results do not depend on the stamps, and the bench works them out
from records with spaced stamps of its own. At the end LINES_DONE must read 12,
LINES_FLAGGED 0, and STATUS.OVERRUN must be clear. The whole run takes 334 us of
simulated time.

Running it
==========

tools/refusal_bench.sh takes a design description and a work folder. It
simulates the RTL that the description lists, in its order and with its RTL
defines, at the description's five clock periods. Given a netlist as well, it simulates that
netlist with the kit's cell models and the description's package, which the
model and the bench import. Both run four-state from quiet copies of the SRAM
models, and the script fails on anything that ends without BENCH PASS.

.. code-block:: sh

   tools/refusal_bench.sh design_lpc5.json build/lpc5/refusal_bench
   tools/refusal_bench.sh design_lpc5.json build/lpc5/refusal_bench_netlist build/lpc5/final/lpc.v

tb/eco/lpc_refusal.f lists the bench's own files. In Verilator it builds with the
description's RTL and defines, the cell models and quiet copies of the SRAM
models:

.. code-block:: sh

   mkdir -p build/refusal/models
   for m in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
     sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
       $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$m.v > build/refusal/models/$m.v
   done
   rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design_lpc5.json"))["files"]))')
   cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
     -DLPC_TAPS=5 "-DLPC_ID_CODE=8'h11" "-DLPC_REFUSE_MISSING_MACRO=1'b1" -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v \
     build/refusal/models/*.v $rtl -f tb/eco/lpc_refusal.f \
     --top-module lpc_refusal_tb --Mdir build/refusal/obj
   build/refusal/obj/Vlpc_refusal_tb +seed=1

The bench is free of lint warnings of its own under ``-Wall``. It takes
``+period_ns`` for the core clock, ``+pix_period_ns``, ``+ifm_period_ns``,
``+reg_period_ns`` and ``+xfer_period_ns`` for the others, with the
specification's periods as defaults, and ``+seed`` for the pixels. It is an
extra bench of ``lpc5``'s sign-off configuration with ``+seed=1``, so the
sign-off runs it in its coverage and mutant checks.

Results
=======

Runs of seed 1 at the description's periods, on the RTL of release 1.6 (the
ECO ``lpc5_eco1``, commit ed339fc) and of release 1.7. A four-state run takes under a
second and a netlist run about 3 s. A Verilator build takes about 13 s and a
run 0.5 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Design
     - Simulators
     - Outcome
   * - RTL of ``lpc5``, release 1.7
     - four-state
     - BENCH PASS, 10 of 16 writes refused, 12 of 12 lines equal
   * - RTL of ``lpc5_eco1``, release 1.6
     - four-state, Verilator
     - BENCH PASS, 10 of 16 writes refused, 12 of 12 lines equal
   * - netlist synthesized from the RTL of ``lpc5_eco1``
     - four-state
     - BENCH PASS, as the RTL
   * - RTL of ``lpc5``, release 1.6
     - four-state, Verilator
     - BENCH FAIL, 6 errors, both writes with field 3 and RUN = 0
   * - release 1.5 routed netlist of ``lpc5``
     - four-state
     - BENCH FAIL, the same 6 errors

On the ``lpc5`` RTL and its routed netlist the two writes to macro field 3 with
RUN = 0 were answered after 5 and 6 cycles without reg_error, and the phase
stepped:

.. code-block:: text

   refusal bench ERROR 238669.967 ns: COEF_DATA macro field 3 phase 0 RUN 0: reg_error 0, expected a refusal
   refusal bench ERROR 238669.967 ns: COEF_DATA macro field 3 phase 0 RUN 0: answer in cycle 5, a refusal answers in cycle 1
   refusal bench ERROR 238789.970 ns: COEF_DATA macro field 3 phase 0 RUN 0: COEF_INDEX reads 00000301 after the write, expected 300
   refusal bench: 16 writes, 8 refused, 12 of 12 lines equal to the model bit for bit
   BENCH FAIL 6 errors

The line comparison was seen to fail on two copies kept outside the repository.
With a coefficient table whose decode also loads macro 2 for field 3, under the
``lpc5`` register port, every line of both frames differed from the model (42
errors). A copy of the bench that left one written word (macro 1, phase 255) out
of its own table failed on all 12 lines (22 errors): at pixel 55, where a line
reads phase 255 horizontally, and on almost every pixel of five lines of the
phase 255 frame.

What was not run
================

* Refused writes while lines are passing, and field 3 together with STOP, a soft
  reset or a core reset, which the top-level testbench and the unit bench of the
  register port cover for the other refusals.
* Seeds other than 1, and periods other than the description's.
