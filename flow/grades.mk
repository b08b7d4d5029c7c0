# Speed grades of the block. Both come from one RTL (top module lpc) and one
# flow; a grade is chosen with GRADE=NAME on make's command line, and builds in
# build/NAME. Everything that differs between the grades stands here.
#
# What a grade sets:
#   _FUNC_SDC      functional constraints. lpc100's are made from lpc's by
#                  make constraints, with clk_core's period as the only change,
#                  so that what derives from it follows (uncertainty, crossing
#                  bounds, scan port budgets).
#   _DESIGN        design description: RTL defines (taps, ID code), the
#                  bench's core period and runs
#   _DIE_AREA, _CORE_AREA  the outline, fixed once derived (lpc's at RTL
#                  freeze, lpc5's from its first synthesis, by the same rule)
#   _BENCH_PERIOD  core period of the project's own four-state runs, in ns
#   _SETUP_MARGIN  setup slack that the tree stage repairs to, in ns
#   _FLOORPLAN_SETUP_MARGIN  the same for the sizing ahead of placement
#   _ROUTE_SETUP_MARGIN  the same at global route
#   _SCAN_ENABLE_TREE  1 builds scan_en as a buffer tree after the clock
#                  trees, 0 leaves it to the repairs
#   _MACRO_CLOCK_DRIVER  cell that drives each SRAM clock pin after the tree,
#                  none if unset
#   _ROOT_GATE_CENTRED  1 moves clk_core's root gate to the middle of its
#                  sinks before the tree is built
#   _TREE_SLEW     slew in ns that the clock tree builder aims at, at the
#                  slow corner; the library's limit if unset
#   _LONG_CLOCK_NET  length in um above which a clock net's tree cell takes
#                  size 16 after the tree is built; none if unset
#   _MACRO_CLOCK_SLEW  limit on the SRAM clock pins' slew at the typical
#                  corner in make signoff, none if unset
#   _TREE_REPAIR, _ROUTE_REPAIR  failing: setup repair at the tree stage or at
#                  global route changes the cells of failing paths alone; all:
#                  it may resize any cell
#   _SPARE_PITCH   pitch in um of the grid of spare-cell islands; no spare
#                  cells if unset

GRADES := lpc lpc100 lpc5
GRADE ?= lpc

# lpc: clk_core at 82.5 MHz (12.121 ns), the main grade
lpc_FUNC_SDC := constraints/lpc_func.sdc
lpc_DESIGN := design.json
lpc_BENCH_PERIOD := 12.121
lpc_DIE_AREA := 0 0 2090.0 2926.0
lpc_CORE_AREA := 5.06 5.44 2084.72 2918.56

# The sign-off's setup slack has read between 0.01 ns below and 0.12 ns above
# the tree-stage estimate, so 1.7 ns keeps the specification's +1.6 ns. The sizing ahead of placement repairs to the same margin: with none
# the layout came out 15,000 um2 larger and missed hold by 0.026 ns. Setup
# repair at global route changes failing paths alone, because with any margin
# it resized 4,671 cells on paths that met. A scan-enable tree came out 117 um2
# larger than the repair chains it replaced (runs/speed_grade.rst), so it stays
# off.
lpc_SETUP_MARGIN := 1.7
lpc_FLOORPLAN_SETUP_MARGIN := 1.7
lpc_ROUTE_SETUP_MARGIN := 0
lpc_SCAN_ENABLE_TREE := 0
lpc_TREE_REPAIR := all
lpc_ROUTE_REPAIR := failing

# With the release 1.7 RTL the stamp table's 81 flops behind each of its gates
# spread over 250 x 810 um, the builder's default slew aim left root stages near
# 0.35 ns, and clk_core reached 3.603 ns at ss. The slew aim and the size-16 cells
# on long clock nets that serve lpc5 (runs/lpc5_first.rst) took it to 3.300 ns.
# The release 1.8 RTL gave 3.516 ns with the root gate where the placer left it,
# and 3.248 ns with the gate in the middle of its sinks' box.
lpc_TREE_SLEW := 0.15
lpc_LONG_CLOCK_NET := 400
lpc_ROOT_GATE_CENTRED := 1

# lpc100: clk_core at 100 MHz (10.000 ns)
lpc100_CORE_PERIOD := 10.000
lpc100_FUNC_SDC := constraints/lpc100_func.sdc
lpc100_DESIGN := design_lpc100.json
lpc100_DIE_AREA := $(lpc_DIE_AREA)
lpc100_CORE_AREA := $(lpc_CORE_AREA)
# A size-2 leaf drove seven flops over 84 um at 159 ps of typical slew
# (runs/release_1_8.rst).
lpc100_SMALL_LEAF_SPAN := 60
# 9.95 ns divides neither clk_reg's 40 ns nor clk_ifm's 50 ns, so that their
# crossings are seen at walking core phases; the workload runs at 10.000 ns.
lpc100_BENCH_PERIOD := 9.95

# lpc100 needs 0 ns at sign-off, and 0.3 ns covers more than twice the largest
# gap seen between the tree-stage estimate and the sign-off. Its area is only
# recorded, so global route may resize any cell for slack.
lpc100_SETUP_MARGIN := 0.3
lpc100_FLOORPLAN_SETUP_MARGIN := 0.3
lpc100_ROUTE_SETUP_MARGIN := 0
lpc100_SCAN_ENABLE_TREE := 0
lpc100_TREE_REPAIR := all
lpc100_ROUTE_REPAIR := all

# lpc5: the 5-tap derivative at 82.5 MHz, with ten macros on an outline of its
# own. Its setup target is 0, as for lpc100, so it takes lpc100's margins. Its
# SRAM clock pins are held to the registers' 150 ps at the typical corner, so
# each one's leaf driver is sized up for the macro pin and its wire.
lpc5_FUNC_SDC := constraints/lpc_func.sdc
lpc5_DESIGN := design_lpc5.json
lpc5_BENCH_PERIOD := 12.121
lpc5_DIE_AREA := 0 0 2280.0 3192.0
lpc5_CORE_AREA := 5.06 5.44 2274.70 3185.12
lpc5_SETUP_MARGIN := 0.3
lpc5_FLOORPLAN_SETUP_MARGIN := 0.3
lpc5_MACRO_CLOCK_DRIVER := sky130_fd_sc_hd__clkbuf_16
lpc5_MACRO_CLOCK_SLEW := 0.150
lpc5_ROOT_GATE_CENTRED := 1
# With the release 1.8 RTL the 0.15 ns slew aim and size 16 over 400 um gave
# 3.798 ns, every clk_core sink between 3.3 and 3.8 ns behind a tree 14 to 19
# levels deep. A 0.12 ns aim, size 16 over 250 um and the root gate in the middle
# of its sinks' box gave 3.446 ns (runs/release_1_8.rst).
lpc5_TREE_SLEW := 0.12
lpc5_LONG_CLOCK_NET := 250
lpc5_ROUTE_SETUP_MARGIN := 0
lpc5_SCAN_ENABLE_TREE := 0
lpc5_TREE_REPAIR := all
lpc5_ROUTE_REPAIR := failing

# lpc5 is the base of metal-only fixes. Its spare-island pitch is 10% under the
# reach of a size-1 driver at ss within the 0.5 ns slew limit, which
# scripts/spare_reach.py derives from the slow Liberty and the wire capacitance.
lpc5_SPARE_PITCH := 80

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
