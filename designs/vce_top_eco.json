{
  "top": "vce_top",
  "files": ["build/eco/src/rtl/vce_pkg.sv",
            "build/eco/src/rtl/vce_clock_gate.sv",
            "build/eco/src/rtl/vce_tile_read.sv",
            "build/eco/src/rtl/vce_tile_prefix.sv",
            "build/eco/src/rtl/vce_tile_pack.sv",
            "build/eco/src/rtl/vce_tile_network.sv",
            "build/eco/src/rtl/vce_tile_spread.sv",
            "build/eco/src/rtl/vce_tile_write.sv",
            "build/eco/src/rtl/vce_tile.sv",
            "build/eco/src/rtl/vce_clock_mux.sv",
            "build/eco/src/rtl/vce_sync.sv",
            "build/eco/src/rtl/vce_top_start.sv",
            "build/eco/src/rtl/vce_top_pointer.sv",
            "build/eco/src/rtl/vce_top_spine.sv",
            "build/eco/src/rtl/vce_top_sequencer.sv",
            "build/eco/src/rtl/vce_top_counters.sv",
            "build/eco/src/rtl/vce_top_csr.sv",
            "build/eco/src/rtl/vce_top.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "csr_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vce_tb",
    "files": ["build/eco/src/tb/vce_model.sv", "build/eco/src/tb/vce_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "data": [],
    "seconds": null,
    "plusargs": ["+test=compress", "+test=expand", "+test=back_to_back", "+test=write_stall",
                 "+test=lane_skew", "+test=core_reset", "+test=csr_reset", "+test=axi",
                 "+test=virus_compress", "+test=virus_expand", "+test=source_pause",
                 "+test=group_stall"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/vce_model.sv",
  "macros": ["vce_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/vce_top/config.mk", "sdc": ["constraints/vce_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
