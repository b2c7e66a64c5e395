{
  "top": "pfu",
  "files": [
    "build/range-repair/src/rtl/pfu_clock_gate.sv",
    "build/range-repair/src/rtl/pfu_sync.sv",
    "build/range-repair/src/rtl/pfu_reset_sync.sv",
    "build/range-repair/src/rtl/pfu_sram_256x34.sv",
    "build/range-repair/src/rtl/pfu_sram_256x64.sv",
    "build/range-repair/src/rtl/pfu_sram_256x128.sv",
    "build/range-repair/src/rtl/pfu_sram_256x32.sv",
    "build/range-repair/src/rtl/pfu_sram_128x64.sv",
    "build/range-repair/src/rtl/pfu_apb.sv",
    "build/range-repair/src/rtl/pfu_registers.sv",
    "build/range-repair/src/rtl/pfu_ingress.sv",
    "build/range-repair/src/rtl/pfu_table.sv",
    "build/range-repair/src/rtl/pfu_residency.sv",
    "build/range-repair/src/rtl/pfu_tracker.sv",
    "build/range-repair/src/rtl/pfu_lookup.sv",
    "build/range-repair/src/rtl/pfu_fault_queue.sv",
    "build/range-repair/src/rtl/pfu_waiter_queue.sv",
    "build/range-repair/src/rtl/pfu_forward_queue.sv",
    "build/range-repair/src/rtl/pfu.sv",
    "build/range-repair/src/tb/macros/fakeram7_256x34.v",
    "build/range-repair/src/tb/macros/fakeram_256x64.v",
    "build/range-repair/src/tb/macros/fakeram_256x128.v",
    "build/range-repair/src/tb/macros/fakeram7_256x32.v",
    "build/range-repair/src/tb/macros/fakeram7_128x64.v"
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
      "build/range-repair/src/tb/cells/ICGx1_ASAP7_75t_L.v",
      "build/range-repair/src/tb/pfu_tb_pkg.sv",
      "build/range-repair/src/tb/pfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +round_trip=82",
      "+test=merge.sharers.revision.resident_off.resident_off_traffic.resident_off_idle.resident_off_core_reset.resident_off_reset_write.resident_off_apb_reset",
      "+test=release",
      "+test=backpressure",
      "+test=tracker",
      "+test=core_reset.core_reset_read.core_reset_write.short_reset_write",
      "+test=apb_reset.registers.reenable.apb_reset_ready.fault_disable",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=range_race",
      "+test=range_entries.range_order.range_tracker",
      "+test=range_backpressure.range_latency.range_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/range-repair/src/model/pfu_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/range-fast-repair/config.mk",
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
