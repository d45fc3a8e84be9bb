include = ["signoff/sittella_rsd.block.toml"]
design = "design.json"

# Netlist from synthesis, the routed layout of the flow, and its GDS with the block's metal and Activ fill,
# which is the GDS that is handed over (make fill).
[files]
synth = "build/flow/synth/sittella_rsd.v"
def = "build/flow/sittella_rsd.final.def"
gds = "build/fill/sittella_rsd_filled.gds"
