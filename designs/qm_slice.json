{
  "top": "qm_slice",
  "files": [
    "rtl/common/qm_pkg.sv",
    "rtl/common/qm_clock_gate.sv",
    "rtl/mem/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1377,
      "target_ns": 1.1377
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_tb",
    "files": [
      "rtl/common/qm_sync.sv",
      "rtl/common/qm_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_queue",
      "+test=multicast",
      "+test=grants",
      "+test=admission",
      "+test=exhaustion",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=bist",
      "+test=bist_fault +mem_fault=4,u_link,17,5 +mem_mask_fault=2,u_qstate0,9",
      "+test=bist_fault +mem_fault=1,u_,40,3 +mem_mask_fault=5,u_qstate1,30",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qm_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_packet_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Multicast Input-Buffered ATM Switch for the iPOINT Testbed",
      "VHDL Design of an ATM Switch"
    ]
  }
}
