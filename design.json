{
  "top": "sfrm",
  "files": [
    "rtl/sfrm_pkg.sv",
    "rtl/sfrm_sync.sv",
    "rtl/sfrm_reset_sync.sv",
    "rtl/sfrm_sram_256x64.sv",
    "rtl/sfrm_regfile_64x64.sv",
    "rtl/sfrm_clock_mux.sv",
    "rtl/sfrm_clock_gate.sv",
    "rtl/sfrm_occ.sv",
    "rtl/sfrm_ingress.sv",
    "rtl/sfrm_desc_queue.sv",
    "rtl/sfrm_fbuf.sv",
    "rtl/sfrm_prefetch.sv",
    "rtl/sfrm_modcod.sv",
    "rtl/sfrm_scheduler.sv",
    "rtl/sfrm_plhdr.sv",
    "rtl/sfrm_sfhdr.sv",
    "rtl/sfrm_packer.sv",
    "rtl/sfrm_framer.sv",
    "rtl/sfrm_hopplan.sv",
    "rtl/sfrm_codejump.sv",
    "rtl/sfrm_scrambler.sv",
    "rtl/sfrm_cdc_out.sv",
    "rtl/sfrm_tx_out.sv",
    "rtl/sfrm_ahb.sv",
    "rtl/sfrm_regs.sv",
    "rtl/sfrm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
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
    "top": "sfrm_tb",
    "files": [
      "model/sfrm_model_pkg.sv",
      "tb/sfrm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=longframes +seed=2",
      "+test=drops +seed=3",
      "+test=swap +seed=4",
      "+test=oddlen +seed=5",
      "+test=pause +seed=6",
      "+test=buffer +seed=12",
      "+test=queue +seed=10",
      "+test=wrap +seed=11",
      "+test=events +seed=7",
      "+test=resets +seed=8",
      "+test=minresets +seed=9 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfrm_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 307-1"
    ]
  }
}
