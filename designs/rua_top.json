{
  "top": "rua_top",
  "files": ["rtl/rua_sync.sv", "rtl/rua_reset_sync.sv", "rtl/rua_clock_gate.sv", "rtl/rua_bank.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "rx_fclk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk3", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {"top": "rua_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1fs", "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/rua_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/rua_top.mk", "sdc": ["flow/rua_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
