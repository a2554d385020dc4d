{
  "top": "vmu",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/bank/vmu_bank.sv",
    "rtl/bank/vmu_bank_align.sv",
    "rtl/bank/vmu_bank_data.sv",
    "rtl/bank/vmu_bank_merge.sv",
    "rtl/bank/vmu_bank_queue.sv",
    "rtl/bank/vmu_bank_tag.sv",
    "rtl/front/vmu_agu.sv",
    "rtl/front/vmu_cmd_queue.sv",
    "rtl/front/vmu_crossbar.sv",
    "rtl/front/vmu_element_pick.sv",
    "rtl/front/vmu_front.sv",
    "rtl/front/vmu_index.sv",
    "rtl/front/vmu_lane_in.sv",
    "rtl/front/vmu_lane_out.sv",
    "rtl/front/vmu_receive.sv",
    "rtl/front/vmu_return.sv",
    "rtl/lib/vmu_clock_gate.sv",
    "rtl/lib/vmu_clock_mux.sv",
    "rtl/lib/vmu_reset_copy.sv",
    "rtl/lib/vmu_reset_sync.sv",
    "rtl/lib/vmu_sram_256x128.sv",
    "rtl/lib/vmu_sram_64x256.sv",
    "rtl/lib/vmu_sram_64x28.sv",
    "rtl/lib/vmu_sync.sv",
    "rtl/mem/vmu_alias.sv",
    "rtl/mem/vmu_fill_sched.sv",
    "rtl/mem/vmu_mem.sv",
    "rtl/mem/vmu_miss_queue.sv",
    "rtl/mem/vmu_mmu_port.sv",
    "rtl/mem/vmu_refill.sv",
    "rtl/mem/vmu_tlb.sv",
    "rtl/mem/vmu_write_path.sv",
    "rtl/periph/vmu_bist.sv",
    "rtl/periph/vmu_regs.sv",
    "rtl/periph/vmu_regs_file.sv",
    "rtl/periph/vmu_regs_port.sv",
    "rtl/periph/vmu_tap.sv",
    "rtl/vmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmu_tb",
    "files": [
      "models/ram/vmu_ram_fault_pkg.sv",
      "tb/vmu_ref.sv",
      "tb/vmu_axi_memory.sv",
      "tb/vmu_mmu_model.sv",
      "tb/vmu_lane_agent.sv",
      "tb/vmu_seq_agent.sv",
      "tb/vmu_reg_host.sv",
      "tb/vmu_tap_host.sv",
      "tb/vmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=stores",
      "+test=faults",
      "+test=synonyms",
      "+test=order",
      "+test=flush",
      "+test=regs",
      "+test=bist",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vmu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "vmu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vmu/config.mk",
    "sdc": [
      "constraints/vmu_func.sdc"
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