{
  "top": "pfu",
  "files": [
    "build/repair/src/rtl/pfu_clock_gate.sv",
    "build/repair/src/rtl/pfu_sync.sv",
    "build/repair/src/rtl/pfu_reset_sync.sv",
    "build/repair/src/rtl/pfu_sram_256x34.sv",
    "build/repair/src/rtl/pfu_sram_256x64.sv",
    "build/repair/src/rtl/pfu_sram_256x128.sv",
    "build/repair/src/rtl/pfu_sram_256x32.sv",
    "build/repair/src/rtl/pfu_sram_128x64.sv",
    "build/repair/src/rtl/pfu_apb.sv",
    "build/repair/src/rtl/pfu_registers.sv",
    "build/repair/src/rtl/pfu_ingress.sv",
    "build/repair/src/rtl/pfu_table.sv",
    "build/repair/src/rtl/pfu_residency.sv",
    "build/repair/src/rtl/pfu_tracker.sv",
    "build/repair/src/rtl/pfu_lookup.sv",
    "build/repair/src/rtl/pfu_fault_queue.sv",
    "build/repair/src/rtl/pfu_waiter_queue.sv",
    "build/repair/src/rtl/pfu_forward_queue.sv",
    "build/repair/src/rtl/pfu.sv",
    "build/repair/src/tb/macros/fakeram7_256x34.v",
    "build/repair/src/tb/macros/fakeram_256x64.v",
    "build/repair/src/tb/macros/fakeram_256x128.v",
    "build/repair/src/tb/macros/fakeram7_256x32.v",
    "build/repair/src/tb/macros/fakeram7_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfu_tb",
    "files": [
      "build/repair/src/tb/cells/ICGx1_ASAP7_75t_L.v",
      "build/repair/src/tb/pfu_tb_pkg.sv",
      "build/repair/src/tb/pfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +round_trip=82",
      "+test=merge",
      "+test=release",
      "+test=backpressure",
      "+test=tracker",
      "+test=core_reset_read.core_reset_write.short_reset_write.core_reset",
      "+test=apb_reset_ready.apb_reset",
      "+test=registers",
      "+test=fault_disable.reenable",
      "+test=revision.resident_off.resident_off_traffic.resident_off_idle.resident_off_core_reset.resident_off_reset_write.resident_off_apb_reset.sharers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/repair/src/model/pfu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/fast-repair/config.mk",
    "sdc": [
      "constraints/pfu_fast_func.sdc"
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
