rtl/top/vector_router.sv
tests/unit/top/router_tb.sv
