// Shared types and constants of the engine.
package engine_pkg;

  localparam int ANCHOR_WORDS = 245;  // 35 local anchors of 7 words

  // LANE RESULT FORMATS
  localparam logic [1:0] FORMAT_INTERP = 2'd0;  // >>> 16, sat16
  localparam logic [1:0] FORMAT_SUM    = 2'd1;  // >>> 14, sat18
  localparam logic [1:0] FORMAT_NORM   = 2'd2;  // >>> 14, clamped to 1 .. 131071
  localparam logic [1:0] FORMAT_SCALE  = 2'd3;  // >>> 14, sat16

  // LANE WORK OF ONE CYCLE
  typedef struct packed {
    logic       interp;  // interpolation of one anchor word
    logic       dot;     // one product of every norm and Q^H y sum of a round
    logic       scale;   // renormalization
    logic [2:0] word;
    logic [2:0] step;
    logic [1:0] round;
    logic [2:0] term;
  } issue_t;

  // PORT RECORDS
  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   index;
    logic [16:0]  weight;
    logic [11:0]  tone;
    logic [3:0]   symbol;
    logic [3:0]   slot;
  } vector_t;

  typedef struct packed {
    logic         start;
    logic [3:0]   slot;
    logic [7:0]   address;
    logic [127:0] data;
  } anchor_word_t;

  typedef struct packed {
    logic       enable;
    logic       valid;
    logic       write;
    logic [7:0] address;
    logic [1:0] pattern;
    logic       clear;
  } bist_command_t;

  // SLOT ORDER
  function automatic logic slot_newer(logic [3:0] slot, logic [3:0] other);
    logic [3:0] distance;
    distance = slot - other;
    return distance != 4'd0 && !distance[3];
  endfunction

  // ROW OF EACH R VALUE
  // R00, R11, R22, R33, R01, R02, R03, R12, R13, R23 with real and
  // imaginary parts of the off-diagonal values.
  function automatic int r_value_row(int value);
    if (value < 4) begin
      return value;
    end
    if (value < 10) begin
      return 0;
    end
    if (value < 14) begin
      return 1;
    end
    return 2;
  endfunction

endpackage
