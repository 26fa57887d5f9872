`timescale 1ns / 1ps

module gate_bist_tb;

  import gate_probe_pkg::*;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIST_FAIL = 8'h02;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_DONE_IDLE = 32'h5;

  // March C- in two backgrounds touches every word with five reads and five
  // writes per background.
  localparam int MARCH_READS = 2 * 5 * 256;
  localparam int MARCH_WRITES = 2 * 5 * 256;

  localparam int POLLS = 400;          // STATUS reads before the run counts as hung
  localparam int ACCESS_WAIT = 400;    // reg_clk cycles for one handshake phase

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h0;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          est_ready;
  wire          rx_ready;
  wire          det_valid;
  wire  [415:0] det_data;
  wire  [71:0]  scan_out;

  // Functional inputs rest at 0 and scan stays off.
  qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .est_valid(1'b0),
    .est_data(256'd0),
    .est_last(1'b0),
    .est_rb(9'd0),
    .est_slot(4'd0),
    .est_ready(est_ready),
    .rx_valid(1'b0),
    .rx_data(128'd0),
    .rx_tone(12'd0),
    .rx_symbol(4'd0),
    .rx_slot(4'd0),
    .rx_ready(rx_ready),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_ready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(72'd0),
    .scan_out(scan_out)
  );

  bind fakeram_256x128 gate_sram_probe u_probe (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .macro_id(macro_id)
  );

  bind qrd_engine gate_engine_probe u_probe (
    .clk(clk),
    .bist_en(bist_en)
  );

  // CLOCKS
  // reg_clk starts 1.37 ns late, so its edges never meet those of clk.
  initial begin
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // FAILURES
  int    failures = 0;
  string case_name = "clean";

  function automatic void fail(string message);
    failures++;
    $error("gate bist %s: %s", case_name, message);
  endfunction

  // REGISTER PORT
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (waited = 0; reg_ack !== 1'b1 && waited < ACCESS_WAIT; waited++) @(negedge reg_clk);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for register %h, reg_ack %b", address, reg_ack));
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    for (waited = 0; reg_ack !== 1'b0 && waited < ACCESS_WAIT; waited++) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays %b after register %h", reg_ack, address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // EST AND RX CLOSED
  int est_closed = 0;
  int rx_closed = 0;
  int ports_unknown = 0;

  always @(negedge clk) begin
    if (counting) begin
      if ($isunknown({est_ready, rx_ready})) ports_unknown++;
      if (est_ready === 1'b0) est_closed++;
      if (rx_ready === 1'b0) rx_closed++;
    end
  end

  // SRAM READ CHECK
  always @(negedge clk) begin
    if (sram_fault_pkg::check_reads && sram_fault_pkg::read_errors > 0) begin
      fail(sram_fault_pkg::read_error_text);
      sram_fault_pkg::read_errors = 0;
    end
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("still running after 200 us");
    $finish;
  end

  // RUN
  initial begin
    int          fault;
    int          expected;
    int          bit_index;
    bit          value;
    logic [31:0] status;
    logic [31:0] fail_flags;
    logic [31:0] expected_flags;
    int          polls;
    realtime     start_time;

    if (!$value$plusargs("fault=%d", fault)) fault = -1;
    if (!$value$plusargs("expect=%d", expected)) expected = fault;
    if (fault >= 0) case_name = $sformatf("sram%0d", fault);
    bit_index = fault < 0 ? 0 : (37 * fault + 5) % 128;
    value = fault < 0 ? 1'b0 : fault[0];
    expected_flags = expected < 0 ? 32'h0 : 32'h1 << expected;

    // Power-on reset of both domains
    repeat (40) @(negedge clk);
    #0.25;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    sram_fault_pkg::read_errors = 0;
    sram_fault_pkg::check_reads = 1'b1;

    // Instances found by the probes
    if (stray_srams > 0) fail($sformatf("%0d SRAM models carry an id outside 0 to 15", stray_srams));
    if (stray_engines > 0) fail($sformatf("%0d engines carry no engine number", stray_engines));
    for (int m = 0; m < SRAMS; m++) begin
      if (sram_instances[m] != 1) begin
        fail($sformatf("%0d SRAM instances answer to SRAM %0d", sram_instances[m], m));
      end else if (engine_of(sram_path[m]) != m / 2
                   || !ends_with(sram_path[m], $sformatf(".u_bank%0d.u_ram", m % 2))) begin
        fail($sformatf("SRAM %0d is %s, which is not engine %0d bank %0d", m, sram_path[m], m / 2, m % 2));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_instances[e] != 1) fail($sformatf("%0d instances answer to engine %0d", engine_instances[e], e));
    end

    reg_read(REG_STATUS, status);
    if (status !== STATUS_IDLE) fail($sformatf("STATUS before the run reads %h, expected %h", status, STATUS_IDLE));

    // Fault and start
    sram_fault_pkg::stuck_macro = fault;
    sram_fault_pkg::stuck_bit = bit_index;
    sram_fault_pkg::stuck_value = value;
    if (fault >= 0) begin
      $display("gate bist %s: SRAM %0d (%s) reads bit %0d stuck at %0d", case_name, fault, sram_path[fault],
               bit_index, value);
    end else begin
      $display("gate bist %s: no fault", case_name);
    end
    clear_counts();
    counting = 1'b1;
    start_time = $realtime;
    reg_write_register(REG_CONTROL, 32'h1);

    // Wait for done
    status = 'x;
    for (polls = 0; polls < POLLS; polls++) begin
      reg_read(REG_STATUS, status);
      if (status === STATUS_DONE_IDLE || $isunknown(status) || status[3]) break;
    end
    counting = 1'b0;
    if (status !== STATUS_DONE_IDLE) begin
      fail($sformatf("STATUS reads %h after %0d polls, expected %h", status, polls, STATUS_DONE_IDLE));
    end

    // Result
    reg_read(REG_BIST_FAIL, fail_flags);
    if (fail_flags !== expected_flags) begin
      fail($sformatf("BIST_FAIL reads %h, expected %h", fail_flags, expected_flags));
    end
    reg_read(REG_STATUS, status);
    if (status !== STATUS_DONE_IDLE) fail($sformatf("STATUS reads %h after BIST_FAIL, expected %h", status,
                                                    STATUS_DONE_IDLE));

    // What the run did at the macros and engines
    for (int m = 0; m < SRAMS; m++) begin
      if (reads[m] != MARCH_READS || writes[m] != MARCH_WRITES || unknown_enables[m] != 0) begin
        fail($sformatf("SRAM %0d saw %0d reads, %0d writes and %0d unknown enables, expected %0d and %0d",
                       m, reads[m], writes[m], unknown_enables[m], MARCH_READS, MARCH_WRITES));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (bist_cycles[e] != bist_cycles[0] || bist_cycles[e] == 0 || unknown_bist[e] != 0) begin
        fail($sformatf("engine %0d had bist_en high for %0d cycles and unknown for %0d, engine 0 for %0d",
                       e, bist_cycles[e], unknown_bist[e], bist_cycles[0]));
      end
    end
    if (ports_unknown > 0) fail($sformatf("est_ready or rx_ready unknown in %0d cycles", ports_unknown));

    $display("gate bist %s: BIST_FAIL %h, expected %h, STATUS %h", case_name, fail_flags, expected_flags, status);
    $display("gate bist %s: run of %0d clk cycles at every engine, est closed %0d and rx closed %0d cycles",
             case_name, bist_cycles[0], est_closed, rx_closed);
    $display("gate bist %s: %0d reads and %0d writes at each of %0d SRAMs, %0d STATUS polls",
             case_name, reads[0], writes[0], SRAMS, polls + 1);
    $display("FIGURE gate_bist_cycles %0d", bist_cycles[0]);
    $display("FIGURE gate_bist_closed_cycles %0d", est_closed);
    $display("gate bist %s: simulated %0.1f ns in all, %0.1f ns from the start write", case_name, $realtime,
             $realtime - start_time);
    if (failures == 0) begin
      $display("gate bist PASS: %s, BIST_FAIL %h, STATUS %h, run %0d cycles, %0.1f ns simulated", case_name,
               fail_flags, status, bist_cycles[0], $realtime);
    end else begin
      $error("gate bist FAIL: %s, %0d checks failed", case_name, failures);
    end
    $finish;
  end

endmodule
