// Register file of the 4x8 complex matrix [A | I], one clock gate per word.
module anchor_matrix (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] load_data,     // H[r][c] at bit 128 r + 32 c, real part low
  input  logic         x_write,
  input  logic [5:0]   x_address,     // {row, column, part}
  input  logic [20:0]  x_data,
  input  logic         y_write,
  input  logic [5:0]   y_address,
  input  logic [20:0]  y_data,
  input  logic [2:0]   read_column,
  input  logic [2:0]   x_select,      // {row, part}
  input  logic [2:0]   y_select,
  output logic [20:0]  x_read,
  output logic [20:0]  y_read
);

  // Rotations keep every column norm, so the words of A stay below
  // 8 x 2^16.5 and those of Q^H below 2^17 plus a few LSB of CORDIC error.
  // The registers therefore hold 21 and 19 bits, and the CORDIC extends
  // them to its 24-bit word.
  localparam int A_BITS = 21;
  localparam int Q_BITS = 19;

  logic [A_BITS-1:0] words [4][8][2];
  logic [A_BITS-1:0] column_words [4][2];

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      for (genvar p = 0; p < 2; p++) begin : g_part
        localparam int BITS = (c < 4) ? A_BITS : Q_BITS;
        localparam logic [5:0] ADDRESS = 6'((r << 4) | (c << 1) | p);

        // Row 0 is never the lower row of a Givens step and row 3 never the
        // upper one, so the real parts of row 0 take only x and the
        // imaginary parts of row 3 only y.
        localparam bit FROM_X = (p == 0) || (r != 3);
        localparam bit FROM_Y = (p == 1) || (r != 0);

        logic x_hit;
        logic y_hit;
        logic [BITS-1:0] initial_value;
        logic [BITS-1:0] next_value;
        logic [BITS-1:0] value;
        logic word_clk;

        // INITIAL VALUE
        if (c < 4) begin : g_a
          logic [15:0] sample;
          assign sample = load_data[128*r + 32*c + 16*p +: 16];
          assign initial_value = {{(BITS-19){sample[15]}}, sample, 3'b000};
        end else begin : g_q
          assign initial_value = (r == c - 4 && p == 0) ? BITS'(1 << 17) : '0;
        end

        // WRITE
        assign x_hit = FROM_X && x_write && (x_address == ADDRESS);
        assign y_hit = FROM_Y && y_write && (y_address == ADDRESS);

        if (FROM_X && FROM_Y) begin : g_both
          assign next_value = load ? initial_value : (x_hit ? x_data[BITS-1:0] : y_data[BITS-1:0]);
        end else if (FROM_X) begin : g_x
          assign next_value = load ? initial_value : x_data[BITS-1:0];
        end else begin : g_y
          assign next_value = load ? initial_value : y_data[BITS-1:0];
        end

        clock_gate u_gate (
          .clk(clk),
          .enable(load || x_hit || y_hit),
          .test_enable(scan_en),
          .gclk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          value <= next_value;
        end

        assign words[r][c][p] = A_BITS'(signed'(value));
      end
    end
  end

  // READ
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 2; p++) begin
        column_words[r][p] = words[r][read_column][p];
      end
    end
    x_read = column_words[x_select[2:1]][x_select[0]];
    y_read = column_words[y_select[2:1]][y_select[0]];
  end

endmodule
