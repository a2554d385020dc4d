// Bank model: in-order queue, answers after a fixed latency plus a random delay
module tb_bank #(
  parameter int BANK = 0,
  parameter int CAPACITY = 16,
  parameter int LATENCY = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_store,
  input  logic [26:0]  req_vtag,
  input  logic [5:0]   req_set,
  input  logic [15:0]  req_mask,
  input  logic [3:0]   req_rotate,
  input  logic [127:0] req_wdata,
  output logic         ld_valid,
  input  logic         ld_ready,
  input  logic         ld_drop,
  output logic [127:0] ld_data,
  output logic [1:0]   ld_status
);

  import tb_front_pkg::*;

  typedef struct {
    bit           store;
    longint       slice;
    logic [15:0]  mask;
    logic [3:0]   rotate;
    logic [127:0] wdata;
    longint       ready_cycle;
  } request_t;

  request_t queue [$];
  request_t held;
  longint   last_ready;
  int       accepted = 0;
  int       committed = 0;
  int       dropped = 0;

  always @(posedge clk) begin
    request_t entry;
    int       depth;

    if (!rst_n) begin
      queue.delete();
      ld_valid <= 1'b0;
      req_ready <= 1'b0;
      last_ready = 0;
    end else begin
      depth = queue.size();

      // Response handshake, where a store commits unless dropped
      if (ld_valid && ld_ready) begin
        if (held.store && ld_status == 2'd0) begin
          if (ld_drop) begin
            dropped++;
          end else begin
            committed++;
            if (trace) begin
              $display("bank %0d cycle %0d store slice %h mask %h data %h", BANK, cycle, held.slice, held.mask, held.wdata);
            end
            for (int p = 0; p < 16; p++) begin
              if (held.mask[p]) begin
                bank_memory[held.slice * 16 + p] = held.wdata[8*p +: 8];
              end
            end
          end
        end
      end
      if (ld_valid && ld_ready && ld_drop && !held.store) begin
        $display("ERROR bank %0d: ld_drop on a load response", BANK);
      end

      // Next response into the output register
      if ((!ld_valid || ld_ready) && queue.size() > 0 && queue[0].ready_cycle <= cycle) begin
        logic [127:0] data;
        logic [1:0]   status;

        held = queue.pop_front();
        status = slice_fault.exists(held.slice) ? slice_fault[held.slice] : 2'd0;
        for (int p = 0; p < 16; p++) begin
          data[8*p +: 8] = bank_read(held.slice * 16 + ((p + held.rotate) % 16));
        end
        if (inject_error && !held.store) begin
          data[0] = ~data[0];
        end
        ld_valid <= 1'b1;
        ld_data <= data;
        ld_status <= status;
      end else if (ld_valid && ld_ready) begin
        ld_valid <= 1'b0;
      end

      // Request handshake
      if (req_valid && req_ready) begin
        entry.store = req_store;
        entry.slice = {req_vtag, req_set, BANK[1:0]};
        entry.mask = req_mask;
        entry.rotate = req_rotate;
        entry.wdata = req_wdata;
        entry.ready_cycle = cycle + LATENCY;
        if (bank_delay_max > 0) begin
          entry.ready_cycle += $urandom_range(bank_delay_max);
        end
        if (entry.ready_cycle < last_ready) begin
          entry.ready_cycle = last_ready;
        end
        last_ready = entry.ready_cycle;
        queue.push_back(entry);
        accepted++;
        if (trace) begin
          $display("bank %0d cycle %0d request store %0d slice %h mask %h rotate %0d", BANK, cycle, entry.store, entry.slice, entry.mask, entry.rotate);
        end
      end

      req_ready <= queue.size() < CAPACITY && ($urandom_range(99) < bank_ready_percent);
    end
  end

endmodule
