// ------------------------------------------------------------------
// context_loader.sv
// Record read, code phase arithmetic and context send
// ------------------------------------------------------------------

module context_loader #(
  parameter int LANES = 6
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

  localparam logic signed [12:0] CHIPS_PER_EPOCH = 13'sd1023;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT_SLOT,
    LOAD_READ,
    LOAD_READ_WAIT,
    LOAD_CAPTURE,
    LOAD_COMPUTE,
    LOAD_REDUCE,
    LOAD_SEND
  } load_state_t;

  // Steps of LOAD_COMPUTE
  localparam logic [4:0] STEP_PLACE = 5'd7;
  localparam logic [4:0] STEP_HOLD  = 5'd16;
  localparam logic [4:0] STEP_LAST  = 5'd19;

  load_state_t load_state;
  logic [3:0]  lane;
  logic [4:0]  compute_step;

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
  logic [4:0]  compute_step_next;

  always_comb begin
    load_state_next   = load_state;
    lane_next         = lane;
    compute_step_next = compute_step;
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
          load_state_next   = LOAD_COMPUTE;
          compute_step_next = 5'd0;
        end
        LOAD_COMPUTE: begin
          compute_step_next = compute_step + 5'd1;
          if (compute_step == STEP_LAST) begin
            load_state_next = LOAD_REDUCE;
          end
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
      load_state   <= LOAD_IDLE;
      lane         <= 4'd0;
      compute_step <= 5'd0;
    end else begin
      load_state   <= load_state_next;
      lane         <= lane_next;
      compute_step <= compute_step_next;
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
  // Accumulator steps P <- 4P + k * X
  // ----------------------------------------------------------------

  // Steps 0 to 6 form 5447 * s from its base-4 digits 1 1 1 1 0 2 -1,
  // so d = (s * 10894) >>> 24 is bits 38:23. Step 7 places the record's
  // chip and fraction at 2^16 and 2^6, and steps 8 to 15 add
  // (E+1) * 4092 * d in radix-4 Booth digits of d, top digit first. The
  // accumulator then holds the phase with the chip index added in bits
  // 44:32, and steps 16 to 19 keep the context cycle of the lane.
  logic signed [44:0] accumulator;
  logic signed [15:0] code_delta;
  logic               horner_step;
  logic               booth_step;
  logic [2:0]         booth_index;
  logic [2:0]         booth_bits;
  logic [16:0]        delta_extended;
  logic               digit_zero;
  logic               digit_double;
  logic               digit_negate;
  logic signed [44:0] step_operand;
  logic signed [44:0] step_magnitude;
  logic signed [44:0] step_term;
  logic signed [44:0] step_sum;

  assign horner_step    = (load_state == LOAD_COMPUTE) & (compute_step < STEP_PLACE);
  assign booth_step     = (load_state == LOAD_COMPUTE) & (compute_step > STEP_PLACE) & (compute_step < STEP_HOLD);
  assign booth_index    = 3'd7 - compute_step[2:0];
  assign delta_extended = {code_delta, 1'b0};
  assign booth_bits     = delta_extended[2 * booth_index +: 3];

  always_comb begin
    digit_zero   = 1'b0;
    digit_double = 1'b0;
    digit_negate = 1'b0;
    if (horner_step) begin
      digit_zero   = (compute_step == 5'd4);
      digit_double = (compute_step == 5'd5);
      digit_negate = (compute_step == 5'd6);
    end else begin
      case (booth_bits)
        3'b000:  digit_zero   = 1'b1;
        3'b011:  digit_double = 1'b1;
        3'b100:  begin
          digit_double = 1'b1;
          digit_negate = 1'b1;
        end
        3'b101:  digit_negate = 1'b1;
        3'b110:  digit_negate = 1'b1;
        3'b111:  digit_zero   = 1'b1;
        default: begin
        end
      endcase
    end
  end

  // A negative digit adds the complement and a carry
  assign step_operand   = horner_step ? 45'(carrier_step) : 45'(epoch_phase_factor);
  assign step_magnitude = digit_zero ? '0 : digit_double ? (step_operand <<< 1) : step_operand;
  assign step_term      = step_magnitude ^ {45{digit_negate}};
  assign step_sum       = ((compute_step == 5'd0) ? '0 : (accumulator <<< 2)) + step_term + 45'(digit_negate);

  // Code step d
  logic delta_clk;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      ((load_state == LOAD_COMPUTE) & (compute_step == STEP_PLACE)),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delta <= '0;
    end else begin
      code_delta <= accumulator[38:23];
    end
  end

  // ----------------------------------------------------------------
  // Chip index modulo 1023
  // ----------------------------------------------------------------

  logic signed [12:0] chip;
  logic signed [12:0] chip_corrected;

  assign chip           = accumulator[44:32];
  assign chip_in_range  = !chip[12] & (chip < CHIPS_PER_EPOCH);
  assign chip_corrected = chip[12] ? (chip + CHIPS_PER_EPOCH) : (chip - CHIPS_PER_EPOCH);

  // At most two corrections are needed, because the chip sum lies
  // within two periods of the range.
  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (horner_step | booth_step | ((load_state == LOAD_COMPUTE) & (compute_step == STEP_PLACE))
                  | ((load_state == LOAD_REDUCE) & !chip_in_range)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (load_state == LOAD_REDUCE) begin
      accumulator[44:32] <= chip_corrected;
    end else if (compute_step == STEP_PLACE) begin
      accumulator <= 45'({record_chip, record_fraction, 6'd0});
    end else begin
      accumulator <= step_sum;
    end
  end

  // ----------------------------------------------------------------
  // Context and service buses
  // ----------------------------------------------------------------

  // The record, the code step and the accumulator hold from the send
  // until the next lane's capture, so the buses are driven from them and
  // read under the strobes.
  logic             send;
  logic             bus_clk;
  logic [LANES-1:0] load_strobe;
  logic             service_strobe;
  logic [LANES-1:0] load_strobe_next;

  assign ctx_carrier_step = 32'(carrier_step);
  assign ctx_code_delta   = 32'(code_delta);
  assign ctx_chip         = accumulator[41:32];
  assign ctx_fraction     = accumulator[31:0];
  assign ctx_prn          = record_prn;
  assign svc_tag          = record_tag;
  assign svc_nf_addr      = {record_prn, carrier_step[25:23]};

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
      svc_lane <= '0;
      svc_slot <= '0;
    end else begin
      svc_lane <= lane;
      svc_slot <= selected_slot[lane_index];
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
