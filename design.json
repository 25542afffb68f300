{
  "top": "gse",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_sram_64x256.sv",
    "rtl/gse_rf_128x64.sv",
    "rtl/gse_ecc_encode.sv",
    "rtl/gse_ecc_decode.sv",
    "rtl/host_if.sv",
    "rtl/desc_queue.sv",
    "rtl/addr_gen.sv",
    "rtl/index_fetch.sv",
    "rtl/coalescer_input.sv",
    "rtl/coalescer_entry.sv",
    "rtl/coalescer_recent.sv",
    "rtl/coalescer_select.sv",
    "rtl/coalescer_tags.sv",
    "rtl/coalescer.sv",
    "rtl/read_path.sv",
    "rtl/assembly.sv",
    "rtl/wcb.sv",
    "rtl/write_path.sv",
    "rtl/apb_regs_counter.sv",
    "rtl/apb_regs.sv",
    "rtl/gse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gse_tb",
    "files": [
      "tb/gse_tb_pkg.sv",
      "tb/gse_ref_model.sv",
      "tb/gse_mc_model.sv",
      "tb/gse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/transpose_8x8.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gathers",
      "+test=scatters",
      "+test=stalls +seed=3",
      "+test=ecc",
      "+test=order",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gse_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gse.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance Evaluation of an Extended Memory with Gather Functions (IPSJ SIG Technical Report 2010-ARC-192)"
    ]
  }
}
