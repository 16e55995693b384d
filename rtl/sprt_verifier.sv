// ------------------------------------------------------------------
// sprt_verifier.sv
// Top level of the sequential verifier block
// ------------------------------------------------------------------

module sprt_verifier #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_epoch,
  input  logic [15:0] smp_data,
  input  logic        cand_valid,
  input  logic [63:0] cand_data,
  output logic        cand_ready,
  output logic        vrd_valid,
  output logic [63:0] vrd_data,
  input  logic        vrd_ready,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data
);

  localparam int PAIRS = (LANES + 1) / 2;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic compute_rst_n;
  logic ring_domain_clk;
  logic ring_domain_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (compute_rst_n)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (ring_domain_clk)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // The scan chains from scan_in to scan_out are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Sample port and broadcast
  // ----------------------------------------------------------------

  logic             group_valid;
  logic             group_marker;
  logic             group_close;
  logic [15:0]      group_data;
  logic             sample_epoch_cut;
  logic             group_dropped;
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] shadow_ready;

  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0]       pair_marker;
  logic [PAIRS-1:0]       pair_close;
  logic [PAIRS-1:0][15:0] pair_data;

  sample_port u_sample_port (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_epoch     (smp_epoch),
    .smp_data      (smp_data),
    .any_active    (|lane_active),
    .group_valid   (group_valid),
    .group_marker  (group_marker),
    .group_close   (group_close),
    .group_data    (group_data),
    .epoch_cut     (sample_epoch_cut),
    .group_dropped (group_dropped)
  );

  sample_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_marker (group_marker),
    .group_close  (group_close),
    .group_data   (group_data),
    .lane_active  (lane_active),
    .pair_valid   (pair_valid),
    .pair_marker  (pair_marker),
    .pair_close   (pair_close),
    .pair_data    (pair_data)
  );

  // ----------------------------------------------------------------
  // Lanes and result chain
  // ----------------------------------------------------------------

  logic [LANES-1:0]        start_mask;
  logic [7:0]              noise_code;
  logic [10:1]             noise_taps;
  logic [LANES-1:0]        ctx_load;
  logic [31:0]             ctx_carrier_step;
  logic [31:0]             ctx_code_delta;
  logic [9:0]              ctx_chip;
  logic [31:0]             ctx_fraction;
  logic [4:0]              ctx_prn;
  logic                    chain_shift;
  logic [LANES:0]          chain_valid;
  logic [LANES:0][95:0]    chain_data;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = '0;

  // G2 stage selected by a noise-code tap
  function automatic logic [10:1] tap_stage(input logic [3:0] tap);
    if (tap >= 4'd1 && tap <= 4'd10) begin
      return 10'(1) << (tap - 4'd1);
    end
    return 10'(1);
  endfunction

  // The noise code is decoded once for every lane. Equal taps cancel,
  // which leaves the G1 sequence as the code.
  assign noise_taps = tap_stage(noise_code[3:0]) ^ tap_stage(noise_code[7:4]);

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    correlator_lane u_lane (
      .clk              (clk),
      .rst_n            (compute_rst_n),
      .scan_en          (scan_en),
      .bus_valid        (pair_valid[i/2]),
      .bus_marker       (pair_marker[i/2]),
      .bus_close        (pair_close[i/2]),
      .bus_data         (pair_data[i/2]),
      .start            (start_mask[i]),
      .noise_taps       (noise_taps),
      .ctx_load         (ctx_load[i]),
      .ctx_carrier_step (ctx_carrier_step),
      .ctx_code_delta   (ctx_code_delta),
      .ctx_chip         (ctx_chip),
      .ctx_fraction     (ctx_fraction),
      .ctx_prn          (ctx_prn),
      .shadow_ready     (shadow_ready[i]),
      .lane_active      (lane_active[i]),
      .lane_running     (lane_running[i]),
      .chain_shift      (chain_shift),
      .chain_in_valid   (chain_valid[i]),
      .chain_in         (chain_data[i]),
      .chain_out_valid  (chain_valid[i+1]),
      .chain_out        (chain_data[i+1])
    );
  end

  // ----------------------------------------------------------------
  // Statistics unit and verdict queue
  // ----------------------------------------------------------------

  logic        epoch_marker;
  logic        epoch_cut;
  logic        epoch_void;
  logic [10:0] marker_cycle;
  logic        epoch_close;

  logic        cfg_halt;
  logic [3:0]  cfg_shift;
  logic [15:0] cfg_k1;
  logic [15:0] cfg_k2;
  logic [31:0] cfg_upper;
  logic [31:0] cfg_lower;
  logic [15:0] cfg_dwell;
  logic [31:0] cfg_nf_start;
  logic [7:0]  cfg_noise_code;

  logic        svc_load;
  logic [3:0]  svc_lane;
  logic [8:0]  svc_slot;
  logic [11:0] svc_tag;
  logic [7:0]  svc_nf_addr;

  logic        llr_request;
  logic        llr_write;
  logic [8:0]  llr_slot;
  logic [47:0] llr_write_data;
  logic [47:0] llr_read_data;
  logic        nf_request;
  logic        nf_write;
  logic [7:0]  nf_address;
  logic [31:0] nf_write_data;
  logic [31:0] nf_read_data;

  logic        candidate_end;
  logic [8:0]  candidate_end_slot;
  logic        slot_release;
  logic [8:0]  slot_release_slot;
  logic        void_increment;
  logic        results_held;

  logic        verdict_write;
  logic [63:0] verdict_data;
  logic [4:0]  verdict_held;

  statistics_unit #(
    .LANES (LANES)
  ) u_statistics (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .epoch_marker       (epoch_marker),
    .epoch_cut          (epoch_cut),
    .epoch_void         (epoch_void),
    .marker_cycle       (marker_cycle),
    .epoch_close        (epoch_close),
    .start_mask         (start_mask),
    .cfg_shift          (cfg_shift),
    .cfg_k1             (cfg_k1),
    .cfg_k2             (cfg_k2),
    .cfg_upper          (cfg_upper),
    .cfg_lower          (cfg_lower),
    .cfg_dwell          (cfg_dwell),
    .svc_load           (svc_load),
    .svc_lane           (svc_lane),
    .svc_slot           (svc_slot),
    .svc_tag            (svc_tag),
    .svc_nf_addr        (svc_nf_addr),
    .chain_valid        (chain_valid[LANES]),
    .chain_data         (chain_data[LANES]),
    .chain_shift        (chain_shift),
    .llr_request        (llr_request),
    .llr_write          (llr_write),
    .llr_slot           (llr_slot),
    .llr_write_data     (llr_write_data),
    .llr_read_data      (llr_read_data),
    .nf_request         (nf_request),
    .nf_write           (nf_write),
    .nf_address         (nf_address),
    .nf_write_data      (nf_write_data),
    .nf_read_data       (nf_read_data),
    .candidate_end      (candidate_end),
    .candidate_end_slot (candidate_end_slot),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .void_increment     (void_increment),
    .results_held       (results_held),
    .verdict_write      (verdict_write),
    .verdict_data       (verdict_data),
    .verdict_held       (verdict_held)
  );

  verdict_queue #(
    .LANES (LANES)
  ) u_verdict_queue (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .write      (verdict_write),
    .write_data (verdict_data),
    .held       (verdict_held),
    .vrd_valid  (vrd_valid),
    .vrd_data   (vrd_data),
    .vrd_ready  (vrd_ready)
  );

  // ----------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------

  logic             config_update;
  logic             config_restart;
  logic             config_nf_init;

  logic             mem_request;
  logic             mem_write;
  logic [2:0]       mem_select;
  logic [7:0]       mem_address;
  logic [63:0]      mem_write_data;
  logic             mem_done;
  logic             mem_refused;
  logic [63:0]      mem_read_data;

  logic             init_busy;
  logic             pipeline_idle;
  logic             halted;
  logic [3:0]       running_count;
  logic [15:0]      epoch_number;
  logic [31:0]      void_count;
  logic [31:0]      drop_count;
  logic [9:0]       active_count;

  logic [1:0]       rec_enable;
  logic [1:0]       rec_write;
  logic [1:0][7:0]  rec_address;
  logic [1:0][63:0] rec_write_data;
  logic [1:0][63:0] rec_read_data;
  logic [1:0]       llr_enable;
  logic [1:0]       llr_bank_write;
  logic [1:0][7:0]  llr_address;
  logic [1:0][47:0] llr_bank_write_data;
  logic [1:0][47:0] llr_bank_read_data;
  logic             nf_enable;
  logic             nf_ram_write;
  logic [7:0]       nf_ram_address;
  logic [31:0]      nf_ram_write_data;
  logic [31:0]      nf_ram_read_data;

  dwell_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_marker        (group_marker),
    .group_close         (group_close),
    .sample_epoch_cut    (sample_epoch_cut),
    .group_dropped       (group_dropped),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_ready          (cand_ready),
    .shadow_ready        (shadow_ready),
    .lane_active         (lane_active),
    .lane_running        (lane_running),
    .start_mask          (start_mask),
    .noise_code          (noise_code),
    .ctx_load            (ctx_load),
    .ctx_carrier_step    (ctx_carrier_step),
    .ctx_code_delta      (ctx_code_delta),
    .ctx_chip            (ctx_chip),
    .ctx_fraction        (ctx_fraction),
    .ctx_prn             (ctx_prn),
    .epoch_marker        (epoch_marker),
    .epoch_cut           (epoch_cut),
    .epoch_void          (epoch_void),
    .marker_cycle        (marker_cycle),
    .epoch_close         (epoch_close),
    .svc_load            (svc_load),
    .svc_lane            (svc_lane),
    .svc_slot            (svc_slot),
    .svc_tag             (svc_tag),
    .svc_nf_addr         (svc_nf_addr),
    .llr_request         (llr_request),
    .llr_write           (llr_write),
    .llr_slot            (llr_slot),
    .llr_write_data      (llr_write_data),
    .llr_read_data       (llr_read_data),
    .nf_request          (nf_request),
    .nf_write            (nf_write),
    .nf_address          (nf_address),
    .nf_write_data       (nf_write_data),
    .nf_read_data        (nf_read_data),
    .candidate_end       (candidate_end),
    .candidate_end_slot  (candidate_end_slot),
    .slot_release        (slot_release),
    .slot_release_slot   (slot_release_slot),
    .void_increment      (void_increment),
    .results_held        (results_held),
    .cfg_halt            (cfg_halt),
    .cfg_noise_code      (cfg_noise_code),
    .cfg_nf_start        (cfg_nf_start),
    .config_update       (config_update),
    .config_restart      (config_restart),
    .config_nf_init      (config_nf_init),
    .mem_request         (mem_request),
    .mem_write           (mem_write),
    .mem_select          (mem_select),
    .mem_address         (mem_address),
    .mem_write_data      (mem_write_data),
    .mem_done            (mem_done),
    .mem_refused         (mem_refused),
    .mem_read_data       (mem_read_data),
    .init_busy           (init_busy),
    .pipeline_idle       (pipeline_idle),
    .halted              (halted),
    .running_count       (running_count),
    .epoch_number        (epoch_number),
    .void_count          (void_count),
    .drop_count          (drop_count),
    .active_count        (active_count),
    .rec_enable          (rec_enable),
    .rec_write           (rec_write),
    .rec_address         (rec_address),
    .rec_write_data      (rec_write_data),
    .rec_read_data       (rec_read_data),
    .llr_enable          (llr_enable),
    .llr_bank_write      (llr_bank_write),
    .llr_address         (llr_address),
    .llr_bank_write_data (llr_bank_write_data),
    .llr_bank_read_data  (llr_bank_read_data),
    .nf_enable           (nf_enable),
    .nf_ram_write        (nf_ram_write),
    .nf_ram_address      (nf_ram_address),
    .nf_ram_write_data   (nf_ram_write_data),
    .nf_ram_read_data    (nf_ram_read_data)
  );

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  sram_256x64 rec_bank0 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (rec_enable[0]),
    .write      (rec_write[0]),
    .address    (rec_address[0]),
    .write_data (rec_write_data[0]),
    .read_data  (rec_read_data[0])
  );

  sram_256x64 rec_bank1 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (rec_enable[1]),
    .write      (rec_write[1]),
    .address    (rec_address[1]),
    .write_data (rec_write_data[1]),
    .read_data  (rec_read_data[1])
  );

  sram_256x48 llr_bank0 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (llr_enable[0]),
    .write      (llr_bank_write[0]),
    .address    (llr_address[0]),
    .write_data (llr_bank_write_data[0]),
    .read_data  (llr_bank_read_data[0])
  );

  sram_256x48 llr_bank1 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (llr_enable[1]),
    .write      (llr_bank_write[1]),
    .address    (llr_address[1]),
    .write_data (llr_bank_write_data[1]),
    .read_data  (llr_bank_read_data[1])
  );

  sram_256x32 nf_ram (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (nf_enable),
    .write      (nf_ram_write),
    .address    (nf_ram_address),
    .write_data (nf_ram_write_data),
    .read_data  (nf_ram_read_data)
  );

  // ----------------------------------------------------------------
  // Register ring
  // ----------------------------------------------------------------

  ring_slave #(
    .LANES (LANES)
  ) u_ring (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .ring_clk       (ring_domain_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_halt       (cfg_halt),
    .cfg_shift      (cfg_shift),
    .cfg_k1         (cfg_k1),
    .cfg_k2         (cfg_k2),
    .cfg_upper      (cfg_upper),
    .cfg_lower      (cfg_lower),
    .cfg_dwell      (cfg_dwell),
    .cfg_nf_start   (cfg_nf_start),
    .cfg_noise_code (cfg_noise_code),
    .config_update  (config_update),
    .config_restart (config_restart),
    .config_nf_init (config_nf_init),
    .init_busy      (init_busy),
    .pipeline_idle  (pipeline_idle),
    .halted         (halted),
    .running_count  (running_count),
    .epoch_number   (epoch_number),
    .void_count     (void_count),
    .drop_count     (drop_count),
    .active_count   (active_count),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_select     (mem_select),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_done       (mem_done),
    .mem_refused    (mem_refused),
    .mem_read_data  (mem_read_data)
  );

endmodule
