// ------------------------------------------------------------------
// candidate_intake.sv
// Candidate link, intake buffer and slot allocation
// ------------------------------------------------------------------

module candidate_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cand_valid,
  input  logic [63:0] cand_data,
  output logic        cand_ready,
  input  logic        init_busy,
  input  logic        free_found,
  input  logic [8:0]  free_slot,
  output logic        occupy,
  output logic [8:0]  occupy_slot,
  output logic        record_request,
  output logic [8:0]  record_slot,
  output logic [63:0] record_data,
  input  logic        record_grant,
  output logic        clear_request,
  input  logic        clear_grant
);

  logic       transfer;
  logic       record_pending_next;
  logic       clear_pending_next;
  logic [1:0] settle_count;
  logic [1:0] settle_count_next;
  logic       ready_next;

  assign transfer = cand_valid & cand_ready;

  // Writes of the buffered candidate
  assign record_pending_next = transfer | (record_request & !record_grant);
  assign clear_pending_next  = transfer | (clear_request & !clear_grant);
  assign occupy              = (record_request | clear_request)
                             & !(record_request & !record_grant)
                             & !(clear_request & !clear_grant);
  assign occupy_slot         = record_slot;

  // Keep the link closed for three cycles after the slot is marked in
  // use, because the free-slot search takes that long to show it.
  assign settle_count_next = occupy ? 2'd3 : (settle_count != 2'd0) ? settle_count - 2'd1 : 2'd0;
  assign ready_next        = !init_busy
                           & free_found
                           & !record_pending_next
                           & !clear_pending_next
                           & (settle_count_next == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_ready     <= 1'b0;
      record_request <= 1'b0;
      clear_request  <= 1'b0;
      settle_count   <= 2'd0;
    end else begin
      cand_ready     <= ready_next;
      record_request <= record_pending_next;
      clear_request  <= clear_pending_next;
      settle_count   <= settle_count_next;
    end
  end

  // Intake buffer
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
      record_slot <= '0;
    end else begin
      record_data <= cand_data;
      record_slot <= free_slot;
    end
  end

endmodule
