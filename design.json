{
  "top": "clic",
  "files": [
    "rtl/clic_pkg.sv",
    "rtl/clic.sv",
    "rtl/clic_alloc_table.sv",
    "rtl/clic_anchor_store.sv",
    "rtl/clic_canceller_lane.sv",
    "rtl/clic_clock_gate.sv",
    "rtl/clic_complex_multiply.sv",
    "rtl/clic_core_config.sv",
    "rtl/clic_delay_line.sv",
    "rtl/clic_estimator.sv",
    "rtl/clic_estimator_booth.sv",
    "rtl/clic_estimator_booth_encode.sv",
    "rtl/clic_estimator_booth_rows.sv",
    "rtl/clic_estimator_csa.sv",
    "rtl/clic_estimator_gate.sv",
    "rtl/clic_estimator_lane.sv",
    "rtl/clic_estimator_square.sv",
    "rtl/clic_gold.sv",
    "rtl/clic_grid_address.sv",
    "rtl/clic_grid_reader.sv",
    "rtl/clic_grid_regen.sv",
    "rtl/clic_grid_store.sv",
    "rtl/clic_handshake_receive.sv",
    "rtl/clic_handshake_send.sv",
    "rtl/clic_interpolator.sv",
    "rtl/clic_output_compress.sv",
    "rtl/clic_output_control.sv",
    "rtl/clic_output_product.sv",
    "rtl/clic_output_rotation.sv",
    "rtl/clic_output_side.sv",
    "rtl/clic_regfile.sv",
    "rtl/clic_ring_node.sv",
    "rtl/clic_rotator.sv",
    "rtl/clic_scaled_symbols.sv",
    "rtl/clic_sequencer.sv",
    "rtl/clic_sram_anchor.sv",
    "rtl/clic_sram_grid.sv",
    "rtl/clic_sync.sv",
    "rtl/clic_xch_parser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "clic_tb",
    "files": [
      "tb/clic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=late",
      "+test=lanes",
      "+test=gate",
      "+test=theta",
      "+test=dmrs_gap",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=frame",
      "+test=boundary",
      "+test=readers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/clic_model/core.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
