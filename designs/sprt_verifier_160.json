{
  "top": "sprt_verifier",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/sample_port.sv",
    "rtl/sample_broadcast.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_mixer.sv",
    "rtl/code_nco.sv",
    "rtl/gold_generator.sv",
    "rtl/lane_context.sv",
    "rtl/lane_accumulator.sv",
    "rtl/correlator_lane.sv",
    "rtl/power_stage.sv",
    "rtl/llr_update.sv",
    "rtl/statistics_unit.sv",
    "rtl/verdict_queue.sv",
    "rtl/epoch_timer.sv",
    "rtl/slot_pool.sv",
    "rtl/candidate_intake.sv",
    "rtl/slot_selector.sv",
    "rtl/context_loader.sv",
    "rtl/noise_floor_init.sv",
    "rtl/memory_arbiter.sv",
    "rtl/dwell_scheduler.sv",
    "rtl/revision_cells.sv",
    "rtl/ring_registers.sv",
    "rtl/config_transfer.sv",
    "rtl/status_snapshot.sv",
    "rtl/memory_access_crossing.sv",
    "rtl/ring_slave.sv",
    "rtl/sprt_verifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sprt_verifier_tb",
    "files": [
      "tb/ring_register_pkg.sv",
      "tb/ring_monitor.sv",
      "tb/sprt_verifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +then=cuts_early:offers_any:cuts_release:idle_search:idle_llr_words",
      "+test=two_lanes +then=cuts_selection:ring_marker_a:ring_marker_b:slots_verdicts",
      "+test=noise_floor +then=ring_marker_c:ring_marker_d:ring_marker_e:ring_init_write_a:ring_init_write_b",
      "+test=backpressure +then=races:pool_full:ring_marker_f:ring_marker_g:ring_marker_h:idle_verdicts",
      "+test=epochs +then=round_robin:ring_halt_a:ring_halt_b:slots_search:slots_shown",
      "+test=config +then=cuts_loading:ring_halt_c:ring_halt_d",
      "+test=slots +then=ring_halt_e:ring_mem_busy:ring_mem_error",
      "+test=ring +then=ring_any:ring_restart:ring_mem_halt:ring_queued:idle_commands",
      "+test=resets +then=reset_idle:reset_restart_a:reset_restart_b:reset_restart_c:reset_restart_d:reset_restart_e:reset_release_1:reset_release_2:reset_release_3:reset_release_4:reset_release_5:reset_release_6:reset_memory:idle_reset_queue",
      "+test=code_phase +then=ring_halt_f:ring_halt_g:ring_halt_h:ring_init_write_c:ring_init_write_d:ring_init_write_e:idle_offers",
      "+test=reinit +then=cuts_traffic:ring_init_end_a:ring_init_end_b:ring_init_end_c:ring_nf_init_a:ring_nf_init_b:ring_nf_init_c:idle_service"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/verifier.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_epoch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
