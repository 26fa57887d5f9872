// Smoke test of the BIST controller against behavioural collars.
`timescale 1ns / 1ps
module bist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        anchor_idle = 1'b1;
  logic        router_idle = 1'b1;
  logic        gather_idle = 1'b1;
  logic        est_transfer = 1'b0;
  logic        rx_transfer = 1'b0;
  logic        hold;
  logic        flush;
  logic        status_idle;
  logic        busy;
  logic        done;
  logic        error;
  logic [15:0] fail;
  logic        west_en;
  logic        west_valid;
  logic        west_write;
  logic [7:0]  west_addr;
  logic [1:0]  west_pattern;
  logic        west_clear;
  logic        south_en;
  logic        south_valid;
  logic        south_write;
  logic [7:0]  south_addr;
  logic [1:0]  south_pattern;
  logic        south_clear;
  logic [15:0] bist_fail;

  int errors;
  int cycle;
  int writes;
  int reads;
  int stuck_macro = -1;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

  always #0.5 clk = ~clk;

  bist_controller dut (.*);

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COLLARS
  // Each engine registers the command once more, and each collar compares
  // its read data one cycle after the access
  logic         engine_en [8];
  logic         engine_valid [8];
  logic         engine_write [8];
  logic [7:0]   engine_addr [8];
  logic [1:0]   engine_pattern [8];
  logic         engine_clear [8];
  logic [127:0] memory [16][256];
  logic         compare [16];
  logic [127:0] expected [16];
  logic [127:0] read_word [16];

  function automatic logic [127:0] background(input logic [1:0] pattern, input logic [7:0] addr);
    for (int b = 0; b < 128; b++) begin
      background[b] = pattern[0] ^ (pattern[1] & (1'(b) ^ addr[0]));
    end
  endfunction

  always @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      engine_en[e] <= (e < 5) ? west_en : south_en;
      engine_valid[e] <= (e < 5) ? west_valid : south_valid;
      engine_write[e] <= (e < 5) ? west_write : south_write;
      engine_addr[e] <= (e < 5) ? west_addr : south_addr;
      engine_pattern[e] <= (e < 5) ? west_pattern : south_pattern;
      engine_clear[e] <= (e < 5) ? west_clear : south_clear;
    end
    for (int m = 0; m < 16; m++) begin
      int e;
      e = m / 2;
      compare[m] <= 1'b0;
      if (engine_en[e] && engine_valid[e]) begin
        if (engine_write[e]) begin
          memory[m][engine_addr[e]] <= background(engine_pattern[e], engine_addr[e]);
        end else begin
          read_word[m] <= memory[m][engine_addr[e]];
          if (m == stuck_macro) begin
            read_word[m][stuck_bit] <= stuck_value;
          end
          expected[m] <= background(engine_pattern[e], engine_addr[e]);
          compare[m] <= 1'b1;
        end
      end
      if (engine_clear[e]) begin
        bist_fail[m] <= 1'b0;
      end else if (compare[m] && read_word[m] != expected[m]) begin
        bist_fail[m] <= 1'b1;
      end
    end
    if (west_valid && west_write) writes++;
    if (west_valid && !west_write) reads++;
  end

  // Both arms carry the same command
  always @(posedge clk) begin
    if ({west_en, west_valid, west_write, west_addr, west_pattern, west_clear}
        != {south_en, south_valid, south_write, south_addr, south_pattern, south_clear}) begin
      $display("ERROR arms differ");
      errors++;
    end
  end

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run(input int macro, input logic [15:0] expected_fail);
    int begin_cycle;
    stuck_macro = macro;
    stuck_bit = $urandom_range(0, 127);
    stuck_value = 1'($urandom_range(0, 1));
    writes = 0;
    reads = 0;
    @(negedge clk);
    start = 1'b1;
    #0.1;
    if (!hold) begin
      $display("ERROR hold low in the accepting cycle");
      errors++;
    end
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!flush || !busy || done || error || fail != 0) begin
      $display("ERROR start: flush %b busy %b done %b error %b fail %h", flush, busy, done,
               error, fail);
      errors++;
    end
    while (!done) @(posedge clk);
    @(negedge clk);
    if (fail != expected_fail || busy || hold || writes != 2560 || reads != 2560) begin
      $display("ERROR run %0d: fail %h expected %h, busy %b hold %b, %0d writes %0d reads",
               macro, fail, expected_fail, busy, hold, writes, reads);
      errors++;
    end
    $display("run with macro %0d stuck: fail %h after %0d cycles", macro, fail,
             cycle - begin_cycle);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // CLEAN RUN AND ONE FAULTY MACRO AT A TIME
    run(-1, 16'h0000);
    for (int m = 0; m < 16; m += 5) begin
      run(m, 16'h0001 << m);
    end
    run(15, 16'h8000);

    // START WHILE BUSY
    fork
      run(-1, 16'h0000);
      begin
        repeat (100) @(posedge clk);
        pulse_start();
        if (!error || !busy) begin
          $display("ERROR start while busy: error %b busy %b", error, busy);
          errors++;
        end
      end
    join_any
    wait fork;
    // The refused start set error, which the end of the run keeps
    if (!error) begin
      $display("ERROR error cleared by the end of a run");
      errors++;
    end

    // START WHILE NOT IDLE
    @(negedge clk);
    router_idle = 1'b0;
    pulse_start();
    if (busy || !error || done == 1'b0) begin
      $display("ERROR start while not idle: busy %b error %b done %b", busy, error, done);
      errors++;
    end
    router_idle = 1'b1;

    // START WITH A TRANSFER IN THE SAME CYCLE
    @(negedge clk);
    est_transfer = 1'b1;
    start = 1'b1;
    #0.1;
    if (hold) begin
      $display("ERROR hold with an est transfer in the start cycle");
      errors++;
    end
    @(negedge clk);
    est_transfer = 1'b0;
    start = 1'b0;
    if (busy) begin
      $display("ERROR start accepted with an est transfer");
      errors++;
    end

    // A LATER START CLEARS ERROR AND DONE
    run(-1, 16'h0000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
