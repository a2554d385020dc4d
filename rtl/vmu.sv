// Alpamayo-VMU top level. Four bank partitions sit in a row between the
// fabric side (miss queue, alias checker, write path) and the lane side
// (command queue, AGU, crossbar). The TLB, register port, TAP and BIST
// controller complete the top.
module vmu
  import vmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [1:0]   cmd_mode,
  input  logic [1:0]   cmd_size,
  input  logic [38:0]  cmd_base,
  input  logic [38:0]  cmd_stride,
  input  logic [9:0]   cmd_vl,
  output logic         cmd_done_valid,
  output logic [1:0]   cmd_done_status,
  output logic [8:0]   cmd_done_index,

  // Lane ports
  output logic         lane0_ld_valid,
  input  logic         lane0_ld_ready,
  output logic [127:0] lane0_ld_data,
  input  logic         lane0_st_valid,
  output logic         lane0_st_ready,
  input  logic [127:0] lane0_st_data,
  output logic         lane1_ld_valid,
  input  logic         lane1_ld_ready,
  output logic [127:0] lane1_ld_data,
  input  logic         lane1_st_valid,
  output logic         lane1_st_ready,
  input  logic [127:0] lane1_st_data,
  output logic         lane2_ld_valid,
  input  logic         lane2_ld_ready,
  output logic [127:0] lane2_ld_data,
  input  logic         lane2_st_valid,
  output logic         lane2_st_ready,
  input  logic [127:0] lane2_st_data,
  output logic         lane3_ld_valid,
  input  logic         lane3_ld_ready,
  output logic [127:0] lane3_ld_data,
  input  logic         lane3_st_valid,
  output logic         lane3_st_ready,
  input  logic [127:0] lane3_st_data,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // MMU port
  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [26:0]  mmu_req_vpn,
  input  logic         mmu_rsp_valid,
  output logic         mmu_rsp_ready,
  input  logic         mmu_rsp_fault,
  input  logic [27:0]  mmu_rsp_ppn,
  input  logic         mmu_rsp_r,
  input  logic         mmu_rsp_w,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
