{
  "top": "sgc_slice",
  "files": [
    "rtl/sgc_pkg.sv",
    "rtl/sgc_icg.sv",
    "rtl/sgc_sync.sv",
    "rtl/sgc_reset_sync.sv",
    "rtl/sgc_sram_256x128.sv",
    "rtl/sgc_sram_256x64.sv",
    "rtl/sgc_slice_next.sv",
    "rtl/sgc_slice_pipe.sv",
    "rtl/sgc_slice_reqq.sv",
    "rtl/sgc_slice_scrub.sv",
    "rtl/sgc_slice_wbuf.sv",
    "rtl/sgc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgc_tb",
    "files": [
      "rtl/sgc_pkg.sv",
      "rtl/sgc_icg.sv",
      "rtl/sgc_sync.sv",
      "rtl/sgc_reset_sync.sv",
      "rtl/sgc_sram_256x128.sv",
      "rtl/sgc_sram_256x64.sv",
      "rtl/sgc_hash.sv",
      "rtl/sgc_ingress.sv",
      "rtl/sgc_dispatch.sv",
      "rtl/sgc_walker.sv",
      "rtl/sgc_nodemem.sv",
      "rtl/sgc_merge.sv",
      "rtl/sgc_apb.sv",
      "rtl/sgc_core_regs.sv",
      "rtl/sgc_top.sv",
      "tb/sgc_tb_pkg.sv",
      "tb/sgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=rules",
      "+test=backpressure",
      "+test=core_reset,core_response,refused",
      "+test=apb_reset",
      "+test=trees",
      "+test=slots",
      "+test=wbuf",
      "+test=queue,queue_bound",
      "+test=pending",
      "+test=random"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/sgc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgc_slice.func.sdc"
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
