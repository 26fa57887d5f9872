// Plain-write simulation model of the 256x128 SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  int macro_id;

  // IDENTITY FROM THE INSTANCE PATH
  // The engine number follows "g_engine[" and the bank number follows
  // "u_bank"; a bank outside an engine array counts as engine 0.
  function automatic int path_id(string path);
    int engine;
    int bank;
    engine = 0;
    bank = 0;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_engine[") begin
        engine = path.getc(i + 9) - "0";
      end
    end
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") begin
        bank = path.getc(i + 6) - "0";
      end
    end
    return 2 * engine + bank;
  endfunction

  initial begin
    macro_id = path_id($sformatf("%m"));
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (macro_id == sram_fault_pkg::stuck_macro) begin
        rd_out[sram_fault_pkg::stuck_bit] <= sram_fault_pkg::stuck_value;
      end
    end
  end

  // FILLS
  // fill_opened is the fill_epoch in which the present fill began, -1 when
  // no fill is open.
  bit filled [0:sram_fault_pkg::FILL_WORDS-1];
  int filled_count = 0;
  int fill_opened = -1;

  function automatic void fill_error(string text);
    sram_fault_pkg::fill_errors++;
    sram_fault_pkg::fill_error_text = $sformatf("SRAM %0d (engine %0d bank %0d) %s",
                                                macro_id, macro_id / 2, macro_id % 2, text);
  endfunction

  function automatic void check_fill();
    bit open;
    if (sram_fault_pkg::bist_window) begin
      fill_opened = -1;
      return;
    end
    if (we_in === 1'b1 && addr_in == 8'd0) begin
      for (int i = 0; i < sram_fault_pkg::FILL_WORDS; i++) filled[i] = 1'b0;
      filled_count = 0;
      fill_opened = sram_fault_pkg::fill_epoch;
    end
    open = fill_opened == sram_fault_pkg::fill_epoch;
    if (we_in === 1'b1) begin
      if (int'(addr_in) >= sram_fault_pkg::FILL_WORDS) begin
        fill_error($sformatf("written at address %0d, above the anchor words", addr_in));
      end else if (!open) begin
        fill_error($sformatf("written at address %0d with no start word since the last reset", addr_in));
      end else if (!filled[addr_in]) begin
        filled[addr_in] = 1'b1;
        filled_count++;
      end
    end else begin
      sram_fault_pkg::fill_reads++;
      if (!open || filled_count != sram_fault_pkg::FILL_WORDS) begin
        fill_error($sformatf("read at address %0d while %0d of the %0d words of its slot are written",
                             addr_in, open ? filled_count : 0, sram_fault_pkg::FILL_WORDS));
      end
    end
  endfunction

  // CHECKS AND OBSERVATION
  // Reads of words never written since the testbench turned the check on,
  // and the write data while the testbench watches it.
  bit written [0:255];

  initial begin
    for (int i = 0; i < 256; i++) written[i] = 1'b0;
  end

  always @(posedge clk) begin
    if (sram_fault_pkg::check_reads && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        written[addr_in] = 1'b1;
      end else if (!written[addr_in]) begin
        sram_fault_pkg::read_errors++;
        sram_fault_pkg::read_error_text = $sformatf(
            "SRAM %0d (engine %0d bank %0d) read at address %0d, which was never written",
            macro_id, macro_id / 2, macro_id % 2, addr_in);
      end
    end
    if (sram_fault_pkg::check_fills && ce_in === 1'b1) begin
      check_fill();
    end
    if (sram_fault_pkg::watch_write_data && macro_id >= 0 && macro_id < 16
        && sram_fault_pkg::write_data[macro_id] !== wd_in) begin
      sram_fault_pkg::write_data[macro_id] = wd_in;
      sram_fault_pkg::write_data_changes[macro_id]++;
    end
  end

endmodule
