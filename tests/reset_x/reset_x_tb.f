rtl/engine/engine_pkg.sv
tb/sram_fault_pkg.sv
tb/fakeram_256x128.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/engine/anchor_store.sv
rtl/engine/bist_collar.sv
rtl/engine/engine_input.sv
rtl/engine/engine_output.sv
rtl/engine/lane_operands.sv
rtl/engine/mac_lane.sv
rtl/engine/qrd_engine.sv
rtl/engine/rsqrt.sv
rtl/engine/sequencer.sv
rtl/engine/sram_bank.sv
rtl/top/anchor_dispatch.sv
rtl/top/anchor_intake.sv
rtl/top/anchor_matrix.sv
rtl/top/anchor_norms.sv
rtl/top/anchor_packer.sv
rtl/top/anchor_sequencer.sv
rtl/top/anchor_steps.sv
rtl/top/anchor_unit.sv
rtl/top/bist_controller.sv
rtl/top/cordic_gain.sv
rtl/top/cordic_pipeline.sv
rtl/top/cordic_stage.sv
rtl/top/gather.sv
rtl/top/gather_final.sv
rtl/top/merge_node.sv
rtl/top/qrd.sv
rtl/top/reg_file.sv
rtl/top/reg_port.sv
rtl/top/reset_sync.sv
rtl/top/vector_router.sv
tests/reset_x/reset_x_tb.sv
