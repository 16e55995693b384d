// ------------------------------------------------------------------
// verdict_queue.sv
// Verdict FIFO in front of the east output register
// ------------------------------------------------------------------

module verdict_queue #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [4:0]  held,
  output logic        vrd_valid,
  output logic [63:0] vrd_data,
  input  logic        vrd_ready
);

  // The output register is one of the LANES places
  localparam int DEPTH       = LANES - 1;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [4:0]             stored;
  logic [63:0]            entry_data [DEPTH];

  logic output_free;
  logic queue_empty;
  logic output_load;
  logic queue_push;
  logic queue_pop;
  logic transfer;

  assign transfer    = vrd_valid & vrd_ready;
  assign output_free = ~vrd_valid | transfer;
  assign queue_empty = (stored == 5'd0);
  assign output_load = output_free & (write | ~queue_empty);
  assign queue_pop   = output_free & ~queue_empty;
  assign queue_push  = write & ~(output_free & queue_empty);

  // ----------------------------------------------------------------
  // Queue clock gate
  // ----------------------------------------------------------------

  // Entries are only held behind a valid output register, so a push or
  // a verdict on the port covers every change in the queue.
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = write | vrd_valid;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ----------------------------------------------------------------
  // Counters and pointers
  // ----------------------------------------------------------------

  logic [4:0]             held_next;
  logic [4:0]             stored_next;
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic [INDEX_WIDTH-1:0] write_index_next;
  logic                   valid_next;

  always_comb begin
    held_next        = held + 5'(write) - 5'(transfer);
    stored_next      = stored + 5'(queue_push) - 5'(queue_pop);
    read_index_next  = read_index;
    write_index_next = write_index;
    valid_next       = vrd_valid;

    if (queue_pop) begin
      read_index_next = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
    end

    if (queue_push) begin
      write_index_next = (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
    end

    if (output_load) begin
      valid_next = 1'b1;
    end else if (transfer) begin
      valid_next = 1'b0;
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 5'd0;
      stored      <= 5'd0;
      read_index  <= '0;
      write_index <= '0;
      vrd_valid   <= 1'b0;
    end else begin
      held        <= held_next;
      stored      <= stored_next;
      read_index  <= read_index_next;
      write_index <= write_index_next;
      vrd_valid   <= valid_next;
    end
  end

  // ----------------------------------------------------------------
  // Queue entries
  // ----------------------------------------------------------------

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [63:0] entry_register;

    assign entry_write = queue_push & (write_index == INDEX_WIDTH'(k));

    clock_gate u_entry_gate (
      .clk         (queue_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_register <= '0;
      end else begin
        entry_register <= write_data;
      end
    end

    assign entry_data[k] = entry_register;
  end

  // ----------------------------------------------------------------
  // East output register
  // ----------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (queue_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_data <= '0;
    end else if (queue_empty) begin
      vrd_data <= write_data;
    end else begin
      vrd_data <= entry_data[read_index];
    end
  end

  // ----------------------------------------------------------------
  // Queue gate checks
  // ----------------------------------------------------------------

`ifndef SYNTHESIS
  logic [DEPTH:0] inner_enables;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_check
    assign inner_enables[k] = g_entry[k].u_entry_gate.enable;
  end

  assign inner_enables[DEPTH] = u_output_gate.enable;

  always @(posedge clk) begin
    if (rst_n && !scan_en && !queue_enable) begin
      if (inner_enables != '0) begin
        $error("queue gate: inner gates %b enabled while the queue gate is off", inner_enables);
      end
      if ({held_next, stored_next, read_index_next, write_index_next, valid_next}
          != {held, stored, read_index, write_index, vrd_valid}) begin
        $error("queue gate: registers would change while the queue gate is off");
      end
    end
  end
`endif

endmodule
