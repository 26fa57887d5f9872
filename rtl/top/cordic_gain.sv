// CORDIC gain correction by 39797 / 2^16 with rounding, in two stages.
module cordic_gain #(
  parameter int WIDTH = 24,
  parameter int RESULT_BITS = 24     // low bits of the 24-bit result that are used
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] value,
  output logic                    out_valid,
  output logic signed [RESULT_BITS-1:0] scaled
);

  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1. The high terms are
  // multiples of 2^7, and the low 7 bits of the low terms carry nothing into
  // the result, so both partial sums are kept from bit 7 up.
  localparam int HIGH_BITS = RESULT_BITS + 9;
  localparam int LOW_BITS = WIDTH - 3;
  localparam int SUM_BITS = RESULT_BITS + 9;

  logic signed [HIGH_BITS-1:0] high_extended;
  logic signed [WIDTH+3:0]     low_extended;
  logic signed [HIGH_BITS-1:0] high_terms;
  logic signed [WIDTH+3:0]     low_terms;
  logic signed [HIGH_BITS-1:0] high_sum;
  logic signed [LOW_BITS-1:0]  low_sum;
  logic signed [SUM_BITS-1:0]  total;
  logic mid_valid;
  logic sum_clk;
  logic result_clk;

  // PARTIAL SUMS
  always_comb begin
    high_extended = HIGH_BITS'(value);
    low_extended = (WIDTH + 4)'(value);
    high_terms = (high_extended <<< 8) + (high_extended <<< 6) - (high_extended <<< 3) - high_extended;
    low_terms = (low_extended <<< 2) + low_extended - (low_extended <<< 4) + (WIDTH + 4)'(1 << 15);
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    high_sum <= high_terms;
    low_sum <= low_terms[WIDTH+3:7];
  end

  // ROUNDED PRODUCT
  assign total = SUM_BITS'(high_sum) + SUM_BITS'(low_sum);

  clock_gate u_result_gate (
    .clk(clk),
    .enable(mid_valid),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    scaled <= total[RESULT_BITS+8:9];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

endmodule
