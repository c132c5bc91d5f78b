{
  "top": "gondomar",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/dmrs_sequence.sv",
    "rtl/grid_writer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/tone_window.sv",
    "rtl/band_builder.sv",
    "rtl/mac_lanes.sv",
    "rtl/ls_estimator.sv",
    "rtl/wiener_smoother.sv",
    "rtl/parameter_store.sv",
    "rtl/antenna_partition.sv",
    "rtl/reset_sync.sv",
    "rtl/bus_pipeline.sv",
    "rtl/scan_pipeline.sv",
    "rtl/input_slice.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/config_registers.sv",
    "rtl/doppler_estimator.sv",
    "rtl/leakage_lookup.sv",
    "rtl/wiener_bank.sv",
    "rtl/parameter_broadcast.sv",
    "rtl/output_packer.sv",
    "rtl/gondomar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.808,
      "target_ns": 1.808
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gondomar_tb",
    "files": [
      "model/gondomar_model.sv",
      "tb/gondomar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=params +seed=2",
      "+test=small_rb +seed=3",
      "+test=numrb_change +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=backpressure +seed=7",
      "+test=axi +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=doppler +seed=12",
      "+test=start_guard +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gondomar_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "antenna_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gondomar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
