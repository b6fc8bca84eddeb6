{
  "top": "yass_pfc",
  "files": [
    "rtl/yass_pfc.v",
    "rtl/pfc_reset_sync.v",
    "rtl/pfc_sync.v",
    "rtl/pfc_clock_gate.v",
    "rtl/pfc_antenna.v",
    "rtl/pfc_estimate_store.v",
    "rtl/pfc_sram_256x64.v",
    "rtl/pfc_lltf_filter.v",
    "rtl/pfc_noise_estimate.v",
    "rtl/pfc_product.v",
    "rtl/pfc_align_check.v",
    "rtl/pfc_combine_tree.v",
    "rtl/pfc_stream_tracker.v",
    "rtl/pfc_soft_demap.v",
    "rtl/pfc_measure.v",
    "rtl/pfc_lsig_encoder.v",
    "rtl/pfc_decoder.v",
    "rtl/pfc_ppdu_control.v",
    "rtl/pfc_scheduler.v",
    "rtl/pfc_softbit_store.v",
    "rtl/pfc_regfile_128x64.v",
    "rtl/pfc_viterbi_one_lane.v",
    "rtl/pfc_soft_combiner.v",
    "rtl/pfc_branch_metric.v",
    "rtl/pfc_acs_butterfly.v",
    "rtl/pfc_regfile_64x64.v",
    "rtl/pfc_sig_check.v",
    "rtl/pfc_format.v",
    "rtl/pfc_result_fifo.v",
    "rtl/pfc_config_mac.v",
    "rtl/pfc_config_core.v"
  ],
  "inc": [],
  "defines": ["YASS_PFC_ONE_LANE"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "mac_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mac_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "yass_pfc_tb",
    "files": ["tb/yass_pfc_tb.sv"],
    "inc": [],
    "defines": ["DECISION_BOUND=200"],
    "data": ["tests/cases"],
    "plusargs": ["+test=formats20 +then=enable_window", "+test=formats320", "+test=workload", "+test=resets +then=two_codewords", "+test=fifo_full", "+test=config", "+test=misaligned +then=lltf_cut", "+test=edge_tones +then=enable_swap",
                 "+test=lowsnr +then=lowsnr_paths", "+test=quiet_subchannels +then=enable_races", "+test=usig_subblocks", "+test=config_reset +then=lltf_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/pfc_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "pfc_antenna"],
  "platform": "asap7",
  "flow": {"config": "flow/yass_pfc_one_lane/settings.tcl", "sdc": ["constraints/yass_pfc.sdc"]},
  "goal": {"figure": "bench_decision_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
