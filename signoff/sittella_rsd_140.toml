include = ["signoff/sittella_rsd_140.block.toml"]
design = "grade_140/design.json"

# Release 2.0: the patched RTL's synthesis at 7.14 ns, and its own layout and filled GDS.
[files]
synth = "build/grade_140/flow/synth/sittella_rsd.v"
def = "build/grade_140/flow/sittella_rsd.final.def"
gds = "build/grade_140/fill/sittella_rsd_filled.gds"
