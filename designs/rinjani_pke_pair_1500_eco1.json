{
  "top": "rinjani_pke_pair",
  "files": [
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_sync.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_clock_gate.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_sram_256x256.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_sram_256x128.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_rf_64x64.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_spec_in.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_cal_mem.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_lane.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_tracker.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_spec_store.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_centroid.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_mapper.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_chain.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_ahb_regs.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/pke_cdc.sv",
    "build/flow/rinjani_pke_1500_eco1/src/rtl/rinjani_pke.sv",
    "rtl/rinjani_pke_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6666, "target_ns": 0.6666},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rinjani_pke_pair_tb",
    "files": [
      "models/fakeram7_256x256.sv",
      "models/fakeram_256x128.sv",
      "models/fakeregfile_64x64.sv",
      "build/flow/rinjani_pke_1500_eco1/src/tb/pke_model.sv",
      "build/flow/rinjani_pke_1500_eco1/src/tb/pke_stimulus.sv",
      "build/flow/rinjani_pke_1500_eco1/src/tb/rinjani_pke_pair_tb.sv"
    ],
    "inc": ["build/flow/rinjani_pke_1500_eco1/src/tb"],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=0.6666",
      "+test=chain +period_ns=0.6666",
      "+test=timestamp +period_ns=0.6666",
      "+test=stalls +seed=1 +period_ns=0.6666",
      "+test=stalls +seed=3 +period_ns=0.6666",
      "+test=core_reset +seed=1 +period_ns=0.6666",
      "+test=mixed +seed=2 +period_ns=0.6666",
      "+test=memories +period_ns=0.6666",
      "+test=peaks +period_ns=0.6666",
      "+test=resets +seed=1 +period_ns=0.6666",
      "+test=retiming +seed=1 +period_ns=0.6666",
      "+test=retiming +seed=2 +period_ns=0.6666"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/flow/rinjani_pke_1500_eco1/src/tb/pke_model.sv",
  "macros": ["rinjani_pke", "fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pair/settings.tcl", "sdc": ["constraints/rinjani_pke_pair_1500_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
