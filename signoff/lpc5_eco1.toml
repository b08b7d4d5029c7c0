# Machair-LPC corrector, 5-tap derivative (lpc5) after ECO 1: a COEF_DATA write
# to a coefficient macro that the level lacks ends with reg_error, made in metal
# on the release 1.6 layout of lpc5
# Builds at commit ed339fc; release 1.7 lays out every level anew.
include = ["signoff/lpc5.limits.toml", "signoff/lpc_block.toml", "signoff/lpc5_sources.toml"]

design = "design_lpc5_eco1.json"

[vars]
build = "build/lpc5_eco1"
final = "build/lpc5_eco1/final"
synth = "build/lpc5_eco1/synth"

[[mode]]
name = "func"
sdc = ["constraints/lpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_shift.sdc"]

# The netlist synthesized from the patched RTL; the layout is the lpc5 base with
# the new logic made of its spare cells
[files]
synth = "$synth/lpc.v"
def = "$final/lpc.def"
gds = "$final/lpc.gds"

# The fix's directed bench: COEF_DATA with each macro field, at the first and
# the last phase, with RUN 0 and 1, then lines against the model
[[extra_bench]]
top = "lpc_refusal_tb"
files = ["model/lpc_model_pkg.sv", "tb/lpc_tb_pkg.sv", "tb/eco/lpc_refusal_tb.sv"]
plusargs = ["+seed=1"]

# Against the lpc5 base, whose DEF make checks against released/ before the
# ECO starts. Every cell and fill stays in place; only signal wiring on met1 to
# met4 may change.
[frozen]
start = "build/lpc5/final/lpc.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The fix touches about ten nets: its three new ones, the four that gain a
# spare's input and the tie nets of the spares it takes
[[goal]]
figure = "nets_rerouted"
max = 40
