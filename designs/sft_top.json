{
  "top": "sft_top",
  "files": [
    "rtl/sft_pkg.sv",
    "rtl/sft_lane_pkg.sv",
    "rtl/sft_axi_regs.sv",
    "rtl/sft_bank.sv",
    "rtl/sft_clock_gate.sv",
    "rtl/sft_cmul.sv",
    "rtl/sft_cordic_rotate.sv",
    "rtl/sft_cordic_vector.sv",
    "rtl/sft_core_regs.sv",
    "rtl/sft_ctrl.sv",
    "rtl/sft_drain.sv",
    "rtl/sft_freq_update.sv",
    "rtl/sft_grid_step.sv",
    "rtl/sft_ingest.sv",
    "rtl/sft_lane.sv",
    "rtl/sft_lane_ctrl.sv",
    "rtl/sft_lane_stream.sv",
    "rtl/sft_part.sv",
    "rtl/sft_report.sv",
    "rtl/sft_reset_ctrl.sv",
    "rtl/sft_reset_sync.sv",
    "rtl/sft_sram_128x64.sv",
    "rtl/sft_sram_256x64.sv",
    "rtl/sft_srcload.sv",
    "rtl/sft_sync.sv",
    "rtl/sft_sync_seq.sv",
    "rtl/sft_top.sv",
    "rtl/sft_trip_meter.sv",
    "rtl/sft_write_bus.sv",
    "rtl/sft_writeback.sv",
    "rtl/sft_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "model/sft_model.py",
  "macros": [
    "sft_part",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sft_top/config.mk",
    "sdc": [
      "constraints/sft_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sft_tb",
    "files": [
      "tb/sft_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=few",
      "+test=probe",
      "+test=offsets",
      "+test=drift",
      "+test=registers",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_axi +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  }
}
