{
  "top": "hsr_coarse",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sram_2p.sv",
    "rtl/hsr_ring_node.sv",
    "rtl/hsr_coarse_tile_valid.sv",
    "rtl/hsr_coarse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "adige_hsr_tb",
    "files": [
      "rtl/hsr_slice_scoreboard.sv",
      "rtl/hsr_slice_window.sv",
      "rtl/hsr_slice.sv",
      "rtl/hsr_reset_sync.sv",
      "rtl/hsr_stamp_port.sv",
      "rtl/hsr_top_tile_port.sv",
      "rtl/hsr_dispatcher.sv",
      "rtl/hsr_credit_unit.sv",
      "rtl/hsr_ring_master.sv",
      "rtl/adige_hsr.sv",
      "tb/hsr_tb_pkg.sv",
      "tb/adige_hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=depth_state",
      "+test=clear_in_flight",
      "+test=tile_updates +seed=5",
      "+test=revisit",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=ring",
      "+test=stall_repeat +seed=9",
      "+test=random +seed=21",
      "+test=tile_sweep",
      "+test=long_count"
    ],
    "instance": "dut.u_coarse"
  },
  "spec": "doc/spec.rst",
  "model": "tb/hsr_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/hsr_coarse_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
