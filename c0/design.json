{
  "top": "ren",
  "files": [
    "build/c0/src/rtl/ren_pkg.sv",
    "build/c0/src/rtl/ren_cg.sv",
    "build/c0/src/rtl/ren_sync.sv",
    "build/c0/src/rtl/ren_log_bank.sv",
    "build/c0/src/rtl/ren_decode.sv",
    "build/c0/src/rtl/ren_rename.sv",
    "build/c0/src/rtl/ren_map.sv",
    "build/c0/src/rtl/ren_ckpt.sv",
    "build/c0/src/rtl/ren_free.sv",
    "build/c0/src/rtl/ren_log.sv",
    "build/c0/src/rtl/ren_recover.sv",
    "build/c0/src/rtl/ren_commit.sv",
    "build/c0/src/rtl/ren_dispatch.sv",
    "build/c0/src/rtl/ren_csr.sv",
    "build/c0/src/rtl/ren_cdc.sv",
    "build/c0/src/rtl/ren_ahb.sv",
    "build/c0/src/rtl/ren.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ren_tb",
    "files": ["build/c0/src/tb/ren_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +revision=c0", "+test=random +seed=1 +revision=c0", "+test=random +seed=2 +revision=c0",
                 "+test=ckpt +num_ckpt=3 +revision=c0", "+test=full +revision=c0", "+test=credits +revision=c0",
                 "+test=review +revision=c0", "+test=commit +revision=c0", "+test=resets +seed=1 +revision=c0",
                 "+test=resets +seed=2 +revision=c0", "+test=registers +revision=c0", "+test=c0 +revision=c0"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ren_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "c0/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_half_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
