{
  "top": "qrd_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/anchor_store.sv",
    "rtl/engine/bist_collar.sv",
    "rtl/engine/engine_input.sv",
    "rtl/engine/engine_output.sv",
    "rtl/engine/lane_operands.sv",
    "rtl/engine/mac_lane.sv",
    "rtl/engine/qrd_engine.sv",
    "rtl/engine/rsqrt.sv",
    "rtl/engine/sequencer.sv",
    "rtl/engine/sram_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qrd_tb",
    "files": [
      "rtl/top/anchor_dispatch.sv",
      "rtl/top/anchor_intake.sv",
      "rtl/top/anchor_matrix.sv",
      "rtl/top/anchor_norms.sv",
      "rtl/top/anchor_packer.sv",
      "rtl/top/anchor_sequencer.sv",
      "rtl/top/anchor_steps.sv",
      "rtl/top/anchor_unit.sv",
      "rtl/top/bist_controller.sv",
      "rtl/top/cordic_gain.sv",
      "rtl/top/cordic_pipeline.sv",
      "rtl/top/cordic_stage.sv",
      "rtl/top/gather.sv",
      "rtl/top/gather_final.sv",
      "rtl/top/merge_node.sv",
      "rtl/top/qrd.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/vector_router.sv",
      "tb/sram_fault_pkg.sv",
      "tb/qrd_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=backpressure",
      "+test=slots +then=idle_slots",
      "+test=core_reset +then=reset_offer",
      "+test=bist_traffic",
      "+test=reg_reset +then=resend_kept",
      "+test=bist",
      "+test=edges +then=resend_cut",
      "+test=est_ahead +then=announce",
      "+test=partial_slot +then=resend",
      "+test=registers +then=reg_core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/qrd_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
