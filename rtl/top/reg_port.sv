// Four-phase register port and its crossing between reg_clk and clk.
module reg_port (
  // REG_CLK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic        access_wdata,
  input  logic [31:0] access_rdata
);

  // Crossing signals
  logic        request;        // reg_clk, request level
  logic        request_write;
  logic [7:0]  request_addr;
  logic        request_wdata;  // write data bit 0, the only one in use
  logic        acknowledge;    // clk, acknowledge level
  logic        core_up;        // clk, core out of reset
  logic [31:0] read_data;      // clk, held while acknowledge is high

  logic        answered;
  logic        ack_seen;
  logic        core_seen;
  logic        accept;
  logic        answer;
  logic        request_seen;
  logic [4:0]  holdoff;
  logic        core_was_up;
  logic        stale;          // the request was in flight when the core reset took hold
  logic        taken;
  logic        take;

  // REG_CLK SIDE
  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(ack_seen)
  );

  sync_2ff u_core_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_up),
    .q(core_seen)
  );

  assign accept = reg_req & !request & !ack_seen & core_seen;
  assign answer = request & !answered & ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      answered <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (answer) begin
      answered <= 1'b1;
    end else if (answered && !reg_req) begin
      request <= 1'b0;
      answered <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_write <= 1'b0;
      request_addr <= 8'h00;
      request_wdata <= 1'b0;
    end else if (accept) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[0];
    end
  end

  // reg_ack follows the core state too, so it falls during a core reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= core_seen & (answer | (answered & reg_req));
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'h0;
    end else if (answer) begin
      reg_rdata <= read_data;
    end
  end

  // CLK SIDE
  // The request synchronizer has no reset, so that the clk side knows at
  // the first cycle of its reset whether a request was already in flight.
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // The port stays shut for 32 cycles after a core reset, longer than the
  // reg_clk side needs to finish sampling an acknowledge that the reset cut
  // short, so read_data is never reloaded under a capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 5'd0;
      core_up <= 1'b0;
    end else if (!core_up) begin
      holdoff <= holdoff + 5'd1;
      core_up <= &holdoff;
    end
  end

  // STALE REQUEST
  // A request that is high when the reset takes hold is answered without
  // effect once the core is up, so a reset never repeats an access. One that
  // reaches the clk side later, accepted before the reg_clk side saw the
  // reset, runs once after it.
  always_ff @(posedge clk) begin
    core_was_up <= rst_n;
    stale <= request_seen & (stale | (core_was_up & !rst_n));
  end

  assign take = core_up & request_seen & !acknowledge & !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      taken <= take;
      acknowledge <= request_seen & (acknowledge | taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 8'h00;
      access_wdata <= 1'b0;
    end else if (take) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  assign access_valid = taken & !stale;

  // No reset: a core reset must not change read data that reg_clk may be
  // sampling, and every acknowledge is preceded by a load.
  always_ff @(posedge clk) begin
    if (taken) begin
      read_data <= (!stale && !access_write) ? access_rdata : 32'h0;
    end
  end

endmodule
