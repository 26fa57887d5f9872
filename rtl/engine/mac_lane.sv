// Pipelined 18x18 signed multiply with a 40-bit accumulate, rounding shift and saturation.
module mac_lane
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] x,       // b of an interpolation
  input  logic signed [17:0] y,
  input  logic signed [15:0] addend,  // a of an interpolation, else 0
  input  logic               first,   // start a new sum
  input  logic               negate,  // subtract the product
  input  logic [1:0]         format,
  output logic [17:0]        result
);

  // OPERANDS
  logic signed [17:0] x_operand;
  logic signed [17:0] y_operand;
  logic signed [15:0] addend_operand;
  logic               first_operand;
  logic               negate_operand;
  logic [1:0]         format_operand;

  always_ff @(posedge clk) begin
    x_operand <= x;
    y_operand <= y;
    addend_operand <= addend;
    first_operand <= first;
    negate_operand <= negate;
    format_operand <= format;
  end

  // DIFFERENCE
  // Interpolation multiplies b - a, and every other job has addend 0.
  logic signed [17:0] x_difference;
  logic signed [17:0] y_difference;
  logic signed [15:0] addend_difference;
  logic               first_difference;
  logic               negate_difference;
  logic [1:0]         format_difference;

  always_ff @(posedge clk) begin
    x_difference <= x_operand - 18'(addend_operand);
    y_difference <= y_operand;
    addend_difference <= addend_operand;
    first_difference <= first_operand;
    negate_difference <= negate_operand;
    format_difference <= format_operand;
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // x splits into 9-bit and y into 6-bit parts, the upper parts signed and
  // the others unsigned.
  logic signed [9:0]  x_part [2];
  logic signed [6:0]  y_part [3];
  logic signed [16:0] partial [2][3];
  logic signed [15:0] addend_multiply;
  logic               first_multiply;
  logic               negate_multiply;
  logic [1:0]         format_multiply;

  assign x_part[0] = {1'b0, x_difference[8:0]};
  assign x_part[1] = 10'($signed(x_difference[17:9]));
  assign y_part[0] = {1'b0, y_difference[5:0]};
  assign y_part[1] = {1'b0, y_difference[11:6]};
  assign y_part[2] = 7'($signed(y_difference[17:12]));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        partial[i][j] <= x_part[i] * y_part[j];
      end
    end
    addend_multiply <= addend_difference;
    first_multiply <= first_difference;
    negate_multiply <= negate_difference;
    format_multiply <= format_difference;
  end

  // MULTIPLY, SUM OF THE PARTS
  logic signed [35:0] product_sum;
  logic signed [35:0] product;
  logic signed [15:0] addend_product;
  logic               first_product;
  logic               negate_product;
  logic [1:0]         format_product;

  always_comb begin
    product_sum = '0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_sum = product_sum + (36'(partial[i][j]) <<< (9 * i + 6 * j));
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= product_sum;
    addend_product <= addend_multiply;
    first_product <= first_multiply;
    negate_product <= negate_multiply;
    format_product <= format_multiply;
  end

  // ACCUMULATE
  // A new sum starts from the rounding constant, and an interpolation
  // from a << 16 with its rounding bit.
  logic signed [39:0] start_value;
  logic signed [39:0] base;
  logic signed [39:0] accumulator;
  logic [1:0]         format_sum;

  assign start_value = format_product == FORMAT_INTERP ? {{8{addend_product[15]}}, addend_product, 16'h8000} : 40'sh2000;
  assign base = first_product ? start_value : accumulator;

  always_ff @(posedge clk) begin
    if (negate_product) begin
      accumulator <= base - 40'(product);
    end else begin
      accumulator <= base + 40'(product);
    end
    format_sum <= format_product;
  end

  // ROUND AND SATURATE
  logic signed [25:0] shifted;
  logic [17:0]        saturated;

  assign shifted = format_sum == FORMAT_INTERP ? 26'(accumulator >>> 16) : 26'(accumulator >>> 14);

  always_comb begin
    case (format_sum)
      FORMAT_SUM: begin
        if (shifted > 26'sd131071) begin
          saturated = 18'h1FFFF;
        end else if (shifted < -26'sd131072) begin
          saturated = 18'h20000;
        end else begin
          saturated = shifted[17:0];
        end
      end
      FORMAT_NORM: begin
        if (shifted > 26'sd131071) begin
          saturated = 18'h1FFFF;
        end else if (shifted < 26'sd1) begin
          saturated = 18'd1;
        end else begin
          saturated = shifted[17:0];
        end
      end
      default: begin
        if (shifted > 26'sd32767) begin
          saturated = 18'h07FFF;
        end else if (shifted < -26'sd32768) begin
          saturated = 18'h38000;
        end else begin
          saturated = shifted[17:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    result <= saturated;
  end

endmodule
