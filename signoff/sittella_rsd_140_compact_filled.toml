include = ["signoff/sittella_rsd_140_compact.toml"]
name = "sittella_rsd_140_compact_filled"

# Release 4.0's configuration with the kit's density rules added. TopMetal2 belongs to the chip, so the
# global TopMetal2 minimum (TM2.c) fails at block level, as for the earlier releases.
[decks]
density = true
