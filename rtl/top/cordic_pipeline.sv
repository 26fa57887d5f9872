// Pipelined CORDIC for vectoring and rotation, behind the operand register shared with the other reads.
module cordic_pipeline #(
  parameter int READ_BITS = 21,
  parameter int WIDTH = 24,
  parameter int RESULT_BITS = 21
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,   // vectoring or rotation
  input  logic                    in_vec,
  input  logic                    in_pass,    // plain read for the norms or the packer
  input  logic signed [READ_BITS-1:0] in_x,
  input  logic signed [READ_BITS-1:0] in_y,
  output logic signed [READ_BITS-1:0] read_x,
  output logic signed [READ_BITS-1:0] read_y,
  output logic                    out_valid,
  output logic signed [RESULT_BITS-1:0] out_x,
  output logic signed [RESULT_BITS-1:0] out_y
);

  localparam int ITERATIONS = 16;

  logic read_valid;
  logic read_vec;
  logic flip_kept;
  logic flip;
  logic signed [WIDTH-1:0] x_read;
  logic signed [WIDTH-1:0] y_read;
  logic signed [WIDTH-1:0] x_flipped;
  logic signed [WIDTH-1:0] y_flipped;
  logic signed [READ_BITS:0] x_flipped_kept;     // a negated read needs one more bit
  logic signed [READ_BITS:0] y_flipped_kept;
  logic read_clk;
  logic flip_clk;
  logic x_done;
  logic y_done;

  logic                    valid [ITERATIONS+1];
  logic                    vec   [ITERATIONS+1];
  logic signed [WIDTH-1:0] x     [ITERATIONS+1];
  logic signed [WIDTH-1:0] y     [ITERATIONS+1];

  // OPERAND REGISTER
  clock_gate u_read_gate (
    .clk(clk),
    .enable(in_valid || in_pass),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_x <= in_x;
    read_y <= in_y;
    read_vec <= in_vec;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      valid[0] <= 1'b0;
    end else begin
      read_valid <= in_valid;
      valid[0] <= read_valid;
    end
  end

  // PRE-ROTATION
  always_comb begin
    x_read = WIDTH'(read_x);
    y_read = WIDTH'(read_y);
    flip = read_vec ? read_x[READ_BITS-1] : flip_kept;
    x_flipped = (x_read ^ {WIDTH{flip}}) + WIDTH'(flip);
    y_flipped = (y_read ^ {WIDTH{flip}}) + WIDTH'(flip);
  end

  clock_gate u_flip_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gclk(flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    x_flipped_kept <= x_flipped[READ_BITS:0];
    y_flipped_kept <= y_flipped[READ_BITS:0];
    vec[0] <= read_vec;
    if (read_vec) begin
      flip_kept <= flip;
    end
  end

  assign x[0] = WIDTH'(x_flipped_kept);
  assign y[0] = WIDTH'(y_flipped_kept);

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    cordic_stage #(
      .SHIFT(i),
      .WIDTH(WIDTH),
      .KEPT_BITS((READ_BITS + 2 + i < WIDTH) ? READ_BITS + 2 + i : WIDTH)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(valid[i]),
      .in_vec(vec[i]),
      .in_x(x[i]),
      .in_y(y[i]),
      .out_valid(valid[i+1]),
      .out_vec(vec[i+1]),
      .out_x(x[i+1]),
      .out_y(y[i+1])
    );
  end

  // GAIN
  cordic_gain #(
    .WIDTH(WIDTH),
    .RESULT_BITS(RESULT_BITS)
  ) u_gain_x (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid[ITERATIONS]),
    .value(x[ITERATIONS]),
    .out_valid(x_done),
    .scaled(out_x)
  );

  // A vectoring leaves y unused, so that gain runs for rotations alone.
  cordic_gain #(
    .WIDTH(WIDTH),
    .RESULT_BITS(RESULT_BITS)
  ) u_gain_y (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid[ITERATIONS] && !vec[ITERATIONS]),
    .value(y[ITERATIONS]),
    .out_valid(y_done),
    .scaled(out_y)
  );

  assign out_valid = x_done;

endmodule
