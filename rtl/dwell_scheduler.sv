// ------------------------------------------------------------------
// dwell_scheduler.sv
// Intake, slot pool, selection, loading and memory ports
// ------------------------------------------------------------------

module dwell_scheduler #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             group_valid,
  input  logic             group_marker,
  input  logic             group_close,
  input  logic             sample_epoch_cut,
  input  logic             group_dropped,
  input  logic             cand_valid,
  input  logic [63:0]      cand_data,
  output logic             cand_ready,
  input  logic [LANES-1:0] shadow_ready,
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] lane_running,
  output logic [LANES-1:0] start_mask,
  output logic [7:0]       noise_code,
  output logic [LANES-1:0] ctx_load,
  output logic [31:0]      ctx_carrier_step,
  output logic [31:0]      ctx_code_delta,
  output logic [9:0]       ctx_chip,
  output logic [31:0]      ctx_fraction,
  output logic [4:0]       ctx_prn,
  output logic             epoch_marker,
  output logic             epoch_cut,
  output logic             epoch_void,
  output logic [10:0]      marker_cycle,
  output logic             epoch_close,
  output logic             svc_load,
  output logic [3:0]       svc_lane,
  output logic [8:0]       svc_slot,
  output logic [11:0]      svc_tag,
  output logic [7:0]       svc_nf_addr,
  input  logic             llr_request,
  input  logic             llr_write,
  input  logic [8:0]       llr_slot,
  input  logic [47:0]      llr_write_data,
  output logic [47:0]      llr_read_data,
  input  logic             nf_request,
  input  logic             nf_write,
  input  logic [7:0]       nf_address,
  input  logic [31:0]      nf_write_data,
  output logic [31:0]      nf_read_data,
  input  logic             candidate_end,
  input  logic [8:0]       candidate_end_slot,
  input  logic             slot_release,
  input  logic [8:0]       slot_release_slot,
  input  logic             void_increment,
  input  logic             results_held,
  input  logic             cfg_halt,
  input  logic [7:0]       cfg_noise_code,
  input  logic [31:0]      cfg_nf_start,
  input  logic             config_update,
  input  logic             config_restart,
  input  logic             config_nf_init,
  input  logic             mem_request,
  input  logic             mem_write,
  input  logic [2:0]       mem_select,
  input  logic [7:0]       mem_address,
  input  logic [63:0]      mem_write_data,
  output logic             mem_done,
  output logic             mem_refused,
  output logic [63:0]      mem_read_data,
  output logic             init_busy,
  output logic             pipeline_idle,
  output logic             halted,
  output logic [3:0]       running_count,
  output logic [15:0]      epoch_number,
  output logic [31:0]      void_count,
  output logic [31:0]      drop_count,
  output logic [9:0]       active_count,
  output logic [1:0]       rec_enable,
  output logic [1:0]       rec_write,
  output logic [1:0][7:0]  rec_address,
  output logic [1:0][63:0] rec_write_data,
  input  logic [1:0][63:0] rec_read_data,
  output logic [1:0]       llr_enable,
  output logic [1:0]       llr_bank_write,
  output logic [1:0][7:0]  llr_address,
  output logic [1:0][47:0] llr_bank_write_data,
  input  logic [1:0][47:0] llr_bank_read_data,
  output logic             nf_enable,
  output logic             nf_ram_write,
  output logic [7:0]       nf_ram_address,
  output logic [31:0]      nf_ram_write_data,
  input  logic [31:0]      nf_ram_read_data
);

  localparam logic [10:0] SELECTION_CYCLE = 11'd40;

  // Clock of every part but the epoch timer and the intake
  logic scheduler_clk;

  // ----------------------------------------------------------------
  // Epoch timing
  // ----------------------------------------------------------------

  epoch_timer #(
    .LANES (LANES)
  ) u_epoch_timer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_marker     (group_marker),
    .group_close      (group_close),
    .sample_epoch_cut (sample_epoch_cut),
    .config_restart   (config_restart),
    .cfg_noise_code   (cfg_noise_code),
    .shadow_ready     (shadow_ready),
    .ctx_load         (ctx_load),
    .epoch_marker     (epoch_marker),
    .epoch_close      (epoch_close),
    .epoch_cut        (epoch_cut),
    .epoch_void       (epoch_void),
    .marker_cycle     (marker_cycle),
    .epoch_number     (epoch_number),
    .noise_code       (noise_code),
    .start_mask       (start_mask)
  );

  logic epoch_started;

  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_started <= 1'b0;
    end else begin
      epoch_started <= epoch_marker;
    end
  end

  // ----------------------------------------------------------------
  // Slot pool and intake
  // ----------------------------------------------------------------

  logic       occupy;
  logic [8:0] occupy_slot;
  logic       free_found;
  logic [8:0] free_slot;
  logic       snapshot_take;
  logic       search_enable;
  logic       search_first;
  logic [8:0] search_position;
  logic       search_found;
  logic [8:0] search_slot;
  logic       free_searching;

  logic       occupy_pending;

  slot_pool #(
    .LANES (LANES)
  ) u_slot_pool (
    .clk               (scheduler_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .occupy            (occupy),
    .occupy_slot       (occupy_slot),
    .deactivate        (candidate_end),
    .deactivate_slot   (candidate_end_slot),
    .free_slot_release (slot_release),
    .release_slot      (slot_release_slot),
    .free_found        (free_found),
    .free_slot         (free_slot),
    .snapshot_take     (snapshot_take),
    .search_enable     (search_enable),
    .search_first      (search_first),
    .search_position   (search_position),
    .search_found      (search_found),
    .search_slot       (search_slot),
    .allocated_count   (active_count),
    .free_searching    (free_searching),
    .occupy_pending    (occupy_pending)
  );

  logic        record_write_request;
  logic [8:0]  record_write_slot;
  logic [63:0] record_write_data;
  logic        record_write_grant;
  logic        clear_request;
  logic        clear_grant;

  candidate_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_ready     (cand_ready),
    .init_busy      (init_busy),
    .free_found     (free_found),
    .free_slot      (free_slot),
    .occupy         (occupy),
    .occupy_slot    (occupy_slot),
    .record_request (record_write_request),
    .record_slot    (record_write_slot),
    .record_data    (record_write_data),
    .record_grant   (record_write_grant),
    .clear_request  (clear_request),
    .clear_grant    (clear_grant)
  );

  // ----------------------------------------------------------------
  // Selection and loading
  // ----------------------------------------------------------------

  logic                  selection_start;
  logic                  load_start;
  logic [LANES-1:0][8:0] selected_slot;
  logic [3:0]            selected_count;
  logic                  selecting;
  logic                  start_pending;
  logic                  loading;
  logic                  selection_due;
  logic                  record_read_request;
  logic [8:0]            record_read_slot;
  logic [63:0]           record_read_data;

  assign selection_due   = (marker_cycle == SELECTION_CYCLE);
  assign selection_start = selection_due & !cfg_halt & !init_busy;

  slot_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk              (scheduler_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .selection_start  (selection_start),
    .selection_passed (marker_cycle > SELECTION_CYCLE),
    .abort            (epoch_marker),
    .epoch_started    (epoch_started),
    .start_mask       (start_mask),
    .snapshot_take    (snapshot_take),
    .load_start       (load_start),
    .search_enable    (search_enable),
    .search_first     (search_first),
    .search_position  (search_position),
    .search_found     (search_found),
    .search_slot      (search_slot),
    .selected_slot    (selected_slot),
    .selected_count   (selected_count),
    .selecting        (selecting),
    .start_pending    (start_pending)
  );

  context_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (scheduler_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .selection_start  (load_start),
    .abort            (epoch_marker),
    .epoch_number     (epoch_number),
    .selected_slot    (selected_slot),
    .selected_count   (selected_count),
    .selecting        (selecting),
    .record_request   (record_read_request),
    .record_slot      (record_read_slot),
    .record_read_data (record_read_data),
    .ctx_load         (ctx_load),
    .ctx_carrier_step (ctx_carrier_step),
    .ctx_code_delta   (ctx_code_delta),
    .ctx_chip         (ctx_chip),
    .ctx_fraction     (ctx_fraction),
    .ctx_prn          (ctx_prn),
    .svc_load         (svc_load),
    .svc_lane         (svc_lane),
    .svc_slot         (svc_slot),
    .svc_tag          (svc_tag),
    .svc_nf_addr      (svc_nf_addr),
    .loading          (loading)
  );

  // ----------------------------------------------------------------
  // Noise-floor initialization
  // ----------------------------------------------------------------

  logic        pipeline_quiet;
  logic        init_request;
  logic [7:0]  init_address;
  logic [31:0] init_data;
  logic        init_grant;
  logic        init_running;

  assign pipeline_idle  = !(|lane_active) & !results_held & !selecting & !loading;
  assign pipeline_quiet = pipeline_idle;

  noise_floor_init u_noise_floor_init (
    .clk            (scheduler_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_update  (config_update),
    .config_nf_init (config_nf_init),
    .pipeline_quiet (pipeline_quiet),
    .cfg_nf_start   (cfg_nf_start),
    .init_busy      (init_busy),
    .init_running   (init_running),
    .write_request  (init_request),
    .write_address  (init_address),
    .write_data     (init_data),
    .write_grant    (init_grant)
  );

  // ----------------------------------------------------------------
  // Memory ports
  // ----------------------------------------------------------------

  logic arbiter_active;

  memory_arbiter u_arbiter (
    .clk                  (scheduler_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .llr_request          (llr_request),
    .llr_write            (llr_write),
    .llr_slot             (llr_slot),
    .llr_write_data       (llr_write_data),
    .llr_read_data        (llr_read_data),
    .nf_request           (nf_request),
    .nf_write             (nf_write),
    .nf_address           (nf_address),
    .nf_write_data        (nf_write_data),
    .nf_read_data         (nf_read_data),
    .record_read_request  (record_read_request),
    .record_read_slot     (record_read_slot),
    .record_read_data     (record_read_data),
    .record_write_request (record_write_request),
    .record_write_slot    (record_write_slot),
    .record_write_data    (record_write_data),
    .record_write_grant   (record_write_grant),
    .clear_request        (clear_request),
    .clear_grant          (clear_grant),
    .init_request         (init_request),
    .init_address         (init_address),
    .init_data            (init_data),
    .init_grant           (init_grant),
    .mem_request          (mem_request),
    .mem_write            (mem_write),
    .mem_select           (mem_select),
    .mem_address          (mem_address),
    .mem_write_data       (mem_write_data),
    .ring_write_allowed   (cfg_halt & pipeline_quiet),
    .mem_done             (mem_done),
    .mem_refused          (mem_refused),
    .mem_read_data        (mem_read_data),
    .active               (arbiter_active),
    .rec_enable           (rec_enable),
    .rec_write            (rec_write),
    .rec_address          (rec_address),
    .rec_write_data       (rec_write_data),
    .rec_read_data        (rec_read_data),
    .llr_enable           (llr_enable),
    .llr_bank_write       (llr_bank_write),
    .llr_address          (llr_address),
    .llr_bank_write_data  (llr_bank_write_data),
    .llr_bank_read_data   (llr_bank_read_data),
    .nf_enable            (nf_enable),
    .nf_ram_write         (nf_ram_write),
    .nf_ram_address       (nf_ram_address),
    .nf_ram_write_data    (nf_ram_write_data),
    .nf_ram_read_data     (nf_ram_read_data)
  );

  // ----------------------------------------------------------------
  // Scheduler clock gate
  // ----------------------------------------------------------------

  // The enable is built from registers and incoming events only, as
  // the gates below it open 0.67 ns later in the cycle. The selection
  // term is the bare cycle-40 compare, which also covers a halted or
  // initializing block at the cost of one cycle.
  logic scheduler_enable;

  assign scheduler_enable = epoch_marker | epoch_started | selection_due | start_pending
                          | selecting | loading
                          | record_write_request | clear_request | candidate_end | slot_release | free_searching | occupy_pending
                          | config_update | config_nf_init | init_running
                          | mem_request | arbiter_active
                          | void_increment | group_dropped;

  clock_gate u_scheduler_gate (
    .clk         (clk),
    .enable      (scheduler_enable),
    .test_enable (scan_en),
    .gated_clk   (scheduler_clk)
  );

  // ----------------------------------------------------------------
  // Status counters
  // ----------------------------------------------------------------

  assign halted = cfg_halt;

  always_comb begin
    running_count = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      running_count = running_count + 4'(lane_running[lane]);
    end
  end

  logic void_clk;
  logic drop_clk;

  clock_gate u_void_gate (
    .clk         (scheduler_clk),
    .enable      (void_increment & (void_count != '1)),
    .test_enable (scan_en),
    .gated_clk   (void_clk)
  );

  always_ff @(posedge void_clk or negedge rst_n) begin
    if (!rst_n) begin
      void_count <= '0;
    end else begin
      void_count <= void_count + 32'd1;
    end
  end

  clock_gate u_drop_gate (
    .clk         (scheduler_clk),
    .enable      (group_dropped & (drop_count != '1)),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // ----------------------------------------------------------------
  // Scheduler gate checks
  // ----------------------------------------------------------------

`ifndef SYNTHESIS
  // A closed scheduler gate must hold back no edge that a gate below it
  // or a register that it clocks directly would take.
  localparam int INNER_GATES = LANES + 50;

  logic [INNER_GATES-1:0] inner_enables;
  logic                   register_change;

  for (genvar group = 0; group < 16; group++) begin : g_group_check
    assign inner_enables[2*group +: 2] = {u_slot_pool.g_group[group].u_allocated_gate.enable,
                                          u_slot_pool.g_group[group].u_active_gate.enable};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_selected_check
    assign inner_enables[32+lane] = u_selector.g_selected[lane].u_selected_gate.enable;
  end

  assign inner_enables[INNER_GATES-1 -: 18] = {
    u_slot_pool.u_snapshot_gate.enable, u_slot_pool.u_free_group_gate.enable, u_slot_pool.u_free_slot_gate.enable,
    u_slot_pool.u_search_gate.enable, u_slot_pool.u_count_gate.enable, u_slot_pool.u_queue_gate.enable,
    u_selector.u_current_gate.enable, u_selector.u_pending_gate.enable, u_selector.u_cut_gate.enable,
    u_loader.u_factor_gate.enable, u_loader.u_record_gate.enable, u_loader.u_delta_gate.enable,
    u_loader.u_accumulator_gate.enable, u_loader.u_bus_gate.enable,
    u_noise_floor_init.u_value_gate.enable, u_arbiter.u_ring_data_gate.enable,
    u_void_gate.enable, u_drop_gate.enable
  };

  assign register_change = {epoch_marker,
                            u_slot_pool.changed_next, u_slot_pool.changed,
                            u_selector.select_state_next, u_selector.pointer_next, u_selector.origin_next,
                            u_selector.search_position_next, u_selector.second_pass_next, u_selector.wrapped_next,
                            u_selector.first_pass_took_next, u_selector.last_taken_next, u_selector.selected_count_next,
                            u_loader.load_state_next, u_loader.lane_next, u_loader.compute_step_next,
                            u_loader.load_strobe_next, u_loader.send,
                            u_noise_floor_init.init_state_next, u_noise_floor_init.write_address_next,
                            u_arbiter.llr_bank_delay_next, u_arbiter.record_bank_delay_next,
                            u_arbiter.ring_state_next, u_arbiter.mem_refused_next}
                        != {epoch_started,
                            u_slot_pool.changed, u_slot_pool.changed_delayed,
                            u_selector.select_state, u_selector.pointer, u_selector.origin,
                            u_selector.search_position, u_selector.second_pass, u_selector.wrapped,
                            u_selector.first_pass_took, u_selector.last_taken, u_selector.selected_count,
                            u_loader.load_state, u_loader.lane, u_loader.compute_step,
                            u_loader.load_strobe, u_loader.service_strobe,
                            u_noise_floor_init.init_state, u_noise_floor_init.write_address,
                            u_arbiter.llr_bank_delay, u_arbiter.record_bank_delay,
                            u_arbiter.ring_state, u_arbiter.mem_refused};

  always @(posedge clk) begin
    if (rst_n && !scan_en && !scheduler_enable) begin
      if (inner_enables != '0) begin
        $error("scheduler gate: inner gates %h enabled while the scheduler gate is off", inner_enables);
      end
      if (register_change) begin
        $error("scheduler gate: registers would change while the scheduler gate is off");
      end
    end
  end
`endif

endmodule
