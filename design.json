{
  "top": "host_lookup",
  "files": [
    "rtl/host_lookup_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/req_frontend.sv",
    "rtl/hash_unit.sv",
    "rtl/port_arbiter.sv",
    "rtl/way_compare.sv",
    "rtl/bucket_bank.sv",
    "rtl/stash.sv",
    "rtl/result_merge.sv",
    "rtl/insert_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tap_ctrl.sv",
    "rtl/spare_group.sv",
    "rtl/spare_clock.sv",
    "rtl/host_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "host_lookup_tb",
    "files": ["tb/fakeram_256x64.sv", "tb/host_lookup_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=seed_enable+load+placement", "+test=core_reset+insert_reset",
                 "+test=tap_reset", "+test=reset_min", "+test=mbist+mbist_between_beats",
                 "+test=mbist+mbist_reset_done +stuck=5:9c:37:1",
                 "+test=mbist+mbist_reset_done +stuck=2:3:0:0", "+test=r1_burst",
                 "+test=r2_stash+stray_second", "+test=mbist_reset",
                 "+test=tap_cold +verilator+rand+reset+2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/host_lookup_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
