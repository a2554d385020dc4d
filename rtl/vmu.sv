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

  // Clocks and resets
  logic reg_clock;
  logic core_rst_n;
  logic reg_domain_rst_n;

  vmu_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (reg_clock)
  );

  vmu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Reset fan-out
  // Every unit takes the core reset from a flop of its own, which is placed near
  // it, because one synchroniser output cannot reach every flop of the die in a
  // cycle. The copies assert with the synchroniser, so no unit runs a cycle on
  // its power-up state, and they release one cycle after it. They are not
  // scanned.
  logic       front_rst_n;
  logic       mem_rst_n;
  logic [3:0] bank_rst_n;
  logic       regs_rst_n;
  logic       bist_rst_n;

  // Copies for the output gates of each edge, released in the same cycle as the
  // units. The AXI pins spread over the whole north edge, so each AXI handshake
  // output has a copy of its own (arvalid, rready, awvalid, wvalid, bready).
  logic       south_rst_n;
  logic [4:0] axi_rst_n;
  logic       east_rst_n;

  vmu_reset_copy u_front_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(front_rst_n));
  vmu_reset_copy u_mem_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(mem_rst_n));
  vmu_reset_copy u_bank0_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(bank_rst_n[0]));
  vmu_reset_copy u_bank1_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(bank_rst_n[1]));
  vmu_reset_copy u_bank2_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(bank_rst_n[2]));
  vmu_reset_copy u_bank3_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(bank_rst_n[3]));
  vmu_reset_copy u_regs_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(regs_rst_n));
  vmu_reset_copy u_bist_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(bist_rst_n));
  vmu_reset_copy u_south_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(south_rst_n));
  vmu_reset_copy u_arvalid_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(axi_rst_n[0]));
  vmu_reset_copy u_rready_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(axi_rst_n[1]));
  vmu_reset_copy u_awvalid_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(axi_rst_n[2]));
  vmu_reset_copy u_wvalid_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(axi_rst_n[3]));
  vmu_reset_copy u_bready_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(axi_rst_n[4]));
  vmu_reset_copy u_east_reset (.clk, .rst_n_in(core_rst_n), .rst_n_out(east_rst_n));

  vmu_reset_sync u_reg_reset (
    .clk       (reg_clock),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // Bank south edges
  logic [3:0]          req_valid;
  logic [3:0]          req_ready;
  logic [3:0]          req_store;
  logic [4*27-1:0]     req_vtag;
  logic [4*6-1:0]      req_set;
  logic [4*16-1:0]     req_mask;
  logic [4*4-1:0]      req_rotate;
  logic [4*128-1:0]    req_wdata;
  logic [3:0]          ld_valid;
  logic [3:0]          ld_ready;
  logic [3:0]          ld_drop;
  logic [4*128-1:0]    ld_data;
  logic [4*2-1:0]      ld_status;

  // Bank north edges
  logic [3:0]          miss_valid;
  logic [3:0]          miss_store;
  logic [4*27-1:0]     miss_vtag;
  logic [4*6-1:0]      miss_set;
  logic [4*5-1:0]      miss_qidx;
  logic [3:0]          miss_ack_valid;
  logic [4*5-1:0]      miss_ack_qidx;
  logic [3:0]          miss_ack_taken;
  logic [4*3-1:0]      miss_ack_entry;
  logic                fill_hold;
  logic [5:0]          fill_hold_set;
  logic [4*4-1:0]      prot_ways;
  logic [3:0]          prot_miss;
  logic [3:0]          fill_valid;
  logic [2:0]          fill_kind;
  logic [2:0]          fill_entry;
  logic [5:0]          fill_set;
  logic [1:0]          fill_way;
  logic                fill_install;
  logic [26:0]         fill_vtag;
  logic                fill_writable;
  logic [27:0]         fill_ppn;
  logic [15:0]         fill_mask;
  logic [4*128-1:0]    fill_data;
  logic [3:0]          wr_valid;
  logic [3:0]          wr_ready;
  logic [3:0]          wr_hit;
  logic [4*6-1:0]      wr_set;
  logic [4*2-1:0]      wr_way;
  logic [4*28-1:0]     wr_ppn;
  logic [4*16-1:0]     wr_mask;
  logic [4*128-1:0]    wr_data;
  logic [3:0]          wr_busy;

  // Unit control
  logic                front_idle;
  logic                mem_idle;
  logic                core_idle;
  logic                status_idle;
  logic                flush_start;
  logic                flush_done;
  logic                ev_command;
  logic [2:0]          ev_requests;
  logic                ev_miss;
  logic                ev_tlb_miss;
  logic                err_valid;
  logic [39:0]         err_addr;

  // BIST
  logic                mbist_start;
  logic [27:0]         mbist_status;
  logic                mbist_status_req;
  logic                mbist_status_ack;
  logic                bist_active;
  logic                bist_clear_state;
  logic                bist_sel;
  logic                bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_check;
  logic                bist_expect;
  logic                bist_clear;
  logic [24:0]         bist_fail;
  logic [4*5-1:0]      bank_bist_fail;
  logic [4:0]          mem_bist_fail;
  logic                top_bist_sel;
  logic                top_bist_ce;
  logic                top_bist_we;
  logic [7:0]          top_bist_addr;
  logic                top_bist_data;
  logic                top_bist_check;
  logic                top_bist_expect;
  logic                top_bist_clear;

  // Scan chain links between banks
  logic [7:0]          bank_scan_out [4];

  // Port outputs before the reset gate
  logic                front_cmd_ready;
  logic                front_cmd_done_valid;
  logic [3:0]          front_ld_valid;
  logic [3:0]          front_st_ready;
  logic                mem_arvalid;
  logic                mem_rready;
  logic                mem_awvalid;
  logic                mem_wvalid;
  logic                mem_bready;
  logic                mem_req_valid;
  logic                mem_rsp_ready;
  logic                regs_ack;
  logic                tdo_enable;

  // Command front
  vmu_front u_front (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (front_cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_mode        (cmd_mode),
    .cmd_size        (cmd_size),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_vl          (cmd_vl),
    .cmd_done_valid  (front_cmd_done_valid),
    .cmd_done_status (cmd_done_status),
    .cmd_done_index  (cmd_done_index),
    .lane0_ld_valid  (front_ld_valid[0]),
    .lane0_ld_ready  (lane0_ld_ready),
    .lane0_ld_data   (lane0_ld_data),
    .lane0_st_valid  (lane0_st_valid),
    .lane0_st_ready  (front_st_ready[0]),
    .lane0_st_data   (lane0_st_data),
    .lane1_ld_valid  (front_ld_valid[1]),
    .lane1_ld_ready  (lane1_ld_ready),
    .lane1_ld_data   (lane1_ld_data),
    .lane1_st_valid  (lane1_st_valid),
    .lane1_st_ready  (front_st_ready[1]),
    .lane1_st_data   (lane1_st_data),
    .lane2_ld_valid  (front_ld_valid[2]),
    .lane2_ld_ready  (lane2_ld_ready),
    .lane2_ld_data   (lane2_ld_data),
    .lane2_st_valid  (lane2_st_valid),
    .lane2_st_ready  (front_st_ready[2]),
    .lane2_st_data   (lane2_st_data),
    .lane3_ld_valid  (front_ld_valid[3]),
    .lane3_ld_ready  (lane3_ld_ready),
    .lane3_ld_data   (lane3_ld_data),
    .lane3_st_valid  (lane3_st_valid),
    .lane3_st_ready  (front_st_ready[3]),
    .lane3_st_data   (lane3_st_data),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_store       (req_store),
    .req_vtag        (req_vtag),
    .req_set         (req_set),
    .req_mask        (req_mask),
    .req_rotate      (req_rotate),
    .req_wdata       (req_wdata),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_drop         (ld_drop),
    .ld_data         (ld_data),
    .ld_status       (ld_status),
    .bist_active     (bist_active),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .idle            (front_idle),
    .ev_command      (ev_command),
    .ev_requests     (ev_requests)
  );

  // Bank 0
  vmu_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_store      (req_store[0]),
    .req_vtag       (req_vtag[0*27 +: 27]),
    .req_set        (req_set[0*6 +: 6]),
    .req_mask       (req_mask[0*16 +: 16]),
    .req_rotate     (req_rotate[0*4 +: 4]),
    .req_wdata      (req_wdata[0*128 +: 128]),
    .ld_valid       (ld_valid[0]),
    .ld_ready       (ld_ready[0]),
    .ld_drop        (ld_drop[0]),
    .ld_data        (ld_data[0*128 +: 128]),
    .ld_status      (ld_status[0*2 +: 2]),
    .miss_valid     (miss_valid[0]),
    .miss_store     (miss_store[0]),
    .miss_vtag      (miss_vtag[0*27 +: 27]),
    .miss_set       (miss_set[0*6 +: 6]),
    .miss_qidx      (miss_qidx[0*5 +: 5]),
    .miss_ack_valid (miss_ack_valid[0]),
    .miss_ack_qidx  (miss_ack_qidx[0*5 +: 5]),
    .miss_ack_taken (miss_ack_taken[0]),
    .miss_ack_entry (miss_ack_entry[0*3 +: 3]),
    .fill_hold      (fill_hold),
    .fill_hold_set  (fill_hold_set),
    .prot_ways      (prot_ways[0*4 +: 4]),
    .prot_miss      (prot_miss[0]),
    .fill_valid     (fill_valid[0]),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .fill_vtag      (fill_vtag),
    .fill_writable  (fill_writable),
    .fill_ppn       (fill_ppn),
    .fill_mask      (fill_mask),
    .fill_data      (fill_data[0*128 +: 128]),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_hit         (wr_hit[0]),
    .wr_set         (wr_set[0*6 +: 6]),
    .wr_way         (wr_way[0*2 +: 2]),
    .wr_ppn         (wr_ppn[0*28 +: 28]),
    .wr_mask        (wr_mask[0*16 +: 16]),
    .wr_data        (wr_data[0*128 +: 128]),
    .wr_busy        (wr_busy[0]),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[0*5 +: 5]),
    .scan_in        (scan_in),
    .scan_out       (bank_scan_out[0])
  );

  // Bank 1
  vmu_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_store      (req_store[1]),
    .req_vtag       (req_vtag[1*27 +: 27]),
    .req_set        (req_set[1*6 +: 6]),
    .req_mask       (req_mask[1*16 +: 16]),
    .req_rotate     (req_rotate[1*4 +: 4]),
    .req_wdata      (req_wdata[1*128 +: 128]),
    .ld_valid       (ld_valid[1]),
    .ld_ready       (ld_ready[1]),
    .ld_drop        (ld_drop[1]),
    .ld_data        (ld_data[1*128 +: 128]),
    .ld_status      (ld_status[1*2 +: 2]),
    .miss_valid     (miss_valid[1]),
    .miss_store     (miss_store[1]),
    .miss_vtag      (miss_vtag[1*27 +: 27]),
    .miss_set       (miss_set[1*6 +: 6]),
    .miss_qidx      (miss_qidx[1*5 +: 5]),
    .miss_ack_valid (miss_ack_valid[1]),
    .miss_ack_qidx  (miss_ack_qidx[1*5 +: 5]),
    .miss_ack_taken (miss_ack_taken[1]),
    .miss_ack_entry (miss_ack_entry[1*3 +: 3]),
    .fill_hold      (fill_hold),
    .fill_hold_set  (fill_hold_set),
    .prot_ways      (prot_ways[1*4 +: 4]),
    .prot_miss      (prot_miss[1]),
    .fill_valid     (fill_valid[1]),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .fill_vtag      (fill_vtag),
    .fill_writable  (fill_writable),
    .fill_ppn       (fill_ppn),
    .fill_mask      (fill_mask),
    .fill_data      (fill_data[1*128 +: 128]),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_hit         (wr_hit[1]),
    .wr_set         (wr_set[1*6 +: 6]),
    .wr_way         (wr_way[1*2 +: 2]),
    .wr_ppn         (wr_ppn[1*28 +: 28]),
    .wr_mask        (wr_mask[1*16 +: 16]),
    .wr_data        (wr_data[1*128 +: 128]),
    .wr_busy        (wr_busy[1]),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[1*5 +: 5]),
    .scan_in        (bank_scan_out[0]),
    .scan_out       (bank_scan_out[1])
  );

  // Bank 2
  vmu_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_store      (req_store[2]),
    .req_vtag       (req_vtag[2*27 +: 27]),
    .req_set        (req_set[2*6 +: 6]),
    .req_mask       (req_mask[2*16 +: 16]),
    .req_rotate     (req_rotate[2*4 +: 4]),
    .req_wdata      (req_wdata[2*128 +: 128]),
    .ld_valid       (ld_valid[2]),
    .ld_ready       (ld_ready[2]),
    .ld_drop        (ld_drop[2]),
    .ld_data        (ld_data[2*128 +: 128]),
    .ld_status      (ld_status[2*2 +: 2]),
    .miss_valid     (miss_valid[2]),
    .miss_store     (miss_store[2]),
    .miss_vtag      (miss_vtag[2*27 +: 27]),
    .miss_set       (miss_set[2*6 +: 6]),
    .miss_qidx      (miss_qidx[2*5 +: 5]),
    .miss_ack_valid (miss_ack_valid[2]),
    .miss_ack_qidx  (miss_ack_qidx[2*5 +: 5]),
    .miss_ack_taken (miss_ack_taken[2]),
    .miss_ack_entry (miss_ack_entry[2*3 +: 3]),
    .fill_hold      (fill_hold),
    .fill_hold_set  (fill_hold_set),
    .prot_ways      (prot_ways[2*4 +: 4]),
    .prot_miss      (prot_miss[2]),
    .fill_valid     (fill_valid[2]),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .fill_vtag      (fill_vtag),
    .fill_writable  (fill_writable),
    .fill_ppn       (fill_ppn),
    .fill_mask      (fill_mask),
    .fill_data      (fill_data[2*128 +: 128]),
    .wr_valid       (wr_valid[2]),
    .wr_ready       (wr_ready[2]),
    .wr_hit         (wr_hit[2]),
    .wr_set         (wr_set[2*6 +: 6]),
    .wr_way         (wr_way[2*2 +: 2]),
    .wr_ppn         (wr_ppn[2*28 +: 28]),
    .wr_mask        (wr_mask[2*16 +: 16]),
    .wr_data        (wr_data[2*128 +: 128]),
    .wr_busy        (wr_busy[2]),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[2*5 +: 5]),
    .scan_in        (bank_scan_out[1]),
    .scan_out       (bank_scan_out[2])
  );

  // Bank 3
  vmu_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_store      (req_store[3]),
    .req_vtag       (req_vtag[3*27 +: 27]),
    .req_set        (req_set[3*6 +: 6]),
    .req_mask       (req_mask[3*16 +: 16]),
    .req_rotate     (req_rotate[3*4 +: 4]),
    .req_wdata      (req_wdata[3*128 +: 128]),
    .ld_valid       (ld_valid[3]),
    .ld_ready       (ld_ready[3]),
    .ld_drop        (ld_drop[3]),
    .ld_data        (ld_data[3*128 +: 128]),
    .ld_status      (ld_status[3*2 +: 2]),
    .miss_valid     (miss_valid[3]),
    .miss_store     (miss_store[3]),
    .miss_vtag      (miss_vtag[3*27 +: 27]),
    .miss_set       (miss_set[3*6 +: 6]),
    .miss_qidx      (miss_qidx[3*5 +: 5]),
    .miss_ack_valid (miss_ack_valid[3]),
    .miss_ack_qidx  (miss_ack_qidx[3*5 +: 5]),
    .miss_ack_taken (miss_ack_taken[3]),
    .miss_ack_entry (miss_ack_entry[3*3 +: 3]),
    .fill_hold      (fill_hold),
    .fill_hold_set  (fill_hold_set),
    .prot_ways      (prot_ways[3*4 +: 4]),
    .prot_miss      (prot_miss[3]),
    .fill_valid     (fill_valid[3]),
    .fill_kind      (fill_kind),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_install   (fill_install),
    .fill_vtag      (fill_vtag),
    .fill_writable  (fill_writable),
    .fill_ppn       (fill_ppn),
    .fill_mask      (fill_mask),
    .fill_data      (fill_data[3*128 +: 128]),
    .wr_valid       (wr_valid[3]),
    .wr_ready       (wr_ready[3]),
    .wr_hit         (wr_hit[3]),
    .wr_set         (wr_set[3*6 +: 6]),
    .wr_way         (wr_way[3*2 +: 2]),
    .wr_ppn         (wr_ppn[3*28 +: 28]),
    .wr_mask        (wr_mask[3*16 +: 16]),
    .wr_data        (wr_data[3*128 +: 128]),
    .wr_busy        (wr_busy[3]),
    .bist_sel       (bist_sel),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[3*5 +: 5]),
    .scan_in        (bank_scan_out[2]),
    .scan_out       (bank_scan_out[3])
  );

  // Fabric side
  vmu_mem u_mem (
    .clk              (clk),
    .rst_n            (mem_rst_n),
    .axi_rst_n        (axi_rst_n),
    .miss_valid       (miss_valid),
    .miss_store       (miss_store),
    .miss_vtag        (miss_vtag),
    .miss_set         (miss_set),
    .miss_qidx        (miss_qidx),
    .miss_ack_valid   (miss_ack_valid),
    .miss_ack_qidx    (miss_ack_qidx),
    .miss_ack_taken   (miss_ack_taken),
    .miss_ack_entry   (miss_ack_entry),
    .fill_hold        (fill_hold),
    .fill_hold_set    (fill_hold_set),
    .prot_ways        (prot_ways),
    .prot_miss        (prot_miss),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_entry       (fill_entry),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_install     (fill_install),
    .fill_vtag        (fill_vtag),
    .fill_writable    (fill_writable),
    .fill_ppn         (fill_ppn),
    .fill_mask        (fill_mask),
    .fill_data        (fill_data),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_hit           (wr_hit),
    .wr_set           (wr_set),
    .wr_way           (wr_way),
    .wr_ppn           (wr_ppn),
    .wr_mask          (wr_mask),
    .wr_data          (wr_data),
    .wr_busy          (wr_busy),
    .axi_arvalid      (mem_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (mem_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (mem_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (mem_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (mem_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .mmu_req_valid    (mem_req_valid),
    .mmu_req_ready    (mmu_req_ready),
    .mmu_req_vpn      (mmu_req_vpn),
    .mmu_rsp_valid    (mmu_rsp_valid),
    .mmu_rsp_ready    (mem_rsp_ready),
    .mmu_rsp_fault    (mmu_rsp_fault),
    .mmu_rsp_ppn      (mmu_rsp_ppn),
    .mmu_rsp_r        (mmu_rsp_r),
    .mmu_rsp_w        (mmu_rsp_w),
    .flush_start      (flush_start),
    .flush_done       (flush_done),
    .bist_clear_state (bist_clear_state),
    .idle             (mem_idle),
    .ev_miss          (ev_miss),
    .ev_tlb_miss      (ev_tlb_miss),
    .err_valid        (err_valid),
    .err_addr         (err_addr),
    .bist_sel         (top_bist_sel),
    .bist_ce          (top_bist_ce),
    .bist_we          (top_bist_we),
    .bist_addr        (top_bist_addr),
    .bist_data        (top_bist_data),
    .bist_check       (top_bist_check),
    .bist_expect      (top_bist_expect),
    .bist_clear       (top_bist_clear),
    .bist_fail        (mem_bist_fail)
  );

  assign core_idle = front_idle & mem_idle;

  // STATUS shows a BIST run as busy, although the core itself is drained then
  assign status_idle = core_idle & ~bist_active;

  // Register port
  vmu_regs u_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .reg_clk          (reg_clock),
    .reg_rst_n        (reg_domain_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (regs_ack),
    .reg_rdata        (reg_rdata),
    .stat_idle        (status_idle),
    .stat_bist_active (bist_active),
    .ev_command       (ev_command),
    .ev_hits          (ev_requests),
    .ev_miss          (ev_miss),
    .ev_tlb_miss      (ev_tlb_miss),
    .err_valid        (err_valid),
    .err_addr         (err_addr)
  );

  // TAP and memory BIST
  vmu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_enable       (tdo_enable),
    .mbist_start      (mbist_start),
    .mbist_status     (mbist_status),
    .mbist_status_req (mbist_status_req),
    .mbist_status_ack (mbist_status_ack)
  );

  vmu_bist u_bist (
    .clk              (clk),
    .rst_n            (bist_rst_n),
    .mbist_start      (mbist_start),
    .core_idle        (core_idle),
    .bist_active      (bist_active),
    .bist_clear_state (bist_clear_state),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .status           (mbist_status),
    .status_req       (mbist_status_req),
    .status_ack       (mbist_status_ack)
  );

  // The banks register every bist_ input once at their edge, so the top's
  // own wrappers get the same stage to keep one latency for all 25 macros.
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      top_bist_sel <= 1'b0;
      top_bist_ce <= 1'b0;
      top_bist_we <= 1'b0;
      top_bist_check <= 1'b0;
      top_bist_clear <= 1'b0;
    end else begin
      top_bist_sel <= bist_sel;
      top_bist_ce <= bist_ce;
      top_bist_we <= bist_we;
      top_bist_check <= bist_check;
      top_bist_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    top_bist_addr <= bist_addr;
    top_bist_data <= bist_data;
    top_bist_expect <= bist_expect;
  end

  // Pass bits in macro order
  assign bist_fail[0] = bank_bist_fail[0];
  assign bist_fail[1] = bank_bist_fail[5];
  assign bist_fail[2] = bank_bist_fail[10];
  assign bist_fail[3] = bank_bist_fail[15];
  assign bist_fail[7:4] = bank_bist_fail[4:1];
  assign bist_fail[11:8] = bank_bist_fail[9:6];
  assign bist_fail[15:12] = bank_bist_fail[14:11];
  assign bist_fail[19:16] = bank_bist_fail[19:16];
  assign bist_fail[24:20] = mem_bist_fail;

  // Scan chain ends
  assign scan_out = bank_scan_out[3];

  // Valid and ready outputs are held low from the moment a reset is asserted
  // The raw rst_n does this at once, and a reset copy beside each edge holds them
  // low until the units have left reset. The synchroniser itself sits far from
  // most of these outputs.
  assign cmd_ready = front_cmd_ready & rst_n & south_rst_n;
  assign cmd_done_valid = front_cmd_done_valid & rst_n & south_rst_n;
  assign lane0_ld_valid = front_ld_valid[0] & rst_n & south_rst_n;
  assign lane1_ld_valid = front_ld_valid[1] & rst_n & south_rst_n;
  assign lane2_ld_valid = front_ld_valid[2] & rst_n & south_rst_n;
  assign lane3_ld_valid = front_ld_valid[3] & rst_n & south_rst_n;
  assign lane0_st_ready = front_st_ready[0] & rst_n & south_rst_n;
  assign lane1_st_ready = front_st_ready[1] & rst_n & south_rst_n;
  assign lane2_st_ready = front_st_ready[2] & rst_n & south_rst_n;
  assign lane3_st_ready = front_st_ready[3] & rst_n & south_rst_n;
  assign axi_arvalid = mem_arvalid & rst_n & axi_rst_n[0];
  assign axi_rready = mem_rready & rst_n & axi_rst_n[1];
  assign axi_awvalid = mem_awvalid & rst_n & axi_rst_n[2];
  assign axi_wvalid = mem_wvalid & rst_n & axi_rst_n[3];
  assign axi_bready = mem_bready & rst_n & axi_rst_n[4];
  assign mmu_req_valid = mem_req_valid & rst_n & east_rst_n;
  assign mmu_rsp_ready = mem_rsp_ready & rst_n & east_rst_n;
  assign reg_ack = regs_ack & reg_domain_rst_n;

endmodule
