{
  "top": "caprera_lro",
  "files": [
    "rtl/lro_pkg.sv",
    "rtl/lro_sram_1p.sv",
    "rtl/lro_sram_2p.sv",
    "rtl/lro_clock_gate.sv",
    "rtl/lro_sync.sv",
    "rtl/lro_reset_sync.sv",
    "rtl/lro_parse.sv",
    "rtl/lro_crc.sv",
    "rtl/lro_lookup.sv",
    "rtl/lro_session.sv",
    "rtl/lro_order.sv",
    "rtl/lro_regs.sv",
    "rtl/lro_paydelay.sv",
    "rtl/caprera_lro.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caprera_lro_tb",
    "files": [
      "tb/lro_tb_pkg.sv",
      "tb/lro_model_pkg.sv",
      "tb/caprera_lro_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=closes",
      "+test=crc",
      "+test=overrun",
      "+test=ordering",
      "+test=install",
      "+test=resets",
      "+test=registers",
      "+test=contract",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
