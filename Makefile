# Machair-LPC corrector, synthesis to GDS and the hand-off views

# build/ is a cache. Each stage keeps a stamp with the hash of its inputs and is
# redone only when that hash changes, whatever the files' dates. A stage removes
# only its own results, so that one redone to the same content leaves the later
# ones standing, which make has already taken for present.

include tools/tools.mk
include flow/grades.mk
export GRADE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.NOTPARALLEL:
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build/$(GRADE)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/orfs/results/sky130hd/lpc/base
LOGS := $(BUILD)/orfs/logs/sky130hd/lpc/base
PYTHON ?= python3

export LPC_BUILD := $(abspath $(BUILD))
# A stage setting that flow/config.mk does not carry; settings/cts.txt holds its value
export LPC_SMALL_LEAF_SPAN := $($(GRADE)_SMALL_LEAF_SPAN)

# Kit views
PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PDK_LIBS)/sky130_sram_macros/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_TT_1p8V_25C.lib)

# Scan flops are put in by the layout, and enable flops would need the slower
# scan twin, so synthesis uses neither.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
	sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
	sky130_fd_sc_hd__edf*

FUNC_SDC := $($(GRADE)_FUNC_SDC)
SHIFT_SDC := constraints/lpc_shift.sdc
DESIGN := $($(GRADE)_DESIGN)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')
CONFIG := signoff/$(GRADE).toml
NETLIST := $(BUILD)/synth/lpc.v

FLOORPLAN_SCRIPTS := $(BUILD)/settings/floorplan.txt flow/config.mk flow/flow_sdc.tcl flow/scan_cells.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl flow/floorplan_checks.tcl
PLACE_SCRIPTS := flow/config.mk flow/scan_cells.tcl flow/scan_stitch.tcl flow/placed.tcl flow/tie_padding.tcl

.PHONY: all constraints check-constraints-made synth unit-cells floorplan gplace place ci-flow check-floorplan check-constraints early timing clean FORCE \
	function equivalence test signoff release cts grt route final views views-check clock-trees routed-timing handoff \
	power-sources check-power-sources check-supply-pins check-hold-exceptions power-breakdown \
	grade-test grade-signoff grade-release check-footprint grade-bench id-bench check-released unit-benches \
	refusal-bench check-spares
all: place handoff

# A target followed by a grade's name runs for that grade alone: make place-lpc100,
# make signoff-lpc100. make signoff, make release and make test run every grade.
RUN_GRADES ?= $(GRADES)
define grade_target
%-$(1):
	$$(MAKE) --no-print-directory GRADE=$(1) RUN_GRADES=$(1) $$*
endef
$(foreach grade,$(GRADES),$(eval $(call grade_target,$(grade))))

# The grade's settings that a stage reads, in a file of the stage's own that is
# rewritten only when they change, so that a new setting redoes that stage of
# that grade alone
SETTINGS_synth = $(SYNTH) -sdc $(FUNC_SDC) -rtl $(RTL)
SETTINGS_floorplan = grade $(GRADE), setup margin at the floorplan $($(GRADE)_FLOORPLAN_SETUP_MARGIN)
SETTINGS_cts = grade $(GRADE), setup margin $($(GRADE)_SETUP_MARGIN), repair $($(GRADE)_TREE_REPAIR), scan-enable tree $($(GRADE)_SCAN_ENABLE_TREE)$(if $($(GRADE)_MACRO_CLOCK_DRIVER), and SRAM clock drivers $($(GRADE)_MACRO_CLOCK_DRIVER))$(if $($(GRADE)_ROOT_GATE_CENTRED), and the root gate centred)$(if $($(GRADE)_TREE_SLEW), and tree slew $($(GRADE)_TREE_SLEW))$(if $($(GRADE)_LONG_CLOCK_NET), and size 16 on clock nets over $($(GRADE)_LONG_CLOCK_NET) um)$(if $($(GRADE)_SMALL_LEAF_SPAN), and size 4 on leaves over $($(GRADE)_SMALL_LEAF_SPAN) um)$(if $($(GRADE)_SPARE_PITCH), and spare islands at $($(GRADE)_SPARE_PITCH) um)
SETTINGS_grt = grade $(GRADE), setup margin at global route $($(GRADE)_ROUTE_SETUP_MARGIN), repair $($(GRADE)_ROUTE_REPAIR)

$(BUILD)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# lpc100's functional constraints are lpc's with clk_core's period changed;
# everything else in them derives from it or is the same for both grades. The
# committed file must equal what this makes.
LPC100_SDC_HEAD := \# Machair-LPC corrector, functional mode, 100 MHz grade (lpc100)\n\# Made by make constraints from lpc_func.sdc, with clk_core's period alone changed. Do not edit.
make_lpc100_sdc = sed -e "1s/.*/$(LPC100_SDC_HEAD)/" \
	-e 's/^set core_period 12\.121$$/set core_period $(lpc100_CORE_PERIOD)/' $(1) > $(2) && \
	grep -q '^set core_period $(lpc100_CORE_PERIOD)$$' $(2)

constraints/lpc100_func.sdc: constraints/lpc_func.sdc flow/grades.mk
	$(call make_lpc100_sdc,$<,$@)

constraints: constraints/lpc100_func.sdc

check-constraints-made: constraints/lpc_func.sdc flow/grades.mk
	@mkdir -p build/made
	$(call make_lpc100_sdc,$<,build/made/lpc100_func.sdc)
	cmp constraints/lpc100_func.sdc build/made/lpc100_func.sdc \
		|| { echo "constraints/lpc100_func.sdc is not made from constraints/lpc_func.sdc: run make constraints"; exit 1; }

# Stamps
# The recipe rewrites a stamp only when the hash of its inputs has changed, so
# make sees a new date exactly when the content moved.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(STAMPS)/tools.txt: FORCE
	@mkdir -p $(@D)
	@( $(TOOL_VERSIONS) ) > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time copies of the SRAM timing views without the 0.04 ns slew limit on
# address and mask pins, which no cell meets. Sign-off holds those pins to the
# SDC's limit instead.
$(BUILD)/views/%_TT_1p8V_25C.lib: $(PDK_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time copies of the SRAM abstracts with a gate area on every input pin, so
# that antenna repair protects the wires into them. Their LEFs give none.
SRAM_LEF_COPIES := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)

$(BUILD)/views/%.lef: $(PDK_LIBS)/sky130_sram_macros/lef/%.lef Makefile
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Run-time copy of the stream layer table. It names the kit's layers for metal
# fill, which the stock table leaves out, and writes no placement blockages or
# regions, which would land on layers that the kit does not define.
STREAM_TECH := $(BUILD)/views/sky130hd.lyt
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

$(STREAM_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt Makefile
	@mkdir -p $(@D)
	sed -e "s|layer_map('|layer_map($(FILL_LAYERS)'|" \
		-e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' \
		-e 's|<produce-regions>true|<produce-regions>false|' $< > $@
	grep -q "layer_map('met1.FILL : 36/28';.*'met5.FILL : 59/28';'areaid" $@

# Synthesis
$(STAMPS)/synth.sha: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(STAMPS)/tools.txt $(DESIGN) \
		$(BUILD)/settings/synth.txt FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth.sha $(SRAM_LIBS)
	@mkdir -p $(@D)
	$(SYNTH) -sdc $(FUNC_SDC) -out $(@D) -rtl "$(RTL)" -define "$(RTL_DEFINES)" 2>&1 | tee $(@D)/synth.log
	@$(SYNTH_SUMMARY) $(@D)/synth.log

synth: $(NETLIST)

# Cells by unit, from a build that keeps the units apart
UNITS := lpc_pix_intake lpc_ifm_capture lpc_timebase lpc_line_filter lpc_predictor lpc_bank_ring \
	lpc_resampler lpc_coef_table lpc_out_stage lpc_reg_port lpc_core_stop lpc_xfer_pipe

unit-cells: $(SRAM_LIBS)
	@mkdir -p $(BUILD)/synth_units
	$(SYNTH) -sdc $(FUNC_SDC) -out $(BUILD)/synth_units -rtl "$(RTL)" -define "$(RTL_DEFINES)" -keep "$(UNITS)" \
		> $(BUILD)/synth_units/synth.log 2>&1
	@$(SYNTH_SUMMARY) $(BUILD)/synth_units/synth.log

FINAL := $(BUILD)/final

# Floorplan: netlist into the database, outline, macros, pins, scan flops,
# taps and grid
$(STAMPS)/floorplan.sha: $(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(SRAM_LEF_COPIES) tools/tools.mk \
		$(LAYOUT_SETUP) $(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[12]_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan SETUP_SLACK_MARGIN=$($(GRADE)_FLOORPLAN_SETUP_MARGIN)

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, then the scan chains by location
$(STAMPS)/gplace.sha: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) tools/tools.mk $(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace.sha
	rm -f $(RESULTS)/3_[123]_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

gplace: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(STAMPS)/place.sha: $(RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS) tools/tools.mk $(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb $(BUILD)/placed_timing.rpt runs/$(GRADE)_placed.png

# Clock trees, with setup and hold repaired at both corners behind them
CTS_SCRIPTS := $(BUILD)/settings/cts.txt flow/config.mk flow/tie_padding.tcl flow/cts.tcl flow/post_cts.tcl flow/flow_sdc.tcl flow/reset_trees.tcl \
	flow/buffer_trees.tcl flow/port_trees.tcl flow/spare_cells.tcl

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) $(FUNC_SDC) tools/tools.mk $(LAYOUT_SETUP) \
		$(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	LPC_SETUP_REPAIR=$($(GRADE)_TREE_REPAIR) $(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# Global route, then hold in scan shift and antenna repair in a session with
# both modes. Congestion is judged here, before the detailed router runs.
GRT_SCRIPTS := $(BUILD)/settings/grt.txt flow/config.mk flow/tie_padding.tcl flow/global_route.tcl flow/shift_hold.tcl flow/antenna.tcl

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb $(GRT_SCRIPTS) $(SHIFT_SDC) tools/tools.mk $(LAYOUT_SETUP) \
		$(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_1_*
	LPC_SETUP_REPAIR=$($(GRADE)_ROUTE_REPAIR) $(ORFS) do-5_1_grt SETUP_SLACK_MARGIN=$($(GRADE)_ROUTE_SETUP_MARGIN)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=5_1_shift_hold

grt: $(RESULTS)/5_1_grt.odb

# Detailed route on met1 to met4, then filler cells
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb flow/config.mk flow/routed.tcl tools/tools.mk $(LAYOUT_SETUP) \
		$(STAMPS)/tools.txt FORCE
	$(stamp)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Metal fill, final database and GDS. The GDS gets the block's pin shapes as
# drawn metal too, so that wires at the level above end on metal.
$(STAMPS)/final.sha: $(RESULTS)/5_route.odb flow/config.mk flow/stream_finish.py $(STREAM_TECH) tools/tools.mk \
		$(LAYOUT_SETUP) $(STAMPS)/tools.txt FORCE
	$(stamp)

$(FINAL)/lpc.gds: $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH))
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $(FINAL)/lpc.def
	cp $(RESULTS)/6_final.odb $(FINAL)/lpc.odb
	cp $(RESULTS)/6_final.v $(FINAL)/lpc.v
	$(PYTHON_EXE) flow/stream_finish.py $(RESULTS)/6_final.gds $@

final: $(FINAL)/lpc.gds

# Checks on the placed design: floorplan and scan targets, and each mode's
# constraints read strictly. Keep-outs are judged on the legal placement, which
# costs the CI seconds beyond global placement.
PLACED_DB := $(RESULTS)/3_place.odb
PLACED_DEF := $(RESULTS)/3_place.def

check-floorplan: $(PLACED_DB)
	LPC_DEF=$(PLACED_DEF) LPC_CONFIG=flow/config.mk GRADE=$(GRADE) $(PNR) scripts/check_floorplan.tcl 2>&1 \
		| tee $(BUILD)/check_floorplan.log

# Spare-cell islands of a level that sets their pitch, on its final layout, since
# they join behind the clock trees. The check must also fail on a copy with one
# cell slid against a tie.
SPARE_DEF := $(FINAL)/lpc.def

check-spares: $(FINAL)/lpc.gds scripts/check_spares.tcl scripts/check_setup.tcl scripts/spare_reach.py
	LPC_DEF=$(SPARE_DEF) LPC_CONFIG=flow/config.mk GRADE=$(GRADE) $(PNR) scripts/check_spares.tcl 2>&1 \
		| tee $(BUILD)/check_spares.log | grep -E '^(FAULT|Spare)'
	LPC_DEF=$(SPARE_DEF) LPC_OUT=$(BUILD)/spare_tie_gap.def $(PNR) tests/cases/spare_tie_gap.tcl > $(BUILD)/spare_tie_gap.log 2>&1
	if LPC_DEF=$(BUILD)/spare_tie_gap.def LPC_CONFIG=flow/config.mk GRADE=$(GRADE) $(PNR) scripts/check_spares.tcl \
		> $(BUILD)/check_spares_gap.log 2>&1; then echo "spares: the check passed a tie without its gap"; exit 1; fi
	grep '^FAULT' $(BUILD)/check_spares_gap.log

check-constraints: $(RESULTS)/3_place.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		LPC_DEF=$(PLACED_DEF) LPC_SDC=$$sdc LPC_SCRIPT=scripts/check_constraints.tcl $(PNR_STRICT) 2>&1 \
			| tee $(BUILD)/check_$$(basename $$sdc .sdc).log; \
	done

early: $(RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/early

# Bench on the RTL, with coverage and the mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/function

# The placed netlist against the RTL
equivalence: $(RESULTS)/3_place.odb $(NETLIST)
	tools/equivalence.sh $(RESULTS)/3_place.odb $(BUILD)/synth $(BUILD)/equivalence $(DESIGN)

# Landing checks, called by .ci/run: the bench and the flow of every level through
# placement. The levels run side by side, each into a log of its own, which is
# shown once all have ended.
test: check-constraints-made
	@mkdir -p build
	jobs=""; \
	for grade in $(filter $(GRADES),$(RUN_GRADES)); do \
		$(MAKE) --no-print-directory GRADE=$$grade grade-test > build/test_$$grade.log 2>&1 & jobs="$$jobs $$grade:$$!"; \
	done; \
	status=0; verdicts=""; \
	for job in $$jobs; do \
		if wait $${job#*:}; then verdicts="$$verdicts\ntest $${job%%:*}: pass"; else verdicts="$$verdicts\ntest $${job%%:*}: FAIL"; status=1; fi; \
	done; \
	for job in $$jobs; do echo "==== $${job%%:*}"; cat build/test_$${job%%:*}.log; done; \
	echo -e "$$verdicts"; \
	exit $$status

GRADE_BENCH := $(if $(filter lpc100,$(GRADE)),grade-bench)

# The ID bench compares ID with the level's code from the bench defines of its
# design description.
ID_BENCH := id-bench

id-bench: $(RTL)
	tools/id_bench.sh $(DESIGN) $(BUILD)/id_bench

# The directed bench of coefficient writes to a missing macro, on the level that
# refuses them
REFUSAL_BENCH := $(if $(filter lpc5,$(GRADE)),refusal-bench)

refusal-bench: $(RTL)
	tools/refusal_bench.sh $(DESIGN) $(BUILD)/refusal_bench

# The unit testbenches at each level's taps (4 on lpc, 5 on lpc5)
UNIT_BENCHES := $(if $(filter lpc lpc5,$(GRADE)),unit-benches)

unit-benches: $(RTL)
	tools/unit_benches.sh $(DESIGN) $(BUILD)/unit

grade-test: function ci-flow equivalence early $(GRADE_BENCH) $(ID_BENCH) $(UNIT_BENCHES)

# The fast grade at 10.000 ns with filter settings scaled from an lpc
# configuration, against the model and against lpc's correction
grade-bench: $(RTL)
	tools/grade_bench.sh $(BUILD)/grade_bench $(DESIGN)

ci-flow: check-floorplan check-constraints

# Timing and picture of the placed design
$(BUILD)/placed_timing.rpt: $(RESULTS)/3_place.odb scripts/placed_timing.tcl
	LPC_ODB=$(RESULTS)/3_place.odb LPC_SDC=$(FUNC_SDC) LPC_REPORT=$@ $(PNR) scripts/placed_timing.tcl
	head -8 $@

runs/$(GRADE)_placed.png: $(RESULTS)/3_place.odb scripts/placed_image.tcl
	LPC_DEF=$(RESULTS)/3_place.def LPC_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -exit -no_init -threads $(THREADS) scripts/placed_image.tcl

timing: $(BUILD)/placed_timing.rpt


# Hand-off views of the final layout. Each corner's parasitics and timing model
# come from a session with that corner alone, and the models from constraints
# without the input drivers, which the level above supplies.
HANDOFF := $(BUILD)/handoff
LAYOUT := $(FINAL)
CORNER_NAMES := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIB_DIR := $(PDK_LIBS)/sky130_fd_sc_hd/lib
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
UNDRIVEN_SDC := $(BUILD)/views/lpc_func_undriven.sdc
corner_libs = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)

$(UNDRIVEN_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/lpc_%.lib $(HANDOFF)/lpc_%.spef: $(LAYOUT)/lpc.gds flow/view_timing.tcl $(UNDRIVEN_SDC)
	@mkdir -p $(@D)
	LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(call corner_libs,$*)" LPC_CORNER=$* LPC_OUT=$(HANDOFF) \
		LPC_RCX=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(RC_$*).calibre LPC_SDC=$(UNDRIVEN_SDC) \
		$(PNR) flow/view_timing.tcl > $(HANDOFF)/lpc_$*.log 2>&1

$(HANDOFF)/lpc_func.sdc $(FINAL)/lpc_obstructed.lef &: $(HANDOFF)/lpc_ss_100C_1v60.spef flow/view_block.tcl $(FUNC_SDC)
	LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(call corner_libs,ss_100C_1v60)" LPC_SPEF=$< LPC_SDC=$(FUNC_SDC) \
		LPC_MODE=func LPC_OUT=$(HANDOFF) LPC_LEF=$(FINAL)/lpc_obstructed.lef $(PNR) flow/view_block.tcl \
		> $(HANDOFF)/lpc_func.log 2>&1

# The abstract obstructs met5 everywhere but over the supply pins, grown by the
# met5 spacing, so that the chip can run its straps onto them from either edge
$(HANDOFF)/lpc.lef: $(FINAL)/lpc_obstructed.lef flow/open_supply_pins.py $(TECH_LEF)
	$(PYTHON_EXE) flow/open_supply_pins.py $< $(TECH_LEF) $@

$(HANDOFF)/lpc_shift.sdc: $(HANDOFF)/lpc_ss_100C_1v60.spef flow/view_block.tcl $(SHIFT_SDC)
	LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(call corner_libs,ss_100C_1v60)" LPC_SPEF=$< LPC_SDC=$(SHIFT_SDC) \
		LPC_MODE=shift LPC_OUT=$(HANDOFF) $(PNR) flow/view_block.tcl > $(HANDOFF)/lpc_shift.log 2>&1

$(HANDOFF)/lpc.gds $(HANDOFF)/lpc.v: $(HANDOFF)/%: $(LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/xfer_pin_order.txt: $(LAYOUT)/lpc.gds
	@mkdir -p $(@D)
	cp $(BUILD)/xfer_pin_order.txt $@

VIEWS := $(HANDOFF)/lpc.gds $(HANDOFF)/lpc.lef $(HANDOFF)/lpc.v $(HANDOFF)/xfer_pin_order.txt \
	$(HANDOFF)/lpc_func.sdc $(HANDOFF)/lpc_shift.sdc \
	$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/lpc_$(corner).lib $(HANDOFF)/lpc_$(corner).spef)

views: $(VIEWS)

# The views read back one corner a session, as the level above reads them: LEF
# and Liberty pins must agree, and the arrival at out_valid must fall from the
# slow to the fast corner, or a view carries another corner's delays. With an
# ideal clock at the pin, that arrival is the view's clock-to-output arc less its
# own clock-tree path (4.11 - 2.87 ns at ss), so it is far below the arc.
$(BUILD)/views_check.rpt: $(VIEWS) scripts/check_views.tcl
	@printf "%-13s %5s %9s %9s\n" corner pins "late out" "early out" > $@.new
	for corner in $(CORNER_NAMES); do \
		LPC_TECH_LEF=$(TECH_LEF) LPC_LEF=$(HANDOFF)/lpc.lef LPC_LIB=$(HANDOFF)/lpc_$$corner.lib \
			LPC_CORNER=$$corner LPC_WORK=$(HANDOFF) LPC_REPORT=$@.new $(PNR) scripts/check_views.tcl \
			> $(BUILD)/views_check_$$corner.log 2>&1 || { tail -3 $(BUILD)/views_check_$$corner.log; exit 1; }; \
	done
	awk 'NR > 1 { late[NR] = $$3 } END { if (!(late[2] > late[3] && late[3] > late[4])) { print "views: the arrival at out_valid is not slow > typical > fast"; exit 1 } }' $@.new
	mv $@.new $@
	cat $@

views-check: $(BUILD)/views_check.rpt

# Skew and insertion of every tree at each corner and mode, on the extracted
# layout. The report is kept only when every tree meets its targets.
$(BUILD)/clock_trees.rpt: $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/lpc_$(corner).spef) \
		scripts/clock_tree_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@printf "%-13s %-6s %-9s %6s %9s %6s %10s %10s  %s\n" corner mode clock sinks insertion skew "sink slew" "tree slew" verdict > $@.new
	status=0; \
	for corner in $(CORNER_NAMES); do for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${mode_sdc%%:*}; sdc=$${mode_sdc#*:}; \
		LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			LPC_SPEF=$(HANDOFF)/lpc_$$corner.spef LPC_SDC=$$sdc LPC_CORNER=$$corner \
			LPC_MODE=$$mode LPC_REPORT=$@.new $(if $($(GRADE)_MACRO_CLOCK_SLEW),LPC_MACRO_CLOCK_SLEW=$($(GRADE)_MACRO_CLOCK_SLEW)) \
			$(PNR) scripts/clock_tree_report.tcl \
			> $(BUILD)/clock_trees_$${corner}_$$mode.log 2>&1 || { status=1; tail -8 $(BUILD)/clock_trees_$${corner}_$$mode.log; }; \
	done; done; \
	cat $@.new; \
	[ $$status = 0 ] && mv $@.new $@

clock-trees: $(BUILD)/clock_trees.rpt

# Slack of the routed block in both modes at the slow and fast corners
$(BUILD)/routed_timing.rpt: $(HANDOFF)/lpc_ss_100C_1v60.spef $(HANDOFF)/lpc_ff_n40C_1v95.spef flow/routed_timing.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)
	@printf "%-13s %-6s %-13s %-5s %9s %10s %7s\n" corner mode group check "worst" "failing" count > $@.new
	rm -f $@.new.paths
	for corner in ss_100C_1v60 ff_n40C_1v95; do for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${mode_sdc%%:*}; sdc=$${mode_sdc#*:}; \
		LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			LPC_SPEF=$(HANDOFF)/lpc_$$corner.spef LPC_SDC=$$sdc LPC_CORNER=$$corner \
			LPC_MODE=$$mode LPC_REPORT=$@.new $(PNR) flow/routed_timing.tcl > $(BUILD)/routed_timing_$${corner}_$$mode.log 2>&1; \
	done; done
	mv $@.new.paths $@.paths
	mv $@.new $@
	cat $@

routed-timing: $(BUILD)/routed_timing.rpt

# Recovery and removal per reset domain, reset fanout, port budgets by
# interface, the worst paths and the clock arrival at flops and SRAM pins, one
# corner and mode a session, on the extracted layout
TIMING_RECORD := $(BUILD)/timing_record

timing-record: $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/lpc_$(corner).spef) scripts/timing_record.tcl \
		$(FUNC_SDC) $(SHIFT_SDC)
	for corner in $(CORNER_NAMES); do for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do mode=$${mode_sdc%%:*}; sdc=$${mode_sdc#*:}; \
		LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			LPC_SPEF=$(HANDOFF)/lpc_$$corner.spef LPC_SDC=$$sdc LPC_CORNER=$$corner \
			LPC_MODE=$$mode LPC_OUT=$(TIMING_RECORD) $(PNR) scripts/timing_record.tcl \
			> $(TIMING_RECORD)_$${corner}_$$mode.log 2>&1 || { tail -3 $(TIMING_RECORD)_$${corner}_$$mode.log; exit 1; }; \
	done; done

# Pictures of the routed layout and of the global routes' congestion. The
# router draws none, so OpenROAD reads the DEF.
runs/$(GRADE)_routed.png: $(FINAL)/lpc.gds flow/routed_image.tcl
	LPC_DEF=$(FINAL)/lpc.def LPC_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -exit -no_init -threads $(THREADS) flow/routed_image.tcl

runs/$(GRADE)_edge.png: $(FINAL)/lpc.gds flow/edge_image.tcl
	LPC_DEF=$(FINAL)/lpc.def LPC_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -exit -no_init -threads $(THREADS) flow/edge_image.tcl

runs/$(GRADE)_congestion.png: $(RESULTS)/4_cts.odb flow/congestion_image.tcl flow/global_route.tcl
	LPC_DEF=$(RESULTS)/4_cts.def LPC_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -exit -no_init -threads $(THREADS) flow/congestion_image.tcl

# The spare islands of a level that has them
runs/$(GRADE)_spares.png: $(FINAL)/lpc.gds scripts/spare_image.tcl
	LPC_DEF=$(FINAL)/lpc.def LPC_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -exit -no_init -threads $(THREADS) scripts/spare_image.tcl > $(BUILD)/spare_image.log 2>&1

handoff: views views-check clock-trees routed-timing timing-record runs/$(GRADE)_routed.png \
	runs/$(GRADE)_edge.png runs/$(GRADE)_congestion.png $(if $($(GRADE)_SPARE_PITCH),runs/$(GRADE)_spares.png)

# Feed points of the sign-off's drop analysis, at the supply pins' ends on the
# die edges. The committed list must equal the one generated from the layout.
# lpc's outline and supply pins serve lpc100; lpc5 has its own.
SOURCES := signoff/$(if $(filter lpc5,$(GRADE)),lpc5,lpc)_sources.toml

power-sources: $(FINAL)/lpc.gds scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(FINAL)/lpc.def $(SOURCES)

check-power-sources: $(FINAL)/lpc.gds scripts/power_sources.py
	@mkdir -p $(BUILD)/sources
	$(PYTHON) scripts/power_sources.py $(FINAL)/lpc.def $(BUILD)/sources/$(notdir $(SOURCES))
	cmp -s $(BUILD)/sources/$(notdir $(SOURCES)) $(SOURCES) \
		|| { echo "$(SOURCES) is not the list of $(GRADE)'s layout"; exit 1; }

# Every supply pin of the hand-off abstract open from both edges
check-supply-pins: $(HANDOFF)/lpc.lef scripts/check_supply_pins.py
	$(PYTHON_EXE) scripts/check_supply_pins.py $(HANDOFF)/lpc.lef $(TECH_LEF)

# lpc100 drops into lpc's slot: its abstract must give lpc's outline and every
# pin in the same place with the same shapes, supply pins too.
FOOTPRINT_REFERENCE := $(if $(filter lpc5,$(GRADE)),lpc5,lpc)

check-footprint: $(HANDOFF)/lpc.lef scripts/compare_footprints.py
	if [ "$(GRADE)" = $(FOOTPRINT_REFERENCE) ]; then echo "footprint: $(GRADE) is the reference of its outline"; \
	else $(PYTHON) scripts/compare_footprints.py build/$(FOOTPRINT_REFERENCE)/handoff/lpc.lef $(HANDOFF)/lpc.lef; fi

# Every hold exception of the shift constraints ends on the functional D pin of
# a scan flop that scan_en switches, and starts at another clock's registers
check-hold-exceptions: $(LAYOUT)/lpc.gds scripts/check_hold_exceptions.tcl $(SHIFT_SDC)
	LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(call corner_libs,ss_100C_1v60)" LPC_SDC=$(SHIFT_SDC) \
		LPC_REPORT=$(BUILD)/hold_exceptions.rpt $(PNR) scripts/check_hold_exceptions.tcl \
		> $(BUILD)/hold_exceptions.log 2>&1 || { tail -5 $(BUILD)/hold_exceptions.log; exit 1; }
	grep "^hold exceptions:" $(BUILD)/hold_exceptions.log

# Power and area by unit and class, from the sign-off's power check on the
# final layout. Run after make signoff.
POWER_SPLIT := $(BUILD)/power_split

power-breakdown: $(LAYOUT)/lpc.gds scripts/power_split.tcl scripts/power_breakdown.py
	LPC_ODB=$(LAYOUT)/lpc.odb LPC_LIBS="$(call corner_libs,tt_025C_1v80)" \
		LPC_SPEF=$(BUILD)/signoff/parasitics/tt_025C_1v80.spef \
		LPC_ACTIVITY=$(BUILD)/signoff/activity/activity.tcl LPC_OUT=$(POWER_SPLIT) \
		$(PNR) scripts/power_split.tcl > $(BUILD)/power_split.log 2>&1
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff $(LAYOUT)/lpc.v $(POWER_SPLIT) | tee $(BUILD)/power_breakdown.txt

# Full sign-off from the committed files, with the drop fed at the die edges,
# then the project's own scripts on the final layout: the supply pins and feed
# points, the equivalence proof and the scan shift on the final netlist, each
# reset alone in four-state simulation, the clock-tree figures, and the
# floorplan, utilization and aspect-ratio check. Every part runs, so one pass
# shows every miss.
signoff: check-constraints-made
	status=0; \
	for grade in $(RUN_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade grade-signoff || status=1; \
	done; \
	exit $$status

# SIGNOFF_OPTIONS=--record writes the run's figures into runs/signoff.csv
grade-signoff: handoff check-floorplan
	status=0; \
	$(if $($(GRADE)_SPARE_PITCH),$(MAKE) --no-print-directory check-spares || status=1;) \
	$(MAKE) --no-print-directory check-released || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory check-supply-pins check-power-sources check-hold-exceptions check-footprint || status=1; \
	tools/equivalence.sh $(LAYOUT)/lpc.odb $(BUILD)/synth $(BUILD)/equivalence_final $(DESIGN) || status=1; \
	tools/scan_shift.sh $(LAYOUT)/lpc.odb $(STITCH_LOG) $(BUILD)/scan_shift || status=1; \
	tools/fourstate_resets.sh 1 $(BUILD)/fourstate $(DESIGN) $($(GRADE)_BENCH_PERIOD) || status=1; \
	$(if $(GRADE_BENCH),tools/grade_bench.sh $(BUILD)/grade_bench $(DESIGN) || status=1;) \
	$(if $(ID_BENCH),tools/id_bench.sh $(DESIGN) $(BUILD)/id_bench || status=1;) \
	$(if $(ID_BENCH),tools/id_bench.sh $(DESIGN) $(BUILD)/id_bench_netlist $(LAYOUT)/lpc.v || status=1;) \
	$(if $(REFUSAL_BENCH),tools/refusal_bench.sh $(DESIGN) $(BUILD)/refusal_bench_netlist $(LAYOUT)/lpc.v || status=1;) \
	exit $$status

# A level already released must rebuild its released layout: its final DEF is
# compared with the released one's sha256.
lpc_RELEASED := released/lpc_release_1_8.sha256
lpc100_RELEASED := released/lpc100_release_1_8.sha256
lpc5_RELEASED := released/lpc5_release_1_8.sha256

check-released: $(FINAL)/lpc.gds
	@if [ -z "$($(GRADE)_RELEASED)" ]; then echo "released: $(GRADE) has no released layout to match"; \
	elif [ "$$(sha256sum < $(FINAL)/lpc.def | cut -d' ' -f1)" = "$$(cat $($(GRADE)_RELEASED))" ]; then \
		echo "released: $(FINAL)/lpc.def is the released layout ($($(GRADE)_RELEASED))"; \
	else echo "released: FAIL, $(FINAL)/lpc.def has sha256 $$(sha256sum < $(FINAL)/lpc.def | cut -d' ' -f1), not $$(cat $($(GRADE)_RELEASED))"; exit 1; fi

# The chains as placement stitched them
STITCH_LOG := $(LOGS)/3_3_place_gp.log

# The sign-off at the release bars, on the layout that make signoff built.
# Nothing may be pending, and only the top-level testbench counts for the
# mutants.
release:
	status=0; \
	for grade in $(RUN_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade grade-release || status=1; \
	done; \
	exit $$status

grade-release:
	signoff run $(CONFIG) --release --out $(BUILD)/release

clean:
	rm -rf $(BUILD)
