rtl/vmu_pkg.sv
rtl/bank/vmu_bank.sv
rtl/bank/vmu_bank_align.sv
rtl/bank/vmu_bank_data.sv
rtl/bank/vmu_bank_merge.sv
rtl/bank/vmu_bank_queue.sv
rtl/bank/vmu_bank_tag.sv
rtl/front/vmu_agu.sv
rtl/front/vmu_cmd_queue.sv
rtl/front/vmu_crossbar.sv
rtl/front/vmu_element_pick.sv
rtl/front/vmu_front.sv
rtl/front/vmu_index.sv
rtl/front/vmu_lane_in.sv
rtl/front/vmu_lane_out.sv
rtl/front/vmu_receive.sv
rtl/front/vmu_return.sv
rtl/lib/vmu_clock_gate.sv
rtl/lib/vmu_clock_mux.sv
rtl/lib/vmu_reset_copy.sv
rtl/lib/vmu_reset_sync.sv
rtl/lib/vmu_sram_256x128.sv
rtl/lib/vmu_sram_64x256.sv
rtl/lib/vmu_sram_64x28.sv
rtl/lib/vmu_sync.sv
rtl/mem/vmu_alias.sv
rtl/mem/vmu_fill_sched.sv
rtl/mem/vmu_mem.sv
rtl/mem/vmu_miss_queue.sv
rtl/mem/vmu_mmu_port.sv
rtl/mem/vmu_refill.sv
rtl/mem/vmu_tlb.sv
rtl/mem/vmu_write_path.sv
rtl/periph/vmu_bist.sv
rtl/periph/vmu_regs.sv
rtl/periph/vmu_regs_file.sv
rtl/periph/vmu_regs_port.sv
rtl/periph/vmu_tap.sv
rtl/vmu.sv
