// Result assembly into the 416-bit result register.
module engine_output
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   datapath_clk,
  input  logic                   rst_n,

  // RENORMALIZED VALUES
  input  issue_t                 writeback,
  input  logic [LANES-1:0][17:0] lane_result,

  // TAGS
  input  logic                   result_start,
  input  logic [7:0]             result_order,
  input  logic [11:0]            result_tone,
  input  logic [3:0]             result_symbol,
  input  logic [7:0]             result_exponent,

  // RESULT PORT
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [415:0]           res_data
);

  // The sequencer fills the fields only while res_valid is low, where the
  // enable is high, so res_ready steers res_valid alone and stays off the
  // wide data enables.
  localparam int VALUES = 24;  // 16 R values and the parts of z_0 to z_3

  logic             enable;
  logic [VALUES-1:0] value_write;
  logic             complete;

  assign enable = res_ready || !res_valid;

  always_comb begin
    for (int value = 0; value < VALUES; value++) begin
      value_write[value] = writeback.scale && writeback.step == 3'(value / LANES);
    end
  end

  assign complete = value_write[VALUES - 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (enable) begin
      res_valid <= complete;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int value = 0; value < VALUES; value++) begin
      if (value_write[value]) begin
        res_data[16 * value +: 16] <= lane_result[value % LANES][15:0];
      end
    end
    if (result_start) begin
      res_data[391:384] <= result_order;
      res_data[403:392] <= result_tone;
      res_data[407:404] <= result_symbol;
      res_data[415:408] <= result_exponent;
    end
  end

endmodule
