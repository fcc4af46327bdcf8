{
  "top": "tandil_bmod",
  "files": [
    "rtl/bmod_pkg.sv",
    "rtl/bmod_const_pkg.sv",
    "rtl/bmod_sram_256x64.sv",
    "rtl/bmod_sram_256x32.sv",
    "rtl/bmod_clock_gate.sv",
    "rtl/bmod_product_sum.sv",
    "rtl/bmod_rrc_compress.sv",
    "rtl/bmod_rrc_mult.sv",
    "rtl/bmod_rrc_mac.sv",
    "rtl/bmod_mapper.sv",
    "rtl/bmod_rrc.sv",
    "rtl/bmod_queue.sv",
    "rtl/bmod_symbol_fetch.sv",
    "rtl/bmod_context.sv",
    "rtl/bmod_nco.sv",
    "rtl/bmod_mixer.sv",
    "rtl/bmod_cfg.sv",
    "rtl/bmod_partition.sv",
    "rtl/bmod_sync.sv",
    "rtl/bmod_reset_sync.sv",
    "rtl/bmod_chan_compress.sv",
    "rtl/bmod_chan_mult.sv",
    "rtl/bmod_chan_butterfly.sv",
    "rtl/bmod_cmult.sv",
    "rtl/bmod_twiddle.sv",
    "rtl/bmod_ifft16.sv",
    "rtl/bmod_polyphase.sv",
    "rtl/bmod_rotator.sv",
    "rtl/bmod_channelizer.sv",
    "rtl/bmod_router.sv",
    "rtl/bmod_ahb_slave.sv",
    "rtl/bmod_bridge_fabric.sv",
    "rtl/bmod_bridge_core.sv",
    "rtl/bmod_regs.sv",
    "rtl/bmod_plan.sv",
    "rtl/bmod_broadcaster.sv",
    "rtl/bmod_sequencer.sv",
    "rtl/bmod_hub.sv",
    "rtl/bmod_dac.sv",
    "rtl/tandil_bmod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tandil_bmod_tb",
    "files": [
      "tb/tandil_bmod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=changeover",
      "+test=swap",
      "+test=backpressure",
      "+test=startup",
      "+test=underflow",
      "+test=strobes",
      "+test=tables",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmod_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "bmod_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/tandil_bmod_func.sdc",
      "flow/top/tandil_bmod_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
