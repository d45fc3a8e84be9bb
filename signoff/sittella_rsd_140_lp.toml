include = ["signoff/sittella_rsd_140.block.toml"]
design = "lp_140/design.json"

# Release 3.0: the 2.1 function with finer clock gating, its own layout on the 2.0 outline and pins.
[files]
synth = "build/lp_140/flow/synth/sittella_rsd.v"
def = "build/lp_140/flow/sittella_rsd.final.def"
gds = "build/lp_140/fill/sittella_rsd_filled.gds"

# POWER
# The SoC's thermal budget: 15% below release 2.0's 51.06 mW on the same workload at 7.14 ns.
[[goal]]
figure = "power_mw"
max = 43.4
