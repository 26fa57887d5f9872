// Frame schedule of anchor reads and lane operations, one vector per frame.
module sequencer
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // VECTOR QUEUE
  input  logic            head_valid,
  input  vector_t         head,
  output logic            head_pop,

  // ANCHOR STORE
  input  logic [1:0]      bank_readable,
  input  logic [1:0][3:0] bank_tag,
  output logic            read_valid,
  output logic            read_bank,
  output logic [7:0]      read_address,
  input  logic [127:0]    read_data,
  output logic [15:0]     active_slots,

  // OPERANDS
  output logic            load_a,
  output logic            load_b,
  output logic [127:0]    vector_data,
  output logic [16:0]     weight,
  output logic [3:0]      shift_a,
  output logic [3:0]      shift_b,
  output issue_t          issue,
  output issue_t          writeback,

  // RECIPROCAL SQUARE ROOT
  output logic            norms_written,
  input  logic            rsqrt_finish,
  input  logic            rsqrt_busy,

  // RESULT
  input  logic            result_valid,
  output logic            result_start,
  output logic [7:0]      result_order,
  output logic [11:0]     result_tone,
  output logic [3:0]      result_symbol,
  output logic [7:0]      result_exponent,

  output logic            datapath_enable
);

  // FRAME LAYOUT
  // Reads of words 6 of a and b, then the word pairs 0 to 3 interpolated
  // as they arrive, the renormalization slot of the previous vector, the
  // pairs 4 and 5, and the dot product rounds. The slot sits before the R
  // words, so the previous vector's R values are read before they are
  // overwritten.
  localparam int INTERP_STEPS = (8 + LANES - 1) / LANES;
  localparam int WORD_CYCLES  = INTERP_STEPS > 2 ? INTERP_STEPS : 2;
  localparam int SCALE_STEPS  = (24 + LANES - 1) / LANES;
  localparam int DOT_ROUNDS   = (12 + LANES - 1) / LANES;
  localparam int FIRST_WORD   = 6;
  localparam int SCALE_START  = FIRST_WORD + 4 * WORD_CYCLES;
  localparam int SCALE_END    = SCALE_START + SCALE_STEPS - 1;
  localparam int DOT_START    = SCALE_END + 1 + 2 * WORD_CYCLES;
  localparam int FRAME_CYCLES = DOT_START + 8 * DOT_ROUNDS;
  localparam int RESULT_DELAY = 6;  // issue to lane result register

  function automatic int word_start(int word);
    if (word < 4) begin
      return FIRST_WORD + WORD_CYCLES * word;
    end
    return SCALE_END + 1 + WORD_CYCLES * (word - 4);
  endfunction

  function automatic issue_t schedule(logic [6:0] count, logic vector_on, logic scale_on);
    issue_t work;
    logic [6:0] offset;
    work = '0;
    offset = count - 7'(DOT_START);
    if (vector_on) begin
      for (int word = 0; word < 6; word++) begin
        for (int step = 0; step < INTERP_STEPS; step++) begin
          if (count == 7'(word_start(word) + step)) begin
            work.interp = 1'b1;
            work.word = 3'(word);
            work.step = 3'(step);
          end
        end
      end
      if (count >= 7'(DOT_START) && count < 7'(FRAME_CYCLES)) begin
        work.dot = 1'b1;
        work.round = offset[4:3];
        work.term = offset[2:0];
      end
    end
    if (scale_on) begin
      for (int step = 0; step < SCALE_STEPS; step++) begin
        if (count == 7'(SCALE_START + step)) begin
          work.scale = 1'b1;
          work.step = 3'(step);
        end
      end
    end
    return work;
  endfunction

  typedef struct packed {
    logic       valid;
    logic       b;
    logic [2:0] word;
  } read_t;

  function automatic read_t read_schedule(logic [6:0] count);
    read_t access;
    access = '0;
    if (count == 7'd1 || count == 7'd2) begin
      access.valid = 1'b1;
      access.b = count == 7'd2;
      access.word = 3'd6;
    end
    for (int word = 0; word < 6; word++) begin
      if (count == 7'(word_start(word) - 3) || count == 7'(word_start(word) - 2)) begin
        access.valid = 1'b1;
        access.b = count == 7'(word_start(word) - 2);
        access.word = 3'(word);
      end
    end
    return access;
  endfunction

  // FRAME STATE
  logic       frame_active;
  logic [6:0] count;
  logic       held;          // waiting at the slot for the previous vector
  logic       vector_on;     // the frame works on a new vector
  logic       scale_on;      // the slot renormalizes the previous vector
  logic       back_pending;  // previous vector waiting for its slot
  logic       rsqrt_ready;
  logic       sums_ready;

  logic       frame_last;
  logic       frame_free;
  logic       head_found;
  logic       head_bank;
  logic       start_vector;
  logic       start_scale;
  logic       scale_go;
  logic       scale_begin;
  logic       active_next;
  logic [6:0] count_next;
  logic       held_next;
  logic       vector_next;
  logic       scale_next;

  assign frame_last = frame_active && count == (vector_on ? 7'(FRAME_CYCLES - 1) : 7'(SCALE_END));
  assign frame_free = !frame_active || frame_last;

  // The bank lookup of the queue head is registered. It is a cycle old
  // only right after a pop, and no frame starts in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_found <= 1'b0;
    end else begin
      head_found <= head_valid && ((bank_readable[0] && bank_tag[0] == head.slot) || (bank_readable[1] && bank_tag[1] == head.slot));
    end
  end

  assign head_bank = !(bank_readable[0] && bank_tag[0] == head.slot);
  assign start_vector = frame_free && head_found;
  assign start_scale = frame_free && !start_vector && (back_pending || (frame_last && vector_on));
  assign scale_go = back_pending && rsqrt_ready && sums_ready && !result_valid;

  always_comb begin
    active_next = frame_active;
    count_next = count;
    held_next = 1'b0;
    vector_next = vector_on;
    if (start_vector) begin
      active_next = 1'b1;
      count_next = 7'd0;
      vector_next = 1'b1;
    end else if (start_scale) begin
      // Enter the slot held, so the flags are checked once back is loaded
      active_next = 1'b1;
      count_next = 7'(SCALE_START);
      vector_next = 1'b0;
      held_next = 1'b1;
    end else if (frame_last) begin
      active_next = 1'b0;
    end else if (frame_active) begin
      if (!held) begin
        count_next = count + 7'd1;
      end
      held_next = count_next == 7'(SCALE_START) && back_pending && !scale_go;
    end
  end

  assign scale_begin = active_next && count_next == 7'(SCALE_START) && !held_next && back_pending && !start_scale;
  assign scale_next = scale_begin || (scale_on && count != 7'(SCALE_END));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      count <= 7'd0;
      held <= 1'b0;
      vector_on <= 1'b0;
      scale_on <= 1'b0;
    end else begin
      frame_active <= active_next;
      count <= count_next;
      held <= held_next;
      vector_on <= vector_next;
      scale_on <= scale_next;
    end
  end

  assign head_pop = start_vector;

  // VECTOR IN THE FRAME
  logic [127:0] front_data;
  logic [16:0]  front_weight;
  logic [11:0]  front_tone;
  logic [3:0]   front_symbol;
  logic [3:0]   front_slot;
  logic         front_bank;
  logic [7:0]   base_a;
  logic [7:0]   base_b;
  logic [7:0]   head_base;

  assign head_base = {head.index[4:0], 3'b000} - {2'b00, head.index};

  always_ff @(posedge clk) begin
    if (start_vector) begin
      front_data <= head.data;
      front_weight <= head.weight;
      front_tone <= head.tone;
      front_symbol <= head.symbol;
      front_slot <= head.slot;
      front_bank <= head_bank;
      base_a <= head_base;
      base_b <= head.weight == 17'd0 ? head_base : head_base + 8'd7;
    end
  end

  assign vector_data = front_data;

  // ANCHOR READS
  read_t access_next;
  read_t access;
  read_t access_1;
  read_t access_2;  // word in the read register

  assign access_next = active_next && vector_next && !held_next ? read_schedule(count_next) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= '0;
      access_1 <= '0;
      access_2 <= '0;
    end else begin
      access <= access_next;
      access_1 <= access;
      access_2 <= access_1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_next.valid) begin
      read_address <= (access_next.b ? base_b : base_a) + {5'd0, access_next.word};
    end
  end

  assign read_valid = access.valid;
  assign read_bank = front_bank;
  assign load_a = access_2.valid && !access_2.b && access_2.word != 3'd6;
  assign load_b = access_2.valid && access_2.b && access_2.word != 3'd6;

  // ANCHOR CHOICE
  // With different orders the nearer anchor alone is taken: weight 0 keeps
  // a, and weight 2^16 gives b exactly, whatever a holds.
  logic [7:0] order_a;
  logic [7:0] exponent_a;
  logic [7:0] order_b;
  logic [7:0] exponent_b;
  logic [7:0] order_used;
  logic [7:0] exponent_used;
  logic [7:0] exponent_max;
  logic [7:0] distance_a;
  logic [7:0] distance_b;

  assign order_b = read_data[7:0];
  assign exponent_b = read_data[15:8];
  assign exponent_max = exponent_a > exponent_b ? exponent_a : exponent_b;
  assign distance_a = exponent_max - exponent_a;
  assign distance_b = exponent_max - exponent_b;

  always_ff @(posedge clk) begin
    if (access_2.valid && !access_2.b && access_2.word == 3'd6) begin
      order_a <= read_data[7:0];
      exponent_a <= read_data[15:8];
    end
    if (access_2.valid && access_2.b && access_2.word == 3'd6) begin
      if (order_a != order_b && front_weight[16:15] != 2'b00) begin
        weight <= 17'h10000;
        order_used <= order_b;
        exponent_used <= exponent_b;
        shift_a <= 4'd0;
        shift_b <= 4'd0;
      end else if (order_a != order_b) begin
        weight <= 17'd0;
        order_used <= order_a;
        exponent_used <= exponent_a;
        shift_a <= 4'd0;
        shift_b <= 4'd0;
      end else begin
        weight <= front_weight;
        order_used <= order_a;
        exponent_used <= exponent_max;
        shift_a <= distance_a > 8'd15 ? 4'd15 : distance_a[3:0];
        shift_b <= distance_b > 8'd15 ? 4'd15 : distance_b[3:0];
      end
    end
  end

  // PREVIOUS VECTOR
  logic [11:0] back_tone;
  logic [3:0]  back_symbol;
  logic [3:0]  back_slot;
  logic [7:0]  back_order;
  logic [7:0]  back_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_pending <= 1'b0;
    end else if (scale_begin) begin
      back_pending <= 1'b0;
    end else if (frame_last && vector_on) begin
      back_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last && vector_on) begin
      back_tone <= front_tone;
      back_symbol <= front_symbol;
      back_slot <= front_slot;
      back_order <= order_used;
      back_exponent <= exponent_used;
    end
  end

  assign result_start = scale_begin;
  assign result_order = back_order;
  assign result_tone = back_tone;
  assign result_symbol = back_symbol;
  assign result_exponent = back_exponent;

  always_comb begin
    active_slots = 16'd0;
    if (frame_active && vector_on) begin
      active_slots[front_slot] = 1'b1;
    end
    if (back_pending) begin
      active_slots[back_slot] = 1'b1;
    end
  end

  // LANE WORK
  issue_t pipeline [RESULT_DELAY];
  logic   pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
      for (int stage = 0; stage < RESULT_DELAY; stage++) begin
        pipeline[stage] <= '0;
      end
    end else begin
      issue <= active_next && !held_next ? schedule(count_next, vector_next, scale_next) : '0;
      pipeline[0] <= issue;
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        pipeline[stage] <= pipeline[stage - 1];
      end
    end
  end

  assign writeback = pipeline[RESULT_DELAY - 1];

  always_comb begin
    pipeline_busy = 1'b0;
    for (int stage = 0; stage < RESULT_DELAY; stage++) begin
      pipeline_busy = pipeline_busy | pipeline[stage].interp | pipeline[stage].dot | pipeline[stage].scale;
    end
  end

  // COMPLETION FLAGS
  assign norms_written = writeback.dot && writeback.term == 3'd7 && writeback.round == 2'(3 / LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsqrt_ready <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      if (scale_begin) begin
        rsqrt_ready <= 1'b0;
      end else if (rsqrt_finish) begin
        rsqrt_ready <= 1'b1;
      end
      if (scale_begin) begin
        sums_ready <= 1'b0;
      end else if (writeback.dot && writeback.term == 3'd7 && writeback.round == 2'(DOT_ROUNDS - 1)) begin
        sums_ready <= 1'b1;
      end
    end
  end

  // CLOCK ENABLE OF THE DATAPATH
  assign datapath_enable = frame_active || pipeline_busy || rsqrt_busy;

endmodule
