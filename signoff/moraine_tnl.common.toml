# Settings that the sign-off runs of both grades and of the extra DRC decks share; each names its own modes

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

# The bench counts macro enables in its own models, so netlist simulations
# use them too.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/tnl_tb_pkg.sv", "tb/tnl_tb_sram.sv", "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/tnl_tb_pkg.sv", "tb/tnl_tb_sram.sv", "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/tnl_tb_pkg.sv", "tb/tnl_tb_sram.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizers"

# FIFO between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_fabric_handshake.state", "u_fifo.u_core_handshake.state"]
reason = "reset handshake states, which step in gray order (RUN, STOP, CLEAR, WAIT)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage2", "u_fabric_rst_sync.stage2"]
reason = "each side's synchronized reset, which the other side's handshake takes as a stop request"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.word"]
reason = "FIFO entries are read only below the synchronized write pointer, two core cycles or more after they were written"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# supply sources at the centres of the supply pins, written by scripts/supply_sources.py from the placed DEF
[power]
sources.VDD = [["TopMetal1", 217.9, 743.0], ["TopMetal1", 663.7, 743.0], ["TopMetal1", 1109.5, 743.0], ["TopMetal1", 1555.3, 743.0], ["TopMetal1", 2001.1, 743.0]]
sources.VSS = [["TopMetal1", 227.9, 743.0], ["TopMetal1", 673.7, 743.0], ["TopMetal1", 1119.5, 743.0], ["TopMetal1", 1565.3, 743.0], ["TopMetal1", 2011.1, 743.0]]

# The release 1.1 outline, 2229 x 1486 um (3:2, sized for 53% utilization of
# the smaller netlist). The locked goal above keeps the 1.0 outline's area.
[[goal]]
figure = "die_area_um2"
max = 3312294
