{
  "top": "coulee_vtx",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/lib/vtx_clock_gate.sv",
    "rtl/lib/vtx_sram_256x128.sv",
    "rtl/lib/vtx_sram_256x32.sv",
    "rtl/lib/vtx_sync2.sv",
    "rtl/tile/vtx_fma.sv",
    "rtl/tile/vtx_fma_add.sv",
    "rtl/tile/vtx_fma_align.sv",
    "rtl/tile/vtx_fma_booth.sv",
    "rtl/tile/vtx_fma_csa.sv",
    "rtl/tile/vtx_fma_exponent.sv",
    "rtl/tile/vtx_fma_frame.sv",
    "rtl/tile/vtx_fma_lzc.sv",
    "rtl/tile/vtx_fma_lzc_merge.sv",
    "rtl/tile/vtx_fma_merge.sv",
    "rtl/tile/vtx_fma_normalize.sv",
    "rtl/tile/vtx_fma_round.sv",
    "rtl/tile/vtx_fma_special.sv",
    "rtl/tile/vtx_fma_tree.sv",
    "rtl/tile/vtx_fma_unpack.sv",
    "rtl/tile/vtx_operand_select.sv",
    "rtl/tile/vtx_pair_buffer.sv",
    "rtl/tile/vtx_rcp_table.sv",
    "rtl/tile/vtx_register_file.sv",
    "rtl/tile/vtx_result_port.sv",
    "rtl/tile/vtx_sequencer.sv",
    "rtl/tile/vtx_tile.sv",
    "rtl/tile/vtx_tile_feed_port.sv",
    "rtl/tile/vtx_ucode_rom.sv",
    "rtl/top/coulee_vtx.sv",
    "rtl/top/vtx_collector.sv",
    "rtl/top/vtx_csr_bridge_core.sv",
    "rtl/top/vtx_csr_slave.sv",
    "rtl/top/vtx_event_store.sv",
    "rtl/top/vtx_event_table.sv",
    "rtl/top/vtx_feed_spine.sv",
    "rtl/top/vtx_feeder.sv",
    "rtl/top/vtx_output.sv",
    "rtl/top/vtx_pair_builder.sv",
    "rtl/top/vtx_register_block.sv",
    "rtl/top/vtx_reset_control.sv",
    "rtl/top/vtx_result_skid.sv",
    "rtl/top/vtx_tile_clock_gate.sv",
    "rtl/top/vtx_track_input.sv"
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
      "tb/coulee_vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=sizes",
      "+test=errors",
      "+test=backpressure",
      "+test=idle_gap",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=reset_sweep",
      "+test=registers"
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
    "config": "flow/settings/coulee_vtx.tcl",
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
