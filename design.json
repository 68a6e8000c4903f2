{
  "top": "oloron_atcam",
  "files": ["rtl/oloron_atcam.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6779, "target_ns": 0.6779},
    {"port": "rx_clk[0]", "period_ns": 1.2421, "target_ns": 1.2421},
    {"port": "tx_clk", "period_ns": 1.2423, "target_ns": 1.2423},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_bucket", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
