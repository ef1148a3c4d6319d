{
  "top": "srio_port",
  "files": [
    "rtl/srio_pkg.sv",
    "rtl/srio_sync.sv",
    "rtl/srio_flush_handshake.sv",
    "rtl/srio_regfile_64x64.sv",
    "rtl/srio_afifo.sv",
    "rtl/srio_axis_in.sv",
    "rtl/srio_axis_out.sv",
    "rtl/srio_cfg_cdc.sv",
    "rtl/srio_clock_gate.sv",
    "rtl/srio_commit_cdc.sv",
    "rtl/srio_counters.sv",
    "rtl/srio_sram_256x64.sv",
    "rtl/srio_iq_bank.sv",
    "rtl/srio_iq_beats.sv",
    "rtl/srio_iq_control.sv",
    "rtl/srio_iq.sv",
    "rtl/srio_reset_sync.sv",
    "rtl/srio_ring_node.sv",
    "rtl/srio_rx_classify.sv",
    "rtl/srio_rx_lanes.sv",
    "rtl/srio_rx_crc16.sv",
    "rtl/srio_rx_packet.sv",
    "rtl/srio_rx_realign.sv",
    "rtl/srio_rx_response.sv",
    "rtl/srio_rx.sv",
    "rtl/srio_status_mirror.sv",
    "rtl/srio_link_ctrl.sv",
    "rtl/srio_tx_assembler.sv",
    "rtl/srio_tx_merge.sv",
    "rtl/srio_tx_replay.sv",
    "rtl/srio_tx_sender.sv",
    "rtl/srio_tx_window.sv",
    "rtl/srio_tx.sv",
    "rtl/srio_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srio_tb",
    "files": [
      "tb/srio_tb_pkg.sv",
      "tb/srio_scoreboard_pkg.sv",
      "tb/srio_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=retry",
      "+test=admission",
      "+test=timeout",
      "+test=lreset",
      "+test=freset",
      "+test=rreset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srio_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/srio_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
