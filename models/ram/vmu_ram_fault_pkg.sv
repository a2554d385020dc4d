// Fault injection for the macro models. The testbench sets a bit number to
// force that bit of every fakeram7_64x256 read to 0; -1 leaves the model clean.
package vmu_ram_fault_pkg;

  int tlb_stuck_bit = -1;

endpackage
