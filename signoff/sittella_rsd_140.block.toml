include = ["signoff/sittella_rsd_140.limits.toml", "signoff/power_sources.toml", "signoff/sittella_rsd.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
