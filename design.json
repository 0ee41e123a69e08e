{
  "top": "acq_top",
  "files": [
    "rtl/acq_sram_256x16.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_frontend.sv",
    "rtl/acq_calibration_axis.sv",
    "rtl/acq_calibration.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_code.sv",
    "rtl/acq_accumulator.sv",
    "rtl/acq_lag_group.sv",
    "rtl/acq_lag_lane.sv",
    "rtl/acq_lag_array.sv",
    "rtl/acq_coherent.sv",
    "rtl/acq_multiplier.sv",
    "rtl/acq_noncoherent.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_search.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_divider.sv",
    "rtl/acq_log_ratio.sv",
    "rtl/acq_discriminator.sv",
    "rtl/acq_outputs.sv",
    "rtl/acq_revision_code.sv",
    "rtl/acq_registers.sv",
    "rtl/acq_apb_bridge_pclk.sv",
    "rtl/acq_apb_bridge_core.sv",
    "rtl/acq_apb_bridge.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "acq_tb", "files": ["tb/acq_tb_pkg.sv", "tb/acq_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=surfaces", "+test=resets", "+test=stalls", "+test=errors", "+test=settings",
                         "+test=code", "+test=notfound", "+test=alias", "+test=calibration", "+test=abort", "+test=gaps"]},
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/acq_top.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
