// ------------------------------------------------------------------
// slot_selector.sv
// Round-robin choice of the candidates for the next epoch
// ------------------------------------------------------------------

module slot_selector #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  selection_start,
  input  logic                  selection_passed,
  input  logic                  abort,
  input  logic                  epoch_started,
  input  logic [LANES-1:0]      start_mask,
  output logic                  snapshot_take,
  output logic                  load_start,
  output logic                  search_enable,
  output logic                  search_first,
  output logic [8:0]            search_position,
  input  logic                  search_found,
  input  logic [8:0]            search_slot,
  output logic [LANES-1:0][8:0] selected_slot,
  output logic [3:0]            selected_count,
  output logic                  selecting,
  output logic                  start_pending
);

  typedef enum logic [1:0] {
    SELECT_IDLE,
    SELECT_ISSUE,
    SELECT_WAIT,
    SELECT_DECIDE
  } select_state_t;

  select_state_t select_state;
  logic [8:0]    pointer;
  logic [8:0]    origin;
  logic          second_pass;
  logic          wrapped;
  logic          first_pass_took;
  logic [8:0]    last_taken;
  logic          cut_pass;
  logic          launch;
  logic          launch_cut;
  logic          pass_done;

  assign search_first  = (select_state == SELECT_ISSUE);
  assign search_enable = search_first | (select_state == SELECT_WAIT);
  assign selecting     = (select_state != SELECT_IDLE);

  // ----------------------------------------------------------------
  // Slots served in the current epoch
  // ----------------------------------------------------------------

  logic [LANES-1:0][8:0] current_slot;
  logic [LANES-1:0]      current_valid;
  logic                  current_clk;

  // A cut first pass compares against the epoch it started in, so the
  // flags of the new epoch are taken when it ends.
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((epoch_started & !cut_pass) | (cut_pass & pass_done)),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot  <= '0;
      current_valid <= '0;
    end else begin
      current_slot  <= selected_slot;
      current_valid <= start_mask;
    end
  end

  logic served;

  always_comb begin
    served = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (current_valid[lane] && (current_slot[lane] == search_slot)) begin
        served = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Search decision
  // ----------------------------------------------------------------

  logic segment_end;
  logic take;
  logic lanes_full;
  logic pass_end;
  logic wrap_now;

  // The second segment of a pass runs from slot 0 up to the origin
  assign segment_end = !search_found | (wrapped & (search_slot >= origin));
  assign take        = !segment_end & (served == second_pass);
  assign lanes_full  = take & (selected_count == 4'(LANES - 1));
  assign wrap_now    = !wrapped
                     & (origin != 9'd0)
                     & (segment_end | (search_slot == 9'd511));
  assign pass_end    = !wrap_now & (segment_end | (search_slot == 9'd511));
  assign pass_done   = (select_state == SELECT_DECIDE) & (lanes_full | pass_end);

  select_state_t select_state_next;
  logic [8:0]    pointer_next;
  logic [8:0]    origin_next;
  logic [8:0]    search_position_next;
  logic          second_pass_next;
  logic          wrapped_next;
  logic          first_pass_took_next;
  logic [8:0]    last_taken_next;
  logic [3:0]    selected_count_next;

  always_comb begin
    select_state_next    = select_state;
    pointer_next         = pointer;
    origin_next          = origin;
    search_position_next = search_position;
    second_pass_next     = second_pass;
    wrapped_next         = wrapped;
    first_pass_took_next = first_pass_took;
    last_taken_next      = last_taken;
    selected_count_next  = selected_count;
    if (abort && second_pass) begin
      select_state_next = SELECT_IDLE;
    end else begin
      case (select_state)
        SELECT_IDLE: begin
          if (launch) begin
            select_state_next    = SELECT_ISSUE;
            origin_next          = pointer;
            search_position_next = pointer;
            second_pass_next     = 1'b0;
            wrapped_next         = 1'b0;
            first_pass_took_next = 1'b0;
            selected_count_next  = 4'd0;
          end
        end
        SELECT_ISSUE: begin
          select_state_next = SELECT_WAIT;
        end
        SELECT_WAIT: begin
          select_state_next = SELECT_DECIDE;
        end
        default: begin
          select_state_next    = SELECT_ISSUE;
          search_position_next = search_slot + 9'd1;
          if (take) begin
            selected_count_next = selected_count + 4'd1;
            if (!second_pass) begin
              first_pass_took_next = 1'b1;
              last_taken_next      = search_slot;
            end
          end
          if (wrap_now) begin
            wrapped_next         = 1'b1;
            search_position_next = 9'd0;
          end
          if (lanes_full || (pass_end && (second_pass || cut_pass || abort))) begin
            select_state_next = SELECT_IDLE;
          end else if (pass_end) begin
            second_pass_next     = 1'b1;
            wrapped_next         = 1'b0;
            search_position_next = origin;
          end
          if (!second_pass && (lanes_full || pass_end)) begin
            if (take) begin
              pointer_next = search_slot + 9'd1;
            end else if (first_pass_took) begin
              pointer_next = last_taken + 9'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_state    <= SELECT_IDLE;
      pointer         <= 9'd0;
      origin          <= 9'd0;
      search_position <= 9'd0;
      second_pass     <= 1'b0;
      wrapped         <= 1'b0;
      first_pass_took <= 1'b0;
      last_taken      <= 9'd0;
      selected_count  <= 4'd0;
    end else begin
      select_state    <= select_state_next;
      pointer         <= pointer_next;
      origin          <= origin_next;
      search_position <= search_position_next;
      second_pass     <= second_pass_next;
      wrapped         <= wrapped_next;
      first_pass_took <= first_pass_took_next;
      last_taken      <= last_taken_next;
      selected_count  <= selected_count_next;
    end
  end

  // ----------------------------------------------------------------
  // Start and cut first pass
  // ----------------------------------------------------------------

  // A selection due while a cut first pass runs waits for its end. If a
  // marker has come since, the current epoch is short of its cycle 40 and
  // the waiting selection runs as a cut pass itself.
  assign launch        = (selection_start | start_pending) & !selecting;
  assign launch_cut    = start_pending & !selection_passed;
  assign snapshot_take = launch;
  assign load_start    = launch & !launch_cut;

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (selection_start | start_pending),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= selecting;
    end
  end

  // A marker during the first pass lets it run to its end without lanes
  // or loads, so that the pointer still moves.
  logic cut_clk;

  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (launch | pass_done | (abort & selecting & !second_pass)),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pass <= 1'b0;
    end else begin
      cut_pass <= launch ? launch_cut : !pass_done;
    end
  end

  // ----------------------------------------------------------------
  // Chosen slot per lane
  // ----------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_selected
    logic       choose;
    logic       selected_clk;
    logic [8:0] slot_value;

    assign selected_slot[lane] = slot_value;

    assign choose = (select_state == SELECT_DECIDE) & take & (selected_count == 4'(lane)) & !abort & !cut_pass;

    clock_gate u_selected_gate (
      .clk         (clk),
      .enable      (choose),
      .test_enable (scan_en),
      .gated_clk   (selected_clk)
    );

    always_ff @(posedge selected_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_value <= '0;
      end else begin
        slot_value <= search_slot;
      end
    end
  end

endmodule
