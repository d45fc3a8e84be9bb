include = ["signoff/sittella_rsd_140_compact.limits.toml", "signoff/power_sources_140_compact.toml", "signoff/sittella_rsd.common.toml"]
design = "compact_140/design.json"

# Release 4.1: the 3.0 RTL with the ports' reset gates and 8-entry vote queues, on the 4.0 outline, with the
# feed points of its own grid.
[files]
synth = "build/compact_140/flow/synth/sittella_rsd.v"
def = "build/compact_140/flow/sittella_rsd.final.def"
gds = "build/compact_140/fill/sittella_rsd_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MUTANTS
# Mutants are drawn in the modules that 3.0 and 4.1 changed. The modules below are unchanged since release 2.1,
# whose configurations draw their mutants.
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 2.1; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "core_events"
reason = "unchanged from release 2.1; its mutants are drawn in the configurations of releases 1.0 and 1.1"
