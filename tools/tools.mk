# Tool command lines for the Makefile at the root. Nothing outside tools/ names
# the tools, their options or their messages.

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr

# Version lines, so that a new tool release counts as a changed input
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version

# Synthesis: tools/synth.tcl reads the slow corner and the SRAM views
SYNTH = $(SYNTH_EXE) tools/synth.tcl -threads $(THREADS) \
	-lib "$(SLOW_LIB) $(SRAM_LIBS)" \
	-lef "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	-dont_use "$(SYNTH_DONT_USE)"

# The line of the synthesis log that gives cells, area and slack
SYNTH_SUMMARY = grep -h FLOW-040

# Place and route: the stock flow, with the router standing in for OpenROAD.
# The two -o keep the flow from running its own synthesis over our netlist.
# Every stage reads tools/layout_setup.tcl after loading the design. The tree
# builder spends skew on timing unless -max_skew bounds it, and 0.5 ns keeps
# 0.1 ns of the 0.6 ns target for extraction. The tree is built from size 2 and
# up: a size-1 inverter that the builder put on a long branch to an SRAM as
# delay read 0.47 ns later once extracted, and set the skew at 0.64 ns. A level
# may give the slew that the builder aims at (flow/grades.mk, _TREE_SLEW).
LAYOUT_SETUP := tools/layout_setup.tcl
CTS_CELLS := clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16 inv_4 inv_8 inv_12 inv_16
CTS_OPTIONS ?= -max_skew 0.5 -buf_list {$(addprefix sky130_fd_sc_hd__,$(CTS_CELLS))} \
	$(if $($(GRADE)_TREE_SLEW),-max_slew $($(GRADE)_TREE_SLEW))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	LAYER_PARASITICS_FILE=$(abspath $(LAYOUT_SETUP)) \
	CTS_ARGS="$(CTS_OPTIONS)" \
	-o $(abspath $(RESULTS))/1_2_yosys.v \
	-o $(abspath $(RESULTS))/1_2_yosys.sdc

# A plain session of the router, for checks on a saved layout
PNR = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# The same, stopping at any query that matches nothing or anything else dropped
# or guessed, around the script that LPC_SCRIPT names
PNR_STRICT = $(PNR_EXE) --no-guess -exit -no_init -threads $(THREADS) tools/strict.tcl
