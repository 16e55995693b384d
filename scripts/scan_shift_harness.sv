// ------------------------------------------------------------------
// scan_shift_harness.sv
// Shift patterns through every scan chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_harness;

  parameter int CHAINS  = 8;
  parameter int PATTERN = 128;

  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay quiet, and ring_clk stays low so that the
  // ring domain shifts only if the test clock mux passes clk.
  sprt_verifier dut (
    .clk           (clk),
    .ring_clk      (1'b0),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     (1'b0),
    .smp_epoch     (1'b0),
    .smp_data      (16'd0),
    .cand_valid    (1'b0),
    .cand_data     (64'd0),
    .cand_ready    (),
    .vrd_valid     (),
    .vrd_data      (),
    .vrd_ready     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------

  // Zeros, a one at a position of its own in each chain, an alternating
  // stretch, then pseudo-random bits. A chain one flop short or long, or
  // two chains crossed, miss the single one.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] mixed;
    if (index < 16) return 1'b0;
    if (index < 48) return (index == 16 + chain);
    if (index < 80) return index[0];
    mixed = (index * 32'd2654435761) ^ (chain * 32'd40503);
    return mixed[19] ^ mixed[7];
  endfunction

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  int lengths [CHAINS];
  int checked [CHAINS];
  int wrong   [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int given;
  int passed;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      void'($value$plusargs($sformatf("length_%0d=%%d", chain), given));
      lengths[chain] = given;
      if (given < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $display("scan_shift: 0 passed, %0d failed", CHAINS);
        $finish;
      end
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // Before each rising edge, scan_out shows the state after the edges
    // so far, and bit n of the pattern must appear after edge n + length.
    for (int shifted = 0; shifted < longest + PATTERN; shifted++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifted >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, shifted - lengths[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = shifted;
          end
        end
        scan_in[chain] = pattern_bit(chain, shifted);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // ----------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= PATTERN) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits out of scan_out[%0d] as shifted in",
                 chain, lengths[chain], checked[chain], chain);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, lengths[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
