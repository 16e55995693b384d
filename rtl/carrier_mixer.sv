// ------------------------------------------------------------------
// carrier_mixer.sv
// Carrier table lookup and mix of one sample
// ------------------------------------------------------------------

module carrier_mixer (
  input  logic [3:0]        sample,
  input  logic [2:0]        quadrant_index,
  output logic signed [4:0] mixed_in_phase,
  output logic signed [4:0] mixed_quadrature
);

  logic [1:0] cosine;
  logic [1:0] sine;

  // The sample arrives turned back by its quadrant, so it is mixed with
  // the first-quadrant magnitudes of the table.
  always_comb begin
    case (quadrant_index)
      3'd0, 3'd1, 3'd2: cosine = 2'd3;
      3'd3, 3'd4:       cosine = 2'd2;
      3'd5, 3'd6:       cosine = 2'd1;
      default:          cosine = 2'd0;
    endcase
  end

  always_comb begin
    case (quadrant_index)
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

  assign mixed_in_phase   = product(sample[1], sample[0], cosine)
                          + product(sample[3], sample[2], sine);
  assign mixed_quadrature = product(sample[3], sample[2], cosine)
                          - product(sample[1], sample[0], sine);

endmodule
