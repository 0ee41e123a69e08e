# Arranmore-ACQ block sign-off
include = "signoff/acq_top.limits.toml"
design = "design.json"

[files]
synth = "build/acq_top/synth/acq_top.v"
odb = "build/acq_top/final/acq_top.odb"
gds = "build/acq_top/final/acq_top.gds"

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
