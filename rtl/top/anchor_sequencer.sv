// Sequencer of the anchor unit: norm, factorization and packing reads issued in order behind a scoreboard.
module anchor_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       anchor_waiting,
  input  logic [1:0] anchor_group,      // rb mod 4
  output logic       take,

  input  logic       norms_done,
  input  logic [7:0] sorted_order,
  output logic [7:0] order,

  input  logic       x_written,
  input  logic [5:0] x_written_address,
  input  logic       y_written,
  input  logic [5:0] y_written_address,

  input  logic       word_done,         // the word register is free again
  input  logic       anchor_done,

  output logic       fire,
  output logic [1:0] issue_kind,
  output logic [2:0] read_column,
  output logic [2:0] read_x_select,     // {row, part}
  output logic [2:0] read_y_select,
  output logic       issue_first,
  output logic       issue_last,
  output logic [1:0] issue_pack,
  output logic       issue_q,

  output logic       idle,
  output logic       idle_next
);

  localparam logic [1:0] KIND_NORM = 2'd0;
  localparam logic [1:0] KIND_PACK = 2'd1;
  localparam logic [1:0] KIND_VEC  = 2'd2;
  localparam logic [1:0] KIND_ROT  = 2'd3;

  localparam logic [1:0] PACK_SHIFT = 2'd0;
  localparam logic [1:0] PACK_HOLD  = 2'd1;
  localparam logic [1:0] PACK_DIAG  = 2'd2;
  localparam logic [1:0] PACK_CONST = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    NORM,
    NORM_WAIT,
    FACTOR,
    PACK,
    DRAIN
  } state_t;

  state_t state;

  logic [4:0] norm_count;   // {column, row, part}
  logic [2:0] word;
  logic [2:0] step;
  logic       holding;          // the word register holds a word that no engine took yet
  logic [2:0] factor_column;
  logic [2:0] factor_x_select;
  logic [2:0] factor_y_select;
  logic       factor_vectoring;
  logic       factor_last;

  logic       issue_valid;
  logic       issue_start;      // first read of an anchor word
  logic [63:0] pending;

  logic       next_valid;
  logic [1:0] next_kind;
  logic [2:0] next_column;
  logic [2:0] next_x_select;
  logic [2:0] next_y_select;
  logic       next_first;
  logic       next_start;
  logic       next_last;
  logic [1:0] next_pack;
  logic       next_q;
  logic       load_issue;
  logic       conflict;
  logic [5:0] pack_place;       // {row, logical column, packing}
  logic [5:0] x_address;
  logic [5:0] y_address;

  // NEXT OPERATION
  anchor_steps u_steps (
    .clk(clk),
    .rst_n(rst_n),
    .restart(take),
    .advance(load_issue && state == FACTOR),
    .order(order),
    .column(factor_column),
    .x_select(factor_x_select),
    .y_select(factor_y_select),
    .vectoring(factor_vectoring),
    .final_r(),
    .last(factor_last)
  );

  always_comb begin
    pack_place = '0;
    next_valid = 1'b0;
    next_kind = KIND_NORM;
    next_column = 3'd0;
    next_x_select = 3'd0;
    next_y_select = 3'd0;
    next_first = 1'b0;
    next_start = 1'b0;
    next_last = 1'b0;
    next_pack = PACK_SHIFT;
    next_q = 1'b0;

    case (state)
      NORM: begin
        next_valid = 1'b1;
        next_column = {1'b0, norm_count[4:3]};
        next_x_select = norm_count[2:0];
        next_y_select = norm_count[2:0];
        next_first = (norm_count[2:0] == 3'd0);
        next_last = (norm_count == 5'd31);
      end

      FACTOR: begin
        next_valid = 1'b1;
        next_kind = factor_vectoring ? KIND_VEC : KIND_ROT;
        next_column = factor_column;
        next_x_select = factor_x_select;
        next_y_select = factor_y_select;
      end

      PACK: begin
        next_valid = 1'b1;
        next_kind = KIND_PACK;
        next_start = (step == 3'd0);
        if (word < 3'd4) begin
          next_column = {1'b1, step[1:0]};
          next_x_select = {word[1:0], 1'b0};
          next_y_select = {word[1:0], 1'b1};
          next_q = 1'b1;
          next_last = (step == 3'd3);
        end else if (word < 3'd6) begin
          // word 4: R00 and R11 as a pair, R22 and R33, R01, R02; word 5: R03, R12, R13, R23
          case ({word[0], step})
            4'b0_000: pack_place = {2'd0, 2'd0, PACK_HOLD};
            4'b0_001: pack_place = {2'd1, 2'd1, PACK_DIAG};
            4'b0_010: pack_place = {2'd2, 2'd2, PACK_HOLD};
            4'b0_011: pack_place = {2'd3, 2'd3, PACK_DIAG};
            4'b0_100: pack_place = {2'd0, 2'd1, PACK_SHIFT};
            4'b0_101: pack_place = {2'd0, 2'd2, PACK_SHIFT};
            4'b1_000: pack_place = {2'd0, 2'd3, PACK_SHIFT};
            4'b1_001: pack_place = {2'd1, 2'd2, PACK_SHIFT};
            4'b1_010: pack_place = {2'd1, 2'd3, PACK_SHIFT};
            default:  pack_place = {2'd2, 2'd3, PACK_SHIFT};
          endcase
          next_column = {1'b0, order[2*pack_place[3:2] +: 2]};
          next_x_select = {pack_place[5:4], 1'b0};
          next_y_select = {pack_place[5:4], 1'b1};
          next_pack = pack_place[1:0];
          next_last = (step == (word[0] ? 3'd3 : 3'd5));
        end else begin
          next_pack = PACK_CONST;
          next_first = (step == 3'd0);
          next_last = (step == 3'd3);
        end
      end

      default: begin
      end
    endcase
  end

  // ISSUE
  assign x_address = {read_x_select[2:1], read_column, read_x_select[0]};
  assign y_address = {read_y_select[2:1], read_column, read_y_select[0]};
  assign conflict = pending[x_address] || pending[y_address];
  // The first read of a word waits until the engines take the word before it.
  assign fire = issue_valid && !conflict && !(issue_start && holding && !word_done);
  assign load_issue = next_valid && (!issue_valid || fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || fire) begin
      issue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      issue_kind <= next_kind;
      read_column <= next_column;
      read_x_select <= next_x_select;
      read_y_select <= next_y_select;
      issue_first <= next_first;
      issue_start <= next_start;
      issue_last <= next_last;
      issue_pack <= next_pack;
      issue_q <= next_q;
    end
  end

  // SCOREBOARD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if ((x_written && x_written_address == 6'(w)) || (y_written && y_written_address == 6'(w))) begin
          pending[w] <= 1'b0;
        end
        if (fire && issue_kind[1] && x_address == 6'(w)) begin
          pending[w] <= 1'b1;
        end
        if (fire && issue_kind == KIND_ROT && y_address == 6'(w)) begin
          pending[w] <= 1'b1;
        end
      end
    end
  end

  // STATE
  assign take = (state == IDLE) && anchor_waiting;
  assign idle = (state == IDLE);
  assign idle_next = (state == IDLE && !anchor_waiting) || (state == DRAIN && anchor_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (fire && issue_start) begin
      holding <= 1'b1;
    end else if (word_done) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      order <= 8'b11_10_01_00;
      norm_count <= '0;
      word <= '0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (anchor_waiting) begin
            state <= (anchor_group == 2'd0) ? NORM : FACTOR;
            norm_count <= '0;
            word <= '0;
            step <= '0;
          end
        end

        NORM: begin
          if (load_issue) begin
            norm_count <= norm_count + 5'd1;
            if (next_last) begin
              state <= NORM_WAIT;
            end
          end
        end

        NORM_WAIT: begin
          if (norms_done) begin
            order <= sorted_order;
            state <= FACTOR;
          end
        end

        FACTOR: begin
          if (load_issue && factor_last) begin
            state <= PACK;
          end
        end

        PACK: begin
          if (load_issue) begin
            step <= step + 3'd1;
            if (next_last) begin
              step <= '0;
              word <= word + 3'd1;
              if (word == 3'd6) begin
                state <= DRAIN;
              end
            end
          end
        end

        default: begin
          if (anchor_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
