include = ["signoff/sittella_rsd.block.toml"]
design = "eco/design.json"

# Release 1.1: the patched RTL's synthesis, and the routed 1.0 layout with the change put in by the ECO script.
[files]
synth = "build/eco/synth/sittella_rsd.v"
def = "build/eco/flow/sittella_rsd.final.def"
gds = "build/eco/fill/sittella_rsd_filled.gds"

# FROZEN 1.0 LAYOUT
[frozen]
start = "build/flow/sittella_rsd.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The 37 cells under except are the 1.0 read multiplexer's gates for bits 0 and 8 to 15 that the new
# multiplexer replaces; the ECO removes them once nothing reads them (eco/layout.tcl, DEAD LOGIC).
except = [
  "_27333_", "_27341_", "_27350_", "_27356_", "_27357_", "_27361_", "_27364_", "_27365_",
  "_27366_", "_27367_", "_27368_", "_27392_", "_27447_", "_27470_", "_27471_", "_27479_",
  "_27480_", "_27486_", "_27487_", "_27495_", "_27496_", "_27499_", "_27500_", "_27501_",
  "_27502_", "_27503_", "_27504_", "_27507_", "_27508_", "_27509_", "_27510_", "_27513_",
  "_27514_", "_27515_", "_27516_", "_27520_", "_27521_",
]
reason = "release 1.1 is an ECO on the routed 1.0 layout; the cells listed under except are dead once the read multiplexer for CAND_LAST and ID is rebuilt"

# ECO TARGETS
# Cells added: 24 registers, about 140 gates of the changed cones, 3 clock leaf buffers, tie cells and the
# buffers of repair, 196 in the first layout; the bound leaves a quarter for repair.
[[goal]]
figure = "cells_added"
max = 250

# Cells removed: only the dead read multiplexer gates listed above.
[[goal]]
figure = "cells_removed"
max = 37

# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: the new and changed nets, the reset, scan enable and clock nets that gain a pin, and the
# neighbours that the router moves; 418 in the first layout.
[[goal]]
figure = "nets_rerouted"
max = 520

# MUTANTS
# The modules below are unchanged from release 1.0, whose configuration draws its mutants over every module.
# This configuration draws them over the modules that the change touched. sram_2p, skid_buffer and
# vote_queue are left off the list: they are built only with parameters, and the check finds no instance
# under their plain names.
[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 1.0; its mutants are drawn in that configuration"

[[mutants.keep]]
module = "record_fifo"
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

