=============
Design review
=============

The plan was reviewed twice against the requirements, each time by readers who had
no part in it and worked concrete cases through it. The plans of the release 1.1
supply change, the release 1.2 recovery, the release 1.3 speed grade, the
release 1.4 grade code in the ID register, the release 1.5 derivative ``lpc5``
and the release 1.6 spare cells and metal-only ECO on ``lpc5`` were each reviewed
once more before the work began. The last table keeps four faults found in the
RTL of release 1.6, which release 1.7 repairs. These tables keep every fault that
the reviews showed, with its failing case, the fix, and the bench run or check that covers
it. Bench runs are named by their plusargs (test=NAME). "Four-state reset script"
is the four-state simulation of each reset alone (tools/fourstate_resets.sh).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - An unsigned 10.22 accumulator wraps at pixel 1,022 with x0 = 0.25 and pitch
       1.002, loses a third of the line at pitch 1.5, and can't hold a negative x0.
     - Signed 12.22 (34 bits) in the RTL and the model, with x0 held to -512 .. 512.
     - test=geometry (pitch 0.5 and 1.5, x0 below 0 and near the line end)
   * - 2
     - serious
     - Without an edge rule pixel 0 needs column -1, the fetch wraps to word 511,
       and output line 0 reads a stale bank for line -1. Clamping only the fetch
       hangs the predictor waiting for column 1,024.
     - Edges repeat the nearest pixel and line. Fetch word, column index and line
       index are clamped, so no address wraps.
     - test=geometry (first and last pixels and lines of a frame)
   * - 3
     - minor
     - Line k+1's prefill overlaps line k's tail, so its first words were filtered
       with line k's coefficients and banks, and one parameter set was overwritten
       before use.
     - Every fetch carries its line tag, the lanes hold two coefficient sets, and
       each bank keeps its own line's filter result.
     - test=geometry (strongly changing vertical phase), test=workload
   * - 4
     - serious
     - A coefficient load or soft reset sent to a stopped core waits forever, and
       the restart write can never be sent.
     - Core accesses end at once with reg_error while the core is stopped, in reset
       or in soft reset. STOP, restart and soft reset live in the reg domain.
     - test=stop_restart (a core access during every stop), test=registers,
       test=resets (soft resets)
   * - 5
     - serious
     - After an odd number of transfers a core reset clears the toggle copy and the
       core repeats the last transfer; a write in flight is done but reported as an
       error.
     - Receivers load their toggle copy from the synchronized toggle while the
       sender is in reset and on leaving their own reset. The outcome of an
       interrupted access is stated in the interface description.
     - test=reset_transfer (rst_core_n in each core cycle of a transfer, after odd
       and even counts)
   * - 6
     - serious
     - A pixel-side reset clearing both pointers releases the core's read pointer
       from another domain, and with clk_core stopped the core reads stale entries.
     - No flop is cleared by another domain's reset. Held-in-reset levels (two
       stages) reach the far side before pointer changes (three stages), and the
       pixel side waits for the core's acknowledge.
     - test=resets (pix and ifm resets with clk_core running and stopped),
       four-state reset script
   * - 7
     - serious
     - Filter estimates without reset stay X in four-state simulation and make
       out_valid unknown.
     - Every state that carries from line to line is reset.
     - four-state reset script, test=reset_short from a random start and from all
       ones; gate simulation is not yet run
   * - 8
     - serious
     - East port registers on the gated clock offer one pixel for every cycle of a
       stop while the defect detector keeps sampling.
     - The output FIFO's read side and the east port run on the free clock.
     - test=stop_restart (out_ready low at each stop, no pixel repeated)
   * - 9
     - minor
     - The soft reset into clk_xfer is a reg-to-xfer crossing that the plan did not
       list.
     - Listed as a reset crossing.
     - crossings check in sign-off
   * - 10
     - serious
     - The locked cell limit of 80,000 lets the size check pass up to 120,000
       synthesized cells.
     - No change. The limit is a ceiling. The required size is held by TAPS and
       shown against 40,000 in the README.
     - cell count per unit at the first synthesis, in runs/
   * - 11
     - minor
     - Sign-off adds 6 mW to each macro's Liberty power, so the macros count about
       82 mW, not 48.
     - No change to the limit. The power estimate is about 135 mW.
     - ir in sign-off
   * - 12
     - note
     - A south clk_core pin puts 3.4 mm between pin and farthest sink against 3.5 ns
       of insertion.
     - The pin is on the west edge in the channel between the top and middle
       bank rows.
     - the clock-tree figures script at each corner
   * - 13
     - serious
     - Flagging every line that a stop touched left almost no compared lines in the
       stop run.
     - Only lost information is flagged, and pauses that lose nothing are followed
       exactly through the crossing rule.
     - test=stop_restart (prints compared and flagged lines, needs two thirds
       compared)
   * - 14
     - minor
     - Counting a line from its first to its last pixel hides gaps between lines.
     - A line counts from the later of the previous line's last pixel and its last
       needed input's bank write.
     - test=workload (FIGURE line_cycles)
   * - 15
     - minor
     - The banks' write-port pins face the die edge and the xfer channel, with no
       rows left for their wiring.
     - A strip of at least 30 um of rows outside each bank column.
     - the floorplan check in CI, pin access at global route


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 16
     - serious
     - Line starts lost in a pixel FIFO overflow during a core stop are not
       counted, so later lines are numbered too low, no gap shows, and the frame's
       end is never seen.
     - Lines are counted in clk_pix, also during overflow. Every FIFO entry carries
       its line index and frame tag, and a frame-end entry is written as soon as
       there is room when the frame's last pixel was dropped. The pending frame
       end also crosses as a level of its own, so the frame ends when clk_pix
       stops before there is room.
     - test=long_stop (one stop of three line times loses lines 21 and 22 and
       the start of 23, two more lose the last two lines of a frame, the second
       with clk_pix stopped from the frame's end until after the restart, with
       every index after the gap, the lines lost, the flags and the time to each
       frame's end checked), test=stop_restart (two long core stops that
       overflow the FIFO), test=backpressure (lines dropped for lack of a bank)
   * - 17
     - serious
     - A timebase on the gated clock stops with the core, so timestamps across a
       stop are short and the filter sees a false velocity, while a model that uses
       the same edges agrees.
     - The timebase, the line-start stamps, the sample stamps and the filter run on
       the free clock, and each stamp stays with its record.
     - test=stop_restart (core stops while clk_pix pauses, with every stamp
       predicted from the bench's own edges)
   * - 18
     - serious
     - Four stored filter results indexed by line are overwritten under long
       back-pressure, so an intact output line uses another line's position.
     - Each bank keeps the result of its own line, copied only into the bank that
       holds it.
     - test=backpressure (long stall with dropped lines)
   * - 19
     - serious
     - A load sent just as the core stops reaches a stopped core; the port either
       hangs or reports an error for a load that is done later.
     - From the STOP write on, core accesses are refused in clk_reg, and the stop
       request goes to the core only when no handshake is open.
     - test=registers (a load right behind STOP = 1 is refused and never done),
       test=stop_restart
   * - 20
     - serious
     - A core reset while clk_pix is stopped leaves the pixel side waiting to
       realign, and the next scan's first pixels, frame start included, are lost.
     - The core's read pointer follows the synchronized write pointer during its
       reset, and no answer from clk_pix is needed.
     - test=resets (rst_core_n while clk_pix is stopped, then a new scan)


Release 1.1 supply change
=========================

The change carries the met5 supply straps of the release 1.0 layout to the die
edges by a metal-only ECO (eco/supply_pins.tcl), and signs it off as lpc_eco1.
runs/eco1_supply_pins.rst records the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 21
     - serious
     - The frozen check's pins item compares signal pins only, and a via4 change
       shows under met4. Listing the supply pins under except would either fail
       or clear the lower layers of both supply nets.
     - The ECO changes met5 alone, and nothing is listed under except. The
       supply pins are judged by the project's own targets instead.
     - sign-off of lpc_eco1, frozen (every layer from li1 to via4 unchanged);
       scripts/check_supply_pins.py in make signoff
   * - 22
     - serious
     - An abstract that obstructs met5 over the whole outline still covers a pin
       that reaches the edge, so the chip's router can't land on it.
     - eco/open_supply_pins.py opens met5 over every supply pin, grown by the
       met5 spacing, and obstructs the rest.
     - scripts/check_supply_pins.py in make signoff; it fails on the release 1.0
       abstract and on the abstract that flow/view_block.tcl writes from the
       ECO's layout
   * - 23
     - serious
     - Carrying the short vccd1 strap and the two vssd1 pieces to the edges
       crosses met5 fill, which the routing check reports as a short to fill, and
       puts a vccd1 end 3.6 um from a vssd1 end.
     - Those three stay as wires under the obstruction and are no longer pin
       shapes.
     - sign-off of lpc_eco1, routing and drc; scripts/check_supply_pins.py (39
       pin shapes, every one from edge to edge)
   * - 24
     - serious
     - An edge-fed analysis that takes any wire end within 10 um of an edge as fed
       can't fail on release 1.0 and can't see this change.
     - The sign-off's ir check is fed at the supply pins' outer ends (power.sources
       generated by scripts/power_sources.py), 5 um inside the edges for release
       1.0 and at the edges for release 1.1. The project's own drop script is
       gone.
     - sign-off of lpc and lpc_eco1, ir; make check-power-sources compares the
       committed lists with the layouts
   * - 25
     - serious
     - A new reset test that fails would leave both configurations open, and could
       be hidden by dropping it.
     - A failing test stays in as a row of tb/pending with its figure and
       diagnosis, and the README then says that the release is not signed off.
     - the reset runs in runs/stop_restart.rst; tb/pending


Release 1.2 recovery
====================

The plan of the release 1.2 power and area recovery was reviewed before the
changes were made. Rows 26 to 29 keep its four findings.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 26
     - serious
     - Every new gate hung under the root gate. The settings shadows and the
       line-start stamp run on the free clk_core, because the specification keeps
       them working during a core stop, so a line start during a stop would keep
       the previous stamp and a settings set would be lost or stall its handshake.
       The sample FIFO storage is on clk_ifm and can't sit under the root gate.
     - Each gate takes the clock that its flops used before: free clk_core for the
       settings shadow, the coefficient and answer words, the record and the
       result table, the domain clock for the FIFO storage and the register port.
       No gate sits under the root gate.
     - test=stop_restart (seeds 3 and 8) and test=long_stop of the top-level
       testbench; tb/unit/lpc_gates_tb.sv test=stop (a line start and a settings
       set inside one core stop), which fails with the record or settings gate
       on the root gate's output
   * - 27
     - serious
     - A gate among 16 flops adds about 0.45 ns at ss, and the latest clk_core
       sink had 0.41 ns left to 3.5 ns. A gate on an SRAM clock pin leaves about
       0.05 ns.
     - The first tree runs measured insertion with gates under the root gate
       (per entry and per array on the column buffer and the output FIFO): each
       put the tree 0.3 to 0.4 ns later, so those groups and the SRAM clocks stay
       ungated. The remaining gates sit on the free clock and the other domains.
     - the project's clock-tree report at every corner and mode
       (make clock-trees), and the sign-off's clocks check
   * - 28
     - minor
     - A hold exception to the functional D pin of every scan flop in shift also
       drops hold from the input ports (ifm_y[2], 0.086 ns at ff), which must stay
       timed.
     - The exception runs from another clock's register clock pins to the
       functional D pins of scan flops only. Ports, paths within one clock, scan
       inputs, reset pins, non-scan flops and the macros stay timed.
     - scripts/check_hold_exceptions.tcl in make signoff (fails on an exception
       that names a port, a reset pin, SCD or a macro pin); the sign-off's
       constrained, exceptions and slack checks in shift
   * - 29
     - minor
     - Sizing recovery guarded only by clk_core setup would downsize the new reset
       trees first, and clk_xfer setup isn't guarded at all.
     - The reset trees are dont_touch once built and the clock trees are left
       alone. The one recovery tried (repair with -recover_power after the
       timing repair) cost 0.6 ns of worst setup slack at the tree stage for no
       area, and is not used.
     - recovery and removal per domain in runs/timing_record.rst; setup per clock
       in the sign-off's slack check


Release 1.3 review
==================

The plan of release 1.3 adds ``lpc100``, a second grade of the block with clk_core
at 10.000 ns, built from the same RTL and flow. Rows 30 to 34 keep the five
findings of its review.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 30
     - serious
     - With only the period and the uncertainty changed per grade, the clk_core
       crossing bounds stay at 12.121 ns on ``lpc100``. After a core stop the
       core drains the pixel FIFO one entry per 10 ns. A read pointer bit that
       flips at 0 ns over an 11.8 ns route and the next one, flipping at 10 ns
       over 1 ns, both reach a clk_pix edge at 11.5 ns, one old and one new, which
       is neither pointer. The sign-off accepts any bound.
     - Only the clk_core period is set per grade. The fast grade's functional
       constraints are made from ``lpc``'s, so the uncertainty, the crossing
       bounds and the func scan budgets follow the period.
     - make check-constraints-made (constraints/lpc100_func.sdc made from
       constraints/lpc_func.sdc by make constraints); the crossing rows of
       ``lpc100`` in the timing record
   * - 31
     - serious
     - The filter settings count core cycles. MAX_AGE = 1,500 is 18.2 us on
       ``lpc`` and 15.0 us on ``lpc100``, so a 16 us interferometer pause flags
       lines on one grade only, and the same GAIN_PITCH corrects 17.5% less pitch
       at 100 MHz. GAIN_D, which turns a Y error into cycles of delay, is off by
       the same 17.5%.
     - The specification states the unit of each setting, GAIN_D included, and
       the integration notes give both grades' values for the same stage and time
       constants.
     - the integration notes, section Filter settings per grade; the grade bench
       in tb/grade (``lpc100`` at 10 ns with scaled settings, held to ``lpc``'s
       correction)
   * - 32
     - serious
     - The plan built scan_en as a tree to close ``lpc``'s area item. Its 7,568
       pins in groups of 16 need at least 473 leaf buffers (about 1,800 um2), so
       the tree saves at most about 5,400 um2 against the 6,245 um2 miss, and
       at the reset trees' density it would come out larger than the repair
       chains. The power and area record names the tree-stage setup margin
       (about 17,100 um2) as the cause, and no margin between 0 and 1.9 ns was
       tried.
     - ``lpc``'s tree-stage margin is set from a trial in that range that keeps
       +1.6 ns at sign-off. The scan-enable tree is kept only if a trial shows it
       smaller.
     - ``lpc``'s cell area and clk_core setup in the release 1.3 record
   * - 33
     - minor
     - At 10.000 ns clk_reg (40 ns) and clk_ifm (50 ns) rise at one fixed core
       phase in the locked bench, so the soft-reset and settings sweeps see each
       crossing at one phase only, and their second round repeats the first.
     - The fast grade's functional runs use 9.95 ns, within the sign-off's 1% and
       dividing neither period. The workload runs at 10.000 ns.
     - the runs of design_lpc100.json (+period_ns=9.95 on every functional run,
       the workload at 10.000 ns)
   * - 34
     - minor
     - The plan held recovery to be independent of the period. It is a next-edge
       check, so core recovery at ss falls from +7.638 to about +5.58 ns and the
       core soft reset from +10.869 to about +8.75 ns.
     - Recovery is budgeted with setup for the fast grade, and the specification
       says that it loses period.
     - recovery and removal per domain in the timing record of each grade


Release 1.4: grade code in the ID register
==========================================

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 35
     - serious
     - The equivalence script, synthesis, the four-state reset runs and the grade
       bench read design.json or name rtl/ files. A correct ECO layout reads ID bits
       1:0 as 1,0 where the reference built from rtl/ gives 0,1, so the proof fails,
       while the four-state runs and the grade bench simulate release 1.3's RTL and
       pass whatever the ECO does.
     - The ECO has its own design description (design_lpc100_eco1.json) with the
       patched copy of the package, and every step that reads the design takes it.
       The four-state runs and the grade bench are recorded as RTL runs of the
       patched copy.
     - the proof of the routed ECO netlist against the patched RTL, and the proof
       against the unpatched RTL, seen to fail at reg_rdata bits 1 and 0 alone
   * - 36
     - serious
     - A patched copy of the locked bench could also delete one of its checks, and
       the lock, which compares only tb/lpc_tb.sv, would still pass while the bench
       that judges the ECO is weaker.
     - The locked bench runs unchanged on the ECO. The check of the specified ID is a
       small bench of the project's own (tb/id).
     - the sign-off bench and gate simulation of lpc100_eco1 with the lock compared
   * - 37
     - minor
     - The locked bench takes its expected ID from the package, so it passes any
       patched value. A new check written against ID_VALUE would pass a wrong patch
       (0x4C504320).
     - The ID bench compares with the specification's literal for the grade, which
       each design description passes to it.
     - the ID bench with the package patched to 0x4C504303, seen to fail while the
       locked bench passes
   * - 38
     - minor
     - No checksum of release 1.3's DEF is kept, and make signoff rebuilds lpc100
       before the ECO. A changed tool would give another start, and the frozen check
       would pass against it.
     - The sha256 of the release 1.3 DEF, built once from a clean clone of 5da4320,
       is committed in eco/, and the ECO stage stops on any other start.
     - the ECO stage's start check, seen to stop on a changed DEF
   * - 39
     - minor
     - The planned keep list had neither netlist nor logic, and the router's own
       cells (antenna diodes, fillers, hold or repair buffers) carry their own names.
       A resized start cell would pass placement and the clock tree check and show
       only in cells_resized.
     - Netlist is kept. Every cell that the ECO adds, diodes and fillers included,
       carries the prefix ``eco_id_``, and no start cell is resized. cells_moved must be
       0, and cells added, removed and resized at most 100 together.
     - the frozen check of lpc100_eco1 and its goals
   * - 40
     - minor
     - ID_VALUE is one constant for both grades. Merging the patch into rtl/ at a
       later rebuild would make ``lpc`` read 0x02, which only the ID bench would
       catch, since the locked bench takes its value from the same package. The
       merged RTL would also no longer rebuild the release 1.3 database, so the start
       check would stop the ECO.
     - The merge is one change: the ID gets a source per grade set by each design
       description, the locked bench compares against a per-run value through the
       lock, and eco/ and lpc100_eco1 are retired.
     - the later release that rebuilds the 100 MHz grade from synthesis
   * - 41
     - minor
     - The plan called the change a clk_reg path only. reg_rdata also takes
       answer_data from the clk_core side, so the rebuilt cone holds crossing paths
       bounded at 10 ns.
     - The specification says so, and the ECO record gives the slack of both kinds
       before and after, with the crossings result.
     - sign-off crossings and slack of lpc100_eco1
   * - 42
     - serious
     - A testbench written from the interface description expects ID 0x4C504301 on
       every grade and fails a correct ECO layout. The specification also said that
       the grades differ only in the clk_core period.
     - The interface description gives both fields of ID and each grade's value, and
       the specification names the ID as the other difference between the grades.
     - the ID bench on ``lpc``, on the patched RTL and on the routed ECO netlist
   * - 43
     - serious
     - The cut may take any start net with the wanted function, including a reg_addr
       or reg_req net ahead of the hold buffers of release 1.3. With 0 ns of minimum
       input delay and about 3 ns of clk_reg insertion, a new term built from the
       undelayed copy misses hold.
     - The cut takes nets of the old cone first, which stand behind its input and
       hold buffers. Setup and hold are checked at every corner after routing, and
       any repair adds buffers under the ECO's prefix.
     - hold and setup of reg_rdata bits 1 and 0 before and after the ECO, and the
       sign-off timing of lpc100_eco1
   * - 44
     - minor
     - The frozen check bounds cells but not wires. A route that rips up signal nets
       or clk_reg tree wires next to the new cells passes it, although a clock wire
       change moves skew.
     - A goal bounds nets_rerouted as well, and the clock trees are reported again on
       the ECO layout.
     - the nets_rerouted figure of lpc100_eco1 and its clock-tree report
   * - 45
     - minor
     - No run shifts the chains of the ECO layout. A rewired scan data pin or a
       removed cell on chain 8, which holds reg_rdata bits 1 and 0, would reach the
       hand-off unseen.
     - The scan shift simulation runs through all ten chains of the routed ECO
       netlist.
     - the scan shift of lpc100_eco1
   * - 46
     - minor
     - ``lpc100`` of release 1.3 reads 0x4C504301 like ``lpc``. Software that chooses
       its settings from bits 7:0 loads ``lpc``'s values there, about 17.5% off, and
       software that matches the whole word rejects release 1.4's ``lpc100``.
     - The integration notes say that software identifies the block by bits 31:8 and
       the grade by bits 7:0 from release 1.4, and that a release 1.3 ``lpc100`` must
       be known from the chip's clock plan.
     - the integration notes (documentation only)


Release 1.5: the 5-tap derivative
=================================

The plan of release 1.5 adds ``lpc5``, the same RTL at TAPS = 5 with seven line
banks and three coefficient macros, and takes TAPS and the ID code from each
level's design description. It was read once against the requirements, with the
locked testbench, model, package and ECO files as evidence where a case turned
on them. Rows 47 to 51 keep its two serious and three minor findings.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 47
     - serious
     - The top-level testbench frees a bank once output line i + 1 has read input
       line i (certainly_freed, certainly_held), which holds at 3 and 4 taps only.
       At 5 taps output line i + 2 reads it too, and the RTL rightly keeps the
       bank. In test=backpressure (seed 19) a long east stall early in output line
       9 of frame 1 holds frame 1 lines 7 to 9 and frame 2 lines 0 to 3, all seven
       banks, so the design drops frame 2 line 4. The bench frees line 7 after
       output line 8, counts six banks and reports line 4 as never produced.
     - The testbench leaves the lock for release 1.5. Its last reader becomes
       output line i - TAP_FIRST, and any other change needs a 5-tap run as its
       reason. Every check stays, 4-tap behaviour is unchanged, each change is
       listed against release 1.4, and the bench is locked again after the
       release. The model stays locked.
     - test=backpressure (seed 19) and every other run of the testbench on
       ``lpc5``, and unchanged on ``lpc`` and the ECO (runs/bench_5tap.rst)
   * - 48
     - serious
     - The package takes the ID code from a define so that ``lpc5`` can read its
       own. The ECO's patch edits exactly that line and is applied without fuzz,
       so it is rejected, ``lpc100_eco1`` no longer builds, and make signoff and
       make release fail.
     - The ECO takes code 0x02 from its own design description, which lists the
       RTL as it stands. Its final DEF is compared by sha256 with that of release
       1.4, which shows that it still builds the released layout.
     - the ECO's start check and the final DEF against
       released/lpc100_eco1_release_1_4.sha256 in make signoff, with its
       equivalence proof and ID bench
   * - 49
     - minor
     - A die-area ceiling of 7,550,000 um2 was said to cover 20% of cell-area
       growth. By the rule of ``lpc``'s outline (10 um width steps, its core
       margins) the largest die under it is 2,320 x 3,248 um, which holds
       0.720 mm2 of cells, 14% over the estimate. 20% (0.756 mm2) needs
       2,340 x 3,276 um.
     - The ceiling is 7,670,000 um2 in the sign-off limits, and the specification
       gives the derivation.
     - the sign-off's goals on ``lpc5``, and the floorplan check at 45% and 1.4
   * - 50
     - minor
     - The plan called cells = 86,000 a cap. The sign-off's size check allows 1.5
       times the setting, so synthesis could reach 129,000 cells, three times the
       estimate.
     - The specification states the setting and the 1.5 factor, and the
       synthesis record gives the synthesized count against the 43,000 estimate.
     - the sign-off's size check on ``lpc5``, and runs/lpc5_synthesis.rst (to
       come)
   * - 51
     - minor
     - Release 1.4 gave ID bits 7:0 to the clock grade. ``lpc5`` at 82.5 MHz
       reading 0x03 would make software that takes any value other than 0x01 as
       the 100 MHz grade load a MAX_AGE of 1,818 cycles, 22 us in place of
       18.2 us, and use samples that should be flagged as stale.
     - Bits 3:0 keep the clock grade and bits 7:4 give the derivative (0 for 4
       taps, 1 for 5 taps), so ``lpc5`` reads 0x4C504311 and the released parts
       keep their values.
     - the ID bench on every level (``lpc``, the ECO and ``lpc5``), and the
       registers run of the top-level testbench


Release 1.6: spare cells and a metal-only fix on ``lpc5``
=========================================================

The plan of release 1.6 places islands of spare cells in ``lpc5``, lays it out
again as the base of later changes, and makes the ECO ``lpc5_eco1`` on it in metal
alone: a COEF_DATA write to a coefficient macro that the level does not have ends
with reg_error. It was read once against the requirements, with the ECO scripts
and records of release 1.4, the RTL of the register port and the Liberty tables
as evidence. The reading also took the new refusal term through macro fields 0 to
3, RUN = 1, STOP, soft reset and a reg reset, and found nothing but the intended
change. Rows 52 to 56 keep its three serious and two minor findings.

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 52
     - serious
     - The ECO route of release 1.4 rips up the touched nets and lets the router
       rework the whole block. On ``lpc100_eco1`` it rebuilt 110 nets and moved 45
       neighbours, among them two clk_core leaf nets and four reset nets. Neither
       a wire type nor dont_touch keeps the router off a neighbour or a clock
       trunk, and the frozen clock_tree item compares cells, places and sinks but
       no wires. The 40-net goal and the ban on rerouted clock and reset nets would
       both fail, and the sign-off would pass a moved clock wire.
     - Only the new nets are routed, in a session of their own that reads the
       DEF with every other net held as special wiring. Their wiring is spliced
       into the patched DEF, and the ECO stage stops if any other net's wiring
       differs from the base.
     - the ECO stage's wiring comparison (eco/compare_wires.py), seen to stop on
       a changed net (runs/lpc5_eco1.rst), the sign-off's nets_rerouted figure of
       ``lpc5_eco1``, and the list of rerouted nets by class in
       runs/lpc5_eco1.rst
   * - 53
     - serious
     - Islands 300 um apart let a fix stretch a net by 300 um, about 50 fF of
       wire. At ss a size-1 driver reaches the 0.5 ns slew limit near 36 fF
       (dfrtp_1), 31 fF (nand2_1) or 14 fF (a21oi_1), so the stretched net ends
       near 0.9 ns. On ``lpc100_eco1`` a 220 um net from a small cell gave
       1.333 ns, and start nets stretched by 80 to 140 um missed by up to
       0.073 ns until new buffers mended them, which a change in metal cannot
       add.
     - The pitch is derived from a size-1 driver's reach at ss and recorded: a
       scan flop's Q reaches 89.6 um, so islands stand 80 um apart. Each holds
       8 cells, one of them a size-4 buffer, 5,824 cells and 5.0% of the cell
       area in all, more than the 2% first estimated, because the drivers' own
       loads shorten the reach. The fix was tried on the base and its new nets
       extracted at ss. The first mapping stretched the net of a size-1 complex
       gate, whose 20 to 30 um reach no grid serves, to 0.775 ns, so the mapping
       moved to an input that a buffer drives. The islands stayed.
     - the sign-off's electrical check of ``lpc5_eco1``, and the trial of the fix
       on the base (runs/lpc5_spares.rst)
   * - 54
     - serious
     - The ECO stage of release 1.4 looks for changed registers with 8,192 random
       patterns. The refusal changes a next state only when about 21 inputs hold
       given values together (a write request to 0x11 with both macro bits set,
       and STOP, STOPPED, the soft and core resets, RUN and the core's run state
       at 0), about once in 2 million patterns. The stage would see it in about
       one run in 250 and patch nothing in the rest.
     - The changed registers are found by a proof on each register's data input
       between the base netlist and that of the patched RTL. The stage is given
       the expected list and stops when the proof finds any other register.
     - the ECO stage's comparison of the registers that the proof finds with
       eco/lpc5_eco1_registers.txt, and the proof of the ECO's routed netlist
       against the patched RTL
   * - 55
     - minor
     - The plan expected the proof against the unpatched RTL to fail at
       COEF_INDEX too. COEF_INDEX steps when a load completes, and its next state
       does not read the refusal term, so it differs only a cycle later and a
       proof that pairs registers sees no difference there. The proof fails at
       about 50 other points.
     - The expected points are reg_ack, reg_error, access_state, access_toggle
       and the held access_write, access_select, access_index and access_data,
       50 in all. The directed bench checks COEF_INDEX after every write.
     - the failing proof of ``lpc5_eco1``'s routed netlist against the unpatched
       RTL, which make signoff runs and holds to that list (runs/lpc5_eco1.rst),
       and the refusal bench (tb/eco)
   * - 56
     - minor
     - The flow keeps a tie cell apart from its neighbours only while it
       legalizes. Island cells that their own script places and fixes skip that
       step, and a tie beside an o21ai_0 breaks the kit's npc.2 rule in the base's
       DRC.
     - Every island keeps one free site on each side of its tie cell, and the
       spare-cell check (make check-spares) tests each tie for it.
     - the sign-off's DRC of ``lpc5``, and the spare-cell check's tie gap, seen to
       fail on an island without the gap (runs/lpc5_spares.rst)

Faults found in the RTL of release 1.6
======================================

Four faults were found in the released RTL on legal input. They are kept here with
the same columns, and each is covered by a check that fails on the release 1.6 RTL
(runs/rtl_repairs.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 57
     - serious
     - LINE_PIXELS = 420, FRAME_LINES = 8, CONTROL = 0 in output line 4, then
       LINE_PIXELS = 270 and CONTROL = 1 and a 270 x 8 frame: the plan held in READY
       was made for 420 pixels and ended after 270, the predictor's freed count
       passed the issued count, the fetch stopped and the RUN = 0 acknowledge never
       came. A reg reset in an output line did the same through the reset settings.
     - A frame cut by RUN = 0 gives no further line: a plan not yet started is
       dropped and the frame's banks are freed. The predictor ends each line on
       LINE_PIXELS as it stands, which cannot change while a frame's lines are
       issued, and a RUN = 0 applied while the root gate is closed reaches the
       gated logic at the first edge after the restart.
     - test=repairs (RUN = 0 at 420 -> 270, 256 -> 156 and 256 -> 300 x 5, a reg
       reset at six points of an output line, RUN = 0 inside a core stop), and the
       core stop unit bench
   * - 58
     - serious
     - 128 x 8 frames back to back with out_ready low for 3.5 to 4.5 frame times
       from frame f's output line 0: frame f + 4 carried frame f's 2-bit tag, was
       stored as frame f, and its pixels came out unflagged in frame f's lines.
     - The intake refuses whole a frame that would start three frames ahead of the
       output frame, so the core's count stays within output_frame - 1 ..
       output_frame + 2 and no tag aliases however long the stall. The pixel side
       marks the first entry after a dropped frame start, in place of the tag test.
     - test=repairs (stalls of 3.5, 3.8, 4.15 and 4.5 frame times, and a core stop
       across five frame starts)
   * - 59
     - serious
     - Frame f whole, frame f + 1 cut in line 0 or 1 (short line or pixel reset),
       frame f + 2 whole while frame f still leaves the east port: lines 0 and 1
       of frame f + 2 were refused with two banks free and never produced.
     - Lines of output_frame + 2 keep free banks like those of output_frame + 1.
     - test=repairs (the four short-frame variants), and test=reset_transfer
   * - 60
     - serious
     - LINE_PIXELS = 256, FRAME_LINES = 8, rst_reg_n low for four clk_reg cycles at
       pixel 98 of line 2 with clk_pix running: the pixel side took its line and
       frame lengths combinationally from the register port, whose reset returned
       them to 1,024 x 64 at once, asynchronous to clk_pix, so the frame's end was
       never written and the change reached the FIFO's write pointers and the
       storage clock gate's enable unsynchronized. The crossing check passed it
       under a static waiver whose reason did not hold for a reset.
     - The pixel side counts each frame with a copy of its own, loaded from the
       registers at the frame start, so a reg reset never changes a frame in
       progress (row 61 gives the load). The static entry names only the
       geometry bits and gives the reset case that the RTL does not enforce.
     - the whole-block unit bench (lpc_gates_tb +test=reg_reset), the register
       port's unit bench, and the sign-off's crossing check. No effect shows at the
       ports, since a reg reset also clears RUN.

Faults found in the RTL of release 1.7
======================================

Two faults were found in the release 1.7 RTL on legal input, and a third came up
while the second was repaired. Each is covered by a check that fails on the
release 1.7 RTL (runs/rtl_repairs_1_8.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 9 33 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 61
     - serious
     - A 256 x 6 scan ends and clk_pix stops, LINE_PIXELS = 284 is written under
       RUN = 0, and the next scan's frame start comes on the first clk_pix edge of
       the restart: the pixel side still counted 256 x 6, because its copy arrived
       by a handshake that moves only on clk_pix edges, and all six lines came out
       flagged. Raising FRAME_LINES lost the frame's last lines in the same way.
     - The handshake is gone. The pixel side loads LINE_PIXELS and FRAME_LINES
       from the registers at each frame start, through a clock gate that the frame
       start enables, and counts the frame with that copy. The crossing is listed
       as static, with the reg-reset case that the RTL does not enforce.
     - test=repairs (284 x 6, 256 x 6 and 256 x 9 after a stopped clk_pix, frame
       start on the first edge), and the unit benches of the intake, the register
       port and the whole block
   * - 62
     - serious
     - Frame B cut by RUN = 0 in line 1, frames C to E while RUN is 0, then frame
       F: F's lines 0 and 1 took B's filter results, which had the same 2-bit
       pixel-side tag and index, and came out unflagged at B's positions. Frames
       of one or two lines, cut by the next frame start, did the same.
     - Each line start empties the result table entry of its parity, so a valid
       entry is always the newest line of that parity. The writer may copy only
       from the second cycle of a line, two edges after the entry is emptied.
     - test=repairs (both cases), and the intake's unit bench, which checks the
       two-edge order in every test
   * - 63
     - serious
     - RUN = 0 while the intake was two frames ahead of the output frame moved
       the read side to the intake's frame, and the banks of the old output frame
       then carried the tag output_frame + 2. They were kept, later frames lost
       lines for want of a bank, and four frames on their old lines came out
       unflagged as lines of a new frame.
     - A bank two frames ahead of the output frame is kept only while the
       intake's own count is two ahead as well.
     - test=repairs (a stalled east port with RUN = 0 as the stall ends)
