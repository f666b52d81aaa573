{
  "top": "babbler_vlc",
  "files": [
    "rtl/vlc_sync.sv",
    "rtl/vlc_reset_sync.sv",
    "rtl/vlc_clock_gate.sv",
    "rtl/vlc_sram_64x256.sv",
    "rtl/vlc_sram_128x64.sv",
    "rtl/vlc_sram_256x64.sv",
    "rtl/vlc_regs.sv",
    "rtl/vlc_cdc.sv",
    "rtl/vlc_ingress.sv",
    "rtl/vlc_mb_control.sv",
    "rtl/vlc_header_avail.sv",
    "rtl/vlc_header_nc.sv",
    "rtl/vlc_header_intra.sv",
    "rtl/vlc_header_mvpred.sv",
    "rtl/vlc_header_bitpack.sv",
    "rtl/vlc_header_syntax.sv",
    "rtl/vlc_header.sv",
    "rtl/vlc_lane_coeff_token.sv",
    "rtl/vlc_lane_level.sv",
    "rtl/vlc_lane_total_zeros.sv",
    "rtl/vlc_lane_run_before.sv",
    "rtl/vlc_lane_pack.sv",
    "rtl/vlc_lane.sv",
    "rtl/vlc_slice_header.sv",
    "rtl/vlc_packer.sv",
    "rtl/vlc_nal_writer.sv",
    "rtl/babbler_vlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.021,
      "target_ns": 1.021
    },
    {
      "port": "sys_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "babbler_vlc_tb",
    "files": [
      "tb/babbler_vlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=syntax",
      "+test=levels",
      "+test=mtu_edges",
      "+test=stale",
      "+test=wide",
      "+test=narrow",
      "+test=stress",
      "+test=core_reset",
      "+test=sys_reset",
      "+test=regs",
      "+test=boundary"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": [
    "macros/fakeram7_64x256.sv",
    "macros/fakeram7_128x64.sv",
    "macros/fakeram_256x64.sv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}