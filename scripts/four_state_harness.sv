// ------------------------------------------------------------------
// four_state_harness.sv
// Control outputs of the netlist known after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_harness;

  parameter int CHAINS = 8;

  localparam real CLK_PERIOD   = 7.3;
  localparam real RING_PERIOD  = 50.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  SETTLE_CLK   = 50;
  localparam int  SETTLE_RING  = 10;
  localparam int  WATCH_RING   = 20;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  wire              cand_ready;
  wire              vrd_valid;
  wire              ring_out_valid;
  wire [CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock starts late, so the two clocks do not share edges.
  initial begin
    #11.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // vrd_ready stays low, so an output flag that reset missed keeps its
  // unknown value instead of being cleared by a transfer.
  sprt_verifier dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_epoch     (1'b0),
    .smp_data      (16'd0),
    .cand_valid    (1'b0),
    .cand_data     (64'd0),
    .cand_ready    (cand_ready),
    .vrd_valid     (vrd_valid),
    .vrd_data      (),
    .vrd_ready     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data ()
  );

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Both resets fall together from an unknown state and last their
  // minimum length, so the check also covers the shortest reset.
  logic watching = 1'b0;

  initial begin
    repeat (2) @(posedge ring_clk);
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (SETTLE_CLK) @(posedge clk);
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        repeat (SETTLE_RING) @(posedge ring_clk);
      end
    join
    $display("watching from %0t ps", $time);
    watching = 1'b1;
    repeat (WATCH_RING) @(posedge ring_clk);
    watching = 1'b0;
    report_results();
  end

  // ----------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------

  localparam int SIGNALS = 3 + CHAINS;

  int samples [SIGNALS];
  int unknown [SIGNALS];
  int first_unknown [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      samples[index]       = 0;
      unknown[index]       = 0;
      first_unknown[index] = -1;
    end
  end

  task automatic sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = $time;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample(0, cand_ready);
      sample(1, vrd_valid);
      for (int chain = 0; chain < CHAINS; chain++) sample(3 + chain, scan_out[chain]);
    end
  end

  always @(negedge ring_clk) begin
    if (watching) sample(2, ring_out_valid);
  end

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  function automatic string signal_name(input int index);
    case (index)
      0:       return "cand_ready";
      1:       return "vrd_valid";
      2:       return "ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 3);
    endcase
  endfunction

  task automatic report_results();
    int passed = 0;
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (samples[index] > 0 && unknown[index] == 0) begin
        passed++;
        $display("PASS %s: known in all %0d samples", signal_name(index), samples[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0d ns",
                 signal_name(index), unknown[index], samples[index], first_unknown[index]);
      end
    end
    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("control outputs unknown after reset");
    $finish;
  endtask

endmodule
