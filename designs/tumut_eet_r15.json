{
  "top": "tumut_eet",
  "files": [
    "build/r15/src/rtl/tumut_eet.v",
    "build/r15/src/rtl/eet_reset_synchronizer.v",
    "build/r15/src/rtl/eet_synchronizer.v",
    "build/r15/src/rtl/eet_stream_fifo.v",
    "build/r15/src/rtl/eet_unpacker.v",
    "build/r15/src/rtl/eet_packet_decoder.v",
    "build/r15/src/rtl/eet_config_registers.v",
    "build/r15/src/rtl/eet_line_timer.v",
    "build/r15/src/rtl/eet_trapping.v",
    "build/r15/src/rtl/eet_framer.v",
    "build/r15/src/rtl/eet_plane.v",
    "build/r15/src/rtl/eet_plane_registers.v",
    "build/r15/src/rtl/eet_line_store.v",
    "build/r15/src/rtl/eet_window.v",
    "build/r15/src/rtl/eet_matcher.v",
    "build/r15/src/rtl/eet_pulse_generator.v",
    "build/r15/src/rtl/eet_sram_512x64.v",
    "build/r15/src/rtl/eet_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_stream",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_stream_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tumut_eet",
    "files": [
      "build/r15/src/tb/tb_tumut_eet.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": {
      "workload": "+test=workload",
      "config": "+test=config",
      "framing": "+test=framing",
      "packets": "+test=packets +verilator+rand+reset+2 +verilator+seed+3",
      "collisions": "+test=collisions",
      "codes": "+test=codes",
      "templates": "+test=templates",
      "widest": "+test=widest",
      "resets": "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "sweep": "+test=sweep +verilator+rand+reset+2 +verilator+seed+7",
      "reserved": "+test=reserved",
      "isolated_counts": "+test=isolated_counts"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/eet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "eet_plane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tumut_eet/config.mk",
    "sdc": [
      "constraints/tumut_eet/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_plane_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
