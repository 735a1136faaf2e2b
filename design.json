{
  "top": "apricot_tnr",
  "files": [
    "rtl/tnr_sync.v",
    "rtl/tnr_reset_sync.v",
    "rtl/tnr_clock_gate.v",
    "rtl/tnr_sram_1rw1r.v",
    "rtl/tnr_ring.v",
    "rtl/tnr_regs.v",
    "rtl/tnr_seq.v",
    "rtl/tnr_axi_rd.v",
    "rtl/tnr_window.v",
    "rtl/tnr_decim_in.v",
    "rtl/tnr_coarse.v",
    "rtl/tnr_refine.v",
    "rtl/tnr_blend.v",
    "rtl/tnr_grain.v",
    "rtl/tnr_decim_out.v",
    "rtl/tnr_stage.v",
    "rtl/tnr_axi_wr.v",
    "rtl/apricot_tnr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.9,
      "target_ns": 11.9
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "apricot_tnr_tb",
    "files": [
      "tb/apricot_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=motion",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +latency=90",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=commit",
      "+test=address_stalls +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
