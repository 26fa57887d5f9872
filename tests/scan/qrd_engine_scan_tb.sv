`timescale 1ns / 1ps

module qrd_engine_scan_tb;

  wire       clk;
  wire       reg_clk;  // unused, the engine has no reg_clk chain
  wire       scan_en;
  wire       scan_mode;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_shifter u_shifter (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs rest at 0 with the reset released.
  qrd_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .anc_valid(1'b0),
    .anc_ready(),
    .anc_start(1'b0),
    .anc_slot(4'd0),
    .anc_addr(8'd0),
    .anc_data(128'd0),
    .vec_valid(1'b0),
    .vec_ready(),
    .vec_data(128'd0),
    .vec_index(6'd0),
    .vec_weight(17'd0),
    .vec_tone(12'd0),
    .vec_symbol(4'd0),
    .vec_slot(4'd0),
    .vec_newest_valid(1'b0),
    .vec_newest_slot(4'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .bist_en(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(8'd0),
    .bist_pattern(2'd0),
    .bist_clear(1'b0),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
