{
  "top": "sfb",
  "files": [
    "build/eco13/src/rtl/sfb_synchronizer.sv",
    "build/eco13/src/rtl/sfb_reset_synchronizer.sv",
    "build/eco13/src/rtl/sfb_clock_gate.sv",
    "build/eco13/src/rtl/sfb_sram.sv",
    "build/eco13/src/rtl/sfb_input_stage.sv",
    "build/eco13/src/rtl/sfb_sequencer.sv",
    "build/eco13/src/rtl/sfb_delay_line.sv",
    "build/eco13/src/rtl/sfb_line_registers.sv",
    "build/eco13/src/rtl/sfb_window_bank.sv",
    "build/eco13/src/rtl/sfb_coefficient_store.sv",
    "build/eco13/src/rtl/sfb_multiplier.sv",
    "build/eco13/src/rtl/sfb_lane_adder.sv",
    "build/eco13/src/rtl/sfb_mac_lane.sv",
    "build/eco13/src/rtl/sfb_counters.sv",
    "build/eco13/src/rtl/sfb_core_access.sv",
    "build/eco13/src/rtl/sfb_register_port.sv",
    "build/eco13/src/rtl/sfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "sfb_tb",
    "files": [
      "build/eco13/src/tb/sfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=start_offsets",
      "+test=late_vector",
      "+test=framing",
      "+test=core_reset",
      "+test=register_reset",
      "+test=coefficients",
      "+test=shift_saturation",
      "+test=enable_disable",
      "+test=registers",
      "+test=random_traffic",
      "+test=output_format"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfb_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
