// Dispatch of the anchor words to the engines that hold the anchor.
module anchor_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,           // a new anchor enters the matrix
  input  logic [8:0]   take_rb,
  input  logic [3:0]   take_slot,
  input  logic         word_ready,     // the packer completes a word in this cycle
  output logic         word_done,
  output logic         anchor_done,
  output logic         slot_complete,  // engine 7 takes the last word of anchor 272
  output logic [3:0]   slot,
  input  logic [7:0]   anc_ready,
  output logic [7:0]   anc_valid,
  output logic         anc_start,
  output logic [3:0]   anc_slot,
  output logic [7:0]   anc_addr,
  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic         begin_valid,    // anchor 0 of a slot enters the matrix
  output logic [3:0]   begin_slot
);

  localparam int LOCAL_ANCHORS = 34;
  localparam int LAST_BASE = 7 * LOCAL_ANCHORS;

  logic [3:0] quotient;
  logic [8:0] remainder;
  logic [2:0] first_engine;
  logic [7:0] first_base;
  logic       first_start;
  logic       shared;          // anchor 34q, q = 1 to 7: engine q - 1 as local 34, then engine q as local 0
  logic       last_anchor;
  logic       second;
  logic [2:0] word;
  logic       accept;

  // TARGETS
  always_comb begin
    quotient = '0;
    for (int q = 1; q <= 8; q++) begin
      if (take_rb >= 9'(LOCAL_ANCHORS * q)) begin
        quotient = 4'(q);
      end
    end
    remainder = take_rb - {quotient, 5'd0} - {4'd0, quotient, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= '0;
    end else if (word_done) begin
      word <= word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot <= take_slot;
      shared <= (remainder == 9'd0) && (quotient != 4'd0) && (quotient != 4'd8);
      last_anchor <= (quotient == 4'd8);
      first_start <= (take_rb == 9'd0);
      if (quotient == 4'd8) begin
        first_engine <= 3'd7;
        first_base <= 8'(LAST_BASE);
      end else if (remainder == 9'd0 && quotient != 4'd0) begin
        first_engine <= 3'(quotient - 4'd1);
        first_base <= 8'(LAST_BASE);
      end else begin
        first_engine <= quotient[2:0];
        first_base <= 8'({remainder[5:0], 3'd0} - {3'd0, remainder[5:0]});
      end
    end
  end

  // HANDSHAKE
  assign accept = |(anc_valid & anc_ready);
  assign word_done = accept && (!shared || second);
  assign anchor_done = word_done && (word == 3'd6);
  assign slot_complete = anchor_done && last_anchor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anc_valid <= '0;
      anc_start <= 1'b0;
      anc_slot <= '0;
      anc_addr <= '0;
      second <= 1'b0;
      done_valid <= 1'b0;
      done_slot <= '0;
      begin_valid <= 1'b0;
      begin_slot <= '0;
    end else begin
      done_valid <= slot_complete;
      begin_valid <= take && take_rb == 9'd0;
      if (take) begin
        begin_slot <= take_slot;
      end
      if (slot_complete) begin
        done_slot <= slot;
      end
      if (word_ready) begin
        anc_valid <= 8'(1) << first_engine;
        anc_start <= first_start && (word == 3'd0);
        anc_slot <= slot;
        anc_addr <= first_base + 8'(word);
      end else if (accept && shared && !second) begin
        second <= 1'b1;
        anc_valid <= 8'(1) << (first_engine + 3'd1);
        anc_start <= (word == 3'd0);
        anc_addr <= 8'(word);
      end else if (accept) begin
        second <= 1'b0;
        anc_valid <= '0;
        anc_start <= 1'b0;
      end
    end
  end

endmodule
