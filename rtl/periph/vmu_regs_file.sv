// clk side of the register port: control, status, error log and event counters

module vmu_regs_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [5:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  input  logic        stat_idle,
  input  logic        stat_bist_active,
  input  logic        ev_command,
  input  logic [2:0]  ev_hits,
  input  logic        ev_miss,
  input  logic        ev_tlb_miss,
  input  logic        err_valid,
  input  logic [39:0] err_addr
);

  localparam logic [31:0] ID_VALUE = 32'h564D_5501;

  // Word addresses
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] ERROR = 6'h03;
  localparam logic [5:0] ERROR_ADDR_LO = 6'h04;
  localparam logic [5:0] ERROR_ADDR_HI = 6'h05;
  localparam logic [5:0] COMMANDS = 6'h08;
  localparam logic [5:0] HITS = 6'h09;
  localparam logic [5:0] MISSES = 6'h0A;
  localparam logic [5:0] TLB_MISSES = 6'h0B;

  logic        req_sync;
  logic        ack_q;
  logic        access;
  logic        op_valid;
  logic        op_write;
  logic [5:0]  op_addr;
  logic [1:0]  op_wdata;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  logic        stat_idle_q;
  logic        stat_bist_active_q;
  logic        ev_command_q;
  logic [2:0]  ev_hits_q;
  logic        ev_miss_q;
  logic        ev_tlb_miss_q;

  logic        count_enable;
  logic        count_clear;
  logic [31:0] commands;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] tlb_misses;

  logic        write_error;
  logic        overflow;
  logic [39:0] error_addr;
  logic        write_error_kept;
  logic        overflow_kept;

  // Request from reg_clk
  vmu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // Each request is taken once, in the first cycle in which it is seen. Its
  // fields are registered before any decode, so that only flip-flops receive
  // the reg_clk side's held request, and it is served in the next cycle. rst_n
  // clears ack_q, so a request served in the cycle or two before rst_n may not
  // reach the reg_clk side, which then keeps it and has it served again.
  assign access = req_sync & ~op_valid & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      op_valid <= access;
      ack_q <= req_sync & (ack_q | op_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      op_write <= xfer_write;
      op_addr <= xfer_addr;
      op_wdata <= xfer_wdata[1:0];
    end
  end

  assign write_strobe = op_valid & op_write;
  assign xfer_ack = ack_q;

  // Status and event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle_q <= 1'b0;
      stat_bist_active_q <= 1'b0;
      ev_command_q <= 1'b0;
      ev_hits_q <= 3'd0;
      ev_miss_q <= 1'b0;
      ev_tlb_miss_q <= 1'b0;
    end else begin
      stat_idle_q <= stat_idle;
      stat_bist_active_q <= stat_bist_active;
      ev_command_q <= ev_command;
      ev_hits_q <= ev_hits;
      ev_miss_q <= ev_miss;
      ev_tlb_miss_q <= ev_tlb_miss;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (write_strobe && op_addr == CONTROL) begin
      count_enable <= op_wdata[0];
    end
  end

  assign count_clear = write_strobe && op_addr == CONTROL && op_wdata[1];

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commands <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      tlb_misses <= 32'd0;
    end else if (count_clear) begin
      commands <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      tlb_misses <= 32'd0;
    end else if (count_enable) begin
      commands <= commands + {31'd0, ev_command_q};
      hits <= hits + {29'd0, ev_hits_q};
      misses <= misses + {31'd0, ev_miss_q};
      tlb_misses <= tlb_misses + {31'd0, ev_tlb_miss_q};
    end
  end

  // Error log. A clear takes effect before an error in the same cycle, so that
  // error counts as the first one. The write path holds the address in a
  // register of its own from err_valid on, so it is taken here without a copy.
  assign write_error_kept = write_error & ~(write_strobe && op_addr == ERROR && op_wdata[0]);
  assign overflow_kept = overflow & ~(write_strobe && op_addr == ERROR && op_wdata[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
      overflow <= 1'b0;
      error_addr <= 40'd0;
    end else begin
      write_error <= write_error_kept | err_valid;
      overflow <= overflow_kept | (err_valid & write_error_kept);
      if (err_valid && !write_error_kept) begin
        error_addr <= err_addr;
      end
    end
  end

  // Read data
  always_comb begin
    case (op_addr)
      ID:            read_value = ID_VALUE;
      CONTROL:       read_value = {31'd0, count_enable};
      STATUS:        read_value = {30'd0, stat_bist_active_q, stat_idle_q};
      ERROR:         read_value = {30'd0, overflow, write_error};
      ERROR_ADDR_LO: read_value = error_addr[31:0];
      ERROR_ADDR_HI: read_value = {24'd0, error_addr[39:32]};
      COMMANDS:      read_value = commands;
      HITS:          read_value = hits;
      MISSES:        read_value = misses;
      TLB_MISSES:    read_value = tlb_misses;
      default:       read_value = 32'd0;
    endcase
  end

  // No reset here. The reg_clk side may still take the acknowledge of an
  // access served just before rst_n, and it must return the value it read.
  always_ff @(posedge clk) begin
    if (op_valid) begin
      rdata_q <= read_value;
    end
  end

  assign xfer_rdata = rdata_q;

endmodule
