// MMU miss port, one request outstanding
module vmu_mmu_port
  import vmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    issue,
  input  logic [ENTRY_BITS-1:0]   issue_entry,
  input  logic [VTAG_BITS-1:0]    issue_vpn,
  output logic                    idle,
  output logic                    request_event,

  output logic                    done,
  output logic [ENTRY_BITS-1:0]   done_entry,
  output logic [VTAG_BITS-1:0]    done_vpn,
  output logic                    done_fault,
  output logic [PPN_BITS-1:0]     done_ppn,
  output logic                    done_read,
  output logic                    done_write,

  output logic                    mmu_req_valid,
  input  logic                    mmu_req_ready,
  output logic [VTAG_BITS-1:0]    mmu_req_vpn,
  input  logic                    mmu_rsp_valid,
  output logic                    mmu_rsp_ready,
  input  logic                    mmu_rsp_fault,
  input  logic [PPN_BITS-1:0]     mmu_rsp_ppn,
  input  logic                    mmu_rsp_r,
  input  logic                    mmu_rsp_w
);

  logic request_pending;
  logic response_pending;

  // One request is outstanding, so the request register still holds its VPN
  assign done_vpn = mmu_req_vpn;

  assign idle = ~request_pending & ~response_pending;
  assign mmu_req_valid = request_pending & rst_n;
  assign mmu_rsp_ready = response_pending & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      response_pending <= 1'b0;
      request_event <= 1'b0;
      done <= 1'b0;
    end else begin
      request_event <= request_pending & mmu_req_ready;
      done <= response_pending & mmu_rsp_valid;
      if (issue) begin
        request_pending <= 1'b1;
      end else if (mmu_req_ready) begin
        request_pending <= 1'b0;
      end
      if (request_pending && mmu_req_ready) begin
        response_pending <= 1'b1;
      end else if (mmu_rsp_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mmu_req_vpn <= issue_vpn;
      done_entry <= issue_entry;
    end
    if (response_pending && mmu_rsp_valid) begin
      done_fault <= mmu_rsp_fault;
      done_ppn <= mmu_rsp_ppn;
      done_read <= mmu_rsp_r;
      done_write <= mmu_rsp_w;
    end
  end

endmodule
