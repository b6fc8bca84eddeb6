{
  "top": "pfc_antenna",
  "files": [
    "rtl/pfc_antenna.v",
    "rtl/pfc_clock_gate.v",
    "rtl/pfc_estimate_store.v",
    "rtl/pfc_sram_256x64.v",
    "rtl/pfc_lltf_filter.v",
    "rtl/pfc_noise_estimate.v",
    "rtl/pfc_product.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pfc_antenna_tb",
    "files": ["tb/pfc_antenna_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=lltf_products", "+test=gaps", "+test=enable", "+test=edge_tones", "+test=enable_drops",
                 "+test=short_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/pfc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pfc_antenna_1ghz/settings.tcl", "sdc": ["constraints/pfc_antenna_1ghz.sdc"]},
  "goal": {"figure": "bench_product_latency_cycles", "claimed": 5},
  "lineage": {"kind": "own", "documents": []}
}
