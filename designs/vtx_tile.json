{
  "top": "vtx_tile",
  "files": [
    "rtl/vtx_pkg.sv",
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
    "rtl/tile/vtx_ucode_rom.sv"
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
      "tb/vtx_tile_tb.sv"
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
    "config": "flow/settings/vtx_tile.tcl",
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
