`timescale 1ns / 1ps

// AXI4 slave memory with one ID, in order, and the unit's fabric rules
module vmu_axi_memory
  import vmu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  typedef struct {
    bit [33:0] line;
    bit [511:0] data;
    bit [1:0] response [2];
    longint due;
  } read_t;

  typedef struct {
    bit [39:0] address;
    bit [1:0] response;
    longint due;
    longint issued;
  } write_t;

  typedef struct {
    bit [39:0] address;
    longint issued;
  } write_address_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0] strobe;
  } write_data_t;

  // Knobs
  bit enable = 0;
  bit scramble = 0;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  int r_latency_min = 4;
  int r_latency_max = 12;
  int b_latency_min = 4;
  int b_latency_max = 12;
  bit hold_r = 0;
  bit hold_b = 0;
  bit ready_after_valid = 0;

  // State
  read_t reads [$];
  write_address_t write_addresses [$];
  write_data_t write_data [$];
  write_t responses [$];
  int r_beat = 0;
  bit [33:0] monitor_lines [$];
  int monitor_beat = 0;

  // Observations for the tests
  longint read_count = 0;
  longint write_count = 0;
  longint r_beat_count = 0;
  int line_reads [bit [33:0]];
  longint arvalid_cycle = -1;
  longint first_r_cycle = -1;
  longint last_r_cycle = -1;
  bit write_error = 0;
  bit write_overflow = 0;
  bit [39:0] error_address = 0;

  // Previous cycle, for the stability checks
  bit ar_stalled = 0;
  bit aw_stalled = 0;
  bit w_stalled = 0;
  bit [39:0] ar_address = 0;
  bit [39:0] aw_address = 0;
  bit [287:0] w_word = 0;
  bit arvalid_before = 0;
  longint ar_raised = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  function automatic void drop();
    reads.delete();
    write_addresses.delete();
    write_data.delete();
    responses.delete();
    monitor_lines.delete();
    r_beat = 0;
    monitor_beat = 0;
    ar_stalled = 0;
    aw_stalled = 0;
    w_stalled = 0;
  endfunction

  function automatic int outstanding_writes();
    return write_addresses.size() + responses.size();
  endfunction

  function automatic bit busy();
    return reads.size() != 0 || write_addresses.size() != 0 || write_data.size() != 0 || responses.size() != 0;
  endfunction

  function automatic bit [1:0] error_response();
    return chance(75) ? 2'b10 : 2'b11;
  endfunction

  always @(posedge clk) begin
    if (!enable || !rst_n) begin
      drop();
      axi_arready <= scramble ? 1'(random32()) : 1'b0;
      axi_rvalid <= scramble ? 1'(random32()) : 1'b0;
      axi_awready <= scramble ? 1'(random32()) : 1'b0;
      axi_wready <= scramble ? 1'(random32()) : 1'b0;
      axi_bvalid <= scramble ? 1'(random32()) : 1'b0;
      axi_rdata <= {8{random32()}};
      axi_rresp <= 2'(random32());
      axi_rlast <= 1'(random32());
      axi_rid <= 4'(random32());
      axi_bresp <= 2'(random32());
      axi_bid <= 4'(random32());
      arvalid_before = 0;
    end else begin
      // Read address
      if (axi_arvalid && !arvalid_before) begin
        arvalid_cycle = cycle;
        ar_raised = cycle;
      end
      arvalid_before = axi_arvalid;
      if (ar_stalled && (!axi_arvalid || axi_araddr != ar_address)) begin
        fail("AR valid or address changed before its transfer");
      end
      if (axi_arvalid && axi_arready) begin
        read_t read;
        bit [33:0] line;
        line = axi_araddr[39:6];
        if (axi_arid != 0 || axi_arlen != 1 || axi_arsize != 5 || axi_arburst != 1
            || axi_arcache != 4'b0011 || axi_arprot != 0) begin
          fail($sformatf("AR fields id %0d len %0d size %0d burst %0d cache %b prot %b",
                         axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot));
        end
        if (axi_araddr[5:0] != 0) fail($sformatf("AR address %h is not line aligned", axi_araddr));
        if (reads.size() >= 8) fail("a ninth read outstanding");
        // A write counts from its AW handshake, and only if that came before
        // the AR was raised, since a younger write may pass a stalled AR
        foreach (write_addresses[k]) begin
          if (write_addresses[k].address[39:6] == line && write_addresses[k].issued < ar_raised) begin
            fail($sformatf("AR to line %h while a write to it waits for B", axi_araddr));
          end
        end
        foreach (responses[k]) begin
          if (responses[k].address[39:6] == line && responses[k].issued < ar_raised) begin
            fail($sformatf("AR to line %h while a write to it waits for B", axi_araddr));
          end
        end
        arvalid_before = 0;
        read.line = line;
        read.data = fabric.read_line(line);
        read.response[0] = 0;
        read.response[1] = 0;
        if (read_poison.exists(line)) begin
          case (random_range(0, 2))
            0: read.response[0] = error_response();
            1: read.response[1] = error_response();
            default: begin
              read.response[0] = error_response();
              read.response[1] = error_response();
            end
          endcase
        end
        read.due = cycle + random_range(r_latency_min, r_latency_max);
        reads.push_back(read);
        monitor_lines.push_back(line);
        read_count++;
        if (!line_reads.exists(line)) line_reads[line] = 0;
        line_reads[line]++;
      end
      ar_stalled = axi_arvalid && !axi_arready;
      ar_address = axi_araddr;
      axi_arready <= chance(ar_ready_percent) && (!ready_after_valid || (axi_arvalid && !axi_arready));

      // Read data, both beats of a read together
      if (axi_rvalid && axi_rready) begin
        r_beat_count++;
        if (first_r_cycle < 0) first_r_cycle = cycle;
        last_r_cycle = cycle;
        if (monitor_lines.size() == 0 || axi_rid != 0 || axi_rlast != (monitor_beat == 1)) begin
          fail("memory model R stream out of order or interleaved");
        end
        if (monitor_beat == 1) begin
          void'(monitor_lines.pop_front());
          monitor_beat = 0;
        end else begin
          monitor_beat = 1;
        end
        if (r_beat == 1) begin
          void'(reads.pop_front());
          r_beat = 0;
        end else begin
          r_beat = 1;
        end
      end
      if (axi_rvalid && !axi_rready) begin
        axi_rvalid <= 1;
      end else if (reads.size() != 0 && !hold_r && cycle >= reads[0].due && !chance(r_gap_percent)) begin
        axi_rvalid <= 1;
        axi_rid <= 0;
        axi_rresp <= reads[0].response[r_beat];
        axi_rlast <= r_beat == 1;
        axi_rdata <= (reads[0].response[r_beat] == 0) ? reads[0].data[256 * r_beat +: 256]
                                                       : {8{random32()}};
      end else begin
        axi_rvalid <= 0;
        axi_rdata <= {8{random32()}};
        axi_rlast <= random32() % 2;
        axi_rresp <= 2'(random32());
      end

      // Write address and data
      if (aw_stalled && (!axi_awvalid || axi_awaddr != aw_address)) begin
        fail("AW valid or address changed before its transfer");
      end
      if (w_stalled && (!axi_wvalid || {axi_wdata, axi_wstrb} != w_word)) begin
        fail("W valid or data changed before its transfer");
      end
      if (axi_awvalid && axi_awready) begin
        write_address_t issued;
        if (axi_awid != 0 || axi_awlen != 0 || axi_awsize != 5 || axi_awburst != 1
            || axi_awcache != 4'b0011 || axi_awprot != 0) begin
          fail($sformatf("AW fields id %0d len %0d size %0d burst %0d cache %b prot %b",
                         axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot));
        end
        if (axi_awaddr[4:0] != 0) fail($sformatf("AW address %h is not 32-byte aligned", axi_awaddr));
        issued.address = axi_awaddr;
        issued.issued = cycle;
        write_addresses.push_back(issued);
      end
      if (axi_wvalid && axi_wready) begin
        write_data_t word;
        if (!axi_wlast) fail("W beat without wlast");
        if (axi_wstrb[31:16] != 0 && axi_wstrb[15:0] != 0) begin
          fail($sformatf("WSTRB %h spans two slices", axi_wstrb));
        end
        word.data = axi_wdata;
        word.strobe = axi_wstrb;
        write_data.push_back(word);
      end
      aw_stalled = axi_awvalid && !axi_awready;
      w_stalled = axi_wvalid && !axi_wready;
      aw_address = axi_awaddr;
      w_word = {axi_wdata, axi_wstrb};
      axi_awready <= chance(aw_ready_percent) && (!ready_after_valid || (axi_awvalid && !axi_awready));
      axi_wready <= chance(w_ready_percent) && (!ready_after_valid || (axi_wvalid && !axi_wready));

      // Writes land when address and data have both arrived
      while (write_addresses.size() != 0 && write_data.size() != 0) begin
        write_t response;
        write_address_t issued;
        bit [39:0] address;
        write_data_t word;
        issued = write_addresses.pop_front();
        address = issued.address;
        word = write_data.pop_front();
        for (int b = 0; b < 32; b++) begin
          if (word.strobe[b]) fabric.write_byte({address[39:5], 5'd0} + 40'(b), word.data[8 * b +: 8]);
        end
        response.address = address;
        response.response = write_poison.exists(address[39:6]) ? error_response() : 2'b00;
        response.due = cycle + random_range(b_latency_min, b_latency_max);
        response.issued = issued.issued;
        responses.push_back(response);
        write_count++;
      end

      // Write responses
      if (axi_bvalid && axi_bready) begin
        write_t response;
        response = responses.pop_front();
        if (response.response != 0) begin
          if (write_error) write_overflow = 1;
          else error_address = response.address;
          write_error = 1;
        end
      end
      if (axi_bvalid && !axi_bready) begin
        axi_bvalid <= 1;
      end else if (responses.size() != 0 && !hold_b && cycle >= responses[0].due) begin
        axi_bvalid <= 1;
        axi_bid <= 0;
        axi_bresp <= responses[0].response;
      end else begin
        axi_bvalid <= 0;
        axi_bresp <= 2'(random32());
        axi_bid <= 4'(random32());
      end
      fabric_writes_waiting = write_addresses.size() + write_data.size() + responses.size();
    end
  end

endmodule
