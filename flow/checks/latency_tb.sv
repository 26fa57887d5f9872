// Cycles from an engine's result to det_valid through the empty gather, one
// engine at a time and nothing else offered, counted as the gather's
// assertions count them: from the clock edge that first sees res_valid to
// the first edge that sees det_valid.
module latency_tb;
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       res_valid = '0;
  logic [7:0]       res_ready;
  logic [7:0][415:0] res_data = '0;
  logic             det_valid;
  logic [415:0]     det_data;
  logic [7:0]       res_done;
  logic             idle;

  gather dut (.clk(clk), .rst_n(rst_n), .reset_pin_n(rst_n), .res_valid(res_valid), .res_ready(res_ready),
              .res_data(res_data), .det_valid(det_valid), .det_ready(1'b1), .det_data(det_data),
              .res_done(res_done), .idle(idle));

  always #5 clk = !clk;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int e = 0; e < 8; e++) begin
      int cycles;
      bit sent;
      repeat (4) @(negedge clk);
      if (!idle) $fatal(1, "the gather is not empty before e%0d", e);
      res_data[e] = 416'(64'hd0d0_0000 + e);
      res_valid[e] = 1'b1;
      sent = 1'b0;
      for (cycles = 1; cycles <= 20; cycles++) begin
        @(negedge clk);
        if (sent) res_valid[e] = 1'b0;
        if (res_valid[e] && res_ready[e]) sent = 1'b1;
        if (det_valid) break;
      end
      if (!det_valid || det_data != res_data[e]) $fatal(1, "e%0d: no result at det within 20 cycles", e);
      $display("latency e%0d %0d", e, cycles);
      res_valid[e] = 1'b0;
    end
    $finish;
  end
endmodule
