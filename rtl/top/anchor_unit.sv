// Anchor unit: column order, CORDIC QR factorization, power scaling and dispatch of each channel estimate.
module anchor_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [255:0] est_data,
  input  logic         est_last,
  input  logic [8:0]   est_rb,
  input  logic [3:0]   est_slot,
  input  logic         hold,
  input  logic         flush,

  output logic [7:0]   anc_valid,
  input  logic [7:0]   anc_ready,
  output logic         anc_start,
  output logic [3:0]   anc_slot,
  output logic [7:0]   anc_addr,
  output logic [127:0] anc_data,

  output logic [15:0]  arriving_mask,
  output logic         announce_valid,
  output logic [3:0]   announce_slot,
  output logic         start_valid,
  output logic [3:0]   start_slot,
  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         begin_valid,
  output logic [3:0]   begin_slot,
  output logic         idle
);

  localparam logic [1:0] KIND_NORM = 2'd0;
  localparam logic [1:0] KIND_PACK = 2'd1;
  localparam logic [1:0] KIND_VEC  = 2'd2;

  logic         buffer_full;
  logic [511:0] buffer_data;
  logic [8:0]   buffer_rb;
  logic [3:0]   buffer_slot;
  logic         intake_empty;
  logic         take;
  logic         sequencer_idle;
  logic         idle_next;
  logic         norms_done;
  logic [7:0]   sorted_order;
  logic [7:0]   order;
  logic         word_done;
  logic         anchor_done;
  logic         word_ready;
  logic         slot_complete;
  logic [3:0]   dispatch_slot;

  logic         fire;
  logic [1:0]   issue_kind;
  logic [2:0]   read_column;
  logic [2:0]   read_x_select;
  logic [2:0]   read_y_select;
  logic         issue_first;
  logic         issue_last;
  logic [1:0]   issue_pack;
  logic         issue_q;

  logic [20:0]  x_read;
  logic [20:0]  y_read;
  logic [20:0]  operand_x;
  logic [20:0]  operand_y;
  logic         result_valid;
  logic [20:0]  result_x;
  logic [20:0]  result_y;
  logic         read_first;
  logic         read_last;
  logic [2:0]   result_column;
  logic [2:0]   result_x_select;
  logic [2:0]   result_y_select;
  logic         result_vectoring;
  logic         result_final;
  logic         x_write;
  logic [5:0]   x_address;
  logic         y_write;
  logic [5:0]   y_address;

  // INTAKE
  anchor_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .est_rb(est_rb),
    .est_slot(est_slot),
    .hold(hold),
    .flush(flush),
    .take(take),
    .idle_next(idle_next),
    .slot_complete(slot_complete),
    .complete_slot(dispatch_slot),
    .full(buffer_full),
    .data(buffer_data),
    .rb(buffer_rb),
    .slot(buffer_slot),
    .empty(intake_empty),
    .arriving_mask(arriving_mask),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .start_valid(start_valid),
    .start_slot(start_slot)
  );

  // SEQUENCER
  anchor_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .anchor_waiting(buffer_full),
    .anchor_group(buffer_rb[1:0]),
    .take(take),
    .norms_done(norms_done),
    .sorted_order(sorted_order),
    .order(order),
    .x_written(x_write),
    .x_written_address(x_address),
    .y_written(y_write),
    .y_written_address(y_address),
    .word_done(word_done),
    .anchor_done(anchor_done),
    .fire(fire),
    .issue_kind(issue_kind),
    .read_column(read_column),
    .read_x_select(read_x_select),
    .read_y_select(read_y_select),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_pack(issue_pack),
    .issue_q(issue_q),
    .idle(sequencer_idle),
    .idle_next(idle_next)
  );

  assign idle = intake_empty && sequencer_idle;

  // WRITE-BACK
  // Results leave the pipeline in issue order, so a second step counter
  // gives their addresses.
  anchor_steps u_retire (
    .clk(clk),
    .rst_n(rst_n),
    .restart(take),
    .advance(result_valid),
    .order(order),
    .column(result_column),
    .x_select(result_x_select),
    .y_select(result_y_select),
    .vectoring(result_vectoring),
    .final_r(result_final),
    .last()
  );

  assign x_write = result_valid;
  assign x_address = {result_x_select[2:1], result_column, result_x_select[0]};
  assign y_write = result_valid && !result_vectoring;
  assign y_address = {result_y_select[2:1], result_column, result_y_select[0]};

  // MATRIX

  anchor_matrix u_matrix (
    .clk(clk),
    .scan_en(scan_en),
    .load(take),
    .load_data(buffer_data),
    .x_write(x_write),
    .x_address(x_address),
    .x_data(result_x),
    .y_write(y_write),
    .y_address(y_address),
    .y_data(result_y),
    .read_column(read_column),
    .x_select(read_x_select),
    .y_select(read_y_select),
    .x_read(x_read),
    .y_read(y_read)
  );

  // CORDIC
  cordic_pipeline #(
    .READ_BITS(21),
    .WIDTH(24),
    .RESULT_BITS(21)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fire && issue_kind[1]),
    .in_vec(issue_kind == KIND_VEC),
    .in_pass(fire && !issue_kind[1]),
    .in_x(x_read),
    .in_y(y_read),
    .read_x(operand_x),
    .read_y(operand_y),
    .out_valid(result_valid),
    .out_x(result_x),
    .out_y(result_y)
  );

  // READ FLAGS
  always_ff @(posedge clk) begin
    read_first <= issue_first;
    read_last <= issue_last;
  end

  // NORMS
  anchor_norms u_norms (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(fire && issue_kind == KIND_NORM),
    .read_first(read_first),
    .read_last(read_last),
    .read_x(operand_x),
    .done(norms_done),
    .order(sorted_order)
  );

  // PACKING
  anchor_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(take),
    .final_valid(result_valid && result_final),
    .final_value(result_x),
    .issue(fire && issue_kind == KIND_PACK),
    .issue_kind(issue_pack),
    .issue_q(issue_q),
    .read_first(read_first),
    .read_last(read_last),
    .read_x(operand_x),
    .read_y(operand_y),
    .order(order),
    .word_ready(word_ready),
    .word(anc_data)
  );

  // DISPATCH
  anchor_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .take(take),
    .take_rb(buffer_rb),
    .take_slot(buffer_slot),
    .word_ready(word_ready),
    .word_done(word_done),
    .anchor_done(anchor_done),
    .slot_complete(slot_complete),
    .slot(dispatch_slot),
    .anc_ready(anc_ready),
    .anc_valid(anc_valid),
    .anc_start(anc_start),
    .anc_slot(anc_slot),
    .anc_addr(anc_addr),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .begin_valid(begin_valid),
    .begin_slot(begin_slot)
  );

endmodule
