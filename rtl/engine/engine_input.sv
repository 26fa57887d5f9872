// Input registers of the engine ports, the anchor word buffer and the vector queue.
module engine_input
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ANCHOR PORT
  input  logic          anc_valid,
  output logic          anc_ready,
  input  logic          anc_start,
  input  logic [3:0]    anc_slot,
  input  logic [7:0]    anc_addr,
  input  logic [127:0]  anc_data,

  // VECTOR PORT
  input  logic          vec_valid,
  output logic          vec_ready,
  input  logic [127:0]  vec_data,
  input  logic [5:0]    vec_index,
  input  logic [16:0]   vec_weight,
  input  logic [11:0]   vec_tone,
  input  logic [3:0]    vec_symbol,
  input  logic [3:0]    vec_slot,
  input  logic          vec_newest_valid,
  input  logic [3:0]    vec_newest_slot,

  // BIST PORT
  input  logic          bist_en,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_clear,

  // ANCHOR STORE
  output logic          anchor_valid,
  output anchor_word_t  anchor,
  input  logic          anchor_pop,
  output logic          newest_valid,
  output logic [3:0]    newest_slot,
  output bist_command_t bist,

  // SEQUENCER
  output logic          head_valid,
  output vector_t       head,
  input  logic          head_pop,
  output logic [15:0]   queued_slots
);

  // ANCHOR BUFFER
  anchor_word_t anchor_entry [2];
  logic         anchor_write;
  logic         anchor_read;
  logic [1:0]   anchor_count;
  logic [1:0]   anchor_count_next;
  logic         anchor_push;

  assign anchor_push = anc_valid && anc_ready;
  assign anchor_count_next = anchor_count + {1'b0, anchor_push} - {1'b0, anchor_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_count <= 2'd0;
      anchor_write <= 1'b0;
      anchor_read <= 1'b0;
      anc_ready <= 1'b0;
    end else begin
      anchor_count <= anchor_count_next;
      anchor_write <= anchor_write ^ anchor_push;
      anchor_read <= anchor_read ^ anchor_pop;
      anc_ready <= anchor_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (anchor_push) begin
      anchor_entry[anchor_write] <= '{start: anc_start, slot: anc_slot, address: anc_addr, data: anc_data};
    end
  end

  assign anchor_valid = anchor_count != 2'd0;
  assign anchor = anchor_entry[anchor_read];

  // VECTOR INPUT REGISTER
  // vec_ready is high only when the queue has room for the registered
  // vector and one more, so the input register never waits.
  vector_t    vector_input;
  logic       input_valid;
  vector_t    queue [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       vector_push;

  assign vector_push = vec_valid && vec_ready;
  assign queue_count_next = queue_count + {2'b00, input_valid} - {2'b00, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      vec_ready <= 1'b0;
    end else begin
      input_valid <= vector_push;
      queue_count <= queue_count_next;
      queue_write <= queue_write + {1'b0, input_valid};
      queue_read <= queue_read + {1'b0, head_pop};
      vec_ready <= queue_count_next + {2'b00, vector_push} < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_push) begin
      vector_input <= '{
        data: vec_data,
        index: vec_index,
        weight: vec_weight,
        tone: vec_tone,
        symbol: vec_symbol,
        slot: vec_slot
      };
    end
    if (input_valid) begin
      queue[queue_write] <= vector_input;
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign head = queue[queue_read];

  always_comb begin
    queued_slots = 16'd0;
    if (input_valid) begin
      queued_slots[vector_input.slot] = 1'b1;
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (3'(entry) < queue_count) begin
        queued_slots[queue[2'(queue_read + 2'(entry))].slot] = 1'b1;
      end
    end
  end

  // NEWEST SLOT AND BIST COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_slot <= 4'd0;
      bist <= '0;
    end else begin
      newest_valid <= vec_newest_valid;
      newest_slot <= vec_newest_slot;
      bist <= '{
        enable: bist_en,
        valid: bist_valid,
        write: bist_write,
        address: bist_addr,
        pattern: bist_pattern,
        clear: bist_clear
      };
    end
  end

endmodule
