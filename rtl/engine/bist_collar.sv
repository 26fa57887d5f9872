// March test access to one SRAM: pin ownership, background expansion and a sticky compare.
module bist_collar
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  bist_command_t bist,

  // FUNCTIONAL ACCESS
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [127:0]  write_data,

  // SRAM PINS
  output logic          ram_enable,
  output logic          ram_write,
  output logic [7:0]    ram_address,
  output logic [127:0]  ram_write_data,
  input  logic [127:0]  ram_read_data,

  output logic          fail
);

  // BACKGROUND
  // Bit i is pattern[0] XOR (pattern[1] AND (i[0] XOR address[0])), so even
  // and odd bits each hold one value.
  logic even_bit;
  logic odd_bit;

  assign even_bit = bist.pattern[0] ^ (bist.pattern[1] & bist.address[0]);
  assign odd_bit = bist.pattern[0] ^ (bist.pattern[1] & !bist.address[0]);

  // PIN OWNERSHIP
  assign ram_enable = bist.enable ? bist.valid : enable;
  assign ram_write = bist.enable ? bist.write : write;
  assign ram_address = bist.enable ? bist.address : address;
  assign ram_write_data = bist.enable ? {64{odd_bit, even_bit}} : write_data;

  // COMPARE IN THE ACCESS CYCLE
  logic check;
  logic expect_even;
  logic expect_odd;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist.enable && bist.valid && !bist.write;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= even_bit;
    expect_odd <= odd_bit;
  end

  assign mismatch = check && ram_read_data != {64{expect_odd, expect_even}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist.clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
