include = ["signoff/sittella_rsd_140.toml"]
name = "sittella_rsd_140_filled"

# Release 2.0's configuration with the kit's density rules added. TopMetal2 belongs to the chip, so the
# global TopMetal2 minimum (TM2.c) fails at block level, as for 1.0 and 1.1.
[decks]
density = true
