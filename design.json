{
  "top": "iotlb",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lowest_one.sv",
    "rtl/less_than.sv",
    "rtl/age_matrix.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_core.sv",
    "rtl/req_front.sv",
    "rtl/page_bank.sv",
    "rtl/range_tlb.sv",
    "rtl/fill_unit.sv",
    "rtl/miss_slots.sv",
    "rtl/miss_queue.sv",
    "rtl/rsp_path.sv",
    "rtl/iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iotlb_tb",
    "files": [
      "tb/iotlb_model.sv",
      "tb/iotlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bank",
      "+test=miss_dup",
      "+test=fills",
      "+test=inval +then=keep_global",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_regs",
      "+test=ways",
      "+test=model_cases +then=merging"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/iotlb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iotlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dual_bank_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Shamani et al., Integration issues of a run-time configurable memory management unit to a RISC processor on FPGA, Microprocessors and Microsystems, 2016"
    ]
  }
}
