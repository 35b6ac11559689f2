{
  "top": "gaillardia_trg",
  "files": ["build/eco/src/rtl/common/gaillardia_pkg.sv", "build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/band/*.sv", "build/eco/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_gaillardia_trg",
    "files": ["build/eco/src/tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=capture +seed=2", "+test=latency", "+test=edge", "+test=glitch", "+test=apb", "+test=gaps +seed=1", "+test=gaps +seed=2", "+test=review", "+test=reset_alone +seed=3", "+test=reset_both +seed=4", "+test=align_write"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gaillardia_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "gaillardia_band"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/gaillardia_trg_eco/config.mk", "sdc": ["constraints/gaillardia_trg.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
