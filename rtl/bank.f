rtl/vmu_pkg.sv
rtl/lib/vmu_clock_gate.sv
rtl/lib/vmu_clock_mux.sv
rtl/lib/vmu_reset_sync.sv
rtl/lib/vmu_sram_256x128.sv
rtl/lib/vmu_sram_64x256.sv
rtl/lib/vmu_sram_64x28.sv
rtl/lib/vmu_sync.sv
rtl/bank/vmu_bank.sv
rtl/bank/vmu_bank_align.sv
rtl/bank/vmu_bank_data.sv
rtl/bank/vmu_bank_merge.sv
rtl/bank/vmu_bank_queue.sv
rtl/bank/vmu_bank_tag.sv
