`timescale 1ns / 1ps

package mutant_probe_pkg;

  // INSTANCES
  int engine_probes = 0;
  int collar_probes = 0;

  // MUTANT 6
  longint head_words = 0;
  longint unmarked_blocked = 0;  // word without the start mark, no bank free
  longint start_waits = 0;       // start word, no bank free
  longint fill_drops = 0;        // word accepted with no filling bank of its slot

  // MUTANT 11
  longint enables = 0;
  longint enables_closed = 0;    // datapath register enable with datapath_enable low
  longint uses = 0;
  longint stale_uses = 0;        // value made at an edge where the gate was closed

  // MUTANT 91
  longint posts = 0;
  longint posts_outside = 0;     // post whose operands were loaded outside an issue cycle
  longint extra_loads = 0;       // open datapath edges without issue_valid

  // MUTANT 15
  longint compared = 0;
  longint flag_differences = 0;
  longint resets = 0;            // core reset releases seen by a collar
  longint flags_set = 0;         // of those, releases after which the modelled flag rose

  // BENCH ASSUMPTIONS
  longint unknown_samples = 0;
  longint misaligned = 0;        // writeback that is not the issue six edges before

endpackage

// Bound into every engine. Every condition is sampled at the rising clk
// edge that ends the cycle, from the first edge after the power-on reset.
module engine_mutant_probe
  import engine_pkg::*;
  import mutant_probe_pkg::*;
#(
  parameter int LANES = 6
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        datapath_enable,

  // ANCHOR STORE
  input logic        anchor_valid,
  input logic        anchor_start,
  input logic        start_found,
  input logic        fill_found,
  input logic        accept,

  // READ REGISTER AND LANES
  input logic        access_valid,   // word in the read register is read
  input logic        load_a,
  input logic        load_b,
  input issue_t      issue,
  input issue_t      writeback,
  input logic [3:0]  norm_write,
  input logic [23:0] value_write,
  input logic        result_start,

  // RECIPROCAL SQUARE ROOT
  input logic        normalize_valid,
  input logic        lookup_valid,
  input logic        issue_valid,
  input logic        post_valid
);

  localparam int LANE_STAGES = 6;  // operand to result register of a lane

  // ENABLES IN LANE_OPERANDS
  function automatic bit value_enable(issue_t work);
    bit hit;
    hit = 1'b0;
    for (int word = 0; word < 6; word++) begin
      for (int value = 0; value < 8; value++) begin
        if (work.interp && work.word == 3'(word) && work.step == 3'(value / LANES)) hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic bit sum_enable(issue_t work);
    bit hit;
    hit = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (work.dot && work.term == 3'd7 && work.round == 2'((4 + index) / LANES)) hit = 1'b1;
    end
    return hit;
  endfunction

  // HISTORY
  // The reset copies start high from all ones, so counting waits for the
  // power-on reset to reach the engine and end.
  bit     reset_seen = 1'b0;
  bit     counting = 1'b0;
  longint rise = 0;          // rising clk edges so far
  longint last_closed = -1;  // last edge at which the datapath gate stayed closed
  longint chain = 0;         // issue edge of the first term of the present lane sum
  longint chain_start [8];   // by issue edge modulo 8
  issue_t issued [8];
  logic [2:0] issue_history = 3'b000;  // issue_valid of the last three cycles

  initial begin
    for (int i = 0; i < 8; i++) begin
      chain_start[i] = 0;
      issued[i] = '0;
    end
    engine_probes++;
  end

  always @(posedge clk) begin
    bit open;
    bit first;
    bit enable_any;
    bit lane_use;
    bit read_use;
    int back;

    rise++;
    if (rst_n === 1'b0) reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1) counting = 1'b1;
    open = datapath_enable === 1'b1 || scan_en === 1'b1;

    // Lane sums
    // A lane starts a new sum on every job but the later dot terms.
    first = !issue.dot || issue.term == 3'd0;
    if (first) chain = rise;
    chain_start[rise % 8] = chain;
    issued[rise % 8] = issue;

    if (counting) begin
      if ($isunknown({rst_n, scan_en, datapath_enable, anchor_valid, anchor_start, start_found,
                      fill_found, accept, access_valid, load_a, load_b, issue, writeback,
                      norm_write, value_write, result_start, normalize_valid, lookup_valid,
                      issue_valid, post_valid})) begin
        unknown_samples++;
      end

      // MUTANT 6
      if (anchor_valid) head_words++;
      if (anchor_valid && !anchor_start && !start_found) unmarked_blocked++;
      if (anchor_valid && anchor_start && !start_found) start_waits++;
      if (accept && !anchor_start && !fill_found) fill_drops++;

      // MUTANT 11, ENABLES
      enable_any = load_a || load_b || value_enable(writeback) || sum_enable(writeback)
                   || |norm_write || |value_write || result_start
                   || normalize_valid || lookup_valid || issue_valid || post_valid;
      if (enable_any) begin
        enables++;
        if (!datapath_enable) enables_closed++;
      end

      // MUTANT 11, USES
      // The read register was loaded at the previous edge, a lane result
      // at the edges from the issue of its first term on, and a rsqrt sum
      // at the three edges from its issue.
      read_use = access_valid || (issue.interp && issue.step == 3'd0);
      if (read_use) begin
        uses++;
        if (last_closed >= rise - 1) stale_uses++;
      end

      lane_use = value_enable(writeback) || sum_enable(writeback) || |norm_write || |value_write;
      if (lane_use) begin
        back = int'((rise - LANE_STAGES) % 8);
        uses++;
        if (issued[back] != writeback) misaligned++;
        if (last_closed >= chain_start[back]) stale_uses++;
      end

      if (post_valid) begin
        uses++;
        if (last_closed >= rise - 3) stale_uses++;
      end

      // MUTANT 91
      if (post_valid) begin
        posts++;
        if (!issue_history[2]) posts_outside++;
      end
      if (open && !issue_valid) extra_loads++;
    end

    issue_history = {issue_history[1:0], issue_valid === 1'b1};
    if (!open) last_closed = rise;
  end

endmodule

// Bound into every BIST collar. It runs the flag of mutant 15 beside the
// real one, from the same pins.
module collar_mutant_probe
  import engine_pkg::*;
  import mutant_probe_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input bist_command_t bist,
  input logic [127:0]  ram_read_data,
  input logic          expect_even,
  input logic          expect_odd,
  input logic          fail
);

  // MUTANT FLAG
  logic mutant_check = 1'b0;
  logic mutant_fail = 1'b0;
  logic mutant_mismatch;

  assign mutant_mismatch = mutant_check && ram_read_data != {64{expect_odd, expect_even}};

  always @(posedge clk) begin
    if (!rst_n) begin
      mutant_check <= 1'b0;
    end else begin
      mutant_check <= !bist.write;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mutant_fail <= 1'b0;
    end else if (bist.clear) begin
      mutant_fail <= 1'b0;
    end else if (mutant_mismatch) begin
      mutant_fail <= 1'b1;
    end
  end

  // COMPARE
  bit reset_seen = 1'b0;
  bit counting = 1'b0;
  bit reset_before = 1'b1;
  bit watching = 1'b0;  // released from reset, modelled flag not yet set

  initial collar_probes++;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1) counting = 1'b1;

    if (counting) begin
      if ($isunknown({rst_n, bist, ram_read_data, expect_even, expect_odd, fail, mutant_fail})) begin
        unknown_samples++;
      end

      if (bist.enable && !bist.clear) begin
        compared++;
        if (mutant_fail != fail) flag_differences++;
      end

      if (rst_n && reset_before) begin
        resets++;
        watching = 1'b1;
      end else if (watching && mutant_fail) begin
        flags_set++;
        watching = 1'b0;
      end
      if (!rst_n || bist.clear) watching = 1'b0;
    end

    reset_before = !rst_n;
  end

endmodule

// One line a condition at the end of the run.
module mutant_probe_report;

  import mutant_probe_pkg::*;

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
  end

  final begin
    $display("PROBE %s m6 blocked=%0d head_words=%0d start_waits=%0d drops=%0d",
             test, unmarked_blocked, head_words, start_waits, fill_drops);
    $display("PROBE %s m11a closed=%0d enables=%0d", test, enables_closed, enables);
    $display("PROBE %s m11b stale=%0d uses=%0d", test, stale_uses, uses);
    $display("PROBE %s m91 outside=%0d posts=%0d extra_loads=%0d", test, posts_outside, posts, extra_loads);
    $display("PROBE %s m15 differences=%0d compared=%0d resets=%0d flags_set=%0d",
             test, flag_differences, compared, resets, flags_set);
    $display("PROBE %s bench engines=%0d collars=%0d unknown=%0d misaligned=%0d",
             test, engine_probes, collar_probes, unknown_samples, misaligned);
  end

endmodule

// BINDINGS
bind qrd mutant_probe_report u_mutant_probe_report ();

bind qrd_engine engine_mutant_probe #(.LANES(LANES)) u_mutant_probe (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .datapath_enable(datapath_enable),
  .anchor_valid(anchor_valid),
  .anchor_start(anchor.start),
  .start_found(u_store.start_found),
  .fill_found(u_store.fill_found),
  .accept(u_store.accept),
  .access_valid(u_sequencer.access_2.valid),
  .load_a(load_a),
  .load_b(load_b),
  .issue(issue),
  .writeback(writeback),
  .norm_write(norm_write),
  .value_write(u_output.value_write),
  .result_start(result_start),
  .normalize_valid(u_rsqrt.normalize_valid),
  .lookup_valid(u_rsqrt.lookup_valid),
  .issue_valid(u_rsqrt.issue_valid),
  .post_valid(u_rsqrt.post_valid)
);

bind bist_collar collar_mutant_probe u_mutant_probe (
  .clk(clk),
  .rst_n(rst_n),
  .bist(bist),
  .ram_read_data(ram_read_data),
  .expect_even(expect_even),
  .expect_odd(expect_odd),
  .fail(fail)
);
