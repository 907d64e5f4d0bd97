{
  "top": "sre_top",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_apb_regs.sv",
    "rtl/sre_cdc.sv",
    "rtl/sre_ckpt.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_crc32.sv",
    "rtl/sre_decoder.sv",
    "rtl/sre_encoder.sv",
    "rtl/sre_fifo.sv",
    "rtl/sre_freeze.sv",
    "rtl/sre_iso.sv",
    "rtl/sre_lane_finish.sv",
    "rtl/sre_lane_io.sv",
    "rtl/sre_merge.sv",
    "rtl/sre_packer.sv",
    "rtl/sre_part.sv",
    "rtl/sre_part_ctrl.sv",
    "rtl/sre_power_seq.sv",
    "rtl/sre_spine.sv",
    "rtl/sre_split.sv",
    "rtl/sre_sram.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_top.sv",
    "rtl/sre_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/sre_model_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=frames",
      "+test=dense",
      "+test=corrupt",
      "+test=power",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=backpressure +seed=3",
      "+test=apb",
      "+test=errors",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "sre_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sre_top/block.mk",
    "sdc": [
      "constraints/sre_top_func.sdc"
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
