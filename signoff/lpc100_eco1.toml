# Machair-LPC corrector, 100 MHz grade (lpc100) after ECO 1: the grade code 0x02
# in ID bits 7:0, made on the release 1.3 layout of lpc100
# Builds at commit ed339fc; release 1.7 lays out every level anew.
include = ["signoff/lpc100.limits.toml", "signoff/lpc_block.toml", "signoff/lpc_sources.toml"]

design = "design_lpc100_eco1.json"

[vars]
build = "build/lpc100_eco1"
final = "build/lpc100_eco1/final"
synth = "build/lpc100_eco1/synth"

[[mode]]
name = "func"
sdc = ["constraints/lpc100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_shift.sdc"]

# The netlist synthesized from the patched RTL; the layout is the release 1.3
# database with the cone of reg_rdata bits 1 and 0 rebuilt from it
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

# Against the release 1.3 database. The ECO adds cells and nets under eco_id_
# only, and removes the old cone's cells that lost every load.
[frozen]
start = "build/lpc100/final/lpc.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["eco_id_*", "_35333_", "_35334_", "_35340_", "_35341_", "_35342_", "_36397_",
          "_36398_", "_36401_", "_36477_", "_36478_", "_36479_", "_36480_", "_36577_",
          "_36579_", "_36580_", "_36581_", "_36582_", "_36583_", "_36584_", "_36585_",
          "_36586_", "_36587_", "_36588_", "_36589_", "rebuffer11752", "rebuffer11759",
          "rebuffer11776", "rebuffer11777", "rebuffer12916", "rebuffer12935", "rebuffer27211",
          "antbuf42740", "rebuffer28905"]
reason = "the rebuilt cone of reg_rdata bits 1 and 0 (eco_id_*), the cells of the old cone that lost every load, and the two buffers ahead of the D pins (antbuf42740, rebuffer28905), which keep their nets and get the new cone as driver"

[[goal]]
figure = "cells_moved"
max = 0

# The ECO rebuilds each touched net whole (110), and the router may move some
# neighbours; 200 leaves room for them and stops a wider rip-up.
[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 100
