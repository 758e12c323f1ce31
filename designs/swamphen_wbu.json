{
  "top": "swamphen_wbu",
  "files": [
    "rtl/wbu_pkg.sv",
    "rtl/wbu_clock_gate.sv",
    "rtl/wbu_sram_64x256.sv",
    "rtl/wbu_sram_128x64_2p.sv",
    "rtl/wbu_ingress.sv",
    "rtl/wbu_fit_detect.sv",
    "rtl/wbu_packer.sv",
    "rtl/wbu_rs_encode.sv",
    "rtl/wbu_tag_engine.sv",
    "rtl/wbu_mode_coalescer.sv",
    "rtl/wbu_write_queue.sv",
    "rtl/wbu_slice.sv",
    "rtl/wbu_sync.sv",
    "rtl/wbu_reset_sync.sv",
    "rtl/wbu_async_fifo.sv",
    "rtl/wbu_sram_256x64.sv",
    "rtl/wbu_sram_256x32.sv",
    "rtl/wbu_md_queue.sv",
    "rtl/wbu_crossbar.sv",
    "rtl/wbu_meta_bank.sv",
    "rtl/wbu_config.sv",
    "rtl/wbu_fabric_link.sv",
    "rtl/wbu_fabric_port.sv",
    "rtl/swamphen_wbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swamphen_wbu_tb",
    "files": [
      "tb/wbu_tb_pkg.sv",
      "tb/wbu_tb_bench_pkg.sv",
      "tb/swamphen_wbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/encode.hex",
      "tests/cases/tagline.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=tagline",
      "+test=metadata",
      "+test=config",
      "+test=resets",
      "+test=partial",
      "+test=unaligned",
      "+test=entries",
      "+test=detached",
      "+test=link_resets",
      "+test=flush_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wbu_model.py",
  "macros": [
    "wbu_slice",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/swamphen_wbu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compressible_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
