# cfg_clk is core_clk divided by two in the SoC and arrives edge-aligned, so every path between
# the two domains is timed as synchronous.
related_clocks = [["core_clk", "cfg_clk"]]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access gets an OKAY response, unmapped addresses included, as the interface description states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register has a field above bit 26"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
