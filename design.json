{
  "top": "osrad",
  "files": [
    "rtl/osrad_pkg.sv",
    "rtl/osrad_clock_gate.sv",
    "rtl/osrad_sync.sv",
    "rtl/osrad_reset_sync.sv",
    "rtl/osrad_sram.sv",
    "rtl/osrad_delay.sv",
    "rtl/osrad_divider.sv",
    "rtl/osrad_sqrt.sv",
    "rtl/osrad_window.sv",
    "rtl/osrad_gradient.sv",
    "rtl/osrad_structure.sv",
    "rtl/osrad_speckle.sv",
    "rtl/osrad_eigen.sv",
    "rtl/osrad_diffusion.sv",
    "rtl/osrad_update.sv",
    "rtl/osrad_stats.sv",
    "rtl/osrad_stage_control.sv",
    "rtl/osrad_stage.sv",
    "rtl/osrad_axis_in.sv",
    "rtl/osrad_fifo.sv",
    "rtl/osrad_axis_out.sv",
    "rtl/osrad_config_cdc.sv",
    "rtl/osrad_stats_cdc.sv",
    "rtl/osrad_ring.sv",
    "rtl/osrad.sv"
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
      "tb/osrad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=frames",
      "+test=back_to_back",
      "+test=commits",
      "+test=statistics",
      "+test=registers"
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
