{
  "top": "prase_che",
  "files": [
    "rtl/prase_pkg.sv",
    "rtl/prase_clock_gate.sv",
    "rtl/prase_sync.sv",
    "rtl/prase_reset_sync.sv",
    "rtl/prase_ahb_slave.sv",
    "rtl/prase_descriptor_crossing.sv",
    "rtl/prase_descriptor_queue.sv",
    "rtl/prase_pop_crossing.sv",
    "rtl/prase_report_crossing.sv",
    "rtl/prase_row_stepper.sv",
    "rtl/prase_sequencer.sv",
    "rtl/prase_control.sv",
    "rtl/prase_row_gearbox.sv",
    "rtl/prase_input_writer.sv",
    "rtl/prase_sample_store.sv",
    "rtl/prase_posterior_store.sv",
    "rtl/prase_channel_store.sv",
    "rtl/prase_lane.sv",
    "rtl/prase_accumulator.sv",
    "rtl/prase_serial_divider.sv",
    "rtl/prase_serial_multiplier.sv",
    "rtl/prase_group_divider.sv",
    "rtl/prase_cordic_vector.sv",
    "rtl/prase_regression.sv",
    "rtl/prase_phasor.sv",
    "rtl/prase_snr_divider.sv",
    "rtl/prase_estimate.sv",
    "rtl/prase_output.sv",
    "rtl/prase_che.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prase_che_full_tb",
    "files": [
      "tests/bench/prase_che_full_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/bench"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=stalls +seed=2",
      "+test=narrow_short +seed=3",
      "+test=numerics",
      "+test=markers",
      "+test=descriptors",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_lengths",
      "+test=report_mute",
      "+test=rate_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prase_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prase_che.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
