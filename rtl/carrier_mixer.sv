// ------------------------------------------------------------------
// carrier_mixer.sv
// Carrier table lookup and mix of one sample
// ------------------------------------------------------------------

module carrier_mixer (
  input  logic [3:0]        sample,
  input  logic [4:0]        table_index,
  output logic signed [4:0] mixed_in_phase,
  output logic signed [4:0] mixed_quadrature
);

  logic       in_phase_negative;
  logic       in_phase_large;
  logic       quadrature_negative;
  logic       quadrature_large;
  logic [1:0] cosine;
  logic [1:0] sine;

  // The table is symmetric by quarter turns, so the sample is turned back
  // by the quadrant and mixed with the first-quadrant magnitudes.
  always_comb begin
    case (table_index[4:3])
      2'd0: begin
        in_phase_negative   = sample[1];
        in_phase_large      = sample[0];
        quadrature_negative = sample[3];
        quadrature_large    = sample[2];
      end
      2'd1: begin
        in_phase_negative   = sample[3];
        in_phase_large      = sample[2];
        quadrature_negative = ~sample[1];
        quadrature_large    = sample[0];
      end
      2'd2: begin
        in_phase_negative   = ~sample[1];
        in_phase_large      = sample[0];
        quadrature_negative = ~sample[3];
        quadrature_large    = sample[2];
      end
      default: begin
        in_phase_negative   = ~sample[3];
        in_phase_large      = sample[2];
        quadrature_negative = sample[1];
        quadrature_large    = sample[0];
      end
    endcase
  end

  // first-quadrant cosine and sine magnitudes
  always_comb begin
    case (table_index[2:0])
      3'd0, 3'd1, 3'd2: cosine = 2'd3;
      3'd3, 3'd4:       cosine = 2'd2;
      3'd5, 3'd6:       cosine = 2'd1;
      default:          cosine = 2'd0;
    endcase
  end

  always_comb begin
    case (table_index[2:0])
      3'd0:             sine = 2'd0;
      3'd1, 3'd2:       sine = 2'd1;
      3'd3, 3'd4:       sine = 2'd2;
      default:          sine = 2'd3;
    endcase
  end

  // signed products
  function automatic logic signed [4:0] product(
    input logic       negative,
    input logic       tripled,
    input logic [1:0] magnitude
  );
    logic [4:0] value;
    value = tripled ? 5'(magnitude) * 5'd3 : 5'(magnitude);
    return negative ? -value : value;
  endfunction

  assign mixed_in_phase   = product(in_phase_negative, in_phase_large, cosine)
                          + product(quadrature_negative, quadrature_large, sine);
  assign mixed_quadrature = product(quadrature_negative, quadrature_large, cosine)
                          - product(in_phase_negative, in_phase_large, sine);

endmodule
