{
  "top": "notchback_ddt",
  "files": [
    "rtl/booth_multiplier.sv",
    "rtl/brent_kung_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/cmac.sv",
    "rtl/config_ahb.sv",
    "rtl/config_core.sv",
    "rtl/cordic.sv",
    "rtl/divider.sv",
    "rtl/envelope.sv",
    "rtl/history_banks.sv",
    "rtl/ingest.sv",
    "rtl/lane.sv",
    "rtl/mbist.sv",
    "rtl/mul24.sv",
    "rtl/notchback_ddt.sv",
    "rtl/phasor_gen.sv",
    "rtl/phasor_table.sv",
    "rtl/prefix_adder.sv",
    "rtl/report.sv",
    "rtl/reset_sync.sv",
    "rtl/result_store.sv",
    "rtl/sequencer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap.sv",
    "rtl/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "notchback_ddt_tb",
    "files": [
      "tb/notchback_ddt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=case +case=fullscale",
      "+test=case +case=damaged",
      "+test=case +case=seeds",
      "+test=stall +case=damaged +seed=3",
      "+test=pilot +seed=5",
      "+test=ahb +seed=7",
      "+test=resets +seed=11 +bist_reset",
      "+test=mbist +case=damaged +seed=2",
      "+test=mbist +mem_fault=9:301:17:1 +seed=4",
      "+test=mbist +mem_fault=13:7:40:1 +seed=8 +status_reset",
      "+test=tap +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/notchback_ddt.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
