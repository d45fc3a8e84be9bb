include = ["signoff/sittella_rsd_140.limits.toml", "signoff/power_sources.toml", "signoff/sittella_rsd.common.toml"]
design = "grade_140/design.json"

# Release 2.0: the patched RTL's synthesis at 7.14 ns, and its own layout and filled GDS.
[files]
synth = "build/grade_140/flow/synth/sittella_rsd.v"
def = "build/grade_140/flow/sittella_rsd.final.def"
gds = "build/grade_140/fill/sittella_rsd_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
