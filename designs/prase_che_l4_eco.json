{
  "top": "prase_che_l4",
  "files": [
    "build/prase_che_l4_eco/rtl/prase_pkg.sv",
    "build/prase_che_l4_eco/rtl/prase_clock_gate.sv",
    "build/prase_che_l4_eco/rtl/prase_sync.sv",
    "build/prase_che_l4_eco/rtl/prase_reset_sync.sv",
    "build/prase_che_l4_eco/rtl/prase_ahb_slave.sv",
    "build/prase_che_l4_eco/rtl/prase_descriptor_crossing.sv",
    "build/prase_che_l4_eco/rtl/prase_descriptor_queue.sv",
    "build/prase_che_l4_eco/rtl/prase_pop_crossing.sv",
    "build/prase_che_l4_eco/rtl/prase_report_crossing.sv",
    "build/prase_che_l4_eco/rtl/prase_row_stepper.sv",
    "build/prase_che_l4_eco/rtl/prase_sequencer.sv",
    "build/prase_che_l4_eco/rtl/prase_control.sv",
    "build/prase_che_l4_eco/rtl/prase_row_gearbox.sv",
    "build/prase_che_l4_eco/rtl/prase_input_writer.sv",
    "build/prase_che_l4_eco/rtl/prase_sample_store.sv",
    "build/prase_che_l4_eco/rtl/prase_posterior_store.sv",
    "build/prase_che_l4_eco/rtl/prase_channel_store.sv",
    "build/prase_che_l4_eco/rtl/prase_lane.sv",
    "build/prase_che_l4_eco/rtl/prase_accumulator.sv",
    "build/prase_che_l4_eco/rtl/prase_serial_divider.sv",
    "build/prase_che_l4_eco/rtl/prase_serial_multiplier.sv",
    "build/prase_che_l4_eco/rtl/prase_group_divider.sv",
    "build/prase_che_l4_eco/rtl/prase_cordic_vector.sv",
    "build/prase_che_l4_eco/rtl/prase_regression.sv",
    "build/prase_che_l4_eco/rtl/prase_phasor.sv",
    "build/prase_che_l4_eco/rtl/prase_snr_divider.sv",
    "build/prase_che_l4_eco/rtl/prase_estimate.sv",
    "build/prase_che_l4_eco/rtl/prase_output.sv",
    "build/prase_che_l4_eco/rtl/prase_che_l4.sv"
  ],
  "inc": [
    "build/prase_che_l4_eco/rtl"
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
    "top": "prase_che_l4_full_tb",
    "files": [
      "tests/bench/prase_che_l4_full_tb.sv"
    ],
    "inc": [
      "build/prase_che_l4_eco/tb",
      "tests/bench"
    ],
    "data": [
      "build/prase_che_l4_eco/cases"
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
  "model": "build/prase_che_l4_eco/model/prase_model.py",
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
