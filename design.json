{
  "top": "salida_agg",
  "files": [
    "rtl/agg_sync.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_clock_mux.sv",
    "rtl/agg_sram.sv",
    "rtl/agg_clocks.sv",
    "rtl/agg_timestamp.sv",
    "rtl/agg_regs.sv",
    "rtl/agg_status.sv",
    "rtl/agg_ingest.sv",
    "rtl/agg_flush.sv",
    "rtl/agg_chan_state.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_blocks.sv",
    "rtl/agg_min_free.sv",
    "rtl/agg_pool.sv",
    "rtl/agg_drain.sv",
    "rtl/salida_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_ts", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "salida_agg_tb",
    "files": ["tb/salida_codec_pkg.sv", "tb/salida_agg_tb.sv"],
    "inc": [],
    "data": ["tests/cases/pool_worst.json"],
    "defines": ["SALIDA_AGG"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=uneven",
      "+test=weights",
      "+test=worst",
      "+test=enable_wait,enable_flush",
      "+test=resets,axi_reset,reset_reads +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ahb,kchange,scanclock",
      "+test=flush",
      "+test=random",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/salida_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
