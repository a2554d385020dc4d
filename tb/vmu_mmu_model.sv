`timescale 1ns / 1ps

// SoC MMU: answers translation requests from the bench page table
module vmu_mmu_model
  import vmu_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mmu_req_valid,
  output logic        mmu_req_ready,
  input  logic [26:0] mmu_req_vpn,
  output logic        mmu_rsp_valid,
  input  logic        mmu_rsp_ready,
  output logic        mmu_rsp_fault,
  output logic [27:0] mmu_rsp_ppn,
  output logic        mmu_rsp_r,
  output logic        mmu_rsp_w
);

  bit enable = 0;
  bit scramble = 0;
  int ready_percent = 100;
  int latency_min = 2;
  int latency_max = 10;
  bit hold = 0;

  bit pending = 0;
  bit [26:0] pending_vpn = 0;
  longint due = 0;
  bit stalled = 0;
  bit [26:0] stalled_vpn = 0;
  int vpn_requests [bit [26:0]];

  initial begin
    mmu_req_ready = 0;
    mmu_rsp_valid = 0;
    mmu_rsp_fault = 0;
    mmu_rsp_ppn = 0;
    mmu_rsp_r = 0;
    mmu_rsp_w = 0;
  end

  function automatic void drop();
    pending = 0;
    stalled = 0;
  endfunction

  always @(posedge clk) begin
    if (!enable || !rst_n) begin
      drop();
      mmu_req_ready <= scramble ? 1'(random32()) : 1'b0;
      mmu_rsp_valid <= scramble ? 1'(random32()) : 1'b0;
      mmu_rsp_fault <= 1'(random32());
      mmu_rsp_ppn <= 28'(random32());
      mmu_rsp_r <= 1'(random32());
      mmu_rsp_w <= 1'(random32());
    end else begin
      // Response handshake ends the outstanding request
      if (mmu_rsp_valid && mmu_rsp_ready) pending = 0;

      // Requests, one outstanding
      if (stalled && (!mmu_req_valid || mmu_req_vpn != stalled_vpn)) begin
        fail("MMU request valid or VPN changed before its transfer");
      end
      if (mmu_req_valid && mmu_req_ready) begin
        if (pending) fail("second MMU request while one is outstanding");
        pending = 1;
        pending_vpn = mmu_req_vpn;
        due = cycle + random_range(latency_min, latency_max);
        mmu_requests++;
        if (!vpn_requests.exists(mmu_req_vpn)) vpn_requests[mmu_req_vpn] = 0;
        vpn_requests[mmu_req_vpn]++;
      end
      stalled = mmu_req_valid && !mmu_req_ready;
      stalled_vpn = mmu_req_vpn;
      mmu_req_ready <= chance(ready_percent);

      // Response; the fields of a fault are noise
      if (mmu_rsp_valid && !mmu_rsp_ready) begin
        mmu_rsp_valid <= 1;
      end else if (pending && !hold && cycle >= due) begin
        page_t page;
        page = lookup(pending_vpn);
        mmu_rsp_valid <= 1;
        mmu_rsp_fault <= page.fault;
        mmu_rsp_ppn <= page.fault ? 28'(random32()) : page.ppn;
        mmu_rsp_r <= page.fault ? 1'(random32()) : page.r;
        mmu_rsp_w <= page.fault ? 1'(random32()) : page.w;
      end else begin
        mmu_rsp_valid <= 0;
        mmu_rsp_fault <= 1'(random32());
        mmu_rsp_ppn <= 28'(random32());
        mmu_rsp_r <= 1'(random32());
        mmu_rsp_w <= 1'(random32());
      end
    end
  end

endmodule
