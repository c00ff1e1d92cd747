{
  "top": "lodicule_m13",
  "files": [
    "rtl/lodicule_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_port.sv",
    "rtl/bit_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/counters.sv",
    "rtl/ds1_add_if.sv",
    "rtl/ds1_drop_if.sv",
    "rtl/lodicule_core.sv",
    "rtl/lodicule_m13.sv",
    "rtl/mbist.sv",
    "rtl/reg_file.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_demapper.sv",
    "rtl/rx_drop.sv",
    "rtl/rx_ds3_framer.sv",
    "rtl/rx_m12.sv",
    "rtl/slot_counter.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sts_add_if.sv",
    "rtl/sts_drop_if.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_out_mux.sv",
    "rtl/tx_m12.sv",
    "rtl/tx_m23.sv",
    "rtl/tx_mapper.sv",
    "rtl/tx_writer.sv"
  ],
  "inc": [
    "tb"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.4511,
      "target_ns": 7.4511
    },
    {
      "port": "clk_tb",
      "period_ns": 51.4403,
      "target_ns": 51.4403
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lodicule_m13_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_clock_reset.sv",
      "tb/tb_spi_master.sv",
      "tb/tb_registers.sv",
      "tb/tb_ds1_add_driver.sv",
      "tb/tb_ds1_drop_monitor.sv",
      "tb/tb_sts_bus.sv",
      "tb/tb_ds3_monitor.sv",
      "tb/lodicule_m13_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=echoes",
      "+test=spi",
      "+test=resets",
      "+test=vectors +cases=ds2_fbit,ais_clear",
      "+test=vectors +cases=j1,ds3_lof,ds3_hunt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transmit.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ds3_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
