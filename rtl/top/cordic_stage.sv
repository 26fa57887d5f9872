// One CORDIC iteration, with the direction of the last vectoring kept for its rotations.
module cordic_stage #(
  parameter int SHIFT = 0,
  parameter int WIDTH = 24,
  parameter int KEPT_BITS = 24      // an early stage cannot yet fill the word
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_vec,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic                    out_valid,
  output logic                    out_vec,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  logic direction;      // of the last vectoring
  logic up;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic signed [KEPT_BITS-1:0] x_kept;
  logic signed [KEPT_BITS-1:0] y_kept;
  logic data_clk;

  // ITERATION
  always_comb begin
    up = in_vec ? !in_y[WIDTH-1] : direction;
    x_shifted = in_x >>> SHIFT;
    y_shifted = in_y >>> SHIFT;
    x_next = in_x + (y_shifted ^ {WIDTH{!up}}) + WIDTH'(!up);
    y_next = in_y + (x_shifted ^ {WIDTH{up}}) + WIDTH'(up);
  end

  // STAGE REGISTER
  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    x_kept <= x_next[KEPT_BITS-1:0];
    y_kept <= y_next[KEPT_BITS-1:0];
    out_vec <= in_vec;
    if (in_vec) begin
      direction <= up;
    end
  end

  assign out_x = WIDTH'(x_kept);
  assign out_y = WIDTH'(y_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
