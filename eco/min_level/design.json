{
  "top": "foc",
  "files": [
    "build/min_level/rtl/foc.sv",
    "build/min_level/rtl/foc_accumulator.sv",
    "build/min_level/rtl/foc_cancel.sv",
    "build/min_level/rtl/foc_cancel_derotation.sv",
    "build/min_level/rtl/foc_cancel_iteration.sv",
    "build/min_level/rtl/foc_clock_gate.sv",
    "build/min_level/rtl/foc_coef_gen.sv",
    "build/min_level/rtl/foc_coef_multiplier.sv",
    "build/min_level/rtl/foc_coef_table.sv",
    "build/min_level/rtl/foc_cordic_rotate.sv",
    "build/min_level/rtl/foc_cordic_vector.sv",
    "build/min_level/rtl/foc_correlator.sv",
    "build/min_level/rtl/foc_desc_intake.sv",
    "build/min_level/rtl/foc_divider.sv",
    "build/min_level/rtl/foc_dmrs_store.sv",
    "build/min_level/rtl/foc_estimator.sv",
    "build/min_level/rtl/foc_ls_intake.sv",
    "build/min_level/rtl/foc_offset_table.sv",
    "build/min_level/rtl/foc_output_fifo.sv",
    "build/min_level/rtl/foc_regfile.sv",
    "build/min_level/rtl/foc_reorder_bank.sv",
    "build/min_level/rtl/foc_reorder_reader.sv",
    "build/min_level/rtl/foc_reorder_writer.sv",
    "build/min_level/rtl/foc_reset_ctrl.sv",
    "build/min_level/rtl/foc_reset_sync.sv",
    "build/min_level/rtl/foc_ring_core_port.sv",
    "build/min_level/rtl/foc_ring_node.sv",
    "build/min_level/rtl/foc_round_saturate.sv",
    "build/min_level/rtl/foc_skid.sv",
    "build/min_level/rtl/foc_slot_update.sv",
    "build/min_level/rtl/foc_sram_128x64.sv",
    "build/min_level/rtl/foc_sram_256x128.sv",
    "build/min_level/rtl/foc_sync2.sv"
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
      "build/min_level/tb/models/fakeram_256x128.sv",
      "build/min_level/tb/models/fakeram7_128x64.sv",
      "build/min_level/tb/foc_tb.sv"
    ],
    "inc": [
      "build/min_level/tb"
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
  "model": "build/min_level/model/foc_model.py",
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
