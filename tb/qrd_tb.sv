`timescale 1ns / 1ps

package qrd_tb_pkg;

  // CASE FILE LAYOUT
  localparam int ANCHOR_BITS = 528;   // {slot, kind, rb} above beat 1 above beat 0
  localparam int VECTOR_BITS = 568;   // {fate, slot, symbol, tone} above y above the result
  localparam int MAX_ANCHORS = 2048;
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
  localparam logic [7:0] REG_ID = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h5152_0105;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_DROP_SEEN = 4;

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
  // While scan_mode is high, clk runs at the 10 ns of the shift mode.
  real period_ns = 1.0;
  bit  shift_clock = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #((shift_clock ? 10.0 : period_ns) / 2.0) clk = ~clk;
  end

  // A run can move reg_clk later by stretching one low phase by
  // reg_clk_shift_ns. Steps of 0.1 ns keep its edges off those of clk.
  real reg_clk_shift_ns = 0.0;

  initial begin
    #1.37;
    forever begin
      #2.5 reg_clk = ~reg_clk;
      if (!reg_clk && reg_clk_shift_ns > 0.0) begin
        #(reg_clk_shift_ns);
        reg_clk_shift_ns = 0.0;
      end
    end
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
  // A run has one part, or two when +then names the second.
  string test = "";                    // the part under way
  string run_name = "";
  int    errors = 0;
  int    part_errors = 0;              // errors before the present part
  bit    part_ended = 1'b0;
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
  int     scan_results [ENGINES];      // results of the scan windows, which the case files do not hold
  int     scan_vectors_made = 0;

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
  task automatic report_part();
    $display("PART %s: %0d vectors accepted, %0d results, %0d drops expected, %0d errors, cycle %0d",
             test, vectors_accepted, results_seen, drops_expected, errors - part_errors, cycle);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (run_name == test) begin
      $display("RUN %s: %0d vectors accepted, %0d results, %0d drops expected, %0d errors, cycle %0d",
               test, vectors_accepted, results_seen, drops_expected, errors, cycle);
    end else begin
      $display("RUN %s: %0d errors, cycle %0d", run_name, errors, cycle);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // The watchdogs and this limit end the present part, not the run, so
  // that the second part of a run is judged whatever the first gave.
  always @(negedge clk) begin
    if (errors - part_errors >= 20 && !part_ended) begin
      $display("stopping %s after %0d errors", test, errors - part_errors);
      part_ended = 1'b1;
    end
  end

  // CASE FILES
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < LAYOUT_WORDS; i++) layout[i] = '0;
    if (test != "registers" && test != "reg_core_reset") $readmemh({folder, "layout.hex"}, layout);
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
  bit           stray_results_counted = 1'b0;  // results with no vector outstanding are judged by the run
  int           stray_results [ENGINES];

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
      if (stray_results_counted) begin
        stray_results[engine]++;
      end else begin
        fail($sformatf("result of engine %0d for tone %0d symbol %0d with no vector outstanding",
                       engine, tone, data[407:404]));
      end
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

  // Returns once reg_ack has been low at three falling reg_clk edges in a
  // row. By then the last acknowledge has left the crossing, so a request
  // raised at the next falling edge is taken at the rising edge after it.
  task automatic wait_port_idle();
    int low_edges;
    low_edges = 0;
    while (low_edges < 3) begin
      @(negedge reg_clk);
      low_edges = (reg_ack === 1'b0) ? low_edges + 1 : 0;
    end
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

  // DROP_SEEN is set exactly when DROPPED is not 0, as long as DROPPED has
  // not saturated.
  task automatic check_dropped(string what);
    logic [31:0] status;
    expect_register(REG_DROPPED, drops_expected, 32'hffff_ffff, {what, ": DROPPED"});
    read_status(status);
    if (status[STATUS_DROP_SEEN] !== (drops_expected != 0)) begin
      fail($sformatf("%s: STATUS.DROP_SEEN reads %b with %0d drops counted", what,
                     status[STATUS_DROP_SEEN], drops_expected));
    end
  endtask

  task automatic expect_drop_seen(bit value, string what);
    expect_status(32'(value) << STATUS_DROP_SEEN, 32'h1 << STATUS_DROP_SEEN, {what, ": DROP_SEEN"});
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

  // The SRAM model counts reads of words that were never written.
  int sram_read_errors_seen = 0;

  always @(negedge clk) begin
    if (sram_fault_pkg::check_reads && sram_fault_pkg::read_errors != sram_read_errors_seen) begin
      sram_read_errors_seen = sram_fault_pkg::read_errors;
      fail(sram_fault_pkg::read_error_text);
    end
  end

  // It also checks that a bank is read only once its slot is written whole.
  int sram_fill_errors_seen = 0;

  always @(posedge rst_n) begin
    sram_fault_pkg::fill_epoch++;
  end

  always @(negedge clk) begin
    if (sram_fault_pkg::check_fills && sram_fault_pkg::fill_errors != sram_fill_errors_seen) begin
      sram_fill_errors_seen = sram_fault_pkg::fill_errors;
      fail(sram_fault_pkg::fill_error_text);
    end
  end

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    check_reset_outputs = 1'b1;
    sram_fault_pkg::read_errors = 0;
    sram_read_errors_seen = 0;
    sram_fault_pkg::check_reads = 1'b1;
    sram_fault_pkg::fill_errors = 0;
    sram_fill_errors_seen = 0;
    sram_fault_pkg::check_fills = !$test$plusargs("no_fill_check");
  endtask

  // WATCHDOG
  task automatic watchdog(longint limit_cycles);
    fork
      begin
        repeat (limit_cycles) @(negedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit_cycles));
        part_ended = 1'b1;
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
      if (engine_results[e] != int'(layout[LAYOUT_ENGINE_RESULTS + e]) + scan_results[e]) begin
        fail($sformatf("%s: engine %0d gave %0d results, the case has %0d and the scan windows %0d",
                       what, e, engine_results[e], layout[LAYOUT_ENGINE_RESULTS + e], scan_results[e]));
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
    sram_fault_pkg::bist_window = 1'b0;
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
    sram_fault_pkg::bist_window = 1'b1;
    reg_write_register(REG_CONTROL, 32'h1);
    if (est_ready !== 1'b0 || rx_ready !== 1'b0) begin
      fail($sformatf("%s: est_ready %b rx_ready %b after an accepted BIST start", what, est_ready, rx_ready));
    end
    note_bist_start();
  endtask

  // RESULT OF A VECTOR WHOSE READS ALL RETURN ONE WORD
  // The arithmetic of the specification for anchors a = b = w: the orders
  // agree, the exponents are equal, and a + ((w (b - a) + 2^15) >>> 16) is
  // a, so each value is the one in w. Every row of Q^H is w, and so are the
  // two R words, so all four rows share d, s and r.
  function automatic longint clamp_value(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint word_value(logic [127:0] word, int index);
    return longint'($signed(word[16 * index +: 16]));
  endfunction

  // T[i] = round(2^15 / sqrt((i + 0.5) / 32)) = round(2^18 / sqrt(2i + 1)),
  // exactly: (isqrt(2^38 div (2i + 1)) + 1) div 2.
  function automatic longint root_table(longint index);
    longint n;
    longint x;
    n = (longint'(1) << 38) / (2 * index + 1);
    x = longint'($floor($sqrt(real'(n))));
    while (x * x > n) x--;
    while ((x + 1) * (x + 1) <= n) x++;
    return (x + 1) / 2;
  endfunction

  function automatic void root_model(longint d, output longint s, output longint r);
    int n;
    longint m;
    longint y0;
    longint t;
    longint u;
    longint v;
    longint y1;
    n = 0;
    while ((d << (2 * n)) < (longint'(1) << 15)) n++;
    m = d << (2 * n);
    y0 = root_table(m >>> 11);
    t = (y0 * y0 + (longint'(1) << 14)) >>> 15;
    u = (m * t + (longint'(1) << 15)) >>> 16;
    v = 98304 - u;
    y1 = (y0 * v + (longint'(1) << 15)) >>> 16;
    if (n == 0) s = (y1 + 2) >>> 2;
    else if (n == 1) s = (y1 + 1) >>> 1;
    else s = y1 << (n - 2);
    s = clamp_value(s, 0, 131071);
    r = clamp_value((d * s + (longint'(1) << 13)) >>> 14, 0, 131071);
  endfunction

  function automatic logic [415:0] one_word_result(logic [127:0] w, logic [127:0] y, int tone, int symbol);
    logic [415:0] result;
    longint total;
    longint d;
    longint s;
    longint r;
    longint z_re;
    longint z_im;
    longint q_re;
    longint q_im;
    longint y_re;
    longint y_im;
    longint value;
    total = 0;
    for (int i = 0; i < 8; i++) total += word_value(w, i) * word_value(w, i);
    d = clamp_value((total + (longint'(1) << 13)) >>> 14, 1, 131071);
    z_re = 0;
    z_im = 0;
    for (int k = 0; k < 4; k++) begin
      q_re = word_value(w, 2 * k);
      q_im = word_value(w, 2 * k + 1);
      y_re = word_value(y, 2 * k);
      y_im = word_value(y, 2 * k + 1);
      z_re += q_re * y_re - q_im * y_im;
      z_im += q_re * y_im + q_im * y_re;
    end
    z_re = clamp_value((z_re + (longint'(1) << 13)) >>> 14, -131072, 131071);
    z_im = clamp_value((z_im + (longint'(1) << 13)) >>> 14, -131072, 131071);
    root_model(d, s, r);
    result = '0;
    // R00 .. R33 and R01, R02 come from word 4, R03 .. R23 from word 5
    for (int i = 0; i < 16; i++) begin
      value = clamp_value((word_value(w, i % 8) * r + (longint'(1) << 13)) >>> 14, -32768, 32767);
      result[16 * i +: 16] = value[15:0];
    end
    for (int c = 0; c < 4; c++) begin
      value = clamp_value((z_re * s + (longint'(1) << 13)) >>> 14, -32768, 32767);
      result[256 + 32 * c +: 16] = value[15:0];
      value = clamp_value((z_im * s + (longint'(1) << 13)) >>> 14, -32768, 32767);
      result[272 + 32 * c +: 16] = value[15:0];
    end
    result[391:384] = w[7:0];
    result[403:392] = tone[11:0];
    result[407:404] = symbol[3:0];
    result[415:408] = w[15:8];
    return result;
  endfunction

  // SCAN CAPTURE
  // With scan_mode high and scan_en low every flop captures as in func,
  // and the read data of each SRAM is replaced by its write data ahead of
  // the read register. scan_mode is held over whole vectors, so every word
  // that they read is the write data of their bank, which the SRAM model
  // reports; no anchor moves meanwhile, so that stays one word. The window
  // sends per_engine vectors of the given slot, whose anchors are in the
  // given bank, to every engine, and clk runs at the 10 ns of the shift
  // mode. A single capture clock is not enough: when the read register is
  // used depends on the engine's schedule, which the ports do not show.
  task automatic scan_window(int slot, int bank, int per_engine, string what);
    logic [127:0] word [ENGINES];
    int           changes [ENGINES];
    logic [127:0] y;
    logic [31:0]  seed;
    int           first;
    int           count;
    int           tone;
    int           symbol;
    if (pending_results() > 0) wait_results({what, ": before the scan window"});
    wait_idle({what, ": before the scan window"});
    sram_fault_pkg::watch_write_data = 1'b1;
    @(negedge clk);
    scan_mode = 1'b1;
    shift_clock = 1'b1;
    repeat (4) @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      word[e] = sram_fault_pkg::write_data[2 * e + bank];
      changes[e] = sram_fault_pkg::write_data_changes[2 * e + bank];
      $display("%s: scan window on SRAM %0d, write data %h", what, 2 * e + bank, word[e]);
    end

    // One vector of each engine in turn, tones spread over its anchors
    first = vector_base[SEGMENTS] + scan_vectors_made;
    count = 0;
    seed = 32'h1234_5678 ^ (slot << 8) ^ bank;
    for (int k = 0; k < per_engine; k++) begin
      for (int e = 0; e < ENGINES; e++) begin
        tone = 408 * e + 6 + (97 * k + 29 * e) % 408;
        symbol = (k + e) % 14;
        for (int i = 0; i < 4; i++) begin
          seed = seed * 32'd1664525 + 32'd1013904223;
          y[32 * i +: 32] = seed;
        end
        if (k == 1) y[31:0] = 32'h8000_7fff;
        vectors[first + count] = {4'd0, 4'(slot), 4'(symbol), 12'(tone), y,
                                  one_word_result(word[e], y, tone, symbol)};
        count++;
      end
    end
    scan_vectors_made += count;
    send_vectors(first, count);
    wait_results({what, ": scan window"});
    for (int e = 0; e < ENGINES; e++) begin
      if (sram_fault_pkg::write_data_changes[2 * e + bank] != changes[e]) begin
        fail($sformatf("%s: the write data of SRAM %0d changed in the scan window", what, 2 * e + bank));
      end
      scan_results[e] += per_engine;
    end
    sram_fault_pkg::watch_write_data = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    shift_clock = 1'b0;
    repeat (4) @(negedge clk);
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
    bit tail_in;
    int held;
    int start;
    watchdog(600000);
    tail_in = 1'b0;
    fork
      begin
        send_anchor_segment(0);
        send_anchor_segment(1);
        wait (tail_in);
        send_anchor_segment(2, 1'b1);
      end
      begin
        wait (slot_anchors_sent[14] == ANCHORS);
        send_vector_segment(0);

        // Slot 15 has no vectors, so anchor 0 of slot 0 frees the bank of
        // slot 14. The last vectors of slot 14 read local anchor 0 of
        // engine 0, the first words that slot 0 writes, and go just before
        // that anchor. det_ready low keeps them in the engine, so the
        // first words of slot 0 must wait for them.
        wait (slot_anchors_sent[15] == ANCHORS);
        wait_results("slot 14");
        det_ready_hold = 3000;
        send_vector_segment(1);
        det_ready_hold = 2500;
        tail_in = 1'b1;
        repeat (1500) @(negedge clk);
        held = slot_anchors_sent[0];
        $display("slot 0 anchors taken while vectors of slot 14 are queued: %0d", held);
        if (held > 2) fail($sformatf("est takes %0d anchors of slot 0 while vectors of slot 14 are queued", held));

        // vectors of slot 14 after anchor 0 of slot 0 are dropped
        send_vector_segment(3);
        start = vectors_accepted;
        fork
          send_vector_segment(2, 0, 1'b1);
          begin
            wait (vectors_accepted > start);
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

    // First reset in mid-traffic, with a STATUS read in flight. The read
    // is raised with the port idle and taken 2.75 to 3.75 ns before rst_n
    // falls, so it has run before the reset or is discarded. A read taken
    // after rst_n fell would run once after the reset.
    fork
      send_vector_segment(0);
      begin
        wait (vectors_accepted >= 300);
        reg_write_register(REG_CONTROL, 32'h1);
        read_status(status_before);
        if (status_before[3:0] !== 4'b1000) fail($sformatf("BIST start during traffic: STATUS %h", status_before));
        wait_port_idle();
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
        if (status[STATUS_DROP_SEEN] !== 1'b0) fail("DROP_SEEN set after a BIST run without drops");
        expect_register(REG_BIST_FAIL, 32'h0, 32'hffff, "BIST in mid-slot");
        if (closed < 5120) fail($sformatf("est closed for %0d cycles only", closed));
      end
    join

    // the rest of slot 10 is dropped, slot 11 works
    send_vector_segment(1);
    check_dropped("slot 10 vectors");
    expect_drop_seen(1'b1, "slot 10 vectors dropped after the BIST run");
    send_anchor_segment(3);
    send_vector_segment(2);
    wait_results("slot 11");
    check_dropped("bist_traffic");
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    bit ok;
    int stream_start;
    realtime start_raised;
    watchdog(100000);

    // register map
    expect_register(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL");
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after reset");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL");
    expect_register(REG_DROPPED, 32'h0, 32'hffff_ffff, "DROPPED");
    expect_register(8'h05, 32'h0, 32'hffff_ffff, "unused register");
    expect_register(8'h80, 32'h0, 32'hffff_ffff, "unused register");
    expect_register(8'hff, 32'h0, 32'hffff_ffff, "unused register");
    reg_write_register(REG_STATUS, 32'hffff_ffff);
    reg_write_register(REG_BIST_FAIL, 32'hffff_ffff);
    reg_write_register(8'h05, 32'h1234_5678);
    reg_write_register(8'hff, 32'hffff_ffff);
    reg_write_register(REG_CONTROL, 32'hffff_fffe);
    expect_register(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after writes");
    expect_register(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after writes");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL after writes");
    expect_register(8'h05, 32'h0, 32'hffff_ffff, "unused register after a write");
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

    // Core reset once a BIST start has run, and again while one is still
    // crossing: neither may run after the reset. The start is raised with
    // the port idle, so reg_clk takes it 2.5 ns later. In the crossing case
    // that is 1.75 to 2.75 ns before rst_n falls, and a start taken after
    // rst_n fell would run once after the reset.
    sram_fault_pkg::bist_window = 1'b1;
    for (int crossing = 0; crossing < 2; crossing++) begin
      wait_port_idle();
      fork
        reg_access(1'b1, REG_CONTROL, 32'h1, data, ok);
        begin
          if (crossing) begin
            @(posedge reg_req);
            start_raised = $realtime;
            #4.0;
          end else begin
            for (int i = 0; i < 2000 && est_ready !== 1'b0; i++) @(negedge clk);
            if (est_ready !== 1'b0) fail("BIST start does not close est");
          end
          core_reset_assert();
          if (crossing) begin
            $display("BIST start raised %.2f ns before rst_n fell, est_ready %b as it fell",
                     $realtime - start_raised, est_ready);
          end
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
    sram_fault_pkg::bist_window = 1'b0;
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

    // Bit 30 of engine 0's bank 0 reads stuck at 1: bit 14 of Q^H[c][0].im
    // (R11 and R03.im in the R words, nothing in word 6). A row whose entry
    // lies from 0 to just below 1.0 then has a norm of 2.0 or more, which
    // takes n = 0 in the reciprocal square root; the factors of an anchor
    // never give such a norm. The case's results hold the corrupted words.
    sram_fault_pkg::stuck_bit = 30;
    sram_fault_pkg::stuck_value = 1'b1;
    sram_fault_pkg::stuck_macro = 0;
    send_vector_segment(1);
    wait_results("edges with a stuck read bit");
    sram_fault_pkg::stuck_macro = -1;

    // The slot is in bank 0 of every engine.
    scan_window(12, 0, 2, "edges");
    check_engine_counts("edges");
    check_dropped("edges");
  endtask

  task automatic run_est_ahead();
    bit tail_in;
    int held;
    watchdog(300000);
    tail_in = 1'b0;
    fork
      begin
        send_anchor_segment(0);
        send_anchor_segment(1);
        wait (tail_in);
        send_anchor_segment(2, 1'b1);
      end
      begin
        // The estimator stays one slot ahead while rx pauses. Anchor 0 of
        // slot 10 frees nothing of slot 9, so the later vectors of slot 9
        // still give results.
        wait (slot_anchors_sent[9] == ANCHORS);
        send_vector_segment(0, 100);
        wait (slot_anchors_sent[10] == ANCHORS);
        repeat (3000) @(negedge clk);
        send_vector_segment(1, 100);
        wait_results("slot 9 after the pause");

        // The last vectors of slot 9 read local anchor 0 of engine 0 and go
        // before anchor 0 of slot 11, which frees the bank of slot 9.
        // det_ready low keeps them in the engine, so the first words of
        // slot 11 must wait for them.
        det_ready_hold = 3000;
        send_vector_segment(2);
        det_ready_hold = 2500;
        tail_in = 1'b1;
        repeat (1500) @(negedge clk);
        held = slot_anchors_sent[11];
        $display("slot 11 anchors taken while vectors of slot 9 are queued: %0d", held);
        if (held > 2) fail($sformatf("est takes %0d anchors of slot 11 while vectors of slot 9 are queued", held));

        // Anchor 0 of slot 11 has made slot 10 the newest, so the vectors
        // of slot 9 ahead of those of slot 10 are dropped.
        send_vector_segment(3);

        // slot 9 is still complete but older than the newest vector
        send_vector_segment(4);

        // Every engine now has the bank of slot 9 free, so slot 11 must
        // arrive whole before any vector of its own.
        for (int i = 0; i < 100000 && slot_anchors_sent[11] < ANCHORS; i++) @(negedge clk);
        if (slot_anchors_sent[11] < ANCHORS) begin
          fail($sformatf("slot 11 waits at anchor %0d although the banks of slot 9 are free",
                         slot_anchors_sent[11]));
        end

        // Slot 10, in bank 1 of every engine, read in scan_mode before
        // slot 11 has a vector.
        scan_window(10, 1, 2, "est_ahead");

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

  // DROP VECTORS
  // Tones above the band, made here and placed from the top of the vector
  // array, so that they never meet the case's own vectors.
  int drop_vectors_made = 0;

  function automatic int make_drops(int count);
    int first;
    logic [31:0] seed;
    first = MAX_VECTORS - drop_vectors_made - count;
    seed = 32'h0bad_5eed ^ 32'(first);
    for (int i = 0; i < count; i++) begin
      seed = seed * 32'd1664525 + 32'd1013904223;
      vectors[first + i] = {4'd1, 4'd0, 4'd0, 12'(TONES + (first + i) % 820), {4{seed}}, 416'd0};
    end
    drop_vectors_made += count;
    return first;
  endfunction

  task automatic send_drops(int count, int gap = 0);
    send_vectors(make_drops(count), count, gap);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    int first;
    int cleared;
    int counted;
    int start;
    longint closed;
    watchdog(80000);

    // ID and the addresses above it
    expect_status(32'h1, 32'hffff_ffff, "STATUS after reset");
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    reg_write_register(REG_ID, 32'hffff_ffff);
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of ones");
    reg_write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of zeros");
    reg_write_register(REG_ID, ~ID_VALUE);
    expect_register(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write of its inverse");
    expect_register(8'h05, 32'h0, 32'hffff_ffff, "register 05");
    reg_write_register(8'h05, 32'hffff_ffff);
    expect_register(8'h05, 32'h0, 32'hffff_ffff, "register 05 after a write");
    expect_register(8'h84, 32'h0, 32'hffff_ffff, "register 84");
    expect_status(32'h1, 32'hffff_ffff, "STATUS after the writes to ID");

    // set by a drop, held, and left by writes to the other registers
    send_drops(1);
    check_dropped("one drop");
    repeat (500) @(negedge clk);
    expect_drop_seen(1'b1, "500 cycles after the drop");
    reg_write_register(REG_STATUS, 32'h0);
    reg_write_register(REG_ID, 32'h0);
    reg_write_register(REG_CONTROL, 32'h0);
    reg_write_register(8'h05, 32'h0);
    expect_status(32'h11, 32'hffff_ffff, "STATUS after writes to other registers");
    check_dropped("writes to other registers");

    // cleared by a write to DROPPED, whatever the data
    reg_write_register(REG_DROPPED, 32'hffff_ffff);
    drops_expected = 0;
    expect_status(32'h1, 32'hffff_ffff, "STATUS after a clear");
    check_dropped("clear with ones");
    send_drops(5, 3);
    check_dropped("five drops");
    reg_write_register(REG_DROPPED, 32'h0);
    drops_expected = 0;
    check_dropped("clear with zeros");

    // A drop meets the clear in its cycle. The ports do not show in which
    // clk cycle the clear acts, so a single drop moves one cycle at a time
    // from ten cycles before the request to thirty after it. The drops
    // before the clear are cleared, and the first that counts is the one in
    // the cycle of the clear.
    cleared = 0;
    counted = 0;
    for (int delay = 0; delay < 40; delay++) begin
      longint request;
      first = make_drops(1);
      fork
        begin
          repeat (3) @(negedge reg_clk);
          request = cycle;
          reg_write_register(REG_DROPPED, 32'h0, 1'b1);
        end
        begin
          @(negedge reg_clk);
          repeat (delay) @(negedge clk);
          send_vectors(first, 1, 0, 1'b1);
        end
      join
      repeat (10) @(negedge clk);
      reg_read(REG_DROPPED, data);
      read_status(status);
      if (data > 1) fail($sformatf("DROPPED reads %0d after one drop and a clear", data));
      if (status[STATUS_DROP_SEEN] !== (data != 0)) begin
        fail($sformatf("drop %0d cycles from the clear's request: DROPPED %0d, DROP_SEEN %b",
                       vector_accept_cycle[first] - request, data, status[STATUS_DROP_SEEN]));
      end
      if (data == 0 && counted > 0) fail("a drop later than a counted one is cleared");
      if (data != 0 && counted == 0) begin
        $display("first drop that counts: accepted %0d cycles after the clear's request",
                 vector_accept_cycle[first] - request);
      end
      if (data == 0) cleared++;
      else counted++;
      drops_expected = int'(data);
    end
    if (cleared == 0 || counted == 0) begin
      fail($sformatf("the drops did not cross the clear: %0d cleared, %0d counted", cleared, counted));
    end
    check_dropped("drop and clear in one cycle");

    // reg_rst_n alone leaves DROP_SEEN, and the first access after it
    send_drops(2);
    reg_reset_assert();
    reg_reset_release(4);
    reg_read(REG_STATUS, data, 1'b1);
    if (data !== 32'h11) fail($sformatf("STATUS in the first access after a register reset reads %h", data));
    check_dropped("register reset");
    reg_reset_assert();
    reg_reset_release(4);
    reg_read(REG_ID, data, 1'b1);
    if (data !== ID_VALUE) fail($sformatf("ID in the first access after a register reset reads %h", data));
    reg_reset_assert();
    reg_reset_release(4);
    reg_write_register(REG_DROPPED, 32'h0, 1'b1);
    drops_expected = 0;
    check_dropped("clear in the first access after a register reset");

    // a BIST start leaves DROP_SEEN, and so does a refused one
    send_drops(3);
    start_bist("BIST with DROP_SEEN set");
    expect_status(32'h12, 32'hffff_fffe, "BIST busy with DROP_SEEN set");
    reg_write_register(REG_CONTROL, 32'h1);
    expect_status(32'h1a, 32'hffff_fffe, "BIST start while busy with DROP_SEEN set");
    wait_bist_end(closed, "BIST with DROP_SEEN set");
    expect_status(32'h1d, 32'hffff_ffff, "BIST done with DROP_SEEN set");
    check_dropped("after the BIST run");

    // The core reset alone clears DROP_SEEN. Idle can still be low in the
    // first access after it, so that bit is not judged there.
    core_reset_assert();
    core_reset_release(10);
    reg_read(REG_STATUS, data, 1'b1);
    if (data[31:1] !== 31'h0) fail($sformatf("STATUS in the first access after a core reset reads %h", data));
    check_dropped("core reset");
    send_drops(1);
    core_reset_assert();
    core_reset_release(10);
    reg_read(REG_ID, data, 1'b1);
    if (data !== ID_VALUE) fail($sformatf("ID in the first access after a core reset reads %h", data));
    check_dropped("core reset after one drop");

    // core reset alone in mid-traffic: the drops before it are gone
    start = vectors_accepted;
    fork
      send_drops(200, 1);
      begin
        wait (vectors_accepted >= start + 60);
        expect_drop_seen(1'b1, "drops before the core reset");
        core_reset_assert();
        core_reset_release(10);
        expect_progress(1'b1, 20, "rx after the core reset");
      end
    join
    check_dropped("drops around a core reset");

    // both resets with DROP_SEEN set, then an access at once
    core_reset_assert();
    reg_reset_assert();
    repeat (10) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_abandon = 1'b0;
    reg_read(REG_ID, data, 1'b1);
    if (data !== ID_VALUE) fail($sformatf("ID in the first access after both resets reads %h", data));
    expect_status(32'h1, 32'hffff_ffff, "STATUS after both resets");
    check_dropped("registers");
  endtask

  // REGISTER PORT AROUND A CORE RESET
  // Every try moves reg_clk against clk, resets the idle core and makes one
  // access close to the reset. Outside a reset est_ready falls only when a
  // BIST run begins, so its falls count the runs. The reset reaches
  // est_ready at its third clk edge, so a fall at the first two is a run too.
  localparam int RESET_TRIES = 120;

  bit      watch_acks = 1'b0;
  int      acks_for_request = 0;
  realtime ack_rise_time = 0.0;
  realtime ack_fall_time = 0.0;
  int      released_edges = 0;         // rising clk edges since rst_n rose
  int      bist_runs = 0;
  bit      est_ready_high = 1'b0;

  always @(posedge clk) begin
    released_edges = rst_n ? released_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (est_ready_high && est_ready !== 1'b1 && (reset_at_edge ? reset_edges <= 2 : released_edges >= 4)) begin
      bist_runs++;
    end
    est_ready_high = (est_ready === 1'b1);
  end

  always @(posedge reg_req) acks_for_request = 0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (watch_acks && reg_req !== 1'b1) fail("reg_ack rises while reg_req is low");
    if (watch_acks && acks_for_request > 0) fail("reg_ack rises a second time for one request");
    acks_for_request++;
  end

  always @(negedge reg_ack) ack_fall_time = $realtime;

  // figures over the tries
  realtime port_up_low = 0.0;
  realtime port_up_high = 0.0;
  realtime first_ack_low = 0.0;
  realtime first_ack_high = 0.0;
  realtime ack_after_fall_high = 0.0;
  int      port_up_tries = 0;
  int      first_ack_tries = 0;
  int      held_tries = 0;

  task automatic shift_reg_clk(output real shift);
    shift = 0.1 * $urandom_range(49, 1);
    reg_clk_shift_ns = shift;
    wait (reg_clk_shift_ns == 0.0);
    repeat (2) @(negedge reg_clk);
    repeat ($urandom_range(4, 0)) @(negedge clk);
  endtask

  task automatic expect_bist_runs(int runs, string what);
    repeat (200) @(negedge clk);
    if (bist_runs != runs) fail($sformatf("%s: %0d BIST runs began, expected %0d", what, bist_runs, runs));
  endtask

  // An acknowledged start has begun one run, which ends done and idle with
  // no refused second start.
  task automatic expect_one_bist(string what);
    logic [31:0] status;
    longint closed;
    read_status(status);
    if ((status & 32'he) !== 32'h2) begin
      fail($sformatf("%s: STATUS reads %h after the start, expected busy", what, status));
      sram_fault_pkg::bist_window = 1'b0;
      return;
    end
    wait_bist_end(closed, what);
    expect_status(32'h5, 32'hffff_ffff, {what, ": STATUS after the run"});
    expect_bist_runs(1, what);
  endtask

  // access raised in the first or second clk cycle after rst_n rises
  task automatic access_after_reset(int number, int kind, real shift);
    logic [31:0] data;
    bit ok;
    int low_cycles;
    real raise_ns;
    realtime rise;
    string what;
    low_cycles = $urandom_range(8, 3);
    raise_ns = 0.1 * $urandom_range(19, 1);
    what = $sformatf("try %0d, %s raised %.1f ns after rst_n rose from %0d cycles low, reg_clk moved %.1f ns",
                     number, kind == 0 ? "STATUS read" : kind == 1 ? "ID read" : "BIST start",
                     raise_ns, low_cycles, shift);
    if (kind == 2) sram_fault_pkg::bist_window = 1'b1;
    core_reset_assert();
    core_reset_release(low_cycles);
    rise = $realtime;
    #(raise_ns);
    case (kind)
      0: reg_access(1'b0, REG_STATUS, '0, data, ok, 1'b1);
      1: reg_access(1'b0, REG_ID, '0, data, ok, 1'b1);
      default: reg_access(1'b1, REG_CONTROL, 32'h1, data, ok, 1'b1);
    endcase
    if (!ok) return;
    if (first_ack_tries == 0 || ack_rise_time - rise < first_ack_low) first_ack_low = ack_rise_time - rise;
    if (first_ack_tries == 0 || ack_rise_time - rise > first_ack_high) first_ack_high = ack_rise_time - rise;
    first_ack_tries++;
    if (kind == 0 && data !== 32'h1) fail($sformatf("%s: STATUS reads %h, expected 00000001", what, data));
    if (kind == 1 && data !== ID_VALUE) fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
    if (kind == 2) expect_one_bist(what);
    else expect_bist_runs(0, what);
  endtask

  task automatic start_in_reset(int number, real shift);
    logic [31:0] data;
    bit ok;
    int low_cycles;
    string what;
    low_cycles = $urandom_range(10, 5);
    what = $sformatf("try %0d, BIST start raised 2 cycles after rst_n fell for %0d cycles, reg_clk moved %.1f ns",
                     number, low_cycles, shift);
    sram_fault_pkg::bist_window = 1'b1;
    core_reset_assert();
    fork
      core_reset_release(low_cycles);
      begin
        repeat (2) @(negedge clk);
        #(period_ns / 4.0);
        reg_access(1'b1, REG_CONTROL, 32'h1, data, ok, 1'b1);
      end
    join
    if (ok) expect_one_bist(what);
  endtask

  // A read raised well after the reg_clk side has seen the reset waits for
  // the port. It is taken at the first edge with the port up, which lies an
  // access latency before its acknowledge. The latency is that of a read in
  // the same phase with the port long up.
  task automatic port_up_probe(int number, real shift);
    logic [31:0] data;
    bit ok;
    int low_cycles;
    realtime rise;
    realtime raised;
    realtime probe_ack;
    realtime steady_raise;
    realtime taken;
    string what;
    low_cycles = $urandom_range(8, 3);
    core_reset_assert();
    core_reset_release(low_cycles);
    rise = $realtime;
    #(15.0 + 0.1 * $urandom_range(99, 0));
    raised = $realtime;
    what = $sformatf("try %0d, STATUS read raised %.1f ns after rst_n rose from %0d cycles low, reg_clk moved %.1f ns",
                     number, raised - rise, low_cycles, shift);
    reg_access(1'b0, REG_STATUS, '0, data, ok, 1'b1);
    if (!ok) return;
    probe_ack = ack_rise_time;
    if (data !== 32'h1) fail($sformatf("%s: STATUS reads %h, expected 00000001", what, data));
    repeat (6) @(negedge reg_clk);
    steady_raise = $realtime;
    reg_access(1'b0, REG_STATUS, '0, data, ok, 1'b1);
    if (!ok) return;
    taken = probe_ack - (ack_rise_time - (steady_raise + 2.5));
    if (taken <= raised + 5.0) begin
      fail($sformatf("%s: taken %.1f ns after rst_n rose, at the first reg_clk edge, so it did not wait for the port",
                     what, taken - rise));
    end else begin
      if (port_up_tries == 0 || taken - rise < port_up_low) port_up_low = taken - rise;
      if (port_up_tries == 0 || taken - rise > port_up_high) port_up_high = taken - rise;
      port_up_tries++;
    end
    expect_bist_runs(0, what);
  endtask

  // The host holds reg_req for six reg_clk cycles after reg_ack, and rst_n
  // falls while reg_ack is high, so the reset alone ends the acknowledge.
  task automatic ack_held_over_reset(int number, bit start, real shift);
    logic [31:0] data;
    int low_cycles;
    realtime fall;
    string what;
    low_cycles = $urandom_range(24, 3);
    what = $sformatf("try %0d, %s acknowledged as rst_n fell for %0d cycles, reg_clk moved %.1f ns",
                     number, start ? "BIST start" : "STATUS read", low_cycles, shift);
    if (start) sram_fault_pkg::bist_window = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = start;
    reg_addr = start ? REG_CONTROL : REG_STATUS;
    reg_wdata = 32'h1;
    for (int i = 0; i < 40 && reg_ack !== 1'b1; i++) @(negedge reg_clk);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: no reg_ack", what));
      reg_req = 1'b0;
      return;
    end
    data = reg_rdata;
    fork
      begin
        repeat (6) @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack still high 30 ns after it rose", what));
        reg_req = 1'b0;
      end
      begin
        repeat ($urandom_range(4, 0)) @(negedge clk);
        core_reset_assert();
        fall = $realtime;
        if (reg_ack !== 1'b1) fail($sformatf("%s: reg_ack fell before rst_n", what));
        core_reset_release(low_cycles);
      end
    join
    if (ack_fall_time > fall) begin
      if (held_tries == 0 || ack_fall_time - fall > ack_after_fall_high) ack_after_fall_high = ack_fall_time - fall;
      held_tries++;
    end
    if (!start && data !== 32'h1) fail($sformatf("%s: STATUS reads %h, expected 00000001", what, data));
    expect_status(32'h1, 32'hffff_ffff, {what, ": STATUS after the reset"});
    sram_fault_pkg::bist_window = 1'b0;
    expect_bist_runs(int'(start), what);
  endtask

  // A BIST start raised shortly before rst_n falls runs at most once. The
  // reg_clk side takes it at the first reg_clk edge after it is raised, as
  // the port is up and idle. Taken a clk cycle or more before rst_n falls, it
  // reaches the clk side before the reset takes hold, so it has run before
  // the reset or is discarded. Taken two clk cycles or more after, it runs
  // after the reset.
  int  flight_before = 0;
  int  flight_discarded = 0;
  int  flight_after = 0;
  real flight_after_first = 0.0;    // earliest acceptance, against the fall of rst_n
  real flight_other_last = 0.0;     // latest acceptance of a start that did not run after

  task automatic start_before_reset(int number, real shift);
    logic [31:0] data;
    bit ok;
    int low_cycles;
    int runs_before;
    real lead;
    realtime taken;
    realtime fall;
    real offset;
    string what;
    low_cycles = $urandom_range(10, 3);
    lead = 0.1 * $urandom_range(120, 1);
    sram_fault_pkg::bist_window = 1'b1;
    @(negedge clk);
    fork
      begin
        #(25.0 * period_ns + period_ns / 4.0 - lead);
        fork
          reg_access(1'b1, REG_CONTROL, 32'h1, data, ok, 1'b1);
          begin
            @(posedge reg_clk);
            taken = $realtime;
          end
        join
      end
      begin
        repeat (24) @(negedge clk);
        core_reset_assert();
        fall = $realtime;
        core_reset_release(low_cycles);
        runs_before = bist_runs;
      end
    join
    offset = taken - fall;
    what = $sformatf("try %0d, BIST start raised %.1f ns before rst_n fell for %0d cycles and taken at %.1f ns against the fall, reg_clk moved %.1f ns",
                     number, lead, low_cycles, offset, shift);
    if (!ok) return;
    repeat (200) @(negedge clk);
    if (bist_runs > 1) begin
      fail($sformatf("%s: %0d BIST runs began", what, bist_runs));
    end else if (bist_runs > runs_before) begin
      if (offset <= -period_ns) fail($sformatf("%s: the start ran after the reset", what));
      if (flight_after == 0 || offset < flight_after_first) flight_after_first = offset;
      flight_after++;
      expect_one_bist(what);
    end else begin
      if (offset >= 2.0 * period_ns) fail($sformatf("%s: the start never ran after the reset", what));
      if (flight_before + flight_discarded == 0 || offset > flight_other_last) flight_other_last = offset;
      if (bist_runs == 1) flight_before++;
      else flight_discarded++;
      sram_fault_pkg::bist_window = 1'b0;
      expect_status(32'h1, 32'hffff_ffff, {what, ": STATUS after the reset"});
      expect_bist_runs(runs_before, what);
    end
  endtask

  // CORE RESET AROUND A RESULT
  // Interface, Resets: a core reset of three cycles or more may fall at any
  // moment, and a result still inside the block is then lost. A trial
  // sends slot 7 whole and waits for the block to go idle. It sends one
  // vector of slot 7 for its engine and measures the clk edges from the
  // vector's transfer on rx to its result's on det, which also shows that
  // the block works after the trial before. It then sends the same vector
  // again, taken at edge a. The engine offers its result to the empty
  // gather at edge o = a + edges - latency, the specification's latency
  // without contention (2 for engine 0, 3 for engines 1 to 5 and 4 for
  // engines 6 and 7). rst_n falls after edge o - lead and is low at the
  // next low edges, so the gather's reset (from the third edge on) and the
  // engines' copy of it (an edge later) reach the result at the offer, in
  // the tree or at det. The result is lost: det may still show it at an
  // edge where rst_n is low, which the monitor does not count, but it must
  // not come out after the reset, and the RTL's own checks must stay
  // silent. After the last trial every vector of slot 8 must give its
  // result.
  // Engines 0, 3 and 7 take the gather's three paths: straight to the last
  // stage, through one merge node and through two. The part has five
  // trials, at least one on each path, with the gather's reset taking hold
  // from the edge before the offer to the second edge after it and rst_n
  // low at 3 or 5 edges. +reset_offer_sweep
  // runs each of the three engines with lead from 5 down to 0 and low from
  // 3 to 5 instead (make reset-offer).
  localparam int RESET_OFFER_SHORT = 5;
  localparam int RESET_OFFER_VECTORS = 3;

  function automatic int offer_latency(int engine);
    if (engine == 0) return 2;
    if (engine < 6) return 3;
    return 4;
  endfunction

  task automatic reset_offer_trial(int index, int lead, int low);
    int engine;
    longint edges;
    longint offer;
    engine = owner(vector_tone(vectors[index]));
    send_anchor_segment(0);
    wait_idle($sformatf("slot 7 for engine %0d", engine));
    send_vectors(index, 1);
    wait_results($sformatf("engine %0d before the reset", engine), 2000);
    edges = vector_result_cycle[index] - vector_accept_cycle[index];
    offer = edges - offer_latency(engine);
    if (offer < 10) begin
      fail($sformatf("reset_offer: engine %0d gave its result %0d edges after its vector", engine, edges));
      return;
    end
    send_vectors(index, 1);
    $display("reset_offer: engine %0d, result %0d edges after its vector, rst_n falls after edge o - %0d and is low at %0d edges",
             engine, edges, lead, low);
    repeat (int'(offer) - lead - 1) @(negedge clk);
    core_reset_assert();
    core_reset_release(low);
    repeat (20) @(negedge clk);
  endtask

  task automatic run_reset_offer();
    int trials;
    // vector (0 to 2 for engines 0, 3 and 7), edges of lead before the offer, low edges
    int short_list [RESET_OFFER_SHORT][3] = '{'{0, 3, 3}, '{1, 4, 5}, '{1, 2, 3}, '{2, 1, 3}, '{2, 3, 5}};
    trials = 0;
    if ($test$plusargs("reset_offer_sweep")) begin
      watchdog(5000000);
      for (int v = 0; v < RESET_OFFER_VECTORS; v++) begin
        for (int low = 3; low <= 5; low++) begin
          for (int lead = 5; lead >= 0; lead--) begin
            reset_offer_trial(vector_base[0] + v, lead, low);
            trials++;
          end
        end
      end
    end else begin
      watchdog(600000);
      for (int t = 0; t < RESET_OFFER_SHORT; t++) begin
        reset_offer_trial(vector_base[0] + short_list[t][0], short_list[t][1], short_list[t][2]);
        trials++;
      end
    end
    $display("reset_offer: %0d trials with a core reset around a result", trials);
    send_anchor_segment(1);
    wait_idle("slot 8");
    send_vector_segment(1);
    wait_results("slot 8 after the resets");
    check_dropped("reset_offer");
  endtask

  task automatic run_reg_core_reset();
    real shift;
    watchdog(300000);
    watch_acks = 1'b1;
    expect_status(32'h1, 32'hffff_ffff, "STATUS before the tries");
    for (int number = 0; number < RESET_TRIES; number++) begin
      shift_reg_clk(shift);
      bist_runs = 0;
      case (number % 8)
        0, 1, 2: access_after_reset(number, number % 8, shift);
        3: start_in_reset(number, shift);
        4: port_up_probe(number, shift);
        5: ack_held_over_reset(number, (number / 8) % 2 == 1, shift);
        default: start_before_reset(number, shift);
      endcase
    end
    watch_acks = 1'b0;
    // Sign-off reads a FIGURE line as a name and one number, so these
    // ranges are plain lines.
    $display("register port up %.1f to %.1f ns after rst_n rises, %0d tries",
             port_up_low, port_up_high, port_up_tries);
    $display("first reg_ack %.1f to %.1f ns after rst_n rises, access raised 0.1 to 1.9 ns after it, %0d tries",
             first_ack_low, first_ack_high, first_ack_tries);
    $display("reg_ack low at most %.1f ns after rst_n falls, %0d tries",
             ack_after_fall_high, held_tries);
    $display("BIST starts raised before rst_n fell: %0d ran before the reset, %0d were discarded, %0d ran after it",
             flight_before, flight_discarded, flight_after);
    $display("taken against the fall of rst_n: latest that did not run after the reset %.1f ns, earliest that did %.1f ns",
             flight_other_last, flight_after_first);
  endtask

  // SLOT TRACKING RUNS
  // Ends the part when a beat waits on est longer than limit cycles, so that
  // a block whose est stays closed fails with the anchor it holds back.
  task automatic est_stall_watch(int limit);
    fork
      begin
        int waited;
        waited = 0;
        forever begin
          @(negedge clk);
          if (est_valid === 1'b1 && est_ready !== 1'b1 && !reset_at_edge) waited++;
          else waited = 0;
          if (waited > limit) begin
            fail($sformatf("est stuck: beat %0d of anchor %0d of slot %0d waits %0d cycles with est_ready low",
                           est_last, est_rb, est_slot, limit));
            part_ended = 1'b1;
          end
        end
      end
    join_none
  endtask

  // Waits until count more whole anchors of a slot are taken and returns
  // the cycle of the last one.
  task automatic wait_slot_anchors(int slot, int count, output longint at);
    int target;
    target = slot_anchors_sent[slot] + count;
    wait (slot_anchors_sent[slot] >= target);
    at = cycle;
  endtask

  // Waits for the last anchor of a slot whose first vector is held. By
  // then exactly taken vectors of the segment have passed rx and none of
  // them was dropped.
  task automatic wait_held_slot(int slot, int segment, int taken, output longint at, input string what);
    int seen;
    wait_slot_anchors(slot, ANCHORS, at);
    seen = 0;
    for (int i = vector_base[segment]; i < vector_base[segment + 1]; i++) begin
      if (vector_accept_cycle[i] != 0) seen++;
    end
    $display("%s: %0d of %0d vectors taken at rx by its last anchor, cycle %0d", what, seen,
             vector_count(segment), at);
    if (seen != taken) begin
      fail($sformatf("%s: %0d vectors taken at rx by the last anchor of their slot, expected %0d held",
                     what, seen, taken));
    end
    check_dropped({what, " at its last anchor"});
  endtask

  // No result of the segment leaves before the last anchor of its slot.
  task automatic check_results_after(int segment, longint complete_cycle, string what);
    int early;
    early = 0;
    for (int i = vector_base[segment]; i < vector_base[segment + 1]; i++) begin
      if (vector_result_cycle[i] != 0 && vector_result_cycle[i] <= complete_cycle) early++;
    end
    if (early > 0) fail($sformatf("%s: %0d results before the last anchor of their slot", what, early));
  endtask

  task automatic run_announce();
    logic [ANCHOR_BITS-1:0] line;
    int     beats_before;
    int     slot;
    longint announced_complete;
    longint split_complete;
    longint beat0_cycle;
    watchdog(400000);
    est_stall_watch(5000);

    // slot 2 with its vectors
    send_anchor_segment(0);
    wait_idle("slot 2 anchors");
    send_vector_segment(0);
    wait_results("slot 2", 50000);

    // Slot 3 has no vectors and slot 4 follows at once. Beat 0 of anchor 0
    // of slot 4 waits with est_ready low behind the last anchors of slot 3,
    // and the vectors of slot 4 start two cycles after it is presented.
    fork
      begin
        send_anchor_segment(1);
        send_anchor_segment(2, 1'b1);
      end
      begin
        wait (slot_anchors_sent[3] == ANCHORS);
        beats_before = beats_sent;
        repeat (2) @(negedge clk);
        if (est_ready !== 1'b0 || beats_sent != beats_before) begin
          fail("anchor 0 of slot 4 is not held back behind slot 3, so the run does not present an announced slot");
        end
        send_vectors(vector_base[1], 1, 0, 1'b1);
        if (beats_sent != beats_before) fail("beat 0 of anchor 0 of slot 4 was taken before the first vector");
        send_vectors(vector_base[1] + 1, vector_count(1) - 1, 0, 1'b1);
      end
      wait_held_slot(4, 1, 1, announced_complete, "slot 4");
    join
    wait_results("slot 4", 50000);
    check_results_after(1, announced_complete, "slot 4");

    // Beat 0 of anchor 0 of slot 5 alone, a vector of slot 5 taken two
    // cycles after it, and beat 1 after six idle cycles.
    line = anchors[anchor_base[3]];
    slot = anchor_slot(line);
    cut[slot] = 1'b0;
    @(negedge clk);
    est_beat(line[255:0], 1'b0, 0, slot);
    est_valid = 1'b0;
    beat0_cycle = cycle;
    fork
      begin
        send_vectors(vector_base[2], 1);
        if (vector_accept_cycle[vector_base[2]] != beat0_cycle + 2) begin
          fail($sformatf("the first vector of slot %0d is taken %0d cycles after beat 0, not 2", slot,
                         vector_accept_cycle[vector_base[2]] - beat0_cycle));
        end
        send_vectors(vector_base[2] + 1, vector_count(2) - 1, 0, 1'b1);
      end
      begin
        repeat (6) @(negedge clk);
        est_beat(line[511:256], 1'b1, 9'h155, slot ^ 4'ha);
        anchors_sent++;
        slot_anchors_sent[slot]++;
        send_anchors(anchor_base[3] + 1, ANCHORS - 1, 1'b1);
      end
      wait_held_slot(slot, 2, 1, split_complete, "slot 5");
    join
    wait_results("slot 5", 50000);
    check_results_after(2, split_complete, "slot 5");
    check_engine_counts("announce");
    check_dropped("announce");
  endtask

  task automatic run_idle_slots();
    longint following_complete;
    int following;
    watchdog(500000);
    est_stall_watch(5000);

    // slot 8 with its vectors
    send_anchor_segment(0);
    wait_idle("slot 8 anchors");
    send_vector_segment(0);
    wait_results("slot 8", 50000);

    // Slots 9 and 10 have anchors and no vectors, so only anchor 0 of slot
    // 10 can free the banks of slot 8, and anchor 0 of slot 11 those of
    // slot 9. The first vector of slot 11 comes with its anchor 0.
    following = anchor_slot(anchors[anchor_base[3]]);
    fork
      begin
        send_anchor_segment(1);
        send_anchor_segment(2, 1'b1);
        send_anchor_segment(3, 1'b1);
      end
      begin
        wait (est_valid === 1'b1 && est_last === 1'b0 && est_rb == 9'd0 && est_slot == 4'(following));
        send_vector_segment(1, 0, 1'b1);
      end
      wait_held_slot(following, 1, 1, following_complete, "slot 11");
    join
    wait_results("slot 11", 50000);
    check_results_after(1, following_complete, "slot 11");
    check_engine_counts("idle_slots");
    check_dropped("idle_slots");
  endtask

  task automatic run_resend();
    longint again_start;
    longint again_complete;
    longint third_complete;
    int     third_start;
    int     held;
    watchdog(400000);
    est_stall_watch(10000);

    // The first copy of slot 7 stops after anchor 131, once engines 0 to 2
    // hold all their words, and anchor 133 cuts it. A vector of slot 7
    // taken after anchor 0 is held until the cut and then dropped.
    fork
      send_anchor_segment(0);
      begin
        wait (slot_anchors_sent[7] >= 1);
        send_vector_segment(0, 0, 1'b1);
      end
    join
    repeat (1000) @(negedge clk);
    if (rx_ready !== 1'b0) fail("rx_ready high with a vector of the arriving slot 7 to hold");
    expect_register(REG_DROPPED, 32'h0, 32'hffff_ffff, "vector of slot 7 held before the cut: DROPPED");
    send_anchor_segment(1);
    repeat (20) @(negedge clk);
    check_dropped("slot 7 cut at anchor 133");

    // Slot 7 again in full, with vectors from anchor 0 on. Every engine
    // must read the new anchors.
    fork
      send_anchor_segment(2);
      begin
        wait_slot_anchors(7, 1, again_start);
        send_vector_segment(1, 0, 1'b1);
      end
      wait_held_slot(7, 1, 1, again_complete, "second copy of slot 7");
    join

    // And once more after it completed. Vectors of the second copy stay in
    // the engines behind det_ready, so the first words of the third copy
    // must wait for them, and the vectors taken after its anchor 0 read the
    // third copy.
    for (int i = 0; i < 1000 && rx_ready !== 1'b1; i++) @(negedge clk);
    det_ready_hold = 3000;
    third_start = slot_anchors_sent[7];
    fork
      send_anchor_segment(3, 1'b1);
      begin
        @(negedge clk);
        send_vector_segment(2, 0, 1'b1);
      end
      begin
        repeat (1500) @(negedge clk);
        held = slot_anchors_sent[7] - third_start;
        $display("third copy anchors taken while vectors of the second copy are queued: %0d", held);
        if (held > 2) fail($sformatf("est takes %0d anchors of the third copy while vectors of the second are queued", held));
      end
      wait_held_slot(7, 2, 1, third_complete, "third copy of slot 7");
    join
    wait_results("slot 7", 50000);
    check_results_after(1, again_complete, "second copy of slot 7");
    check_results_after(2, third_complete, "third copy of slot 7");
    check_engine_counts("resend");
    check_dropped("resend");
  endtask

  // CUT COPIES
  int rx_waited = 0;                   // cycles the vector on rx has waited with rx_ready low

  always @(negedge clk) begin
    rx_waited = (rx_valid && rx_ready !== 1'b1 && !reset_at_edge) ? rx_waited + 1 : 0;
  end

  // Sends a segment whose vectors must all be dropped, and checks that
  // none gives a result and that DROPPED counts them. Stray results are
  // counted here rather than failed one by one, so that the error limit
  // does not end the part first. A vector that waits limit cycles fails
  // the step, and a core reset then empties the block, so that the later
  // steps of the run are still judged.
  task automatic send_cut_vectors(int segment, int limit, string what);
    int  results_before;
    int  taken_before;
    int  waiting;
    int  taken [ENGINES];
    bit  stalled;
    results_before = results_seen;
    taken_before = vectors_accepted;
    for (int e = 0; e < ENGINES; e++) stray_results[e] = 0;
    stray_results_counted = 1'b1;
    fork
      begin
        fork
          send_vector_segment(segment);
          while (rx_waited < limit) @(negedge clk);
        join_any
        disable fork;
      end
    join
    stalled = (rx_waited >= limit);
    rx_valid = 1'b0;

    if (stalled) begin
      waiting = vector_base[segment] + vectors_accepted - taken_before;
      fail($sformatf("%s: rx_ready low for %0d cycles, %0d of %0d vectors taken, vector %0d (tone %0d, engine %0d) waits",
                     what, limit, vectors_accepted - taken_before, vector_count(segment),
                     waiting - vector_base[segment], vector_tone(vectors[waiting]),
                     owner(vector_tone(vectors[waiting]))));
    end else begin
      repeat (1000) @(negedge clk);
    end
    if (results_seen != results_before) begin
      fail($sformatf("%s: %0d results for vectors that must be dropped", what, results_seen - results_before));
    end

    // engines that kept vectors
    if (stalled || results_seen != results_before) begin
      for (int e = 0; e < ENGINES; e++) taken[e] = 0;
      for (int i = vector_base[segment]; i < vector_base[segment + 1]; i++) begin
        if (vector_accept_cycle[i] != 0) taken[owner(vector_tone(vectors[i]))]++;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (stray_results[e] < taken[e]) begin
          fail($sformatf("%s: engine %0d has given %0d results for %0d vectors taken", what, e,
                         stray_results[e], taken[e]));
        end
      end
    end

    if (stalled) begin
      core_reset_assert();
      core_reset_release(10);
      repeat (100) @(negedge clk);
      stray_results_counted = 1'b0;
      $display("%s: core reset after the stall, the run goes on", what);
      return;
    end
    stray_results_counted = 1'b0;
    if (rx_ready !== 1'b1) fail($sformatf("%s: rx_ready %b after the vectors were dropped", what, rx_ready));
    check_dropped(what);
  endtask

  task automatic run_resend_cut();
    longint first_anchor;
    longint complete;
    watchdog(700000);
    est_stall_watch(10000);

    // slot 6 with its vectors held from anchor 0 on
    fork
      send_anchor_segment(0);
      begin
        wait_slot_anchors(6, 1, first_anchor);
        send_vector_segment(0, 0, 1'b1);
      end
      wait_held_slot(6, 0, 1, complete, "slot 6");
    join
    wait_results("slot 6", 50000);
    check_results_after(0, complete, "slot 6");

    // Slot 6 again, cut by the gap after anchor 202, and its vectors 3,000
    // cycles later. The copy has replaced the first in engines 0 to 5, and
    // engine 5 has 33 of its 35 words.
    send_anchor_segment(1);
    repeat (3000) @(negedge clk);
    send_cut_vectors(1, 2000, "slot 6 cut after anchor 202");

    // Slot 7 twice back to back, the second copy cut by the gap after
    // anchor 50. The last word of the first copy can reach engine 7 after
    // anchor 0 of the second was accepted, and must not make slot 7
    // complete again.
    send_anchor_segment(2);
    send_anchor_segment(3, 1'b1);
    repeat (200) @(negedge clk);
    send_cut_vectors(2, 2000, "slot 7 sent again at once and cut after anchor 50");

    // Slot 8 with its vectors, then again up to anchor 75, cut by anchor 0
    // of slot 9. The vectors of slot 8 behind that anchor 0 are dropped,
    // and slot 9 then works as usual.
    send_anchor_segment(4);
    wait_idle("slot 8 anchors");
    send_vector_segment(3);
    wait_results("slot 8", 50000);
    fork
      begin
        send_anchor_segment(5);
        send_anchor_segment(6, 1'b1);
      end
      begin
        wait (slot_anchors_sent[9] >= 1);
        send_cut_vectors(4, 2000, "slot 8 cut after anchor 75 by slot 9");
        send_vector_segment(5, 0, 1'b1);
      end
    join
    wait_results("slot 9", 50000);

    // Anchors 0 to 34 of slot 10, all the words of engine 0, then anchor 0
    // alone of slots 11 to 2, each cut by the next. Slot 1 is then the
    // newest, 8 ahead of slot 9, which is neither older nor newer, and only
    // the loss of its completion drops its vectors.
    send_anchors(anchor_base[7], 36);

    // Anchor 0 of slot 11 is written before the next is sent, while slot 10
    // is still the newest, so that engine 0 gives it the bank of slot 9.
    // Sent at once, it would find both banks free and take bank 0 (slot 10).
    wait_idle("slot 11 anchor 0");
    send_anchors(anchor_base[7] + 36, anchor_count(7) - 36);
    wait_idle("slot 2 anchor 0");
    send_cut_vectors(6, 2000, "slot 9 eight behind the newest slot");
    check_engine_counts("resend_cut");
    check_dropped("resend_cut");
  endtask

  // COMPLETE SLOTS KEPT
  // A slot sent again ends the completion of that slot alone. Each part
  // ends with vectors of a slot that is complete, the newest and readable
  // in every bank, after the router's list of complete slots has changed
  // around it; every one of them must give its result.
  task automatic run_resend_kept();
    longint first_anchor;
    longint complete;
    watchdog(700000);
    est_stall_watch(10000);

    // Slot 3 with its vectors held from anchor 0 on, then slot 4 twice
    // with no vectors, the copy once the first has completed. Anchor 0 of
    // the copy ends the completion of slot 4, and the copy completes again
    // while slot 3 is complete.
    fork
      send_anchor_segment(0);
      begin
        wait_slot_anchors(3, 1, first_anchor);
        send_vector_segment(0, 0, 1'b1);
      end
      wait_held_slot(3, 0, 1, complete, "slot 3");
    join
    wait_results("slot 3", 50000);
    check_results_after(0, complete, "slot 3");
    send_anchor_segment(1);
    wait_idle("slot 4");
    send_anchor_segment(2);
    repeat (1500) @(negedge clk);
    send_vector_segment(1);
    wait_results("slot 3 after slot 4 was sent again", 50000);
    check_dropped("slot 3 after slot 4 was sent again");

    // Slots 8 and 9, slot 8 again, vectors of slot 9, which make it the
    // newest and end the completion of slot 8's copy, then slot 10 with
    // no vectors, which completes while slot 9 is complete.
    fork
      send_anchor_segment(3);
      begin
        wait_slot_anchors(8, 1, first_anchor);
        send_vector_segment(2, 0, 1'b1);
      end
      wait_held_slot(8, 2, 1, complete, "slot 8");
    join
    wait_results("slot 8", 50000);
    check_results_after(2, complete, "slot 8");
    send_anchor_segment(4);
    send_anchor_segment(5, 1'b1);
    wait_idle("slot 8 sent again");
    send_vector_segment(3);
    wait_results("slot 9", 50000);
    send_anchor_segment(6);
    repeat (1500) @(negedge clk);
    send_vector_segment(4);
    wait_results("slot 9 after slot 10", 50000);
    check_engine_counts("resend_kept");
    check_dropped("resend_kept");
  endtask

  // PARTS
  // Every count, queue and record of a part, and the settings that a part
  // may leave behind. The cycle records are cleared as well, because a
  // part reads a vector as taken when its cycle is not 0.
  task automatic clear_bookkeeping();
    for (int e = 0; e < ENGINES; e++) begin
      expected[e].delete();
      engine_vectors[e] = 0;
      engine_results[e] = 0;
      scan_results[e] = 0;
      engine_first_result[e] = 0;
      engine_last_result[e] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      cut[s] = 1'b0;
      slot_anchors_sent[s] = 0;
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vector_accept_cycle[i] = 0;
      vector_result_cycle[i] = 0;
    end
    drops_expected = 0;
    vectors_accepted = 0;
    results_seen = 0;
    first_accept_cycle = -1;
    last_result_cycle = -1;
    scan_vectors_made = 0;
    drop_vectors_made = 0;
    anchors_sent = 0;
    beats_sent = 0;
    det_ready_percent = 100;
    det_ready_hold = 0;
    stray_results_counted = 1'b0;
    sram_fault_pkg::stuck_macro = -1;
    sram_fault_pkg::bist_window = 1'b0;
    sram_fault_pkg::watch_write_data = 1'b0;

    // register port around a core reset
    watch_acks = 1'b0;
    acks_for_request = 0;
    bist_runs = 0;
    port_up_low = 0.0;
    port_up_high = 0.0;
    first_ack_low = 0.0;
    first_ack_high = 0.0;
    ack_after_fall_high = 0.0;
    port_up_tries = 0;
    first_ack_tries = 0;
    held_tries = 0;
    flight_before = 0;
    flight_discarded = 0;
    flight_after = 0;
    flight_after_first = 0.0;
    flight_other_last = 0.0;
  endtask

  // Both resets as at power-on, with every port of the bench idle, so that
  // the second part starts from the state it would have after power_on.
  task automatic separate_parts();
    est_valid = 1'b0;
    rx_valid = 1'b0;
    reg_req = 1'b0;
    scan_mode = 1'b0;
    shift_clock = 1'b0;
    reg_clk_shift_ns = 0.0;
    repeat (4) @(negedge clk);
    core_reset_assert();
    reg_reset_assert();
    repeat (20) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_abandon = 1'b0;
    repeat (10) @(negedge reg_clk);
  endtask

  // Runs the part named by test until it returns or a watchdog or the
  // error limit stops it. Whatever it left running is ended with it. The
  // part runs in a process of its own with join_none, because Verilator
  // can split a long initial block between a join_any and its fork.
  task automatic run_part();
    int fill_reads_before;
    part_errors = errors;
    part_ended = 1'b0;
    fill_reads_before = sram_fault_pkg::fill_reads;
    fork
      begin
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
          "registers": run_registers();
          "announce": run_announce();
          "idle_slots": run_idle_slots();
          "resend": run_resend();
          "resend_cut": run_resend_cut();
          "resend_kept": run_resend_kept();
          "reg_core_reset": run_reg_core_reset();
          "reset_offer": run_reset_offer();
          default: fail($sformatf("unknown run %s", test));
        endcase
        part_ended = 1'b1;
      end
    join_none
    wait (part_ended);
    disable fork;
    if (sram_fault_pkg::check_fills && results_seen > 0 && sram_fault_pkg::fill_reads == fill_reads_before) begin
      fail("the SRAM model judged no read for the fill check");
    end
  endtask

  // MAIN
  initial begin
    string second;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("then=%s", second)) second = "";
    run_name = second == "" ? test : {test, "+", second};
    clear_bookkeeping();
    load_case();
    power_on();
    run_part();
    if (second != "") begin
      report_part();
      separate_parts();
      test = second;
      clear_bookkeeping();
      load_case();
      run_part();
      report_part();
    end
    finish_run();
  end

endmodule
