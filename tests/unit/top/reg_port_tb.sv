// Smoke test of the register port on two clocks, with each reset mid-access.
`timescale 1ns / 1ps
module reg_port_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_rst_n;
  logic        port_rst_n;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic        access_wdata;
  logic [31:0] access_rdata;
  logic        drop = 1'b0;
  logic        drop_on_clear = 1'b0;
  logic        bist_start;
  logic        status_idle = 1'b1;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b1;
  logic        bist_error = 1'b0;
  logic [15:0] bist_fail = 16'ha5c3;

  int errors;
  int starts;
  bit host_abort;
  real core_low_since;
  real port_low_since;

  always #0.5 clk = ~clk;

  // reg_clk is 5 ns with a slow drift against clk, so the sweeps meet many phases
  initial begin
    #0.3;
    forever #2.5037 reg_clk = ~reg_clk;
  end

  reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_rst_n)
  );

  reset_sync u_port_reset (
    .clk(reg_clk),
    .reset_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(port_rst_n)
  );

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .drop(drop | (drop_on_clear & access_valid & access_write & access_addr == 8'h03)),
    .bist_start(bist_start),
    .status_idle(status_idle),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_error(bist_error),
    .bist_fail(bist_fail)
  );

  always @(posedge clk) begin
    if (bist_start) begin
      starts++;
    end
  end

  // PORT RULES
  // reg_ack stays low while either reset has been asserted long enough to act
  // and reg_rdata holds while reg_ack is high
  always @(negedge rst_n) core_low_since = $realtime;
  always @(negedge reg_rst_n) port_low_since = $realtime;

  logic        ack_before;
  logic [31:0] rdata_before;

  always @(posedge reg_clk) begin
    if (!rst_n && $realtime - core_low_since > 22.0 && reg_ack) begin
      $display("ERROR %0t: reg_ack high during the core reset", $time);
      errors++;
    end
    if (!reg_rst_n && $realtime - port_low_since > 16.0 && reg_ack) begin
      $display("ERROR %0t: reg_ack high during the port reset", $time);
      errors++;
    end
    if (ack_before && reg_ack && reg_rdata != rdata_before) begin
      $display("ERROR %0t: reg_rdata changed under reg_ack", $time);
      errors++;
    end
    ack_before <= reg_ack;
    rdata_before <= reg_rdata;
  end

  // HOST
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit completed);
    int wait_cycles;
    completed = 1'b0;
    rdata = 'x;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    wait_cycles = 0;
    while (!reg_ack && !host_abort) begin
      @(negedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("ERROR %0t: no acknowledge for address %0d", $time, addr);
        errors++;
        break;
      end
    end
    if (host_abort) begin
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack && !host_abort) begin
      @(negedge reg_clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $display("ERROR %0t: reg_ack stuck high", $time);
        errors++;
        break;
      end
    end
    completed = 1'b1;
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit completed;
    access(1'b0, addr, 32'h0, rdata, completed);
    if (!completed || rdata !== value) begin
      $display("ERROR %s: address %0d read %h, expected %h", what, addr, rdata, value);
      errors++;
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    access(1'b1, addr, data, rdata, completed);
    if (!completed) begin
      $display("ERROR write to %0d not completed", addr);
      errors++;
    end
  endtask

  task automatic pulse_drops(input int count);
    repeat (count) begin
      @(negedge clk);
      drop = 1'b1;
      @(negedge clk);
      drop = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    bit completed;
    int start_count;

    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // REGISTER MAP
    read_expect(8'h01, 32'h5, "status");
    read_expect(8'h02, 32'ha5c3, "bist fail");
    read_expect(8'h00, 32'h0, "control");
    read_expect(8'h07, 32'h0, "unused address");
    write(8'h01, 32'hffff_ffff);
    read_expect(8'h01, 32'h5, "status after a write");
    start_count = starts;
    write(8'h00, 32'h0);
    write(8'h00, 32'h1);
    if (starts != start_count + 1) begin
      $display("ERROR control writes gave %0d starts", starts - start_count);
      errors++;
    end

    // DROPPED
    pulse_drops(13);
    read_expect(8'h03, 32'd13, "dropped");
    write(8'h03, 32'h0);
    read_expect(8'h03, 32'd0, "dropped cleared");
    pulse_drops(2);
    drop_on_clear = 1'b1;
    write(8'h03, 32'h0);
    drop_on_clear = 1'b0;
    read_expect(8'h03, 32'd1, "drop with the clearing write");
    @(negedge clk);
    u_reg_file.dropped = 32'hffff_fffe;
    pulse_drops(3);
    read_expect(8'h03, 32'hffff_ffff, "dropped saturates");
    write(8'h03, 32'h0);

    // CORE RESET DURING AN ACCESS
    for (int step = 0; step < 130; step++) begin
      start_count = starts;
      fork
        access(1'b1, 8'h00, 32'h1, rdata, completed);
        begin
          #(0.71 * step);
          rst_n = 1'b0;
          #(1.0 + (step % 7) * 6.1);
          rst_n = 1'b1;
        end
      join
      if (!completed || starts - start_count > 1) begin
        $display("ERROR core reset at %0d: completed %b, %0d starts", step, completed,
                 starts - start_count);
        errors++;
      end
      fork
        access(1'b0, 8'h02, 32'h0, rdata, completed);
        begin
          #(0.71 * step);
          rst_n = 1'b0;
          #(1.0 + (step % 5) * 4.3);
          rst_n = 1'b1;
        end
      join
      if (!completed || (rdata !== 32'ha5c3 && rdata !== 32'h0)) begin
        $display("ERROR core reset at %0d: read %h", step, rdata);
        errors++;
      end
    end
    read_expect(8'h02, 32'ha5c3, "after core resets");

    // PORT RESET DURING AN ACCESS
    for (int step = 0; step < 130; step++) begin
      start_count = starts;
      host_abort = 1'b0;
      fork
        access(1'b1, 8'h00, 32'h1, rdata, completed);
        begin
          #(0.67 * step);
          reg_rst_n = 1'b0;
          host_abort = 1'b1;
          #(16.0 + (step % 4) * 5.0);
          reg_rst_n = 1'b1;
        end
      join
      host_abort = 1'b0;
      if (starts - start_count > 1) begin
        $display("ERROR port reset at %0d: %0d starts", step, starts - start_count);
        errors++;
      end
      read_expect(8'h01, 32'h5, "first access after a port reset");
    end

    // BOTH RESETS, THEN AN ACCESS IN THE FIRST CYCLE AFTER
    for (int step = 0; step < 40; step++) begin
      start_count = starts;
      host_abort = 1'b0;
      fork
        access(1'b1, 8'h00, 32'h1, rdata, completed);
        begin
          #(1.3 * step);
          reg_rst_n = 1'b0;
          rst_n = 1'b0;
          host_abort = 1'b1;
          #(16.0 + (step % 3) * 7.0);
          @(negedge reg_clk);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
        end
      join
      host_abort = 1'b0;
      if (starts - start_count > 1) begin
        $display("ERROR both resets at %0d: %0d starts", step, starts - start_count);
        errors++;
      end
      read_expect(8'h02, 32'ha5c3, "first access after both resets");
    end

    // SCAN MODE HOLDS THE RESETS OFF
    scan_mode = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    if (!core_rst_n || !port_rst_n) begin
      $display("ERROR reset active in scan mode");
      errors++;
    end
    scan_mode = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    if (errors == 0) begin
      $display("reg port: %0d starts", starts);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
