// Last merge stage, round-robin over four inputs into the det register.
module gather_final #(
  parameter int WIDTH = 416
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            in_valid,
  output logic [3:0]            in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,

  output logic                  det_valid,
  input  logic                  det_ready,
  output logic [WIDTH-1:0]      det_data
);

  logic [1:0]       last;      // input granted last
  logic [3:0]       grant;
  logic [3:0]       granted;   // registered grant, held until its transfer
  logic             found;
  logic [1:0]       candidate;
  logic             take;
  logic [WIDTH-1:0] selected;

  // GRANT
  // Priority starts at the input after the one granted last
  always_comb begin
    grant = 4'b0000;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (!found && in_valid[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // The grant is registered before the transfer, because the valids come
  // from the far ends of the L and the select fans out to every data bit.
  // A sender holds its valid and data until its ready, so the registered
  // grant still names a waiting input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 4'b0000;
      last <= 2'd3;
    end else if (take) begin
      granted <= 4'b0000;
      last <= {granted[3] | granted[2], granted[3] | granted[1]};
    end else if (granted == 4'b0000) begin
      granted <= grant;
    end
  end

  assign in_ready = det_valid ? 4'b0000 : granted;
  assign take = |(in_valid & in_ready);

  always_comb begin
    selected = '0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | ({WIDTH{granted[i]}} & in_data[i]);
    end
  end

  // DET REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else if (take) begin
      det_valid <= 1'b1;
    end else if (det_ready) begin
      det_valid <= 1'b0;
    end
  end

  // The det data register follows the granted input while it is empty, which
  // keeps the valids off its enable
  always_ff @(posedge clk) begin
    if (!det_valid) begin
      det_data <= selected;
    end
  end

  // CHECKS
  held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    |granted |-> |(in_valid & granted));

endmodule
