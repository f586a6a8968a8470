// Revision field

module sfe_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Give each bit both constants, so that metal and vias alone can change it
  // Both tie cells of a bit stay through synthesis and layout, the unused one with its output open.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high[index])
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low[index])
    );

    assign revision[index] = VALUE[index] ? high[index] : low[index];
  end

endmodule
