{
  "top": "clary_bdm",
  "files": [
    "rtl/bdm_sync.sv",
    "rtl/bdm_reset_sync.sv",
    "rtl/bdm_clock_gate.sv",
    "rtl/bdm_sram.sv",
    "rtl/bdm_pilot.sv",
    "rtl/bdm_sincos.sv",
    "rtl/bdm_cordic.sv",
    "rtl/bdm_writer.sv",
    "rtl/bdm_lane.sv",
    "rtl/bdm_estimator.sv",
    "rtl/bdm_packer.sv",
    "rtl/bdm_spi.sv",
    "rtl/bdm_regs.sv",
    "rtl/bdm_tap.sv",
    "rtl/bdm_mbist.sv",
    "rtl/bdm_core.sv",
    "rtl/bdm_pad_mux.sv",
    "rtl/bdm_bscan_in.sv",
    "rtl/bdm_bscan_out.sv",
    "rtl/bdm_boundary.sv",
    "rtl/clary_bdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "in_clk", "period_ns": 10, "target_ns": 10},
    {"port": "spi_sck", "period_ns": 40, "target_ns": 40},
    {"port": "tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "clary_bdm_tb",
    "files": ["tb/clary_bdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=registers",
      "+test=drops",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=modes",
      "+test=mbist",
      "+test=outclk",
      "+test=extreme"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdm_model.py",
  "macros": ["RM_IHPSG13_1P_1024x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": []},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
