{
  "top": "sawatch_pnc",
  "files": [
    "rtl/pnc_pkg.sv",
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sync.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_sram_256x128.sv",
    "rtl/pnc_in.sv",
    "rtl/pnc_writer.sv",
    "rtl/pnc_symbuf.sv",
    "rtl/pnc_ptrs_corr.sv",
    "rtl/pnc_angle.sv",
    "rtl/pnc_phase.sv",
    "rtl/pnc_tapgen.sv",
    "rtl/pnc_lane.sv",
    "rtl/pnc_out.sv",
    "rtl/pnc_ahb.sv",
    "rtl/pnc_regs.sv",
    "rtl/pnc_cdc_core.sv",
    "rtl/pnc_cdc.sv",
    "rtl/pnc_ctrl.sv",
    "rtl/sawatch_pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pnc_tb",
    "files": ["tb/pnc_tb_ahb_monitor.sv", "tb/pnc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=density",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=idle_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sawatch_pnc.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
