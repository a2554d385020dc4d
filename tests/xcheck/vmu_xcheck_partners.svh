// MMU and fabric partners for one load, shared by the RTL and netlist reset checks

  always @(posedge clk) begin
    if (rst_n) begin
      if (mmu_req_valid === 1'b1 && mmu_req_ready) mmu_rsp_valid <= 1;
      else if (mmu_rsp_valid && mmu_rsp_ready === 1'b1) mmu_rsp_valid <= 0;
      if (axi_arvalid === 1'b1 && axi_arready) reads_pending <= 1;
      if (reads_pending && !axi_rvalid) begin
        axi_rvalid <= 1;
        axi_rlast <= 0;
      end else if (axi_rvalid && axi_rready === 1'b1) begin
        axi_rlast <= !axi_rlast;
        if (axi_rlast) begin
          axi_rvalid <= 0;
          reads_pending <= 0;
        end
      end
    end
  end
