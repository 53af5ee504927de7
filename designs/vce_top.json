{
  "top": "vce_top",
  "files": ["rtl/vce_pkg.sv",
            "rtl/vce_clock_gate.sv",
            "rtl/vce_tile_read.sv",
            "rtl/vce_tile_prefix.sv",
            "rtl/vce_tile_pack.sv",
            "rtl/vce_tile_network.sv",
            "rtl/vce_tile_spread.sv",
            "rtl/vce_tile_write.sv",
            "rtl/vce_tile.sv",
            "rtl/vce_clock_mux.sv",
            "rtl/vce_sync.sv",
            "rtl/vce_top_start.sv",
            "rtl/vce_top_pointer.sv",
            "rtl/vce_top_spine.sv",
            "rtl/vce_top_sequencer.sv",
            "rtl/vce_top_counters.sv",
            "rtl/vce_top_csr.sv",
            "rtl/vce_top.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "csr_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vce_tb",
    "files": ["tb/vce_model.sv", "tb/vce_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": null,
    "plusargs": ["+test=compress", "+test=expand", "+test=back_to_back", "+test=write_stall",
                 "+test=lane_skew", "+test=core_reset", "+test=csr_reset", "+test=axi",
                 "+test=virus_compress", "+test=virus_expand", "+test=source_pause",
                 "+test=group_stall"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vce_model.sv",
  "macros": ["vce_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/vce_top/config.mk", "sdc": ["constraints/vce_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
