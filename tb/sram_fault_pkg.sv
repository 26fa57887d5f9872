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

  // FILL CHECK
  // Outside BIST a bank holds the 245 anchor words of one slot at addresses
  // 0 to 244, and only the start word writes address 0. A vector may read a
  // bank only once every word of its fill has been written, after the last
  // core reset. The testbench counts the core reset releases in fill_epoch
  // and sets bist_window from a BIST start it writes until the run has
  // ended, where writes close the fill and reads are not judged.
  localparam int FILL_WORDS = 245;

  bit    check_fills = 1'b0;
  bit    bist_window = 1'b0;
  int    fill_epoch = 0;
  int    fill_errors = 0;
  int    fill_reads = 0;        // reads judged
  string fill_error_text = "";

  // WRITE DATA
  // While watch_write_data is set, the write data pins of each SRAM at the
  // last rising clk edge, and how often they changed. In scan_mode the read
  // data of a bank is its write data, so the testbench takes the expected
  // results of its scan windows from here.
  bit           watch_write_data = 1'b0;
  logic [127:0] write_data [16];
  int           write_data_changes [16];

endpackage
