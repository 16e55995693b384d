rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x48.sv
rtl/sram_256x32.sv
rtl/sample_port.sv
rtl/sample_broadcast.sv
rtl/carrier_nco.sv
rtl/carrier_mixer.sv
rtl/code_nco.sv
rtl/gold_generator.sv
rtl/lane_context.sv
rtl/lane_accumulator.sv
rtl/correlator_lane.sv
rtl/power_stage.sv
rtl/llr_update.sv
rtl/statistics_unit.sv
rtl/verdict_queue.sv
rtl/epoch_timer.sv
rtl/slot_pool.sv
rtl/candidate_intake.sv
rtl/slot_selector.sv
rtl/context_loader.sv
rtl/noise_floor_init.sv
rtl/memory_arbiter.sv
rtl/dwell_scheduler.sv
rtl/revision_cells.sv
rtl/ring_registers.sv
rtl/config_transfer.sv
rtl/status_snapshot.sv
rtl/memory_access_crossing.sv
rtl/ring_slave.sv
rtl/sprt_verifier.sv
