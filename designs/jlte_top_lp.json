{
  "top": "jlte_top",
  "files": [
    "build/eco/stop_on_forbidden/rtl/jlte_pkg.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_top_pkg.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_clkgate.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_sync2.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_sync2_clear.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_rstsync.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_clkdiv.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_sram.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_lfsr.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_cfg_port.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_sequencer.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_arbiter.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_fabric_port.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_capture.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_cam.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_tile_control.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_bin_counters.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_tile.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_skid.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_attach.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_fabport.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_reset.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_axi_slave.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_regs.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_command.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_run_control.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_broadcast.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_histogram.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_feedback.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_mbist.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_tap_dr.sv",
    "build/eco/stop_on_forbidden/rtl/jlte_top.sv"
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
      "build/eco/stop_on_forbidden/tb/jlte_fabric_model.sv",
      "build/eco/stop_on_forbidden/tb/jlte_axi_master.sv",
      "build/eco/stop_on_forbidden/tb/jlte_tap_driver.sv",
      "build/eco/stop_on_forbidden/tb/jlte_scoreboard.sv",
      "build/eco/stop_on_forbidden/tb/tb_jlte.sv"
    ],
    "inc": [],
    "data": ["build/eco/stop_on_forbidden/tests/cases"],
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
  "model": "build/eco/stop_on_forbidden/model/jlte_ref.py",
  "macros": ["fakeram_256x64", "jlte_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/jlte_top_compact/setup.tcl", "sdc": ["constraints/jlte_top_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
