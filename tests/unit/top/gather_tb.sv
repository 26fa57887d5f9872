// Smoke test of the gather tree: every result exactly once, order and latency.
`timescale 1ns / 1ps
module gather_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [7:0]         res_valid = '0;
  logic [7:0]         res_ready;
  logic [7:0][415:0]  res_data = '0;
  logic               det_valid;
  logic               det_ready = 1'b0;
  logic [415:0]       det_data;
  logic [7:0]         res_done;
  logic               idle;

  int sent [8];
  int received [8];
  int offered_at [8];
  int errors;
  int cycle;
  int offer_percent = 50;
  int ready_percent = 100;
  bit lone_check = 1'b0;

  always #0.5 clk = ~clk;

  gather dut (.*);

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENGINE RESULT REGISTERS
  // A taken result is replaced in the same cycle when the engine has another
  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (res_valid[e] && res_ready[e]) begin
        sent[e]++;
        res_valid[e] <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 8; e++) begin
        if (!res_valid[e] && $urandom_range(0, 99) < offer_percent) begin
          res_valid[e] <= 1'b1;
          res_data[e] <= {$urandom(), $urandom(), 344'h0, 8'(e), 32'(sent[e])};
          offered_at[e] = cycle;
        end
      end
      det_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // DET CHECKS
  always @(posedge clk) begin
    if (rst_n && det_valid && det_ready) begin
      int engine;
      int number;
      engine = int'(det_data[39:32]);
      number = int'(det_data[31:0]);
      if (engine > 7 || number != received[engine]) begin
        $display("ERROR result %0d of engine %0d, expected %0d", number, engine,
                 engine > 7 ? -1 : received[engine]);
        errors++;
      end else begin
        received[engine]++;
      end
    end
  end

  // Latency of a result that finds the tree empty, counted from its offer
  always @(posedge clk) begin
    if (rst_n && lone_check && det_valid && det_ready) begin
      int engine;
      int expected;
      engine = int'(det_data[39:32]);
      expected = (engine == 0) ? 1 : (engine < 6) ? 2 : 3;
      if (cycle - offered_at[engine] != expected) begin
        $display("ERROR engine %0d latency %0d, expected %0d", engine,
                 cycle - offered_at[engine], expected);
        errors++;
      end
    end
  end

  task automatic drain();
    offer_percent = 0;
    ready_percent = 100;
    repeat (40) @(posedge clk);
  endtask

  task automatic check_all(input string what);
    for (int e = 0; e < 8; e++) begin
      if (received[e] != sent[e]) begin
        $display("ERROR %s: engine %0d sent %0d received %0d", what, e, sent[e], received[e]);
        errors++;
      end
    end
    if (!idle) begin
      $display("ERROR %s: gather not idle", what);
      errors++;
    end
  endtask

  initial begin
    int total;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // FULL LOAD, DET ALWAYS READY
    offer_percent = 100;
    ready_percent = 100;
    repeat (2000) @(posedge clk);
    drain();
    check_all("full load");

    // RANDOM LOAD AND BACKPRESSURE
    offer_percent = 30;
    ready_percent = 40;
    repeat (5000) @(posedge clk);
    drain();
    check_all("backpressure");

    // ONE RESULT AT A TIME, LATENCY
    lone_check = 1'b1;
    for (int k = 0; k < 64; k++) begin
      int e;
      e = k % 8;
      @(negedge clk);
      res_valid[e] <= 1'b1;
      res_data[e] <= {384'h0, 8'(e), 32'(sent[e])};
      offered_at[e] = cycle;
      repeat (6) @(posedge clk);
    end
    lone_check = 1'b0;
    drain();
    check_all("lone results");

    // RESET WITH RESULTS INSIDE
    offer_percent = 100;
    ready_percent = 0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (det_valid || !idle) begin
      $display("ERROR gather holds a result in reset");
      errors++;
    end
    rst_n = 1'b1;

    total = 0;
    for (int e = 0; e < 8; e++) begin
      total += received[e];
    end
    if (errors == 0) begin
      $display("gather: %0d results", total);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
