{
  "top": "iommu",
  "files": [
    "rtl/iommu_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/axi_master.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_queue.sv",
    "rtl/context_cache.sv",
    "rtl/entry_fill.sv",
    "rtl/input_buffer.sv",
    "rtl/interrupt_output.sv",
    "rtl/invalidation_engine.sv",
    "rtl/iommu.sv",
    "rtl/output_buffer.sv",
    "rtl/page_request_writer.sv",
    "rtl/paging_cache.sv",
    "rtl/pasid_cache.sv",
    "rtl/register_file.sv",
    "rtl/request_intake.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/slot_arbiter.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/synchronizer.sv",
    "rtl/walk_slot.sv",
    "rtl/walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "iommu_tb",
    "files": [
      "tb/iommu_model.sv",
      "tb/iommu_tables.sv",
      "tb/iommu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=faults",
      "+test=invalidate",
      "+test=storm,pasid_granularity",
      "+test=page_requests,choice_stage",
      "+test=errors,page_write_errors",
      "+test=dirty,write_stale",
      "+test=sets,fill_sets",
      "+test=backpressure,fast_memory",
      "+test=core_reset,apb_reset",
      "+test=large_pages",
      "+test=leaf_reads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/iommu_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles_per_translation",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}