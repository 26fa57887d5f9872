{
  "top": "qrd",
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
    "rtl/engine/sram_bank.sv",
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
    "rtl/top/vector_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrd_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/qrd_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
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
  "model": "model/generate.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/fakeram_256x128.sv"
    },
    {
      "name": "qrd_engine"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/qrd.sdc"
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
