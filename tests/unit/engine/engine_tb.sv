// Unit testbench of qrd_engine against the reference model's results.
module engine_tb;

  parameter int LANES = 4;
  parameter string SCRIPT = "build/engine/engine_script.txt";

  localparam int DRAIN_LIMIT = 200000;
  localparam int SETTLE_RESULTS = 10;  // results left out of the rate figure

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic         rst_n;
  logic         anc_valid;
  logic         anc_ready;
  logic         anc_start;
  logic [3:0]   anc_slot;
  logic [7:0]   anc_addr;
  logic [127:0] anc_data;
  logic         vec_valid;
  logic         vec_ready;
  logic [127:0] vec_data;
  logic [5:0]   vec_index;
  logic [16:0]  vec_weight;
  logic [11:0]  vec_tone;
  logic [3:0]   vec_symbol;
  logic [3:0]   vec_slot;
  logic         vec_newest_valid;
  logic [3:0]   vec_newest_slot;
  logic         res_valid;
  logic         res_ready;
  logic [415:0] res_data;
  logic         bist_en;
  logic         bist_valid;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_clear;
  logic [1:0]   bist_fail;
  logic [7:0]   scan_out;

  qrd_engine #(
    .LANES(LANES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .anc_valid(anc_valid),
    .anc_ready(anc_ready),
    .anc_start(anc_start),
    .anc_slot(anc_slot),
    .anc_addr(anc_addr),
    .anc_data(anc_data),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_index(vec_index),
    .vec_weight(vec_weight),
    .vec_tone(vec_tone),
    .vec_symbol(vec_symbol),
    .vec_slot(vec_slot),
    .vec_newest_valid(vec_newest_valid),
    .vec_newest_slot(vec_newest_slot),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // WORK QUEUES
  typedef struct {
    logic         start;
    logic [3:0]   slot;
    logic [7:0]   address;
    logic [127:0] data;
  } anchor_item_t;

  typedef struct {
    logic [3:0]   slot;
    logic [5:0]   index;
    logic [16:0]  weight;
    logic [11:0]  tone;
    logic [3:0]   symbol;
    logic [127:0] data;
  } vector_item_t;

  anchor_item_t anchor_queue [$];
  vector_item_t vector_queue [$];
  logic [415:0] expected_queue [$];

  int  vectors_taken = 0;
  int  start_waits = 0;
  int  gaps = 0;
  int  ready_percent = 100;
  int  passed = 0;
  int  failed = 0;
  int  cycle = 0;
  bit  measuring = 1'b0;
  int  result_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ANCHOR DRIVER
  // A valid word stays presented until it is taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      anc_valid <= 1'b0;
    end else begin
      if (anc_valid && anc_ready) begin
        void'(anchor_queue.pop_front());
      end
      if (anc_valid && !anc_ready) begin
        anc_valid <= 1'b1;
      end else if (anchor_queue.size() > 0 && !(gaps != 0 && $urandom_range(3) == 0)) begin
        anc_valid <= 1'b1;
        anc_start <= anchor_queue[0].start;
        anc_slot <= anchor_queue[0].slot;
        anc_addr <= anchor_queue[0].address;
        anc_data <= anchor_queue[0].data;
      end else begin
        anc_valid <= 1'b0;
      end
    end
  end

  // VECTOR DRIVER
  // The newest slot follows every accepted vector, as the rx port does.
  always @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      vec_newest_valid <= 1'b0;
      vec_newest_slot <= 4'd0;
    end else begin
      if (vec_valid && vec_ready) begin
        void'(vector_queue.pop_front());
        vectors_taken++;
        vec_newest_valid <= 1'b1;
        vec_newest_slot <= vec_slot;
      end
      if (vec_valid && !vec_ready) begin
        vec_valid <= 1'b1;
      end else if (vector_queue.size() > 0 && !(gaps != 0 && $urandom_range(3) == 0)) begin
        vec_valid <= 1'b1;
        vec_slot <= vector_queue[0].slot;
        vec_index <= vector_queue[0].index;
        vec_weight <= vector_queue[0].weight;
        vec_tone <= vector_queue[0].tone;
        vec_symbol <= vector_queue[0].symbol;
        vec_data <= vector_queue[0].data;
      end else begin
        vec_valid <= 1'b0;
      end
    end
  end

  // RESULT CHECK
  function automatic string fields(logic [415:0] result);
    return $sformatf("R %h z %h order %h tone %h symbol %h exponent %h",
                     result[255:0], result[383:256], result[391:384], result[403:392],
                     result[407:404], result[415:408]);
  endfunction

  always @(posedge clk) begin
    res_ready <= $urandom_range(99) < ready_percent;
    if (rst_n && res_valid && res_ready) begin
      if (expected_queue.size() == 0) begin
        failed++;
        $error("engine_tb: result without a vector: %s", fields(res_data));
      end else begin
        if (res_data === expected_queue[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $error("engine_tb: result %0d differs\n  got      %s\n  expected %s",
                   passed + failed, fields(res_data), fields(expected_queue[0]));
          end
        end
        void'(expected_queue.pop_front());
      end
      if (measuring) begin
        result_cycles.push_back(cycle);
      end
    end
  end

  // CHECKS OF THE PROTOCOL
  logic         held_valid;
  logic [415:0] held_data;

  always @(posedge clk) begin
    held_valid <= res_valid && !res_ready && rst_n;
    held_data <= res_data;
    if (held_valid && rst_n && (!res_valid || res_data !== held_data)) begin
      failed++;
      $error("engine_tb: res_valid fell or res_data changed before the transfer");
    end
  end

  // WAITING START WORDS
  always @(posedge clk) begin
    if (rst_n && u_dut.u_store.anchor_valid && u_dut.u_store.anchor.start && !u_dut.u_store.start_found) begin
      start_waits++;
    end
  end

  // KNOWN CONTROL OUTPUTS
  always @(posedge clk) begin
    if (rst_n && $isunknown({anc_ready, vec_ready, res_valid, bist_fail, scan_out})) begin
      failed++;
      $error("engine_tb: a control output is unknown");
    end
  end

  // SCRIPT STEPS
  task automatic drain();
    int waited;
    waited = 0;
    while ((anchor_queue.size() > 0 || vector_queue.size() > 0 || anc_valid || vec_valid
            || expected_queue.size() > 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      failed++;
      $error("engine_tb: drain timed out with %0d words, %0d vectors and %0d results left",
             anchor_queue.size(), vector_queue.size(), expected_queue.size());
      $finish;
    end
  endtask

  task automatic accepted();
    while (anchor_queue.size() > 0 || vector_queue.size() > 0 || anc_valid || vec_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic report_rate();
    real per_vector;
    int  count;
    measuring = 1'b0;
    count = result_cycles.size();
    if (count <= SETTLE_RESULTS + 1) begin
      failed++;
      $error("engine_tb: too few results to measure the rate");
      return;
    end
    per_vector = real'(result_cycles[count - 1] - result_cycles[SETTLE_RESULTS])
                 / real'(count - 1 - SETTLE_RESULTS);
    $display("engine_tb: LANES %0d, %0.2f cycles per vector", LANES, per_vector);
    if (per_vector > 78.0 || (LANES == 4 && per_vector > 64.0)) begin
      failed++;
      $error("engine_tb: %0.2f cycles per vector is above the limit", per_vector);
    end else begin
      passed++;
    end
  endtask

  task automatic reset_engine();
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    anchor_queue.delete();
    vector_queue.delete();
    expected_queue.delete();
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (res_valid || u_dut.u_store.bank_readable != 2'b00) begin
      failed++;
      $error("engine_tb: state left after the reset");
    end else begin
      passed++;
    end
  endtask

  // MEMORY BIST
  // March C- with a solid and a checkerboard background.
  task automatic march_operation(logic write, logic value, int address, logic checkerboard);
    @(posedge clk);
    bist_valid <= 1'b1;
    bist_write <= write;
    bist_addr <= 8'(address);
    bist_pattern <= {checkerboard, value};
  endtask

  int datapath_edges = 0;

  always @(posedge u_dut.datapath_clk) begin
    datapath_edges++;
  end

  task automatic march_run(logic [1:0] expected_fail, string name);
    int edges_before;
    edges_before = datapath_edges;
    @(posedge clk);
    bist_en <= 1'b1;
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    for (int checkerboard = 0; checkerboard < 2; checkerboard++) begin
      for (int address = 0; address < 256; address++) begin
        march_operation(1'b1, 1'b0, address, 1'(checkerboard));
      end
      for (int address = 0; address < 256; address++) begin
        march_operation(1'b0, 1'b0, address, 1'(checkerboard));
        march_operation(1'b1, 1'b1, address, 1'(checkerboard));
      end
      for (int address = 0; address < 256; address++) begin
        march_operation(1'b0, 1'b1, address, 1'(checkerboard));
        march_operation(1'b1, 1'b0, address, 1'(checkerboard));
      end
      for (int address = 255; address >= 0; address--) begin
        march_operation(1'b0, 1'b0, address, 1'(checkerboard));
        march_operation(1'b1, 1'b1, address, 1'(checkerboard));
      end
      for (int address = 255; address >= 0; address--) begin
        march_operation(1'b0, 1'b1, address, 1'(checkerboard));
        march_operation(1'b1, 1'b0, address, 1'(checkerboard));
      end
      for (int address = 0; address < 256; address++) begin
        march_operation(1'b0, 1'b0, address, 1'(checkerboard));
      end
    end
    @(posedge clk);
    bist_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (datapath_edges != edges_before) begin
      failed++;
      $error("engine_tb: the datapath clock ran %0d cycles while the engine was idle",
             datapath_edges - edges_before);
    end
    if (bist_fail !== expected_fail || u_dut.u_store.bank_readable != 2'b00) begin
      failed++;
      $error("engine_tb: BIST %s gave fail flags %b, expected %b", name, bist_fail, expected_fail);
    end else begin
      passed++;
    end
    bist_en <= 1'b0;
    @(posedge clk);
  endtask

  task automatic bist_runs();
    march_run(2'b00, "clean");
    sram_fault_pkg::stuck_macro = 1;
    sram_fault_pkg::stuck_bit = 77;
    sram_fault_pkg::stuck_value = 1'b1;
    march_run(2'b10, "with bank 1 stuck at 1");
    @(posedge clk);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(posedge clk);
    if (bist_fail !== 2'b00) begin
      failed++;
      $error("engine_tb: bist_clear left fail flags %b", bist_fail);
    end else begin
      passed++;
    end
    sram_fault_pkg::stuck_macro = 0;
    sram_fault_pkg::stuck_bit = 0;
    sram_fault_pkg::stuck_value = 1'b0;
    march_run(2'b01, "with bank 0 stuck at 0");
    sram_fault_pkg::stuck_macro = -1;
  endtask

  // SCRIPT
  initial begin
    int           file;
    int           code;
    string        command;
    anchor_item_t anchor;
    vector_item_t vector;
    logic [415:0] expected;
    logic [3:0]   slot;
    int           wait_cycles;
    int           taken_before;
    bit           done;

    rst_n = 1'b0;
    res_ready = 1'b0;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr = 8'd0;
    bist_pattern = 2'd0;
    bist_clear = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    file = $fopen(SCRIPT, "r");
    if (file == 0) begin
      $fatal(1, "engine_tb: cannot open %s", SCRIPT);
    end
    done = 1'b0;
    while (!done && $fscanf(file, "%s", command) == 1) begin
      case (command)
        "A": begin
          code = $fscanf(file, "%h %h %h %h", anchor.start, anchor.slot, anchor.address, anchor.data);
          anchor_queue.push_back(anchor);
        end
        "V": begin
          code = $fscanf(file, "%h %h %h %h %h %h %h", vector.slot, vector.index, vector.weight,
                         vector.tone, vector.symbol, vector.data, expected);
          vector_queue.push_back(vector);
          expected_queue.push_back(expected);
        end
        "N": begin
          code = $fscanf(file, "%h", slot);
          accepted();
          vec_newest_valid <= 1'b1;
          vec_newest_slot <= slot;
        end
        "D": begin
          drain();
          if (measuring) begin
            report_rate();
          end
        end
        "P": begin
          code = $fscanf(file, "%d %d", gaps, ready_percent);
        end
        "T": begin
          measuring = 1'b1;
          result_cycles.delete();
        end
        "B": begin
          bist_runs();
        end
        "Q": begin
          code = $fscanf(file, "%d", wait_cycles);
          taken_before = vectors_taken;
          repeat (100) @(posedge clk);
          if (vectors_taken - taken_before != wait_cycles || vec_ready) begin
            failed++;
            $error("engine_tb: %0d vectors taken ahead of their anchors, expected %0d",
                   vectors_taken - taken_before, wait_cycles);
          end else begin
            passed++;
          end
        end
        "X": begin
          code = $fscanf(file, "%d", wait_cycles);
          repeat (wait_cycles) @(posedge clk);
          reset_engine();
        end
        "E": begin
          done = 1'b1;
        end
        default: begin
          $fatal(1, "engine_tb: unknown command %s", command);
        end
      endcase
    end
    $fclose(file);
    repeat (10) @(posedge clk);
    $display("engine_tb: %0d cycles, %0d of them with the datapath clock on, %0d with a start word waiting for a free bank",
             cycle, datapath_edges, start_waits);
    $display("engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "engine_tb: failed");
    end
    $finish;
  end

endmodule
