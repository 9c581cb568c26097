{
  "top": "coulee_vtx",
  "files": [
    "build/eco-compact/src/rtl/vtx_pkg.sv",
    "build/eco-compact/src/rtl/lib/vtx_clock_gate.sv",
    "build/eco-compact/src/rtl/lib/vtx_sram_256x128.sv",
    "build/eco-compact/src/rtl/lib/vtx_sram_256x32.sv",
    "build/eco-compact/src/rtl/lib/vtx_sync2.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_add.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_align.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_booth.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_csa.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_exponent.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_frame.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_lzc.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_lzc_merge.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_merge.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_normalize.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_round.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_special.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_tree.sv",
    "build/eco-compact/src/rtl/tile/vtx_fma_unpack.sv",
    "build/eco-compact/src/rtl/tile/vtx_operand_select.sv",
    "build/eco-compact/src/rtl/tile/vtx_pair_buffer.sv",
    "build/eco-compact/src/rtl/tile/vtx_rcp_table.sv",
    "build/eco-compact/src/rtl/tile/vtx_register_file.sv",
    "build/eco-compact/src/rtl/tile/vtx_result_port.sv",
    "build/eco-compact/src/rtl/tile/vtx_sequencer.sv",
    "build/eco-compact/src/rtl/tile/vtx_tile.sv",
    "build/eco-compact/src/rtl/tile/vtx_tile_feed_port.sv",
    "build/eco-compact/src/rtl/tile/vtx_ucode_rom.sv",
    "build/eco-compact/src/rtl/top/coulee_vtx.sv",
    "build/eco-compact/src/rtl/top/vtx_collector.sv",
    "build/eco-compact/src/rtl/top/vtx_csr_bridge_core.sv",
    "build/eco-compact/src/rtl/top/vtx_csr_slave.sv",
    "build/eco-compact/src/rtl/top/vtx_event_store.sv",
    "build/eco-compact/src/rtl/top/vtx_event_table.sv",
    "build/eco-compact/src/rtl/top/vtx_feed_spine.sv",
    "build/eco-compact/src/rtl/top/vtx_feeder.sv",
    "build/eco-compact/src/rtl/top/vtx_output.sv",
    "build/eco-compact/src/rtl/top/vtx_pair_builder.sv",
    "build/eco-compact/src/rtl/top/vtx_register_block.sv",
    "build/eco-compact/src/rtl/top/vtx_reset_control.sv",
    "build/eco-compact/src/rtl/top/vtx_result_skid.sv",
    "build/eco-compact/src/rtl/top/vtx_tile_clock_gate.sv",
    "build/eco-compact/src/rtl/top/vtx_track_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "csr_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coulee_vtx_tb",
    "files": [
      "build/eco-compact/src/tb/coulee_vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=idle_gap",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=registers",
      "+test=core_reset_alone",
      "+test=csr_reset_write",
      "+test=status_dropped",
      "+test=dropped_clear_race",
      "+test=output_idle",
      "+test=reset_first_access"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "vtx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/coulee_vtx_compact.tcl",
    "sdc": [
      "constraints/coulee_vtx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
