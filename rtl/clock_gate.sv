// Root clock gate on the kit's latch-based gating cell
module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clock_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clock_out)
  );

endmodule
