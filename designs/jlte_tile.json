{
  "top": "jlte_tile",
  "files": [
    "rtl/jlte_pkg.sv",
    "rtl/jlte_clkgate.sv",
    "rtl/jlte_lfsr.sv",
    "rtl/jlte_cfg_port.sv",
    "rtl/jlte_sequencer.sv",
    "rtl/jlte_arbiter.sv",
    "rtl/jlte_fabric_port.sv",
    "rtl/jlte_capture.sv",
    "rtl/jlte_cam.sv",
    "rtl/jlte_tile_control.sv",
    "rtl/jlte_bin_counters.sv",
    "rtl/jlte_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_jlte",
    "files": [
      "rtl/jlte_top_pkg.sv",
      "rtl/jlte_sync2.sv",
      "rtl/jlte_sync2_clear.sv",
      "rtl/jlte_rstsync.sv",
      "rtl/jlte_clkdiv.sv",
      "rtl/jlte_sram.sv",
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
      "rtl/jlte_top.sv",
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
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/jlte_tile/setup.tcl", "sdc": ["constraints/jlte_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
