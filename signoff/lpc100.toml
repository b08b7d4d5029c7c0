# Machair-LPC corrector, 100 MHz grade (lpc100): the same RTL, outline, pins and
# supply pins as lpc, with clk_core at 10.000 ns and the grade code 0x02 in ID
# bits 7:0
include = ["signoff/lpc100.limits.toml", "signoff/lpc_block.toml", "signoff/lpc_sources.toml"]

design = "design_lpc100.json"

[vars]
build = "build/lpc100"
final = "build/lpc100/final"
synth = "build/lpc100/synth"

[[mode]]
name = "func"
sdc = ["constraints/lpc100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_shift.sdc"]

[files]
synth = "$synth/lpc.v"
def = "$final/lpc.def"
gds = "$final/lpc.gds"

# The fast grade at 10.000 ns with filter settings scaled from an lpc
# configuration, against the model and against lpc's own correction
[[extra_bench]]
top = "lpc_grade_tb"
files = ["model/lpc_model_pkg.sv", "tb/lpc_tb_pkg.sv", "tb/grade/lpc_grade_tb.sv"]
plusargs = ["+seed=1"]
