{
  "top": "kaituna_tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_clock_mux.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_bit_sync.sv",
    "rtl/tce_gray_sync.sv",
    "rtl/tce_fifo.sv",
    "rtl/tce_skid.sv",
    "rtl/tce_arbiter.sv",
    "rtl/tce_stage_bank.sv",
    "rtl/tce_meta_data_ram.sv",
    "rtl/tce_meta_tag_ram.sv",
    "rtl/tce_merge_ram.sv",
    "rtl/ahb_regs.sv",
    "rtl/desc_queue.sv",
    "rtl/tile_walker.sv",
    "rtl/meta_cache.sv",
    "rtl/read_ctrl.sv",
    "rtl/decode_align.sv",
    "rtl/decode_row.sv",
    "rtl/decode_pipe.sv",
    "rtl/row_widths.sv",
    "rtl/merge_pipe.sv",
    "rtl/merge_ctrl.sv",
    "rtl/encode_pack.sv",
    "rtl/encode_pipe.sv",
    "rtl/write_ctrl.sv",
    "rtl/kaituna_tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "mresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaituna_tce_tb",
    "files": [
      "tb/tce_model_pkg.sv",
      "tb/tce_bench_pkg.sv",
      "tb/tce_axi_memory.sv",
      "tb/tce_axi_checker.sv",
      "tb/kaituna_tce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=formats +seed=1",
      "+test=edges +seed=2",
      "+test=registers +seed=3",
      "+test=errors +seed=4",
      "+test=metadata +seed=5",
      "+test=stress +seed=6",
      "+test=hit_latency +seed=7",
      "+test=reset_h +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_m +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=workload +seed=11",
      "+test=cache +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tce_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
