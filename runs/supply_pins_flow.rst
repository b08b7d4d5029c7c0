======================================
Release 1.2: supply pins from the grid
======================================

Release 1.1 reached its supply pins by an ECO on the routed database. Release
1.2 has no supply ECO, so the grid script must leave the met5 straps and pins
as that ECO left them: each of the 39 full straps (19 vccd1, 20 vssd1) one shape
from x = 0 to 2090 um, each rail's pin made of those shapes alone, and the short
vccd1 strap (y = 648.13 um) and the two vssd1 pieces (y = 1144.10 um) left as
wires.

The grid
========

``-extend_to_boundary`` on the met5 straps draws the full straps to both die
edges, and nothing else moves. It is not enough for the pins, for two reasons
that we saw on the release 1.0 floorplan before the first full run:

* pdngen pins a strap that reaches the die edge only with a 1.6 um square at
  each end (78 squares), even without ``-pins``.
* pdngen adds the three short straps itself, to join the rails in the bank
  channels, and with ``-pins met5`` it makes each of them a pin shape. No edge
  reaches them.

Two other ways failed. Pins drawn before pdngen as fixed full-length shapes
made pdngen skip the 39 straps under them, so the grid had no met5 straps at
all. A second pdngen call in the same script, to draw the pins afterwards,
ended in an error, because the straps of the first call stood in its way.

flow/pdn.tcl therefore keeps ``-pins met5``, and flow/supply_pins.tcl, the
step after the grid, rebuilds the pins. Each rail gets one pin with one shape
per met5 strap that spans the die from edge to edge, as the ECO did. (The first
runs did this from a trace on the grid command inside flow/pdn.tcl, with the
same result.) The floorplan log shows:

.. code-block:: text

   vccd1: 19 met5 straps from die edge to die edge, one pin shape each
   vssd1: 20 met5 straps from die edge to die edge, one pin shape each

The views and the feed points now come from build/lpc/final. The abstract is
written by flow/view_block.tcl and opened over the pins by
flow/open_supply_pins.py (39 pin shapes opened by 1.6 um, 40 obstruction
rectangles). scripts/power_sources.py now takes only pin ends on the die edges
from the DEF's DIEAREA and fails when a rail has none on one edge.

Runs
====

All runs are on 4 threads in a clean build folder: ``make final`` (3.1 min),
``make views check-supply-pins check-power-sources`` (1.1 min) and
``signoff run signoff/lpc.toml --only layout,decks`` (21.2 min).

Compared with the release 1.1 DEF, the 42 met5 wires are equal, the 39 pin
shapes are equal (only their order in the pin differs), and the supply nets
have the same 30,906 vias of each kind. No fill on any layer lies outside the
core, and the met5 fill keeps 3.1 um from every strap, as in release 1.1. The
only shapes outside the core are the 39 met5 straps and the ends of the met4
straps on the outer rails, which release 1.0 also had.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (ECO)
     - Grid script (this run)
   * - met5 pin shapes, vccd1 and vssd1
     - 19 and 20
     - 19 and 20
   * - pin shapes that touch both the west and the east edge
     - 39 of 39
     - 39 of 39
   * - met5 obstruction within 1.6 um of a supply pin
     - none
     - none
   * - feed points, vccd1 and vssd1
     - 38 and 40, at x = 0.8 and 2089.2 um
     - the same list
   * - static drop, vccd1 (sign-off, ir)
     - 0.818% (14.7 mV)
     - 0.803% (14.4 mV)
   * - static drop, vssd1 (sign-off, ir)
     - 0.865% (15.6 mV)
     - 0.868% (15.6 mV)
   * - current in at the west and east edges, vccd1
     - 34.57 and 36.01 mA
     - 34.54 and 35.88 mA
   * - current in at the west and east edges, vssd1
     - 37.43 and 33.15 mA
     - 37.39 and 33.02 mA
   * - power as sign-off counts it
     - 127.0 mW
     - 126.7 mW
   * - DRC markers, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The drop moves because this layout is not the release 1.0 layout cell for cell.
The netlist is the same file, but the run placed 536,723 components against
534,465, and the worst vccd1 drop now sits at another cell. We did not look
into the cause.

From the sign-off run:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 73 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  ir           2 of 2 items passed, 490 s
           pass drop/vccd1: 0.80256 % (at most 3), 14.4 mV at _63588_ (739.22, 1373.6)
           pass drop/vssd1: 0.86778 % (at most 3), 15.6 mV at u_read_path.u_coef_table.g_ram[1].u_ram.u_sram (1259.57, 1920.35)
           note: static, with ideal supplies: vccd1 at the 38 points of power.sources; vssd1 at the 40 points of power.sources
   PASS  lvs          11 of 11 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1269 s
   SIGNOFF PARTIAL lpc (not signed off): 9 passed; not run: lock, design, ...

Checks seen failing
===================

scripts/check_supply_pins.py passes on the hand-off abstract and fails on the
abstract before met5 is opened:

.. code-block:: text

   39 of 39 supply pin shapes touch both the west and the east edge
   39 obstruction shapes within 1.6 um of a supply pin
   supply pins: build/lpc/final/lpc_obstructed.lef FAILS

scripts/power_sources.py refuses the release 1.0 DEF, whose pins end at the
core edge:

.. code-block:: text

   vccd1: 20 pin shapes, 0 feed points (0 west, 0 east)
   .../final/lpc.def: vccd1 has no pin shape on the west die edge

``make check-power-sources`` failed against the committed list of release 1.0
before ``make power-sources`` wrote the new one:

.. code-block:: text

   signoff/lpc_sources.toml is not the list of the current layout

Not checked
===========

The sign-off ran only its layout and deck checks, so timing, function, the
logic checks and the record were not run on this layout. No chip-level route
onto the pins was tried, and metal density was not checked.
