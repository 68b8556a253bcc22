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
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/jlte_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/jlte_tile/setup.tcl", "sdc": ["constraints/jlte_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
