rtl/top/merge_node.sv
rtl/top/gather_final.sv
rtl/top/gather.sv
tests/unit/top/gather_tb.sv
