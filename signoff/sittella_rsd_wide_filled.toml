include = ["signoff/sittella_rsd_wide.toml"]
name = "sittella_rsd_wide_filled"

# The derivative's configuration with the kit's density rules added. TopMetal2 belongs to the chip, so the
# global TopMetal2 minimum (TM2.c) fails at block level, as for the earlier releases.
[decks]
density = true
