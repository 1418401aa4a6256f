{
  "top": "osrad",
  "files": [
    "build/revb/rtl/osrad_pkg.sv",
    "build/revb/rtl/osrad_clock_gate.sv",
    "build/revb/rtl/osrad_sync.sv",
    "build/revb/rtl/osrad_reset_sync.sv",
    "build/revb/rtl/osrad_sram.sv",
    "build/revb/rtl/osrad_delay.sv",
    "build/revb/rtl/osrad_divider.sv",
    "build/revb/rtl/osrad_sqrt.sv",
    "build/revb/rtl/osrad_window.sv",
    "build/revb/rtl/osrad_gradient.sv",
    "build/revb/rtl/osrad_structure.sv",
    "build/revb/rtl/osrad_speckle.sv",
    "build/revb/rtl/osrad_eigen.sv",
    "build/revb/rtl/osrad_diffusion.sv",
    "build/revb/rtl/osrad_update.sv",
    "build/revb/rtl/osrad_stats.sv",
    "build/revb/rtl/osrad_stage_control.sv",
    "build/revb/rtl/osrad_stage.sv",
    "build/revb/rtl/osrad_axis_in.sv",
    "build/revb/rtl/osrad_fifo.sv",
    "build/revb/rtl/osrad_axis_out.sv",
    "build/revb/rtl/osrad_config_cdc.sv",
    "build/revb/rtl/osrad_stats_cdc.sv",
    "build/revb/rtl/osrad_ring.sv",
    "build/revb/rtl/osrad.sv"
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
      "build/revb/tb/osrad_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/revb/tests/cases",
      "+test=stalls +seed=1 +cases=build/revb/tests/cases",
      "+test=stalls +seed=2 +cases=build/revb/tests/cases",
      "+test=resets +seed=1 +cases=build/revb/tests/cases",
      "+test=resets +seed=2 +cases=build/revb/tests/cases",
      "+test=frames +cases=build/revb/tests/cases",
      "+test=commits +cases=build/revb/tests/cases",
      "+test=statistics +cases=build/revb/tests/cases",
      "+test=registers +cases=build/revb/tests/cases",
      "+test=rounding +cases=build/revb/tests/cases",
      "+test=edges +cases=build/revb/tests/cases",
      "+test=edge_commits +seed=1 +cases=build/revb/tests/cases"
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
