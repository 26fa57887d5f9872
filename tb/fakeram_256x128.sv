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

endmodule
