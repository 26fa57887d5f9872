// Fault injection settings read by the SRAM simulation model, and what the
// model reports back to the testbench. Every engine SRAM is the same model
// at every level, so these never reach into the design by name.
package sram_fault_pkg;

  int stuck_macro = -1;  // 2 x engine + bank, -1 for none
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // READ CHECK
  // A vector reads only a readable bank, whose words have all been written,
  // and March C- writes every word before it reads one, so no read may find
  // a word that was never written. The testbench turns the check on once the
  // power-on reset has acted; writes count from then on.
  bit    check_reads = 1'b0;
  int    read_errors = 0;
  string read_error_text = "";

  // WRITE DATA
  // While watch_write_data is set, the write data pins of each SRAM at the
  // last rising clk edge, and how often they changed. In scan_mode the read
  // data of a bank is its write data, so the testbench takes the expected
  // results of its scan windows from here.
  bit           watch_write_data = 1'b0;
  logic [127:0] write_data [16];
  int           write_data_changes [16];

endpackage
