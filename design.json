{
  "top": "dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_clk_mux.sv",
    "rtl/dfe_icg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_rst_sync.sv",
    "rtl/dfe_sram.sv",
    "rtl/dfe_input.sv",
    "rtl/dfe_gate_ctl.sv",
    "rtl/dfe_cic.sv",
    "rtl/dfe_irc.sv",
    "rtl/dfe_fir*.sv",
    "rtl/dfe_lms*.sv",
    "rtl/dfe_est.sv",
    "rtl/dfe_cmd.sv",
    "rtl/dfe_ofifo.sv",
    "rtl/dfe_pmc*.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_ahb.sv",
    "rtl/dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mod_clk",
      "period_ns": 12.1212,
      "target_ns": 12.1212
    },
    {
      "port": "bb_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "srst_mod_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "srst_bb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/dfe_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stop_mod",
      "+test=stop_bb",
      "+test=resets",
      "+test=reset_min",
      "+test=fir",
      "+test=profiles",
      "+test=ahb",
      "+test=races",
      "+test=calib",
      "+test=cal_events",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mod_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
