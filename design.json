{
  "top": "sundial_chip",
  "files": [
    "rtl/sd_sync.sv",
    "rtl/sd_reset_sync.sv",
    "rtl/sd_clock_gate.sv",
    "rtl/sd_clock_mux.sv",
    "rtl/sd_clock_reset.sv",
    "rtl/sd_bank_queue.sv",
    "rtl/sd_bin_count.sv",
    "rtl/sd_boundary_cell.sv",
    "rtl/sd_event_counters.sv",
    "rtl/sd_event_rx.sv",
    "rtl/sd_fitter.sv",
    "rtl/sd_fitter_lane.sv",
    "rtl/sd_frame_ctrl.sv",
    "rtl/sd_gate_unit.sv",
    "rtl/sd_hist_bank.sv",
    "rtl/sd_hist_xbar.sv",
    "rtl/sd_mbist_ctrl.sv",
    "rtl/sd_mbist_engine.sv",
    "rtl/sd_observe_cell.sv",
    "rtl/sd_pulse_tracker.sv",
    "rtl/sd_regfile.sv",
    "rtl/sd_revision.sv",
    "rtl/sd_scan_tail.sv",
    "rtl/sd_spectrum_store.sv",
    "rtl/sd_spi_target.sv",
    "rtl/sd_sram_1p256x16.sv",
    "rtl/sd_sram_1p256x48.sv",
    "rtl/sd_sram_2p1024x32.sv",
    "rtl/sd_status.sv",
    "rtl/sd_tap.sv",
    "rtl/sundial_core.sv",
    "rtl/sundial_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sundial_tb",
    "files": [
      "model/sundial_model.sv",
      "tb/sundial_pins.sv",
      "tb/sundial_bench.sv",
      "tb/sundial_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=onebank",
      "+test=samebin",
      "+test=resets",
      "+test=host",
      "+test=frames",
      "+test=tracker",
      "+test=masks",
      "+test=tap",
      "+test=idle",
      "+test=partial",
      "+test=bist_table,bist_spectrum,bist_lane,bist_trst,reset_table"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sundial_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
