// Power scaling of R and Q^H and assembly of the 128-bit anchor words.
module anchor_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,          // a new anchor enters the matrix
  input  logic         final_valid,    // a final R value is written back
  input  logic [20:0]  final_value,
  input  logic         issue,          // a packing read leaves the issue register
  input  logic [1:0]   issue_kind,
  input  logic         issue_q,
  input  logic         read_first,     // flags of the read in the operand register
  input  logic         read_last,
  input  logic [20:0]  read_x,
  input  logic [20:0]  read_y,
  input  logic [7:0]   order,
  output logic         word_ready,
  output logic [127:0] word
);

  localparam logic [1:0] PACK_SHIFT = 2'd0;
  localparam logic [1:0] PACK_HOLD  = 2'd1;
  localparam logic [1:0] PACK_DIAG  = 2'd2;
  localparam logic [1:0] PACK_CONST = 2'd3;

  logic        read_valid;
  logic [1:0]  read_kind;
  logic        read_q;
  logic [20:0] magnitude;
  logic [4:0]  largest;        // bits 19:15 of the OR of the magnitudes of R
  logic [2:0]  exponent;
  logic [2:0]  shift;
  logic [15:0] scaled_x;
  logic [15:0] scaled_y;
  logic [15:0] held;
  logic [31:0] shift_in;
  logic        shift_enable;
  logic        hold_enable;
  logic        word_clk;
  logic        hold_clk;

  // sat16((v + 2^(s-1)) >>> s), written as ((2v >>> s) + 1) >>> 1 so that s = 0 needs no case
  function automatic logic [15:0] scale(input logic [20:0] value, input logic [2:0] amount);
    logic signed [21:0] doubled;
    logic signed [21:0] shifted;
    logic signed [21:0] rounded;
    doubled = {value[20:0], 1'b0};
    shifted = doubled >>> amount;
    rounded = (shifted + 22'sd1) >>> 1;
    if (rounded[21:15] == 7'b0000000 || rounded[21:15] == 7'b1111111) begin
      scale = rounded[15:0];
    end else begin
      scale = rounded[21] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // EXPONENT
  // R entries stay below the column norm of A, 8 x 2^16.5 < 2^20, so the
  // exponent is at most 5 and bit 20 of a magnitude is never set.
  assign magnitude = final_value[20] ? -final_value : final_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      largest <= '0;
      exponent <= '0;
    end else begin
      if (clear) begin
        largest <= '0;
      end else if (final_valid) begin
        largest <= largest | magnitude[19:15];
      end
      casez (largest)
        5'b1????: exponent <= 3'd5;
        5'b01???: exponent <= 3'd4;
        5'b001??: exponent <= 3'd3;
        5'b0001?: exponent <= 3'd2;
        5'b00001: exponent <= 3'd1;
        default:  exponent <= 3'd0;
      endcase
    end
  end

  // READ FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_q <= issue_q;
  end

  assign word_ready = read_valid && read_last;

  // LANES
  assign shift = read_q ? 3'd3 : exponent;
  assign scaled_x = scale(read_x, shift);
  assign scaled_y = scale(read_y, shift);

  always_comb begin
    case (read_kind)
      PACK_SHIFT: shift_in = {scaled_y, scaled_x};
      PACK_DIAG:  shift_in = {scaled_x, held};
      PACK_CONST: shift_in = read_first ? {16'd0, 5'd0, exponent, order} : 32'd0;
      default:    shift_in = 32'd0;
    endcase
    shift_enable = read_valid && (read_kind != PACK_HOLD);
    hold_enable = read_valid && (read_kind == PACK_HOLD);
  end

  // WORD ASSEMBLY
  clock_gate u_word_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_enable(scan_en),
    .gclk(word_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {shift_in, word[127:32]};
  end

  always_ff @(posedge hold_clk) begin
    held <= scaled_x;
  end

endmodule
