`timescale 1ns / 1ps

package qrd_tb_pkg;

  // CASE FILE LAYOUT
  localparam int ANCHOR_BITS = 528;   // {slot, kind, rb} above beat 1 above beat 0
  localparam int VECTOR_BITS = 568;   // {fate, slot, symbol, tone} above y above the result
  localparam int MAX_ANCHORS = 1024;
  localparam int MAX_VECTORS = 4096;
  localparam int SEGMENTS = 8;
  localparam int LAYOUT_DROPS = 16;
  localparam int LAYOUT_ENGINE_RESULTS = 17;
  localparam int LAYOUT_WORDS = 32;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_BEAT0_ONLY = 1;
  localparam int KIND_BEAT1_ONLY = 2;

  // BLOCK CONSTANTS
  localparam int ENGINES = 8;
  localparam int TONES = 3276;
  localparam int ANCHORS = 273;

  // REGISTERS
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;
  localparam logic [7:0] REG_DROPPED = 8'h03;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_ERROR = 3;

  // Engine that owns a tone; tones above the band go to -1
  function automatic int owner(int tone);
    if (tone < 6) return 0;
    if (tone >= TONES) return -1;
    if (tone >= TONES - 6) return ENGINES - 1;
    return (tone - 6) / 408;
  endfunction

  // ANCHOR FIELDS
  function automatic int anchor_slot(logic [ANCHOR_BITS-1:0] line);
    return int'(line[527:524]);
  endfunction

  function automatic int anchor_kind(logic [ANCHOR_BITS-1:0] line);
    return int'(line[523:521]);
  endfunction

  function automatic int anchor_rb(logic [ANCHOR_BITS-1:0] line);
    return int'(line[520:512]);
  endfunction

  // VECTOR FIELDS
  function automatic bit vector_drop(logic [VECTOR_BITS-1:0] line);
    return line[564];
  endfunction

  function automatic int vector_slot(logic [VECTOR_BITS-1:0] line);
    return int'(line[563:560]);
  endfunction

  function automatic int vector_symbol(logic [VECTOR_BITS-1:0] line);
    return int'(line[559:556]);
  endfunction

  function automatic int vector_tone(logic [VECTOR_BITS-1:0] line);
    return int'(line[555:544]);
  endfunction

  function automatic logic [127:0] vector_data(logic [VECTOR_BITS-1:0] line);
    return line[543:416];
  endfunction

  function automatic logic [415:0] vector_result(logic [VECTOR_BITS-1:0] line);
    return line[415:0];
  endfunction

  // Field by field difference of two result words
  function automatic string result_difference(logic [415:0] seen, logic [415:0] wanted);
    string text;
    string names [16];
    names = '{"R00", "R11", "R22", "R33", "R01.re", "R01.im", "R02.re", "R02.im",
              "R03.re", "R03.im", "R12.re", "R12.im", "R13.re", "R13.im", "R23.re", "R23.im"};
    text = "";
    for (int i = 0; i < 16; i++) begin
      if (seen[16*i +: 16] !== wanted[16*i +: 16]) begin
        text = {text, $sformatf(" %s %0d/%0d", names[i], $signed(seen[16*i +: 16]), $signed(wanted[16*i +: 16]))};
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (seen[256 + 16*i +: 16] !== wanted[256 + 16*i +: 16]) begin
        text = {text, $sformatf(" z%0d.%s %0d/%0d", i / 2, (i % 2) ? "im" : "re",
                                $signed(seen[256 + 16*i +: 16]), $signed(wanted[256 + 16*i +: 16]))};
      end
    end
    if (seen[391:384] !== wanted[391:384]) text = {text, $sformatf(" order %h/%h", seen[391:384], wanted[391:384])};
    if (seen[403:392] !== wanted[403:392]) text = {text, $sformatf(" tone %0d/%0d", seen[403:392], wanted[403:392])};
    if (seen[407:404] !== wanted[407:404]) text = {text, $sformatf(" symbol %0d/%0d", seen[407:404], wanted[407:404])};
    if (seen[415:408] !== wanted[415:408]) text = {text, $sformatf(" exponent %0d/%0d", seen[415:408], wanted[415:408])};
    return text;
  endfunction

endpackage

module qrd_tb;

  import qrd_tb_pkg::*;

  // PORTS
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
  logic         det_ready = 1'b0;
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
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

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
  // reg_clk starts 1.37 ns late, so its edges never meet those of clk.
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Every driver and monitor works on the falling edges, so that each
  // simulator sees the values that the rising edge between them sampled.
  longint cycle = 0;
  bit     reset_at_edge = 1'b1;  // rst_n was low at the last rising clk edge
  int     reset_edges = 0;       // rising clk edges of the present core reset
  bit     reg_reset_at_edge = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    reset_at_edge = !rst_n;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_reset_at_edge = !reg_rst_n;
  end

  // RUN STATE
  string test = "";
  int    errors = 0;
  bit    finished = 1'b0;

  logic [ANCHOR_BITS-1:0] anchors [0:MAX_ANCHORS-1];
  logic [VECTOR_BITS-1:0] vectors [0:MAX_VECTORS-1];
  logic [31:0]            layout [0:LAYOUT_WORDS-1];
  int                     anchor_base [0:SEGMENTS];
  int                     vector_base [0:SEGMENTS];

  // SCOREBOARD STATE
  int     expected [ENGINES][$];       // vector indices in the order of acceptance
  int     drops_expected = 0;
  int     vectors_accepted = 0;
  int     results_seen = 0;
  bit     cut [16];                    // slot cut short by a reset or BIST run
  longint vector_accept_cycle [0:MAX_VECTORS-1];
  longint vector_result_cycle [0:MAX_VECTORS-1];
  int     engine_vectors [ENGINES];
  int     engine_results [ENGINES];
  longint engine_first_result [ENGINES];
  longint engine_last_result [ENGINES];
  longint first_accept_cycle = -1;
  longint last_result_cycle = -1;

  // est and rx progress, read by the run sequences
  int     anchors_sent = 0;            // whole anchors taken by est
  int     beats_sent = 0;
  int     slot_anchors_sent [16];

  // det_ready patterns
  int     det_ready_percent = 100;
  int     det_ready_hold = 0;

  // Reset checks on outputs start after the power-on reset.
  bit     check_reset_outputs = 1'b0;

  // REPORTING
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("RUN %s: %0d vectors accepted, %0d results, %0d drops expected, %0d errors, cycle %0d",
             test, vectors_accepted, results_seen, drops_expected, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk) begin
    if (errors >= 20 && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // CASE FILES
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < LAYOUT_WORDS; i++) layout[i] = '0;
    $readmemh({folder, "layout.hex"}, layout);
    anchor_base[0] = 0;
    vector_base[0] = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      anchor_base[s + 1] = anchor_base[s] + int'(layout[s]);
      vector_base[s + 1] = vector_base[s] + int'(layout[SEGMENTS + s]);
    end
    if (anchor_base[SEGMENTS] > 0) $readmemh({folder, "anchors.hex"}, anchors);
    if (vector_base[SEGMENTS] > 0) $readmemh({folder, "vectors.hex"}, vectors);
  endtask

  function automatic int anchor_count(int segment);
    return anchor_base[segment + 1] - anchor_base[segment];
  endfunction

  function automatic int vector_count(int segment);
    return vector_base[segment + 1] - vector_base[segment];
  endfunction

  // RESET BOOKKEEPING
  // Results still inside the block are lost, and every slot that has begun
  // can no longer complete.
  function automatic void note_core_reset();
    for (int e = 0; e < ENGINES; e++) expected[e].delete();
    for (int s = 0; s < 16; s++) if (slot_anchors_sent[s] > 0) cut[s] = 1'b1;
    drops_expected = 0;
  endfunction

  function automatic void note_bist_start();
    for (int s = 0; s < 16; s++) if (slot_anchors_sent[s] > 0) cut[s] = 1'b1;
  endfunction

  function automatic int pending_results();
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) total += expected[e].size();
    return total;
  endfunction

  // EST DRIVER
  // Called between clk edges with the beat on the port; returns at the
  // falling edge after the beat was taken. A beat seen at an edge during
  // reset was not taken.
  task automatic est_beat(logic [255:0] data, bit last, int rb, int slot);
    bit ready_before;
    est_valid = 1'b1;
    est_data = data;
    est_last = last;
    est_rb = rb[8:0];
    est_slot = slot[3:0];
    ready_before = (est_ready === 1'b1);
    forever begin
      @(negedge clk);
      if (ready_before && !reset_at_edge) break;
      ready_before = (est_ready === 1'b1);
    end
    beats_sent++;
  endtask

  task automatic send_anchor(int index);
    logic [ANCHOR_BITS-1:0] line;
    int slot;
    int rb;
    line = anchors[index];
    slot = anchor_slot(line);
    rb = anchor_rb(line);
    case (anchor_kind(line))
      KIND_BEAT0_ONLY: est_beat(line[255:0], 1'b0, rb, slot);
      KIND_BEAT1_ONLY: est_beat(line[511:256], 1'b1, rb, slot);
      default: begin
        if (rb == 0) cut[slot] = 1'b0;
        est_beat(line[255:0], 1'b0, rb, slot);
        est_beat(line[511:256], 1'b1, rb ^ 9'h155, slot ^ 4'ha);
        anchors_sent++;
        slot_anchors_sent[slot]++;
      end
    endcase
  endtask

  // Sends anchor entries first to first + count - 1 back to back.
  task automatic send_anchors(int first, int count, bit at_once = 1'b0);
    if (!at_once) @(negedge clk);
    for (int i = first; i < first + count; i++) send_anchor(i);
    est_valid = 1'b0;
  endtask

  task automatic send_anchor_segment(int segment, bit at_once = 1'b0);
    send_anchors(anchor_base[segment], anchor_count(segment), at_once);
  endtask

  // RX DRIVER
  function automatic void accept_vector(int index);
    logic [VECTOR_BITS-1:0] line;
    int tone;
    int engine;
    line = vectors[index];
    tone = vector_tone(line);
    engine = owner(tone);
    vectors_accepted++;
    vector_accept_cycle[index] = cycle;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    if (vector_drop(line) || engine < 0 || cut[vector_slot(line)]) begin
      drops_expected++;
    end else begin
      expected[engine].push_back(index);
      engine_vectors[engine]++;
    end
  endfunction

  // Sends vectors first to first + count - 1, leaving gap idle cycles
  // after each transfer.
  task automatic send_vectors(int first, int count, int gap = 0, bit at_once = 1'b0);
    logic [VECTOR_BITS-1:0] line;
    bit ready_before;
    if (!at_once) @(negedge clk);
    for (int i = first; i < first + count; i++) begin
      line = vectors[i];
      rx_valid = 1'b1;
      rx_data = vector_data(line);
      rx_tone = line[555:544];
      rx_symbol = line[559:556];
      rx_slot = line[563:560];
      ready_before = (rx_ready === 1'b1);
      forever begin
        @(negedge clk);
        if (ready_before && !reset_at_edge) break;
        ready_before = (rx_ready === 1'b1);
      end
      accept_vector(i);
      if (gap > 0) begin
        rx_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end
    end
    rx_valid = 1'b0;
  endtask

  task automatic send_vector_segment(int segment, int gap = 0, bit at_once = 1'b0);
    send_vectors(vector_base[segment], vector_count(segment), gap, at_once);
  endtask

  // DET MONITOR AND SCOREBOARD
  bit           det_valid_before = 1'b0;
  logic [415:0] det_data_before = '0;

  function automatic void check_result(logic [415:0] data);
    int tone;
    int engine;
    int index;
    logic [415:0] wanted;
    tone = int'(data[403:392]);
    engine = owner(tone);
    results_seen++;
    if (engine < 0) begin
      fail($sformatf("result for tone %0d above the band", tone));
      return;
    end
    if (expected[engine].size() == 0) begin
      fail($sformatf("result of engine %0d for tone %0d symbol %0d with no vector outstanding",
                     engine, tone, data[407:404]));
      return;
    end
    index = expected[engine].pop_front();
    wanted = vector_result(vectors[index]);
    if (data !== wanted) begin
      fail($sformatf("engine %0d vector %0d (tone %0d symbol %0d slot %0d) result differs, seen/expected:%s",
                     engine, index, vector_tone(vectors[index]), vector_symbol(vectors[index]),
                     vector_slot(vectors[index]), result_difference(data, wanted)));
    end
    vector_result_cycle[index] = cycle;
    if (engine_results[engine] == 0) engine_first_result[engine] = cycle;
    engine_last_result[engine] = cycle;
    engine_results[engine]++;
    last_result_cycle = cycle;
  endfunction

  always @(negedge clk) begin
    if (!reset_at_edge && det_valid_before) begin
      if (det_ready) begin
        check_result(det_data_before);
      end else if (det_valid !== 1'b1 || det_data !== det_data_before) begin
        fail("det_valid fell or det_data changed before the transfer");
      end
    end
    det_valid_before = (det_valid === 1'b1);
    det_data_before = det_data;
    if (det_ready_hold > 0) begin
      det_ready = 1'b0;
      det_ready_hold--;
    end else begin
      det_ready = ($urandom_range(99) < det_ready_percent);
    end
  end

  // RESET STATE OF THE OUTPUTS
  // The reset synchronizer lets the core reach reset at the third edge.
  always @(negedge clk) begin
    if (check_reset_outputs && reset_at_edge && reset_edges >= 3) begin
      if (est_ready !== 1'b0 || rx_ready !== 1'b0 || det_valid !== 1'b0) begin
        fail($sformatf("after clk edge %0d of the core reset est_ready %b rx_ready %b det_valid %b",
                       reset_edges, est_ready, rx_ready, det_valid));
      end
    end
  end

  // reg_ack must be low once either reset has reached the reg_clk side,
  // which takes up to four reg_clk edges.
  int reg_reset_edges = 0;
  int core_reset_edges = 0;

  always @(negedge reg_clk) begin
    reg_reset_edges = reg_reset_at_edge ? reg_reset_edges + 1 : 0;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (check_reset_outputs && (reg_reset_edges >= 4 || core_reset_edges >= 4) && reg_ack !== 1'b0) begin
      fail("reg_ack high while a reset is in force");
    end
  end

  // REGISTER PORT
  bit          reg_abandon = 1'b0;         // the host is being reset
  logic [31:0] reg_rdata_held = '0;
  bit          reg_ack_before = 1'b0;

  always @(negedge reg_clk) begin
    if (check_reset_outputs && reg_ack_before && reg_ack === 1'b1 && reg_rdata !== reg_rdata_held) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_before = (reg_ack === 1'b1);
    reg_rdata_held = reg_rdata;
  end

  // Four-phase access; ok is low when the block gave no acknowledge.
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit ok,
                            input bit at_once = 1'b0);
    int waited;
    ok = 1'b0;
    read_data = '0;
    if (!at_once) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400 && !reg_abandon) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_abandon) begin
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of register %h", write ? "write" : "read", address));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400 && !reg_abandon) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_abandon) begin
      return;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after register %h", address));
    ok = 1'b1;

    // The block must ignore the other inputs while reg_req is low.
    reg_write = !write;
    reg_addr = address ^ 8'ha5;
    reg_wdata = ~data;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    bit ok;
    reg_access(1'b0, address, '0, data, ok, at_once);
  endtask

  task automatic reg_write_register(logic [7:0] address, logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, address, data, unused, ok, at_once);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Polls STATUS until the idle bit is set.
  task automatic wait_idle(string what);
    logic [31:0] status;
    for (int polls = 0; polls < 2000; polls++) begin
      read_status(status);
      if (status[STATUS_IDLE] === 1'b1) return;
    end
    fail($sformatf("%s: STATUS never shows idle", what));
  endtask

  task automatic check_dropped(string what);
    expect_register(REG_DROPPED, drops_expected, 32'hffff_ffff, {what, ": DROPPED"});
  endtask

  // Waits until every expected result has arrived.
  task automatic wait_results(string what, int limit = 200000);
    int waited;
    waited = 0;
    while (pending_results() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending_results() > 0) fail($sformatf("%s: %0d results missing", what, pending_results()));
    repeat (20) @(negedge clk);
  endtask

  // RESETS
  // rst_n falls and rises a quarter period after a falling edge, away from
  // every edge of either clock.
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    note_core_reset();
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // The host is reset with the register port, so it drops its request.
  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    reg_abandon = 1'b1;
    reg_req = 1'b0;
  endtask

  task automatic reg_reset_release(int cycles);
    repeat (cycles) @(negedge reg_clk);
    #0.6;
    reg_rst_n = 1'b1;
    reg_abandon = 1'b0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    check_reset_outputs = 1'b1;
  endtask

  // WATCHDOG
  task automatic watchdog(longint limit_cycles);
    fork
      begin
        repeat (limit_cycles) @(negedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit_cycles));
        finish_run();
      end
    join_none
  endtask

  // EST_READY FALLING EDGE
  bit     est_ready_before = 1'b0;
  longint est_fall_cycle = 0;

  always @(negedge clk) begin
    if (est_ready_before && est_ready !== 1'b1) est_fall_cycle = cycle;
    est_ready_before = (est_ready === 1'b1);
  end

  // Fails unless a transfer on est (beats) or rx (vectors) follows within
  // the given number of cycles.
  task automatic expect_progress(bit on_rx, int limit, string what);
    int start;
    start = on_rx ? vectors_accepted : beats_sent;
    for (int i = 0; i < limit && (on_rx ? vectors_accepted : beats_sent) == start; i++) @(negedge clk);
    if ((on_rx ? vectors_accepted : beats_sent) == start) begin
      fail($sformatf("%s: no transfer within %0d cycles", what, limit));
    end
  endtask

  task automatic check_engine_counts(string what);
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_results[e] != int'(layout[LAYOUT_ENGINE_RESULTS + e])) begin
        fail($sformatf("%s: engine %0d gave %0d results, the case has %0d",
                       what, e, engine_results[e], layout[LAYOUT_ENGINE_RESULTS + e]));
      end
    end
  endtask

  task automatic expect_status(logic [31:0] value, logic [31:0] mask, string what);
    expect_register(REG_STATUS, value, mask, what);
  endtask

  // Waits for the end of a BIST run that closed est, checking that the
  // ports stay closed meanwhile; returns the cycles est_ready was low.
  task automatic wait_bist_end(output longint closed_cycles, input string what);
    longint fall;
    fall = est_fall_cycle;
    for (int i = 0; i < 40000 && est_ready !== 1'b1; i++) begin
      @(negedge clk);
      if (est_ready !== 1'b1 && (rx_ready !== 1'b0 || det_valid !== 1'b0)) begin
        fail($sformatf("%s: rx_ready %b det_valid %b during the BIST run", what, rx_ready, det_valid));
      end
    end
    if (est_ready !== 1'b1) fail($sformatf("%s: est_ready stays low", what));
    closed_cycles = cycle - fall;
    repeat (4) @(negedge reg_clk);
  endtask

  // One BIST run with a bit of one SRAM stuck for the given number of
  // cycles after the start, or for the whole run when cycles is 0; the run
  // must flag that SRAM alone.
  task automatic bist_with_fault(int macro, int bit_index, bit value, int cycles, string what);
    longint closed;
    sram_fault_pkg::stuck_bit = bit_index;
    sram_fault_pkg::stuck_value = value;
    if (cycles == 0) sram_fault_pkg::stuck_macro = macro;
    start_bist(what);
    if (cycles > 0) begin
      sram_fault_pkg::stuck_macro = macro;
      fork
        begin
          repeat (cycles) @(negedge clk);
          sram_fault_pkg::stuck_macro = -1;
        end
      join_none
    end
    wait_bist_end(closed, what);
    sram_fault_pkg::stuck_macro = -1;
    expect_status(32'h4, 32'he, what);
    expect_register(REG_BIST_FAIL, 32'h1 << macro, 32'hffff_ffff, what);
  endtask

  // Writes the BIST start and checks that the run began.
  task automatic start_bist(string what);
    reg_write_register(REG_CONTROL, 32'h1);
    if (est_ready !== 1'b0 || rx_ready !== 1'b0) begin
      fail($sformatf("%s: est_ready %b rx_ready %b after an accepted BIST start", what, est_ready, rx_ready));
    end
    note_bist_start();
  endtask

  // RUNS
  task automatic run_workload();
    longint span;
    real rate;
    watchdog(400000);
    send_anchor_segment(0);
    wait_idle("workload anchors");
    first_accept_cycle = -1;
    send_vector_segment(0);
    wait_results("workload");
    span = last_result_cycle - first_accept_cycle + 1;
    rate = real'(vector_count(0)) / (real'(span) * period_ns / 1000.0);
    $display("FIGURE mvectors_per_s %0.2f", rate);
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d: %0d vectors, mean result interval %0.1f cycles", e, engine_vectors[e],
               real'(engine_last_result[e] - engine_first_result[e]) / real'(engine_results[e] - 1));
    end
    check_engine_counts("workload");
    check_dropped("workload");
  endtask

  task automatic run_natural();
    real accept_interval;
    real result_interval;
    longint gap;
    longint narrowest;
    watchdog(250000);
    send_anchor_segment(0);
    wait_idle("natural anchors");
    send_vector_segment(0);
    wait_results("natural");

    // vectors 0 to 113 are tones 300 to 413 of engine 0
    accept_interval = real'(vector_accept_cycle[100] - vector_accept_cycle[20]) / 80.0;
    result_interval = real'(vector_result_cycle[100] - vector_result_cycle[20]) / 80.0;
    narrowest = 1000000;
    for (int i = 21; i <= 100; i++) begin
      gap = vector_accept_cycle[i] - vector_accept_cycle[i - 1];
      if (gap < narrowest) narrowest = gap;
    end
    $display("natural order: a vector every %0.1f cycles, engine 0 result every %0.1f cycles, narrowest gap %0d",
             accept_interval, result_interval, narrowest);
    $display("FIGURE natural_cycles_per_vector %0.1f", accept_interval);
    if (accept_interval > 1.1 * result_interval || accept_interval < 0.9 * result_interval) begin
      fail("natural order does not run at the rate of the engine being fed");
    end
    if (narrowest < 2) fail("rx_ready did not fall between vectors of one engine");
    check_engine_counts("natural");
    check_dropped("natural");
  endtask

  task automatic run_backpressure();
    watchdog(300000);
    send_anchor_segment(0);
    wait_idle("backpressure anchors");
    fork
      send_vector_segment(0);
      begin
        for (int phase = 0; vectors_accepted < vector_count(0); phase++) begin
          case (phase % 5)
            0: det_ready_percent = 50;
            1: det_ready_percent = 10;
            2: begin
              det_ready_percent = 70;
              det_ready_hold = 300;
            end
            3: det_ready_percent = 95;
            default: det_ready_percent = 25;
          endcase
          repeat (1500) @(negedge clk);
        end
      end
    join
    det_ready_percent = 40;
    wait_results("backpressure");
    det_ready_percent = 100;
    check_engine_counts("backpressure");
    check_dropped("backpressure");
  endtask

  task automatic run_slots();
    watchdog(600000);
    fork
      begin
        send_anchor_segment(0);
        send_anchor_segment(1);
        send_anchor_segment(2);
      end
      begin
        wait (slot_anchors_sent[14] == ANCHORS);
        send_vector_segment(0);

        // Slot 15 has no vectors, so the bank of slot 14 is freed only by a
        // vector of slot 0. It goes as soon as anchor 0 of slot 0 is in,
        // right behind vectors of slot 14 that read local anchor 0 of
        // engine 0, the first words that slot 0 writes.
        wait (slot_anchors_sent[0] >= 1);
        send_vector_segment(1);
        fork
          send_vector_segment(2, 0, 1'b1);
          begin
            wait (vectors_accepted > vector_base[2]);
            $display("first vector of slot 0 taken with %0d of its anchors in", slot_anchors_sent[0]);
          end
        join
      end
    join
    wait_results("slots");
    check_engine_counts("slots");
    check_dropped("slots");
  endtask

  task automatic run_core_reset();
    logic [31:0] status_before;
    logic [31:0] data;
    bit ok;
    watchdog(400000);
    send_anchor_segment(0);
    wait_idle("slot 5 anchors");

    // first reset in mid-traffic, with a STATUS read in flight
    fork
      send_vector_segment(0);
      begin
        wait (vectors_accepted >= 300);
        reg_write_register(REG_CONTROL, 32'h1);
        read_status(status_before);
        if (status_before[3:0] !== 4'b1000) fail($sformatf("BIST start during traffic: STATUS %h", status_before));
        fork
          reg_access(1'b0, REG_STATUS, '0, data, ok);
          begin
            repeat (2) @(negedge reg_clk);
            core_reset_assert();
            core_reset_release(30);
            expect_progress(1'b1, 20, "rx after the first reset");
          end
        join
        $display("STATUS read across the first reset returns %h", data);
        if (!ok) fail("STATUS read across the core reset gave no acknowledge");
        if (data !== status_before && data !== 32'h0) begin
          fail($sformatf("STATUS read across the core reset returned %h, not %h or 0", data, status_before));
        end
      end
    join
    send_vector_segment(1);
    check_dropped("slot 5 vectors after the first reset");

    // second reset; est, rx and the register port go in the first cycle after it
    core_reset_assert();
    core_reset_release(10);
    fork
      send_anchor_segment(1, 1'b1);
      send_vector_segment(2, 0, 1'b1);
      begin
        reg_read(REG_STATUS, data, 1'b1);
        if (data[3:1] !== 3'b000) fail($sformatf("STATUS after the second reset reads %h", data));
      end
      expect_progress(1'b0, 20, "est after the second reset");
      expect_progress(1'b1, 20, "rx after the second reset");
    join
    check_dropped("slot 5 vectors after the second reset");

    send_vector_segment(3);
    wait_results("slot 6");
    check_dropped("core_reset");
  endtask

  task automatic run_bist_traffic();
    logic [31:0] status;
    longint closed;
    int count;
    watchdog(400000);

    // refused while anchors arrive
    fork
      send_anchor_segment(0);
      begin
        wait (anchors_sent >= 20);
        reg_write_register(REG_CONTROL, 32'h1);
        expect_status(32'h8, 32'he, "BIST start during est traffic");
        count = anchors_sent;
        repeat (3000) @(negedge clk);
        if (anchors_sent <= count) fail("anchors stop after a refused BIST start");
      end
    join

    // refused while vectors run, the next slot's first anchors arriving
    fork
      send_vector_segment(0);
      send_anchor_segment(1);
      begin
        wait (vectors_accepted >= 100);
        reg_write_register(REG_CONTROL, 32'h1);
        expect_status(32'h8, 32'he, "BIST start during rx traffic");
      end
    join
    wait_results("slot 9");

    // accepted while idle in mid-slot
    wait_idle("before the BIST start");
    start_bist("idle BIST start");
    expect_status(32'h2, 32'he, "BIST running");
    fork
      send_anchor_segment(2);
      begin
        wait_bist_end(closed, "BIST in mid-slot");
        read_status(status);
        if (status[3:1] !== 3'b010) fail($sformatf("STATUS after the BIST run reads %h", status));
        expect_register(REG_BIST_FAIL, 32'h0, 32'hffff, "BIST in mid-slot");
        if (closed < 5120) fail($sformatf("est closed for %0d cycles only", closed));
      end
    join

    // the rest of slot 10 is dropped, slot 11 works
    send_vector_segment(1);
    check_dropped("slot 10 vectors");
    send_anchor_segment(3);
    send_vector_segment(2);
    wait_results("slot 11");
    check_dropped("bist_traffic");
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    bit ok;
    int stream_start;
    watchdog(100000);

    // register map
    expect_register(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL");
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after reset");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL");
    expect_register(REG_DROPPED, 32'h0, 32'hffff_ffff, "DROPPED");
    expect_register(8'h04, 32'h0, 32'hffff_ffff, "unused register");
    expect_register(8'h80, 32'h0, 32'hffff_ffff, "unused register");
    expect_register(8'hff, 32'h0, 32'hffff_ffff, "unused register");
    reg_write_register(REG_STATUS, 32'hffff_ffff);
    reg_write_register(REG_BIST_FAIL, 32'hffff_ffff);
    reg_write_register(8'h04, 32'h1234_5678);
    reg_write_register(8'hff, 32'hffff_ffff);
    reg_write_register(REG_CONTROL, 32'hffff_fffe);
    expect_register(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writes");
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after writes");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL after writes");
    expect_register(8'h04, 32'h0, 32'hffff_ffff, "unused register after a write");
    expect_register(8'hff, 32'h0, 32'hffff_ffff, "unused register after a write");
    if (est_ready !== 1'b1) fail("est_ready low after writes without a BIST start");

    // DROPPED counts
    send_vector_segment(0);
    check_dropped("drops");

    // reset in the cycle the clear is raised: done once or not at all
    fork
      reg_access(1'b1, REG_DROPPED, '0, data, ok);
      begin
        @(negedge reg_clk);
        #0.3;
        reg_reset_assert();
        reg_reset_release(6);
        reg_read(REG_DROPPED, data, 1'b1);
        if (data !== drops_expected && data !== 32'h0) begin
          fail($sformatf("DROPPED reads %0d after an interrupted clear of %0d", data, drops_expected));
        end
        $display("clear of DROPPED cut by the register reset: DROPPED reads %0d", data);
        drops_expected = int'(data);
      end
    join
    send_vector_segment(1);
    check_dropped("drops after the interrupted clear");

    // reset while the acknowledge of a read is high; the next read must not
    // take the old acknowledge
    fork
      reg_access(1'b0, REG_DROPPED, '0, data, ok);
      begin
        wait (reg_ack === 1'b1);
        #0.3;
        reg_reset_assert();
        reg_reset_release(3);
        reg_read(REG_BIST_FAIL, data, 1'b1);
        if (data !== 32'h0) fail($sformatf("first read after the register reset returns %h", data));
      end
    join

    // reset after the acknowledge of a clear: the clear has taken effect
    fork
      reg_access(1'b1, REG_DROPPED, '0, data, ok);
      begin
        wait (reg_ack === 1'b1);
        #0.3;
        reg_reset_assert();
        drops_expected = 0;
        reg_reset_release(4);
        check_dropped("clear acknowledged before the register reset");
      end
    join

    // reset after the request fell, with the acknowledge still high
    send_vector_segment(2);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_DROPPED;
    reg_wdata = '0;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    #0.3;
    reg_reset_assert();
    drops_expected = 0;
    reg_reset_release(5);
    check_dropped("clear completed across the register reset");

    // the clk side goes on counting through a register reset
    fork
      send_vector_segment(3);
      begin
        reg_reset_assert();
        reg_reset_release(40);
      end
    join
    check_dropped("drops during a register reset");

    // core reset once a BIST start has run, and again while one is still
    // crossing: neither may run after the reset
    for (int crossing = 0; crossing < 2; crossing++) begin
      fork
        reg_access(1'b1, REG_CONTROL, 32'h1, data, ok);
        begin
          if (crossing) begin
            @(posedge reg_req);
            #4.0;
          end else begin
            for (int i = 0; i < 2000 && est_ready !== 1'b0; i++) @(negedge clk);
            if (est_ready !== 1'b0) fail("BIST start does not close est");
          end
          core_reset_assert();
          core_reset_release(20);
          repeat (16) @(negedge clk);
          for (int i = 0; i < 2000; i++) begin
            @(negedge clk);
            if (est_ready !== 1'b1) begin
              fail("est_ready falls after the core reset: the pending BIST start ran after it");
              break;
            end
          end
        end
      join
      if (!ok) fail("BIST start across the core reset gave no acknowledge");
      expect_status(32'h1, 32'hf, "STATUS after the core reset with a BIST start pending");
    end
    send_vector_segment(4);
    check_dropped("drops after the core reset");

    // a clear amid drops counts every drop after it, and a drop in the
    // cycle of the clear too
    stream_start = vectors_accepted;
    fork
      send_vector_segment(6);
      begin
        longint requested;
        longint acknowledged;
        int after_ack;
        int after_request;
        wait (vectors_accepted >= stream_start + 20);
        @(negedge reg_clk);
        requested = cycle;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_DROPPED;
        reg_wdata = '0;
        while (reg_ack !== 1'b1) @(negedge reg_clk);
        acknowledged = cycle;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(negedge reg_clk);
        wait (vectors_accepted == stream_start + vector_count(6));
        reg_read(REG_DROPPED, data);
        after_ack = 0;
        after_request = 0;
        for (int i = vector_base[6]; i < vector_base[7]; i++) begin
          if (vector_accept_cycle[i] > acknowledged) after_ack++;
          if (vector_accept_cycle[i] >= requested) after_request++;
        end
        $display("clear amid drops: DROPPED reads %0d, %0d drops after the acknowledge, %0d after the request",
                 data, after_ack, after_request);
        if (int'(data) < after_ack || int'(data) > after_request) begin
          fail($sformatf("DROPPED reads %0d after a clear amid drops, expected %0d to %0d",
                         data, after_ack, after_request));
        end
        drops_expected = int'(data);
      end
    join

    // both resets, then an access at once
    core_reset_assert();
    reg_reset_assert();
    repeat (10) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_abandon = 1'b0;
    reg_read(REG_STATUS, data, 1'b1);
    if (data !== 32'h1) fail($sformatf("STATUS after both resets reads %h", data));
    send_vector_segment(5);
    check_dropped("reg_reset");
  endtask

  task automatic run_bist();
    longint closed;
    longint first_run;
    watchdog(300000);
    expect_status(32'h1, 32'hf, "STATUS before BIST");

    // clean run, with a refused start while busy
    start_bist("clean BIST");
    expect_status(32'h2, 32'he, "BIST busy");
    reg_write_register(REG_CONTROL, 32'h1);
    expect_status(32'ha, 32'he, "BIST start while busy");
    wait_bist_end(closed, "clean BIST");
    first_run = closed;
    expect_status(32'hc, 32'he, "clean BIST done");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "clean BIST");
    $display("FIGURE bist_cycles %0d", first_run);
    if (closed < 5120) fail($sformatf("BIST run of %0d cycles is shorter than March C-", closed));

    // one stuck bit in each SRAM in turn, for the whole run
    for (int m = 0; m < 16; m++) begin
      bist_with_fault(m, (37 * m + 5) % 128, m[0], 0, $sformatf("BIST with SRAM %0d stuck", m));
    end

    // A bit that fails only during the solid background, the first 2,560
    // operations, must be flagged as well. Engine 0 takes both values on an
    // even and an odd bit of each bank, the other engines one of the four.
    for (int k = 0; k < 22; k++) begin
      int m;
      int combination;
      int bit_index;
      m = k < 8 ? k % 2 : k - 6;
      combination = k < 8 ? k / 2 : (m / 2) % 4;
      bit_index = (22 * m + 6 + combination % 2) % 128;
      bist_with_fault(m, bit_index, combination / 2, 1500,
                      $sformatf("BIST with SRAM %0d failing early, bit %0d stuck at %0d",
                                m, bit_index, combination / 2));
    end
    expect_status(32'h5, 32'hf, "STATUS after the BIST runs");
  endtask

  task automatic run_edges();
    watchdog(250000);
    det_ready_percent = 70;
    send_anchor_segment(0);
    wait_idle("edge anchors");
    send_vector_segment(0);
    wait_results("edges");
    det_ready_percent = 100;
    check_engine_counts("edges");
    check_dropped("edges");
  endtask

  task automatic run_est_ahead();
    int held;
    watchdog(300000);
    fork
      begin
        send_anchor_segment(0);
        send_anchor_segment(1);
        send_anchor_segment(2);
      end
      begin
        wait (slot_anchors_sent[9] == ANCHORS);
        send_vector_segment(0, 100);
        wait (slot_anchors_sent[10] == ANCHORS);
        repeat (3000) @(negedge clk);
        held = slot_anchors_sent[11];
        $display("slot 11 anchors taken while both banks are in use: %0d", held);
        if (held > 2) fail($sformatf("est takes %0d anchors of a third slot", held));
        send_vector_segment(1, 100);
        if (slot_anchors_sent[11] != held) fail("est takes a third slot while the oldest slot runs");

        // The last vectors of slot 9 read local anchor 0 of engine 0 and
        // are still queued when slot 10 begins, so the first words of slot
        // 11 must wait for them.
        send_vector_segment(2);
        send_vector_segment(3, 0, 1'b1);

        // slot 9 is still complete but older than the newest vector
        send_vector_segment(4);

        // Every engine now has the bank of slot 9 free, so slot 11 must
        // arrive whole before any vector of its own.
        for (int i = 0; i < 100000 && slot_anchors_sent[11] < ANCHORS; i++) @(negedge clk);
        if (slot_anchors_sent[11] < ANCHORS) begin
          fail($sformatf("slot 11 waits at anchor %0d although the banks of slot 9 are free",
                         slot_anchors_sent[11]));
        end

        // Slot 10 is still the newest at the rx port, so slot 11 must not
        // have taken its banks.
        send_vector_segment(5);

        // Once slot 11 is the newest, the first anchors of slot 12 take the
        // banks of slot 10 in engines 0 and 1, and slot 11 stays readable.
        send_vector_segment(6);
        fork
          send_anchor_segment(3);
        join_none
        for (int i = 0; i < 20000 && slot_anchors_sent[12] < anchor_count(3); i++) @(negedge clk);
        if (slot_anchors_sent[12] < anchor_count(3)) begin
          fail($sformatf("slot 12 waits at anchor %0d although the banks of slot 10 are free",
                         slot_anchors_sent[12]));
        end
        wait_idle("slot 12 anchors");
        send_vector_segment(7);
      end
    join
    wait_results("est_ahead");
    check_engine_counts("est_ahead");
    check_dropped("est_ahead");
  endtask

  task automatic run_partial_slot();
    watchdog(300000);

    // slot 7 cut by a core reset after anchor 99
    send_anchor_segment(0);
    core_reset_assert();
    core_reset_release(10);
    send_anchor_segment(1, 1'b1);
    send_vector_segment(0);
    check_dropped("slot 7 vectors");

    // slot 8 cut by a missing anchor 30, slot 9 by the first anchor of slot 10
    send_anchor_segment(2);
    send_anchor_segment(3);
    send_anchor_segment(4);
    send_vector_segment(1);
    send_vector_segment(2);
    check_dropped("slot 8 and 9 vectors");
    send_vector_segment(3);
    wait_results("slot 10");
    check_dropped("partial_slot");
  endtask

  // MAIN
  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_vectors[e] = 0;
      engine_results[e] = 0;
      engine_first_result[e] = 0;
      engine_last_result[e] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      cut[s] = 1'b0;
      slot_anchors_sent[s] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";
    load_case();
    power_on();
    case (test)
      "workload": run_workload();
      "natural": run_natural();
      "backpressure": run_backpressure();
      "slots": run_slots();
      "core_reset": run_core_reset();
      "bist_traffic": run_bist_traffic();
      "reg_reset": run_reg_reset();
      "bist": run_bist();
      "edges": run_edges();
      "est_ahead": run_est_ahead();
      "partial_slot": run_partial_slot();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
