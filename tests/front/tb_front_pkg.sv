// Shared memory, fault map and knobs of the front testbench
package tb_front_pkg;

  // Bank-side memory, the line buffer as the bank models see it
  byte unsigned bank_memory [longint];

  // Reference memory, updated in command order
  byte unsigned reference_memory [longint];

  // Status returned for a 16-byte slice address (VA >> 4)
  bit [1:0] slice_fault [longint];

  // Knobs
  int bank_delay_max = 0;
  int bank_ready_percent = 100;
  int lane_ready_percent [4] = '{100, 100, 100, 100};
  int lane_valid_percent = 100;
  bit inject_error = 0;
  bit trace = 0;

  function automatic byte unsigned pattern(longint address);
    longint mixed;
    mixed = address * 64'd2654435761;
    return byte'(mixed[31:24] ^ address[7:0]);
  endfunction

  function automatic byte unsigned bank_read(longint address);
    if (bank_memory.exists(address)) begin
      return bank_memory[address];
    end
    return pattern(address);
  endfunction

  function automatic byte unsigned reference_read(longint address);
    if (reference_memory.exists(address)) begin
      return reference_memory[address];
    end
    return pattern(address);
  endfunction

endpackage
