# Machair-LPC corrector, 5-tap derivative (lpc5): the same RTL at TAPS = 5, with
# seven line banks and three coefficient macros on an outline of its own
include = ["signoff/lpc5.limits.toml", "signoff/lpc_block.toml", "signoff/lpc5_sources.toml"]

design = "design_lpc5.json"

[vars]
build = "build/lpc5"
final = "build/lpc5/final"
synth = "build/lpc5/synth"

[[mode]]
name = "func"
sdc = ["constraints/lpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_shift.sdc"]

[files]
synth = "$synth/lpc.v"
def = "$final/lpc.def"
gds = "$final/lpc.gds"

# Coefficient writes to each macro field, at the first and the last phase, with
# RUN 0 and 1, then lines against the model
[[extra_bench]]
top = "lpc_refusal_tb"
files = ["model/lpc_model_pkg.sv", "tb/lpc_tb_pkg.sv", "tb/eco/lpc_refusal_tb.sv"]
plusargs = ["+seed=1"]
