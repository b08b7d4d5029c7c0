===========================================
Open items carried from releases 1.2 to 1.4
===========================================

These items were found in releases 1.2 to 1.4 and still stand in release 1.5.
None of them fails a check. The README lists the targets that are missed.

* The ECO's router moved the wires of two clk_core leaf nets and four reset tree nets
  (clk_core skew 0.312 to 0.315 ns), since no wire of a clock can be held in that step.
* The ECO keeps release 1.3's metal fill and generates none of its own.
* The scan_en net keeps the repair chains (1,063 cells, 7,219 um2), since a tree gave
  722 cells and 7,336 um2. No other fanout or slew target was tried.
* The fast grade catches 80.0% to 85.0% of control mutants, as the held-open filter gate
  (98) survives when its equivalence analysis times out. The other survivors are in
  runs/release_1_3.rst.
* The top-level testbench rounds its core period once too often
  (``longint'(period * 1000.0 + 0.5)``), giving 12.122, 9.951 and 10.001 ns, within 1%.
* The grade bench runs in coverage and mutants but not at a release, and checks one
  stage motion without a reversal of X.
* The filter's 64-cycle flyback bound is always looser than the line rule, so no test sees it.
* ``lpc100``'s stop runs span 48,347 and 47,652 core cycles at 9.95 ns against 50,000.
* The timing by path class (scripts/path_classes.tcl) reads each class's worst path only.
* ``lpc``'s recovery fell by up to 0.917 ns (func) and 1.683 ns (shift) against release
  1.2 and stays positive. The 350 um repeaters are the likely, untraced cause.
* The SRAM clock pins see 0.174 ns (``lpc``) and 0.203 ns (``lpc100``) of slew at typical,
  held only by the constraints' 0.5 ns, as the sign-off's 150 ps counts flops alone.
* Hold repair at global route added 109 cells on ``lpc100`` and 49 on ``lpc``, cause not traced.
* No gate sits under the root gate (7.70 mW of quiet registers) or on the SRAM clocks.
  Trial gates made clk_core 0.3 to 0.4 ns later, and gates in place of tree buffers
  were not tried.
* The four directed runs are scenes of test=registers, test=geometry and test=backpressure,
  since the sign-off allows at most 12 runs of a testbench.
* Reset cases not run, and three faults that no test can catch, are in runs/stop_restart.rst.
* The drop is static and fed at the die edge (doc/integration.rst, Power), and no
  chip-level route onto the pins was tried.
* The sign-off's rtl check leaves 641 (``lpc``) and 654 (``lpc100``) multiplier compare
  points to random cycles, and the routed netlist proof covers them.

Carried from release 1.5
========================

* ``lpc5``'s clk_core tree needs three settings of its own (root gate at the centre of
  its sinks, slew aim 0.15 ns, size 16 on clock nets over 400 um). The builder's
  estimates missed the extracted insertion by 0.25 to 0.5 ns in every run.
* Closed in release 1.6: the unit bench of the clock gates names its last bank and
  macro from BANKS and COEF_RAMS, and the answer to a write to a missing macro is
  stated per level in doc/interface.rst (the plan's "macro count field" of
  REG_COEF_INDEX does not exist: bits 9:8 select the macro and read back as written).

Noticed in release 1.6
======================

* The ECO's route holds clock nets as special wiring with their shapes, not their
  non-default spacing rule, so a new route may pass a clock trunk at the ordinary
  spacing. The router reported no violation, and no new net passes a clock trunk
  in ``lpc5_eco1``; it was not checked further.
* The ECO's picks are the free spare nearest to a point by island cell, not by the
  nets' routed length; the longest new net (eco1_macro_present) runs 160 um.
* The flow writes a dont_touch flag on the spares into the database, which the DEF
  does not carry. An ECO that starts from the .odb must clear it before connecting.
* The refusal bench runs one seed and does not meet a refused write with lines in
  flight, STOP or a reset.
* A stage that reads a THREADS-dependent setting (synthesis) is redone when THREADS
  changes, and two makes on one level at once raced on build/lpc5/synth once.

Noticed in release 1.7
======================

* The RUN = 0 acknowledge can wait for two output lines, the one being issued and
  one whose fetch has begun (5.2 us seen on 256-pixel lines), not one line time.
* After a long east-port stall the intake refuses a whole frame that would start
  three frames ahead, which can lose one more frame than strictly needed.
* The filter-result copy still compares the pixel side's 2-bit frame tags. An alias
  there needs four frames without a result of the same line-index parity.
  Release 1.8 repairs it (design review, row 62).
* The pixel side's geometry is unknown from power-up until the first handshake,
  about 0.3 to 0.5 us after the resets, and a frame that starts within four clk_pix
  edges of a restart of clk_pix is counted with the geometry held before a change
  made while clk_pix was stopped. Release 1.8 removes the handshake (row 61).
* The top-level testbench has no port-level check of the pixel side's geometry
  across a reg reset, since none shows at the ports; the whole-block unit bench
  holds that case.
* The mutant that inverts the pixel side's geometry acknowledge survives the
  top-level testbench on ``lpc5``: the handshake only paces the transfers, and in
  RTL simulation a copy taken early reads the same data. The handshake is gone in
  release 1.8.
* The reset-tree stage merges a bypass mux that synthesis copied (flow/reset_trees.tcl).
  Its stop on two muxes that differ was not seen to fail on a bad input.
* No design review was made of the release 1.7 changes before the work began.

Noticed in release 1.8
======================

* The geometry crossing is static. A reg reset returns LINE_PIXELS and
  FRAME_LINES to their reset values asynchronously, and a frame start at the pins
  in the same clk_pix cycle can take a mix of old and reset values. That frame's
  lines can then come out flagged or be missing until the reset's RUN = 0 reaches
  the core. RTL simulation can't produce the case, and no test has it.
* The geometry scenes start the frame on the first clk_pix edge of a restart only,
  not on edges 2 to 20, after stops of about 48 us.
* The writer's first copy of a line comes two free-clock edges after the line start
  empties its table entry, which is exactly what the one-period bound on the two
  crossings needs, with no spare edge. The unit bench checks the order where both
  crossings resolve together.
* A core stop that holds the writer in a line while the next line start of the same
  parity arrives loses that line's result, and the line settles damaged. A result
  of a later frame could still match a whole line that never got its own result, if
  a core stop holds the writer in that line's last 16 pixels; no case was found in
  which its neighbours are not flagged as well.
* The clock-tree builder's result moves by tenths of a nanosecond with small
  changes of the netlist. Release 1.8's settings were chosen among eleven tried
  on ``lpc5``'s placed database, and lpc's cell area moved by 10,000 um2 with flow
  changes that did not touch its tree settings.
* The release runs ran on the working tree's build, one level at a time or two
  side by side; no make signoff or make release ran on a fresh clone of the final
  commit.
