include = ["signoff/lpc.limits.toml", "signoff/lpc_block.toml", "signoff/lpc_sources.toml"]

[vars]
final = "build/lpc/final"
synth = "build/lpc/synth"

[files]
synth = "$synth/lpc.v"
def = "$final/lpc.def"
gds = "$final/lpc.gds"
