{
  "top": "wezen_ll",
  "files": [
    "rtl/wezen_ll.v",
    "rtl/wl_arb_walker.v",
    "rtl/wl_cfg_counter.v",
    "rtl/wl_cfg_register.v",
    "rtl/wl_clock_gate.v",
    "rtl/wl_clock_mux.v",
    "rtl/wl_config_decoder.v",
    "rtl/wl_crc16.v",
    "rtl/wl_deskew_control.v",
    "rtl/wl_deskew_fifo.v",
    "rtl/wl_destriper.v",
    "rtl/wl_fc_generator.v",
    "rtl/wl_lane_aligner.v",
    "rtl/wl_lane_output.v",
    "rtl/wl_link_control.v",
    "rtl/wl_realigner.v",
    "rtl/wl_reset_sync.v",
    "rtl/wl_rx_core.v",
    "rtl/wl_rx_crc.v",
    "rtl/wl_rx_credit.v",
    "rtl/wl_rx_front.v",
    "rtl/wl_rxbuf_control.v",
    "rtl/wl_rxbuf_queue.v",
    "rtl/wl_rxbuf_ram.v",
    "rtl/wl_rxbuf_read.v",
    "rtl/wl_rxbuf_write.v",
    "rtl/wl_striper.v",
    "rtl/wl_sync2.v",
    "rtl/wl_table_ram.v",
    "rtl/wl_tx_back.v",
    "rtl/wl_tx_core.v",
    "rtl/wl_tx_crc.v",
    "rtl/wl_tx_credit.v",
    "rtl/wl_tx_framer.v",
    "rtl/wl_tx_input.v",
    "rtl/wl_tx_lane_fifo.v",
    "rtl/wl_vl_arbiter.v",
    "rtl/wl_xbar_input.v",
    "rtl/wl_xbar_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tx_clk",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.241,
      "target_ns": 1.241
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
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
    "top": "wezen_ll_tb",
    "files": [
      "tb/wl_link_partner.sv",
      "tb/wl_grant_checker.sv",
      "tb/wezen_ll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=lane_errors",
      "+test=crc_errors",
      "+test=skew",
      "+test=ppm",
      "+test=config",
      "+test=vl15",
      "+test=xbar_gap",
      "+test=grants",
      "+test=tables",
      "+test=abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wezen_ll_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wezen_ll_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analysis of the SpaceFibre technology for the high-bandwidth onboard networks",
      "Development, analysis and modeling of STP-ISS transport protocol for SpaceWire onboard networks"
    ]
  }
}
