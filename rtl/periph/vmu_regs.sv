// Register port, split between reg_clk and the clk domain that holds the registers

module vmu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        stat_idle,
  input  logic        stat_bist_active,
  input  logic        ev_command,
  input  logic [2:0]  ev_hits,
  input  logic        ev_miss,
  input  logic        ev_tlb_miss,
  input  logic        err_valid,
  input  logic [39:0] err_addr
);

  logic        xfer_req;
  logic        xfer_write;
  logic [5:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  vmu_regs_port u_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  vmu_regs_file u_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .stat_idle        (stat_idle),
    .stat_bist_active (stat_bist_active),
    .ev_command       (ev_command),
    .ev_hits          (ev_hits),
    .ev_miss          (ev_miss),
    .ev_tlb_miss      (ev_tlb_miss),
    .err_valid        (err_valid),
    .err_addr         (err_addr)
  );

endmodule
