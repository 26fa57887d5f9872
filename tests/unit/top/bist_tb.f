rtl/top/bist_controller.sv
tests/unit/top/bist_tb.sv
