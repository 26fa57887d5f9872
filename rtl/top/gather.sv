// Merge tree that brings the eight engine result streams to the det port.
module gather (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_pin_n,  // raw rst_n, read by the checks only

  input  logic [7:0]          res_valid,
  output logic [7:0]          res_ready,
  input  logic [7:0][415:0]   res_data,

  output logic                det_valid,
  input  logic                det_ready,
  output logic [415:0]        det_data,

  output logic [7:0]          res_done,
  output logic                idle
);

  logic         p34_valid;
  logic         p34_ready;
  logic [415:0] p34_data;
  logic         p12_valid;
  logic         p12_ready;
  logic [415:0] p12_data;
  logic         p67_valid;
  logic         p67_ready;
  logic [415:0] p67_data;
  logic         p5_valid;
  logic         p5_ready;
  logic [415:0] p5_data;
  logic [3:0]   final_ready;

  // WEST COLUMN NODES
  merge_node u_p34 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({res_valid[4], res_valid[3]}),
    .in_ready({res_ready[4], res_ready[3]}),
    .in_data({res_data[4], res_data[3]}),
    .out_valid(p34_valid),
    .out_ready(p34_ready),
    .out_data(p34_data)
  );

  merge_node u_p12 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({res_valid[2], res_valid[1]}),
    .in_ready({res_ready[2], res_ready[1]}),
    .in_data({res_data[2], res_data[1]}),
    .out_valid(p12_valid),
    .out_ready(p12_ready),
    .out_data(p12_data)
  );

  // STRIP NODES
  merge_node u_p67 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({res_valid[7], res_valid[6]}),
    .in_ready({res_ready[7], res_ready[6]}),
    .in_data({res_data[7], res_data[6]}),
    .out_valid(p67_valid),
    .out_ready(p67_ready),
    .out_data(p67_data)
  );

  merge_node u_p5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({p67_valid, res_valid[5]}),
    .in_ready({p67_ready, res_ready[5]}),
    .in_data({p67_data, res_data[5]}),
    .out_valid(p5_valid),
    .out_ready(p5_ready),
    .out_data(p5_data)
  );

  // CORNER
  gather_final u_final (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({p5_valid, res_valid[0], p12_valid, p34_valid}),
    .in_ready(final_ready),
    .in_data({p5_data, res_data[0], p12_data, p34_data}),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data)
  );

  assign p34_ready = final_ready[0];
  assign p12_ready = final_ready[1];
  assign res_ready[0] = final_ready[2];
  assign p5_ready = final_ready[3];

  assign res_done = res_valid & res_ready;
  assign idle = !p34_valid & !p12_valid & !p67_valid & !p5_valid & !det_valid;

  // CONTENTION-FREE LATENCY
  // With the tree empty and no other engine offering, a result reaches
  // det_valid two cycles after it is offered for e0, or one if the final
  // stage had already granted it, three for e1 to e5 and four for e6 and e7.
  // A core reset empties the tree, and the engines take it one edge after
  // the gather, so a result offered in the edges around the reset is lost,
  // as the interface allows. Each check therefore needs rst_n high from the
  // edge before the offer, where the engines' copy is taken, to the check:
  // up to the edge before it in the antecedent, and at the check through
  // disable iff. A check with no reset in that window stays in force.
  logic [7:0] alone;
  logic [7:0] offered;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      alone[e] = (res_valid & ~(8'h01 << e)) == 8'h00;
    end
  end

  assign offered = res_valid & alone & {8{idle}};

  for (genvar e = 0; e < 8; e++) begin : g_latency
    if (e == 0) begin : g_corner
      reach : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
        $past(offered[e], 2)
        && ($past(rst_n, 3) & $past(rst_n, 2) & $past(rst_n, 1)) === 1'b1
        |-> det_valid || $past(det_valid));
    end else if (e < 6) begin : g_node
      reach : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
        $past(offered[e], 3) && $past(alone[e], 2)
        && ($past(rst_n, 4) & $past(rst_n, 3) & $past(rst_n, 2) & $past(rst_n, 1)) === 1'b1
        |-> det_valid);
    end else begin : g_strip
      reach : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
        $past(offered[e], 4) && $past(alone[e], 3) && $past(alone[e], 2)
        && ($past(rst_n, 5) & $past(rst_n, 4) & $past(rst_n, 3) & $past(rst_n, 2) & $past(rst_n, 1)) === 1'b1
        |-> det_valid);
    end
  end

endmodule
