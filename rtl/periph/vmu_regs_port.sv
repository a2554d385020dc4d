// reg_clk side of the register port. It takes one host request at a time,
// holds it for the clk domain behind a four-phase handshake and returns reg_ack
// for one cycle. A clk-domain reset masks reg_ack at once. When the synchronised
// reset state shows that the host sampled a masked acknowledge, we repeat the
// access, which is safe because every register access is idempotent.

module vmu_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [5:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] ACK = 3'd2;
  localparam logic [2:0] SETTLE = 3'd3;
  localparam logic [2:0] CHECK = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;

  logic [2:0]  state;
  logic        armed;
  logic        repeat_access;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        core_ready;

  // Acknowledge and clk-domain reset state
  vmu_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({core_rst_n, xfer_ack}),
    .q     ({core_ready, ack_sync})
  );

  // A new request needs reg_req low first
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      armed <= 1'b1;
    end else if (state == IDLE && reg_req && armed) begin
      armed <= 1'b0;
    end else if (!reg_req) begin
      armed <= 1'b1;
    end
  end

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      xfer_req <= 1'b0;
      ack_q <= 1'b0;
      repeat_access <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && armed) begin
            state <= REQUEST;
            xfer_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_sync && core_ready) begin
            state <= ACK;
            xfer_req <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= xfer_rdata;
          end
        end

        ACK: begin
          state <= SETTLE;
          ack_q <= 1'b0;
        end

        SETTLE: begin
          state <= CHECK;
        end

        // core_ready now shows core_rst_n as it was at the edge where the host
        // sampled reg_ack, two cycles behind through the synchroniser.
        CHECK: begin
          state <= RELEASE;
          repeat_access <= ~core_ready;
        end

        // Release
        default: begin
          if (!ack_sync) begin
            state <= repeat_access ? REQUEST : IDLE;
            xfer_req <= repeat_access;
          end
        end
      endcase
    end
  end

  // The held request has no reset, so it stays stable while the clk side may
  // still act on a request that a reg_clk reset has just withdrawn.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && reg_req && armed) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr[7:2];
      xfer_wdata <= reg_wdata;
    end
  end

  // Either reset forces reg_ack low at once, without waiting for a clock
  assign reg_ack = ack_q & reg_rst_n & core_rst_n;
  assign reg_rdata = rdata_q;

endmodule
