`timescale 1ns / 1ps

package gate_probe_pkg;

  localparam int SRAMS = 16;
  localparam int ENGINES = 8;

  bit counting = 1'b0;  // count accesses and BIST cycles while set

  // SRAM INSTANCES
  int    sram_instances [SRAMS];
  string sram_path [SRAMS];
  int    stray_srams = 0;  // instances whose model id lies outside 0 to 15
  int    reads [SRAMS];
  int    writes [SRAMS];
  int    unknown_enables [SRAMS];

  // ENGINE INSTANCES
  int    engine_instances [ENGINES];
  string engine_path [ENGINES];
  int    stray_engines = 0;
  int    bist_cycles [ENGINES];
  int    unknown_bist [ENGINES];

  function automatic void clear_counts();
    for (int m = 0; m < SRAMS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      unknown_enables[m] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      bist_cycles[e] = 0;
      unknown_bist[e] = 0;
    end
  endfunction

  // Path of the instance a probe is bound into
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.getc(i) == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic bit ends_with(string path, string tail);
    return path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  function automatic int engine_of(string path);
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_engine[") return path.getc(i + 9) - "0";
    end
    return -1;
  endfunction

endpackage

// Bound into every SRAM model. The model names its own fault id from its
// instance path, and the probe records that id with the path it came from.
module gate_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input int   macro_id
);

  import gate_probe_pkg::*;

  initial begin
    #1;
    if (macro_id < 0 || macro_id >= SRAMS) begin
      stray_srams++;
    end else begin
      sram_instances[macro_id]++;
      sram_path[macro_id] = parent($sformatf("%m"));
    end
  end

  always @(posedge clk) begin
    if (counting && macro_id >= 0 && macro_id < SRAMS) begin
      if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
        unknown_enables[macro_id]++;
      end else if (ce_in && we_in) begin
        writes[macro_id]++;
      end else if (ce_in) begin
        reads[macro_id]++;
      end
    end
  end

endmodule

// Bound into every engine netlist, counts the clk cycles with bist_en high.
module gate_engine_probe (
  input logic clk,
  input logic bist_en
);

  import gate_probe_pkg::*;

  int engine;

  initial begin
    #1;
    engine = engine_of($sformatf("%m"));
    if (engine < 0 || engine >= ENGINES) begin
      stray_engines++;
    end else begin
      engine_instances[engine]++;
      engine_path[engine] = parent($sformatf("%m"));
    end
  end

  always @(posedge clk) begin
    if (counting && engine >= 0 && engine < ENGINES) begin
      if ($isunknown(bist_en)) begin
        unknown_bist[engine]++;
      end else if (bist_en) begin
        bist_cycles[engine]++;
      end
    end
  end

endmodule
