{
  "top": "jlte_top",
  "files": [
    "rtl/jlte_pkg.sv",
    "rtl/jlte_top_pkg.sv",
    "rtl/jlte_clkgate.sv",
    "rtl/jlte_sync2.sv",
    "rtl/jlte_sync2_clear.sv",
    "rtl/jlte_rstsync.sv",
    "rtl/jlte_clkdiv.sv",
    "rtl/jlte_sram.sv",
    "rtl/jlte_lfsr.sv",
    "rtl/jlte_cfg_port.sv",
    "rtl/jlte_sequencer.sv",
    "rtl/jlte_arbiter.sv",
    "rtl/jlte_fabric_port.sv",
    "rtl/jlte_capture.sv",
    "rtl/jlte_cam.sv",
    "rtl/jlte_tile_control.sv",
    "rtl/jlte_bin_counters.sv",
    "rtl/jlte_tile.sv",
    "rtl/jlte_skid.sv",
    "rtl/jlte_attach.sv",
    "rtl/jlte_fabport.sv",
    "rtl/jlte_reset.sv",
    "rtl/jlte_axi_slave.sv",
    "rtl/jlte_regs.sv",
    "rtl/jlte_command.sv",
    "rtl/jlte_run_control.sv",
    "rtl/jlte_broadcast.sv",
    "rtl/jlte_histogram.sv",
    "rtl/jlte_feedback.sv",
    "rtl/jlte_mbist.sv",
    "rtl/jlte_tap_dr.sv",
    "rtl/jlte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "arst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_jlte",
    "files": [
      "tb/jlte_fabric_model.sv",
      "tb/jlte_axi_master.sv",
      "tb/jlte_tap_driver.sv",
      "tb/jlte_scoreboard.sv",
      "tb/tb_jlte.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=classify",
      "+test=throughput",
      "+test=virus",
      "+test=ordering",
      "+test=histogram",
      "+test=stale",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_all",
      "+test=mbist",
      "+test=mbist_fail +sram_stuck_bank=2 +sram_stuck_bit=5",
      "+test=program"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jlte_ref.py",
  "macros": ["fakeram_256x64", "jlte_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/jlte_top/setup.tcl", "sdc": ["constraints/jlte_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
