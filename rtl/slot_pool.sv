// ------------------------------------------------------------------
// slot_pool.sv
// Allocated and active slot bits with two-level searches
// ------------------------------------------------------------------

module slot_pool #(
  parameter int LANES = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       occupy,
  input  logic [8:0] occupy_slot,
  input  logic       deactivate,
  input  logic [8:0] deactivate_slot,
  input  logic       free_slot_release,
  input  logic [8:0] release_slot,
  output logic       free_found,
  output logic [8:0] free_slot,
  input  logic       snapshot_take,
  input  logic       search_enable,
  input  logic       search_first,
  input  logic [8:0] search_position,
  output logic       search_found,
  output logic [8:0] search_slot,
  output logic [9:0] allocated_count,
  output logic       free_searching,
  output logic       occupy_pending
);

  localparam int GROUPS = 16;

  // Activations are five cycles apart at the closest and deactivations
  // come in bursts of at most LANES cycles, one a cycle.
  localparam int QUEUE = (LANES + 4) / 5;

  // Lowest set bit of a group
  function automatic logic [4:0] first_set(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  // Lowest set bit of the group summary
  function automatic logic [3:0] first_group(input logic [GROUPS-1:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (bits[group]) begin
        index = 4'(group);
      end
    end
    return index;
  endfunction

  logic [GROUPS-1:0][31:0] allocated;
  logic [GROUPS-1:0][31:0] active;
  logic [GROUPS-1:0][31:0] snapshot;

  // ----------------------------------------------------------------
  // Active bits write port
  // ----------------------------------------------------------------

  // The active bits take one write a cycle. A deactivation is written in
  // its own cycle, because the snapshot must not hold a candidate whose
  // verdict was written before it. An activation that meets one waits in
  // a queue for a cycle without one. The active bits are read only by the
  // snapshot, which the allocated bits do not depend on.
  logic [QUEUE-1:0]      queue_valid;
  logic [QUEUE-1:0][8:0] queue_slot;
  logic [QUEUE-1:0]      queue_valid_next;
  logic [QUEUE-1:0][8:0] queue_slot_next;
  logic                  queue_clk;
  logic                  active_write;
  logic [8:0]            active_slot;
  logic                  queue_placed;

  assign occupy_pending = queue_valid[0];
  assign active_write   = deactivate | queue_valid[0] | occupy;
  assign active_slot    = deactivate ? deactivate_slot : queue_valid[0] ? queue_slot[0] : occupy_slot;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_slot_next  = queue_slot;
    queue_placed     = 1'b0;
    if (!deactivate && queue_valid[0]) begin
      for (int entry = 0; entry < QUEUE - 1; entry++) begin
        queue_valid_next[entry] = queue_valid[entry+1];
        queue_slot_next[entry]  = queue_slot[entry+1];
      end
      queue_valid_next[QUEUE-1] = 1'b0;
    end
    if (occupy && (deactivate || queue_valid[0])) begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (!queue_valid_next[entry] && !queue_placed) begin
          queue_valid_next[entry] = 1'b1;
          queue_slot_next[entry]  = occupy_slot;
          queue_placed            = 1'b1;
        end
      end
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (occupy | queue_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_slot  <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_slot  <= queue_slot_next;
    end
  end

  // ----------------------------------------------------------------
  // Slot bits, gated per group
  // ----------------------------------------------------------------

  // The bits are written as toggles, which take fewer cells than a set
  // and a clear. An occupy only meets a free slot, a release only an
  // allocated one and a deactivation only an active one, which the
  // checks at the end of the module report otherwise.
  logic [31:0] occupy_decode;
  logic [31:0] release_decode;
  logic [31:0] active_decode;

  assign occupy_decode  = 32'd1 << occupy_slot[4:0];
  assign release_decode = 32'd1 << release_slot[4:0];
  assign active_decode  = 32'd1 << active_slot[4:0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        occupy_hit;
    logic        release_hit;
    logic        active_hit;
    logic [31:0] occupy_bit;
    logic [31:0] release_bit;
    logic        allocated_clk;
    logic        active_clk;
    logic [31:0] allocated_bits;
    logic [31:0] active_bits;

    assign allocated[group] = allocated_bits;
    assign active[group]    = active_bits;

    assign occupy_hit  = occupy & (occupy_slot[8:5] == 4'(group));
    assign release_hit = free_slot_release & (release_slot[8:5] == 4'(group));
    assign active_hit  = active_write & (active_slot[8:5] == 4'(group));
    assign occupy_bit  = occupy_hit ? occupy_decode : 32'd0;
    assign release_bit = release_hit ? release_decode : 32'd0;

    clock_gate u_allocated_gate (
      .clk         (clk),
      .enable      (occupy_hit | release_hit),
      .test_enable (scan_en),
      .gated_clk   (allocated_clk)
    );

    always_ff @(posedge allocated_clk or negedge rst_n) begin
      if (!rst_n) begin
        allocated_bits <= '0;
      end else begin
        allocated_bits <= allocated_bits ^ (occupy_bit | release_bit);
      end
    end

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_hit),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_bits <= '0;
      end else begin
        active_bits <= active_bits ^ active_decode;
      end
    end
  end

  // Snapshot for the selection
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= active;
    end
  end

  // Activation still waiting at the snapshot. Deactivations end in
  // cycle 37, but above eight lanes an activation in cycle 38 or 39 can
  // still find an entry waiting, so one entry can be left at cycle 40.
  logic [GROUPS-1:0] late_groups;
  logic [3:0]        late_group;
  logic [31:0]       late_bits;

  if (LANES > 8) begin : g_late
    logic       late_valid;
    logic [8:0] late_slot;

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
        late_slot  <= 9'd0;
      end else begin
        late_valid <= queue_valid[0];
        late_slot  <= queue_slot[0];
      end
    end

    assign late_group  = late_slot[8:5];
    assign late_groups = late_valid ? (GROUPS'(1) << late_slot[8:5]) : '0;
    assign late_bits   = late_valid ? (32'd1 << late_slot[4:0]) : 32'd0;
  end else begin : g_no_late
    assign late_group  = 4'd0;
    assign late_groups = '0;
    assign late_bits   = 32'd0;
  end

  // ----------------------------------------------------------------
  // Lowest free slot
  // ----------------------------------------------------------------

  // The group and then the slot within it are found in successive
  // cycles. A change of the allocated bits shows in free_slot two
  // cycles after it is written.
  logic              changed;
  logic              changed_delayed;
  logic              changed_next;
  logic [GROUPS-1:0] group_has_free;
  logic              any_free;
  logic [3:0]        free_group;
  logic              free_group_clk;
  logic              free_slot_clk;

  assign changed_next   = occupy | free_slot_release;
  assign free_searching = changed | changed_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed         <= 1'b0;
      changed_delayed <= 1'b0;
    end else begin
      changed         <= changed_next;
      changed_delayed <= changed;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_has_free[group] = ~&allocated[group];
    end
  end

  clock_gate u_free_group_gate (
    .clk         (clk),
    .enable      (changed),
    .test_enable (scan_en),
    .gated_clk   (free_group_clk)
  );

  always_ff @(posedge free_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_free   <= 1'b1;
      free_group <= 4'd0;
    end else begin
      any_free   <= |group_has_free;
      free_group <= first_group(group_has_free);
    end
  end

  clock_gate u_free_slot_gate (
    .clk         (clk),
    .enable      (changed_delayed),
    .test_enable (scan_en),
    .gated_clk   (free_slot_clk)
  );

  always_ff @(posedge free_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      free_slot  <= 9'd0;
    end else begin
      free_found <= any_free;
      free_slot  <= {free_group, first_set(~allocated[free_group])};
    end
  end

  // ----------------------------------------------------------------
  // First snapshot bit at or above the search position
  // ----------------------------------------------------------------

  // One group selection serves both cycles of a search. The first cycle
  // reads the position's own group, keeps whether it holds a bit at or
  // above the position, and registers the group for the second: the own
  // group if so, else the first nonempty group above it.
  logic [3:0]        position_group;
  logic [GROUPS-1:0] groups_above;
  logic              any_above;
  logic [3:0]        wait_group;
  logic              own_found;
  logic [3:0]        chosen_group;
  logic [31:0]       chosen_bits;
  logic [31:0]       position_mask;
  logic [31:0]       own_bits;
  logic [31:0]       found_bits;
  logic              search_clk;

  assign position_group = search_position[8:5];
  assign position_mask  = '1 << search_position[4:0];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      groups_above[group] = ((|snapshot[group]) | late_groups[group]) & (4'(group) > position_group);
    end
  end

  assign chosen_group = search_first ? position_group : wait_group;
  assign chosen_bits  = snapshot[chosen_group] | ((chosen_group == late_group) ? late_bits : 32'd0);
  assign own_bits     = chosen_bits & position_mask;
  assign found_bits   = own_found ? own_bits : chosen_bits;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_above    <= 1'b0;
      wait_group   <= 4'd0;
      own_found    <= 1'b0;
      search_found <= 1'b0;
      search_slot  <= 9'd0;
    end else begin
      any_above    <= |groups_above;
      wait_group   <= !search_first ? wait_group : (|own_bits) ? position_group : first_group(groups_above);
      own_found    <= search_first ? (|own_bits) : own_found;
      search_found <= own_found | any_above;
      search_slot  <= {chosen_group, first_set(found_bits)};
    end
  end

  // ----------------------------------------------------------------
  // Slots in use
  // ----------------------------------------------------------------

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (occupy ^ free_slot_release),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_count <= 10'd0;
    end else if (occupy) begin
      allocated_count <= allocated_count + 10'd1;
    end else begin
      allocated_count <= allocated_count - 10'd1;
    end
  end

  // ----------------------------------------------------------------
  // Toggle and queue checks
  // ----------------------------------------------------------------

`ifndef SYNTHESIS
  localparam int LATE_ENTRIES = (LANES > 8) ? 1 : 0;

  always @(posedge clk) begin
    if (rst_n && !scan_en) begin
      if (occupy && allocated[occupy_slot[8:5]][occupy_slot[4:0]]) begin
        $error("slot pool: occupy of slot %0d, which is allocated", occupy_slot);
      end
      if (free_slot_release && !allocated[release_slot[8:5]][release_slot[4:0]]) begin
        $error("slot pool: release of slot %0d, which is free", release_slot);
      end
      if (deactivate && !active[deactivate_slot[8:5]][deactivate_slot[4:0]]) begin
        $error("slot pool: deactivation of slot %0d, which is not active", deactivate_slot);
      end
      if (!deactivate && active_write && active[active_slot[8:5]][active_slot[4:0]]) begin
        $error("slot pool: activation of slot %0d, which is active", active_slot);
      end
      if (occupy && (deactivate || queue_valid[0]) && !queue_placed) begin
        $error("slot pool: activation queue overflow");
      end
      if (snapshot_take && queue_valid[LATE_ENTRIES]) begin
        $error("slot pool: activations still waiting at the snapshot");
      end
    end
  end
`endif

endmodule
