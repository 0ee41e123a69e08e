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
