{
  "top": "foc",
  "files": [
    "rtl/foc.sv",
    "rtl/foc_accumulator.sv",
    "rtl/foc_cancel.sv",
    "rtl/foc_cancel_derotation.sv",
    "rtl/foc_cancel_iteration.sv",
    "rtl/foc_clock_gate.sv",
    "rtl/foc_coef_gen.sv",
    "rtl/foc_coef_multiplier.sv",
    "rtl/foc_coef_table.sv",
    "rtl/foc_cordic_rotate.sv",
    "rtl/foc_cordic_vector.sv",
    "rtl/foc_correlator.sv",
    "rtl/foc_desc_intake.sv",
    "rtl/foc_divider.sv",
    "rtl/foc_dmrs_store.sv",
    "rtl/foc_estimator.sv",
    "rtl/foc_ls_intake.sv",
    "rtl/foc_offset_table.sv",
    "rtl/foc_output_fifo.sv",
    "rtl/foc_regfile.sv",
    "rtl/foc_reorder_bank.sv",
    "rtl/foc_reorder_reader.sv",
    "rtl/foc_reorder_writer.sv",
    "rtl/foc_reset_ctrl.sv",
    "rtl/foc_reset_sync.sv",
    "rtl/foc_ring_core_port.sv",
    "rtl/foc_ring_node.sv",
    "rtl/foc_round_saturate.sv",
    "rtl/foc_skid.sv",
    "rtl/foc_slot_update.sv",
    "rtl/foc_sram_128x64.sv",
    "rtl/foc_sram_256x128.sv",
    "rtl/foc_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/foc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=8",
      "+test=desc_limits +seed=2",
      "+test=estimator +seed=3",
      "+test=count_limit +seed=9",
      "+test=ring +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7",
      "+test=min_level +seed=10",
      "+test=weak_count +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/foc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
