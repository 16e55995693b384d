// ------------------------------------------------------------------
// correlator_lane.sv
// One correlator lane with carrier and code NCOs
// ------------------------------------------------------------------

module correlator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_valid,
  input  logic        bus_marker,
  input  logic        bus_close,
  input  logic [15:0] bus_data,
  input  logic        start,
  input  logic [10:1] noise_taps,
  input  logic        ctx_load,
  input  logic [31:0] ctx_carrier_step,
  input  logic [31:0] ctx_code_delta,
  input  logic [9:0]  ctx_chip,
  input  logic [31:0] ctx_fraction,
  input  logic [4:0]  ctx_prn,
  output logic        shadow_ready,
  output logic        lane_active,
  output logic        lane_running,
  input  logic        chain_shift,
  input  logic        chain_in_valid,
  // Words arrive sign-extended from 17 bits, so the upper bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] chain_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        chain_out_valid,
  output logic [95:0] chain_out
);

  // ------------------------------------------------------------------
  // Service control
  // ------------------------------------------------------------------

  logic marker_group;
  logic close_group;
  logic start_group;
  logic take_group;
  logic shadow_loaded;

  assign marker_group = bus_valid & bus_marker;
  assign close_group  = bus_valid & bus_close;
  assign start_group  = marker_group & start;
  assign take_group   = bus_valid & (bus_marker ? start : lane_running);

  // stage flags
  logic valid_input;
  logic start_input;
  logic close_input;
  logic valid_mix;
  logic start_mix;
  logic close_mix;
  logic valid_sum;
  logic start_sum;
  logic close_sum;
  logic close_result;
  logic served_result;

  // ------------------------------------------------------------------
  // Lane clock gate
  // ------------------------------------------------------------------

  // Every register of the lane is clocked through this gate, and the
  // lane's own gates below it. It is enabled in each cycle in which a
  // register of the lane can change: while a context loads, slews or is
  // held, while the lane runs or a group is in its pipeline, at the
  // markers and closes of the sample bus, and while the result chain
  // shifts. An idle lane's clock stops here.
  logic lane_enable;
  logic lane_clock;

  assign lane_enable = ctx_load | shadow_loaded | lane_running | lane_active |
                       marker_group | close_group | chain_shift |
                       valid_input | start_input | close_input |
                       valid_mix | start_mix | close_mix |
                       valid_sum | start_sum | close_sum |
                       close_result | served_result;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_running <= 1'b0;
    end else if (marker_group) begin
      lane_running <= start;
    end else if (close_group) begin
      lane_running <= 1'b0;
    end
  end

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= lane_running | shadow_loaded;
    end
  end

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_input   <= 1'b0;
      start_input   <= 1'b0;
      close_input   <= 1'b0;
      valid_mix     <= 1'b0;
      start_mix     <= 1'b0;
      close_mix     <= 1'b0;
      valid_sum     <= 1'b0;
      start_sum     <= 1'b0;
      close_sum     <= 1'b0;
      close_result  <= 1'b0;
      served_result <= 1'b0;
    end else begin
      valid_input   <= take_group;
      start_input   <= start_group;
      close_input   <= close_group;
      valid_mix     <= valid_input;
      start_mix     <= start_input;
      close_mix     <= close_input;
      valid_sum     <= valid_mix;
      start_sum     <= start_mix;
      close_sum     <= close_mix;
      close_result  <= close_sum;
      served_result <= close_sum & valid_sum;
    end
  end

  // ------------------------------------------------------------------
  // Shadow context
  // ------------------------------------------------------------------

  logic [25:0] shadow_step;
  logic [15:0] shadow_delta;
  logic [31:0] shadow_fraction;
  logic [10:1] shadow_g1;
  logic [10:1] shadow_g2;
  logic [4:0]  shadow_prn;

  lane_context shadow (
    .clk            (lane_clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (ctx_load),
    .discard        (marker_group),
    .carrier_step   (ctx_carrier_step),
    .code_delta     (ctx_code_delta),
    .chip           (ctx_chip),
    .fraction       (ctx_fraction),
    .prn            (ctx_prn),
    .loaded         (shadow_loaded),
    .ready          (shadow_ready),
    .step           (shadow_step),
    .delta          (shadow_delta),
    .start_fraction (shadow_fraction),
    .g1             (shadow_g1),
    .g2             (shadow_g2),
    .prn_number     (shadow_prn)
  );

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  logic [15:0] sample_input;
  logic [10:1] noise_taps_input;
  logic        input_clock;

  // operand isolation
  // The noise taps change only with a marker group, so this register also
  // serves as the service's copy of them.
  clock_gate input_gate (
    .clk         (lane_clock),
    .enable      (lane_active),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_input     <= '0;
      noise_taps_input <= '0;
    end else begin
      sample_input     <= bus_data;
      noise_taps_input <= noise_taps;
    end
  end

  // ------------------------------------------------------------------
  // NCOs
  // ------------------------------------------------------------------

  // The live context is loaded from the shadow in the marker cycle, so
  // the first group of a service reads registers only.
  logic [3:0][4:0] table_index;
  logic [3:1]      next_chip;
  logic            prn_this;
  logic            prn_next;
  logic            noise_this;
  logic            noise_next;

  carrier_nco carrier (
    .clk         (lane_clock),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (start_group),
    .advance     (valid_input),
    .shadow_step (shadow_step),
    .table_index (table_index)
  );

  code_nco code (
    .clk             (lane_clock),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load            (start_group),
    .advance         (valid_input),
    .shadow_delta    (shadow_delta),
    .shadow_fraction (shadow_fraction),
    .shadow_g1       (shadow_g1),
    .shadow_g2       (shadow_g2),
    .shadow_prn      (shadow_prn),
    .noise_taps      (noise_taps_input),
    .next_chip       (next_chip),
    .prn_this        (prn_this),
    .prn_next        (prn_next),
    .noise_this      (noise_this),
    .noise_next      (noise_next)
  );

  // ------------------------------------------------------------------
  // Carrier mix
  // ------------------------------------------------------------------

  // The table is symmetric by quarter turns, so each sample is turned back
  // by its quadrant ahead of the mix register and mixed after it.
  function automatic logic [3:0] turn_back(
    input logic [3:0] sample,
    input logic [1:0] quadrant
  );
    case (quadrant)
      2'd0:    return sample;
      2'd1:    return {~sample[1], sample[0], sample[3], sample[2]};
      2'd2:    return {~sample[3], sample[2], ~sample[1], sample[0]};
      default: return {sample[1], sample[0], ~sample[3], sample[2]};
    endcase
  endfunction

  logic [3:0][3:0] mix_sample;
  logic [3:0][2:0] mix_index;
  logic [3:1]      mix_next_chip;
  logic [1:0]      mix_prn_chips;
  logic [1:0]      mix_noise_chips;
  logic            mix_clock;

  clock_gate mix_gate (
    .clk         (lane_clock),
    .enable      (valid_input),
    .test_enable (scan_en),
    .gated_clk   (mix_clock)
  );

  always_ff @(posedge mix_clock or negedge rst_n) begin
    if (!rst_n) begin
      mix_sample      <= '0;
      mix_index       <= '0;
      mix_next_chip   <= '0;
      mix_prn_chips   <= '0;
      mix_noise_chips <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        mix_sample[k] <= turn_back(sample_input[4*k +: 4], table_index[k][4:3]);
        mix_index[k]  <= table_index[k][2:0];
      end
      mix_next_chip   <= next_chip;
      mix_prn_chips   <= {prn_next, prn_this};
      mix_noise_chips <= {noise_next, noise_this};
    end
  end

  logic [3:0][4:0] mix_in_phase;
  logic [3:0][4:0] mix_quadrature;

  for (genvar k = 0; k < 4; k++) begin : samples
    carrier_mixer mixer (
      .sample           (mix_sample[k]),
      .quadrant_index   (mix_index[k]),
      .mixed_in_phase   (mix_in_phase[k]),
      .mixed_quadrature (mix_quadrature[k])
    );
  end

  // ------------------------------------------------------------------
  // Code wipe-off and group sums
  // ------------------------------------------------------------------

  // The chip offsets grow with the sample index, so a group is a run of
  // samples on chip n followed by a run on chip n+1. Its despread sum is
  // the group total when both chips agree and the first run less the
  // second otherwise, with the sign of chip n. Both codes share the runs.
  logic [1:0][3:0][4:0] mix_values;
  logic [1:0][6:0]      prompt_group;
  logic [1:0][6:0]      noise_group;
  logic                 prompt_split;
  logic                 noise_split;

  assign mix_values   = {mix_in_phase, mix_quadrature};
  assign prompt_split = mix_prn_chips[0] ^ mix_prn_chips[1];
  assign noise_split  = mix_noise_chips[0] ^ mix_noise_chips[1];

  for (genvar axis = 0; axis < 2; axis++) begin : axes
    logic [6:0] two_samples;
    logic [6:0] three_samples;
    logic [6:0] total;
    logic [6:0] first_run;
    logic [6:0] difference;

    assign two_samples   = 7'(signed'(mix_values[axis][0])) + 7'(signed'(mix_values[axis][1]));
    assign three_samples = two_samples + 7'(signed'(mix_values[axis][2]));
    assign total         = three_samples + 7'(signed'(mix_values[axis][3]));

    always_comb begin
      if (mix_next_chip[1]) begin
        first_run = 7'(signed'(mix_values[axis][0]));
      end else if (mix_next_chip[2]) begin
        first_run = two_samples;
      end else if (mix_next_chip[3]) begin
        first_run = three_samples;
      end else begin
        first_run = total;
      end
    end

    assign difference = first_run + first_run - total;

    assign prompt_group[axis] = prompt_split ? difference : total;
    assign noise_group[axis]  = noise_split ? difference : total;
  end

  logic [6:0] prompt_in_phase_sum;
  logic [6:0] prompt_quadrature_sum;
  logic [6:0] noise_in_phase_sum;
  logic [6:0] noise_quadrature_sum;
  logic       prompt_negate;
  logic       noise_negate;
  logic       sum_clock;

  clock_gate sum_gate (
    .clk         (lane_clock),
    .enable      (valid_mix),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      prompt_in_phase_sum   <= '0;
      prompt_quadrature_sum <= '0;
      noise_in_phase_sum    <= '0;
      noise_quadrature_sum  <= '0;
      prompt_negate         <= 1'b0;
      noise_negate          <= 1'b0;
    end else begin
      prompt_in_phase_sum   <= prompt_group[1];
      prompt_quadrature_sum <= prompt_group[0];
      noise_in_phase_sum    <= noise_group[1];
      noise_quadrature_sum  <= noise_group[0];
      prompt_negate         <= mix_prn_chips[0];
      noise_negate          <= mix_noise_chips[0];
    end
  end

  // ------------------------------------------------------------------
  // Accumulators
  // ------------------------------------------------------------------

  logic [16:0] prompt_in_phase;
  logic [16:0] prompt_quadrature;
  logic [16:0] noise_in_phase;
  logic [16:0] noise_quadrature;

  lane_accumulator prompt (
    .clk            (lane_clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accumulate     (valid_sum),
    .restart        (start_sum),
    .negate         (prompt_negate),
    .in_phase_sum   (prompt_in_phase_sum),
    .quadrature_sum (prompt_quadrature_sum),
    .in_phase       (prompt_in_phase),
    .quadrature     (prompt_quadrature)
  );

  lane_accumulator noise (
    .clk            (lane_clock),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accumulate     (valid_sum),
    .restart        (start_sum),
    .negate         (noise_negate),
    .in_phase_sum   (noise_in_phase_sum),
    .quadrature_sum (noise_quadrature_sum),
    .in_phase       (noise_in_phase),
    .quadrature     (noise_quadrature)
  );

  // ------------------------------------------------------------------
  // Result chain
  // ------------------------------------------------------------------

  logic chain_clock;

  // Every lane loads at the close, so a lane that sat out the epoch
  // shows no result rather than an old one.
  clock_gate chain_gate (
    .clk         (lane_clock),
    .enable      (close_result | chain_shift),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  // Each word is held in the 17 bits that an accumulator stores and is
  // sign-extended to 24 bits on the way out.
  logic [3:0][16:0] chain_result;

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_result    <= '0;
    end else if (close_result) begin
      chain_out_valid <= served_result;
      chain_result    <= {prompt_in_phase, prompt_quadrature, noise_in_phase, noise_quadrature};
    end else begin
      chain_out_valid <= chain_in_valid;
      chain_result    <= {chain_in[88:72], chain_in[64:48], chain_in[40:24], chain_in[16:0]};
    end
  end

  for (genvar word = 0; word < 4; word++) begin : chain_words
    assign chain_out[24*word+23:24*word] = 24'(signed'(chain_result[word]));
  end

  // ------------------------------------------------------------------
  // Gate nesting check
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // No gate inside the lane may be enabled while the lane gate is off,
  // since its registers would then miss the edge that it lets through.
  logic [11:0] inner_enables;

  assign inner_enables = {input_gate.enable, mix_gate.enable, sum_gate.enable, chain_gate.enable,
                          shadow.data_gate.enable, shadow.slew_gate.enable,
                          carrier.context_gate.enable, carrier.phase_gate.enable,
                          code.context_gate.enable, code.code_gate.enable,
                          prompt.sum_gate.enable, noise.sum_gate.enable};

  always @(posedge clk) begin
    if (rst_n && !scan_en && !lane_gate.enable && inner_enables != '0) begin
      $error("lane gate: inner gates %b enabled while the lane gate is off", inner_enables);
    end
  end
`endif

endmodule
