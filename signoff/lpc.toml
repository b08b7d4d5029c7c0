# Machair-LPC corrector, 82.5 MHz grade (lpc)
include = ["signoff/lpc.limits.toml", "signoff/lpc_block.toml", "signoff/lpc_sources.toml"]

design = "design.json"

[vars]
build = "build/lpc"
final = "build/lpc/final"
synth = "build/lpc/synth"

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
