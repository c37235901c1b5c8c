{
  "top": "vmb_channel",
  "files": [
    "rtl/vmb_pkg.sv",
    "rtl/vmb_sync.sv",
    "rtl/vmb_clock_gate.sv",
    "rtl/vmb_gated_register.sv",
    "rtl/vmb_clock_gen.sv",
    "rtl/vmb_crc32.sv",
    "rtl/vmb_rx_gearbox.sv",
    "rtl/vmb_deframer.sv",
    "rtl/vmb_rx_queue.sv",
    "rtl/vmb_config_extract.sv",
    "rtl/vmb_request_port.sv",
    "rtl/vmb_link_control.sv",
    "rtl/vmb_tx_queue.sv",
    "rtl/vmb_framer.sv",
    "rtl/vmb_tx_gearbox.sv",
    "rtl/vmb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vmb_tb",
    "files": [
      "rtl/vmb_clock_mux.sv",
      "rtl/vmb_sram.sv",
      "rtl/vmb_bank_pair.sv",
      "rtl/vmb_stamp_class.sv",
      "rtl/vmb_word_select.sv",
      "rtl/vmb_hash.sv",
      "rtl/vmb_signature.sv",
      "rtl/vmb_config.sv",
      "rtl/vmb_port_register.sv",
      "rtl/vmb_local_port.sv",
      "rtl/vmb_request_queue.sv",
      "rtl/vmb_request_crossbar.sv",
      "rtl/vmb_response_queue.sv",
      "rtl/vmb_response_crossbar.sv",
      "rtl/vmb_replay_control.sv",
      "rtl/vmb_top.sv",
      "tb/vmb_flit_pkg.sv",
      "tb/vmb_scoreboard_pkg.sv",
      "tb/vmb_stimulus_pkg.sv",
      "tb/vmb_link_partner.sv",
      "tb/vmb_local_driver.sv",
      "tb/vmb_monitor.sv",
      "tb/vmb_tests.sv",
      "tb/vmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=squash",
      "+test=advance",
      "+test=config",
      "+test=link",
      "+test=order",
      "+test=stamps",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vmb_channel.tcl",
    "sdc": [
      "constraints/vmb_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
