# Release 1.1: the release 1.0 layout with its supply straps carried to the die
# edges, a change on met5 alone
include = ["signoff/lpc.limits.toml", "signoff/lpc_block.toml", "signoff/lpc_eco1_sources.toml"]

[vars]
eco = "build/lpc/eco1"
synth = "build/lpc/synth"

[files]
synth = "$synth/lpc.v"
def = "$eco/lpc.def"
gds = "$eco/lpc.gds"

# Everything below met5 and every signal pin as release 1.0 left them. The supply
# pin shapes lie outside the pins item, so the targets in the README judge them.
[frozen]
start = "build/lpc/final/lpc.def"
keep = ["netlist", "logic", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4"]
reason = "metal-only change after release 1.0, whose base layers are frozen"
