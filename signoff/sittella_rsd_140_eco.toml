include = ["signoff/sittella_rsd_140.block.toml"]
design = "eco_140/design.json"

# Release 2.1: the 2.1 RTL's synthesis, and the routed 2.0 layout with the change made on its spare cells.
[files]
synth = "build/eco_140/synth/sittella_rsd.v"
def = "build/eco_140/flow/sittella_rsd.final.def"
gds = "build/eco_140/fill/sittella_rsd_filled.gds"

# FROZEN 2.0 LAYOUT
# Every base layer stays as in 2.0: the change only rewires spare and tie cells in metal and vias. The change
# may touch Metal1 to Metal5 and Via1 to Via4; the layers named below are held as they are, wires and vias.
[frozen]
start = "build/grade_140/flow/sittella_rsd.final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 2.1 is a metal-only change on the routed 2.0 layout, made on its spare and tie cells"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the spare inputs cut from their tie nets, the change's own nets and the rewired pins (61 in
# the first layout), the hold buffer's two nets, and neighbours that the router moves; 67 in layout B. The
# bound leaves a third for a further repair round.
[[goal]]
figure = "nets_rerouted"
max = 100

# 2.0's margins: worst setup at slow within 20 ps of 2.0's signed-off +0.3835 ns, and fast hold at or above
# the build's post-route hold target.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.3635

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

# MUTANTS
# Only axil_regs changes in release 2.1. The other modules are those of release 1.1, whose configuration
# draws its mutants in the modules that it changed, and of release 1.0, which draws them over every module.
# The top module is drawn too, as the check can't leave it out. record_fifo and cand_output are left off the
# list, because the check finds no instance under their plain names.
[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "core_events"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "pix_front"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "vote_gen"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "vote_bank"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "score_path"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "nms"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "cand_list"
reason = "unchanged from release 2.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"
