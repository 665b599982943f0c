{
  "top": "sgc_slice",
  "files": [
    "build/eco/src/rtl/sgc_pkg.sv",
    "build/eco/src/rtl/sgc_icg.sv",
    "build/eco/src/rtl/sgc_sync.sv",
    "build/eco/src/rtl/sgc_reset_sync.sv",
    "build/eco/src/rtl/sgc_sram_256x128.sv",
    "build/eco/src/rtl/sgc_sram_256x64.sv",
    "build/eco/src/rtl/sgc_slice_next.sv",
    "build/eco/src/rtl/sgc_slice_pipe.sv",
    "build/eco/src/rtl/sgc_slice_reqq.sv",
    "build/eco/src/rtl/sgc_slice_scrub.sv",
    "build/eco/src/rtl/sgc_slice_wbuf.sv",
    "build/eco/src/rtl/sgc_slice.sv"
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
      "build/eco/src/rtl/sgc_pkg.sv",
      "build/eco/src/rtl/sgc_icg.sv",
      "build/eco/src/rtl/sgc_sync.sv",
      "build/eco/src/rtl/sgc_reset_sync.sv",
      "build/eco/src/rtl/sgc_sram_256x128.sv",
      "build/eco/src/rtl/sgc_sram_256x64.sv",
      "build/eco/src/rtl/sgc_hash.sv",
      "build/eco/src/rtl/sgc_ingress.sv",
      "build/eco/src/rtl/sgc_dispatch.sv",
      "build/eco/src/rtl/sgc_walker.sv",
      "build/eco/src/rtl/sgc_nodemem.sv",
      "build/eco/src/rtl/sgc_merge.sv",
      "build/eco/src/rtl/sgc_apb.sv",
      "build/eco/src/rtl/sgc_core_regs.sv",
      "build/eco/src/rtl/sgc_top.sv",
      "build/eco/src/tb/sgc_tb_pkg.sv",
      "build/eco/src/tb/sgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions,wbuf",
      "+test=rules",
      "+test=backpressure",
      "+test=core_reset,core_response,refused",
      "+test=apb_reset",
      "+test=trees",
      "+test=slots,queue,queue_bound",
      "+test=pending",
      "+test=random",
      "+test=fast_path",
      "+test=fast_path_resets"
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
