// March C- memory BIST sequencer for the sixteen engine SRAMs.
module bist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        anchor_idle,
  input  logic        router_idle,
  input  logic        gather_idle,
  input  logic        est_transfer,
  input  logic        rx_transfer,
  output logic        hold,
  output logic        flush,
  output logic        status_idle,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [15:0] fail,

  // West column, engines 0 to 4
  output logic        west_en,
  output logic        west_valid,
  output logic        west_write,
  output logic [7:0]  west_addr,
  output logic [1:0]  west_pattern,
  output logic        west_clear,

  // South arm, engines 5 to 7
  output logic        south_en,
  output logic        south_valid,
  output logic        south_write,
  output logic [7:0]  south_addr,
  output logic [1:0]  south_pattern,
  output logic        south_clear,

  input  logic [15:0] bist_fail
);

  localparam logic [1:0] PHASE_CLEAR = 2'd0;
  localparam logic [1:0] PHASE_MARCH = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  logic       idle;
  logic       accept;
  logic [1:0] phase;
  logic       background;   // 0 solid, 1 checkerboard
  logic [2:0] element;      // March element 0 to 5
  logic       second;       // second operation of a two-operation element
  logic [7:0] count;        // address step, also the drain counter
  logic       two_ops;
  logic       downward;
  logic       last_op;
  logic       finish;
  logic       command_valid;
  logic       command_write;
  logic       command_value;
  logic [7:0] command_addr;
  logic       command_clear;
  logic [15:0] fail_seen;   // collar flags, registered once on their way from the L

  // START
  // A transfer on est or rx in this cycle makes the block not idle
  assign status_idle = anchor_idle & router_idle & gather_idle;
  assign idle = status_idle & !est_transfer & !rx_transfer;
  assign accept = start & idle & !busy;

  // hold is taken into the port ready registers in the accepting cycle, so
  // est and rx are closed from the next one
  assign hold = busy | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= accept;
    end
  end

  // The collars' sticky flags come from the far ends of both arms, so they
  // take one register on the way. The drain covers that cycle.
  always_ff @(posedge clk) begin
    fail_seen <= bist_fail;
  end

  // SEQUENCE
  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign last_op = !two_ops | second;

  // The sequencer rests at its first step while no run is busy, so that the
  // start, which waits on the est and rx inputs, loads only the status bits
  assign finish = (phase == PHASE_DRAIN) & (count == 8'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      fail <= 16'h0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      fail <= 16'h0;
    end else begin
      if (start) begin
        error <= 1'b1;
      end
      if (busy && finish) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= fail_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !busy || finish) begin
      phase <= PHASE_CLEAR;
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      count <= 8'd0;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'd255) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                background <= 1'b1;
                if (background) begin
                  phase <= PHASE_DRAIN;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        default: begin
          count <= count + 8'd1;
        end
      endcase
    end
  end

  // COMMAND
  assign command_valid = busy & (phase == PHASE_MARCH);
  assign command_clear = busy & (phase == PHASE_CLEAR);
  assign command_write = (element == 3'd0) | second;
  assign command_addr = downward ? ~count : count;

  always_comb begin
    case (element)
      3'd1, 3'd3: command_value = second;
      3'd2, 3'd4: command_value = !second;
      default: command_value = 1'b0;
    endcase
  end

  // ARM REGISTERS
  // Two copies of one command, one for each arm of the L. They are equal by
  // construction and must stay separate registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_en <= 1'b0;
      west_valid <= 1'b0;
      west_write <= 1'b0;
      west_addr <= 8'd0;
      west_pattern <= 2'd0;
      west_clear <= 1'b0;
    end else begin
      west_en <= busy;
      west_valid <= command_valid;
      west_write <= command_write;
      west_addr <= command_addr;
      west_pattern <= {background, command_value};
      west_clear <= command_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_en <= 1'b0;
      south_valid <= 1'b0;
      south_write <= 1'b0;
      south_addr <= 8'd0;
      south_pattern <= 2'd0;
      south_clear <= 1'b0;
    end else begin
      south_en <= busy;
      south_valid <= command_valid;
      south_write <= command_write;
      south_addr <= command_addr;
      south_pattern <= {background, command_value};
      south_clear <= command_clear;
    end
  end

endmodule
