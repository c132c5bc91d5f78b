{
  "top": "gondomar",
  "files": [
    "build/gondomar_start_guard/source/rtl/clock_gate.sv",
    "build/gondomar_start_guard/source/rtl/sram_256x128.sv",
    "build/gondomar_start_guard/source/rtl/sram_256x64.sv",
    "build/gondomar_start_guard/source/rtl/sram_128x64.sv",
    "build/gondomar_start_guard/source/rtl/dmrs_sequence.sv",
    "build/gondomar_start_guard/source/rtl/grid_writer.sv",
    "build/gondomar_start_guard/source/rtl/pass_scheduler.sv",
    "build/gondomar_start_guard/source/rtl/tone_window.sv",
    "build/gondomar_start_guard/source/rtl/band_builder.sv",
    "build/gondomar_start_guard/source/rtl/mac_lanes.sv",
    "build/gondomar_start_guard/source/rtl/ls_estimator.sv",
    "build/gondomar_start_guard/source/rtl/wiener_smoother.sv",
    "build/gondomar_start_guard/source/rtl/parameter_store.sv",
    "build/gondomar_start_guard/source/rtl/antenna_partition.sv",
    "build/gondomar_start_guard/source/rtl/reset_sync.sv",
    "build/gondomar_start_guard/source/rtl/bus_pipeline.sv",
    "build/gondomar_start_guard/source/rtl/scan_pipeline.sv",
    "build/gondomar_start_guard/source/rtl/input_slice.sv",
    "build/gondomar_start_guard/source/rtl/axi_lite_slave.sv",
    "build/gondomar_start_guard/source/rtl/config_registers.sv",
    "build/gondomar_start_guard/source/rtl/doppler_estimator.sv",
    "build/gondomar_start_guard/source/rtl/leakage_lookup.sv",
    "build/gondomar_start_guard/source/rtl/wiener_bank.sv",
    "build/gondomar_start_guard/source/rtl/parameter_broadcast.sv",
    "build/gondomar_start_guard/source/rtl/output_packer.sv",
    "build/gondomar_start_guard/source/rtl/gondomar.sv"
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
      "build/gondomar_start_guard/source/model/gondomar_model.sv",
      "build/gondomar_start_guard/source/tb/gondomar_tb.sv"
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
  "model": "build/gondomar_start_guard/source/model/gondomar_model.sv",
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
