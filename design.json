{
  "top": "diver_dbn",
  "files": [
    "rtl/dbn_tables.sv",
    "rtl/dbn_sync.sv",
    "rtl/dbn_reset_sync.sv",
    "rtl/dbn_clock_gate.sv",
    "rtl/dbn_sram_2p.sv",
    "rtl/dbn_in_port.sv",
    "rtl/dbn_line_buffers.sv",
    "rtl/dbn_step_detect.sv",
    "rtl/dbn_hrun_track.sv",
    "rtl/dbn_vrun_track.sv",
    "rtl/dbn_ramp_gen.sv",
    "rtl/dbn_filter.sv",
    "rtl/dbn_out_port.sv",
    "rtl/dbn_apb_regs.sv",
    "rtl/dbn_cfg_cdc.sv",
    "rtl/diver_dbn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "diver_dbn_tb",
    "files": [
      "tb/diver_dbn_tb.sv"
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
      "+test=settings",
      "+test=framing +seed=1",
      "+test=handover",
      "+test=contours",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=restarts +seed=1 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=restarts +seed=2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=restarts +seed=3 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbn_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/diver_dbn/setup.tcl",
    "sdc": [
      "constraints/diver_dbn_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
