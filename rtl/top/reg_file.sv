// Control and status registers on the core clock.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic        access_wdata,
  output logic [31:0] access_rdata,

  input  logic        drop,
  output logic        bist_start,
  input  logic        status_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_error,
  input  logic [15:0] bist_fail
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h02;
  localparam logic [7:0] ADDR_DROPPED = 8'h03;
  localparam logic [7:0] ADDR_ID = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h5152_0105;  // release 1.5

  logic [31:0] dropped;
  logic        clear_dropped;
  logic        drop_seen;

  // WRITES
  // The start request is registered to keep the address decode off the
  // path that closes the est and rx ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= access_valid & access_write & (access_addr == ADDR_CONTROL) & access_wdata;
    end
  end

  assign clear_dropped = access_valid & access_write & (access_addr == ADDR_DROPPED);

  // DROPPED COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 32'h0;
    end else if (clear_dropped) begin
      dropped <= {31'h0, drop};
    end else if (drop && !(&dropped)) begin
      dropped <= dropped + 32'h1;
    end
  end

  // DROP SEEN
  // A drop wins over a clearing write in the same cycle, as in DROPPED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else if (drop) begin
      drop_seen <= 1'b1;
    end else if (clear_dropped) begin
      drop_seen <= 1'b0;
    end
  end

  // READS
  always_comb begin
    case (access_addr)
      ADDR_STATUS: access_rdata = {27'h0, drop_seen, bist_error, bist_done, bist_busy, status_idle};
      ADDR_BIST_FAIL: access_rdata = {16'h0, bist_fail};
      ADDR_DROPPED: access_rdata = dropped;
      ADDR_ID: access_rdata = ID_VALUE;
      default: access_rdata = 32'h0;
    endcase
  end

endmodule
