{
  "top": "tm_top",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_sram_2p128x64.sv",
    "rtl/tm_sram_2p64x64.sv",
    "rtl/tm_sram_1p256x128.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/port_ingress.sv",
    "rtl/port_realign.sv",
    "rtl/port_pack.sv",
    "rtl/port_drain.sv",
    "rtl/port_desc.sv",
    "rtl/tm_port.sv",
    "rtl/tm_clkgen.sv",
    "rtl/tm_rstgen.sv",
    "rtl/tm_regs.sv",
    "rtl/tm_merge.sv",
    "rtl/tm_hdrstore.sv",
    "rtl/tm_qmgr.sv",
    "rtl/tm_hdrout.sv",
    "rtl/tm_schedif.sv",
    "rtl/tm_refcnt_bank.sv",
    "rtl/tm_refcnt_fifo.sv",
    "rtl/tm_refcnt_queue.sv",
    "rtl/tm_refcnt.sv",
    "rtl/tm_segalloc.sv",
    "rtl/tm_release.sv",
    "rtl/tm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tm_top_tb",
    "files": [
      "tb/tm_top_tb_timing.sv",
      "tb/tm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=minpkt",
      "+test=latency",
      "+test=closes",
      "+test=refcount",
      "+test=exhaust",
      "+test=errors",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=flush",
      "+test=flush_rate +seed=63"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tm_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "tm_port",
      "model": "rtl/tm_port.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tm_top/config.mk",
    "sdc": [
      "constraints/tm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
