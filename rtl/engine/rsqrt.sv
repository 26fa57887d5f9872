// Reciprocal square root and square root of the four column norms, with its own multiplier.
module rsqrt (
  input  logic            clk,
  input  logic            datapath_clk,
  input  logic            rst_n,
  input  logic [3:0]      norm_write,
  input  logic [3:0][16:0] norm_value,
  input  logic            start,
  output logic            busy,
  output logic            finish,
  output logic [3:0][16:0] inverse_root,  // s, 1.0 = 2^14
  output logic [3:0][16:0] root           // r, 1.0 = 2^14
);

  // SCHEDULE
  // Row c is normalized in cycle c and looked up in the table in cycle
  // c + 1. Step k of row c then issues in cycle 4k + c + 2, and its result
  // is back in the row registers before step k + 1 of that row.
  localparam int FIRST_ISSUE = 2;
  localparam int ISSUES      = 16;
  localparam int POST_DELAY  = 3;
  localparam int LAST_CYCLE  = FIRST_ISSUE + ISSUES - 1 + POST_DELAY;

  logic       start_delayed;
  logic       running;
  logic [4:0] cycle;
  logic [4:0] issue_cycle;
  logic [4:0] post_cycle;
  logic       normalize_valid;
  logic [1:0] normalize_row;
  logic       lookup_valid;
  logic [1:0] lookup_row;
  logic       issue_valid;
  logic [1:0] issue_row;
  logic [1:0] issue_step;
  logic       post_valid;
  logic [1:0] post_row;
  logic [1:0] post_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      running <= 1'b0;
      cycle <= 5'd0;
    end else begin
      start_delayed <= start;
      if (start_delayed) begin
        running <= 1'b1;
        cycle <= 5'd0;
      end else if (running) begin
        running <= cycle != 5'(LAST_CYCLE);
        cycle <= cycle + 5'd1;
      end
    end
  end

  assign busy = start_delayed || running;
  assign finish = running && cycle == 5'(LAST_CYCLE);

  assign normalize_valid = running && cycle < 5'd4;
  assign normalize_row = cycle[1:0];
  assign lookup_valid = running && cycle >= 5'd1 && cycle < 5'd5;
  assign lookup_row = 2'(cycle - 5'd1);

  assign issue_cycle = cycle - 5'(FIRST_ISSUE);
  assign post_cycle = cycle - 5'(FIRST_ISSUE + POST_DELAY);
  assign issue_valid = running && cycle >= 5'(FIRST_ISSUE) && cycle < 5'(FIRST_ISSUE + ISSUES);
  assign issue_row = issue_cycle[1:0];
  assign issue_step = issue_cycle[3:2];
  assign post_valid = running && cycle >= 5'(FIRST_ISSUE + POST_DELAY);
  assign post_row = post_cycle[1:0];
  assign post_step = post_cycle[3:2];

  // NORMALIZATION AND TABLE
  // m = d << 2n lies in [2^15, 2^17), and T[i] = round(2^15 / sqrt((i + 0.5) / 32)).
  function automatic logic [3:0] pair_shift(logic [16:0] value);
    logic [3:0] shift;
    shift = 4'd0;
    for (int pair = 1; pair <= 8; pair++) begin
      if (value < (17'd1 << (17 - 2 * pair))) begin
        shift = 4'(pair);
      end
    end
    return shift;
  endfunction

  function automatic logic [15:0] table_value(logic [5:0] index);
    case (index)
      6'd16: table_value = 16'd45633;
      6'd17: table_value = 16'd44310;
      6'd18: table_value = 16'd43096;
      6'd19: table_value = 16'd41977;
      6'd20: table_value = 16'd40940;
      6'd21: table_value = 16'd39977;
      6'd22: table_value = 16'd39078;
      6'd23: table_value = 16'd38238;
      6'd24: table_value = 16'd37449;
      6'd25: table_value = 16'd36708;
      6'd26: table_value = 16'd36008;
      6'd27: table_value = 16'd35347;
      6'd28: table_value = 16'd34722;
      6'd29: table_value = 16'd34128;
      6'd30: table_value = 16'd33564;
      6'd31: table_value = 16'd33027;
      6'd32: table_value = 16'd32515;
      6'd33: table_value = 16'd32026;
      6'd34: table_value = 16'd31558;
      6'd35: table_value = 16'd31111;
      6'd36: table_value = 16'd30682;
      6'd37: table_value = 16'd30270;
      6'd38: table_value = 16'd29874;
      6'd39: table_value = 16'd29494;
      6'd40: table_value = 16'd29127;
      6'd41: table_value = 16'd28774;
      6'd42: table_value = 16'd28434;
      6'd43: table_value = 16'd28105;
      6'd44: table_value = 16'd27787;
      6'd45: table_value = 16'd27480;
      6'd46: table_value = 16'd27183;
      6'd47: table_value = 16'd26895;
      6'd48: table_value = 16'd26617;
      6'd49: table_value = 16'd26346;
      6'd50: table_value = 16'd26084;
      6'd51: table_value = 16'd25830;
      6'd52: table_value = 16'd25583;
      6'd53: table_value = 16'd25342;
      6'd54: table_value = 16'd25109;
      6'd55: table_value = 16'd24882;
      6'd56: table_value = 16'd24660;
      6'd57: table_value = 16'd24445;
      6'd58: table_value = 16'd24235;
      6'd59: table_value = 16'd24031;
      6'd60: table_value = 16'd23831;
      6'd61: table_value = 16'd23637;
      6'd62: table_value = 16'd23447;
      6'd63: table_value = 16'd23262;
      default: table_value = 16'd0;
    endcase
  endfunction

  logic [3:0][16:0] norm;
  logic [16:0]      normalize_norm;
  logic [3:0]       normalize_shift;

  assign normalize_norm = norm[normalize_row];
  assign normalize_shift = pair_shift(normalize_norm);

  // ROW REGISTERS
  logic [3:0][16:0] mantissa;
  logic [3:0][3:0]  shift;
  logic [3:0][15:0] estimate;   // y0
  logic [3:0][16:0] partial;    // t, then v

  always_ff @(posedge datapath_clk) begin
    for (int row = 0; row < 4; row++) begin
      if (norm_write[row]) begin
        norm[row] <= norm_value[row];
      end
    end
    if (normalize_valid) begin
      mantissa[normalize_row] <= normalize_norm << {normalize_shift, 1'b0};
      shift[normalize_row] <= normalize_shift;
    end
    if (lookup_valid) begin
      estimate[lookup_row] <= table_value(mantissa[lookup_row][16:11]);
    end
  end

  // MULTIPLIER
  // Partial products of 9-bit parts of a and 6-bit parts of b, then their
  // sum with the rounding constant of the step.
  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic [4:0]  rounding_operand;  // one-hot, bits 13 to 17
  logic [8:0]  a_part [2];
  logic [5:0]  b_part [3];
  logic [14:0] partial_product [2][3];
  logic [4:0]  rounding_multiply;
  logic [34:0] product_sum;
  logic [34:0] sum;

  assign a_part[0] = operand_a[8:0];
  assign a_part[1] = {1'b0, operand_a[16:9]};
  assign b_part[0] = operand_b[5:0];
  assign b_part[1] = operand_b[11:6];
  assign b_part[2] = {1'b0, operand_b[16:12]};

  always_comb begin
    product_sum = {17'd0, rounding_multiply, 13'd0};
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_sum = product_sum + (35'(partial_product[i][j]) << (9 * i + 6 * j));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (issue_valid) begin
      case (issue_step)
        2'd0: begin
          operand_a <= {1'b0, estimate[issue_row]};
          operand_b <= {1'b0, estimate[issue_row]};
          rounding_operand <= 5'b00010;
        end
        2'd1: begin
          operand_a <= mantissa[issue_row];
          operand_b <= partial[issue_row];
          rounding_operand <= 5'b00100;
        end
        2'd2: begin
          operand_a <= {1'b0, estimate[issue_row]};
          operand_b <= partial[issue_row];
          case (shift[issue_row])
            4'd0: rounding_operand <= 5'b10100;
            4'd1: rounding_operand <= 5'b01100;
            default: rounding_operand <= 5'b00100;
          endcase
        end
        default: begin
          operand_a <= norm[issue_row];
          operand_b <= inverse_root[issue_row];
          rounding_operand <= 5'b00001;
        end
      endcase
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        partial_product[i][j] <= a_part[i] * b_part[j];
      end
    end
    rounding_multiply <= rounding_operand;
    sum <= product_sum;
  end

  // NEWTON STEP AND SCALING
  // With the rounding in the sum: t = sum >> 15, v = 98304 - (sum >> 16),
  // and s = (y1 + 2) >> 2, (y1 + 1) >> 1 or y1 << (n - 2) taken from the
  // same sum at 18, 17 or 16 bits. r = sum >> 14.
  logic [16:0] newton;
  logic [22:0] scaled;
  logic [16:0] scale_value;
  logic [16:0] root_value;

  assign newton = 17'(18'd98304 - sum[33:16]);

  always_comb begin
    case (shift[post_row])
      4'd0: scaled = 23'(sum[34:18]);
      4'd1: scaled = 23'(sum[34:17]);
      default: scaled = 23'(sum[34:16]) << (shift[post_row] - 4'd2);
    endcase
  end

  assign scale_value = scaled > 23'd131071 ? 17'h1FFFF : scaled[16:0];
  assign root_value = sum[34:14] > 21'd131071 ? 17'h1FFFF : sum[30:14];

  always_ff @(posedge datapath_clk) begin
    if (post_valid) begin
      case (post_step)
        2'd0: partial[post_row] <= sum[31:15];
        2'd1: partial[post_row] <= newton;
        2'd2: inverse_root[post_row] <= scale_value;
        default: root[post_row] <= root_value;
      endcase
    end
  end

endmodule
