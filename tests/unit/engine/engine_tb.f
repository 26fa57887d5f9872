rtl/engine/engine_pkg.sv
rtl/common/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/sram_fault_pkg.sv
tb/fakeram_256x128.sv
rtl/engine/bist_collar.sv
rtl/engine/sram_bank.sv
rtl/engine/anchor_store.sv
rtl/engine/engine_input.sv
rtl/engine/sequencer.sv
rtl/engine/lane_operands.sv
rtl/engine/mac_lane.sv
rtl/engine/rsqrt.sv
rtl/engine/engine_output.sv
rtl/engine/qrd_engine.sv
tests/unit/engine/engine_tb.sv
