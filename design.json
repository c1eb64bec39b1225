{
  "top": "ddmc",
  "files": [
    "rtl/ddmc_sync.sv",
    "rtl/ddmc_reset_sync.sv",
    "rtl/ddmc_clock_gate.sv",
    "rtl/ddmc_sram.sv",
    "rtl/ddmc_lane_input.sv",
    "rtl/ddmc_lane_config.sv",
    "rtl/ddmc_power.sv",
    "rtl/ddmc_accumulate.sv",
    "rtl/ddmc_peak.sv",
    "rtl/ddmc_tracker.sv",
    "rtl/ddmc_compress.sv",
    "rtl/ddmc_lane.sv",
    "rtl/ddmc_packer.sv",
    "rtl/ddmc_stream_fifo.sv",
    "rtl/ddmc_downlink.sv",
    "rtl/ddmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_dl",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddmc_tb",
    "files": [
      "model/ddmc_model.sv",
      "tb/ddmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=commit +seed=2",
      "+test=packets +seed=3",
      "+test=core_reset +seed=4",
      "+test=dl_reset +seed=5",
      "+test=min_reset +seed=6",
      "+test=overrun +seed=7",
      "+test=edges +seed=8",
      "+test=long +seed=9",
      "+test=order +seed=10",
      "+test=core_sweep +seed=11",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ddmc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ddmc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
