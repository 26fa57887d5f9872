// Receives vectors, maps each tone to its engine and decides by slot.
module vector_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,  // raw rst_n, read by the checks only

  // RX PORT
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic [11:0]  rx_tone,
  input  logic [3:0]   rx_symbol,
  input  logic [3:0]   rx_slot,
  output logic         rx_transfer,

  // SLOT STATE FROM THE ANCHOR UNIT
  input  logic [15:0]  arriving_mask,
  input  logic         announce_valid,
  input  logic [3:0]   announce_slot,
  input  logic         start_valid,
  input  logic [3:0]   start_slot,
  input  logic         done_valid,
  input  logic [3:0]   done_slot,
  input  logic         begin_valid,
  input  logic [3:0]   begin_slot,

  // ENGINE BUS
  output logic [7:0]   vec_valid,
  input  logic [7:0]   vec_ready,
  output logic [127:0] vec_data,
  output logic [5:0]   vec_index,
  output logic [16:0]  vec_weight,
  output logic [11:0]  vec_tone,
  output logic [3:0]   vec_symbol,
  output logic [3:0]   vec_slot,
  output logic         vec_newest_valid,
  output logic [3:0]   vec_newest_slot,
  input  logic [7:0]   res_done,

  // CONTROL
  input  logic         hold,
  input  logic         flush,
  output logic         drop,
  output logic         idle
);

  localparam int unsigned TONES = 3276;
  localparam int unsigned EDGE_TONES = 6;
  localparam int unsigned ENGINE_TONES = 408;

  logic        occupied;        // vector in the input register
  logic        mapped;          // its engine, quarter and position are ready
  logic [2:0]  tone_engine;
  logic [11:0] tone_base;
  logic [6:0]  tone_quarter;    // tone offset inside its engine, divided by 4
  logic [4:0]  digit_sum;
  logic [1:0]  tone_mod_three;
  logic [1:0]  offset_mod_four;
  logic [3:0]  tone_position;
  logic [2:0]  map_engine;
  logic [6:0]  map_quarter;
  logic [3:0]  map_position;    // (tone - 6) mod 12
  logic        map_low;         // tones 0 to 5
  logic        map_high;        // tones 3,270 to 3,275
  logic        map_bad;         // tones above 3,275
  logic [5:0]  third;
  logic [5:0]  index;
  logic [15:0] weight;
  logic [15:0] weight_table;
  logic        older;
  logic        complete;
  logic        arriving;
  logic        decide;
  logic        forward;
  logic        discard;
  logic        newer_slot;
  logic        handshake;
  logic        leave;
  logic [3:0]  newest_distance;
  logic [3:0]  slot_distance;
  logic        floor_pending;   // anchor 0 of a slot two ahead moves the newest slot
  logic [3:0]  floor_slot;
  logic [3:0]  floor_distance;
  logic        floor_newer;
  logic        floor_apply;
  logic [3:0]  complete_slot [2];
  logic [1:0]  complete_valid;
  logic [1:0]  complete_kept;
  logic [1:0]  complete_other;  // kept and not the slot that completes
  logic [3:0]  complete_distance [2];
  logic [15:0] restart_mask;    // anchor 0 accepted again and not yet in the matrix
  logic [15:0] start_mask;
  logic [15:0] begin_mask;
  logic        done_taken;
  logic [3:0]  outstanding [8];
  logic [7:0]  engine_empty;

  // INPUT REGISTER
  // The vector stays here, and drives the engine bus, until it is taken or
  // dropped. rx_ready is registered from the next state, so no skid is needed.
  assign rx_transfer = rx_valid & rx_ready;
  assign handshake = |(vec_valid & vec_ready);
  assign leave = handshake | (decide & discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      mapped <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      if (rx_transfer) begin
        occupied <= 1'b1;
        mapped <= 1'b0;
      end else if (leave) begin
        occupied <= 1'b0;
        mapped <= 1'b0;
      end else if (occupied) begin
        mapped <= 1'b1;
      end
      rx_ready <= !hold & !rx_transfer & (!occupied | leave);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_transfer) begin
      vec_data <= rx_data;
      vec_tone <= rx_tone;
      vec_symbol <= rx_symbol;
      vec_slot <= rx_slot;
    end
  end

  // ENGINE AND OFFSET
  always_comb begin
    tone_engine = 3'd0;
    tone_base = 12'(EDGE_TONES);
    for (int e = 1; e < 8; e++) begin
      if (vec_tone >= 12'(EDGE_TONES + ENGINE_TONES * e)) begin
        tone_engine = 3'(e);
        tone_base = 12'(EDGE_TONES + ENGINE_TONES * e);
      end
    end
  end

  assign tone_quarter = 7'((vec_tone - tone_base) >> 2);

  // (tone - 6) mod 12 follows from tone mod 4 and tone mod 3 alone, so it is
  // found beside the offset and not after it
  assign digit_sum = 5'(vec_tone[1:0]) + 5'(vec_tone[3:2]) + 5'(vec_tone[5:4])
                   + 5'(vec_tone[7:6]) + 5'(vec_tone[9:8]) + 5'(vec_tone[11:10]);
  assign tone_mod_three = 2'(digit_sum % 5'd3);
  assign offset_mod_four = vec_tone[1:0] + 2'd2;

  always_comb begin
    tone_position = 4'd0;
    for (int value = 0; value < 12; value++) begin
      if (offset_mod_four == 2'(value % 4) && tone_mod_three == 2'(value % 3)) begin
        tone_position = 4'(value);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (occupied && !mapped) begin
      map_engine <= tone_engine;
      map_quarter <= tone_quarter;
      map_position <= tone_position;
      map_low <= vec_tone < 12'(EDGE_TONES);
      map_high <= vec_tone >= 12'(TONES - EDGE_TONES);
      map_bad <= vec_tone >= 12'(TONES);
    end
  end

  // INDEX AND WEIGHT
  // The index is the offset divided by 12, that is the quarter divided by 3,
  // written as a table of the 104 quarters
  always_comb begin
    third = 6'd0;
    for (int value = 0; value < 104; value++) begin
      if (map_quarter == 7'(value)) begin
        third = 6'(value / 3);
      end
    end
  end

  always_comb begin
    case (map_position)
      4'd0: weight_table = 16'd2731;
      4'd1: weight_table = 16'd8192;
      4'd2: weight_table = 16'd13653;
      4'd3: weight_table = 16'd19115;
      4'd4: weight_table = 16'd24576;
      4'd5: weight_table = 16'd30037;
      4'd6: weight_table = 16'd35499;
      4'd7: weight_table = 16'd40960;
      4'd8: weight_table = 16'd46421;
      4'd9: weight_table = 16'd51883;
      4'd10: weight_table = 16'd57344;
      default: weight_table = 16'd62805;
    endcase
  end

  // Edge tones use their one anchor alone
  assign index = map_low ? 6'd0 : third;
  assign weight = (map_low | map_high) ? 16'd0 : weight_table;

  // SLOT DECISION
  // Slot a is newer than slot b when (a - b) mod 16 is 1 to 7
  assign slot_distance = vec_newest_slot - vec_slot;
  assign older = vec_newest_valid & (slot_distance != 4'd0) & !slot_distance[3];
  assign newest_distance = vec_slot - vec_newest_slot;
  assign newer_slot = !vec_newest_valid | ((newest_distance != 4'd0) & !newest_distance[3]);

  assign complete = (complete_valid[0] & (complete_slot[0] == vec_slot))
                  | (complete_valid[1] & (complete_slot[1] == vec_slot))
                  | (done_taken & (done_slot == vec_slot));

  // A slot number sent again is arriving while its earlier copy may still
  // be complete, and its vectors wait for the new anchors
  assign arriving = arriving_mask[vec_slot] | (announce_valid & (announce_slot == vec_slot));

  // Decide only with the bus empty, so that every earlier vector is inside
  // its engine before the newest slot moves on
  assign decide = occupied & mapped & !(|vec_valid) & !floor_pending;
  assign forward = !map_bad & !older & complete & !arriving;
  assign discard = map_bad | older | (!complete & !arriving);
  assign drop = decide & discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 8'h00;
    end else if (decide && forward) begin
      vec_valid <= 8'h01 << map_engine;
    end else if (handshake) begin
      vec_valid <= 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && forward) begin
      vec_index <= index;
      vec_weight <= {1'b0, weight};
    end
  end

  // SLOT TRACKING
  // A vector on hold also moves the newest slot, so that engines can free the
  // banks of older slots for the anchors it waits on. Anchor 0 of slot n
  // makes n - 1 the newest slot, because two banks hold no third slot: the
  // vectors of n - 2 end there, and a run of slots without vectors never
  // leaves every bank taken.
  assign floor_distance = floor_slot - vec_newest_slot;
  assign floor_newer = !vec_newest_valid | ((floor_distance != 4'd0) & !floor_distance[3]);
  assign floor_apply = floor_pending & !(|vec_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_pending <= 1'b0;
      floor_slot <= 4'd0;
    end else if (flush) begin
      floor_pending <= 1'b0;
    end else if (start_valid) begin
      floor_pending <= 1'b1;
      floor_slot <= start_slot - 4'd1;
    end else if (floor_apply) begin
      floor_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_newest_valid <= 1'b0;
      vec_newest_slot <= 4'd0;
    end else if (flush) begin
      vec_newest_valid <= 1'b0;
    end else if (decide && newer_slot) begin
      vec_newest_valid <= 1'b1;
      vec_newest_slot <= vec_slot;
    end else if (floor_apply && floor_newer) begin
      vec_newest_valid <= 1'b1;
      vec_newest_slot <= floor_slot;
    end
  end

  // COMPLETE SLOTS
  // A slot stops being complete when its anchor 0 is accepted again, since
  // the new copy takes its banks, and when it becomes older than the newest
  // slot, since the engines may then free its banks. The last word of the
  // earlier copy can reach engine 7 after that anchor 0, so its completion
  // is ignored until the dispatch takes the new anchor 0.
  // A slot that completes goes into entry 0, and entry 1 takes the entry
  // that is still complete, entry 0 before entry 1, so that an entry
  // cleared in place never pushes out one that is still complete. The
  // engines' two banks hold no third readable slot, so a completion never
  // finds both entries still complete with other slots (assertion
  // third_complete).
  always_comb begin
    start_mask = '0;
    begin_mask = '0;
    if (start_valid) begin
      start_mask[start_slot] = 1'b1;
    end
    if (begin_valid) begin
      begin_mask[begin_slot] = 1'b1;
    end
    for (int entry = 0; entry < 2; entry++) begin
      complete_distance[entry] = vec_newest_slot - complete_slot[entry];
      complete_kept[entry] = complete_valid[entry]
                           & !(start_valid & (start_slot == complete_slot[entry]))
                           & !(vec_newest_valid & (complete_distance[entry] != 4'd0) & !complete_distance[entry][3]);
      complete_other[entry] = complete_kept[entry] & (complete_slot[entry] != done_slot);
    end
  end

  assign done_taken = done_valid & !restart_mask[done_slot] & !(start_valid & (start_slot == done_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_mask <= '0;
    end else if (flush) begin
      restart_mask <= '0;
    end else begin
      restart_mask <= (restart_mask & ~begin_mask) | start_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 2'b00;
      complete_slot[0] <= 4'd0;
      complete_slot[1] <= 4'd0;
    end else if (flush) begin
      complete_valid <= 2'b00;
    end else if (done_taken) begin
      complete_valid <= {complete_other[0] | complete_other[1], 1'b1};
      complete_slot[1] <= complete_other[0] ? complete_slot[0] : complete_slot[1];
      complete_slot[0] <= done_slot;
    end else begin
      complete_valid <= complete_kept;
    end
  end

  third_complete : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
    !(done_taken && !flush && complete_other[0] && complete_other[1]));

  // OUTSTANDING VECTORS
  for (genvar e = 0; e < 8; e++) begin : g_outstanding
    logic issued;
    assign issued = vec_valid[e] & vec_ready[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[e] <= 4'd0;
      end else if (issued && !res_done[e]) begin
        outstanding[e] <= outstanding[e] + 4'd1;
      end else if (!issued && res_done[e]) begin
        outstanding[e] <= outstanding[e] - 4'd1;
      end
    end

    assign engine_empty[e] = outstanding[e] == 4'd0;

    overflow : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
      !(issued && !res_done[e] && outstanding[e] == 4'd15));
    underflow : assert property (@(posedge clk) disable iff (reset_pin_n !== 1'b1 || rst_n !== 1'b1)
      !(res_done[e] && !issued && outstanding[e] == 4'd0));
  end

  assign idle = !occupied & (&engine_empty);

endmodule
