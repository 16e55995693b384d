// ------------------------------------------------------------------
// context_loader.sv
// Record read, code phase arithmetic and context send
// ------------------------------------------------------------------

module context_loader #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  selection_start,
  input  logic                  abort,
  input  logic [15:0]           epoch_number,
  input  logic [LANES-1:0][8:0] selected_slot,
  input  logic [3:0]            selected_count,
  input  logic                  selecting,
  output logic                  record_request,
  output logic [8:0]            record_slot,
  input  logic [63:0]           record_read_data,
  output logic [LANES-1:0]      ctx_load,
  output logic [31:0]           ctx_carrier_step,
  output logic [31:0]           ctx_code_delta,
  output logic [9:0]            ctx_chip,
  output logic [31:0]           ctx_fraction,
  output logic [4:0]            ctx_prn,
  output logic                  svc_load,
  output logic [3:0]            svc_lane,
  output logic [8:0]            svc_slot,
  output logic [11:0]           svc_tag,
  output logic [7:0]            svc_nf_addr,
  output logic                  loading
);

  localparam logic signed [13:0] CHIPS_PER_EPOCH = 14'sd1023;

  typedef enum logic [3:0] {
    LOAD_IDLE,
    LOAD_WAIT_SLOT,
    LOAD_READ,
    LOAD_READ_WAIT,
    LOAD_CAPTURE,
    LOAD_STEP_TERMS,
    LOAD_STEP_SUM,
    LOAD_MULTIPLY,
    LOAD_PHASE_SUM,
    LOAD_CHIP_SUM,
    LOAD_REDUCE,
    LOAD_SEND
  } load_state_t;

  load_state_t load_state;
  logic [3:0]  lane;
  logic [3:0]  multiply_step;

  assign loading = (load_state != LOAD_IDLE);

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic       chip_in_range;
  logic       lane_ready;
  logic [3:0] lane_index;

  // The lane count reaches LANES once every lane is loaded
  assign lane_index = (lane < 4'(LANES)) ? lane : 4'd0;

  assign lane_ready     = (lane < selected_count);
  assign record_request = (load_state == LOAD_READ);
  assign record_slot    = selected_slot[lane_index];

  load_state_t load_state_next;
  logic [3:0]  lane_next;
  logic [3:0]  multiply_step_next;

  always_comb begin
    load_state_next    = load_state;
    lane_next          = lane;
    multiply_step_next = multiply_step;
    if (abort) begin
      load_state_next = LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (selection_start) begin
            load_state_next = LOAD_WAIT_SLOT;
            lane_next       = 4'd0;
          end
        end
        LOAD_WAIT_SLOT: begin
          if (lane_ready) begin
            load_state_next = LOAD_READ;
          end else if (!selecting) begin
            load_state_next = LOAD_IDLE;
          end
        end
        LOAD_READ: begin
          load_state_next = LOAD_READ_WAIT;
        end
        LOAD_READ_WAIT: begin
          load_state_next = LOAD_CAPTURE;
        end
        LOAD_CAPTURE: begin
          load_state_next = LOAD_STEP_TERMS;
        end
        LOAD_STEP_TERMS: begin
          load_state_next = LOAD_STEP_SUM;
        end
        LOAD_STEP_SUM: begin
          load_state_next    = LOAD_MULTIPLY;
          multiply_step_next = 4'd0;
        end
        LOAD_MULTIPLY: begin
          multiply_step_next = multiply_step + 4'd1;
          if (multiply_step == 4'd15) begin
            load_state_next = LOAD_PHASE_SUM;
          end
        end
        LOAD_PHASE_SUM: begin
          load_state_next = LOAD_CHIP_SUM;
        end
        LOAD_CHIP_SUM: begin
          load_state_next = LOAD_REDUCE;
        end
        LOAD_REDUCE: begin
          if (chip_in_range) begin
            load_state_next = LOAD_SEND;
          end
        end
        default: begin
          load_state_next = LOAD_WAIT_SLOT;
          lane_next       = lane + 4'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state    <= LOAD_IDLE;
      lane          <= 4'd0;
      multiply_step <= 4'd0;
    end else begin
      load_state    <= load_state_next;
      lane          <= lane_next;
      multiply_step <= multiply_step_next;
    end
  end

  // ----------------------------------------------------------------
  // Code phase step per epoch
  // ----------------------------------------------------------------

  // The factor (E+1) * 4092 is formed once per selection and shared by
  // every lane.
  logic [15:0] next_epoch;
  logic [27:0] epoch_phase_factor;
  logic        factor_clk;

  assign next_epoch = epoch_number + 16'd1;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (selection_start),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_phase_factor <= '0;
    end else begin
      epoch_phase_factor <= {next_epoch, 12'd0} - {10'd0, next_epoch, 2'd0};
    end
  end

  // ----------------------------------------------------------------
  // Record
  // ----------------------------------------------------------------

  // PRN bit 5 is not kept, because the generators use PRN mod 32
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= record_read_data;
    end
  end

  logic [11:0]        record_tag;
  logic [4:0]         record_prn;
  logic [9:0]         record_chip;
  logic [9:0]         record_fraction;
  logic signed [25:0] carrier_step;

  assign record_tag      = record[63:52];
  assign record_prn      = record[50:46];
  assign record_chip     = record[45:36];
  assign record_fraction = record[35:26];
  assign carrier_step    = record[25:0];

  // ----------------------------------------------------------------
  // Code step d = (s * 10894) >>> 24
  // ----------------------------------------------------------------

  // 10894 = 2^13 + 2^11 + 2^9 + 2^7 + 2^4 - 2^1, summed in two stages
  logic signed [39:0] step_wide;
  logic signed [39:0] step_term_high;
  logic signed [39:0] step_term_middle;
  logic signed [39:0] step_term_low;
  logic signed [15:0] code_delta;
  logic               step_terms_clk;
  logic               step_sum_clk;

  assign step_wide = 40'(carrier_step);

  clock_gate u_step_terms_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_STEP_TERMS),
    .test_enable (scan_en),
    .gated_clk   (step_terms_clk)
  );

  always_ff @(posedge step_terms_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_term_high   <= '0;
      step_term_middle <= '0;
      step_term_low    <= '0;
    end else begin
      step_term_high   <= (step_wide <<< 13) + (step_wide <<< 11);
      step_term_middle <= (step_wide <<< 9) + (step_wide <<< 7);
      step_term_low    <= (step_wide <<< 4) - (step_wide <<< 1);
    end
  end

  logic signed [39:0] step_product;

  assign step_product = step_term_high + step_term_middle + step_term_low;

  clock_gate u_step_sum_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_STEP_SUM),
    .test_enable (scan_en),
    .gated_clk   (step_sum_clk)
  );

  always_ff @(posedge step_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delta <= '0;
    end else begin
      code_delta <= step_product[39:24];
    end
  end

  // ----------------------------------------------------------------
  // Phase advance (E+1) * 4092 * d, shift and add
  // ----------------------------------------------------------------

  // One bit of d per cycle from bit 0. Bit 15 carries negative weight.
  logic signed [44:0] advance;
  logic signed [44:0] multiplicand;
  logic [15:0]        multiplier;
  logic               multiply_clk;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((load_state == LOAD_STEP_SUM) | (load_state == LOAD_MULTIPLY)),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance      <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
    end else if (load_state == LOAD_STEP_SUM) begin
      advance      <= '0;
      multiplicand <= 45'(epoch_phase_factor);
      multiplier   <= 16'(step_product >>> 24);
    end else begin
      multiplicand <= multiplicand <<< 1;
      multiplier   <= multiplier >> 1;
      if (multiplier[0] && (multiply_step == 4'd15)) begin
        advance <= advance - multiplicand;
      end else if (multiplier[0]) begin
        advance <= advance + multiplicand;
      end
    end
  end

  // ----------------------------------------------------------------
  // Phase p(E+1) and its chip index modulo 1023
  // ----------------------------------------------------------------

  logic signed [44:0] phase;
  logic signed [13:0] chip;
  logic               phase_clk;
  logic               chip_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (load_state == LOAD_PHASE_SUM),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= advance + 45'({record_fraction, 22'd0});
    end
  end

  assign chip_in_range = !chip[13] & (chip < CHIPS_PER_EPOCH);

  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      ((load_state == LOAD_CHIP_SUM) | (load_state == LOAD_REDUCE)),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  // At most two corrections are needed, because the chip sum lies
  // within two periods of the range.
  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else if (load_state == LOAD_CHIP_SUM) begin
      chip <= 14'(signed'(phase[44:32])) + 14'(record_chip);
    end else if (chip[13]) begin
      chip <= chip + CHIPS_PER_EPOCH;
    end else if (!chip_in_range) begin
      chip <= chip - CHIPS_PER_EPOCH;
    end
  end

  // ----------------------------------------------------------------
  // Context and service buses
  // ----------------------------------------------------------------

  logic             send;
  logic             bus_clk;
  logic [LANES-1:0] load_strobe;
  logic             service_strobe;

  logic [LANES-1:0] load_strobe_next;

  assign send = (load_state == LOAD_SEND) & !abort;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      load_strobe_next[index] = send & (lane == 4'(index));
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_carrier_step <= '0;
      ctx_code_delta   <= '0;
      ctx_chip         <= '0;
      ctx_fraction     <= '0;
      ctx_prn          <= '0;
      svc_lane         <= '0;
      svc_slot         <= '0;
      svc_tag          <= '0;
      svc_nf_addr      <= '0;
    end else begin
      ctx_carrier_step <= 32'(carrier_step);
      ctx_code_delta   <= 32'(code_delta);
      ctx_chip         <= chip[9:0];
      ctx_fraction     <= phase[31:0];
      ctx_prn          <= record_prn;
      svc_lane         <= lane;
      svc_slot         <= selected_slot[lane_index];
      svc_tag          <= record_tag;
      svc_nf_addr      <= {record_prn, carrier_step[25:23]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_strobe    <= '0;
      service_strobe <= 1'b0;
    end else begin
      load_strobe    <= load_strobe_next;
      service_strobe <= send;
    end
  end

  // Suppress the strobes in the marker cycle to keep every context in
  // one epoch.
  assign ctx_load = abort ? '0 : load_strobe;
  assign svc_load = service_strobe & !abort;

endmodule
