include = ["signoff/sittella_rsd_140.block.toml"]
design = "lp_140/design.json"

# Release 3.0: the 2.1 function with finer clock gating, its own layout on the 2.0 outline and pins.
[files]
synth = "build/lp_140/flow/synth/sittella_rsd.v"
def = "build/lp_140/flow/sittella_rsd.final.def"
gds = "build/lp_140/fill/sittella_rsd_filled.gds"

# POWER
# The SoC's thermal budget: 15% below release 2.0's 51.06 mW on the same workload at 7.14 ns.
[[goal]]
figure = "power_mw"
max = 43.4

# MUTANTS
# Release 3.0 changes cand_list, cand_output, nms, pix_front, record_fifo, score_path, vote_bank, vote_gen,
# vote_queue and the top, and its mutants are drawn there. The modules below are those of release 2.1,
# whose configurations draw their mutants.
[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 2.1; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 2.1; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "core_events"
reason = "unchanged from release 2.1; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "axil_regs"
reason = "unchanged from release 2.1; its mutants are drawn in the configuration of release 2.1"
