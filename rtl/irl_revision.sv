// Revision field built from kit tie cells, so that a change of metal alone can alter it.
module irl_revision #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Each bit has a tie cell of the other value beside it with its output open. A revision moves
  // the bit's wire from one cell to the other in the metal above them.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (VALUE[i]) begin : g_one
      (* dont_touch *) TIEHIx1_ASAP7_75t_R u_tie (.H(value[i]));
      (* dont_touch *) TIELOx1_ASAP7_75t_R u_partner (.L());
    end else begin : g_zero
      (* dont_touch *) TIELOx1_ASAP7_75t_R u_tie (.L(value[i]));
      (* dont_touch *) TIEHIx1_ASAP7_75t_R u_partner (.H());
    end
  end

endmodule
