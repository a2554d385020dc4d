// Memory side of the top level: miss queue, TLB, alias checker, refill, broadcasts and write path
module vmu_mem
  import vmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [4:0]                  axi_rst_n,

  // Bank north edge, misses
  input  logic [BANKS-1:0]            miss_valid,
  input  logic [BANKS-1:0]            miss_store,
  input  logic [BANKS*VTAG_BITS-1:0]  miss_vtag,
  input  logic [BANKS*SET_BITS-1:0]   miss_set,
  input  logic [BANKS*QIDX_BITS-1:0]  miss_qidx,
  output logic [BANKS-1:0]            miss_ack_valid,
  output logic [BANKS*QIDX_BITS-1:0]  miss_ack_qidx,
  output logic [BANKS-1:0]            miss_ack_taken,
  output logic [BANKS*ENTRY_BITS-1:0] miss_ack_entry,

  // Bank north edge, broadcasts
  output logic                        fill_hold,
  output logic [SET_BITS-1:0]         fill_hold_set,
  input  logic [BANKS*WAYS-1:0]       prot_ways,
  input  logic [BANKS-1:0]            prot_miss,
  output logic [BANKS-1:0]            fill_valid,
  output logic [2:0]                  fill_kind,
  output logic [ENTRY_BITS-1:0]       fill_entry,
  output logic [SET_BITS-1:0]         fill_set,
  output logic [1:0]                  fill_way,
  output logic                        fill_install,
  output logic [VTAG_BITS-1:0]        fill_vtag,
  output logic                        fill_writable,
  output logic [PPN_BITS-1:0]         fill_ppn,
  output logic [15:0]                 fill_mask,
  output logic [BANKS*128-1:0]        fill_data,

  // Bank north edge, drains
  input  logic [BANKS-1:0]            wr_valid,
  output logic [BANKS-1:0]            wr_ready,
  input  logic [BANKS-1:0]            wr_hit,
  input  logic [BANKS*SET_BITS-1:0]   wr_set,
  input  logic [BANKS*2-1:0]          wr_way,
  input  logic [BANKS*PPN_BITS-1:0]   wr_ppn,
  input  logic [BANKS*16-1:0]         wr_mask,
  input  logic [BANKS*128-1:0]        wr_data,
  input  logic [BANKS-1:0]            wr_busy,

  // AXI4
  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [3:0]                  axi_arid,
  output logic [PA_BITS-1:0]          axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic [3:0]                  axi_arcache,
  output logic [2:0]                  axi_arprot,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [3:0]                  axi_rid,
  input  logic [255:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  output logic                        axi_awvalid,
  input  logic                        axi_awready,
  output logic [3:0]                  axi_awid,
  output logic [PA_BITS-1:0]          axi_awaddr,
  output logic [7:0]                  axi_awlen,
  output logic [2:0]                  axi_awsize,
  output logic [1:0]                  axi_awburst,
  output logic [3:0]                  axi_awcache,
  output logic [2:0]                  axi_awprot,
  output logic                        axi_wvalid,
  input  logic                        axi_wready,
  output logic [255:0]                axi_wdata,
  output logic [31:0]                 axi_wstrb,
  output logic                        axi_wlast,
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  input  logic [3:0]                  axi_bid,
  input  logic [1:0]                  axi_bresp,

  // MMU
  output logic                        mmu_req_valid,
  input  logic                        mmu_req_ready,
  output logic [VTAG_BITS-1:0]        mmu_req_vpn,
  input  logic                        mmu_rsp_valid,
  output logic                        mmu_rsp_ready,
  input  logic                        mmu_rsp_fault,
  input  logic [PPN_BITS-1:0]         mmu_rsp_ppn,
  input  logic                        mmu_rsp_r,
  input  logic                        mmu_rsp_w,

  // Control, status and events
  input  logic                        flush_start,
  output logic                        flush_done,
  input  logic                        bist_clear_state,
  output logic                        idle,
  output logic                        ev_miss,
  output logic                        ev_tlb_miss,
  output logic                        err_valid,
  output logic [PA_BITS-1:0]          err_addr,

  // Memory BIST
  input  logic                        bist_sel,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_check,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [4:0]                  bist_fail
);

  // Miss queue and check pipeline
  logic                        refuse;
  logic                        live;
  logic                        check_valid;
  logic                        check_read;
  logic [VTAG_BITS-1:0]        check_vtag;
  logic [SET_BITS-1:0]         check_set;
  logic                        stage1_read;
  logic [SET_BITS-1:0]         stage1_set;
  logic                        field_read;
  logic                        tlb_free;
  logic                        tlb_hit;
  logic [PPN_BITS-1:0]         tlb_ppn;
  logic                        tlb_read;
  logic                        tlb_write;
  logic [WAYS*PPN_BITS-1:0]    pt_ppn;
  logic [WAYS-1:0]             pt_valid;
  logic [PPN_BITS-1:0]         query_ppn;
  logic [SET_BITS-1:0]         query_set;
  logic                        query_write_match;

  // Scheduler
  logic                        install;
  logic [SET_BITS-1:0]         install_set;
  logic [1:0]                  install_way;
  logic [PPN_BITS-1:0]         install_ppn;
  logic                        install_next;
  logic                        refill_early;
  logic                        clear_active;
  logic                        clear_valid;
  logic                        tlb_clear;
  logic                        sched_busy;
  logic                        drained;
  logic [SET_BITS-1:0]         hold_set;
  logic [WAYS-1:0]             entry_hold_ways;
  logic [WAYS-1:0]             write_hold_ways;
  logic [WAYS-1:0]             victim_valid;
  logic [ENTRY_BITS-1:0]       choose_entry;
  logic                        choose_closed;
  logic [1:0]                  choose_users;

  // MMU
  logic                        mmu_idle;
  logic                        mmu_issue;
  logic [ENTRY_BITS-1:0]       mmu_entry;
  logic [VTAG_BITS-1:0]        mmu_vpn;
  logic                        mmu_done;
  logic [ENTRY_BITS-1:0]       mmu_done_entry;
  logic [VTAG_BITS-1:0]        mmu_done_vpn;
  logic                        mmu_done_fault;
  logic [PPN_BITS-1:0]         mmu_done_ppn;
  logic                        mmu_done_read;
  logic                        mmu_done_write;

  // Refill
  logic                        ar_free;
  logic                        ar_load;
  logic [ENTRY_BITS-1:0]       ar_entry;
  logic [PPN_BITS-1:0]         ar_ppn;
  logic [SET_BITS-1:0]         ar_set;
  logic [ENTRY_BITS-1:0]       head_entry;
  logic [SET_BITS-1:0]         head_set;
  logic                        line_start;
  logic                        line_arrive;
  logic                        line_buffer;
  logic                        expect_upper;
  logic                        read_done;
  logic [ENTRY_BITS-1:0]       read_done_entry;
  logic                        read_done_buffer;
  logic [1:0]                  buffer_error;
  logic                        hold_upper;
  logic                        hold_upper_next;
  logic                        release_line;
  logic                        release_line_next;
  logic [1:0]                  unpicked;
  logic [1:0]                  eligible;

  // Entry broadcasts
  logic                        bc_valid;
  logic [ENTRY_BITS-1:0]       bc_entry;
  logic [SET_BITS-1:0]         bc_set;
  logic                        bc_take;
  logic                        bc_done;
  logic [ENTRY_BITS-1:0]       bc_done_entry;
  logic [ENTRY_BITS-1:0]       field_entry;
  logic [2:0]                  field_kind;
  logic [1:0]                  field_way;
  logic                        field_install;
  logic [VTAG_BITS-1:0]        field_vtag;
  logic                        field_writable;
  logic [PPN_BITS-1:0]         field_ppn;
  logic                        field_line;
  logic                        field_buffer;

  // Write path
  logic                        tag_read;
  logic [SET_BITS-1:0]         tag_set;
  logic                        tag_grant;
  logic                        write_reserve;
  logic [WAYS*PPN_BITS-1:0]    tag_ppn;
  logic                        close_valid;
  logic [PPN_BITS-1:0]         close_ppn;
  logic [SET_BITS-1:0]         close_set;
  logic                        write_retired;
  logic                        write_idle;

  // AXI handshake outputs
  // Each is held low in reset by a reset copy of its own, which the top keeps
  // beside its pin, rather than by rst_n, whose flop sits among the memory
  // side's thousands of loads far from most of the pins. The copies are in
  // the order arvalid, rready, awvalid, wvalid, bready.
  logic refill_arvalid;
  logic refill_rready;
  logic write_awvalid;
  logic write_wvalid;
  logic write_bready;

  assign axi_arvalid = refill_arvalid & axi_rst_n[0];
  assign axi_rready = refill_rready & axi_rst_n[1];
  assign axi_awvalid = write_awvalid & axi_rst_n[2];
  assign axi_wvalid = write_wvalid & axi_rst_n[3];
  assign axi_bready = write_bready & axi_rst_n[4];

  // Drained and idle
  // A flush also waits for committed stores that have not left their bank. All
  // terms are registered, so that the many flops behind them, and the bank pins
  // across the die, reach the flush clear, the BIST controller and STATUS from
  // one flop. The state terms may show idle a cycle late but never early. The
  // bank terms may show quiet one cycle early, after the top takes a store's
  // answer and before wr_busy rises, but the front is not idle and no flush has
  // been requested until that command completes, which is later.
  logic       misses_in;
  logic       drained_state;
  logic       idle_state;
  logic       bank_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misses_in <= 1'b0;
      drained_state <= 1'b1;
      idle_state <= 1'b1;
      bank_quiet <= 1'b1;
    end else begin
      misses_in <= |miss_valid;
      drained_state <= ~live & write_idle & mmu_idle & ~mmu_done & ~misses_in;
      idle_state <= ~live & write_idle & mmu_idle & ~mmu_done & ~misses_in & ~sched_busy & ~refuse
                  & ~flush_start & ~bist_clear_state;
      bank_quiet <= ~(|wr_valid) & ~(|wr_busy);
    end
  end

  assign drained = drained_state & bank_quiet;
  assign idle = idle_state & bank_quiet;

  vmu_miss_queue u_miss_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .miss_valid        (miss_valid),
    .miss_store        (miss_store),
    .miss_vtag         (miss_vtag),
    .miss_set          (miss_set),
    .miss_qidx         (miss_qidx),
    .miss_ack_valid    (miss_ack_valid),
    .miss_ack_qidx     (miss_ack_qidx),
    .miss_ack_taken    (miss_ack_taken),
    .miss_ack_entry    (miss_ack_entry),
    .refuse            (refuse),
    .alloc_event       (ev_miss),
    .live              (live),
    .check_valid       (check_valid),
    .check_read        (check_read),
    .check_vtag        (check_vtag),
    .check_set         (check_set),
    .tlb_free          (tlb_free),
    .install_next      (install_next),
    .read_next         (fill_hold),
    .write_reserve     (write_reserve),
    .stage1_read       (stage1_read),
    .stage1_set        (stage1_set),
    .tlb_hit           (tlb_hit),
    .tlb_ppn           (tlb_ppn),
    .tlb_read          (tlb_read),
    .tlb_write         (tlb_write),
    .pt_ppn            (pt_ppn),
    .pt_valid          (pt_valid),
    .query_ppn         (query_ppn),
    .query_set         (query_set),
    .query_write_match (query_write_match),
    .refill_early      (refill_early),
    .clear_active      (clear_active),
    .write_retired     (write_retired),
    .mmu_idle          (mmu_idle),
    .mmu_issue         (mmu_issue),
    .mmu_entry         (mmu_entry),
    .mmu_vpn           (mmu_vpn),
    .mmu_done          (mmu_done),
    .mmu_done_entry    (mmu_done_entry),
    .mmu_done_fault    (mmu_done_fault),
    .ar_free           (ar_free),
    .ar_load           (ar_load),
    .ar_entry          (ar_entry),
    .ar_ppn            (ar_ppn),
    .ar_set            (ar_set),
    .head_entry        (head_entry),
    .head_set          (head_set),
    .line_start        (line_start),
    .read_done         (read_done),
    .read_done_entry   (read_done_entry),
    .read_done_buffer  (read_done_buffer),
    .close_valid       (close_valid),
    .close_ppn         (close_ppn),
    .close_set         (close_set),
    .bc_valid          (bc_valid),
    .bc_entry          (bc_entry),
    .bc_set            (bc_set),
    .bc_take           (bc_take),
    .bc_done           (bc_done),
    .bc_done_entry     (bc_done_entry),
    .field_entry       (field_entry),
    .field_kind        (field_kind),
    .field_way         (field_way),
    .field_install     (field_install),
    .field_vtag        (field_vtag),
    .field_writable    (field_writable),
    .field_ppn         (field_ppn),
    .field_line        (field_line),
    .field_buffer      (field_buffer),
    .hold_set          (hold_set),
    .hold_ways         (entry_hold_ways),
    .choose_entry      (choose_entry),
    .choose_ppn        (fill_ppn),
    .choose_set        (fill_set),
    .choose_closed     (choose_closed),
    .choose_users      (choose_users),
    .unpicked          (unpicked),
    .eligible          (eligible)
  );

  // The TLB writes its fill from the MMU port's registers, so no request may
  // replace them while a fill is in progress
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(mmu_issue && !tlb_free));
    end
  end

  vmu_tlb u_tlb (
    .clk         (clk),
    .rst_n       (rst_n),
    .check_valid (check_valid),
    .check_read  (check_read),
    .check_vtag  (check_vtag),
    .hit         (tlb_hit),
    .ppn         (tlb_ppn),
    .read_ok     (tlb_read),
    .write_ok    (tlb_write),
    .free        (tlb_free),
    .fill        (mmu_done & ~mmu_done_fault),
    .fill_vpn    (mmu_done_vpn),
    .fill_ppn    (mmu_done_ppn),
    .fill_read   (mmu_done_read),
    .fill_write  (mmu_done_write),
    .clear       (tlb_clear),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  vmu_alias u_alias (
    .clk           (clk),
    .rst_n         (rst_n),
    .next_read     (check_read),
    .next_set      (check_set),
    .check_read    (stage1_read),
    .check_set     (stage1_set),
    .check_ppn     (pt_ppn),
    .check_valid   (pt_valid),
    .write_read    (tag_read),
    .write_set     (tag_set),
    .write_grant   (tag_grant),
    .write_reserve (write_reserve),
    .read_ppn      (tag_ppn),
    .victim_read   (field_read),
    .victim_set    (hold_set),
    .victim_valid  (victim_valid),
    .install       (install),
    .install_set   (install_set),
    .install_way   (install_way),
    .install_ppn   (install_ppn),
    .clear         (clear_valid),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3:0])
  );

  vmu_mmu_port u_mmu_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (mmu_issue),
    .issue_entry   (mmu_entry),
    .issue_vpn     (mmu_vpn),
    .idle          (mmu_idle),
    .request_event (ev_tlb_miss),
    .done          (mmu_done),
    .done_entry    (mmu_done_entry),
    .done_vpn      (mmu_done_vpn),
    .done_fault    (mmu_done_fault),
    .done_ppn      (mmu_done_ppn),
    .done_read     (mmu_done_read),
    .done_write    (mmu_done_write),
    .mmu_req_valid (mmu_req_valid),
    .mmu_req_ready (mmu_req_ready),
    .mmu_req_vpn   (mmu_req_vpn),
    .mmu_rsp_valid (mmu_rsp_valid),
    .mmu_rsp_ready (mmu_rsp_ready),
    .mmu_rsp_fault (mmu_rsp_fault),
    .mmu_rsp_ppn   (mmu_rsp_ppn),
    .mmu_rsp_r     (mmu_rsp_r),
    .mmu_rsp_w     (mmu_rsp_w)
  );

  vmu_refill u_refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .ar_load          (ar_load),
    .ar_entry         (ar_entry),
    .ar_ppn           (ar_ppn),
    .ar_set           (ar_set),
    .ar_free          (ar_free),
    .head_entry       (head_entry),
    .line_start       (line_start),
    .line_arrive      (line_arrive),
    .line_buffer      (line_buffer),
    .expect_upper     (expect_upper),
    .read_done        (read_done),
    .read_done_entry  (read_done_entry),
    .read_done_buffer (read_done_buffer),
    .buffer_error     (buffer_error),
    .hold_upper       (hold_upper),
    .hold_upper_next  (hold_upper_next),
    .release_line     (release_line),
    .release_line_next (release_line_next),
    .line_data        (fill_data),
    .axi_arvalid      (refill_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (refill_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  vmu_fill_sched u_fill_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_arrive      (line_arrive),
    .line_entry       (head_entry),
    .line_set         (head_set),
    .line_buffer      (line_buffer),
    .expect_upper     (expect_upper),
    .buffer_error     (buffer_error),
    .hold_upper       (hold_upper),
    .hold_upper_next  (hold_upper_next),
    .release_line     (release_line),
    .release_line_next (release_line_next),
    .unpicked         (unpicked),
    .eligible         (eligible),
    .bc_valid         (bc_valid),
    .bc_entry         (bc_entry),
    .bc_set           (bc_set),
    .bc_take          (bc_take),
    .bc_done          (bc_done),
    .bc_done_entry    (bc_done_entry),
    .field_read       (field_read),
    .field_entry      (field_entry),
    .field_kind       (field_kind),
    .field_way        (field_way),
    .field_install    (field_install),
    .field_vtag       (field_vtag),
    .field_writable   (field_writable),
    .field_ppn        (field_ppn),
    .field_line       (field_line),
    .field_buffer     (field_buffer),
    .hold_set         (hold_set),
    .entry_hold_ways  (entry_hold_ways),
    .write_hold_ways  (write_hold_ways),
    .victim_valid     (victim_valid),
    .prot_ways        (prot_ways),
    .prot_miss        (prot_miss),
    .choose_entry     (choose_entry),
    .choose_closed    (choose_closed),
    .choose_users     (choose_users),
    .install          (install),
    .install_set      (install_set),
    .install_way      (install_way),
    .install_ppn      (install_ppn),
    .install_next     (install_next),
    .refill_early     (refill_early),
    .clear_active     (clear_active),
    .clear_valid      (clear_valid),
    .tlb_clear        (tlb_clear),
    .flush_start      (flush_start),
    .bist_clear_state (bist_clear_state),
    .drained          (drained),
    .flush_done       (flush_done),
    .refuse           (refuse),
    .busy             (sched_busy),
    .fill_hold        (fill_hold),
    .fill_hold_set    (fill_hold_set),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_entry       (fill_entry),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_install     (fill_install),
    .fill_vtag        (fill_vtag),
    .fill_writable    (fill_writable),
    .fill_ppn         (fill_ppn),
    .fill_mask        (fill_mask)
  );

  vmu_write_path u_write_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_hit        (wr_hit),
    .wr_set        (wr_set),
    .wr_way        (wr_way),
    .wr_ppn        (wr_ppn),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .tag_read      (tag_read),
    .tag_set       (tag_set),
    .tag_grant     (tag_grant),
    .tag_ppn       (tag_ppn),
    .query_ppn     (query_ppn),
    .query_set     (query_set),
    .query_match   (query_write_match),
    .close_valid   (close_valid),
    .close_ppn     (close_ppn),
    .close_set     (close_set),
    .hold_set      (hold_set),
    .hold_ways     (write_hold_ways),
    .write_retired (write_retired),
    .err_valid     (err_valid),
    .err_addr      (err_addr),
    .idle          (write_idle),
    .axi_awvalid   (write_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (write_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (write_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp)
  );

endmodule
