// ------------------------------------------------------------------
// slot_pool.sv
// Allocated and active slot bits with two-level searches
// ------------------------------------------------------------------

module slot_pool (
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
  input  logic [8:0] search_position,
  output logic       search_found,
  output logic [8:0] search_slot,
  output logic [9:0] allocated_count,
  output logic       free_searching
);

  localparam int GROUPS = 16;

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
  logic [GROUPS-1:0]       snapshot_summary;

  // ----------------------------------------------------------------
  // Slot bits, gated per group
  // ----------------------------------------------------------------

  logic [31:0] occupy_decode;
  logic [31:0] release_decode;
  logic [31:0] deactivate_decode;

  assign occupy_decode     = 32'd1 << occupy_slot[4:0];
  assign release_decode    = 32'd1 << release_slot[4:0];
  assign deactivate_decode = 32'd1 << deactivate_slot[4:0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        occupy_hit;
    logic        release_hit;
    logic        deactivate_hit;
    logic [31:0] occupy_bit;
    logic [31:0] release_bit;
    logic [31:0] deactivate_bit;
    logic        allocated_clk;
    logic        active_clk;
    logic [31:0] allocated_bits;
    logic [31:0] active_bits;

    assign allocated[group] = allocated_bits;
    assign active[group]    = active_bits;

    assign occupy_hit     = occupy & (occupy_slot[8:5] == 4'(group));
    assign release_hit    = free_slot_release & (release_slot[8:5] == 4'(group));
    assign deactivate_hit = deactivate & (deactivate_slot[8:5] == 4'(group));
    assign occupy_bit     = occupy_hit ? occupy_decode : 32'd0;
    assign release_bit    = release_hit ? release_decode : 32'd0;
    assign deactivate_bit = deactivate_hit ? deactivate_decode : 32'd0;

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
        allocated_bits <= (allocated_bits | occupy_bit) & ~release_bit;
      end
    end

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (occupy_hit | deactivate_hit),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_bits <= '0;
      end else begin
        active_bits <= (active_bits | occupy_bit) & ~deactivate_bit;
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
      snapshot         <= '0;
      snapshot_summary <= '0;
    end else begin
      snapshot <= active;
      for (int group = 0; group < GROUPS; group++) begin
        snapshot_summary[group] <= |active[group];
      end
    end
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

  // The first cycle picks the first nonempty group above the position's
  // own group. The second looks into the own group above the position
  // and falls back to that group.
  logic [3:0]        position_group;
  logic [GROUPS-1:0] groups_above;
  logic              any_above;
  logic [3:0]        above_group;
  logic              search_clk;

  assign position_group = search_position[8:5];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      groups_above[group] = snapshot_summary[group] & (4'(group) > position_group);
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      any_above   <= 1'b0;
      above_group <= 4'd0;
    end else begin
      any_above   <= |groups_above;
      above_group <= first_group(groups_above);
    end
  end

  logic [31:0] own_bits;

  assign own_bits = snapshot[position_group] & ('1 << search_position[4:0]);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_found <= 1'b0;
      search_slot  <= 9'd0;
    end else if (|own_bits) begin
      search_found <= 1'b1;
      search_slot  <= {position_group, first_set(own_bits)};
    end else begin
      search_found <= any_above;
      search_slot  <= {above_group, first_set(snapshot[above_group])};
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

endmodule
