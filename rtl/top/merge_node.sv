// One-entry result register that merges two inputs round-robin.
module merge_node #(
  parameter int WIDTH = 416
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  logic       last;    // input granted last
  logic [1:0] grant;
  logic       take;

  // GRANT
  // The grant follows the valids of this cycle and the ready goes straight to
  // the sender's register enable, so a result moves in the cycle it is offered
  always_comb begin
    if (in_valid == 2'b11) begin
      grant = last ? 2'b01 : 2'b10;
    end else begin
      grant = in_valid;
    end
  end

  assign in_ready = out_valid ? 2'b00 : grant;
  assign take = |(in_valid & in_ready);

  // ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b1;
      last <= grant[1];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The data register follows the granted input while the entry is empty,
  // which keeps the valids off its enable
  always_ff @(posedge clk) begin
    if (!out_valid) begin
      out_data <= grant[1] ? in_data[1] : in_data[0];
    end
  end

endmodule
