{
  "top": "osrad",
  "files": [
    "build/eco1/rtl/osrad_pkg.sv",
    "build/eco1/rtl/osrad_clock_gate.sv",
    "build/eco1/rtl/osrad_sync.sv",
    "build/eco1/rtl/osrad_reset_sync.sv",
    "build/eco1/rtl/osrad_sram.sv",
    "build/eco1/rtl/osrad_delay.sv",
    "build/eco1/rtl/osrad_divider.sv",
    "build/eco1/rtl/osrad_sqrt.sv",
    "build/eco1/rtl/osrad_window.sv",
    "build/eco1/rtl/osrad_gradient.sv",
    "build/eco1/rtl/osrad_structure.sv",
    "build/eco1/rtl/osrad_speckle.sv",
    "build/eco1/rtl/osrad_eigen.sv",
    "build/eco1/rtl/osrad_diffusion.sv",
    "build/eco1/rtl/osrad_update.sv",
    "build/eco1/rtl/osrad_stats.sv",
    "build/eco1/rtl/osrad_stage_control.sv",
    "build/eco1/rtl/osrad_stage.sv",
    "build/eco1/rtl/osrad_axis_in.sv",
    "build/eco1/rtl/osrad_fifo.sv",
    "build/eco1/rtl/osrad_axis_out.sv",
    "build/eco1/rtl/osrad_config_cdc.sv",
    "build/eco1/rtl/osrad_stats_cdc.sv",
    "build/eco1/rtl/osrad_ring.sv",
    "build/eco1/rtl/osrad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "osrad_tb",
    "files": [
      "build/eco1/tb/osrad_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco1/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco1/tests/cases",
      "+test=resets +seed=1 +cases=build/eco1/tests/cases",
      "+test=resets +seed=2 +cases=build/eco1/tests/cases",
      "+test=frames +cases=build/eco1/tests/cases",
      "+test=back_to_back +cases=build/eco1/tests/cases",
      "+test=commits +cases=build/eco1/tests/cases",
      "+test=statistics +cases=build/eco1/tests/cases",
      "+test=registers +cases=build/eco1/tests/cases",
      "+test=rounding +cases=build/eco1/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/osrad_model.c",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/osrad_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Comparison of formulations and a heuristic for packing Steiner trees in a graph"
    ]
  }
}
