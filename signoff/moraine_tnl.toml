include = "signoff/moraine_tnl.limits.toml"

[files]
synth = "build/flow/synth/moraine_tnl.v"
def = "build/flow/moraine_tnl.final.def"
gds = "build/flow/moraine_tnl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock, reset and test pins
[[timing.port]]
name = "fabric_*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "core_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 20

# scan chains, at 40% of the period of their clock in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# functional ports while the chains shift
[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while the chains shift"

# FIFO between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.mem"]
reason = "FIFO words are read only below the synchronized write pointer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
sources.VDD = [["TopMetal1", 196.2, 670.5], ["TopMetal1", 598.6, 670.5], ["TopMetal1", 1001.0, 670.5], ["TopMetal1", 1403.4, 670.5], ["TopMetal1", 1805.8, 670.5]]
sources.VSS = [["TopMetal1", 206.2, 670.5], ["TopMetal1", 608.6, 670.5], ["TopMetal1", 1011.0, 670.5], ["TopMetal1", 1413.4, 670.5], ["TopMetal1", 1815.8, 670.5]]
