include = ["signoff/sittella_rsd.toml"]
name = "sittella_rsd_filled"

# The block's own configuration with the kit's density rules added. TopMetal2 belongs to the chip, so the
# global TopMetal2 minimum (TM2.c) fails at block level.
[decks]
density = true
