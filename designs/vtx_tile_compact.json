{
  "top": "vtx_tile",
  "files": [
    "build/eco/src/rtl/vtx_pkg.sv",
    "build/eco/src/rtl/tile/vtx_fma.sv",
    "build/eco/src/rtl/tile/vtx_fma_add.sv",
    "build/eco/src/rtl/tile/vtx_fma_align.sv",
    "build/eco/src/rtl/tile/vtx_fma_booth.sv",
    "build/eco/src/rtl/tile/vtx_fma_csa.sv",
    "build/eco/src/rtl/tile/vtx_fma_exponent.sv",
    "build/eco/src/rtl/tile/vtx_fma_frame.sv",
    "build/eco/src/rtl/tile/vtx_fma_lzc.sv",
    "build/eco/src/rtl/tile/vtx_fma_lzc_merge.sv",
    "build/eco/src/rtl/tile/vtx_fma_merge.sv",
    "build/eco/src/rtl/tile/vtx_fma_normalize.sv",
    "build/eco/src/rtl/tile/vtx_fma_round.sv",
    "build/eco/src/rtl/tile/vtx_fma_special.sv",
    "build/eco/src/rtl/tile/vtx_fma_tree.sv",
    "build/eco/src/rtl/tile/vtx_fma_unpack.sv",
    "build/eco/src/rtl/tile/vtx_operand_select.sv",
    "build/eco/src/rtl/tile/vtx_pair_buffer.sv",
    "build/eco/src/rtl/tile/vtx_rcp_table.sv",
    "build/eco/src/rtl/tile/vtx_register_file.sv",
    "build/eco/src/rtl/tile/vtx_result_port.sv",
    "build/eco/src/rtl/tile/vtx_sequencer.sv",
    "build/eco/src/rtl/tile/vtx_tile.sv",
    "build/eco/src/rtl/tile/vtx_tile_feed_port.sv",
    "build/eco/src/rtl/tile/vtx_ucode_rom.sv"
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
    "top": "vtx_tile_tb",
    "files": [
      "build/eco/src/tb/vtx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=normal",
      "+test=special",
      "+test=rounding",
      "+test=backpressure",
      "+test=feedgaps",
      "+test=reset",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fit.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/vtx_tile_compact.tcl",
    "sdc": [
      "constraints/vtx_tile.func.sdc"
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
