// ------------------------------------------------------------------
// revision_cells.sv
// Block revision from one tie cell a bit
// ------------------------------------------------------------------

// Every bit has a tie cell of its own, and the layout sets a cell of
// the other level beside each one, so that a change of the metal
// layers alone gives the block another revision.

module revision_cells #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (REVISION[b]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (revision[b])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (revision[b])
      );
    end
  end

endmodule
