{
  "top": "rua_port",
  "files": ["rtl/rua_sync.sv", "rtl/rua_reset_sync.sv", "rtl/rua_clock_gate.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "rua_tb", "files": [], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1fs", "instance": "dut.u_port0", "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/rua_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rua_port.mk", "sdc": ["flow/rua_port.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
