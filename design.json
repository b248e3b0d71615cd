{
  "top": "ccm_top",
  "files": [
    "rtl/port/ccm_crc_pkg.sv",
    "rtl/common/ccm_sync.sv",
    "rtl/common/ccm_reset_sync.sv",
    "rtl/common/ccm_clock_gate.sv",
    "rtl/common/ccm_clock_inv.sv",
    "rtl/common/ccm_sram_64x256.sv",
    "rtl/common/ccm_sram_256x64.sv",
    "rtl/common/ccm_ring_node.sv",
    "rtl/port/ccm_fifo.sv",
    "rtl/port/ccm_ingress.sv",
    "rtl/port/ccm_port.sv",
    "rtl/port/ccm_port_regs.sv",
    "rtl/port/ccm_queue.sv",
    "rtl/port/ccm_rx_lane.sv",
    "rtl/port/ccm_rx_lanes.sv",
    "rtl/port/ccm_rx_link.sv",
    "rtl/port/ccm_tx_lane.sv",
    "rtl/port/ccm_tx_lanes.sv",
    "rtl/port/ccm_tx_link.sv",
    "rtl/top/ccm_data_buffer.sv",
    "rtl/top/ccm_mesh_if.sv",
    "rtl/top/ccm_mesh_in_line_stage.sv",
    "rtl/top/ccm_mesh_in_stage.sv",
    "rtl/top/ccm_reservation.sv",
    "rtl/top/ccm_rr_arbiter.sv",
    "rtl/top/ccm_skid_buffer.sv",
    "rtl/top/ccm_top.sv",
    "rtl/top/ccm_top_regs.sv",
    "rtl/top/ccm_tracker.sv",
    "rtl/top/ccm_tracker_alloc.sv",
    "rtl/top/ccm_tracker_entries.sv",
    "rtl/top/ccm_tracker_find_first.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "p0_rx_fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_rx_fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_rx_fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_rx_fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low"
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low"
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low"
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low"
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ccm_tb",
    "files": [
      "tb/ccm_tb_pkg.sv",
      "tb/ccm_clock_source.sv",
      "tb/ccm_link_agent.sv",
      "tb/ccm_mesh_agent.sv",
      "tb/ccm_ring_agent.sv",
      "tb/ccm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=all_req +seed=2",
      "+test=tracker +seed=3",
      "+test=retry_stall +seed=4",
      "+test=lines_full +seed=5",
      "+test=crc_error +seed=6",
      "+test=resets_alone +seed=7",
      "+test=resets_min +seed=8",
      "+test=link +seed=9",
      "+test=mesh_requests +seed=10",
      "+test=age_wrap +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ccm_ref_model.svh",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "ccm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccm_top/config.mk",
    "sdc": [
      "constraints/ccm_top.func.sdc",
      "constraints/ccm_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mesh_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}