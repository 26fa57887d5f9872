`timescale 1ns / 1ps

module reset_x_tb;

  // PORTS
  // Data inputs stay unknown for the whole run, so that no control output
  // can settle through a data bit.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic [255:0] est_data = 'x;
  logic         est_last = 1'b0;
  logic [8:0]   est_rb = 'x;
  logic [3:0]   est_slot = 'x;
  wire          est_ready;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = 'x;
  logic [11:0]  rx_tone = 'x;
  logic [3:0]   rx_symbol = 'x;
  logic [3:0]   rx_slot = 'x;
  wire          rx_ready;
  wire          det_valid;
  wire  [415:0] det_data;
  logic         det_ready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [71:0]  scan_in = 'x;
  wire  [71:0]  scan_out;

  qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .est_rb(est_rb),
    .est_slot(est_slot),
    .est_ready(est_ready),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_tone(rx_tone),
    .rx_symbol(rx_symbol),
    .rx_slot(rx_slot),
    .rx_ready(rx_ready),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_ready(det_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial forever #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // CHECKS
  int  errors = 0;
  bit  in_reset = 1'b1;
  int  clk_edges = 0;       // rising clk edges with rst_n low
  int  reg_clk_edges = 0;   // rising reg_clk edges with reg_rst_n low

  always @(posedge clk) clk_edges = rst_n ? 0 : clk_edges + 1;
  always @(posedge reg_clk) reg_clk_edges = reg_rst_n ? 0 : reg_clk_edges + 1;

  function automatic void fail(string message);
    errors++;
    $error("RESET_X FAIL at %0t: %s", $realtime, message);
    if (errors >= 10) $fatal(1, "RESET_X FAIL: stopping after %0d errors", errors);
  endfunction

  // The clk domain is in reset from the third edge with rst_n low.
  always @(negedge clk) begin
    if (in_reset && clk_edges >= 3) begin
      if (est_ready !== 1'b0 || rx_ready !== 1'b0 || det_valid !== 1'b0) begin
        fail($sformatf("during the core reset est_ready %b rx_ready %b det_valid %b", est_ready, rx_ready, det_valid));
      end
    end
    if (!in_reset) begin
      if ($isunknown({est_ready, rx_ready, det_valid})) begin
        fail($sformatf("after reset est_ready %b rx_ready %b det_valid %b", est_ready, rx_ready, det_valid));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (in_reset && reg_clk_edges >= 4 && reg_ack !== 1'b0) begin
      fail($sformatf("during the register port reset reg_ack %b", reg_ack));
    end
    if (!in_reset && $isunknown({reg_ack, scan_out})) begin
      fail($sformatf("after reset reg_ack %b scan_out %h", reg_ack, scan_out));
    end
  end

  // ENGINE PORTS
  // An if statement in the merge logic can turn an unknown engine valid into
  // a known det_valid, so the handshake outputs of every partition are
  // checked as well.
  wire [7:0] res_valid;
  wire [7:0] anc_ready;
  wire [7:0] vec_ready;

  for (genvar e = 0; e < 8; e++) begin : g_engine
    assign res_valid[e] = dut.g_engine[e].u_engine.res_valid;
    assign anc_ready[e] = dut.g_engine[e].u_engine.anc_ready;
    assign vec_ready[e] = dut.g_engine[e].u_engine.vec_ready;
  end

  always @(negedge clk) begin
    if (!in_reset && $isunknown({res_valid, anc_ready, vec_ready})) begin
      fail($sformatf("after reset engine res_valid %b anc_ready %b vec_ready %b", res_valid, anc_ready, vec_ready));
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    fork
      begin
        #20000;
        fail("watchdog: the sequence did not finish within 20 us");
        $fatal(1, "RESET_X FAIL: %0d errors", errors);
      end
    join_none

    // both resets, held for six reg_clk cycles
    repeat (30) @(negedge clk);
    #0.25;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;

    // idle after reset; the register port opens 32 cycles after the core
    repeat (300) @(negedge clk);

    // one STATUS read with its acknowledge and release
    @(negedge reg_clk);
    reg_addr = 8'h01;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    for (int i = 0; i < 100 && reg_ack !== 1'b1; i++) @(negedge reg_clk);
    if (reg_ack !== 1'b1) fail("no acknowledge for the STATUS read");
    if (reg_rdata !== 32'h1) fail($sformatf("STATUS reads %h after reset, expected 00000001", reg_rdata));
    reg_req = 1'b0;
    for (int i = 0; i < 100 && reg_ack !== 1'b0; i++) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after the STATUS read");
    reg_addr = 'x;
    reg_wdata = 'x;
    if (est_ready !== 1'b1 || rx_ready !== 1'b1 || det_valid !== 1'b0) begin
      fail($sformatf("idle ports est_ready %b rx_ready %b det_valid %b", est_ready, rx_ready, det_valid));
    end

    repeat (50) @(negedge clk);
    if (errors > 0) $fatal(1, "RESET_X FAIL: %0d errors", errors);
    $display("RESET_X PASS");
    $finish;
  end

endmodule
