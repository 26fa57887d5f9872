// Column norms of the anchor held in the matrix and their sort into the column order.
module anchor_norms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,          // a norm read leaves the issue register
  input  logic        read_first,     // the operand register holds the first read of a column
  input  logic        read_last,      // and the last read of the anchor
  input  logic [20:0] read_x,         // 8 H[r][c], real or imaginary part
  output logic        done,
  output logic [7:0]  order
);

  logic        read_valid;
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic signed [15:0] sample;
  logic signed [31:0] product;
  logic [29:0] square_bits;       // bit 1 of a square is always 0 and is not kept
  logic [30:0] square;
  logic [33:0] norms [4];
  logic [33:0] sum;               // column being read
  logic [33:0] done_norms [3];    // columns done, the oldest in 0
  logic square_clk;
  logic shift_clk;
  logic sum_clk;
  logic [3:0] ahead [4];
  logic [1:0] rank [4];

  // READ FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      square_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      read_valid <= issue;
      square_valid <= read_valid;
      done <= square_valid && square_last;
    end
  end

  // SQUARE
  assign sample = read_x[18:3];
  assign product = sample * sample;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gclk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_bits <= {product[30:2], product[0]};
    square_first <= read_first;
    square_last <= read_last;
  end

  assign square = {square_bits[29:1], 1'b0, square_bits[0]};

  // ACCUMULATE
  clock_gate u_shift_gate (
    .clk(clk),
    .enable(square_valid && square_first),
    .test_enable(scan_en),
    .gclk(shift_clk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(square_valid),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge shift_clk) begin
    done_norms[0] <= done_norms[1];
    done_norms[1] <= done_norms[2];
    done_norms[2] <= sum;
  end

  always_ff @(posedge sum_clk) begin
    sum <= (square_first ? 34'd0 : sum) + 34'(square);
  end

  assign norms[0] = done_norms[0];
  assign norms[1] = done_norms[1];
  assign norms[2] = done_norms[2];
  assign norms[3] = sum;

  // SORT
  // ahead[c][d] for c < d: column c sorts ahead of column d, also on equal norms
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        ahead[c][d] = 1'b0;
        if (c < d) begin
          ahead[c][d] = (norms[c] <= norms[d]);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
      for (int d = 0; d < 4; d++) begin
        if (d < c && ahead[d][c]) begin
          rank[c] = rank[c] + 2'd1;
        end
        if (d > c && !ahead[c][d]) begin
          rank[c] = rank[c] + 2'd1;
        end
      end
    end
    order = '0;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 4; n++) begin
        if (rank[c] == 2'(n)) begin
          order[2*n +: 2] = order[2*n +: 2] | 2'(c);
        end
      end
    end
  end

endmodule
