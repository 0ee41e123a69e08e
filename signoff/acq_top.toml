# Arranmore-ACQ block sign-off
include = "signoff/acq_top.limits.toml"
design = "design.json"

# Timeouts of every tool doubled for a 50,000-cell flat block
patience = 2

[files]
synth = "build/acq_top/synth/acq_top.v"
odb = "build/acq_top/final/acq_top.odb"
gds = "build/acq_top/final/acq_top.gds"

# The chip feeds the block only where its TopMetal2 straps (one VDD and one VSS every 300 um) cross the block's TopMetal1 pins; points from flow/power_sources.py
[power]
sources.VDD = [
    ["TopMetal1", 77.58, 150.0], ["TopMetal1", 77.58, 450.0], ["TopMetal1", 77.58, 750.0], ["TopMetal1", 77.58, 1050.0],
    ["TopMetal1", 153.18, 150.0], ["TopMetal1", 153.18, 450.0], ["TopMetal1", 153.18, 750.0], ["TopMetal1", 153.18, 1050.0],
    ["TopMetal1", 228.78, 150.0], ["TopMetal1", 228.78, 450.0], ["TopMetal1", 228.78, 750.0], ["TopMetal1", 228.78, 1050.0],
    ["TopMetal1", 304.38, 150.0], ["TopMetal1", 304.38, 450.0], ["TopMetal1", 304.38, 750.0], ["TopMetal1", 304.38, 1050.0],
    ["TopMetal1", 379.98, 150.0], ["TopMetal1", 379.98, 450.0], ["TopMetal1", 379.98, 750.0], ["TopMetal1", 379.98, 1050.0],
    ["TopMetal1", 455.58, 150.0], ["TopMetal1", 455.58, 450.0], ["TopMetal1", 455.58, 750.0], ["TopMetal1", 455.58, 1050.0],
    ["TopMetal1", 531.18, 150.0], ["TopMetal1", 531.18, 450.0], ["TopMetal1", 531.18, 750.0], ["TopMetal1", 531.18, 1050.0],
    ["TopMetal1", 606.78, 150.0], ["TopMetal1", 606.78, 450.0], ["TopMetal1", 606.78, 750.0], ["TopMetal1", 606.78, 1050.0],
    ["TopMetal1", 682.38, 150.0], ["TopMetal1", 682.38, 450.0], ["TopMetal1", 682.38, 750.0], ["TopMetal1", 682.38, 1050.0],
    ["TopMetal1", 757.98, 150.0], ["TopMetal1", 757.98, 450.0], ["TopMetal1", 757.98, 750.0], ["TopMetal1", 757.98, 1050.0],
    ["TopMetal1", 833.58, 150.0], ["TopMetal1", 833.58, 450.0], ["TopMetal1", 833.58, 750.0], ["TopMetal1", 833.58, 1050.0],
    ["TopMetal1", 909.18, 150.0], ["TopMetal1", 909.18, 450.0], ["TopMetal1", 909.18, 750.0], ["TopMetal1", 909.18, 1050.0],
    ["TopMetal1", 984.78, 150.0], ["TopMetal1", 984.78, 450.0], ["TopMetal1", 984.78, 750.0], ["TopMetal1", 984.78, 1050.0],
    ["TopMetal1", 1060.38, 150.0], ["TopMetal1", 1060.38, 450.0], ["TopMetal1", 1060.38, 750.0], ["TopMetal1", 1060.38, 1050.0],
    ["TopMetal1", 1135.98, 150.0], ["TopMetal1", 1135.98, 450.0], ["TopMetal1", 1135.98, 750.0], ["TopMetal1", 1135.98, 1050.0],
    ["TopMetal1", 1211.58, 150.0], ["TopMetal1", 1211.58, 450.0], ["TopMetal1", 1211.58, 750.0], ["TopMetal1", 1211.58, 1050.0],
    ["TopMetal1", 1287.18, 150.0], ["TopMetal1", 1287.18, 450.0], ["TopMetal1", 1287.18, 750.0], ["TopMetal1", 1287.18, 1050.0],
    ["TopMetal1", 1362.78, 150.0], ["TopMetal1", 1362.78, 450.0], ["TopMetal1", 1362.78, 750.0], ["TopMetal1", 1362.78, 1050.0],
    ["TopMetal1", 1438.38, 150.0], ["TopMetal1", 1438.38, 450.0], ["TopMetal1", 1438.38, 750.0], ["TopMetal1", 1438.38, 1050.0],
    ["TopMetal1", 1513.98, 150.0], ["TopMetal1", 1513.98, 450.0], ["TopMetal1", 1513.98, 750.0], ["TopMetal1", 1513.98, 1050.0],
    ["TopMetal1", 1589.58, 150.0], ["TopMetal1", 1589.58, 450.0], ["TopMetal1", 1589.58, 750.0], ["TopMetal1", 1589.58, 1050.0],
    ["TopMetal1", 1665.18, 150.0], ["TopMetal1", 1665.18, 450.0], ["TopMetal1", 1665.18, 750.0], ["TopMetal1", 1665.18, 1050.0],
    ["TopMetal1", 1740.78, 150.0], ["TopMetal1", 1740.78, 450.0], ["TopMetal1", 1740.78, 750.0], ["TopMetal1", 1740.78, 1050.0],
    ["TopMetal1", 1816.38, 150.0], ["TopMetal1", 1816.38, 450.0], ["TopMetal1", 1816.38, 750.0], ["TopMetal1", 1816.38, 1050.0],
    ["TopMetal1", 1891.98, 150.0], ["TopMetal1", 1891.98, 450.0], ["TopMetal1", 1891.98, 750.0], ["TopMetal1", 1891.98, 1050.0],
    ["TopMetal1", 1967.58, 150.0], ["TopMetal1", 1967.58, 450.0], ["TopMetal1", 1967.58, 750.0], ["TopMetal1", 1967.58, 1050.0],
]
sources.VSS = [
    ["TopMetal1", 39.78, 300.0], ["TopMetal1", 39.78, 600.0], ["TopMetal1", 39.78, 900.0], ["TopMetal1", 39.78, 1200.0],
    ["TopMetal1", 115.38, 300.0], ["TopMetal1", 115.38, 600.0], ["TopMetal1", 115.38, 900.0], ["TopMetal1", 115.38, 1200.0],
    ["TopMetal1", 190.98, 300.0], ["TopMetal1", 190.98, 600.0], ["TopMetal1", 190.98, 900.0], ["TopMetal1", 190.98, 1200.0],
    ["TopMetal1", 266.58, 300.0], ["TopMetal1", 266.58, 600.0], ["TopMetal1", 266.58, 900.0], ["TopMetal1", 266.58, 1200.0],
    ["TopMetal1", 342.18, 300.0], ["TopMetal1", 342.18, 600.0], ["TopMetal1", 342.18, 900.0], ["TopMetal1", 342.18, 1200.0],
    ["TopMetal1", 417.78, 300.0], ["TopMetal1", 417.78, 600.0], ["TopMetal1", 417.78, 900.0], ["TopMetal1", 417.78, 1200.0],
    ["TopMetal1", 493.38, 300.0], ["TopMetal1", 493.38, 600.0], ["TopMetal1", 493.38, 900.0], ["TopMetal1", 493.38, 1200.0],
    ["TopMetal1", 568.98, 300.0], ["TopMetal1", 568.98, 600.0], ["TopMetal1", 568.98, 900.0], ["TopMetal1", 568.98, 1200.0],
    ["TopMetal1", 644.58, 300.0], ["TopMetal1", 644.58, 600.0], ["TopMetal1", 644.58, 900.0], ["TopMetal1", 644.58, 1200.0],
    ["TopMetal1", 720.18, 300.0], ["TopMetal1", 720.18, 600.0], ["TopMetal1", 720.18, 900.0], ["TopMetal1", 720.18, 1200.0],
    ["TopMetal1", 795.78, 300.0], ["TopMetal1", 795.78, 600.0], ["TopMetal1", 795.78, 900.0], ["TopMetal1", 795.78, 1200.0],
    ["TopMetal1", 871.38, 300.0], ["TopMetal1", 871.38, 600.0], ["TopMetal1", 871.38, 900.0], ["TopMetal1", 871.38, 1200.0],
    ["TopMetal1", 946.98, 300.0], ["TopMetal1", 946.98, 600.0], ["TopMetal1", 946.98, 900.0], ["TopMetal1", 946.98, 1200.0],
    ["TopMetal1", 1022.58, 300.0], ["TopMetal1", 1022.58, 600.0], ["TopMetal1", 1022.58, 900.0], ["TopMetal1", 1022.58, 1200.0],
    ["TopMetal1", 1098.18, 300.0], ["TopMetal1", 1098.18, 600.0], ["TopMetal1", 1098.18, 900.0], ["TopMetal1", 1098.18, 1200.0],
    ["TopMetal1", 1173.78, 300.0], ["TopMetal1", 1173.78, 600.0], ["TopMetal1", 1173.78, 900.0], ["TopMetal1", 1173.78, 1200.0],
    ["TopMetal1", 1249.38, 300.0], ["TopMetal1", 1249.38, 600.0], ["TopMetal1", 1249.38, 900.0], ["TopMetal1", 1249.38, 1200.0],
    ["TopMetal1", 1324.98, 300.0], ["TopMetal1", 1324.98, 600.0], ["TopMetal1", 1324.98, 900.0], ["TopMetal1", 1324.98, 1200.0],
    ["TopMetal1", 1400.58, 300.0], ["TopMetal1", 1400.58, 600.0], ["TopMetal1", 1400.58, 900.0], ["TopMetal1", 1400.58, 1200.0],
    ["TopMetal1", 1476.18, 300.0], ["TopMetal1", 1476.18, 600.0], ["TopMetal1", 1476.18, 900.0], ["TopMetal1", 1476.18, 1200.0],
    ["TopMetal1", 1551.78, 300.0], ["TopMetal1", 1551.78, 600.0], ["TopMetal1", 1551.78, 900.0], ["TopMetal1", 1551.78, 1200.0],
    ["TopMetal1", 1627.38, 300.0], ["TopMetal1", 1627.38, 600.0], ["TopMetal1", 1627.38, 900.0], ["TopMetal1", 1627.38, 1200.0],
    ["TopMetal1", 1702.98, 300.0], ["TopMetal1", 1702.98, 600.0], ["TopMetal1", 1702.98, 900.0], ["TopMetal1", 1702.98, 1200.0],
    ["TopMetal1", 1778.58, 300.0], ["TopMetal1", 1778.58, 600.0], ["TopMetal1", 1778.58, 900.0], ["TopMetal1", 1778.58, 1200.0],
    ["TopMetal1", 1854.18, 300.0], ["TopMetal1", 1854.18, 600.0], ["TopMetal1", 1854.18, 900.0], ["TopMetal1", 1854.18, 1200.0],
    ["TopMetal1", 1929.78, 300.0], ["TopMetal1", 1929.78, 600.0], ["TopMetal1", 1929.78, 900.0], ["TopMetal1", 1929.78, 1200.0],
]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Clock, reset and test pins, driven like the functional ports
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Scan chains: the tester takes 40% of the period at each end, 50 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports keep their budgets during scan shift
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dm_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "gc_*"
modes = ["shift"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# APB addresses are word addresses: bits 1:0 are ignored by the interface
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are 32 bits wide, so the byte offset within a word is ignored"

# Clock-domain crossings of the APB bridge and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_side.core_acknowledge", "u_apb.u_core_side.core_ready", "u_apb.u_core_side.core_reset_pending", "u_apb.u_pclk_side.request", "u_apb.u_pclk_side.reset_acknowledge"]
reason = "four-phase request and acknowledge, the core reset level and its acknowledge, and the core's ready level, each a level held until the other side has seen it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through u_apb_reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core_side.response_data", "u_apb.u_core_side.response_error"]
reason = "read data and error are held in the core until the pclk side has seen the acknowledge through its synchronizer, which enables their capture"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_pclk_side.request_data", "u_apb.u_pclk_side.request_write", "u_apb.u_pclk_side.request_address"]
reason = "write data, direction and address are held on the pclk side from before the request rises until the handshake ends, and the core takes them when its request synchronizer shows the request"

# The kit's extra DRC rules run on one core for over an hour at this size; a release leaves them
# out above 10,000 cells too, and the run prints that they were left out
[decks]
extra_rules = false
