`timescale 1ns / 1ps

module qrd_scan_tb;

  wire        clk;
  wire        reg_clk;
  wire        scan_en;
  wire        scan_mode;
  wire [71:0] scan_in;
  wire [71:0] scan_out;

  scan_shifter u_shifter (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs rest at 0 with both resets released. The engines are
  // their own placed netlist, so all 72 chains run end to end.
  qrd dut (
    .clk(clk),
    .rst_n(1'b1),
    .est_valid(1'b0),
    .est_data(256'd0),
    .est_last(1'b0),
    .est_rb(9'd0),
    .est_slot(4'd0),
    .est_ready(),
    .rx_valid(1'b0),
    .rx_data(128'd0),
    .rx_tone(12'd0),
    .rx_symbol(4'd0),
    .rx_slot(4'd0),
    .rx_ready(),
    .det_valid(),
    .det_data(),
    .det_ready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
