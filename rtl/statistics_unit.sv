// ------------------------------------------------------------------
// statistics_unit.sv
// Service registers, admission and the Wald test pipeline
// ------------------------------------------------------------------

module statistics_unit #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             epoch_marker,
  input  logic             epoch_cut,
  input  logic             epoch_void,
  input  logic [10:0]      marker_cycle,
  input  logic             epoch_close,
  input  logic [LANES-1:0] start_mask,
  input  logic [3:0]       cfg_shift,
  input  logic [15:0]      cfg_k1,
  input  logic [15:0]      cfg_k2,
  input  logic [31:0]      cfg_upper,
  input  logic [31:0]      cfg_lower,
  input  logic [15:0]      cfg_dwell,
  input  logic             svc_load,
  input  logic [3:0]       svc_lane,
  input  logic [8:0]       svc_slot,
  input  logic [11:0]      svc_tag,
  input  logic [7:0]       svc_nf_addr,
  input  logic             chain_valid,
  input  logic [95:0]      chain_data,
  output logic             chain_shift,
  output logic             llr_request,
  output logic             llr_write,
  output logic [8:0]       llr_slot,
  output logic [47:0]      llr_write_data,
  input  logic [47:0]      llr_read_data,
  output logic             nf_request,
  output logic             nf_write,
  output logic [7:0]       nf_address,
  output logic [31:0]      nf_write_data,
  input  logic [31:0]      nf_read_data,
  output logic             candidate_end,
  output logic [8:0]       candidate_end_slot,
  output logic             slot_release,
  output logic [8:0]       slot_release_slot,
  output logic             void_increment,
  output logic             results_held,
  output logic             verdict_write,
  output logic [63:0]      verdict_data,
  input  logic [4:0]       verdict_held
);

  localparam int                     INDEX_WIDTH    = $clog2(LANES);
  localparam logic [10:0]            DEADLINE_CYCLE = 11'd33;
  localparam logic [10:0]            TRANSFER_CYCLE = 11'd40;
  localparam logic [INDEX_WIDTH-1:0] FIRST_LANE     = INDEX_WIDTH'(LANES - 1);

  // Close pulse at t_c+1, chain head valid at t_c+7
  localparam logic [2:0]             CLOSE_WAIT     = 3'd5;

  typedef enum logic [1:0] {
    STATE_DONE,
    STATE_HOLDING,
    STATE_CLOSING,
    STATE_PROCESSING
  } state_t;

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] mask);
    lowest_one = mask & (~mask + 1'b1);
  endfunction

  function automatic logic [4:0] count_ones(input logic [LANES-1:0] mask);
    count_ones = '0;
    for (int i = 0; i < LANES; i++) begin
      count_ones = count_ones + 5'(mask[i]);
    end
  endfunction

  // ----------------------------------------------------------------
  // Epoch events
  // ----------------------------------------------------------------

  logic cut;
  logic deadline;
  logic transfer;

  assign cut      = epoch_marker & epoch_cut;
  assign deadline = (marker_cycle == DEADLINE_CYCLE);
  assign transfer = (marker_cycle == TRANSFER_CYCLE);

  logic statistics_clk;

  // ----------------------------------------------------------------
  // Configuration of the running epoch
  // ----------------------------------------------------------------

  logic        running_clk;
  logic [3:0]  running_shift;
  logic [15:0] running_k1;
  logic [15:0] running_k2;
  logic [31:0] running_upper;
  logic [31:0] running_lower;
  logic [15:0] running_dwell;
  logic        running_void;

  clock_gate u_running_gate (
    .clk         (statistics_clk),
    .enable      (epoch_marker),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_shift <= '0;
      running_k1    <= '0;
      running_k2    <= '0;
      running_upper <= '0;
      running_lower <= '0;
      running_dwell <= '0;
      running_void  <= 1'b0;
    end else begin
      running_shift <= (cfg_shift > 4'd8) ? 4'd8 : cfg_shift;
      running_k1    <= cfg_k1;
      running_k2    <= cfg_k2;
      running_upper <= cfg_upper;
      running_lower <= cfg_lower;
      running_dwell <= cfg_dwell;
      running_void  <= epoch_void;
    end
  end

  // ----------------------------------------------------------------
  // Configuration of the epoch being processed
  // ----------------------------------------------------------------

  logic        current_clk;
  logic [3:0]  current_shift;
  logic [15:0] current_k1;
  logic [31:0] current_upper;
  logic [31:0] current_lower;
  logic [15:0] current_dwell;
  logic        current_void;

  // The discard flags of the next entries move with the transfer
  logic [LANES-1:0] next_discard;
  logic [LANES-1:0] current_discard;

  clock_gate u_current_gate (
    .clk         (statistics_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_shift   <= '0;
      current_k1      <= '0;
      current_upper   <= '0;
      current_lower   <= '0;
      current_dwell   <= '0;
      current_void    <= 1'b0;
      current_discard <= '0;
    end else begin
      current_shift   <= running_shift;
      current_k1      <= running_k1;
      current_upper   <= running_upper;
      current_lower   <= running_lower;
      current_dwell   <= running_dwell;
      current_void    <= running_void;
      current_discard <= next_discard;
    end
  end

  // ----------------------------------------------------------------
  // Service flags
  // ----------------------------------------------------------------

  // next_* entries are filled by the loader for the following epoch.
  // current_* entries are the epoch that runs, then is processed.
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_release;
  logic [LANES-1:0] current_valid;
  logic [LANES-1:0] current_release;
  logic [LANES-1:0] prefetch_pending;
  logic [LANES-1:0] cut_started;

  logic [8:0]  next_slot       [LANES];
  logic [8:0]  current_slot    [LANES];
  logic [11:0] current_tag     [LANES];
  logic [7:0]  current_nf_addr [LANES];
  logic [31:0] current_floor   [LANES];
  logic [49:0] current_y       [LANES];
  logic [15:0] current_count   [LANES];

  state_t                 state;
  logic [2:0]             close_wait;
  logic [INDEX_WIDTH-1:0] position;
  logic                   next_started;
  logic                   cut_pending;
  logic [5:0]             void_pending;

  // ----------------------------------------------------------------
  // Pipeline wiring
  // ----------------------------------------------------------------

  logic                   operand_valid;
  logic                   power_valid;
  logic [INDEX_WIDTH-1:0] power_lane;
  logic [31:0]            prompt_power;
  logic [31:0]            noise_power;
  logic                   product_valid;
  logic [INDEX_WIDTH-1:0] product_lane;
  logic                   sum_valid;
  logic [INDEX_WIDTH-1:0] sum_lane;
  logic                   verdict_valid;
  logic                   verdict_end;
  logic [INDEX_WIDTH-1:0] verdict_lane;
  logic                   prefetch_done;
  logic [49:0]            prefetch_y;
  logic [15:0]            prefetch_count;

  logic [LANES-1:0] prefetch_request_lane;
  logic [LANES-1:0] prefetch_wait_lane;
  logic [LANES-1:0] prefetch_data_lane;
  logic [LANES-1:0] prefetch_done_lane;
  logic             prefetch_request_valid;
  logic             prefetch_wait_valid;
  logic             prefetch_data_valid;

  logic [2:0] in_flight;
  logic       pipeline_empty;

  assign in_flight = 3'(operand_valid) + 3'(power_valid) + 3'(product_valid)
                   + 3'(sum_valid) + 3'(verdict_valid);
  assign pipeline_empty = (in_flight == 3'd0);

  // ----------------------------------------------------------------
  // Admission at the chain head
  // ----------------------------------------------------------------

  logic head_valid;
  logic head_discard;
  logic head_result;
  logic processing;
  logic flush;
  logic room;
  logic admit;
  logic pass;

  always_comb begin
    head_valid   = 1'b0;
    head_discard = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (position == INDEX_WIDTH'(i)) begin
        head_valid   = current_valid[i];
        head_discard = current_discard[i];
      end
    end
  end

  assign processing  = (state == STATE_PROCESSING);
  assign flush       = cut | (deadline & (processing | (state == STATE_CLOSING)));
  assign head_result = head_valid & ~head_discard & ~current_void & chain_valid;
  assign room        = (6'(verdict_held) + 6'(in_flight)) < 6'(LANES);
  assign admit       = processing & ~flush & head_result & room;
  assign pass        = processing & ~flush & ~head_result;
  assign chain_shift = admit | pass;

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------

  // The enable is built from the unit's registers and incoming events
  // only. This gate is clocked 0.67 ns ahead of the gates below it, so
  // their enables would arrive too late to be used here.
  logic stage_busy;
  logic prefetch_busy;
  logic release_busy;
  logic statistics_enable;

  assign stage_busy    = operand_valid | power_valid | product_valid | sum_valid | verdict_valid;
  assign prefetch_busy = (|prefetch_pending) | prefetch_request_valid | prefetch_wait_valid
                       | prefetch_data_valid | prefetch_done;
  assign release_busy  = (|next_release) | (|current_release) | slot_release;

  assign statistics_enable = epoch_marker | epoch_close | transfer | svc_load
                           | (state == STATE_CLOSING) | processing | cut_pending
                           | stage_busy | prefetch_busy | release_busy
                           | llr_request | nf_request | void_increment;

  clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (statistics_enable),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  // ----------------------------------------------------------------
  // Pipeline stages
  // ----------------------------------------------------------------

  power_stage #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_power_stage (
    .clk           (statistics_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .admit         (admit),
    .admit_lane    (position),
    .shift         (current_shift),
    .chain_data    (chain_data),
    .operand_valid (operand_valid),
    .power_valid   (power_valid),
    .power_lane    (power_lane),
    .prompt_power  (prompt_power),
    .noise_power   (noise_power)
  );

  logic [49:0] product_y;
  logic [15:0] sum_count;
  logic [11:0] sum_tag;

  always_comb begin
    product_y = '0;
    sum_count = '0;
    sum_tag   = '0;
    for (int i = 0; i < LANES; i++) begin
      if (product_lane == INDEX_WIDTH'(i)) begin
        product_y = current_y[i];
      end
      if (sum_lane == INDEX_WIDTH'(i)) begin
        sum_count = current_count[i];
        sum_tag   = current_tag[i];
      end
    end
  end

  llr_update #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_llr_update (
    .clk            (statistics_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .power_valid    (power_valid),
    .power_lane     (power_lane),
    .prompt_power   (prompt_power),
    .gain_k1        (current_k1),
    .prefetch_valid (prefetch_data_valid),
    .gain_k2        (running_k2),
    .floor_read     (nf_read_data),
    .word_read      (llr_read_data),
    .product_valid  (product_valid),
    .product_lane   (product_lane),
    .product_y      (product_y),
    .sum_valid      (sum_valid),
    .sum_lane       (sum_lane),
    .sum_count      (sum_count),
    .sum_tag        (sum_tag),
    .upper          (current_upper),
    .lower          (current_lower),
    .dwell          (current_dwell),
    .verdict_valid  (verdict_valid),
    .verdict_end    (verdict_end),
    .verdict_lane   (verdict_lane),
    .verdict_data   (verdict_data),
    .prefetch_done  (prefetch_done),
    .prefetch_y     (prefetch_y),
    .prefetch_count (prefetch_count)
  );

  assign verdict_write      = verdict_valid & verdict_end;
  assign candidate_end      = verdict_write;
  assign candidate_end_slot = llr_slot;
  assign llr_write_data     = verdict_data[47:0];

  // ----------------------------------------------------------------
  // Noise-floor update
  // ----------------------------------------------------------------

  // Single-cycle loop: every lane on the same entry takes the new
  // value, so the next lane in processing order updates on it.
  logic [31:0]      floor_selected;
  logic [7:0]       entry_selected;
  logic [31:0]      floor_step;
  logic [31:0]      floor_updated;
  logic [LANES-1:0] floor_match;

  // One entry select for the power stage and the prefetch address
  logic [LANES-1:0] entry_pick;

  always_comb begin
    floor_selected = '0;
    entry_selected = '0;
    for (int i = 0; i < LANES; i++) begin
      entry_pick[i] = power_valid ? (power_lane == INDEX_WIDTH'(i)) : prefetch_select[i];
      if (power_lane == INDEX_WIDTH'(i)) begin
        floor_selected = current_floor[i];
      end
      if (entry_pick[i]) begin
        entry_selected = entry_selected | current_nf_addr[i];
      end
    end
  end

  assign floor_step    = 32'((signed'({1'b0, noise_power}) - signed'({1'b0, floor_selected})) >>> 4);
  assign floor_updated = floor_selected + floor_step;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      floor_match[i] = power_valid & (current_nf_addr[i] == entry_selected);
    end
  end

  // ----------------------------------------------------------------
  // Slot release
  // ----------------------------------------------------------------

  logic             release_forced;
  logic             release_from_next;
  logic             release_from_current;
  logic [LANES-1:0] release_next_pick;
  logic [LANES-1:0] release_current_pick;
  logic [LANES-1:0] release_next_clear;
  logic [LANES-1:0] release_current_clear;
  logic [8:0]       release_slot;
  logic [LANES-1:0] svc_select;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      svc_select[i] = svc_load & (svc_lane == 4'(i));
    end
  end

  // A loader write to an entry with a release still waiting issues
  // that release first, because the write takes the slot register.
  assign release_forced        = |(svc_select & next_release);
  assign release_from_next     = |next_release;
  assign release_from_current  = ~release_from_next & (|current_release);
  assign release_next_pick     = release_forced ? (svc_select & next_release) : lowest_one(next_release);
  assign release_current_pick  = lowest_one(current_release);
  assign release_next_clear    = release_from_next ? release_next_pick : '0;
  assign release_current_clear = release_from_current ? release_current_pick : '0;

  always_comb begin
    release_slot = '0;
    for (int i = 0; i < LANES; i++) begin
      if (release_next_clear[i]) begin
        release_slot = release_slot | next_slot[i];
      end
      if (release_current_clear[i]) begin
        release_slot = release_slot | current_slot[i];
      end
    end
  end

  logic release_clk;

  clock_gate u_release_gate (
    .clk         (statistics_clk),
    .enable      (release_from_next | release_from_current),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release_slot <= '0;
    end else begin
      slot_release_slot <= release_slot;
    end
  end

  // ----------------------------------------------------------------
  // Flag updates
  // ----------------------------------------------------------------

  logic             finalize;
  logic [LANES-1:0] discard_match;
  logic [LANES-1:0] position_select;
  logic [LANES-1:0] release_moved;
  logic [LANES-1:0] next_valid_new;
  logic [LANES-1:0] next_discard_new;
  logic [LANES-1:0] next_release_new;
  logic [LANES-1:0] current_valid_new;
  logic [LANES-1:0] current_release_new;
  logic [5:0]       void_added;
  logic [5:0]       void_pending_new;
  logic             slot_release_new;

  // Voiding the entries of a cut epoch waits for the results still in
  // flight, since one of them may end a candidate and discard its entry.
  assign finalize = cut_pending & pipeline_empty;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      discard_match[i]   = next_valid[i] & (next_slot[i] == llr_slot);
      position_select[i] = chain_shift & (position == INDEX_WIDTH'(i));
    end
  end

  always_comb begin
    next_valid_new      = next_valid;
    next_discard_new    = next_discard;
    next_release_new    = next_release & ~release_next_clear;
    current_valid_new   = current_valid & ~position_select;
    current_release_new = current_release & ~release_current_clear;

    // Positions leaving the chain
    if (head_valid & head_discard) begin
      current_release_new = current_release_new | position_select;
    end

    // Deadline and cut
    if (flush) begin
      current_release_new = current_release_new | (current_valid & current_discard);
      current_valid_new   = '0;
    end

    // Ended candidates
    if (candidate_end) begin
      if (|discard_match) begin
        next_discard_new = next_discard_new | discard_match;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          if (verdict_lane == INDEX_WIDTH'(i)) begin
            current_release_new[i] = 1'b1;
          end
        end
      end
    end

    // Transfer to the current entries. A release still waiting moves to
    // the emptied next entry, which keeps its slot until the loader writes.
    release_moved = '0;
    if (transfer) begin
      release_moved       = current_release_new;
      next_release_new    = next_release_new | current_release_new;
      current_release_new = next_valid & next_discard & ~start_mask;
      current_valid_new   = next_valid & start_mask;
      next_valid_new      = '0;
    end

    // Entries of a cut epoch
    if (finalize) begin
      next_release_new = next_release_new | (next_valid & next_discard);
      next_valid_new   = '0;
    end

    // Loader writes
    next_valid_new   = next_valid_new | svc_select;
    next_discard_new = next_discard_new & ~svc_select;
  end

  always_comb begin
    void_added = '0;
    if (pass & head_valid & ~head_discard) begin
      void_added = 6'd1;
    end
    if (flush) begin
      void_added = void_added + 6'(count_ones(current_valid & ~current_discard));
    end
    if (finalize) begin
      void_added = void_added + 6'(count_ones(next_valid & ~next_discard & cut_started));
    end
  end

  assign void_increment   = (void_pending != 6'd0);
  assign void_pending_new = void_pending + void_added - 6'(void_increment);
  assign slot_release_new = release_from_next | release_from_current;

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid      <= '0;
      next_discard    <= '0;
      next_release    <= '0;
      current_valid   <= '0;
      current_release <= '0;
      void_pending    <= '0;
      slot_release    <= 1'b0;
    end else begin
      next_valid      <= next_valid_new;
      next_discard    <= next_discard_new;
      next_release    <= next_release_new;
      current_valid   <= current_valid_new;
      current_release <= current_release_new;
      void_pending    <= void_pending_new;
      slot_release    <= slot_release_new;
    end
  end

  // ----------------------------------------------------------------
  // Processing sequence
  // ----------------------------------------------------------------

  state_t                 state_new;
  logic [2:0]             close_wait_new;
  logic [INDEX_WIDTH-1:0] position_new;
  logic                   next_started_new;
  logic                   cut_pending_new;
  logic [LANES-1:0]       cut_started_new;

  always_comb begin
    state_new      = state;
    close_wait_new = close_wait;
    position_new   = position;
    if (flush) begin
      state_new = STATE_DONE;
    end else if (transfer) begin
      state_new = STATE_HOLDING;
    end else if (state == STATE_HOLDING) begin
      if (epoch_close) begin
        state_new      = STATE_CLOSING;
        close_wait_new = CLOSE_WAIT;
      end
    end else if (state == STATE_CLOSING) begin
      if (close_wait == 3'd1) begin
        state_new    = STATE_PROCESSING;
        position_new = FIRST_LANE;
      end else begin
        close_wait_new = close_wait - 3'd1;
      end
    end else if (chain_shift) begin
      if (position == '0) begin
        state_new = STATE_DONE;
      end else begin
        position_new = position - 1'b1;
      end
    end
  end

  always_comb begin
    next_started_new = next_started;
    cut_pending_new  = cut_pending;
    cut_started_new  = cut_started;

    if (epoch_marker) begin
      next_started_new = 1'b1;
    end else if (transfer) begin
      next_started_new = 1'b0;
    end

    if (cut & next_started & ~cut_pending) begin
      cut_pending_new = 1'b1;
      cut_started_new = start_mask;
    end else if (finalize) begin
      cut_pending_new = 1'b0;
    end
  end

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_DONE;
      close_wait   <= '0;
      position     <= '0;
      next_started <= 1'b0;
      cut_pending  <= 1'b0;
      cut_started  <= '0;
    end else begin
      state        <= state_new;
      close_wait   <= close_wait_new;
      position     <= position_new;
      next_started <= next_started_new;
      cut_pending  <= cut_pending_new;
      cut_started  <= cut_started_new;
    end
  end

  // ----------------------------------------------------------------
  // Prefetch of LLR words and noise floors
  // ----------------------------------------------------------------

  logic             port_busy;
  logic             prefetch_issue;
  logic [LANES-1:0] prefetch_select;

  logic [LANES-1:0] prefetch_pending_new;

  assign port_busy      = power_valid | sum_valid;
  assign prefetch_issue = (|prefetch_pending) & ~port_busy;
  assign prefetch_select = prefetch_issue ? lowest_one(prefetch_pending) : '0;

  assign prefetch_pending_new = transfer ? (next_valid & start_mask & ~next_discard & {LANES{~running_void}})
                                         : (prefetch_pending & ~prefetch_select);

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending       <= '0;
      prefetch_request_valid <= 1'b0;
      prefetch_wait_valid    <= 1'b0;
      prefetch_data_valid    <= 1'b0;
      prefetch_request_lane  <= '0;
      prefetch_wait_lane     <= '0;
      prefetch_data_lane     <= '0;
      prefetch_done_lane     <= '0;
    end else begin
      prefetch_pending       <= prefetch_pending_new;
      prefetch_request_valid <= prefetch_issue;
      prefetch_wait_valid    <= prefetch_request_valid;
      prefetch_data_valid    <= prefetch_wait_valid;
      prefetch_request_lane  <= prefetch_select;
      prefetch_wait_lane     <= prefetch_request_lane;
      prefetch_data_lane     <= prefetch_wait_lane;
      prefetch_done_lane     <= prefetch_data_lane;
    end
  end

  // ----------------------------------------------------------------
  // SRAM ports
  // ----------------------------------------------------------------

  // Writes leave from the stage registers that hold them
  logic llr_request_new;
  logic nf_request_new;

  assign llr_write       = verdict_valid;
  assign nf_write        = product_valid;
  assign llr_request_new = sum_valid | prefetch_issue;
  assign nf_request_new  = power_valid | prefetch_issue;

  always_ff @(posedge statistics_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_request <= 1'b0;
      nf_request  <= 1'b0;
    end else begin
      llr_request <= llr_request_new;
      nf_request  <= nf_request_new;
    end
  end

  // One slot select for both kinds of LLR access
  logic [LANES-1:0] slot_pick;
  logic [8:0]       port_slot;

  always_comb begin
    port_slot = '0;
    for (int i = 0; i < LANES; i++) begin
      slot_pick[i] = sum_valid ? (sum_lane == INDEX_WIDTH'(i)) : prefetch_select[i];
      if (slot_pick[i]) begin
        port_slot = port_slot | current_slot[i];
      end
    end
  end

  logic llr_port_clk;
  logic nf_port_clk;

  clock_gate u_llr_port_gate (
    .clk         (statistics_clk),
    .enable      (sum_valid | prefetch_issue),
    .test_enable (scan_en),
    .gated_clk   (llr_port_clk)
  );

  always_ff @(posedge llr_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_slot <= '0;
    end else begin
      llr_slot <= port_slot;
    end
  end

  clock_gate u_nf_port_gate (
    .clk         (statistics_clk),
    .enable      (power_valid | prefetch_issue),
    .test_enable (scan_en),
    .gated_clk   (nf_port_clk)
  );

  always_ff @(posedge nf_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      nf_address    <= '0;
      nf_write_data <= '0;
    end else begin
      nf_address    <= entry_selected;
      nf_write_data <= floor_updated;
    end
  end

  // ----------------------------------------------------------------
  // Per-lane service registers
  // ----------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        next_clk;
    logic        service_clk;
    logic        identity_clk;
    logic        floor_clk;
    logic        word_clk;
    logic        floor_write;
    logic        word_write;
    logic [8:0]  next_slot_register;
    logic [11:0] next_tag_register;
    logic [7:0]  next_nf_addr_register;
    logic [8:0]  slot_register;
    logic [11:0] tag_register;
    logic [7:0]  nf_addr_register;
    logic [31:0] floor_register;
    logic [49:0] y_register;
    logic [15:0] count_register;

    assign floor_write = (prefetch_data_valid & prefetch_data_lane[i]) | floor_match[i];
    assign word_write  = prefetch_done & prefetch_done_lane[i];

    // Next entry, the slot also parking a released slot after the transfer
    clock_gate u_next_gate (
      .clk         (statistics_clk),
      .enable      (svc_select[i] | release_moved[i]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_slot_register <= '0;
      end else if (svc_select[i]) begin
        next_slot_register <= svc_slot;
      end else begin
        next_slot_register <= slot_register;
      end
    end

    clock_gate u_service_gate (
      .clk         (statistics_clk),
      .enable      (svc_select[i]),
      .test_enable (scan_en),
      .gated_clk   (service_clk)
    );

    always_ff @(posedge service_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_tag_register     <= '0;
        next_nf_addr_register <= '0;
      end else begin
        next_tag_register     <= svc_tag;
        next_nf_addr_register <= svc_nf_addr;
      end
    end

    // Current entry
    clock_gate u_identity_gate (
      .clk         (statistics_clk),
      .enable      (transfer),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    always_ff @(posedge identity_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_register    <= '0;
        tag_register     <= '0;
        nf_addr_register <= '0;
      end else begin
        slot_register    <= next_slot_register;
        tag_register     <= next_tag_register;
        nf_addr_register <= next_nf_addr_register;
      end
    end

    clock_gate u_floor_gate (
      .clk         (statistics_clk),
      .enable      (floor_write),
      .test_enable (scan_en),
      .gated_clk   (floor_clk)
    );

    always_ff @(posedge floor_clk or negedge rst_n) begin
      if (!rst_n) begin
        floor_register <= '0;
      end else if (prefetch_data_valid) begin
        floor_register <= nf_read_data;
      end else begin
        floor_register <= floor_updated;
      end
    end

    clock_gate u_word_gate (
      .clk         (statistics_clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        y_register     <= '0;
        count_register <= '0;
      end else begin
        y_register     <= prefetch_y;
        count_register <= prefetch_count;
      end
    end

    assign next_slot[i]       = next_slot_register;
    assign current_slot[i]    = slot_register;
    assign current_tag[i]     = tag_register;
    assign current_nf_addr[i] = nf_addr_register;
    assign current_floor[i]   = floor_register;
    assign current_y[i]       = y_register;
    assign current_count[i]   = count_register;
  end

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  assign results_held = (|next_valid) | (|current_valid) | (|prefetch_pending)
                      | prefetch_request_valid | prefetch_wait_valid | prefetch_data_valid
                      | prefetch_done | ~pipeline_empty;

  // ----------------------------------------------------------------
  // Unit gate checks
  // ----------------------------------------------------------------

`ifndef SYNTHESIS
  // A closed unit gate must hold back no edge that a gate below it or a
  // register that it clocks directly would take.
  localparam int REGISTER_BITS = 11 * LANES + INDEX_WIDTH + 25;

  logic [5*LANES+10:0]      inner_enables;
  logic [REGISTER_BITS-1:0] register_state;
  logic [REGISTER_BITS-1:0] register_next;

  assign inner_enables[10:0] = {u_running_gate.enable, u_current_gate.enable, u_release_gate.enable,
                                u_llr_port_gate.enable, u_nf_port_gate.enable,
                                u_power_stage.u_operand_gate.enable, u_power_stage.u_power_gate.enable,
                                u_llr_update.u_product_gate.enable, u_llr_update.u_prefetch_gate.enable,
                                u_llr_update.u_sum_gate.enable, u_llr_update.u_verdict_gate.enable};

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    assign inner_enables[11+5*i +: 5] = {g_lane[i].u_next_gate.enable, g_lane[i].u_service_gate.enable,
                                         g_lane[i].u_identity_gate.enable, g_lane[i].u_floor_gate.enable,
                                         g_lane[i].u_word_gate.enable};
  end

  assign register_state = {next_valid, next_discard, next_release,
                           current_valid, current_release,
                           void_pending, slot_release, state, close_wait, position,
                           next_started, cut_pending, cut_started, prefetch_pending,
                           prefetch_request_valid, prefetch_wait_valid, prefetch_data_valid,
                           prefetch_request_lane, prefetch_wait_lane, prefetch_data_lane, prefetch_done_lane,
                           llr_request, nf_request,
                           operand_valid, power_valid, product_valid, sum_valid, verdict_valid, prefetch_done};

  assign register_next = {next_valid_new, next_discard_new, next_release_new,
                          current_valid_new, current_release_new,
                          void_pending_new, slot_release_new, state_new, close_wait_new, position_new,
                          next_started_new, cut_pending_new, cut_started_new, prefetch_pending_new,
                          prefetch_issue, prefetch_request_valid, prefetch_wait_valid,
                          prefetch_select, prefetch_request_lane, prefetch_wait_lane, prefetch_data_lane,
                          llr_request_new, nf_request_new,
                          admit, operand_valid, power_valid, product_valid, sum_valid, prefetch_data_valid};

  // The scale stage relies on every admitted accumulator lying within
  // 17 bits, which a full epoch of 1,023 groups cannot exceed.
  always @(posedge clk) begin
    if (rst_n && !scan_en && admit) begin
      for (int k = 0; k < 4; k++) begin
        if (chain_data[24*k+16 +: 8] != {8{chain_data[24*k+16]}}) begin
          $error("statistics unit: admitted accumulator %0d of lane %0d is %h, beyond 17 bits",
                 k, position, chain_data[24*k +: 24]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !scan_en && !statistics_enable) begin
      if (inner_enables != '0) begin
        $error("statistics gate: inner gates %h enabled while the statistics gate is off", inner_enables);
      end
      if (register_next != register_state) begin
        $error("statistics gate: registers %h would change while the statistics gate is off",
               register_next ^ register_state);
      end
    end
  end
`endif

endmodule
