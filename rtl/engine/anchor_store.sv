// Two anchor banks with their state by slot, the write path and the functional read register.
module anchor_store
  import engine_pkg::*;
(
  input  logic            clk,
  input  logic            datapath_clk,
  input  logic            rst_n,
  input  logic            scan_mode,

  // ANCHOR WORDS
  input  logic            anchor_valid,
  input  anchor_word_t    anchor,
  output logic            anchor_pop,

  // RELEASE CONDITIONS
  input  logic [15:0]     busy_slots,  // slots of vectors queued or in the lanes
  input  logic            newest_valid,
  input  logic [3:0]      newest_slot,

  // READS
  input  logic            read_valid,
  input  logic            read_bank,
  input  logic [7:0]      read_address,
  output logic [127:0]    read_data,
  output logic [1:0]      bank_readable,
  output logic [1:0][3:0] bank_tag,

  // BIST
  input  bist_command_t   bist,
  output logic [1:0]      bist_fail
);

  typedef enum logic [1:0] {
    BANK_EMPTY,
    BANK_FILLING,
    BANK_READABLE
  } bank_state_t;

  // BANK STATE
  bank_state_t     state [2];
  logic [1:0][3:0] tag;
  logic [1:0][7:0] written;
  logic [1:0]      newer_seen;  // a vector of a newer slot was accepted since the start word

  logic [15:0]     busy_slots_held;
  logic [1:0]      free;
  logic [1:0]      spare;
  logic [1:0]      fill_match;
  logic [1:0]      same;
  logic            same_found;
  logic            start_found;
  logic            start_bank;
  logic            fill_found;
  logic            fill_bank;
  logic            accept;
  logic            write_now;
  logic            write_bank;

  // The busy slots are registered to keep the queue off the SRAM pins. A
  // vector reaches the input register at least a cycle before a newer slot
  // that the rx port takes after it can set newer_seen, so the late copy
  // never misses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_slots_held <= 16'd0;
    end else begin
      busy_slots_held <= busy_slots;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      spare[bank] = state[bank] != BANK_READABLE;
      free[bank] = spare[bank] || (newer_seen[bank] && !busy_slots_held[tag[bank]]);
      fill_match[bank] = state[bank] == BANK_FILLING && tag[bank] == anchor.slot;
      same[bank] = state[bank] != BANK_EMPTY && tag[bank] == anchor.slot;
      bank_readable[bank] = state[bank] == BANK_READABLE;
    end
  end

  assign bank_tag = tag;

  // WRITE CHOICE
  // A start word of a slot that a bank already carries, filling or
  // readable, takes that bank once no vector of the slot is queued or in
  // the lanes, so that the new anchors replace the old ones and no two
  // banks share a tag. Any other start word takes an empty or filling bank
  // before a released one, and bank 0 first. Other words go to the filling
  // bank of their slot and are dropped when there is none.
  assign same_found = same[0] || same[1];
  assign start_found = same_found ? !busy_slots_held[anchor.slot] : (free[0] || free[1]);
  assign start_bank = same_found ? !same[0] : spare[0] ? 1'b0 : spare[1] ? 1'b1 : !free[0];
  assign fill_found = fill_match[0] || fill_match[1];
  assign fill_bank = !fill_match[0];

  assign accept = anchor_valid && !bist.enable && (!anchor.start || start_found);
  assign write_now = accept && (anchor.start || fill_found);
  assign write_bank = anchor.start ? start_bank : fill_bank;
  assign anchor_pop = accept;

  always_ff @(posedge clk) begin
    if (!rst_n || bist.enable) begin
      state[0] <= BANK_EMPTY;
      state[1] <= BANK_EMPTY;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_now && write_bank == 1'(bank)) begin
          if (anchor.start) begin
            state[bank] <= ANCHOR_WORDS == 1 ? BANK_READABLE : BANK_FILLING;
          end else if (written[bank] == 8'(ANCHOR_WORDS - 1)) begin
            state[bank] <= BANK_READABLE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      written <= '0;
      newer_seen <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_now && write_bank == 1'(bank)) begin
          if (anchor.start) begin
            tag[bank] <= anchor.slot;
            written[bank] <= 8'd1;
            newer_seen[bank] <= 1'b0;
          end else begin
            written[bank] <= written[bank] + 8'd1;
          end
        end else if (newest_valid && slot_newer(newest_slot, tag[bank])) begin
          newer_seen[bank] <= 1'b1;
        end
      end
    end
  end

  // BANKS
  logic [1:0]         enable;
  logic [1:0]         write;
  logic [1:0][7:0]    address;
  logic [1:0][127:0]  bank_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write[bank] = write_now && write_bank == 1'(bank);
      enable[bank] = write[bank] || (read_valid && read_bank == 1'(bank));
      address[bank] = write[bank] ? anchor.address : read_address;
    end
  end

  sram_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bist(bist),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(anchor.data),
    .read_data(bank_data[0]),
    .bist_fail(bist_fail[0])
  );

  sram_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bist(bist),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(anchor.data),
    .read_data(bank_data[1]),
    .bist_fail(bist_fail[1])
  );

  // READ REGISTER
  // Loaded every datapath cycle, so the bank select is the only logic
  // between the SRAM and this register. The word is used in the cycle
  // after its access.
  logic read_source;

  always_ff @(posedge clk) begin
    read_source <= read_bank;
  end

  always_ff @(posedge datapath_clk) begin
    read_data <= read_source ? bank_data[1] : bank_data[0];
  end

endmodule
