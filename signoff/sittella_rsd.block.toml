include = ["signoff/sittella_rsd.limits.toml", "signoff/power_sources.toml", "signoff/sittella_rsd.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
