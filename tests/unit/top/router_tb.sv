// Smoke test of the vector router: tone mapping and the slot rules.
`timescale 1ns / 1ps
module router_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_data = '0;
  logic [11:0]  rx_tone = '0;
  logic [3:0]   rx_symbol = '0;
  logic [3:0]   rx_slot = '0;
  logic         rx_transfer;
  logic [15:0]  arriving_mask = '0;
  logic         done_valid = 1'b0;
  logic [3:0]   done_slot = '0;
  logic [7:0]   vec_valid;
  logic [7:0]   vec_ready = '0;
  logic [127:0] vec_data;
  logic [5:0]   vec_index;
  logic [16:0]  vec_weight;
  logic [11:0]  vec_tone;
  logic [3:0]   vec_symbol;
  logic [3:0]   vec_slot;
  logic         vec_newest_valid;
  logic [3:0]   vec_newest_slot;
  logic [7:0]   res_done = '0;
  logic         hold = 1'b0;
  logic         flush = 1'b0;
  logic         drop;
  logic         idle;

  int forwarded;
  int dropped;
  int errors;
  int queued [8];
  logic [11:0] last_tone;
  logic [3:0]  last_slot;

  always #0.5 clk = ~clk;

  vector_router dut (.*);

  // REFERENCE MAPPING
  function automatic void reference(input int tone, output int engine, output int index,
                                    output int weight);
    int weights [12] = '{2731, 8192, 13653, 19115, 24576, 30037,
                         35499, 40960, 46421, 51883, 57344, 62805};
    if (tone < 6) begin
      engine = 0;
      index = 0;
      weight = 0;
    end else if (tone >= 3270) begin
      engine = 7;
      index = 34;
      weight = 0;
    end else begin
      engine = (tone - 6) / 408;
      index = (tone - 6) / 12 - 34 * engine;
      weight = weights[(tone - 6) % 12];
    end
  endfunction

  // ENGINE MODELS
  // Each engine takes vectors at random and returns them a while later
  always @(negedge clk) begin
    for (int e = 0; e < 8; e++) begin
      vec_ready[e] <= ($urandom_range(0, 3) != 0) && queued[e] < 6;
      res_done[e] <= queued[e] > 0 && $urandom_range(0, 7) == 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 8; e++) begin
        queued[e] = queued[e] + ((vec_valid[e] && vec_ready[e]) ? 1 : 0) - (res_done[e] ? 1 : 0);
      end
      if (|(vec_valid & vec_ready)) begin
        int engine;
        int index;
        int weight;
        reference(int'(vec_tone), engine, index, weight);
        forwarded++;
        last_tone = vec_tone;
        last_slot = vec_slot;
        if (vec_valid != 8'h01 << engine || int'(vec_index) != index || int'(vec_weight) != weight) begin
          $display("ERROR tone %0d: engine %b index %0d weight %0d, expected %0d %0d %0d",
                   vec_tone, vec_valid, vec_index, vec_weight, engine, index, weight);
          errors++;
        end
        if (vec_data != {vec_tone, vec_slot, vec_symbol, 108'h0}) begin
          $display("ERROR tone %0d: data mismatch", vec_tone);
          errors++;
        end
      end
      if (drop) begin
        dropped++;
      end
      if ($countones(vec_valid) > 1) begin
        $display("ERROR several engine valids %b", vec_valid);
        errors++;
      end
    end
  end

  task automatic send(input int tone, input int slot);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_tone = 12'(tone);
    rx_slot = 4'(slot);
    rx_symbol = 4'($urandom_range(0, 13));
    rx_data = {rx_tone, rx_slot, rx_symbol, 108'h0};
    do begin
      @(posedge clk);
    end while (!rx_ready);
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  task automatic complete(input int slot);
    @(negedge clk);
    arriving_mask[slot] = 1'b0;
    done_valid = 1'b1;
    done_slot = 4'(slot);
    @(negedge clk);
    done_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (8) @(posedge clk);
    while (dut.occupied) @(posedge clk);
  endtask

  task automatic expect_counts(input int forward_count, input int drop_count, input string what);
    settle();
    if (forwarded != forward_count || dropped != drop_count) begin
      $display("ERROR %s: forwarded %0d dropped %0d, expected %0d and %0d", what, forwarded,
               dropped, forward_count, drop_count);
      errors++;
    end
  endtask

  initial begin
    int base_forward;
    int base_drop;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // EVERY TONE OF A COMPLETE SLOT
    complete(3);
    for (int tone = 0; tone < 3400; tone++) begin
      send(tone, 3);
    end
    send(4095, 3);
    expect_counts(3276, 125, "all tones");
    if (!vec_newest_valid || vec_newest_slot != 4'd3) begin
      $display("ERROR newest slot %0d valid %b", vec_newest_slot, vec_newest_valid);
      errors++;
    end

    // HELD WHILE ARRIVING
    base_forward = forwarded;
    base_drop = dropped;
    @(negedge clk);
    arriving_mask[4] = 1'b1;
    send(100, 4);
    repeat (20) @(posedge clk);
    if (forwarded != base_forward || rx_ready || vec_valid != 0 || vec_newest_slot != 4'd4) begin
      $display("ERROR arriving vector was not held");
      errors++;
    end
    complete(4);
    expect_counts(base_forward + 1, base_drop, "held then complete");

    // OLDER THAN THE NEWEST, STILL COMPLETE
    send(200, 3);
    expect_counts(base_forward + 1, base_drop + 1, "older slot");

    // CUT SHORT WHILE HELD
    @(negedge clk);
    arriving_mask[5] = 1'b1;
    send(300, 5);
    repeat (10) @(posedge clk);
    @(negedge clk);
    arriving_mask[5] = 1'b0;
    expect_counts(base_forward + 1, base_drop + 2, "cut short");

    // SLOT THAT NEVER ARRIVED
    send(400, 6);
    expect_counts(base_forward + 1, base_drop + 3, "slot never arrived");

    // FLUSH CLEARS THE COMPLETE SLOTS AND THE NEWEST SLOT
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    if (vec_newest_valid) begin
      $display("ERROR newest slot survived the flush");
      errors++;
    end
    send(500, 4);
    expect_counts(base_forward + 1, base_drop + 4, "after flush");

    // TWO NEWEST COMPLETE SLOTS
    complete(7);
    complete(8);
    complete(9);
    send(602, 7);
    send(600, 8);
    send(601, 9);
    expect_counts(base_forward + 3, base_drop + 5, "two newest");

    // HOLD CLOSES RX FROM THE NEXT CYCLE
    @(negedge clk);
    hold = 1'b1;
    @(negedge clk);
    if (rx_ready) begin
      $display("ERROR rx_ready high under hold");
      errors++;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    hold = 1'b0;
    repeat (2) @(posedge clk);

    // IDLE ONCE EVERY ENGINE HAS RETURNED ITS VECTORS
    repeat (400) @(posedge clk);
    if (!idle) begin
      $display("ERROR router not idle at the end");
      errors++;
    end

    if (errors == 0) begin
      $display("router: %0d forwarded, %0d dropped", forwarded, dropped);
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
