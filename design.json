{
  "top": "padma_rrc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/delay_line.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/obj_receiver.sv",
    "rtl/obj_fifo.sv",
    "rtl/cone_expander.sv",
    "rtl/slot_table.sv",
    "rtl/region_lookup.sv",
    "rtl/bitmap_engine.sv",
    "rtl/scoreboard.sv",
    "rtl/pkt_fifo.sv",
    "rtl/req_transmitter.sv",
    "rtl/spi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/rrc_core.sv",
    "rtl/padma_rrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "req_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "obj_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "padma_rrc_tb",
    "files": [
      "tb/padma_rrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pin",
      "+test=reset_obj",
      "+test=reset_core",
      "+test=reset_req",
      "+test=spi",
      "+test=credit",
      "+test=bank_pair",
      "+test=overflow",
      "+test=merge_hold",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/padma_rrc/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
