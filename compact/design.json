{
  "top": "ren",
  "files": [
    "rtl/ren_pkg.sv",
    "rtl/ren_cg.sv",
    "rtl/ren_sync.sv",
    "rtl/ren_log_bank.sv",
    "rtl/ren_decode.sv",
    "rtl/ren_rename.sv",
    "rtl/ren_map.sv",
    "rtl/ren_ckpt.sv",
    "rtl/ren_free.sv",
    "rtl/ren_log.sv",
    "rtl/ren_recover.sv",
    "rtl/ren_commit.sv",
    "rtl/ren_dispatch.sv",
    "rtl/ren_csr.sv",
    "rtl/ren_cdc.sv",
    "rtl/ren_ahb.sv",
    "rtl/ren.sv"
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
    "files": ["tb/ren_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=ckpt +num_ckpt=3", "+test=full",
                 "+test=credits", "+test=review", "+test=commit", "+test=resets +seed=1", "+test=resets +seed=2", "+test=registers"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ren_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "compact/config.mk", "sdc": ["compact/constraints/func.sdc"]},
  "goal": {"figure": "bench_half_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
