# MUTANTS
# Release 4.1 changes axil_regs, cand_list, cand_output, pix_front, reset_sync, rsd_pkg and skid_buffer, the
# derivative's patch changes axil_regs, cand_list, nms, pix_front, rsd_pkg, score_path, sram_2p, vote_bank and
# vote_gen, and mutants are drawn there and in the top, which cannot be kept. The modules below are those of
# release 3.0, whose configurations draw their mutants.
[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 3.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "core_events"
reason = "unchanged from release 3.0; its mutants are drawn in the configurations of releases 1.0 and 1.1"

[[mutants.keep]]
module = "record_fifo"
reason = "unchanged from release 3.0; its mutants are drawn in the configurations of releases 1.0 and 3.0"

[[mutants.keep]]
module = "vote_queue"
reason = "unchanged from release 3.0; its mutants are drawn in the configurations of releases 1.0 and 3.0"
