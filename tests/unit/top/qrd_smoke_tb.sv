// Smoke test of the top controls with the real engines: BIST and drops.
`timescale 1ns / 1ps
module qrd_smoke_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic [255:0] est_data = '0;
  logic         est_last = 1'b0;
  logic [8:0]   est_rb = '0;
  logic [3:0]   est_slot = '0;
  logic         est_ready;
  logic         rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic [11:0]  rx_tone = '0;
  logic [3:0]   rx_symbol = '0;
  logic [3:0]   rx_slot = '0;
  logic         rx_ready;
  logic         det_valid;
  logic [415:0] det_data;
  logic         det_ready = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [70:0]  scan_in = '0;
  logic [70:0]  scan_out;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h02;
  localparam logic [7:0] ADDR_DROPPED = 8'h03;

  int errors;
  int cycle;
  bit ports_open_seen;

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  qrd dut (.*);

  // HOST
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    while (!reg_ack) @(negedge reg_clk);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
  endtask

  // BIST RUN
  task automatic bist_run(input int macro, input logic [15:0] expected);
    logic [31:0] status;
    logic [31:0] fail;
    int start_cycle;
    sram_fault_pkg::stuck_macro = macro;
    sram_fault_pkg::stuck_bit = $urandom_range(0, 127);
    sram_fault_pkg::stuck_value = 1'($urandom_range(0, 1));
    write_register(ADDR_CONTROL, 32'h1);
    start_cycle = cycle;
    read_register(ADDR_STATUS, status);
    if (status[1] != 1'b1 || status[3] != 1'b0) begin
      $display("ERROR status %h after a start", status);
      errors++;
    end
    do begin
      repeat (200) @(posedge reg_clk);
      read_register(ADDR_STATUS, status);
    end while (status[1]);
    read_register(ADDR_BIST_FAIL, fail);
    if (!status[2] || status[3] || fail[15:0] != expected) begin
      $display("ERROR BIST with macro %0d stuck: status %h fail %h, expected %h", macro, status,
               fail, expected);
      errors++;
    end
    $display("BIST with macro %0d stuck: fail %h, done within %0d cycles", macro, fail[15:0],
             cycle - start_cycle);
  endtask

  // Ports stay closed while a run is busy
  always @(posedge clk) begin
    if (dut.u_bist.busy && (est_ready || rx_ready)) begin
      ports_open_seen = 1'b1;
    end
  end

  initial begin
    logic [31:0] value;

    repeat (10) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);

    read_register(ADDR_STATUS, value);
    if (value != 32'h1) begin
      $display("ERROR status %h after reset", value);
      errors++;
    end

    // MEMORY BIST
    bist_run(-1, 16'h0000);
    bist_run(3, 16'h0008);
    bist_run(14, 16'h4000);
    if (ports_open_seen) begin
      $display("ERROR est or rx open during BIST");
      errors++;
    end

    // A VECTOR OF A SLOT THAT NEVER ARRIVED IS DROPPED
    @(negedge clk);
    rx_valid = 1'b1;
    rx_tone = 12'd100;
    rx_slot = 4'd5;
    do @(posedge clk); while (!rx_ready);
    @(negedge clk);
    rx_valid = 1'b0;
    repeat (20) @(posedge clk);
    read_register(ADDR_DROPPED, value);
    if (value != 32'd1) begin
      $display("ERROR dropped %0d, expected 1", value);
      errors++;
    end

    // START REFUSED WHILE A BEAT 0 WAITS FOR ITS BEAT 1
    @(negedge clk);
    est_valid = 1'b1;
    est_last = 1'b0;
    est_rb = 9'd0;
    est_slot = 4'd1;
    do @(posedge clk); while (!est_ready);
    @(negedge clk);
    est_valid = 1'b0;
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, value);
    if (value[1] || !value[3] || value[0]) begin
      $display("ERROR status %h after a start with an anchor waiting", value);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
