// Step counter of the factorization: current CORDIC operation, its operands and its place in R.
module anchor_steps (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  input  logic [7:0] order,         // perm[i] in bits 2i+1:2i
  output logic [2:0] column,        // physical column of both operands
  output logic [2:0] x_select,      // {row, part}
  output logic [2:0] y_select,
  output logic       vectoring,
  output logic       final_r,       // x is an entry of R that no later operation changes
  output logic       last
);

  logic [1:0] j;
  logic [1:0] i;
  logic [2:0] k;
  logic       givens;
  logic       part;

  // OPERATION
  always_comb begin
    vectoring = (k == {1'b0, j});
    last = !givens && (j == 2'd3) && (k == 3'd7);
    column = k[2] ? k : {1'b0, order[2*k[1:0] +: 2]};
    x_select = givens ? {j, part} : {i, 1'b0};
    y_select = givens ? {i, part} : {i, 1'b1};
    final_r = givens ? (i == 2'd3 && !k[2]) : (j == 2'd3 && vectoring);
  end

  // NEXT OPERATION
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      j <= '0;
      i <= '0;
      k <= '0;
      givens <= 1'b0;
      part <= 1'b0;
    end else if (advance) begin
      if (vectoring) begin
        k <= {1'b0, j} + 3'd1;
        part <= 1'b0;
      end else if (givens && !part) begin
        part <= 1'b1;
      end else if (k != 3'd7) begin
        k <= k + 3'd1;
        part <= 1'b0;
      end else begin
        part <= 1'b0;
        if (i != 2'd3) begin
          i <= i + 2'd1;
          k <= {1'b0, j};
        end else if (!givens) begin
          givens <= 1'b1;
          i <= j + 2'd1;
          k <= {1'b0, j};
        end else begin
          givens <= 1'b0;
          j <= j + 2'd1;
          i <= j + 2'd1;
          k <= {1'b0, j} + 3'd1;
        end
      end
    end
  end

endmodule
