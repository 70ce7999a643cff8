{
  "top": "margao_vp",
  "files": [
    "rtl/margao_vp.sv",
    "rtl/vp_bist.sv",
    "rtl/vp_cfg_port.sv",
    "rtl/vp_clock_gate.sv",
    "rtl/vp_hash.sv",
    "rtl/vp_init.sv",
    "rtl/vp_regs.sv",
    "rtl/vp_select.sv",
    "rtl/vp_sram_128x64.sv",
    "rtl/vp_sram_64x64m.sv",
    "rtl/vp_sync.sv",
    "rtl/vp_update.sv",
    "rtl/vp_vq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "margao_vp_tb",
    "files": [
      "tb/margao_vp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=queue",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault",
      "+test=bist_coupling +sram_fault=coupling",
      "+test=resets",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review",
      "+test=tables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/margao_vp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
