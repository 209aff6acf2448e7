{
  "top": "mdet_tile",
  "files": [
    "rtl/mdet_prog_pkg.sv",
    "rtl/mdet_sync.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/fakeram_256x64_model.sv",
    "rtl/fakeram7_128x64_model.sv",
    "rtl/mdet_sram_256x64.sv",
    "rtl/mdet_sram_128x64.sv",
    "rtl/mdet_apb.sv",
    "rtl/mdet_csr.sv",
    "rtl/mdet_hin.sv",
    "rtl/mdet_yin.sv",
    "rtl/mdet_seq.sv",
    "rtl/mdet_pe.sv",
    "rtl/mdet_array.sv",
    "rtl/mdet_recip_seed.sv",
    "rtl/mdet_recip.sv",
    "rtl/mdet_llr_dim.sv",
    "rtl/mdet_llr_bit.sv",
    "rtl/mdet_llr_gain.sv",
    "rtl/mdet_llr_cancel.sv",
    "rtl/mdet_llr_pack.sv",
    "rtl/mdet_llr.sv",
    "rtl/mdet_lout.sv",
    "rtl/mdet_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tile_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/mdet_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mrc",
      "+test=sic",
      "+test=modulations",
      "+test=backpressure",
      "+test=malformed",
      "+test=states",
      "+test=exponents",
      "+test=registers",
      "+test=requests",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mmse_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FLEXDET: Flexible, Efficient Multi-Mode MIMO Detection using reconfigurable ASIP"
    ]
  }
}
