include = ["signoff/sittella_rsd_wide.limits.toml", "signoff/power_sources_wide.toml", "signoff/sittella_rsd_wide.bench.toml"]
design = "wide/design.json"

# cfg_clk is core_clk divided by two in the SoC and arrives edge-aligned, so every path between
# the two domains is timed as synchronous.
related_clocks = [["core_clk", "cfg_clk"]]

# Release 5.0: the 512-pixel derivative on its own outline, with the feed points of its own grid. The settings
# below are those of the 256-pixel configurations with the derivative's macros, since it keeps their ports,
# registers, resets and scan.
[files]
synth = "build/wide/flow/synth/sittella_rsd.v"
def = "build/wide/flow/sittella_rsd.final.def"
gds = "build/wide/fill/sittella_rsd_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access gets an OKAY response, unmapped addresses included, as the interface description states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register has a field above bit 26"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset from the SoC; it enters only the two-flop synchronizer of the core domain, which synchronizes assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "asynchronous register reset from the SoC; it enters only the two-flop synchronizer of the register domain, which synchronizes assertion and release"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
