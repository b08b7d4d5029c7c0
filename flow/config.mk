# Layout settings for lpc, by stage of the flow. The grade's own settings come
# from flow/grades.mk.

LPC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
LPC_FLOW := $(LPC_ROOT)/flow
include $(LPC_FLOW)/grades.mk
export LPC_BUILD ?= $(LPC_ROOT)/build/$(GRADE)

export DESIGN_NAME = lpc
export PLATFORM = sky130hd
export WORK_HOME = $(LPC_BUILD)/orfs

# Design: the synthesized netlist and the functional constraints
export VERILOG_FILES = $(LPC_BUILD)/synth/lpc.v
export SYNTH_NETLIST_FILES = $(LPC_BUILD)/synth/lpc.v
export SDC_FILE = $(LPC_ROOT)/$($(GRADE)_FUNC_SDC)

# The clock tree stage sources the constraints again, when SDC_FILE is gone,
# and hold in shift is repaired on the global routes
export LPC_FUNC_SDC = $(LPC_ROOT)/$($(GRADE)_FUNC_SDC)
export LPC_SHIFT_SDC = $(LPC_ROOT)/constraints/lpc_shift.sdc

# Macros and corners. The SRAMs have a typical view only, which both corners
# read from a run-time copy without its 0.04 ns pin slew limit.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(LPC_BUILD)/views/$(sram)_TT_1p8V_25C.lib)
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAM LEFs give no antenna values, so the router would leave long wires on
# their inputs unprotected. Run-time copies give each input pin 0.06 um2 of gate.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(LPC_BUILD)/views/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Netlist into the database. The flow keeps scan_en free, so that the shift
# paths are repaired like any other; both sign-off modes hold it constant.
export POST_SYNTH_TCL = $(LPC_FLOW)/flow_sdc.tcl
export REMOVE_ABC_BUFFERS = 0

# Floorplan: the level's fixed outline (flow/grades.mk), so that neither a new
# netlist nor an ECO can move it. The core sits on the site and row grid, 11
# sites and two rows in from the die edge. Then scan flops, macros, pins, taps
# and grid.
export DIE_AREA = $($(GRADE)_DIE_AREA)
export CORE_AREA = $($(GRADE)_CORE_AREA)
export POST_FLOORPLAN_TCL = $(LPC_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(LPC_FLOW)/pins.tcl

export MACRO_PLACEMENT_TCL = $(LPC_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 6 6
export TAPCELL_TCL = $(LPC_FLOW)/tapcell.tcl
export PDN_TCL = $(LPC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LPC_FLOW)/supply_pins.tcl

# Routing layers: signals on met1 to met4, met4 and met5 carry the grid
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LPC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LPC_FLOW)/placed.tcl
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_DETAIL_PLACE_TCL = $(LPC_FLOW)/tie_padding.tcl

# Clock trees. The constraints are read again once the trees stand, so that port
# budgets count from each tree's mean arrival, and timing is repaired after that
# at both corners.
export PRE_CTS_TCL = $(LPC_FLOW)/cts.tcl
export POST_CTS_TCL = $(LPC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# Setup is repaired at the tree stage to the grade's margin (flow/grades.mk)
export SETUP_SLACK_MARGIN = $($(GRADE)_SETUP_MARGIN)
export LPC_SCAN_ENABLE_TREE = $($(GRADE)_SCAN_ENABLE_TREE)
export LPC_MACRO_CLOCK_DRIVER = $($(GRADE)_MACRO_CLOCK_DRIVER)
export LPC_ROOT_GATE_CENTRED = $($(GRADE)_ROOT_GATE_CENTRED)
export LPC_LONG_CLOCK_NET = $($(GRADE)_LONG_CLOCK_NET)

# Spare-cell islands, behind the trees, on a level that gives their pitch
export LPC_SPARE_PITCH = $($(GRADE)_SPARE_PITCH)

# Global route. Hold in shift and antenna repair, with a margin of our own,
# follow in a session of their own (flow/shift_hold.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LPC_FLOW)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route and filler cells
export POST_FILLCELL_TCL = $(LPC_FLOW)/routed.tcl

# Metal fill and final report. The Makefile gives the GDS step its own copy of
# the stream layer table, since the platform sets KLAYOUT_TECH_FILE over ours.
export USE_FILL = 1
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0
