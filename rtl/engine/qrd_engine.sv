// One engine: anchor banks, vector queue, lanes and reciprocal square root for a share of the tones.
module qrd_engine
  import engine_pkg::*;
#(
  parameter int LANES = 6  // 3 to 6, set from the first synthesis
) (
  input  logic         clk,
  input  logic         rst_n,

  // ANCHOR WORDS
  input  logic         anc_valid,
  output logic         anc_ready,
  input  logic         anc_start,
  input  logic [3:0]   anc_slot,
  input  logic [7:0]   anc_addr,
  input  logic [127:0] anc_data,

  // VECTORS
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [127:0] vec_data,
  input  logic [5:0]   vec_index,
  input  logic [16:0]  vec_weight,
  input  logic [11:0]  vec_tone,
  input  logic [3:0]   vec_symbol,
  input  logic [3:0]   vec_slot,
  input  logic         vec_newest_valid,
  input  logic [3:0]   vec_newest_slot,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [415:0] res_data,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // DATAPATH CLOCK
  logic datapath_enable;
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gclk(datapath_clk)
  );

  // INPUT STAGE
  logic          anchor_valid;
  anchor_word_t  anchor;
  logic          anchor_pop;
  logic          newest_valid;
  logic [3:0]    newest_slot;
  bist_command_t bist;
  logic          head_valid;
  vector_t       head;
  logic          head_pop;
  logic [15:0]   queued_slots;

  engine_input u_input (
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
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear(bist_clear),
    .anchor_valid(anchor_valid),
    .anchor(anchor),
    .anchor_pop(anchor_pop),
    .newest_valid(newest_valid),
    .newest_slot(newest_slot),
    .bist(bist),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .queued_slots(queued_slots)
  );

  // ANCHOR STORE
  logic [15:0]     active_slots;
  logic            read_valid;
  logic            read_bank;
  logic [7:0]      read_address;
  logic [127:0]    read_data;
  logic [1:0]      bank_readable;
  logic [1:0][3:0] bank_tag;

  anchor_store u_store (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .anchor_valid(anchor_valid),
    .anchor(anchor),
    .anchor_pop(anchor_pop),
    .busy_slots(queued_slots | active_slots),
    .newest_valid(newest_valid),
    .newest_slot(newest_slot),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data),
    .bank_readable(bank_readable),
    .bank_tag(bank_tag),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // SEQUENCER
  logic         load_a;
  logic         load_b;
  logic [127:0] vector_data;
  logic [16:0]  weight;
  logic [3:0]   shift_a;
  logic [3:0]   shift_b;
  issue_t       issue;
  issue_t       writeback;
  logic         norms_written;
  logic         rsqrt_finish;
  logic         rsqrt_busy;
  logic         result_start;
  logic [7:0]   result_order;
  logic [11:0]  result_tone;
  logic [3:0]   result_symbol;
  logic [7:0]   result_exponent;

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .bank_readable(bank_readable),
    .bank_tag(bank_tag),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .read_data(read_data),
    .active_slots(active_slots),
    .load_a(load_a),
    .load_b(load_b),
    .vector_data(vector_data),
    .weight(weight),
    .shift_a(shift_a),
    .shift_b(shift_b),
    .issue(issue),
    .writeback(writeback),
    .norms_written(norms_written),
    .rsqrt_finish(rsqrt_finish),
    .rsqrt_busy(rsqrt_busy),
    .result_valid(res_valid),
    .result_start(result_start),
    .result_order(result_order),
    .result_tone(result_tone),
    .result_symbol(result_symbol),
    .result_exponent(result_exponent),
    .datapath_enable(datapath_enable)
  );

  // OPERANDS
  logic [3:0][16:0]       inverse_root;
  logic [3:0][16:0]       root;
  logic [LANES-1:0][17:0] lane_x;
  logic [LANES-1:0][17:0] lane_y;
  logic [LANES-1:0][15:0] lane_addend;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0][1:0]  lane_format;
  logic [LANES-1:0][17:0] lane_result;

  lane_operands #(
    .LANES(LANES)
  ) u_operands (
    .clk(datapath_clk),
    .read_data(read_data),
    .load_a(load_a),
    .load_b(load_b),
    .vector_data(vector_data),
    .weight(weight),
    .shift_a(shift_a),
    .shift_b(shift_b),
    .inverse_root(inverse_root),
    .root(root),
    .issue(issue),
    .writeback(writeback),
    .lane_result(lane_result),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .lane_addend(lane_addend),
    .lane_first(lane_first),
    .lane_negate(lane_negate),
    .lane_format(lane_format)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mac_lane u_lane (
      .clk(datapath_clk),
      .x(lane_x[i]),
      .y(lane_y[i]),
      .addend(lane_addend[i]),
      .first(lane_first[i]),
      .negate(lane_negate[i]),
      .format(lane_format[i]),
      .result(lane_result[i])
    );
  end

  // RECIPROCAL SQUARE ROOT
  // Norm c is dot job c, so it comes from lane c mod LANES.
  logic [3:0]       norm_write;
  logic [3:0][16:0] norm_value;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      norm_write[row] = writeback.dot && writeback.term == 3'd7 && writeback.round == 2'(row / LANES);
      norm_value[row] = lane_result[row % LANES][16:0];
    end
  end

  rsqrt u_rsqrt (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .norm_write(norm_write),
    .norm_value(norm_value),
    .start(norms_written),
    .busy(rsqrt_busy),
    .finish(rsqrt_finish),
    .inverse_root(inverse_root),
    .root(root)
  );

  // OUTPUT STAGE
  engine_output #(
    .LANES(LANES)
  ) u_output (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(rst_n),
    .writeback(writeback),
    .lane_result(lane_result),
    .result_start(result_start),
    .result_order(result_order),
    .result_tone(result_tone),
    .result_symbol(result_symbol),
    .result_exponent(result_exponent),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

endmodule
