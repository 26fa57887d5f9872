rtl/common/sync_2ff.sv
rtl/top/reset_sync.sv
rtl/top/reg_port.sv
rtl/top/reg_file.sv
tests/unit/top/reg_port_tb.sv
