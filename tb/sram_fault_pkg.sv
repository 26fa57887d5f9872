// Fault injection settings read by the SRAM simulation model.
package sram_fault_pkg;

  int stuck_macro = -1;  // 2 x engine + bank, -1 for none
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

endpackage
