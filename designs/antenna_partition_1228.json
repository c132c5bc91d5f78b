{
  "top": "antenna_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/dmrs_sequence.sv",
    "rtl/grid_writer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/tone_window.sv",
    "rtl/band_builder.sv",
    "rtl/mac_lanes.sv",
    "rtl/ls_estimator.sv",
    "rtl/wiener_smoother.sv",
    "rtl/parameter_store.sv",
    "rtl/antenna_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gondomar_tb",
    "files": [
      "rtl/sram_128x64.sv",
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
      "rtl/gondomar.sv",
      "model/gondomar_model.sv",
      "tb/gondomar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_antenna_0",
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
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gondomar_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/antenna_partition.sdc"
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
