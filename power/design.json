{
  "top": "padma_rrc",
  "files": [
    "build/padma_rrc64_power/src/rtl/sync_2ff.sv",
    "build/padma_rrc64_power/src/rtl/reset_sync.sv",
    "build/padma_rrc64_power/src/rtl/clock_gate.sv",
    "build/padma_rrc64_power/src/rtl/clock_mux.sv",
    "build/padma_rrc64_power/src/rtl/occ.sv",
    "build/padma_rrc64_power/src/rtl/delay_line.sv",
    "build/padma_rrc64_power/src/rtl/sram_2p_256x32.sv",
    "build/padma_rrc64_power/src/rtl/sram_1p_256x48.sv",
    "build/padma_rrc64_power/src/rtl/sram_2p_512x32.sv",
    "build/padma_rrc64_power/src/rtl/sram_2p_512x16.sv",
    "build/padma_rrc64_power/src/rtl/obj_receiver.sv",
    "build/padma_rrc64_power/src/rtl/obj_fifo.sv",
    "build/padma_rrc64_power/src/rtl/cone_expander.sv",
    "build/padma_rrc64_power/src/rtl/slot_table.sv",
    "build/padma_rrc64_power/src/rtl/region_lookup.sv",
    "build/padma_rrc64_power/src/rtl/bitmap_engine.sv",
    "build/padma_rrc64_power/src/rtl/scoreboard.sv",
    "build/padma_rrc64_power/src/rtl/pkt_fifo.sv",
    "build/padma_rrc64_power/src/rtl/req_transmitter.sv",
    "build/padma_rrc64_power/src/rtl/spi_slave.sv",
    "build/padma_rrc64_power/src/rtl/cfg_regs.sv",
    "build/padma_rrc64_power/src/rtl/rrc_core.sv",
    "build/padma_rrc64_power/src/rtl/padma_rrc.sv"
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
      "build/padma_rrc64_power/src/tb/padma_rrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/padma_rrc64_power/src/tests/cases"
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
  "model": "build/padma_rrc64_power/src/model/rrc_model.py",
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
