include = ["signoff/sittella_rsd_eco.toml"]
name = "sittella_rsd_eco_filled"

# The ECO's configuration with the kit's density rules added. TopMetal2 belongs to the chip, so the
# global TopMetal2 minimum (TM2.c) fails at block level, as for 1.0.
[decks]
density = true
