// Sorted QR preprocessor top level with eight engine partitions.
module qrd (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         est_valid,
  input  logic [255:0] est_data,
  input  logic         est_last,
  input  logic [8:0]   est_rb,
  input  logic [3:0]   est_slot,
  output logic         est_ready,

  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  input  logic [11:0]  rx_tone,
  input  logic [3:0]   rx_symbol,
  input  logic [3:0]   rx_slot,
  output logic         rx_ready,

  output logic         det_valid,
  output logic [415:0] det_data,
  input  logic         det_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       port_rst_n;
  logic [7:0] engine_reset_copy;
  logic [7:0] engine_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_rst_n)
  );

  reset_sync u_port_reset (
    .clk(reg_clk),
    .reset_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(port_rst_n)
  );

  // One register per engine, placed near it. The copies are equal by
  // construction and must stay separate registers.
  always_ff @(posedge clk) begin
    engine_reset_copy <= {8{core_rst_n}};
  end

  assign engine_rst_n = engine_reset_copy | {8{scan_mode}};

  // ANCHOR UNIT
  logic         anchor_idle;
  logic         hold;
  logic         flush;
  logic [7:0]   anc_valid;
  logic [7:0]   anc_ready;
  logic         anc_start;
  logic [3:0]   anc_slot;
  logic [7:0]   anc_addr;
  logic [127:0] anc_data;
  logic [15:0]  arriving_mask;
  logic         announce_valid;
  logic [3:0]   announce_slot;
  logic         start_valid;
  logic [3:0]   start_slot;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         begin_valid;
  logic [3:0]   begin_slot;

  anchor_unit u_anchor (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .begin_valid(begin_valid),
    .begin_slot(begin_slot),
    .idle(anchor_idle),
    .scan_en(scan_en)
  );

  // VECTOR ROUTER
  logic         rx_transfer;
  logic         router_idle;
  logic         drop;
  logic [7:0]   vec_valid;
  logic [7:0]   vec_ready;
  logic [127:0] vec_data;
  logic [5:0]   vec_index;
  logic [16:0]  vec_weight;
  logic [11:0]  vec_tone;
  logic [3:0]   vec_symbol;
  logic [3:0]   vec_slot;
  logic         vec_newest_valid;
  logic [3:0]   vec_newest_slot;
  logic [7:0]   res_done;

  vector_router u_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_tone(rx_tone),
    .rx_symbol(rx_symbol),
    .rx_slot(rx_slot),
    .rx_transfer(rx_transfer),
    .arriving_mask(arriving_mask),
    .announce_valid(announce_valid),
    .announce_slot(announce_slot),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .begin_valid(begin_valid),
    .begin_slot(begin_slot),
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
    .res_done(res_done),
    .hold(hold),
    .flush(flush),
    .drop(drop),
    .idle(router_idle)
  );

  // GATHER
  logic [7:0]         res_valid;
  logic [7:0]         res_ready;
  logic [7:0][415:0]  res_data;
  logic               gather_idle;

  gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .res_done(res_done),
    .idle(gather_idle)
  );

  // MEMORY BIST
  logic        bist_start;
  logic        status_idle;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_error;
  logic [15:0] bist_result;
  logic [15:0] bist_fail;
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

  bist_controller u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .anchor_idle(anchor_idle),
    .router_idle(router_idle),
    .gather_idle(gather_idle),
    .est_transfer(est_valid & est_ready),
    .rx_transfer(rx_transfer),
    .hold(hold),
    .flush(flush),
    .status_idle(status_idle),
    .busy(bist_busy),
    .done(bist_done),
    .error(bist_error),
    .fail(bist_result),
    .west_en(west_en),
    .west_valid(west_valid),
    .west_write(west_write),
    .west_addr(west_addr),
    .west_pattern(west_pattern),
    .west_clear(west_clear),
    .south_en(south_en),
    .south_valid(south_valid),
    .south_write(south_write),
    .south_addr(south_addr),
    .south_pattern(south_pattern),
    .south_clear(south_clear),
    .bist_fail(bist_fail)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic        access_wdata;
  logic [31:0] access_rdata;

  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .drop(drop),
    .bist_start(bist_start),
    .status_idle(status_idle),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_error(bist_error),
    .bist_fail(bist_result)
  );

  // ENGINES
  // Engines 0 to 4 form the west column and take the west BIST command,
  // engines 5 to 7 the south arm
  for (genvar e = 0; e < 8; e++) begin : g_engine
    localparam bit WEST = e < 5;

    qrd_engine u_engine (
      .clk(clk),
      .rst_n(engine_rst_n[e]),
      .anc_valid(anc_valid[e]),
      .anc_ready(anc_ready[e]),
      .anc_start(anc_start),
      .anc_slot(anc_slot),
      .anc_addr(anc_addr),
      .anc_data(anc_data),
      .vec_valid(vec_valid[e]),
      .vec_ready(vec_ready[e]),
      .vec_data(vec_data),
      .vec_index(vec_index),
      .vec_weight(vec_weight),
      .vec_tone(vec_tone),
      .vec_symbol(vec_symbol),
      .vec_slot(vec_slot),
      .vec_newest_valid(vec_newest_valid),
      .vec_newest_slot(vec_newest_slot),
      .res_valid(res_valid[e]),
      .res_ready(res_ready[e]),
      .res_data(res_data[e]),
      .bist_en(WEST ? west_en : south_en),
      .bist_valid(WEST ? west_valid : south_valid),
      .bist_write(WEST ? west_write : south_write),
      .bist_addr(WEST ? west_addr : south_addr),
      .bist_pattern(WEST ? west_pattern : south_pattern),
      .bist_clear(WEST ? west_clear : south_clear),
      .bist_fail(bist_fail[2 * e +: 2]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[8 * e + 8 +: 8]),
      .scan_out(scan_out[8 * e + 8 +: 8])
    );
  end

  // SCAN
  // The top chains are stitched after synthesis
  assign scan_out[7:0] = 8'h00;

endmodule
