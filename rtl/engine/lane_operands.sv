// Anchor word registers, interpolated values and the operand select of every lane.
module lane_operands
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,

  // ANCHOR WORDS
  input  logic [127:0]           read_data,
  input  logic                   load_a,
  input  logic                   load_b,

  // VECTOR
  input  logic [127:0]           vector_data,
  input  logic [16:0]            weight,
  input  logic [3:0]             shift_a,
  input  logic [3:0]             shift_b,
  input  logic [3:0][16:0]       inverse_root,
  input  logic [3:0][16:0]       root,

  // LANES
  input  issue_t                 issue,
  input  issue_t                 writeback,
  input  logic [LANES-1:0][17:0] lane_result,
  output logic [LANES-1:0][17:0] lane_x,
  output logic [LANES-1:0][17:0] lane_y,
  output logic [LANES-1:0][15:0] lane_addend,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_negate,
  output logic [LANES-1:0][1:0]  lane_format
);

  localparam int INTERP_STEPS = (8 + LANES - 1) / LANES;
  localparam int SCALE_STEPS  = (24 + LANES - 1) / LANES;
  localparam int DOT_ROUNDS   = (12 + LANES - 1) / LANES;

  // ANCHOR WORD REGISTERS
  // The first step of a word takes b straight from the read register, so
  // only the values of the later steps are kept.
  logic [7:0][15:0] word_a;
  logic [7:0][15:0] word_b;

  always_ff @(posedge clk) begin
    if (load_a) begin
      word_a <= read_data;
    end
    if (load_b) begin
      for (int value = LANES; value < 8; value++) begin
        word_b[value] <= read_data[16 * value +: 16];
      end
    end
  end

  // INTERPOLATED VALUES AND SUMS
  logic [3:0][7:0][15:0] q_value;
  logic [15:0][15:0]     r_value;
  logic [7:0][17:0]      sum;  // z0.re, z0.im, z1.re, ..

  always_ff @(posedge clk) begin
    for (int word = 0; word < 6; word++) begin
      for (int value = 0; value < 8; value++) begin
        if (writeback.interp && writeback.word == 3'(word) && writeback.step == 3'(value / LANES)) begin
          if (word < 4) begin
            q_value[word][value] <= lane_result[value % LANES][15:0];
          end else begin
            r_value[8 * (word - 4) + value] <= lane_result[value % LANES][15:0];
          end
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (writeback.dot && writeback.term == 3'd7 && writeback.round == 2'((4 + index) / LANES)) begin
        sum[index] <= lane_result[(4 + index) % LANES];
      end
    end
  end

  // SHARED DOT PRODUCT TERMS
  // Term 2k takes the real part of q_ck and term 2k + 1 the imaginary part.
  logic [3:0][15:0] row_term;
  logic [31:0]      y_term;
  logic [15:0]      sum_re_y;  // negated on odd terms
  logic [15:0]      sum_im_y;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_term[row] = q_value[row][issue.term];
    end
  end

  assign y_term = vector_data[32 * issue.term[2:1] +: 32];
  assign sum_re_y = issue.term[0] ? y_term[31:16] : y_term[15:0];
  assign sum_im_y = issue.term[0] ? y_term[15:0] : y_term[31:16];

  // LANE OPERANDS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic signed [15:0] value_a;
    logic signed [15:0] value_b;
    logic signed [15:0] aligned_a;
    logic signed [15:0] aligned_b;
    logic signed [17:0] dot_x;
    logic signed [17:0] dot_y;
    logic               dot_negate;
    logic [1:0]         dot_format;
    logic signed [17:0] scale_x;
    logic signed [17:0] scale_y;

    // Interpolation
    always_comb begin
      value_a = '0;
      value_b = '0;
      for (int step = 0; step < INTERP_STEPS; step++) begin
        if (issue.step == 3'(step) && step * LANES + lane < 8) begin
          value_a = word_a[step * LANES + lane];
          if (step == 0) begin
            value_b = read_data[16 * lane +: 16];
          end else begin
            value_b = word_b[step * LANES + lane];
          end
        end
      end
    end

    assign aligned_a = issue.word[2] ? value_a >>> shift_a : value_a;
    assign aligned_b = issue.word[2] ? value_b >>> shift_b : value_b;

    // Norms and Q^H y
    always_comb begin
      dot_x = '0;
      dot_y = '0;
      dot_negate = 1'b0;
      dot_format = FORMAT_SUM;
      for (int round = 0; round < DOT_ROUNDS; round++) begin
        if (issue.round == 2'(round) && round * LANES + lane < 12) begin
          if (round * LANES + lane < 4) begin
            dot_x = 18'($signed(row_term[round * LANES + lane]));
            dot_y = 18'($signed(row_term[round * LANES + lane]));
            dot_format = FORMAT_NORM;
          end else begin
            dot_x = 18'($signed(row_term[(round * LANES + lane - 4) / 2]));
            if ((round * LANES + lane) % 2 == 0) begin
              dot_y = 18'($signed(sum_re_y));
              dot_negate = issue.term[0];
            end else begin
              dot_y = 18'($signed(sum_im_y));
            end
          end
        end
      end
    end

    // Renormalization
    always_comb begin
      scale_x = '0;
      scale_y = '0;
      for (int step = 0; step < SCALE_STEPS; step++) begin
        if (issue.step == 3'(step) && step * LANES + lane < 24) begin
          if (step * LANES + lane < 16) begin
            scale_x = 18'($signed(r_value[step * LANES + lane]));
            scale_y = 18'(root[r_value_row(step * LANES + lane)]);
          end else begin
            scale_x = $signed(sum[step * LANES + lane - 16]);
            scale_y = 18'(inverse_root[(step * LANES + lane - 16) / 2]);
          end
        end
      end
    end

    always_comb begin
      if (issue.interp) begin
        lane_x[lane] = 18'(aligned_b);
        lane_y[lane] = {1'b0, weight};
        lane_addend[lane] = aligned_a;
        lane_first[lane] = 1'b1;
        lane_negate[lane] = 1'b0;
        lane_format[lane] = FORMAT_INTERP;
      end else if (issue.dot) begin
        lane_x[lane] = dot_x;
        lane_y[lane] = dot_y;
        lane_addend[lane] = '0;
        lane_first[lane] = issue.term == 3'd0;
        lane_negate[lane] = dot_negate;
        lane_format[lane] = dot_format;
      end else begin
        lane_x[lane] = scale_x;
        lane_y[lane] = scale_y;
        lane_addend[lane] = '0;
        lane_first[lane] = 1'b1;
        lane_negate[lane] = 1'b0;
        lane_format[lane] = FORMAT_SCALE;
      end
    end
  end

endmodule
