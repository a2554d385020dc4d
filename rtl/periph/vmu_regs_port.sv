// reg_clk side of the register port. It takes one host request at a time,
// holds it for the clk domain behind a four-phase handshake and returns reg_ack
// for one cycle. reg_ack sees the clk domain only through the synchronised
// acknowledge. An access in flight when the clk side is reset either completes
// with the value read before the reset or is served after it, because the reset
// clears the acknowledge, possibly before we have seen it.

module vmu_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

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

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] ACK = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [1:0]  state;
  logic        armed;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;

  // Acknowledge from the clk side
  vmu_sync u_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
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
  // The clk side holds xfer_rdata from the cycle it raises xfer_ack, through its
  // own reset, so the data taken here belongs to this request.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      xfer_req <= 1'b0;
      ack_q <= 1'b0;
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
          if (ack_sync) begin
            state <= ACK;
            xfer_req <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= xfer_rdata;
          end
        end

        ACK: begin
          state <= RELEASE;
          ack_q <= 1'b0;
        end

        // Release
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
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

  // The synchronised reg_clk reset forces reg_ack low as soon as it is asserted
  assign reg_ack = ack_q & reg_rst_n;
  assign reg_rdata = rdata_q;

endmodule
