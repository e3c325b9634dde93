module llc_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clock_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clock_out)
  );

endmodule
