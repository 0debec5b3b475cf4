{
  "top": "rua_top",
  "files": [
    "rtl/rua_pkg.sv",
    "rtl/rua_sync.sv",
    "rtl/rua_reset_sync.sv",
    "rtl/rua_clock_gate.sv",
    "rtl/rua_bank.sv",
    "rtl/rua_port_fwd_clock.sv",
    "rtl/rua_port_lane_rx.sv",
    "rtl/rua_port_rx_framer.sv",
    "rtl/rua_port_elastic_fifo.sv",
    "rtl/rua_port_clock_monitor.sv",
    "rtl/rua_port_deframer.sv",
    "rtl/rua_port_crc32.sv",
    "rtl/rua_port_rx_check.sv",
    "rtl/rua_port_rx_buffer.sv",
    "rtl/rua_port_link.sv",
    "rtl/rua_port_tx_buffer.sv",
    "rtl/rua_port_packetizer.sv",
    "rtl/rua_port.sv",
    "rtl/rua_bin_map.sv",
    "rtl/rua_bin_state.sv",
    "rtl/rua_write_window.sv",
    "rtl/rua_write_arbiter.sv",
    "rtl/rua_bank_channel.sv",
    "rtl/rua_scheduler.sv",
    "rtl/rua_stream_arbiter.sv",
    "rtl/rua_read_stream.sv",
    "rtl/rua_read_xbar.sv",
    "rtl/rua_tx_credit.sv",
    "rtl/rua_host_port.sv",
    "rtl/rua_reg_port.sv",
    "rtl/rua_reg_file.sv",
    "rtl/rua_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rua_tb",
    "files": [
      "tb/rua_tb_pkg.sv",
      "tb/rua_tb_scoreboard.sv",
      "tb/rua_tb_clock.sv",
      "tb/rua_peer.sv",
      "tb/rua_host.sv",
      "tb/rua_reg_driver.sv",
      "tb/rua_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=registers",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=link_errors",
      "+test=clocks",
      "+test=full_rings",
      "+test=timeout",
      "+test=tx_loop",
      "+test=short_resets",
      "+test=link_breaks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rua_model.py",
  "macros": [
    "fakeram_256x128",
    "rua_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rua_top.mk",
    "sdc": [
      "flow/rua_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
