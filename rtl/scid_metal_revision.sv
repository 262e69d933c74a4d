// Metal revision tie cells

module scid_metal_revision #(
  parameter int              WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] revision
);

  // Place a tie cell of each polarity for every bit
  // Both cells stay in every revision and keep their names, so that a later
  // revision only moves the bit's wire from one output to the other.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    logic low;
    logic high;

    TIELOx1_ASAP7_75t_L u_low (.L(low));
    TIEHIx1_ASAP7_75t_L u_high (.H(high));

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
