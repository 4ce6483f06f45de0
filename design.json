{
  "top": "kcal",
  "files": [
    "rtl/kcal_pkg.sv",
    "rtl/kcal_sync.sv",
    "rtl/kcal_rst_sync.sv",
    "rtl/kcal_peer_rst.sv",
    "rtl/kcal_cg.sv",
    "rtl/kcal_clk_mux.sv",
    "rtl/kcal_occ.sv",
    "rtl/kcal_xchan.sv",
    "rtl/kcal_sram512.sv",
    "rtl/kcal_sram256.sv",
    "rtl/kcal_adc_in.sv",
    "rtl/kcal_dc.sv",
    "rtl/kcal_hilbert.sv",
    "rtl/kcal_cordic.sv",
    "rtl/kcal_unwrap.sv",
    "rtl/kcal_phase_wr.sv",
    "rtl/kcal_mac.sv",
    "rtl/kcal_fit.sv",
    "rtl/kcal_smp_ctl.sv",
    "rtl/kcal_smp.sv",
    "rtl/kcal_fdiff.sv",
    "rtl/kcal_resid.sv",
    "rtl/kcal_walker.sv",
    "rtl/kcal_divider.sv",
    "rtl/kcal_map_wr.sv",
    "rtl/kcal_map_port.sv",
    "rtl/kcal_core_ctl.sv",
    "rtl/kcal_core.sv",
    "rtl/kcal_regs.sv",
    "rtl/kcal_ahb.sv",
    "rtl/kcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kcal_tb",
    "files": [
      "tb/kcal_ahb_check.sv",
      "tb/kcal_map_check.sv",
      "tb/kcal_tb.sv"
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
      "+test=limits",
      "+test=reject",
      "+test=overrun",
      "+test=smp_reset",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=disable",
      "+test=reject +gaps=1",
      "+test=test_mode",
      "+test=round_trip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kcal_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "swap_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
