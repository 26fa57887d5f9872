// Unit testbench of the anchor unit against the anchor words of the Python model.
`timescale 1ns/1ps

module anchor_tb;

  localparam int MAX_RECORDS = 8192;
  localparam int MAX_EXPECTED = 32768;
  localparam int WATCHDOG = 200000;

  localparam logic [3:0] BEAT = 4'd0;
  localparam logic [3:0] FLUSH = 4'd1;
  localparam logic [3:0] RESET_IDLE = 4'd2;
  localparam logic [3:0] RESET_NOW = 4'd3;
  localparam logic [3:0] HOLD = 4'd4;
  localparam logic [3:0] READY = 4'd5;
  localparam logic [3:0] WAIT_IDLE = 4'd6;
  localparam logic [3:0] MARK = 4'd7;
  localparam logic [3:0] REPORT = 4'd8;
  localparam logic [3:0] END = 4'd15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic [255:0] est_data = '0;
  logic est_last = 1'b0;
  logic [8:0] est_rb = '0;
  logic [3:0] est_slot = '0;
  logic hold = 1'b0;
  logic flush = 1'b0;
  logic [7:0] anc_valid;
  logic [7:0] anc_ready = '0;
  logic anc_start;
  logic [3:0] anc_slot;
  logic [7:0] anc_addr;
  logic [127:0] anc_data;
  logic [15:0] arriving_mask;
  logic done_valid;
  logic [3:0] done_slot;
  logic idle;

  always #0.5 clk = !clk;

  anchor_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .est_rb(est_rb),
    .est_slot(est_slot),
    .hold(hold),
    .flush(flush),
    .anc_valid(anc_valid),
    .anc_ready(anc_ready),
    .anc_start(anc_start),
    .anc_slot(anc_slot),
    .anc_addr(anc_addr),
    .anc_data(anc_data),
    .arriving_mask(arriving_mask),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .idle(idle)
  );

  logic [319:0] stimulus [MAX_RECORDS];
  logic [159:0] expected [MAX_EXPECTED];
  int records;
  int expected_count;
  string folder;

  int errors = 0;
  int cycle = 0;
  int progress = 0;
  int ready_level = 100;
  int hold_left = 0;

  // beat annotations from the model, valid with est_valid
  logic est_completes = 1'b0;
  logic est_whole = 1'b0;

  // SCOREBOARD STATE
  int pointer = 0;
  logic resync = 1'b0;
  logic [15:0] model_mask = '0;
  logic tracking = 1'b0;
  logic [3:0] tracked_slot = '0;
  logic done_due = 1'b0;
  logic [3:0] done_due_slot = '0;
  logic hold_seen = 1'b0;
  logic reset_seen = 1'b1;
  int inflight = 0;             // whole anchors accepted and not yet sent
  logic half = 1'b0;            // a beat 0 waits for its beat 1
  logic [7:0] stalled_valid = '0;
  logic [140:0] stalled_bus = '0;
  int anchors_accepted = 0;
  int first_accept = -1;
  int last_accept = 0;
  int window_anchors = 0;
  int last_transfer = 0;
  int ready_low_cycles = 0;
  int full_cycles = 0;
  int shared_seen = 0;
  int dones_seen = 0;
  int starts_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ENGINES
  always @(negedge clk) begin
    for (int e = 0; e < 8; e++) begin
      anc_ready[e] <= ($urandom_range(99) < ready_level);
    end
    if (hold_left > 0) begin
      hold <= 1'b1;
      hold_left <= hold_left - 1;
    end else begin
      hold <= 1'b0;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    logic [159:0] want;
    logic [15:0] start_mask;
    logic [15:0] cut_mask;
    logic [15:0] complete_mask;
    logic accepted;
    cycle <= cycle + 1;
    if (!rst_n) begin
      inflight = 0;
      half = 1'b0;
      model_mask = '0;
      tracking = 1'b0;
      done_due = 1'b0;
      stalled_valid = '0;
      if (resync) begin
        while (pointer < expected_count && !expected[pointer][145]) begin
          pointer++;
        end
        pointer++;
        resync = 1'b0;
      end
    end else begin
      if (arriving_mask !== model_mask) begin
        fail($sformatf("arriving_mask %h, expected %h", arriving_mask, model_mask));
      end
      if (done_valid !== done_due || (done_due && done_slot !== done_due_slot)) begin
        fail($sformatf("done_valid %b slot %0d, expected %b slot %0d", done_valid, done_slot, done_due, done_due_slot));
      end
      if (hold_seen && est_ready) begin
        fail("est_ready high after hold");
      end
      if (!hold_seen && !reset_seen && est_ready !== (inflight < 2)) begin
        fail($sformatf("est_ready %b with %0d anchors in the unit", est_ready, inflight));
      end
      if (!est_ready && !hold_seen) begin
        ready_low_cycles++;
      end
      if (inflight >= 2) begin
        full_cycles++;
      end
      if (idle !== (inflight == 0 && !half)) begin
        fail($sformatf("idle %b with %0d anchors in the unit and beat 0 waiting %b", idle, inflight, half));
      end
      if ((anc_valid & (anc_valid - 8'd1)) != 8'd0) begin
        fail($sformatf("anc_valid %b is not one-hot", anc_valid));
      end
      if (stalled_valid != 8'd0 && (anc_valid != stalled_valid
          || {anc_start, anc_slot, anc_addr, anc_data} != stalled_bus)) begin
        fail("anchor word changed before it was accepted");
      end
      stalled_valid = anc_valid & ~anc_ready;
      stalled_bus = {anc_start, anc_slot, anc_addr, anc_data};

      // anchor words
      start_mask = '0;
      cut_mask = '0;
      complete_mask = '0;
      done_due = 1'b0;
      accepted = |(anc_valid & anc_ready);
      if (accepted) begin
        progress <= cycle;
        last_transfer = cycle;
        if (pointer >= expected_count || expected[pointer][145]) begin
          fail($sformatf("unexpected word to engine mask %b address %0d", anc_valid, anc_addr));
        end else begin
          want = expected[pointer];
          if (anc_valid != (8'd1 << want[143:141]) || anc_start !== want[140] || anc_slot !== want[139:136]
              || anc_addr !== want[135:128] || anc_data !== want[127:0]) begin
            fail($sformatf("word %0d: engine mask %b start %b slot %0d address %0d data %h, expected engine %0d start %b slot %0d address %0d data %h",
                           pointer, anc_valid, anc_start, anc_slot, anc_addr, anc_data,
                           want[143:141], want[140], want[139:136], want[135:128], want[127:0]));
          end
          if (anc_addr >= 8'd238 && want[143:141] != 3'd7) begin
            shared_seen++;
          end
          if (anc_start) begin
            starts_seen++;
          end
          if (want[146]) begin
            inflight--;
          end
          if (want[144]) begin
            done_due = 1'b1;
            done_due_slot = want[139:136];
            dones_seen++;
            if (!(tracking && tracked_slot == want[139:136])) begin
              complete_mask[want[139:136]] = 1'b1;
            end
          end
          pointer++;
        end
      end

      // whole-slot tracking
      if (est_valid && est_ready) begin
        half = !est_last;
      end
      if (est_valid && est_ready && est_last && est_completes) begin
        anchors_accepted++;
        window_anchors++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        if (est_whole && est_rb == 9'd0) begin
          start_mask[est_slot] = 1'b1;
        end
        if (tracking && !(est_whole && est_rb != 9'd0)) begin
          cut_mask[tracked_slot] = 1'b1;
        end
        if (est_whole) begin
          inflight++;
          tracking = (est_rb != 9'd272);
          tracked_slot = est_slot;
        end else begin
          tracking = 1'b0;
        end
      end
      if (flush) begin
        model_mask = '0;
        tracking = 1'b0;
      end else begin
        model_mask = (model_mask & ~cut_mask & ~complete_mask) | start_mask;
      end
    end
    hold_seen = hold;
    reset_seen = !rst_n;
  end

  // STIMULUS
  task automatic wait_idle();
    int start;
    start = cycle;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
      if (cycle - start > WATCHDOG) begin
        fail("timeout waiting for idle");
        break;
      end
    end
  endtask

  task automatic send_beat(input logic [319:0] r);
    repeat (r[287:272]) @(negedge clk);
    est_valid = 1'b1;
    est_data = r[255:0];
    est_rb = r[264:256];
    est_slot = r[268:265];
    est_last = r[269];
    est_completes = r[270];
    est_whole = r[271];
    while (!est_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    est_valid = 1'b0;
    est_completes = 1'b0;
    est_data = {8{$urandom}};
  endtask

  initial begin
    int file;
    int found;
    logic [319:0] r;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/anchor/vectors";
    end
    file = $fopen({folder, "/anchor_counts.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors in %s", folder);
      $finish;
    end
    found = $fscanf(file, "%d %d", records, expected_count);
    $fclose(file);
    $readmemh({folder, "/anchor_stimulus.hex"}, stimulus, 0, records - 1);
    $readmemh({folder, "/anchor_expected.hex"}, expected, 0, expected_count - 1);

    repeat (4) @(negedge clk);
    if (est_ready !== 1'b0 || anc_valid !== 8'd0) begin
      fail("ports active in reset");
    end
    rst_n = 1'b1;

    for (int n = 0; n < records; n++) begin
      r = stimulus[n];
      case (r[291:288])
        BEAT: begin
          send_beat(r);
        end
        FLUSH: begin
          wait_idle();
          flush = 1'b1;
          @(negedge clk);
          flush = 1'b0;
        end
        RESET_IDLE, RESET_NOW: begin
          if (r[291:288] == RESET_IDLE) begin
            wait_idle();
          end else begin
            resync = 1'b1;
          end
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          if (est_ready !== 1'b0 || anc_valid !== 8'd0 || done_valid !== 1'b0 || arriving_mask !== 16'd0) begin
            fail("outputs active in reset");
          end
          rst_n = 1'b1;
        end
        HOLD: begin
          hold_left = r[287:272];
          @(negedge clk);
        end
        READY: begin
          ready_level = r[287:272];
        end
        WAIT_IDLE: begin
          wait_idle();
        end
        MARK: begin
          window_anchors = 0;
          first_accept = -1;
        end
        REPORT: begin
          if (r[272]) begin
            wait_idle();
            $display("latency %0d cycles from the last beat to the last word accepted", last_transfer - last_accept);
          end else begin
            $display("throughput %0d anchors in %0d cycles, %0.1f cycles per anchor", window_anchors,
                     last_accept - first_accept, real'(last_accept - first_accept) / real'(window_anchors - 1));
          end
        end
        default: begin
        end
      endcase
    end

    wait_idle();
    repeat (4) @(negedge clk);
    if (pointer != expected_count) begin
      fail($sformatf("%0d of %0d anchor words seen", pointer, expected_count));
    end
    if (arriving_mask != 16'd0 && arriving_mask != model_mask) begin
      fail("arriving_mask left set");
    end
    $display("%0d anchors accepted, %0d words checked, %0d shared words, %0d starts, %0d slots complete",
             anchors_accepted, pointer, shared_seen, starts_seen, dones_seen);
    $display("est_ready low in %0d of %0d cycles, two anchors in the unit in %0d", ready_low_cycles, cycle, full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - progress > WATCHDOG && !idle) begin
      $display("ERROR cycle %0d: no anchor word for %0d cycles", cycle, WATCHDOG);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
