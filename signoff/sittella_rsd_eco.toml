include = ["signoff/sittella_rsd.block.toml"]
name = "sittella_rsd_eco"
design = "eco/design.json"

# Release 1.1: the patched RTL's synthesis, and the routed 1.0 layout with the change put in by the ECO script.
[files]
synth = "build/eco/synth/sittella_rsd.v"
def = "build/eco/sittella_rsd.final.def"
gds = "build/eco/fill/sittella_rsd_filled.gds"

# MUTANTS
# The modules below are unchanged from release 1.0, whose configuration draws its mutants over every module.
# This configuration draws them over the modules that the change touched.
[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "sram_2p"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "record_fifo"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "skid_buffer"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "vote_queue"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "core_events"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "pix_front"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "vote_gen"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "vote_bank"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "score_path"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "nms"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

