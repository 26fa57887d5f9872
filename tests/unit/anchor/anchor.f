rtl/common/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/cordic_stage.sv
rtl/top/cordic_gain.sv
rtl/top/cordic_pipeline.sv
rtl/top/anchor_steps.sv
rtl/top/anchor_matrix.sv
rtl/top/anchor_sequencer.sv
rtl/top/anchor_norms.sv
rtl/top/anchor_packer.sv
rtl/top/anchor_dispatch.sv
rtl/top/anchor_intake.sv
rtl/top/anchor_unit.sv
tests/unit/anchor/anchor_tb.sv
