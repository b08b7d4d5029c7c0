# Speed grades of the block. Both come from one RTL (top module lpc) and one
# flow; a grade is chosen with GRADE=NAME on make's command line, and builds in
# build/NAME. Everything that differs between the grades stands here.
#
# What a grade sets:
#   _FUNC_SDC      functional constraints. lpc100's are made from lpc's by
#                  make constraints, with clk_core's period as the only change,
#                  so that what derives from it follows (uncertainty, crossing
#                  bounds, scan port budgets).
#   _DESIGN        design description: the bench's core period and runs
#   _BENCH_PERIOD  core period of the project's own four-state runs, in ns
#   _SETUP_MARGIN  setup slack that the tree stage repairs to, in ns

GRADES := lpc lpc100
GRADE ?= lpc

# lpc: clk_core at 82.5 MHz (12.121 ns), the main grade
lpc_FUNC_SDC := constraints/lpc_func.sdc
lpc_DESIGN := design.json
lpc_BENCH_PERIOD := 12.121
lpc_SETUP_MARGIN := 1.9

# lpc100: clk_core at 100 MHz (10.000 ns)
lpc100_CORE_PERIOD := 10.000
lpc100_FUNC_SDC := constraints/lpc100_func.sdc
lpc100_DESIGN := design_lpc100.json
# 9.95 ns divides neither clk_reg's 40 ns nor clk_ifm's 50 ns, so that their
# crossings are seen at walking core phases; the workload runs at 10.000 ns.
lpc100_BENCH_PERIOD := 9.95
lpc100_SETUP_MARGIN := 1.9

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
