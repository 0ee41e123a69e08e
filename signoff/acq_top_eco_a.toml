# Arranmore-ACQ revision A sign-off: base plus ECO A, on the base's final layout
include = "signoff/acq_top.limits.toml"
design = "$build/src/design.json"

# Timeouts of every tool doubled for a 50,000-cell flat block
patience = 2

# Folders of this revision and of the revision it starts from (make sets both with -D)
[vars]
build = "build/eco_a"
previous = "build/acq_top"

[files]
synth = "$build/synth/acq_top.v"
odb = "$build/final/acq_top.odb"
gds = "$build/final/acq_top.gds"

# The clock tree, the pins, the outline and every untouched cell stay where the base put them. The
# flops of the second scan and the status flag are new sinks on existing clock leaves.
[frozen]
start = "$previous/final/acq_top.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = [
    "u_detector.checking*", "u_detector.check_*", "u_sequencer.status_sidelobe_rejected*", "_42692_",
    "_50158_", "_50724_", "_50725_", "_50729_", "_50730_", "_81789_", "_81790_", "_81791_", "_81792_",
    "_81793_", "_81794_", "_81795_", "_81796_", "_81797_", "_81798_", "_81799_", "_81801_", "_85419_",
    "_85420_", "fanout5376", "fanout5419", "fanout5422", "gain19664", "gain20650", "gain20652", "gain20833",
    "gain21425", "place11815",
]
reason = "flops that ECO A adds (the second scan's mode flag, its read and peak-index pipelines, the reject flag and STATUS bit 16), the gates of the base whose function the patch replaces, which the stage removes, and the base cells on the patch's nets that its repair sizes (removed.txt and resized.txt of the stage, written by scripts/frozen_except.py)"

# At most 250 cells added and 250 moved by the ECO
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 250

# The chip feeds the block only where its TopMetal2 straps (one VDD and one VSS every 300 um) cross the
# block's TopMetal1 pins. Points generated for the frozen outline by flow/power_sources.py.
[power]
sources.VDD = [
    ["TopMetal1", 81.90, 150.0], ["TopMetal1", 81.90, 450.0], ["TopMetal1", 81.90, 750.0], ["TopMetal1", 81.90, 1050.0],
    ["TopMetal1", 157.50, 150.0], ["TopMetal1", 157.50, 450.0], ["TopMetal1", 157.50, 750.0], ["TopMetal1", 157.50, 1050.0],
    ["TopMetal1", 233.10, 150.0], ["TopMetal1", 233.10, 450.0], ["TopMetal1", 233.10, 750.0], ["TopMetal1", 233.10, 1050.0],
    ["TopMetal1", 308.70, 150.0], ["TopMetal1", 308.70, 450.0], ["TopMetal1", 308.70, 750.0], ["TopMetal1", 308.70, 1050.0],
    ["TopMetal1", 384.30, 150.0], ["TopMetal1", 384.30, 450.0], ["TopMetal1", 384.30, 750.0], ["TopMetal1", 384.30, 1050.0],
    ["TopMetal1", 459.90, 150.0], ["TopMetal1", 459.90, 450.0], ["TopMetal1", 459.90, 750.0], ["TopMetal1", 459.90, 1050.0],
    ["TopMetal1", 535.50, 150.0], ["TopMetal1", 535.50, 450.0], ["TopMetal1", 535.50, 750.0], ["TopMetal1", 535.50, 1050.0],
    ["TopMetal1", 611.10, 150.0], ["TopMetal1", 611.10, 450.0], ["TopMetal1", 611.10, 750.0], ["TopMetal1", 611.10, 1050.0],
    ["TopMetal1", 686.70, 150.0], ["TopMetal1", 686.70, 450.0], ["TopMetal1", 686.70, 750.0], ["TopMetal1", 686.70, 1050.0],
    ["TopMetal1", 762.30, 150.0], ["TopMetal1", 762.30, 450.0], ["TopMetal1", 762.30, 750.0], ["TopMetal1", 762.30, 1050.0],
    ["TopMetal1", 837.90, 150.0], ["TopMetal1", 837.90, 450.0], ["TopMetal1", 837.90, 750.0], ["TopMetal1", 837.90, 1050.0],
    ["TopMetal1", 913.50, 150.0], ["TopMetal1", 913.50, 450.0], ["TopMetal1", 913.50, 750.0], ["TopMetal1", 913.50, 1050.0],
    ["TopMetal1", 989.10, 150.0], ["TopMetal1", 989.10, 450.0], ["TopMetal1", 989.10, 750.0], ["TopMetal1", 989.10, 1050.0],
    ["TopMetal1", 1064.70, 150.0], ["TopMetal1", 1064.70, 450.0], ["TopMetal1", 1064.70, 750.0], ["TopMetal1", 1064.70, 1050.0],
    ["TopMetal1", 1140.30, 150.0], ["TopMetal1", 1140.30, 450.0], ["TopMetal1", 1140.30, 750.0], ["TopMetal1", 1140.30, 1050.0],
    ["TopMetal1", 1215.90, 150.0], ["TopMetal1", 1215.90, 450.0], ["TopMetal1", 1215.90, 750.0], ["TopMetal1", 1215.90, 1050.0],
    ["TopMetal1", 1291.50, 150.0], ["TopMetal1", 1291.50, 450.0], ["TopMetal1", 1291.50, 750.0], ["TopMetal1", 1291.50, 1050.0],
    ["TopMetal1", 1367.10, 150.0], ["TopMetal1", 1367.10, 450.0], ["TopMetal1", 1367.10, 750.0], ["TopMetal1", 1367.10, 1050.0],
    ["TopMetal1", 1442.70, 150.0], ["TopMetal1", 1442.70, 450.0], ["TopMetal1", 1442.70, 750.0], ["TopMetal1", 1442.70, 1050.0],
    ["TopMetal1", 1518.30, 150.0], ["TopMetal1", 1518.30, 450.0], ["TopMetal1", 1518.30, 750.0], ["TopMetal1", 1518.30, 1050.0],
    ["TopMetal1", 1593.90, 150.0], ["TopMetal1", 1593.90, 450.0], ["TopMetal1", 1593.90, 750.0], ["TopMetal1", 1593.90, 1050.0],
    ["TopMetal1", 1669.50, 150.0], ["TopMetal1", 1669.50, 450.0], ["TopMetal1", 1669.50, 750.0], ["TopMetal1", 1669.50, 1050.0],
    ["TopMetal1", 1745.10, 150.0], ["TopMetal1", 1745.10, 450.0], ["TopMetal1", 1745.10, 750.0], ["TopMetal1", 1745.10, 1050.0],
    ["TopMetal1", 1820.70, 150.0], ["TopMetal1", 1820.70, 450.0], ["TopMetal1", 1820.70, 750.0], ["TopMetal1", 1820.70, 1050.0],
    ["TopMetal1", 1896.30, 150.0], ["TopMetal1", 1896.30, 450.0], ["TopMetal1", 1896.30, 750.0], ["TopMetal1", 1896.30, 1050.0],
    ["TopMetal1", 1971.90, 150.0], ["TopMetal1", 1971.90, 450.0], ["TopMetal1", 1971.90, 750.0], ["TopMetal1", 1971.90, 1050.0],
]
sources.VSS = [
    ["TopMetal1", 44.10, 300.0], ["TopMetal1", 44.10, 600.0], ["TopMetal1", 44.10, 900.0], ["TopMetal1", 44.10, 1200.0],
    ["TopMetal1", 119.70, 300.0], ["TopMetal1", 119.70, 600.0], ["TopMetal1", 119.70, 900.0], ["TopMetal1", 119.70, 1200.0],
    ["TopMetal1", 195.30, 300.0], ["TopMetal1", 195.30, 600.0], ["TopMetal1", 195.30, 900.0], ["TopMetal1", 195.30, 1200.0],
    ["TopMetal1", 270.90, 300.0], ["TopMetal1", 270.90, 600.0], ["TopMetal1", 270.90, 900.0], ["TopMetal1", 270.90, 1200.0],
    ["TopMetal1", 346.50, 300.0], ["TopMetal1", 346.50, 600.0], ["TopMetal1", 346.50, 900.0], ["TopMetal1", 346.50, 1200.0],
    ["TopMetal1", 422.10, 300.0], ["TopMetal1", 422.10, 600.0], ["TopMetal1", 422.10, 900.0], ["TopMetal1", 422.10, 1200.0],
    ["TopMetal1", 497.70, 300.0], ["TopMetal1", 497.70, 600.0], ["TopMetal1", 497.70, 900.0], ["TopMetal1", 497.70, 1200.0],
    ["TopMetal1", 573.30, 300.0], ["TopMetal1", 573.30, 600.0], ["TopMetal1", 573.30, 900.0], ["TopMetal1", 573.30, 1200.0],
    ["TopMetal1", 648.90, 300.0], ["TopMetal1", 648.90, 600.0], ["TopMetal1", 648.90, 900.0], ["TopMetal1", 648.90, 1200.0],
    ["TopMetal1", 724.50, 300.0], ["TopMetal1", 724.50, 600.0], ["TopMetal1", 724.50, 900.0], ["TopMetal1", 724.50, 1200.0],
    ["TopMetal1", 800.10, 300.0], ["TopMetal1", 800.10, 600.0], ["TopMetal1", 800.10, 900.0], ["TopMetal1", 800.10, 1200.0],
    ["TopMetal1", 875.70, 300.0], ["TopMetal1", 875.70, 600.0], ["TopMetal1", 875.70, 900.0], ["TopMetal1", 875.70, 1200.0],
    ["TopMetal1", 951.30, 300.0], ["TopMetal1", 951.30, 600.0], ["TopMetal1", 951.30, 900.0], ["TopMetal1", 951.30, 1200.0],
    ["TopMetal1", 1026.90, 300.0], ["TopMetal1", 1026.90, 600.0], ["TopMetal1", 1026.90, 900.0], ["TopMetal1", 1026.90, 1200.0],
    ["TopMetal1", 1102.50, 300.0], ["TopMetal1", 1102.50, 600.0], ["TopMetal1", 1102.50, 900.0], ["TopMetal1", 1102.50, 1200.0],
    ["TopMetal1", 1178.10, 300.0], ["TopMetal1", 1178.10, 600.0], ["TopMetal1", 1178.10, 900.0], ["TopMetal1", 1178.10, 1200.0],
    ["TopMetal1", 1253.70, 300.0], ["TopMetal1", 1253.70, 600.0], ["TopMetal1", 1253.70, 900.0], ["TopMetal1", 1253.70, 1200.0],
    ["TopMetal1", 1329.30, 300.0], ["TopMetal1", 1329.30, 600.0], ["TopMetal1", 1329.30, 900.0], ["TopMetal1", 1329.30, 1200.0],
    ["TopMetal1", 1404.90, 300.0], ["TopMetal1", 1404.90, 600.0], ["TopMetal1", 1404.90, 900.0], ["TopMetal1", 1404.90, 1200.0],
    ["TopMetal1", 1480.50, 300.0], ["TopMetal1", 1480.50, 600.0], ["TopMetal1", 1480.50, 900.0], ["TopMetal1", 1480.50, 1200.0],
    ["TopMetal1", 1556.10, 300.0], ["TopMetal1", 1556.10, 600.0], ["TopMetal1", 1556.10, 900.0], ["TopMetal1", 1556.10, 1200.0],
    ["TopMetal1", 1631.70, 300.0], ["TopMetal1", 1631.70, 600.0], ["TopMetal1", 1631.70, 900.0], ["TopMetal1", 1631.70, 1200.0],
    ["TopMetal1", 1707.30, 300.0], ["TopMetal1", 1707.30, 600.0], ["TopMetal1", 1707.30, 900.0], ["TopMetal1", 1707.30, 1200.0],
    ["TopMetal1", 1782.90, 300.0], ["TopMetal1", 1782.90, 600.0], ["TopMetal1", 1782.90, 900.0], ["TopMetal1", 1782.90, 1200.0],
    ["TopMetal1", 1858.50, 300.0], ["TopMetal1", 1858.50, 600.0], ["TopMetal1", 1858.50, 900.0], ["TopMetal1", 1858.50, 1200.0],
    ["TopMetal1", 1934.10, 300.0], ["TopMetal1", 1934.10, 600.0], ["TopMetal1", 1934.10, 900.0], ["TopMetal1", 1934.10, 1200.0],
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
reason = "write data, direction and address are copied at the pclk edge that raises the request from registers that took them from the APB pins at the edge that accepted the access, where presetn was high, both load enables change only at pclk edges also while presetn is asserted, the fields are held until the handshake ends, and the core takes them when its request synchronizer shows the request"

# The kit's extra DRC rules run on one core for over an hour at this size; a release leaves them
# out above 10,000 cells too, and the run prints that they were left out
[decks]
extra_rules = false

# Hand-off views of the revision, committed in views/eco_a/ and rebuilt by make eco-a-gds
[[rebuilt]]
committed = "views/eco_a/acq_top.lef"
built = "$build/views/acq_top.lef"

[[rebuilt]]
committed = "views/eco_a/acq_top_slow.lib"
built = "$build/views/acq_top_slow.lib"

[[rebuilt]]
committed = "views/eco_a/acq_top_fast.lib"
built = "$build/views/acq_top_fast.lib"
