// Exhaustive testbench of the reciprocal square root over every column norm.
module rsqrt_tb;

  parameter string TABLE = "build/engine/rsqrt_expected.txt";

  localparam int NORMS = 131071;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic             rst_n;
  logic [3:0]       norm_write;
  logic [3:0][16:0] norm_value;
  logic             start;
  logic             busy;
  logic             finish;
  logic [3:0][16:0] inverse_root;
  logic [3:0][16:0] root;

  rsqrt u_dut (
    .clk(clk),
    .datapath_clk(clk),
    .rst_n(rst_n),
    .norm_write(norm_write),
    .norm_value(norm_value),
    .start(start),
    .busy(busy),
    .finish(finish),
    .inverse_root(inverse_root),
    .root(root)
  );

  logic [16:0] expected_inverse_root [1:NORMS];
  logic [16:0] expected_root [1:NORMS];

  initial begin
    int          file;
    int          code;
    logic [16:0] norm;
    logic [16:0] inverse_value;
    logic [16:0] root_value;
    int          passed;
    int          failed;
    int          first;

    file = $fopen(TABLE, "r");
    if (file == 0) begin
      $fatal(1, "rsqrt_tb: cannot open %s", TABLE);
    end
    while ($fscanf(file, "%h %h %h", norm, inverse_value, root_value) == 3) begin
      expected_inverse_root[norm] = inverse_value;
      expected_root[norm] = root_value;
    end
    $fclose(file);

    rst_n = 1'b0;
    norm_write = 4'd0;
    start = 1'b0;
    passed = 0;
    failed = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Four norms at a time, the last group padded with norm 1
    for (first = 1; first <= NORMS; first += 4) begin
      @(posedge clk);
      norm_write <= 4'hF;
      start <= 1'b1;
      for (int row = 0; row < 4; row++) begin
        norm_value[row] <= first + row <= NORMS ? 17'(first + row) : 17'd1;
      end
      @(posedge clk);
      norm_write <= 4'd0;
      start <= 1'b0;
      @(posedge clk);
      while (!finish) begin
        @(posedge clk);
      end
      @(posedge clk);
      for (int row = 0; row < 4; row++) begin
        if (first + row <= NORMS) begin
          if (inverse_root[row] === expected_inverse_root[first + row] && root[row] === expected_root[first + row]) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10) begin
              $error("rsqrt_tb: d %0d gave s %0d r %0d, expected s %0d r %0d", first + row,
                     inverse_root[row], root[row], expected_inverse_root[first + row], expected_root[first + row]);
            end
          end
        end
      end
    end
    $display("rsqrt_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "rsqrt_tb: failed");
    end
    $finish;
  end

endmodule
