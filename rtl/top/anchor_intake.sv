// Estimate intake: beat assembly, the input buffer and the whole-slot tracking.
module anchor_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [255:0] est_data,
  input  logic         est_last,
  input  logic [8:0]   est_rb,
  input  logic [3:0]   est_slot,
  input  logic         hold,
  input  logic         flush,
  input  logic         take,            // the matrix takes the buffered anchor
  input  logic         idle_next,       // the matrix is free in the next cycle
  input  logic         slot_complete,
  input  logic [3:0]   complete_slot,
  output logic         full,
  output logic [511:0] data,            // rows 0 and 1, then rows 2 and 3
  output logic [8:0]   rb,
  output logic [3:0]   slot,
  output logic         empty,
  output logic [15:0]  arriving_mask,
  output logic         announce_valid,  // beat 0 of an anchor 0 is presented or waits for beat 1
  output logic [3:0]   announce_slot,
  output logic         start_valid,     // a whole anchor 0 was accepted
  output logic [3:0]   start_slot
);

  logic        half;            // beat 0 waits for its beat 1
  logic        accept_first;
  logic        accept_second;
  logic        arrives;         // an anchor is complete
  logic        continues;
  logic        whole;
  logic        full_next;
  logic        tracking;
  logic [3:0]  tracked_slot;
  logic [8:0]  expected_rb;
  logic [15:0] start_mask;
  logic [15:0] cut_mask;
  logic [15:0] complete_mask;
  logic [255:0] first_beat;
  logic [255:0] second_beat;
  logic        first_clk;
  logic        second_clk;
  logic        presented;
  logic        waiting;

  // BEATS
  assign accept_first = est_valid && est_ready && !est_last;
  assign accept_second = est_valid && est_ready && est_last && half;
  assign arrives = accept_second;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(accept_first),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(accept_second),
    .test_enable(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= est_data;
    rb <= est_rb;
    slot <= est_slot;
  end

  always_ff @(posedge second_clk) begin
    second_beat <= est_data;
  end

  assign data = {second_beat, first_beat};

  // SLOT TRACKING
  assign continues = tracking && (slot == tracked_slot) && (rb == expected_rb);
  assign whole = (rb == 9'd0) || continues;

  always_comb begin
    start_mask = '0;
    cut_mask = '0;
    complete_mask = '0;
    if (arrives && rb == 9'd0) begin
      start_mask[slot] = 1'b1;
    end
    if (arrives && tracking && !continues) begin
      cut_mask[tracked_slot] = 1'b1;
    end
    // A slot that is arriving again under the same number stays marked.
    if (slot_complete && !(tracking && tracked_slot == complete_slot)) begin
      complete_mask[complete_slot] = 1'b1;
    end
  end

  // ANNOUNCED SLOT
  // A slot's first vectors may follow beat 0 of its anchor 0 at once, before
  // est_ready lets that beat in, so the router holds them from here on.
  assign presented = est_valid && !est_last && est_rb == 9'd0;
  assign waiting = half && rb == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      announce_valid <= presented || waiting;
      start_valid <= arrives && rb == 9'd0 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    announce_slot <= presented ? est_slot : slot;
    start_slot <= slot;
  end

  assign full_next = (full && !take) || (arrives && whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      full <= 1'b0;
      est_ready <= 1'b0;
      tracking <= 1'b0;
      tracked_slot <= '0;
      expected_rb <= '0;
      arriving_mask <= '0;
    end else begin
      if (accept_first) begin
        half <= 1'b1;
      end else if (accept_second) begin
        half <= 1'b0;
      end
      full <= full_next;
      est_ready <= !hold && (!full_next || idle_next);
      if (flush) begin
        tracking <= 1'b0;
        arriving_mask <= '0;
      end else begin
        if (arrives && whole) begin
          tracking <= (rb != 9'd272);
          tracked_slot <= slot;
          expected_rb <= rb + 9'd1;
        end else if (arrives) begin
          tracking <= 1'b0;
        end
        arriving_mask <= (arriving_mask & ~cut_mask & ~complete_mask) | start_mask;
      end
    end
  end

  assign empty = !half && !full;

endmodule
