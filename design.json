{
  "top": "iwb",
  "files": [
    "rtl/iwb_pkg.sv",
    "rtl/iwb_sync.sv",
    "rtl/iwb_reset.sv",
    "rtl/iwb_clock_gate.sv",
    "rtl/iwb_sram_256x128.sv",
    "rtl/iwb_sram_256x64.sv",
    "rtl/iwb_sram_256x34.sv",
    "rtl/iwb_regfile_128x64.sv",
    "rtl/iwb_ingress.sv",
    "rtl/iwb_data_buf.sv",
    "rtl/iwb_stream_table.sv",
    "rtl/iwb_xlat_link.sv",
    "rtl/iwb_slots.sv",
    "rtl/iwb_tags.sv",
    "rtl/iwb_inval.sv",
    "rtl/iwb_egress.sv",
    "rtl/iwb_counters.sv",
    "rtl/iwb_csr.sv",
    "rtl/iwb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "iwb_tb",
    "files": ["tb/iwb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=full64",
      "+test=translate +seed=3",
      "+test=faults +seed=4",
      "+test=inval_offsets +seed=5",
      "+test=inval_mix +seed=6",
      "+test=axi +seed=7",
      "+test=latency",
      "+test=csr +seed=9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_cfg +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iwb_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/iwb/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
