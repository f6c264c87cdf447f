{
  "top": "cgra_tile",
  "files": [
    "rtl/tile/tile_sparse_pkg.sv",
    "rtl/common/cgra_clock_gate.sv",
    "rtl/common/cgra_sync.sv",
    "rtl/tile/cgra_tile.sv",
    "rtl/tile/tile_alu.sv",
    "rtl/tile/tile_column.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/tile_gather.sv",
    "rtl/tile/tile_links.sv",
    "rtl/tile/tile_mac.sv",
    "rtl/tile/tile_regfile.sv",
    "rtl/tile/tile_sparse.sv",
    "rtl/tile/tile_sparse_compress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_tile_tb",
    "files": [
      "model/cgra_tile_model.sv",
      "tb/cgra_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=rf_timing +seed=1",
      "+test=alu +seed=2",
      "+test=dense +seed=3",
      "+test=links +seed=4",
      "+test=broadcast +seed=5",
      "+test=sparse_rate +seed=6",
      "+test=sparse_column +seed=7",
      "+test=sparse_latency,sparse_issue +seed=8,13",
      "+test=sparse_mixed +seed=9",
      "+test=errors +seed=10",
      "+test=reset_traffic +seed=11",
      "+test=reset_random +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgra_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_cycle_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
