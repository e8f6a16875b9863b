{
  "top": "tm_port",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_sram_2p128x64.sv",
    "rtl/port_ingress.sv",
    "rtl/port_realign.sv",
    "rtl/port_pack.sv",
    "rtl/port_drain.sv",
    "rtl/port_desc.sv",
    "rtl/tm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tm_top_tb",
    "files": [
      "rtl/tm_sram_2p64x64.sv",
      "rtl/tm_sram_1p256x128.sv",
      "rtl/tm_clock_gate.sv",
      "rtl/tm_sync.sv",
      "rtl/tm_reset_sync.sv",
      "rtl/tm_clkgen.sv",
      "rtl/tm_rstgen.sv",
      "rtl/tm_regs.sv",
      "rtl/tm_merge.sv",
      "rtl/tm_hdrstore.sv",
      "rtl/tm_qmgr.sv",
      "rtl/tm_hdrout.sv",
      "rtl/tm_schedif.sv",
      "rtl/tm_refcnt_bank.sv",
      "rtl/tm_refcnt_queue.sv",
      "rtl/tm_refcnt.sv",
      "rtl/tm_segalloc.sv",
      "rtl/tm_release.sv",
      "rtl/tm_top.sv",
      "tb/tm_top_tb_timing.sv",
      "tb/tm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=flush",
      "+test=flush_rate +seed=63"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tm_port/config.mk",
    "sdc": [
      "constraints/tm_port_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
